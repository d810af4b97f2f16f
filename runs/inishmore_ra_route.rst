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

The timing stage's taps report read the clock tree as far off its targets (tap arrivals spread over 1.30 ns,
7.80 ns of insertion, 2.55 ns of skew at the slow corner), but that report came from an older extraction whose
coupling capacitance was about four times too high (see below). Re-extracted with the sign-off rules, the tree
meets every clock target in the flat check.

A hold margin of 0.05 ns left -0.159 and -0.144 ns at global route, and 0.25 ns left +0.068 and -0.024 ns but took
16.4% of the top's cell area in hold buffers against 10%. A margin near 0.12 ns with a hold repair after global
route is the next step. Every miss is listed in ``signoff/pending``.

Flat timing of both levels
--------------------------

``make -f checks/checks.mk check-flat-timing`` times the routed top with the signed-off partition's netlist and
SPEF in each of its four places, every mode at both corners, with every driver annotated.

Its first reading used the top's SPEF from the timing stage of the run above, which had been extracted with three
rule files of another flow (``ihp-sg13g2.max/nom/min.magic.rules``). It gave setup -18.820 ns at the slow corner,
7.802 ns of insertion and 2.419 ns of skew. Tracing the worst path (``u_ingress/push_cfg_reg`` to
``u_elastic0/rec_data[23]``) showed the same routes and resistances as sign-off's extraction, but every coupling
capacitor about 3.9 times larger (``push_cfg`` 0.838 pF against 0.268 pF, a slew of 5.26 ns against 1.69 ns), and
the same inflation on the clock nets. The flow's extraction had already been changed to the kit's pattern rules
scaled by 1.12 and 0.88, as the partition and sign-off use, but the stage had not rerun. The top was re-extracted
with that script and the check run again:

.. code-block:: text

   FAIL func slow setup: WNS -1.856 ns, TNS -145.404 ns
        func slow setup worst: u_ingress/push_cfg_reg/Q -> u_elastic0/rec_data[23]_reg/D
   PASS func slow hold: WNS 0.093 ns           FAIL func fast hold: WNS -0.050 ns (scan_in[3] -> u_elastic1/rec_data[22]_reg/SCD)
   PASS slow: insertion 4.388 ns at u_site2/u_must_repair/column_lines[111]_reg/CLK, at most 5.1
   PASS slow: skew over all sinks 0.643 ns, at most 0.7      PASS slow: tap spread 0.123 ns, at most 0.150
   PASS slow: skew inside u_site0 0.465 ns over 4301 sinks, at most 0.50
   PASS fast: insertion 1.945 ns; skew over all sinks 0.355 ns; tap spread 0.090 ns
   FAIL inishmore_ra: 1138 hold cells, 18570 of 113257 um2 (16.40%), under 10%
   PASS ra_site: 1211 hold cells, 19766 of 546899 um2 (3.61%), under 10%

The remaining setup miss agrees with the top's own sign-off reading (-1.740 ns). It is placement: ``net377`` runs
870 um from a nand2_1 in the west arm to ``rec_data[23]_reg``, and ``push_cfg`` 922 um to six loads, because
``u_elastic0`` is spread over about 750 um of the arm. The flat check only tests that its SPEF files exist, so it did
not notice that they were older than the extraction script; making it depend on the flow's stage stamps is the
next change to it.

Scan shift
----------

``make -f checks/checks.mk check-scan`` on the routed netlists of both levels was stopped unfinished after 25
minutes. Shifted data drives the SRAMs' enables and their ``BIST_EN``, since nothing holds the macros quiet while
``scan_en`` is high, and the SRAM models reported every access next to a change of ``BIST_EN`` and every BIST access
on both ports at one edge (about 500,000 messages), which slowed the simulation. Two things follow: the scan check
needs the models' access checks off while it shifts, and the design should hold the macros' enables low in shift
(an AND with ``scan_en`` before each macro's enable registers), which the macros' datasheet rule on ``BIST_EN`` asks
for. The top's chain list (226, 225, 225 and 225 flops in the top segments) also comes from a stitch newer than the
routed netlist, so the top must be rebuilt before the check can judge it. The partition's four chains (1,021 flops each)
passed this simulation alone on the routed netlist of the first sign-off run.
