# Vanikoro-CFS

Vanikoro-CFS is the coherent frame stitcher and emission sequencer of a
matrix-probe receive ASIC, in IHP SG13G2 at 115 MHz (8.70 ns) for a 15-year
aging grade. It takes four delay-and-sum voxels per cycle from the beamformer,
weights each one and adds it into a partial sum held in SRAM, measures the
coherence of every emission to pick the next weights, and streams the
normalized volume out at two voxels per cycle. It also fetches the probe's
switch maps for the multiplexer controller. The top level `cfs_top` holds four
placed copies of the hardened partition `cfs_slice` and 18 SRAMs.

![The routed top of run 18: four slices (blue) in the corners with their bank macros (dark), mirrored so their ports face the top's logic (orange) and table macros in the centre band](runs/cfs_top.png)

**Status: not signed off.** The signoff command passes both levels: the
slice of run 14 (commit 1e13b6c) and the top of run 18, rebuilt around it at
commit fcd0ad1 (setup +0.097 ns, hold +0.079 ns, 95.2 mW). Flat timing across
both levels now passes too, at every corner in both modes (setup +0.117 ns at
slow, hold +0.007 ns at fast). Run 15's top had passed sign-off on slice
views that were written from an extraction without a process corner, whose
clock-to-output read 0.72 to 0.87 ns short, and flat timing had missed setup
by 0.814 ns there. The views are now written from the final extraction
(commit 294aa62).

Three of the project's own checks still fail, so the design is not signed
off. The slice of run 14 fails the clock-tree transition (0.505 ns against
0.3 ns), and its clock spread of 0.93 ns keeps the skew across both levels at
0.963 ns (against 0.6 ns). Both came from clock trunks that the router took
round the inner bank row, for lack of room in the 40 um gap between the bank
columns. With a 60 um gap (run 17, the slice flow of the current commit) the
transition passes at 0.251 ns and the spread halves, but that slice's
placement misses setup by 1.013 ns after its ECO rounds, so it does not sign
off and the top has not been rebuilt on it. The trunk rule stands at 98.8% in
the slice and 99.3% in the top, against 100%. The open items, with their
figures, are in [signoff/pending](signoff/pending).

Run 18 was made from a slice of an earlier commit, and its finish stage ran by
hand on its first ECO round after the second stopped on a signal 11 (mended in
commit 0603586). No `make signoff` from an empty build folder has been run on
one commit, and no release has been made.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, committed voxels per cycle | at least 3.99 | 4.000 | bench `workload` |
| Readout voxels per cycle | at least 1.99 | 2.000 | bench `workload` |
| Bench runs passing | all | 12 of 12 | `signoff run --only bench`, both levels, at commit 7dce844 |
| Bench from random initial values | every run, at least 50 seeds | 60 of 60 seeds, 720 runs | `make random-start` at commit 7dce844 |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.8% and 99.5% | runs 14 and 15 |
| Mutants caught | 26 of 30, 14 of 20 | slice 26 of 30, top 29 of 30; no port or register can show the five survivors (tests/mutants/survivors.rst) | runs 14 and 15, and at commit 7dce844 |
| Slice cells | 16,000 planned | 16,617 at `CORR_STRIDE` = 3 | runs/14-slice-select-copies.rst |
| Top cells | 12,000 planned | 10,953 | runs/10-top-signoff-on-slice.rst |
| Slice utilization of the placeable area | 52% | 51.7% | runs/02-slice-placement.rst, floorplan check at 844f4d9 |
| Top aspect ratio, channels | 1.3:1, at most 30 um | 1.299:1, 29.76 um | runs/10-top-signoff-on-slice.rst |
| Slice setup slack, aged slow corner | 0 ns | +0.099 ns | runs/14-slice-select-copies.rst |
| Slice hold slack, fast and typical corners | 0 ns | +0.007 ns, +0.119 ns | runs/14-slice-select-copies.rst |
| Slice data transition, aged slow corner | 0.6 ns | none over | runs/14-slice-select-copies.rst |
| Slice register clock-pin slew, typical | 150 ps | 43 ps | runs/14-slice-select-copies.rst |
| Slice clock-tree transition, every corner | 0.3 ns | 0.505 ns slow, 5 pins over (run 14); 0.251 ns, none over (run 17) | runs/14-slice-select-copies.rst, runs/17-slice-bank-gap.rst |
| Slice clock arrival at register and SRAM clock pins, slow | within 5.1 ns, 0.6 ns flat | 2.047 to 2.973 ns (run 14); 1.993 to 2.462 ns (run 17) | runs/17-slice-bank-gap.rst |
| Clock trunks on Metal4/Metal5 at double rule | 100% | slice 98.2% (run 14), 98.8% (run 17); top 99.3% (run 18) | runs 14, 17 and 18 |
| Slice power, static IR drop | 1.0% drop | 18.1 mW, 0.071% | runs/14-slice-select-copies.rst |
| Slice DRC, LVS | clean | clean | runs/14-slice-select-copies.rst |
| Slice antenna rules | no net over | none over | runs/14-slice-select-copies.rst |
| Top setup slack, aged slow corner | 0 ns | +0.097 ns | runs/18-top-corrected-views.rst |
| Top hold slack, fast and typical corners | 0 ns | +0.079 ns, +0.167 ns | runs/18-top-corrected-views.rst |
| Top data transition, aged slow corner | 0.6 ns | none over | runs/18-top-corrected-views.rst |
| Top register clock-pin slew, typical | 150 ps | 78 ps | runs/18-top-corrected-views.rst |
| Top clock-tree transition, every corner | 0.3 ns | none over | runs/18-top-corrected-views.rst |
| Insertion and skew across both levels (flat) | within 5.1 ns, at most 0.6 ns | 3.901 ns; skew 0.963 ns slow, 0.744 ns typical, 0.611 ns fast | runs/18-top-corrected-views.rst |
| Flat timing, both modes, slow, typical and fast | 0 ns | setup +0.117 ns, hold +0.007 ns | runs/18-top-corrected-views.rst |
| Top gate-level simulation | every test, every seed | 24 of 24 | runs/18-top-corrected-views.rst |
| Top power, static IR drop | 1.0% drop | 95.2 mW, 0.090% | runs/18-top-corrected-views.rst |
| Top DRC, LVS | clean | clean | runs/18-top-corrected-views.rst |

Figures come from the runs named beside them: runs 07 and earlier were built
from commit c886308 and before, run 08 from commit 6341f9d, run 10 from the
commit that adds its record, run 12 from commit f69825d (the RTL of commit
a203d59), run 13 from the same commit, run 14 from commit 1e13b6c (the RTL of commit
7f87073), run 15 from the same commit, run 16 from the ECO of commit bedbe5e less its rebuffering pass (as in
commit fcd0ad1) on run 14's routed slice, run 17 from
commit 294aa62 (its ECO rounds also from commit fcd0ad1), run 18 from commit fcd0ad1 on run 14's slice.

## RTL freeze

The RTL is frozen at commit 0f4350e. A later RTL change needs a reason from a
report, a review or a failing test, and its commit states that reason. Line and
branch coverage (at least 90%) runs in CI at both levels from the freeze on.

Changes since the freeze:

| Change | Reason |
|---|---|
| The correlator's sum clock gates open while `rst_n` is low | Gate-level simulation of the top (run 10) failed three tests from random initial values. Where the reset synchronizer starts low, the reset has no falling edge in simulation, and the sum registers behind their closed gates kept random values into the first emission. The RTL bench's later stops from random initial values (18 of 60 seeds) had another cause, its own judgement of the power-on reset's first edge, and were fixed in the bench. |
| The read-modify-write unit keeps three copies of its old-sum select registers, one for each sum (weight, I and Q), kept apart through synthesis | The slice's sign-off run of run 12 missed setup by 0.209 ns at `u_rmw.sum_i[22]`, launched by `u_rmw.select_bank1`, whose 64 loads took three buffer stages (0.71 ns at the slow corner) before the first gate of the path. |

## Building and testing

The project needs the installed tools of its machine: `signoff` (the project's
sign-off command, which judges every level), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts in
`$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through placement with its flow and floorplan checks,
`signoff run --early` on the placed slice and on the top's netlist, the top's
floorplan check on the placed slice's views, and every bench run from random
initial values on five seeds. It
took 13 minutes from a fresh clone on this machine (`.ci/run` at commit 44cbcbf).

| Target | What it builds |
|---|---|
| `make cfs_slice-place`, `make cfs_top-place` | each level through detailed placement |
| `make cfs_slice-eco`, `make cfs_top-eco` | each level routed, then repaired against extracted parasitics and rerouted |
| `make cfs_slice-final`, `make cfs_top-final` | each level to its final database and GDS |
| `make signoff` | both levels to GDS, the `signoff` command on each, then `make checks` |
| `make slice-views` | the slice's abstract LEF and Liberty at each corner |
| `make checks` | the project's own checks: clock slew, trunks, flat latency and timing, scan shift, four-state reset check |
| `make model-test` | the reference model's self-test |
| `make random-start` | every bench run from random initial values on seeds 1 to 60 (`random-start-ci`: seeds 1 to 5) |
| `make cfs_top-floorplan-check` | the top's outline, channels, pin sides, slice orientations, table positions and layers |
| `make handoff` | the hand-off views below, into `build/handoff` |
| `make handoff-view-check` | the top's Liberty views against timing of the routed top at its ports |

Every stage writes its database under `build/<level>/` and is redone when the
content of its inputs changes.

## Hand-off views

`make handoff` builds, from both levels' final databases and the outputs of
their `signoff run`, the views that chip integration takes: the routed GDS of
`cfs_top` with the slices merged and of `cfs_slice`, the LEF abstract of each
level (the top's supply pins on TopMetal2), Liberty views at the aged slow,
typical and fast corners with an early view for min paths at each, the
gate-level netlists, SPEF at each corner, the SDC of each level in both modes,
`constraints/grade.tcl` and `constraints/transition.tcl`, and the trunk
reports of both levels. `write_timing_model` leaves out the timing derates,
so the views are measured on the routed levels with and without the aging
grade and carry the graded figures. `make handoff-view-check` times the
routed top and the top's views with the same boundary and compares setup,
hold and clock-to-output at each corner within 20 ps. The integration notes
(doc/integration.rst) give what the chip needs besides.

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
