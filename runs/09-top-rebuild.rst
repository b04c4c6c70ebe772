Top rebuilt on the signed-off slice
===================================

``make cfs_top-final`` rebuilt the top from synthesis on the views of the
slice of run 08. Synthesis, floorplan, placement and the clock tree ran as in
run 07, but global routing stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          665792         66375            9.97%             0 /  3 / 28
   Metal3          776489        117055           15.07%             2 /  0 / 11
   Metal4          726784         30880            4.25%             0 /  4 / 16
   Metal5          879760         39947            4.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2123006 um
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow is on an emission map output (``emi_data``) at the north
channel's mouth, between x = 1670 and 1757 um and y = 2563 and 2585 um, in
gcells whose horizontal capacity is 0 because the slices cover them. The
slice of run 08 is one site (0.48 um) wider, so the die grew to 3413.76 um and
everything east of the centre moved by 0.96 um; the channel stayed 29.76 um
and its 77 north ports lie between x = 1697.66 and 1715.90 um. Run 07 routed
the same channel without overflow.

A trial let global routing go on past the overflow. Repair on those routes then
found 1,495 slew violations, inserted chains of buffers along detours, and
legalization failed on 8 of them:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 8 instances:
   [INFO DPL-0035]  wire12362
   [ERROR DPL-0036] Detailed placement failed.

The trial was dropped and the route stage is as in run 07. The top in
``build/`` is still the layout of run 07, which holds the slice of run 04.

The slice of run 08 has a second problem for the top. Its finish stage reads a
clock insertion of 1.961 to 2.753 ns at slow, a spread of 0.791 ns, where run
04 had 0.47 ns. That alone exceeds the 0.6 ns allowed across both levels, so
the flat latency check cannot pass on any top built around it until the
slice's tree is rebalanced. The latest sinks are ``u_rmw.smp_s_q`` registers
on leaves behind ``clock_cross_127`` and ``clock_cross_128``, which hang on
``clknet_2_1_0_u_rmw.tap_clk``, the trunk of 1,689 um that the router takes
round the bank rows and that fails the clock slew script (0.453 ns at
``clock_cross_127/A``).

Not run: the top's ECO stage, its sign-off, the flat scripts and the top's scan
shift simulation on the new slice.
