#!/usr/bin/env bash
# Shift simulation of one level: scripts/scan_shift.sh LEVEL DATABASE WORK [PARTITION_WORK]
set -euo pipefail

level=$1
database=$2
work=$3
partition_work=${4:-}
threads=${NUM_CORES:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

case $level in
  cfs_slice)
    chains=4
    defines=()
    ;;
  cfs_top)
    chains=20
    defines=(-DRING_CLOCK)
    ;;
  *)
    echo "scan shift: unknown level $level" >&2
    exit 1
    ;;
esac

# The top's chains 0 to 15 run through the slices, so it takes the slice's netlist and chain lengths too
partition=()
if [[ $level == cfs_top ]]; then
  if [[ -z $partition_work || ! -f $partition_work/chains.txt || ! -f $partition_work/netlist.v ]]; then
    echo "scan shift: the top needs the slice's traced chains and netlist" >&2
    exit 1
  fi
  partition=("$partition_work/netlist.v")
fi

# Netlist and chain lengths
rm -rf "$work"
mkdir -p "$work"
SCAN_DB=$database SCAN_WORK=$work SCAN_PARTITION_CHAINS=${partition_work:+$partition_work/chains.txt} \
  openroad -no_init -exit scripts/scan_shift.tcl 2>&1 | tee "$work/trace.log"
test -f "$work/chains.txt"
test -f "$work/netlist.v"

# Cell models from Liberty
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"

# Simulation
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -DFUNCTIONAL \
  -DDESIGN="$level" -DCHAINS="$chains" "${defines[@]}" --top-module scan_shift -Mdir "$work/obj" -o scan_shift \
  scripts/scan_shift.sv tests/cells/sg13g2_slgcp_1.sv "$work/cells.v" "$work/netlist.v" "${partition[@]}" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >"$work/build.log" 2>&1 \
  || { tail -40 "$work/build.log"; echo "scan shift: the simulation did not build" >&2; exit 1; }

# Flops start from random values, so a chain that loses its pattern cannot pass by chance on zeros
"$work/obj/scan_shift" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$work/shift.log"
grep -q "^scan shift: all $chains chains passed" "$work/shift.log"
