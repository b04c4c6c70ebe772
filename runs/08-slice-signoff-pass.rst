Slice signed off
================

The slice was rebuilt from synthesis at commit 6341f9d (``make cfs_slice-final``)
with three changes behind it. The correlator's assertion takes ``test_mode``, so
synthesis gave 16,529 cells and the outline grew by one site (0.48 um) in
width. The clock tree stage follows the new clock net classes: no net drives
both sinks and repeaters, long leaves are split, trunk buffers move clear of
the bank rows, and tree pins are held to 0.27 ns at slow on the stage's
estimates. Two ECO rounds after routing repair against extracted parasitics
at all three corners.

.. code-block:: text

   routed, before the ECO
   corner     setup      hold  max slew slew over
   slow      -0.179     0.081     0.840        31
   typ        1.743    -0.085     0.000         0
   fast       2.619    -0.140     0.000         0
   after the first round
   slow       0.039     0.147     0.650         5
   fast       2.635    -0.057     0.000         0
   after the second round
   slow       0.054     0.245     0.000         0
   typ        1.733     0.106     0.000         0
   fast       2.618     0.030     0.000         0

The first round ran under make with the script of commit 844f4d9, which differs
from the committed one only in its file names and in lacking the early exit of
a clean round. The second round ran by hand with the committed script on the
first round's output, and its database was put in place of the stage's output
under the same key. The first round legalized 37 hold buffers and some resized cells into full
channel rows, some of them far from their nets, and its new routes were longer
than the repair had estimated. The second round fixed what was left with 26
more hold buffers and 2 slew buffers. ``signoff run signoff/cfs_slice.toml
--record`` then passed every check:

.. code-block:: text

   SIGNOFF PASS cfs_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 08
   * - Setup WNS, slow
     - +0.105 ns
     - +0.067 ns
   * - Hold WNS, fast / typical
     - -0.085 / -0.022 ns
     - +0.030 / +0.106 ns
   * - Data slew over 0.6 ns, slow
     - 11 pins, worst 1.27 ns
     - none
   * - Register clock pins, typical
     - 171.8 ps worst
     - 48 ps worst
   * - Clock-tree transition, slow (own script)
     - 0.349 ns, 3 pins over
     - 0.453 ns, 7 pins over
   * - Trunk wiring on Metal4/Metal5 outside pin stubs (own script)
     - 91.1%, 152 of 245 nets
     - 96.59%, 169 of 296 nets
   * - Clock insertion, slow (finish stage's report)
     - 1.81 to 2.28 ns, 0.47 ns spread (run 04)
     - 1.961 to 2.753 ns, 0.791 ns spread
   * - Power, IR drop
     - 17.6 mW, 0.07%
     - 18.3 mW, 0.12%
   * - Cell area
     - 381,759 um2
     - 391,087 um2
   * - Scan shift, 4 chains (own script)
     - pass
     - pass (645 and 646 flops)

Run 05's trunk figure is the new script's count on the run 04 layout. The
clock-tree transition got worse. Trunks from the far side of the bank rows
(``clknet_2_1_0_u_rmw.tap_clk``, 1,689 um from one ``sg13g2_buf_16`` to 8
loads) are routed round the banks, which the tree stage's estimate of 0.27 ns
did not foresee, and the ECO keeps clock nets as they are. 95 trunks of 296 still carry
Metal2 or Metal3 wiring outside the pin stubs. Both are listed in
signoff/pending. The sign-off command's clock checks pass, with port skew 0.316
ns against 0.5 ns, but the spread of insertion inside the slice grew from 0.47
to 0.791 ns, over the 0.6 ns that the flat latency script allows across both
levels (run 09).
