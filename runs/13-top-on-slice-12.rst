Top rebuilt on the slice of run 12
==================================

The top was rebuilt from synthesis around the slice of run 12 (its abstract
and its timing views, one corner a session), with the flow of commit f69825d:
``make cfs_top-final NUM_CORES=4 ROUTE_CORES=6``, in the same build folder as
run 12.

Global routing after the repairs had no overflow (8.10% of the resources
used, 2,076,012 um of wire), and detailed routing ended with no violation and
no antenna violation. Both ECO rounds:

.. code-block:: text

   routed, before the ECO
   corner     setup      hold  max slew slew over
   slow      -0.201     0.159     0.000         0
   typ        1.693     0.075     0.000         0
   fast       2.747     0.026     0.000         0
   after the first round (7 resized or new cells, 12 nets changed)
   slow      -0.208     0.152     0.000         0
   after the second round (no cell changed)
   slow      -0.210     0.154     0.000         0
   typ        1.680     0.071     0.000         0
   fast       2.730     0.023     0.000         0

The setup misses end at the slices' ``rst_n`` pins (read on the first round's
extraction with the slice's slow view; the test controls left unconstrained
there, as that probe did, also showed paths into the ring clock that the
flow's constraints exclude):

.. code-block:: text

   u_slice0/rst_n (cfs_slice)   8.35   8.56   -0.21 (VIOLATED)
   u_slice1/rst_n (cfs_slice)   8.37   8.57   -0.20 (VIOLATED)
   u_slice3/rst_n (cfs_slice)   8.36   8.38   -0.01 (VIOLATED)
   u_slice2/rst_n (cfs_slice)   8.19   8.14    0.05 (MET)

The slice's ``rst_n`` now reaches the enables of the correlator's sum clock
gates (commit a203d59), whose setup checks fall at the gates' early clock, so
the slice's timing view asks for ``rst_n`` earlier than before. The ECO's setup
repair works by sizing alone since commit f69825d and cannot buffer the long
reset nets from the top's reset synchronizer to the four slices.

Sign-off
--------

``signoff run signoff/cfs_top.toml --record -j 8`` on the final database, in
that build folder, with the lock compared. It ended ``SIGNOFF FAIL cfs_top (not signed off): 28
passed; failed: electrical, levels``. DRC (2,804 s) and LVS pass; setup
+0.093 ns, hold +0.047 ns, 95.6 mW (``runs/signoff.csv``). ``levels`` fails
because the slice of run 12 is not signed off. Excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         note: timed by the project's Liberty views as given, not flat: cfs_slice
   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_193_clock_registers_net_13/X 9 (at most 8)
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed

The fanout miss is the same pin in both modes at all three corners. The leaf
drives eight ``u_motion_gate.wt_rdata`` registers and the clock pin of the
weight table ``u_motion_gate.u_weights.u_macro``, which the tree stage hangs
on the leaf of its read-data registers (review finding R7) without checking
that the leaf has room for it.

Gate-level simulation of the top passes all 22 items, the three tests that
failed in run 10 at random initial seed 3 among them: the reset-open sum
gates of commit a203d59 cure that failure in the layout.

Sign-off's timing passes at the slices' ``rst_n`` pins, where the flow's ECO
read -0.21 ns; the two differ in how they time that input, which was not
traced further.
