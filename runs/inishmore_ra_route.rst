Top, first routed layout
========================

The top was rebuilt on the routed partition's views, its scan segments stitched in front of site 3, and taken
through the scripted clock tree, repair, global and detailed routing and a GDS merged with the partition's. The
last full run took about 60 minutes on 4 threads, 43 of them in detailed routing (12 passes). The whole sign-off
run on it was stopped before it finished, so drc, power, ir and antenna were not judged. The layout comes from the
flow of commit 2272895 except its extraction settings, which were changed to the sign-off rules (capacitance
times 1.11 at the slow corner and 0.89 at the fast one) after the run and have not run since.

Global routing decided most of the run's settings.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Cause and change
   * - stock capacity cuts (0.65, 0.5, 0.15), placement density 0.70
     - 39,685
     - nets detoured over the partitions, where the capacity is zero; 260 to 280 nets cross each cut of the west
       arm against about 215 tracks. The cuts were removed
   * - no cuts, density 0.70, 0.60
     - 7,133, then 1,894
     - the cross is too narrow for the placer's packing; density 0.45 gave no overflow on the placed design
   * - clock tree held to TopMetal1 and TopMetal2
     - 1,541 on TopMetal2
     - Metal5 was added to the tree's layers
   * - final run
     - 549 (Metal5 212, TopMetal1 268, Metal3 56)
     - detailed routing still ended with no violation

Unit regions for the ingress and the elastic buffers were tried and dropped: global placement stopped
(RSZ-2008) or diverged (GPL-0305/0307), and moving the units after placement crashed the legaliser.

The first sign-off results on this layout:

.. code-block:: text

   slack       setup func/mbist slow -1.740 ns, 201 of 2,097 endpoints, TNS -113.4 ns
               (u_ingress/push_cfg_reg -> u_elastic0/rec_data[23]); hold fast -0.023 ns (scan_in[3])
   electrical  12 slew and 8 capacitance pins over; 8 ports without a buffer (result_ready, rst_n, scan ports)
   routing     4 shorts: the top's VDD/VSS Metal1 rails run into the partitions' obstruction at x = 926 and 2746 um
   rtl         u_site3/scan_in[0..3] differ from the RTL (the top segments' lock-up latches)
   size, design, structure, corners: pass

The clock tree misses its targets. From the timing stage's taps report at the slow corner (its extraction used
the wrong rule files, so these are indicative): tap arrivals 3.58 to 4.88 ns, a spread of 1.30 ns against 0.150 ns,
insertion 7.80 ns against 5.1 ns and 2.55 ns of skew over all sinks. The trunk and H-tree buffers drive 0.6 to
2.5 pF, and the centre buffer drives six branches with a 0.9 ns slew. The tree had been sized for about a seventh
of the extracted capacitance. Just after the tree, with TopMetal wire values, the taps were within 54 ps, so the
structure can match once it has more, shorter stages and the centre no longer drives six branches.

A hold margin of 0.05 ns left -0.159 and -0.144 ns at global route, and 0.25 ns left +0.068 and -0.024 ns but took
16.4% of the top's cell area in hold buffers against 10%. A margin near 0.12 ns with a hold repair after global
route is the next step. Every miss is listed in ``signoff/pending``.

Flat timing of both levels
--------------------------

``make -f checks/checks.mk check-flat-timing`` then timed the routed top with the signed-off partition's netlist
and SPEF in each of its four places, every mode at both corners, with every driver annotated. The top's SPEF is the
flow's own extraction from before the change of rule files above.

.. code-block:: text

   FAIL func slow setup: WNS -18.820 ns, TNS -5751.738 ns
        func slow setup worst: u_reset_sync.stages[1]_reg/Q -> u_elastic0/entry[23]_reg/RESET_B
        func slow setup u_site0: -12.506 ns, u_site0/u_rec_in/rec_ready_reg/Q -> u_elastic0/rec_data[23]_reg/D
   FAIL func fast setup: WNS -0.715 ns      FAIL func slow hold: WNS -0.649 ns   FAIL func fast hold: WNS -0.446 ns
   FAIL slow: insertion 7.802 ns at u_ingress/push_data[60]_reg/CLK, at most 5.1
   FAIL slow: skew over all sinks 2.419 ns, at most 0.7      FAIL slow: tap spread 0.326 ns, at most 0.150
   PASS slow: skew inside u_site0 0.464 ns over 4301 sinks, at most 0.50
   FAIL inishmore_ra: 1138 hold cells, 18570 of 113257 um2 (16.40%), under 10%
   PASS ra_site: 1211 hold cells, 19766 of 546899 um2 (3.61%), under 10%

The slow-corner setup figures are far worse than the top's own sign-off run read (-1.740 ns). The worst paths are
the top's reset net and the partitions' ``rec_ready`` into the elastic buffers, both long nets in the cross, and the
gap between the corners (-12.5 ns slow against +1.7 ns fast on the same ``rec_ready`` path) points at the top's
extracted capacitance rather than at the logic. That has not been traced yet; it is the first item of the next pass,
after the top is extracted with the sign-off rules.
