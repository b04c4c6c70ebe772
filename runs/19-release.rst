Run 19: both levels from an empty build folder, and release 1.0
================================================================

Run 17's slice, with the 60 um bank gap, passed the clock-tree transition but
missed setup by about 1 ns. Its tree stage had met setup at +0.18 ns after its
setup repair, and then the hold repair's 1,063 buffers were legalized into a
port corner that placement had filled to over 90% in 40 um bins. The
legalizer moved cells of the correlator's upper carry chain (``_19730_``,
``_19734_``, ``_19739_``) by 20 to 60 um and other cells up to 125 um, and the
last eight stages of that chain slowed from about 0.12 ns to 0.2 to 0.39 ns
each:

.. code-block:: text

   tree stage, run 17's placement         worst setup at slow
   after the setup repair                 +0.177 ns
   after the hold repair                  +0.177 ns (estimates before legalization)
   after detailed_placement               -0.981 ns  u_correlator.g_sum[3].upper_value[23]
   setup repair and legalization again    -0.32 ns

A second round of repair followed by legalization only moved the problem, so
we gave the cells room instead. Global placement now pads every cell by a site
on each side (commit 82c8cdb), and the detailed placer packs them without the
padding, which leaves free sites beside each cell for the tree's buffers and
the repairs. On the same netlist and floorplan the slice then met setup
through the tree stage and routed with one endpoint short:

.. list-table::
   :header-rows: 1

   * - Slice, setup at slow
     - Run 17
     - Run 19 (padding)
   * - After the tree stage
     - -0.98 ns
     - +0.08 ns
   * - Global route, before and after its repair
     - -1.51 ns, -1.28 ns
     - -0.65 ns, -0.55 ns, no overflow
   * - Detailed route, extracted
     - -1.921 ns
     - -0.089 ns on 1 endpoint
   * - After the ECO
     - -1.013 ns (three rounds)
     - +0.008 ns (round 1; rounds 2 and 3 left it as it was)
   * - Sign-off
     - not run
     - +0.0079 ns setup, +0.0275 ns hold

The clock tree is unchanged from run 17's flow: the slice's worst tree pin
reads 0.217 ns at slow (limit 0.3 ns) and signoff reads a clock skew of
0.411 ns inside the slice.

The run
-------

``make signoff`` ran from a fresh clone at commit 82c8cdb with an empty build
folder, from 12:53 to 14:56 on the default thread counts (four, and six for
detailed routing and the signoff command). A repeat of the slice's stages up
to the first ECO round in a second folder, from the same synthesized netlist,
gave the same slack at every stage.

The new order that runs the slice's signoff beside the top's build stopped
the top's branch at once, because no rule named the slice's final SPEF and
GDS as outputs (fixed in commit 2c35022). The top was then built in the next
step of the same target, after the slice. The signoff command's verdicts:

.. code-block:: text

   SIGNOFF FAIL cfs_slice (not signed off): 28 passed; failed: record
           fail power_mw: 18.739, recorded as 18.111 (within 0.362)
           fail wire_length_um: 1.249e+06, recorded as 1.2888e+06 (within 2.58e+04)
   SIGNOFF FAIL cfs_top (not signed off): 28 passed; failed: levels, record
           fail cfs_slice: build/signoff/cfs_slice/report.json says FAIL
           fail cell_area_um2: 2.8586e+05, recorded as 2.9215e+05 (within 5.84e+03)
           fail power_mw: 97.688, recorded as 95.168 (within 1.9)

Every check of the design passed at both levels. Only the record of the
figures that the new placement moved failed, and the top's levels check with
it. ``signoff --record`` on the power, routing and placement checks wrote the
new figures (commits 2c35022 and 2d6ff39). No file that a stage's key reads
changed after commit 82c8cdb, so the build folder stands for a build of the
later commits too.

Our own checks, in the same target:

.. code-block:: text

   clock slew, cfs_slice, func: PASS     slow worst 0.217 ns at clock_cross_125/A
   clock slew, cfs_top, func: PASS       slow worst 0.231 ns at clkbuf_leaf_90_clock_registers_net_13/A
   clock latency flat, slow: PASS        latest 3.450 ns, skew 0.542 ns (limit 0.6)
   clock latency flat, typ: PASS         latest 2.228 ns, skew 0.349 ns
   clock latency flat, fast: PASS        latest 1.571 ns, skew 0.271 ns
   flat timing, func slow, setup: worst 0.008 ns, 0 of 27692 endpoints failing
   flat timing, func fast, hold : worst 0.028 ns, 0 of 27605 endpoints failing
   flat timing, shift fast, hold : worst 0.027 ns, 0 of 24897 endpoints failing
   scan shift: all 4 chains passed (slice), all 20 chains passed (top)
   xprop: no control output unknown after reset
   random start: 720 of 720 runs pass over 60 seeds
   trunks, cfs_slice: 98.55% of the rest on Metal4 and Metal5, 180 of 293 compliant   FAIL
   trunks, cfs_top: 99.21% of the rest on Metal4 and Metal5, 99 of 156 compliant      FAIL

The flat latency check timed the functional mode only. Run again in both modes
on run 19's build (commit that adds this paragraph), the shift mode gives the
same arrivals as the functional one at every corner (skew 0.542, 0.349 and
0.271 ns, latest 3.450, 2.228 and 1.571 ns).

The top's floorplan check passed on the final top. ``make handoff`` and
``make handoff-view-check`` then wrote every view and compared the top's views
with its routed timing: 1,344 figures within 20 ps at each corner, worst
difference 1.9 ps (``scan_out[8]`` at typical).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (slice run 14, top run 18)
     - Run 19
   * - Slice setup at slow, hold at fast
     - +0.099 ns, +0.007 ns
     - +0.0079 ns, +0.0275 ns
   * - Slice clock-tree transition, slow
     - 0.505 ns, 5 pins over
     - 0.217 ns, none over
   * - Slice power, static IR drop
     - 18.1 mW, 0.071%
     - 18.7 mW, 0.133%
   * - Top setup at slow, hold at fast
     - +0.097 ns, +0.079 ns
     - +0.114 ns, +0.073 ns
   * - Top power, static IR drop
     - 95.2 mW, 0.090%
     - 97.7 mW, 0.093%
   * - Skew across both levels, slow, typical, fast
     - 0.963, 0.744, 0.611 ns
     - 0.542, 0.349, 0.271 ns
   * - Latest clock arrival, flat
     - 3.901 ns
     - 3.450 ns
   * - Trunks wholly on Metal4 and Metal5
     - slice 143 of 257, top 108 of 158
     - slice 180 of 293, top 99 of 156
   * - Cell area, slice and top
     - 390,323 and 289,315 um2
     - 395,104 and 285,855 um2

Open
----

The trunk rule fails at both levels, and it is the one row left in
``signoff/pending``. The jogs are short Metal2 and Metal3 runs where the
detailed router reaches a trunk buffer's pin from outside its footprint,
because the trunk layers bind only the global router. Three attempts have not
closed it. A 60 um bank gap (run 17) took the trunks' detours round the inner
bank row away but not the jogs. Routing the trunks again on Metal4 and Metal5
alone, with Metal3 as the via access layer, made every trunk compliant but
left 290 routing violations on run 16's slice, because the layer limit binds
every net that the router moves. A full-layer pass after that restricted
reroute, on run 19's slice, went from 810 violations after the restricted
pass to 673, 1,345, 1,340, 1,346 and 1,344 and was stopped after eight
iterations. A fourth attempt routed the trunks first, on run 19's global
route with every other net's guides held back: the trunks alone came out on
Metal4 and Metal5 with 2 violations after ten iterations, all 293 compliant.
Given back their guides in the same session, the other nets stood at 37,238
violations at 40% of the first iteration, and the pass was stopped. The
router seems to keep its state from the first call. In a session of its own
the second pass converged to 0 violations, but it rerouted the trunks as well
(their wiring went from 76,394 to 63,088 um, and ``clk`` was left open), and
173 of 293 trunks (96.07%) came out compliant. The ECO flow unroutes the
trunks before its own detailed route for the same kind of trouble.

The slice's setup margin is thin (+0.0079 ns at slow).

Release
-------

``make release`` at commit 2d6ff39 ran the signoff command with ``--release``
at both levels, our own checks, the 60 random-start seeds and the hand-off on
run 19's build folder, from 15:01 to 15:45. Every part passed but the trunk
checks. The signoff command's lock check had no source of the locked limits
beside that checkout and read N/A there, as in the ``make signoff`` run above,
so the two release runs were repeated with it:

.. code-block:: text

   SIGNOFF PASS cfs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfs_top: 31 passed; not applicable: frozen, rebuilt, faults

Last, ``make signoff`` ran once more at commit 444e2d4, with the records of
run 19 in place, on the same build folder. Make found no stage out of date, so
the build was run 19's. It took 60 minutes:

.. code-block:: text

   SIGNOFF PASS cfs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfs_top: 31 passed; not applicable: frozen, rebuilt, faults
   random start: 720 of 720 runs pass over 60 seeds

Every own check passed again but the two trunk checks, the flat latency check
now in both modes.

Not checked: the kit's extra DRC rules, which the signoff command leaves out
of a release of over 10,000 cells, and the stricter antenna deck of the kit's
notes, which was not run on either GDS.
