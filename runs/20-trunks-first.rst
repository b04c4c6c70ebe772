Run 20: clock trunks routed first and held as fixed wiring
==========================================================

Release 1.0 (run 19) failed one rule: the clock trunks were not wholly on
Metal4 and Metal5 (slice 180 of 293 trunk nets, top 99 of 156). This record
gives the diagnosis on run 19's routed databases, the change to the route and
ECO stages that it led to, the trial builds that found three faults in the
change, and a build of both levels from an empty folder at commit 9a3ab7d.
The slice now meets the trunk rule, the top misses it on four short nets, and
the skew across both levels at the slow corner regressed from 0.542 to
0.642 ns. Release 1.0 stays the current release.

Diagnosis
---------

``scripts/trunk_jogs.py`` reads a routed database and puts every piece of
trunk wiring below Metal4 that is not a stub (its centre line within 1.0 um of
a footprint of a cell on the net, as the trunk check reads it) into a class by
its distance from the nearest footprint: pin access within 5 um, mid-route
beyond. For the ten nets with the most such wiring it lists each piece and
what stands in the final layout at the preferred access point of each pin that
a piece serves, within the trunk rule's half width and spacing on Metal2 to
Metal4. On run 19's final databases:

.. code-block:: text

   cfs_slice: 113 of 293 trunk nets, 1,087.4 um below Metal4 outside the stubs
     nets: 60 pin access, 27 wholly below Metal4, 16 mid-route, 10 both
     length: pin access 740.7 um, mid-route 346.8 um; Metal2 396.1 um, Metal3 691.3 um
     pin access pieces by the pin they serve: driver 66, load 104, port 3
   cfs_top: 57 of 156 trunk nets, 363.1 um below Metal4 outside the stubs
     nets: 49 pin access, 8 wholly below Metal4
     length: pin access 363.1 um; Metal2 159.8 um, Metal3 203.3 um
     pin access pieces by the pin they serve: driver 20, load 79

At the pins that the ten worst nets of each level reach through a jog:

.. list-table::
   :header-rows: 1

   * - What stands at the pin's access point, final layout
     - Slice pins
     - Top pins
   * - Another trunk on Metal4
     - 8
     - 1
   * - A signal net on Metal4
     - 9
     - 6
   * - A signal net on Metal3
     - 4
     - 10
   * - A signal net on Metal2
     - 6
     - 4
   * - A clock leaf on Metal3 or Metal4
     - 6
     - 2
   * - Nothing on Metal2 to Metal4
     - 6
     - 8
   * - A port pin on Metal2
     - 1
     - 0

No supply via or strap stands at any of these access points, and no pin lies
where the cell leaves no room for a via stack. Six of the slice's pins and
eight of the top's have nothing there at all, and the rest hold wiring that
the router put there once the trunk had gone elsewhere. The trunk's own route
decides the jogs: the detailed router takes a Metal4 track that the global
route's guide allows, a few um from the pin, and joins the pin to it on Metal2
and Metal3 inside the pin's guide cell, since only the global router is bound
to the trunk layers. The mid-route pieces are the same choice away from the
pins, stretches of a trunk's run on Metal2 (the slice's worst net,
``clknet_5_19__leaf_clk_regs``, has two 49.6 um pieces 130 to 180 um from its
driver). The nets wholly below Metal4 are short ones between cells a few um
apart, among them the chains of the tree's delay cells, which the router joins
on the lowest layers. One class has a cause in the floorplan: the slice's ``clk`` pin is on Metal2
between two Metal4 pins at the 0.48 um port pitch, where no Metal4 wire of the
double rule fits, so its trunk runs 35 um on Metal2 and Metal3 to the first
buffer, and the top's nets into the four slices' ``clk`` pins each have a
6.7 um piece below Metal4.

Three of the slice's pins (``scripts/trunk_pictures.py``; the trunk net in
reds, other nets' Metal2 to Metal4 in blues, the pin's cell in yellow, its
access point black):

.. image:: 20-pin-1.png
.. image:: 20-pin-2.png
.. image:: 20-pin-3.png

Each is an input of an ``sg13g2_buf_16`` on ``clknet_0_u_fifo.g_entry[8].entry_clk``,
reached through a Metal3 piece and a Metal2 piece that leave the cell for a
Metal4 track a few um away.

The change
----------

The diagnosis puts the cause in the order of routing, not in the pins: the
trunks compete with every other net for Metal4 tracks above their pins, and
the trunk layers bind only the global router. Run 19's fourth attempt had
shown that the trunks alone route wholly on the trunk layers, and that the
second pass then moved them. So the trunks are routed first and held:

- The route stage's first detailed route takes the trunks alone, on Metal4 and
  Metal5 with Metal3 as the lowest layer of their pin access, with every other
  net's guides held back (``flow/trunks.tcl``). A trunk left in a violation
  would lose its wiring and be routed with the other nets.
- A second session (``flow/route_detail.tcl``) routes every other net with the
  trunks held as special wiring of their true shapes, which the detailed
  router never reroutes. On Metal4 and Metal5 the held shapes are wider by
  0.21 um on each side, so the other nets keep the rule's double spacing.
  The antenna rounds run in the same session, their diodes' nets globally
  routed in a session of their own as in the ECO (``flow/route_nets.tcl``).
  The trunks then become ordinary nets again with their own wiring and rule.
- The router reads a net's wiring back without its non-default rule and
  destroys the wiring of a special net as it writes its results, so each held
  trunk's own wiring is detached while it is held. With pins on special nets
  the router stopped on a signal 11 as it wrote the pins' access points back;
  it finds every access point again when the database's are cleared first.
- The ECO holds the trunks in the same way through its detailed routes,
  instead of unrouting them and routing them again from their guides.
- The slice's ``clk`` pin is on Metal4, its two neighbours on Metal2, and the
  pin is marked as a clock. The places of all pins are unchanged, and the
  slice's placement came out the same instance for instance.

Trial builds
------------

The slice was built from the floorplan on run 19's synthesized netlist
(commit 7081ca4), and then again from an empty folder with the top (commit
b837ea2). The slice placed every cell exactly where run 19 placed it, since
only the pins' layers changed, and the tree stage differed only in the names
of two pairs of hold buffers. The trial found three faults in the change
itself, each fixed before the release build:

- The held trunks lacked the router's patches (RECT in DEF, 2,745 on the
  slice), which the wire path iterator leaves out. The second pass routed
  other nets over them, and the signoff command's routing check found 17
  shorts and 88 spacing violations at trunk patches. The patches are now read
  from a DEF of the block (commit b837ea2).
- At the top, a trunk routed alone into slice2's ``clk`` pin ran 0.6 um above
  the slice's pin row, over the Metal4 tracks that ``coh_data[66]`` and
  ``[68]`` needed to leave their pins (and another did the same at slice1).
  The second pass ended with 4 violations there, the antenna round with 12.
  While the trunks are routed alone, each partition pin of another net on a
  trunk layer now has a 3 um obstruction in front of it (312 at the top),
  and the second pass then ended with 0 violations (commit 28ce0d9).
- With the trunks held, the antenna rounds of the second pass no longer see
  them, and the top's ``clock_trunk_net_1`` came out at a Metal4 ratio of
  224.66 against 200 at ``clock_trunk_2/A``. The trunks now get their own
  antenna rounds in the first session, while they are the only nets routed
  (commit 9a3ab7d).

The slice of commit b837ea2, with the trunks compliant, through the route
stage and the ECO:

.. code-block:: text

   trunks routed alone        0 violations after 1 min
   second pass                4,697 violations at iteration 0, 0 after 21 iterations, 5 min
   antenna round              4 nets, 0 violations after the round
   released                   293 clock trunks, check_antennas 0 violations
   routed, before the ECO     setup -0.048 ns, hold +0.024 ns, 6 slews over
   ECO round 2 (chosen)       setup +0.075 ns, hold +0.032 ns, no slew over
   trunks, cfs_slice: 293 nets, 0.0 um of stubs, 100.00% on Metal4 and Metal5, 293 compliant

Its whole signoff run gave SIGNOFF PASS with 29 checks passed, the routing,
DRC and LVS checks among them, and renewed the slice's records (commit
e84b909).

Build from an empty folder
--------------------------

``make signoff`` ran from a fresh clone at commit 9a3ab7d with an empty build
folder and the locked limits beside it, from 22:36 to 23:59, on the default
thread counts. The slice gave the same figures as its trial build. The
signoff command's verdicts, with every figure within its record:

.. code-block:: text

   SIGNOFF PASS cfs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfs_top: 31 passed; not applicable: frozen, rebuilt, faults

Our own checks, in the same target:

.. code-block:: text

   clock slew, cfs_slice: PASS           slow worst 0.201 ns at clock_cross_125/A
   clock slew, cfs_top: PASS             slow worst 0.208 ns at clkbuf_leaf_96_clock_registers_net_13/A
   trunks, cfs_slice: 293 nets, 0.0 um of stubs, 100.00% on Metal4 and Metal5, 293 compliant   PASS
   trunks, cfs_top: 156 nets, 0.0 um of stubs, 100.00% on Metal4 and Metal5, 152 compliant      FAIL
   clock latency flat, slow: latest 3.530 ns, earliest 2.888 ns, skew 0.642 ns (limit 0.6)     FAIL
   clock latency flat, typ: latest 2.291 ns, skew 0.422 ns                                      PASS
   clock latency flat, fast: latest 1.611 ns, skew 0.316 ns                                     PASS
   flat timing, func slow, setup: worst 0.075 ns; func fast, hold: worst 0.032 ns; shift fast, hold: 0.045 ns
   scan shift: all 4 chains passed (slice), all 20 chains passed (top)
   xprop: no control output unknown after reset
   random start: 720 of 720 runs pass over 60 seeds
   floorplan check (top): all passed

The shift mode gives the same clock arrivals as the functional one at every
corner. The hand-off views were not rebuilt, since this build is not a
release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.0)
     - Run 20
   * - Trunk nets wholly on Metal4 and Metal5, slice
     - 180 of 293
     - 293 of 293
   * - Trunk nets wholly on Metal4 and Metal5, top
     - 99 of 156
     - 152 of 156
   * - Trunk wiring below Metal4 outside the stubs, slice and top
     - 1,085.8 um and 363.1 um
     - none
   * - Slice setup at slow, hold at fast
     - +0.0079 ns, +0.0275 ns
     - +0.0751 ns, +0.0324 ns
   * - Top setup at slow, hold at fast
     - +0.114 ns, +0.073 ns
     - +0.101 ns, +0.081 ns
   * - Clock-tree transition at slow, slice and top
     - 0.217 ns, 0.231 ns
     - 0.201 ns, 0.208 ns
   * - Skew across both levels, slow, typical, fast
     - 0.542, 0.349, 0.271 ns
     - 0.642, 0.422, 0.316 ns
   * - Latest clock arrival, flat
     - 3.450 ns
     - 3.530 ns
   * - Slice power, static IR drop
     - 18.7 mW, 0.133%
     - 18.7 mW, 0.132%
   * - Top power, static IR drop
     - 97.7 mW, 0.093%
     - 97.6 mW, 0.086%
   * - Wire length, slice and top
     - 1.249e6 um, 1.777e6 um
     - 1.246e6 um, 1.763e6 um

Open
----

The four top trunks that fail join the top's last clock buffers to the four
slices' ``clk`` pins. Each lies wholly on Metal4, but 1.7 to 2.1 um of it,
next to the pin, is drawn at the default width:

.. code-block:: text

   net                    length um   M4+M5 um   share   rule   narrow um
   clock_u_slice1_net_8        10.6       10.6  100.00%  yes         1.7
   clock_u_slice0_net_5        10.2       10.2  100.00%  yes         1.7
   clock_u_slice3_net_12       10.6       10.6  100.00%  yes         2.1
   clock_u_slice2_net_10       10.6       10.6  100.00%  yes         2.1

The detailed router narrows a wire of a non-default rule to the default width
within three track pitches of an instance pin's access point, on the access
point's layer, and has no option to stop it. At the slice's standard-cell pins
that layer is Metal1, so the trunks keep their rule on Metal4, but the
slice's ``clk`` pin is now on Metal4. A second attempt put the pin on Metal3
(the box replaced after ``place_pin``, which left the slice's placement
unchanged): the slice again came out with all 293 trunks compliant, but at the
top every one of the four nets, routed alone, ended in shorts with the slice's
obstruction next to the pin (24 violations on Metal3 and Metal4), so they were
routed with the other nets, and the attempt was stopped there. Not tried: a
wider pin on Metal4 with the slice's obstruction cut back around it.

The skew at slow regressed by 0.1 ns on one leaf. The slice's new routing
changed its timing views, the top's tree was built again on them, and its
clustering put ``u_config.u_reg_file.half_low[25]`` on a leaf
(``clknet_leaf_96_clock_registers_net_13``) with a load 280 um away: 1,107 um
of wire, 147 ps of transition at the register (run 19: the same register on a
114 um leaf). That register is the latest sink (3.530 ns), and the next ones
are 0.05 ns earlier. Run 19's skew, 0.542 ns, had 0.06 ns to spare, so a
change of the slice views can spend it. The fix belongs to the top's tree
stage. At its output every leaf whose buffer lies within 324 um of the register
already has eight sinks, the fanout limit, so moving the register to the
nearest leaf with room finds none (tried on run 20's tree, not committed). The
register needs a leaf of its own or a place in a full leaf that one of that
leaf's sinks gives up.

The release bars (``signoff run --release``) on run 20's build also give
SIGNOFF PASS at both levels.
