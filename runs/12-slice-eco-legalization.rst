Slice ECO with bounded legalization
===================================

Run 11 stopped in the slice's ECO stage: legalization had moved its new cells
across a bank row. This run finds the causes on the routed database of run 11
(the RTL with the reset-open sum gates, built with the flow of run 08), changes
the ECO stage, and runs it again from that database.

Causes
------

Legalization. The ECO legalizes its new and resized cells with every other
cell locked. A dump of the 425 cells before and after the first round's
legalization showed 248 moved more than 10 um; the farthest were hold cells
whose repairs had placed them in the channel between the bank rows (y 512 to
572 um), moved to the band below the inner bank row (y 189 to 227 um), 330 to
382 um away. Standard-cell area over the channel's rows was 84 to 92% in every
100 um column, and the gaps between locked cells were too narrow for an
``sg13g2_dlygate4sd3_1``. The two 20 um placement blockages along the banks'
pin edges held free rows beside the channel. The same legalization, run alone
on the saved database:

.. list-table::
   :header-rows: 1

   * - Variant
     - Farthest new cell
     - New cells over 20 um
     - Unchanged cells moved
   * - Blockages hard, all unchanged cells locked (run 11)
     - 381.6 um
     - 177 hold, 62 setup buffers over 10 um
     - 0
   * - Unchanged cells within 20 um of a new one free
     - 83.2 um
     - not counted
     - 2,289, farthest 126.9 um
   * - Blockages soft, all unchanged cells locked
     - 55.8 um
     - 88
     - 0
   * - Blockages soft, then cells over 20 um placed again with the unchanged
       cells within 20 um free to move 30 um
     - 55.8 um (one hold cell at the port corner)
     - 20
     - 715, farthest 40.4 um

Setup repair. With buffer removal left out (commit a203d59), the setup repair
still rebuffered: at each pass it put a side load of a critical net behind one
more ``sg13g2_buf_1``, until the side path held 40 of them in series (4.2 ns)
and was critical itself. The estimates priced the chain at 0.098 ns a buffer;
legalization spread it, and the first round ended at -2.151 ns
(``u_normalizer.g_stage[3].held[39]``). Run on the same database with the
same margins, the setup repair reached:

.. code-block:: text

   with rebuffering      -0.124 ns on the estimates, 102 buffers
   without rebuffering   +0.037 ns on the estimates, sizing and pin swaps only

The route stage's own setup repair leaves such chains too: five of three or
more ``rebuffer`` cells in the routed database of run 11 (60 cells, the
longest 38), and two in the slice of run 08 (18 cells, the longest 13). They
are timed on extracted parasitics from the ECO on. Removing them in the route
stage with ``remove_buffers`` crashed OpenROAD (signal 11 in
``grt::GlobalRouter::removeNet``, since the global routes were in place), so
the route stage is unchanged.

Changes to the ECO stage
------------------------

- The placement blockages are soft during the ECO's legalization.
- The setup repair runs by sizing, pin swaps and cloning, without
  rebuffering.
- A new or resized cell that legalization moves more than 20 um goes back
  where the repair put it, and the unchanged cells within 20 um of that place
  may move up to 30 um (``detailed_placement -max_displacement 30``). A cell
  that finds no place so (DPL-0035) keeps its first legalization, and the
  rest try again.
- The setup repair reads the extracted parasitics again after each pass and
  goes on from them, up to three passes. Sizing re-estimates a resized cell's
  nets from placement although their routes stay; on the first round's output
  a pass ended at -0.007 ns on those estimates and -0.067 ns on the extracted
  parasitics, and the third pass at +0.004 ns on both.
- The stage lists the ten farthest cells and stops (FLW-0088) where a new or
  resized cell still moved more than 200 um. A first try with a bound of
  100 um stopped the second round on a hold cell that the repair had put at
  the slice's south-east corner, beside the ports, which found no place
  nearer than 157.2 um.
- A third ECO round follows the second.

The first round with these changes, before the re-reading of parasitics and
with the bound at 100 um:

.. code-block:: text

   routed, before the ECO
   slow      -0.640     0.083     0.610         3
   typ        1.742    -0.089     0.000         0
   fast       2.588    -0.148     0.000         0
   after the repairs, changed nets estimated
   slow       0.006     0.272     0.000         0
   typ        1.742     0.104     0.000         0
   fast       2.588     0.030     0.000         0
   [INFO FLW-0089] legalization moved 1 of 321 new and resized cells more than
   20 um, at most 55.8 um; 703 unchanged neighbours moved, at most 40.4 um
   after the ECO
   slow      -0.474     0.265     0.000         0
   typ        1.724     0.087     0.000         0
   fast       2.569    -0.003     0.000         0

Its worst path was not read. In a trial round whose freed neighbours had no
bound on their moves (-0.533 ns after the round), the worst path,
``u_rmw.select_bank0`` into ``u_rmw.sum_i[22]``, ran 8 ns of logic and long
wires between the bank rows, launched 0.40 ns later than it was captured
(2.639 ns against 2.243 ns at slow): the spread of the slice's clock tree.

Three rounds
------------

The three rounds then ran under make (``make build/cfs_slice/final/6_final.odb
NUM_CORES=4 ROUTE_CORES=6``) with the script of commit f69825d, from the
routed database of run 11, whose stage keys it shares.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup repair passes, slow, extracted
     - Hold cells
     - Legalization
     - Nets rerouted
     - After the round: setup slow, hold fast
   * - 1
     - -0.220, -0.015, +0.062 ns
     - 66 for 267 endpoints
     - no new cell over 20 um; 769 neighbours moved, at most 51.5 um
     - 1,518
     - -0.370 ns, -0.000 ns
   * - 2
     - -0.031, -0.113, -0.002 ns
     - 43 for 41 endpoints
     - no new cell over 20 um; 150 neighbours moved, at most 41.5 um
     - 335
     - -0.189 ns, -0.006 ns
   * - 3
     - +0.038 ns
     - 2 for 30 endpoints
     - 3 cells over 20 um, the farthest the hold cell at the south-east
       corner (157.2 um); 32 neighbours moved, at most 22.4 um
     - 103
     - -0.209 ns, +0.010 ns

No slew is over its limit after any round. After the third round one endpoint
misses setup, ``u_rmw.sum_i[22]`` (-0.209 ns; the next is +0.04 ns). The
worst paths read after rounds 2 and 3, and after the trial round, end there,
launched from ``u_rmw.select_hold1``, ``select_bank1`` and ``select_bank0``;
the worst path of round 1 was not read. Both ends hang below the pipeline's clock
gate ``u_pipe_gate``, and the launching leaf is 0.39 to 0.40 ns later than
the capturing one (2.651 ns against 2.257 ns at slow after the third round).
Sizing meets the path on the extracted parasitics each round, and the new
routes of the cells that legalization moved lose it again. That is the clock
tree's spread, not the ECO's: it stays open.

Sign-off
--------

``signoff run signoff/cfs_slice.toml --record -j 4`` on the final database,
from a build folder outside the checkout, where the lock was not found and so
not compared (``N/A lock``):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net11192 on Metal2 at fanout11196/A (ratio 318.96, at most 200.00)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.20898 ns (at least 0), u_rmw.select_bank1$_DFF_P_/Q to u_rmw.sum_i[22]$_DFF_P_/D; 1 of 5396 endpoints miss
   PASS  gatesim      22 of 22 items passed
   SIGNOFF FAIL cfs_slice (not signed off): 25 passed; failed: antenna, slack; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Every other group passed: DRC, LVS, equivalence, electrical, clocks, bench,
coverage, mutants, power (18.2 mW) and IR drop. Gate-level simulation now
passes all 22 items, the three tests that failed in run 10 among them; this is
the slice alone, and the top's gate-level simulation has not run on it.

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - Run 08
     - Run 12
   * - Setup WNS, slow
     - +0.067 ns
     - -0.209 ns, 1 endpoint
   * - Hold WNS, worst corner
     - +0.030 ns
     - +0.010 ns
   * - Synthesized cells
     - 16,529
     - 16,568
   * - Cell area
     - 391,087 um2
     - 395,387 um2
   * - Power
     - 18.3 mW
     - 18.2 mW

The project's own checks on the same database (``make cfs_slice-clock-slew
cfs_slice-trunks cfs_slice-scan-shift``): scan shift passes on all four chains
(645 and 646 flops); clock-tree transition fails at 0.571 ns at slow,
0.502 ns at typical and 0.450 ns at fast, at ``clkbuf_3_2_0_pipe_clk/A``
(8, 5 and 5 pins over 0.3 ns; run 08: 0.453 ns), with register clock pins at
49 ps at typical; the trunk rule fails at 98.51% of the trunk wiring on
Metal4 and Metal5, 146 of 256 trunk nets wholly so (run 08: 96.59%, 169 of
296).

The hold cell at the south-east corner and the antenna net are left as they
are. What stands for the slice: the clock tree's spread, which puts the
launching leaf of ``u_rmw.sum_i[22]`` 0.39 ns after its capturing one (the
tree by zones of run 11 cut the spread to 0.290 ns on the netlist of run 08),
and diodes that mend the ECO's last antenna net. Useful skew at the capturing
register was weighed and not used: its hold slack at ``D`` was +0.056 ns at
fast on the third round's extraction, less than the delay that the path needs.
