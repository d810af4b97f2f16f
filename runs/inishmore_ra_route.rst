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
