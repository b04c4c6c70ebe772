Runs 21 to 23: the trunk rule at both levels, and release 1.1
================================================================

Run 20 met the trunk rule in the slice (293 of 293 trunk nets) but not in the
top (152 of 156), and the skew across both levels at the slow corner regressed
to 0.642 ns against 0.6 ns. This record gives the three changes that closed
both, one trial build and three builds of both levels from an empty folder
(runs 21, 22 and 23, each by ``make release``), with the faults that the first
two found. Run 23 passes the signoff command's release bars and every check of
our own at both levels, and it is release 1.1.

Narrowed trunk ends at the slices' pins
---------------------------------------

The detailed router narrows a wire of a non-default rule to the default width
inside a box of three track pitches around each instance pin's access points,
on the access points' layer (its automatic taper; this OpenROAD's
``detailed_route`` has no option for it). At a standard cell that layer is
Metal1, but the slices' ``clk`` pins are on Metal4, so each of the four top
trunks into them kept 1.7 to 2.1 um of Metal4 at the default width in front of
the pin.

Three changes were needed, the second and third after a build had failed:

1. The route stage gives such a segment its net's rule back once the trunks
   are routed alone (commit e189b69, ``restore_tapers`` in
   ``flow/trunks.tcl``). It writes the wiring anew from a DEF of the block,
   with the router's points and end extensions, since odb's Tcl reads neither a
   point's extension nor a patch. On run 20's final top this changed only the
   four segments, and the trunk report read 156 of 156.
2. A trial build of the top on run 20's slice, and run 21, then failed the
   signoff command's routing check on 12 Metal4 shorts: the ruled end, 0.4 um
   wide, touched the slice's obstruction on both sides of the 0.2 um pin. The
   slice's ``clk`` pin is now 0.4 um wide, the rule's width on Metal4 (commit
   df237ff).
3. Run 22 then failed the same check on 4 shorts, both on the two mirrored
   slices: the router ended the narrow wire 0.095 um east of the wider pin's
   centre line, and with its rule back the end overlapped the obstruction by
   that much. A ruled end that runs into a partition off its pin now moves onto
   the pin's centre line, with the points that other segments shared with it
   (commit a840a1d):

   .. code-block:: text

      clock_u_slice1_net_8, Metal4, run 22 as routed and with the change
        ( 1825535 1764840 ) ( * 1765680 0 )    ->  ( 1825440 1764840 ) ( * 1765680 0 )
        ( 1825535 1764840 ) ( 1825920 * )      ->  ( 1825440 1764840 ) ( 1825920 * )
      pin of u_slice1/clk: x 1825.240 to 1825.640 um

The far register
----------------

In run 20 the top's tree builder left ``u_config.u_reg_file.half_low[25]``
317 um from its leaf buffer, on 1,107 um of leaf wire, and it was the latest
sink of the clock across both levels. Every leaf near it had eight sinks, the
fanout limit. The top's tree stage now gives a register that lies beyond
200 um of its leaf's driver a leaf buffer of its own beside it
(``clock_leaf_reach`` in ``flow/cfs_top/settings.tcl``; run 20 had two such
registers, at 317 and 276 um, and the next at 132 um).

The first version (commit e189b69) hung that buffer on the old leaf's input
net. In run 21 this made that net about 300 um longer: the 27 registers on the
leaves beside it became the latest sinks (skew 0.627 ns at slow), and the
inputs of four leaf buffers on it broke the clock slew limit (0.356 to
0.362 ns at slow). The buffer now hangs on the input net of the leaf driver
nearest to the register (commit df237ff). At the tree stage, on the
placement of the trial build and with estimated wires, the latest top register
at slow moved as follows:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Latest top register, slow, estimated
   * - Run 20, no own leaf
     - 3.916 ns, ``half_low[25]``
   * - Own leaf on the old leaf's input net (run 21's version)
     - 3.948 ns, ``u_sequencer.queue[1][30]``
   * - Own leaf beside the nearest leaf (runs 22 and 23)
     - 3.883 ns, ``u_sequencer.queue[2][6]``

In runs 22 and 23 the slice's new views gave the top another tree, with two
other far registers: ``u_config.u_reg_file.half_low[31]`` at 324.1 um, now on
its own leaf 26.5 um from ``clknet_leaf_61_clock_registers_net_13``'s driver,
and ``u_distributor.beat_weight[7]`` at 222.4 um, 21.4 um from
``clknet_leaf_191_clock_registers_net_13``'s.

The runs
--------

Each run is ``make release`` from a fresh clone with an empty build folder
and the locked limits beside the checkout, on the default thread counts (four,
six for detailed routing and the signoff command): the build of both levels,
``signoff run --release`` at each level, our own checks, the bench from random
initial values, and ``make handoff`` with its view check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, time
     - Signoff release runs
     - Own checks that failed
   * - 21
     - e189b69, 01:00 to 02:12
     - slice PASS; top FAIL, routing: 12 Metal4 shorts at the slices' clk
       pins
     - skew at slow 0.627 ns; top clock slew 0.362 ns at four leaf buffers'
       inputs
   * - 22
     - df237ff, 02:13 to 03:20
     - slice PASS; top FAIL, routing: 4 Metal4 shorts at the mirrored
       slices' clk pins
     - none
   * - 23
     - a840a1d, 03:00 to 04:04
     - PASS at both levels
     - none

Run 21's slice came out exactly as run 20's (setup +0.075111 ns), since
``restore_tapers`` finds nothing to do in the slice. The wider pin changed the
slice's routing in run 22, and its setup margin at slow fell to +0.0132 ns
(hold +0.0435 ns). The worst path is run 20's, the correlator's carry chain
from ``u_correlator.product_phase[1]`` to
``u_correlator.g_sum[1].lower_value[23]``, with the same cells and slightly
higher wire loads at most of its stages. Runs 22 and 23 gave the same
slice and the same top tree, and differ only in the four segments at the
mirrored slices' pins.

Run 23
------

``make release`` at commit a840a1d, from a fresh clone with an empty build
folder:

.. code-block:: text

   SIGNOFF PASS cfs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfs_top: 31 passed; not applicable: frozen, rebuilt, faults
   trunks, cfs_slice: 293 nets, 75758.7 um, ... 100.00% of the rest on Metal4 and Metal5, 293 compliant
   trunks, cfs_top: 155 nets, 48571.8 um, ... 100.00% of the rest on Metal4 and Metal5, 155 compliant
   clock latency flat, func slow: latest 3.348 ns at u_slice2/u_rmw.hold1_w[7], earliest 2.890 ns, skew 0.457 ns
   clock slew: slice 0.211 ns, top 0.252 ns at slow (at most 0.3)
   flat timing: setup +0.013 ns, hold +0.044 ns over both modes and three corners
   scan shift: all 4 and all 20 chains passed; xprop: no control output unknown after reset
   random start: 720 of 720 runs pass over 60 seeds
   PASS cfs_top view at slow, typ and fast: 1344 figures within 20 ps (worst 2.3 ps)

The latest sink is now inside a slice. The hand-off views give 2.385 to
3.265 ns of insertion at slow over every ``clk`` sink. The four trunks into the slices end on
the pins' centre lines; two of them (into ``u_slice1`` and ``u_slice3``) were
moved there by the route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 23 (release 1.1)
   * - Trunk nets wholly on Metal4 and Metal5, slice and top
     - 293 of 293, 152 of 156
     - 293 of 293, 155 of 155
   * - Skew across both levels, slow, typical, fast
     - 0.642, 0.422, 0.316 ns
     - 0.457, 0.317, 0.245 ns
   * - Latest clock arrival, flat, slow
     - 3.530 ns
     - 3.348 ns
   * - Slice setup at slow, hold at fast
     - +0.0751 ns, +0.0324 ns
     - +0.0132 ns, +0.0435 ns
   * - Top setup at slow, hold at fast
     - +0.101 ns, +0.081 ns
     - +0.121 ns, +0.035 ns
   * - Clock-tree transition at slow, slice and top
     - 0.201 ns, 0.208 ns
     - 0.211 ns, 0.252 ns
   * - Top register clock-pin slew, typical
     - 147 ps
     - 81 ps
   * - Slice power, static IR drop
     - 18.7 mW, 0.132%
     - 18.7 mW, 0.132%
   * - Top power, static IR drop
     - 97.6 mW, 0.086%
     - 97.5 mW, 0.095%
   * - Wire length, slice and top
     - 1.246e6 um, 1.763e6 um
     - 1.250e6 um, 1.770e6 um

Not checked
-----------

The router's own checker, run in a scratch session on the final top, did not
show the shorts that the signoff command's routing check found in runs 21 and
22, so each change to the trunk ends was judged by a whole build and that
check. The slice's lower setup margin in runs 22 and 23 was compared with run
20 on the worst path's report only, not on its routing.

