#!/usr/bin/env bash
# Testbench runs from random initial values: tests/random_start/run.sh [WORK] [SEEDS...], a seed being N or N..M
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
design=${RANDOM_START_DESIGN:-$repo}
work=${1:-$repo/build/random_start}
shift $(($# > 0 ? 1 : 0))
jobs=${RANDOM_START_JOBS:-4}
limit=${RANDOM_START_TIMEOUT:-120}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Seeds
seeds=()
for arg in "${@:-1..5}"; do
  if [[ $arg =~ ^([1-9][0-9]*)\.\.([1-9][0-9]*)$ ]]; then
    seeds+=($(seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"))
  elif [[ $arg =~ ^[1-9][0-9]*$ ]]; then
    seeds+=("$arg")
  else
    echo "bad seed $arg: give a number from 1 up, or a range such as 1..60"
    exit 2
  fi
done

# Sources, runs and clock period, as the top's design file gives them to the sign-off bench
config=$(python3 - "$design/designs/cfs_top.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print("period", design["clocks"][0]["period_ns"])
for name in design["files"] + design["bench"]["files"]:
    print("file", name)
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
EOF
) || exit 2
period=$(sed -n 's/^period //p' <<<"$config")
mapfile -t sources < <(sed -n 's/^file //p' <<<"$config")
mapfile -t runs < <(sed -n 's/^run //p' <<<"$config")
models=("$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$repo/tests/cells/sg13g2_slgcp_1.sv")

rm -rf "$work"
mkdir -p "$work/obj" "$work/runs"

# The testbench's tasks compile to one very large coroutine, which takes gcc two minutes at -O1 and seconds at
# -O0. That file is built at -O0, without the precompiled header, whose flags must match the file's.
cat >"$work/obj/speed.mk" <<'EOF'
OPT_FAST = -O1
OPT_SLOW = -O0
Vbench_cfs_tb__%.o: OPT_FAST = -O0
Vbench_cfs_tb__%.o: VK_PCH_I_FAST = -include Vbench__pch.h
EOF

# Build
built=1
(
  cd "$design" &&
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j "$jobs" --output-groups 0 --output-split 5000 \
    --output-split-cfuncs 500 --prefix Vbench --top-module cfs_tb --Mdir "$work/obj" -o bench \
    "${models[@]}" "${sources[@]}" &&
  make -C "$work/obj" -j "$jobs" -f Vbench.mk -f speed.mk bench
) >"$work/build.log" 2>&1 || built=0
if [[ $built -eq 0 || ! -x $work/obj/bench ]]; then
  built=0
  tail -n 20 "$work/build.log"
fi

run_name() {
  local name=${1//+/}
  name=${name// /,}
  echo "$name"
}

run_one() {
  local seed=$1
  local plusargs=$2
  local log
  log="$work/runs/seed$seed/$(run_name "$plusargs").log"
  mkdir -p "$(dirname "$log")"
  cd "$design"
  timeout -k 10 "$limit" "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" $plusargs \
    +period_ns="$period" >"$log" 2>&1
  echo $? >"$log.status"
}

# Runs, in parallel
if [[ $built -eq 1 ]]; then
  running=0
  for seed in "${seeds[@]}"; do
    for plusargs in "${runs[@]}"; do
      run_one "$seed" "$plusargs" &
      running=$((running + 1))
      if [[ $running -ge $jobs ]]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait
fi

# A run passes only with BENCH PASS as its last line, a zero exit and no failure printed before it
judge() {
  local log=$1
  local status
  local line
  if [[ $built -eq 0 ]]; then
    echo "not built"
    return 1
  fi
  status=$(cat "$log.status" 2>/dev/null)
  if [[ $status == 124 || $status == 137 ]]; then
    echo "timed out after $limit s"
    return 1
  fi
  if [[ ! -s $log || -z $status ]]; then
    echo "no output"
    return 1
  fi
  line=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation' "$log")
  if [[ -n $line ]]; then
    echo "$line"
    return 1
  fi
  if [[ $status -ne 0 ]]; then
    echo "exit status $status"
    return 1
  fi
  line=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $line != "BENCH PASS" ]]; then
    echo "ends without BENCH PASS"
    return 1
  fi
  echo "BENCH PASS"
}

# Results
for seed in "${seeds[@]}"; do
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    if result=$(judge "$work/runs/seed$seed/$name.log"); then
      verdict=pass
    else
      verdict=FAIL
    fi
    printf 'seed %-4s %-22s %-5s %s\n' "$seed" "$name" "$verdict" "$result"
  done
done | tee "$work/results.txt"

failed=$(grep -c '^seed .* FAIL ' "$work/results.txt")
total=$((${#seeds[@]} * ${#runs[@]}))
echo "random start: $((total - failed)) of $total runs pass over ${#seeds[@]} seeds" | tee -a "$work/results.txt"
if [[ $failed -gt 0 ]]; then
  echo "failing seeds: $(awk '$4 == "FAIL" {print $2}' "$work/results.txt" | sort -nu | tr '\n' ' ')" |
    tee -a "$work/results.txt"
fi
[[ $built -eq 1 && $failed -eq 0 && $total -gt 0 ]]
