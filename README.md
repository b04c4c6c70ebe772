# Vanikoro-CFS

Vanikoro-CFS is the coherent frame stitcher and emission sequencer of a
matrix-probe receive ASIC, in IHP SG13G2 at 115 MHz (8.70 ns) for a 15-year
aging grade. It takes four delay-and-sum voxels per cycle from the beamformer,
weights each one and adds it into a partial sum held in SRAM, measures the
coherence of every emission to pick the next weights, and streams the
normalized volume out at two voxels per cycle. It also fetches the probe's
switch maps for the multiplexer controller. The top level `cfs_top` holds four
placed copies of the hardened partition `cfs_slice` and 18 SRAMs.

![The routed top: four slices in the corners, mirrored so their ports face the band of top logic at the centre](runs/cfs_top.png)

**Status: the slice is signed off, the top is not.** The slice passes every
check of the `signoff` command (SIGNOFF PASS, run 08), including DRC, LVS,
equivalence, gate-level simulation, timing at all three corners and IR drop.
It still fails two of the project's own checks: clock-tree transition (0.453
ns on a trunk that the router takes round the bank rows, against 0.3 ns) and
the trunk rule (96.6% of trunk wiring on Metal4 and Metal5, against 100%), and
its clock insertion spreads by 0.791 ns, over the 0.6 ns allowed across both
levels. The top's last whole sign-off run (run 07) was on the earlier slice of
run 04: it passed DRC, LVS, equivalence, power and IR drop, and missed setup by
0.036 ns on one input path and slew on 9 pins, both of which the ECO stage
cleared on a trial. Rebuilt on the signed-off slice, the top's global route
overflows at the north channel's mouth (run 09), so no top holds that slice
yet. The open items, with their figures, are in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, committed voxels per cycle | at least 3.99 | 4.000 | bench `workload` |
| Readout voxels per cycle | at least 1.99 | 2.000 | bench `workload` |
| Bench runs passing | all | 11 of 11 | `signoff run --only bench`, both levels |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.8% and 99.5% | runs 08 and 07 |
| Mutants caught | 26 of 30, 14 of 20 | slice 27 of 30, top 29 of 30 | runs 08 and 07 |
| Slice cells | 16,000 planned | 16,529 at `CORR_STRIDE` = 3 | runs/08-slice-signoff-pass.rst |
| Top cells | 12,000 planned | 10,953 | runs/07-top-signoff.rst |
| Slice utilization of the placeable area | 52% | 51.7% | runs/02-slice-placement.rst, floorplan check at 844f4d9 |
| Top aspect ratio, channels | 1.3:1, at most 30 um | 1.299:1, 29.76 um | runs/09-top-rebuild.rst |
| Slice setup slack, aged slow corner | 0 ns | +0.067 ns | runs/08-slice-signoff-pass.rst |
| Slice hold slack, fast and typical corners | 0 ns | +0.030 ns, +0.106 ns | runs/08-slice-signoff-pass.rst |
| Slice data transition, aged slow corner | 0.6 ns | none over | runs/08-slice-signoff-pass.rst |
| Slice register clock-pin slew, typical | 150 ps | 48 ps | runs/08-slice-signoff-pass.rst |
| Slice clock-tree transition, every corner | 0.3 ns | 0.453 ns slow, 7 pins over | runs/08-slice-signoff-pass.rst |
| Slice insertion delay and spread, slow | within 5.1 ns, 0.6 ns flat | 1.961 to 2.753 ns, 0.791 ns | runs/08-slice-signoff-pass.rst |
| Clock trunks on Metal4/Metal5 at double rule | 100% | slice 96.6%, top 98.3% | runs 08 and 07 |
| Slice power, static IR drop | 1.0% drop | 18.3 mW, 0.12% | runs/08-slice-signoff-pass.rst |
| Slice DRC, LVS | clean | clean | runs/08-slice-signoff-pass.rst |
| Top setup slack, aged slow corner | 0 ns | -0.036 ns, 2 endpoints | runs/07-top-signoff.rst |
| Top hold slack, fast corner | 0 ns | +0.050 ns | runs/07-top-signoff.rst |
| Top data transition, aged slow corner | 0.6 ns | 0.681 ns, 9 pins over | runs/07-top-signoff.rst |
| Top clock-tree transition, every corner | 0.3 ns | 0.206 ns | runs/07-top-signoff.rst |
| Skew across both levels, slow (flat) | at most 0.6 ns | 0.553 ns with the run 04 slice | runs/07-top-signoff.rst |
| Top power, static IR drop | 1.0% drop | 93.0 mW, 0.10% | runs/07-top-signoff.rst |
| Top DRC, LVS | clean | clean | runs/07-top-signoff.rst |

Figures come from the runs named beside them: runs 07 and earlier were built
from commit c886308 and before, run 08 from commit 6341f9d.

## RTL freeze

The RTL is frozen at commit 0f4350e. A later RTL change needs a reason from a
report, a review or a failing test, and its commit states that reason. Line and
branch coverage (at least 90%) runs in CI at both levels from the freeze on.

## Building and testing

The project needs the installed tools of its machine: `signoff` (the project's
sign-off command, which judges every level), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts in
`$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through placement with its flow and floorplan checks,
and `signoff run --early` on the placed slice and on the top's netlist. It
took 12 minutes from a fresh clone on this machine.

| Target | What it builds |
|---|---|
| `make cfs_slice-place`, `make cfs_top-place` | each level through detailed placement |
| `make cfs_slice-eco`, `make cfs_top-eco` | each level routed, then repaired against extracted parasitics and rerouted |
| `make cfs_slice-final`, `make cfs_top-final` | each level to its final database and GDS |
| `make signoff` | both levels to GDS, the `signoff` command on each, then `make checks` |
| `make slice-views` | the slice's abstract LEF and Liberty at each corner |
| `make checks` | the project's own checks: clock slew, trunks, flat latency and timing, scan shift, four-state reset check |
| `make model-test` | the reference model's self-test |

Every stage writes its database under `build/<level>/` and is redone when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cfs_pkg.sv` holds the sizes and `CORR_STRIDE` |
| `model/` | the bit-exact reference model, as a SystemVerilog package |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the model's self-test and the four-state reset check |
| `constraints/` | SDC by level and mode, the aging grade and the transition limits |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | design specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
