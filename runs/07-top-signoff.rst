Whole sign-off run of the top
=============================

The top was rebuilt from placement with a new clock tree stage (commit
c886308): the read-data registers of both tables are placed in the rows at the
macros' pin edges, every slice clock pin is balanced against the slice's
insertion delay as measured with the top's trunk buffer driving it, the ring
clock gets a trunk of its own, and clock nets over the kit's fanout limit of 8
are split. ``signoff run signoff/cfs_top.toml`` then ran every check on the
routed top, on the views and GDS of the routed slice of run 04. It took 42
minutes on 6 threads, 40 of them in DRC.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  gatesim      21 of 22 items passed
   OPEN  crossings    1 of 2 items passed
   OPEN  slack        35 of 36 items passed
   OPEN  electrical   17 of 19 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL cfs_top (not signed off): 10 passed; failed: equiv, rtl, structure, placement, ...

Every group that failed did so only on a pending row with nothing left under
it, so those rows were removed: equiv, rtl, structure, placement, macros, grid,
routing, antenna, power (93.0 mW), IR drop (0.10%), DRC, LVS, corners,
parasitics and clocks (typical register clock pins at most 107 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (flow's extraction)
     - Run 07 (sign-off)
   * - Setup WNS, slow
     - +0.098 ns
     - -0.036 ns, 2 endpoints
   * - Hold WNS, fast
     - -0.004 ns
     - +0.050 ns
   * - Hold WNS, typical
     - not timed
     - +0.149 ns
   * - Data slew over 0.6 ns, slow
     - not checked
     - 9 pins, worst 0.681 ns
   * - Skew across both levels, slow (flat script)
     - 0.661 ns (flow's report)
     - 0.553 ns
   * - Clock-tree transition, every corner (own script)
     - not run
     - 0.206 ns worst, slow
   * - Trunk wiring on Metal4 and Metal5 (own script)
     - 94.3% (flow's count)
     - 98.25%, 39 of 154 nets wholly
   * - Wire length
     - 1,716,145 um
     - 1,776,361 um

Three misses were new. The gate-level simulation stopped at the first clock
edge of every test on the correlator's sample-spacing assertion, which fired on
power-on values before any reset, and in the testmode run on scan data that the
top's chains shift into the slices; the assertion is now judged only out of
reset and test mode (commits 288b509 and 0f4350e, which change no logic). The
crossings check found the ring handshake and both reset inputs unlisted; they
are now listed in the top's configuration, and the check passes with them.

The setup miss is an input budget path, ``emi_ready`` into the sequencer's map
register. The slew misses are the scan enable pins of the ring node's
registers, on a net that the detailed router lengthened after the repair at
global routing. Both are for the ECO stage.

Flat timing (``make flat-timing``, on the netlists and parasitics that this run
and the slice's run 05 wrote) passes setup at slow (+0.102 ns) and every shift
check, and misses hold at fast by -0.070 ns on 12 endpoints, which are the
slice's own three hold misses in each of its four copies. Flat clock latency
passes at every corner: skew 0.553 ns at slow, 0.381 ns at typical and
0.314 ns at fast, against 0.6 ns. The trunk script fails on 115 of 154 trunk
nets, which have from under a micron to 32 um on Metal2 or Metal3 (895 um in
all, most of it where the router reaches the buffers' pins), and four of them
also drive registers beside buffers.
