Routes 32 and 33: the top's clock balanced to the partitions, elastic buffers beside their sites
=================================================================================================

Run "inishmore_ra route 31" failed two items of the flat check (fast hold -0.010 ns at the output
``result_data[7]``, skew over all sinks 0.783 ns at the slow corner) and overflowed the top's global route by 276.
Its taps were 0.472 ns apart before the post-route trim. This record traces the causes on route 31's layout, lists
the trials, and gives routes 32 and 33, which carry the mend. The partition is route 31's throughout: none of its
stages changed but the abstract, whose views are byte for byte the same and which now also writes a clock summary.

Causes, read on route 31
------------------------

**Hold at the outputs.** The SDC counts every port budget from the register nearest the mean clock arrival of the
registers that the session sees (``at_mean_arrival``). At the top's sign-off those are the top's 904 registers,
since a partition is a macro there; flat timing sees all 18,036, 17,132 of them in the partitions. A diagnostic
session on route 31's flat netlists and parasitics (fast corner, ``func``) read the whole block's mean at
1.782 ns, the partitions' registers at 1.787 ns and the top's at 1.694 ns, and ``u_result``'s at 1.613 ns; the
slow corner read 4.091, 4.099, 3.951 and 3.833 ns. The reference register of the flat check was
``u_site3/u_fail_list/out_entry1[16]_reg`` at 1.667 ns (early), while ``u_result/result_data[7]_reg`` was clocked
at 1.493 ns, so the output's hold budget was 0.17 ns tighter than at the top's own sign-off.

The top's registers were early because the tree stage and the post-route trim aimed each local branch at the
partition tap's late arrival plus the midpoint of the partition view's clock-tree arcs, which are the earliest
early arrival (1.648 ns) and the latest late arrival (2.105 ns) behind the clock pin. The partitions' registers lie
2.017 ns late behind the pin on average (slow), so the target was 0.14 ns early. The trim's balancing can only step
between delay cells that a branch already has; route 31's ``south01`` branch (``u_result`` among it) had all its
cells at the slowest and stayed early.

**Skew over all sinks.** The same early target, and single registers behind clock gates that the trim's early-net
cells did not reach, spread the top's late arrivals from 3.795 to 4.577 ns against the partitions' 4.089 to
4.549 ns (route 31's insertion listing).

**Overflow.** Trial a below keeps route 31's placement (its ``place.odb`` has route 31's digest) and overflowed by
282. The congestion map of its global route (``make inishmore_ra-congestion``) put the overflow in the vertical arm
within 200 um of the centre, on Metal4 and TopMetal1 (gcells at 120% and 133%), and on Metal5 along the west arm.
Its guides through that stretch of the vertical arm carried 71 mm of vertical wire: the 64 links between the sites
(17.4 mm, fixed by the partitions' pins), and the input bus of ``u_elastic3``, which global placement had spread
over 1,000 um of the north arm (544 cells), climbing from the horizontal arm through the crossing. Site 3 takes its
records on its south edge at x 1,933 to 2,173 um, in the east arm, beside site 2's.

Mend (commits 0ae34d4 and 5846828)
----------------------------------

- The abstract stage writes each level's register clock latency per corner, late and early, into its views
  (``LEVEL_CORNER_clock.txt``). The tree stage, the post-route trim and the tap report use the partition's late
  mean and window from it: the target is the partition tap plus 2.017 ns at the slow corner.
- The post-route balancing adds up to three delay cells at the end of a branch's chain once all its cells are the
  slowest and the branch is still early (``trim_extend``).
- Before each hold repair (after the tree, at global route and in each ECO round) the flow estimates the whole
  block's mean arrival from the partitions' taps and clock summaries. Where it lies after the top's reference it
  raises the outputs' minimum delay by the largest gap at any corner (``whole_block_budgets``, written to
  ``repair.rpt``, ``grt.rpt`` and ``eco.rpt``).
- ``PLACE_REGIONS``: global placement keeps each elastic buffer within 1,300 um of the horizontal arm on its site's
  side of the vertical arm.
- ``ECO_STAGE_CELLS`` starts at ``buf_8``, so that the second ECO round can take back most of a trim stage that
  routed later than read.
- ``ANTENNA_ECO_PINS``: the third ECO round puts a diode beside each gate pin named there (route 33).

Trials
------

Each trial rebuilt the top from its placement or tree in a scratch build on route 31's partition; routes 32 and 33
are ``make signoff`` runs in the project's build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - trial a: target from the clock summary, outputs' budget, chain extension
     - flat check passes every mode and corner: fast hold +0.052 ns (outputs +0.16 ns), skew 0.553 ns slow; global
       route overflow 282; taps 0.424 ns before the trim and 0.179 ns slow, 0.156 ns typical after it (a
       ``buf_2`` stage in front of ``clk_htree_west11`` routed 0.12 ns later than the trim read, and ``buf_4``, the
       fastest stage cell then, took back only 7 ps of it; ``buf_8`` would have taken back 56 ps)
   * - trunk and H-tree held to TopMetal1 and TopMetal2 (judged at global route)
     - TopMetal2 overflow 251, and 168 with the trunk routed as a signal: the horizontal arm has about two
       TopMetal2 tracks per gcell row; rejected
   * - clock wires estimated on Metal5 across and TopMetal1 upright (``set_wire_rc -layers``) at the tree stage
       (judged at the tree stage)
     - the estimate read every tap within 0.079 ns before its trim, as the platform's single clock wire does, while
       routing brings the vertical arm's taps 0.2 to 0.4 ns ahead: without coupling, neither estimate sees what the
       router does in the crowded arms; rejected
   * - trial b: trial a with the regions
     - global route overflow 0 (demand 100,906 against 115,807); flat check passes, fast hold +0.054 ns, setup
       +0.401 ns, skew 0.535 ns slow; taps 0.284 ns before the trim and 0.087 ns after; top hold cells 3.74%
   * - route 32: ``make signoff`` of 0ae34d4
     - the layout of trial b, figure for figure (the ``buf_8`` stage cell was not picked); both levels' sign-off
       checks pass but the top's record (its figures moved); the strict antenna deck fails one top net,
       ``report_word1[8]`` (510 um from ``u_mbist`` to an input of ``u_result``), at 202.4 from Metal4
   * - route 33: ``make signoff SIGNOFF_FLAGS=--record`` of 5846828
     - route 32 with a diode beside that input (ECO round 3); see below

Route 33
--------

``make signoff SIGNOFF_FLAGS=--record`` of commit 5846828 in the project's build, whose partition stages were
current (only its abstract ran again) and whose top restarted at the ECO, on 8 and 6 threads. The top's sign-off
step started before the partition's had written its report, which the top's DRC and LVS read for the black box, and
its LVS failed on the missing report; it was stopped and run again on its own once the report existed, and
``make check-ir`` and ``make check-em`` after it (``runs/inishmore_ra_route_33_steps.txt``). ``make signoff`` now
starts the top's sign-off only after the partition's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 31
     - Route 33
   * - Partition sign-off
     - PASS, setup +0.21111 ns, hold +0.07269 ns
     - PASS, the same (partition unchanged); figures recorded
   * - Top sign-off
     - PASS, setup +0.27488 ns, hold +0.072233 ns, 104.8 mW
     - PASS, setup +0.65355 ns, hold +0.080538 ns, 104.47 mW; cell area 109,620 um2, wire 745,930 um; recorded
   * - Strict antenna deck, partition and top
     - partition passes; top FAIL, 4 gates on 2 nets, 201.9 and 200.6
     - both pass (route 32: top FAIL, 2 gates on 1 net, 202.4)
   * - Flat check
     - FAIL: skew 0.783 ns slow; fast hold -0.010 ns at ``result_data[7]``
     - passes every mode and corner: hold +0.054 ns fast, +0.114 typical, +0.202 slow; outputs +0.19 ns fast;
       setup +0.401 ns slow; skew 0.535 ns slow, 0.353 typical, 0.261 fast; partition taps 0.075 ns slow
   * - Taps before the trim (slow, fast)
     - 0.472, 0.300 ns
     - 0.284, 0.162 ns
   * - Taps after the trim (slow, typical, fast)
     - 0.107, 0.113, 0.128 ns
     - 0.087, 0.063, 0.057 ns
   * - Global-route overflow
     - 276
     - 0
   * - Top hold cells (flat check)
     - 6.39%
     - 3.74%
   * - Scan, IR, current density
     - pass; VDD 0.497%, VSS 0.442%; Metal1 0.298 mA/um
     - pass (33 min); VDD 0.486%, VSS 0.437%; Metal1 0.247 mA/um
   * - Top flow, 8 threads
     - 1,730 s, detailed routing 978 s
     - 1,551 s from placement (route 32), detailed routing 1,040 s; ECO and antenna stages 458 s (route 33)

Before the trim the top's registers arrive 0.268 ns (slow) before the partitions' on route 33's routed tree, and
the trim brings them to +0.061 ns (slow), +0.017 ns (typical) and -0.005 ns (fast) against the partitions' mean.
With the regions the global route's demand fell from 115,807 to 100,906 (13%). The router's last passes still work a
cluster of 42 markers at site 1's corner of the crossing for three passes before it clears them, which is most of
the 1,040 s of detailed routing.

What stays open: the taps before the trim (0.284 ns slow, 0.162 ns fast against 150 ps; ``htree_ndr``). The
tree stage matches them on the placement estimate, which sees neither the layers nor the coupling that routing
gives the trunk and H-tree: the vertical arm's branches route on TopMetal1 and arrive early, and the west arm's
share Metal5 with the trunk and arrive late. The post-route trim closes the gap.

The taps are in ``runs/inishmore_ra_route_33_taps.txt``, the flat check's lines in
``runs/inishmore_ra_route_33_flat.txt``, the antenna check in ``runs/antenna_route_33.txt`` and the steps in
``runs/inishmore_ra_route_33_steps.txt``. The die is drawn in ``runs/inishmore_ra_route_33.png`` and
``runs/inishmore_ra_route_33_centre.png``.
