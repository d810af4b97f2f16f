Release 1.1
===========

Release 1.1 is commit 1d52ad0, tagged ``v1.1``. It was built by one ``make signoff SIGNOFF_FLAGS=--release``
(run "release 1.1") from a fresh clone of that commit, with ``build/`` a link to a new, empty folder and no
display set. The flow ran at the thread counts that the level settings pin (6 for the partition, 8 for the top),
the partition's sign-off on 6 cores beside the top's flow, the top's sign-off on 8. signoff was version 1.6d. The
release bars applied to both sign-offs (``--release``), which fail on any open item and compare every recorded
figure with ``runs/signoff.csv`` (route 24's and the partition's sign-off 13/14 figures) to 2%.

Commit 1d52ad0 changes only the ``signoff`` target over route 24's flow (ed1ef18 and the documents after it): its
steps now run side by side as far as what each reads allows. Every stage's inputs are route 24's.

Verdict: every step passed, and the whole ``make signoff`` took 1 h 42 min (6,124 s wall clock, peak memory 3.7 GB)
against the 5-hour target; it exited 0.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Step (``build/steps/STEP.log``)
     - Started (UTC)
     - Ended (UTC)
     - Verdict
   * - ``ra_site-flow``: partition to GDS and views
     - 19:11:06
     - 19:37:29
     - done (1,583 s)
   * - ``check-xprop``
     - 19:11:06
     - 19:11:11
     - PASS, 3,274 samples after reset, 0 unknown
   * - ``inishmore_ra-flow``: top to GDS and views
     - 19:37:29
     - 20:21:22
     - done (2,633 s), 0 router markers
   * - ``ra_site-signoff``, ``--release``
     - 19:37:29
     - 19:53:21
     - SIGNOFF PASS, 30 checks (N/A: frozen, rebuilt, levels, faults); record 16 of 16
   * - ``inishmore_ra-signoff``, ``--release``
     - 20:21:22
     - 20:32:15
     - SIGNOFF PASS, 31 checks (N/A: frozen, rebuilt, faults); record 17 of 17
   * - ``check-scan``
     - 20:21:22
     - 20:53:10
     - PASS: all four flat chains (4,497, 4,493, 4,492 and 4,492 flops), every bit out (1,908 s)
   * - ``check-flat-timing``
     - 20:21:22
     - 20:33:47
     - PASS in every mode at slow, typical and fast, 0 failed
   * - ``check-floorplan-targets``
     - 20:21:22
     - 20:21:27
     - PASS at both levels and in the cross, 0 failed
   * - ``check-ir``
     - 20:32:15
     - 20:32:15
     - PASS: VDD 0.079 + 0.395 = 0.474%, VSS 0.061 + 0.362 = 0.423%, against 3%
   * - ``check-em``
     - 20:32:15
     - 20:32:24
     - PASS at both levels

Stage times (s). Partition: synth 20, floorplan 2, scan 2, pdn 2, place 87, stitch 6, cts 55, grt 129, route 580,
eco 464, finish 17, gds 7, image 2, timing 168, abstract 42. Top: synth 2, floorplan 1, scan 1, pdn 8, place 21,
stitch 2, cts 72, repair 19, grt 28, route 2,132, eco 234, antenna 59, finish 1, gds 4, image 4, timing 36,
abstract 6. The top's detailed routing again spent one pass of 21 min 35 s on about one core (25 violations left
at its end), as route 23's did; it ended with 0 markers. The partition's flow took 26 min here against 52 min in
route 23, and the top's 44 min against 93 min: route 23 shared the machine with other runs.

Run by steps, the target's time is the partition's flow, the top's flow and the scan shift check one after
another (the longest chain); the two sign-offs, flat timing and the other checks ran beside them.

Is it route 24's layout?
------------------------

Route 24's build folder was on an earlier machine and is gone, so the final GDS and netlists could not be compared
with route 24's by digest. What was compared, all equal:

- the record check of both sign-offs (every recorded figure within 2%), and the figures themselves to every digit
  that the record keeps: top setup +0.2781 ns, hold +0.056881 ns, 104.47 mW, cell area 114,213 um2 (1.1421e5),
  wire 837,658 um (8.3766e5); partition setup +0.21341 ns, hold +0.064501 ns, 23.895 mW;
- the flow's tap reports before the trim and final (``runs/inishmore_ra_route_24_taps.txt``), line for line;
- all 194 lines of route 24's flat-timing excerpt (``runs/inishmore_ra_route_24_flat.txt``), each found unchanged;
- the pictures drawn from the GDS: the whole die and the centre of the cross are byte-identical to
  ``runs/inishmore_ra_route_24.png`` and ``runs/inishmore_ra_route_24_centre.png``, and the partition's to
  ``runs/ra_site_signoff_14.png``.

So the clean build reproduces route 24's layout as far as these show; a byte comparison of the GDS was not
possible. For the next comparison, this release's digests (SHA-256; the GDS carries time stamps, so only the DEF
and netlists can repeat to the byte):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - SHA-256
   * - ``ra_site/final.def``
     - 71ea96dd656a6c086fc21efe2da7018cb0c7278e50c5b6c13b6524e3878fc826
   * - ``ra_site/final.v``
     - 363a3cbad5be80b720237509cc26023a802161e48e46a371c0ba19927b294919
   * - ``ra_site/final.gds``
     - 1ac0802e5032a92fa859669e69d6d7616c49cccaced1efb41658bb9ad9843416
   * - ``inishmore_ra/final.def``
     - 5281ef5c09381efd16ee67fdb458eecf0e1467efba0977c86700dcb570cfbe79
   * - ``inishmore_ra/final.v``
     - bebbc20cc0696da45090c72f754033143e4d59d59fb8cfa956bd6f449e3bdbc4
   * - ``inishmore_ra/final.gds``
     - 4f81974677b54a0045fbf729b74d022c3aaaf964b79140aeb3b105454103bc6f

Release 1.0 against release 1.1
-------------------------------

Every target row of the README. Release 1.0's figures are from ``runs/release_1_0.rst`` and the README of its tag
(route 17's layout); release 1.1's from this run.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - partition timing, every mode, slow to fast
     - no negative slack
     - setup 0 (every latch borrowed), hold +0.0679 ns fast
     - setup +0.2134 ns (no latch borrows), hold +0.0645 ns fast
   * - top timing, every mode, slow to fast
     - no negative slack
     - setup 0 (latches borrowed), hold +0.0217 ns fast, +0.0801 ns typical
     - setup +0.2781 ns, hold +0.0569 ns fast, +0.128 ns typical
   * - flat timing, both levels
     - no negative slack; hold at least 0.020 ns (1.1)
     - hold +0.007 ns fast
     - setup +0.132 ns slow (clock gate), +0.603 ns into flops and SRAM pins; hold +0.144 / +0.099 / +0.033 ns
       slow / typical / fast
   * - capture rate; allocation of a full list
     - 1.0 record per cycle; 18,000 cycles
     - 1.000; 11,487
     - 1.000; 11,487
   * - power, workload
     - none set
     - 104.72 mW (partition 23.99 mW)
     - 104.47 mW (partition 23.895 mW)
   * - partition cells; top cells (synthesized)
     - estimates 17,000 and 12,000
     - 24,122; 3,189
     - 24,122; 3,189
   * - partition utilization, aspect
     - 52%, 1.5:1
     - 53.0%, 1.500
     - 53.0%, 1.500
   * - die area
     - partition 2,141,000 um2, top 9,370,000 um2
     - 2,102,273 and 9,208,037 um2
     - 2,102,273 and 9,208,037 um2
   * - channels between partitions
     - 50 um at most
     - 49.92 x 49.98 um
     - 49.92 x 49.98 um
   * - top global route
     - no overflow
     - 569 (open)
     - 87 (open)
   * - top back end, tree to GDS, 8 threads
     - under 3 hours, 0 markers
     - 4,157 s, 0 markers
     - 2,595 s (cts to abstract), 0 markers
   * - ``make signoff`` from a clean checkout
     - under 5 hours
     - 2 h 40 min (9,608 s), steps one after another
     - 1 h 42 min (6,124 s), steps side by side
   * - clock insertion
     - 5.1 ns
     - 4.417 ns slow
     - 4.444 ns slow, 1.862 ns fast
   * - tap arrivals
     - 150 ps
     - 0.148 ns after the trim, 0.349 ns before (open)
     - 0.125 / 0.101 / 0.106 ns slow / typical / fast after the trim; 0.320 ns slow before (open); partition
       pins 0.031 ns (flat)
   * - skew over all sinks; inside a partition
     - 0.7 ns; 0.50 ns
     - 0.629 ns; 0.452 ns
     - 0.637 ns; 0.453 ns
   * - hold cells, partition and top
     - under 10% of cell area
     - 3.69% and 6.88%
     - 3.70% and 7.04%
   * - static IR drop, summed over both levels
     - 3% a rail
     - VDD 0.474%, VSS 0.435%
     - VDD 0.474%, VSS 0.423%
   * - DC current density
     - technology LEF's limits
     - pass
     - pass
   * - DRC, LVS, antenna
     - clean
     - clean at both levels
     - clean at both levels
   * - scan shift through every chain
     - every bit out
     - 4,497, 4,493, 4,492 and 4,492 flops, pass
     - 4,497, 4,493, 4,492 and 4,492 flops, pass
   * - bench, coverage, mutants (release bars)
     - 12 runs; 90%; 85% and 70%
     - pass; mutants partition 90%, top 96.7%
     - pass; lines/branches 99.8%/99.8% partition, 99.8%/99.5% top; mutants partition 90% (27 of 30) and
       control 100%, top 96.7% (29 of 30) and control 95% (19 of 20)

Release 1.0's setup of 0 was time that lock-up latches borrowed; in release 1.1 no latch borrows (the latches open
while the clock is low), so setup reads as slack. Flat hold has a floor of 0.020 ns since release 1.1.

Open at release 1.1
-------------------

Each with a row in ``signoff/pending`` where the specification sets the target:

- Global-route overflow 87 (Metal5 55, Metal4 19, TopMetal1 11, TopMetal2 2), against none. The constraints are now
  read after the first route, so only the trunk and H-tree stay on the clock layers (569 in release 1.0). The rest
  sits at the vertical arm near the centre and along the west arm; 20 congestion iterations left it at 124 on route
  22's databases, and 40 cleared it only with a clock-net detour that broke hold by 4.3 ns. Detailed routing ends
  with 0 markers regardless (``groute_overflow``).
- Taps before the trim: 0.320 ns slow and 0.176 ns fast on the routed, extracted tree, against 150 ps. The tree is
  routed together with the signal nets; matching the taps on the placement estimate (0.045 ns there) did not hold
  once routed, and routing the tree alone and splicing it in was not tried (``htree_ndr``).
- The trim's aim of 0.100 ns: 0.125 ns slow after the trim (0.101 typical, 0.106 fast). The slow spread grows by
  about 0.1 ns from the trim's own reading (0.129 ns) to the final layout, mostly at the three taps that got a buffer
  below them, whose new nets the trim reads as estimates until they are routed.
- Hold cells at the top: 7.04% (498 cells, 8,107 um2, flat check), against the aim of staying below release 1.0's
  6.88%. Counted by stage on this run's databases (``flow/hold_cells_by_stage.py``): the post-tree repair leaves 221
  delay cells on data paths (3,578 um2), the repair at global route takes them to 444 plus 5 hold buffers (7,319
  um2), and the first ECO round adds 60 delay cells on clock nets (936 um2), the trim's balancing and early-register
  cells, while data-path delay cells fall to 433. The second ECO round's hold repair adds none. So 0.81 points of
  the 7.04% are clock-balancing delay cells, which the flat check counts with the hold cells because they are
  ``sg13g2_dlygate`` cells; hold padding on data paths is 438 cells, 7,171 um2 (6.23%). Release 1.0's build is not
  at hand to split its 6.88% the same way.
- The flow's own hold figures differ from sign-off's (next section): the flow reads the top at +0.006 ns fast where
  sign-off reads +0.0569 ns.

The flow's timing against sign-off's
------------------------------------

Route 23's flow report read -0.006 ns of hold at the fast corner on ``fail_data[1]`` to
``u_ingress/push_data[1]_reg``, where sign-off and the flat check read every hold path as met. Route 23's build is
gone; this run's layout has the same kind of path. The flow's report (``build/inishmore_ra/final_timing_*``) reads,
for the top at fast, +0.006 ns on ``scan_in[3]`` to ``u_elastic1/rec_cfg_reg`` and +0.017 ns on ``fail_data[1]``;
sign-off reads +0.0569 ns and +0.0765 ns on the same two paths. What each session reads was compared from the
flow's scripts and sign-off's own scripts and logs in ``build/signoff/LEVEL/`` (``parasitics/``, ``timing/``):

- Derating (5% early and late, cells and nets), uncertainty (0.05 ns hold), the SDC, clock propagation and the
  analysis type (on-chip variation, OpenSTA's default, which sign-off also sets) are the same. Both read the
  parasitics before the constraints, so that ``at_mean_arrival`` chooses the input delays' reference register from
  extracted arrivals.
- The corner's Liberty differs. The flow reads the kit's standard-cell Liberty (``libs.ref``, revision 0.1.4);
  sign-off reads the flow platform's copy (revision 0.1.3). Their delay tables agree to about 0.1%, but revision
  0.1.4 gives input pins a capacitance range where 0.1.3 gives one value, and the early and late arrivals then
  part further than the derates alone make them: at the reference register, early over late is 0.877 with the
  kit's Liberty and 0.905 (0.95/1.05) with the platform's copy. The early/late spread of the clock paths widens, and an input delay
  counted from a reference pin gets no reconvergence credit against the capturing register's clock (the report
  shows 0.000 ns of clock reconvergence pessimism removed). Read with sign-off's parasitics and the same reference
  register, ``fail_data[1]`` is +0.0251 ns with the kit's Liberty and +0.0765 ns with the platform's copy, exactly
  sign-off's figure (``flow/input_hold_compare.tcl``): 51 ps of the difference is the Liberty revision.
- The flow's fast-corner parasitics are lighter than meant. ``flow/finish.tcl``, ``flow/extract_top.tcl``,
  ``flow/eco.tcl`` and ``flow/eco_top.tcl`` write the fast SPEF after ``adjust_rc`` with 0.88/1.12, as if
  ``adjust_rc`` scaled the slow values again; it scales the extracted (nominal) values, so the fast SPEF carries
  0.786 times the nominal capacitance instead of 0.88 (top 139.45 pF against 156.19 pF in sign-off's fast SPEF;
  partition 193.80 against 217.05 pF; slow and typical agree). With the flow's lighter fast parasitics the
  session picks another reference register (``u_ingress/push_data[87]_reg`` against sign-off's
  ``u_elastic2/entry[35]_reg``), and ``fail_data[1]`` reads +0.0171 ns against +0.0251 ns: 8 ps.
- The same scaling is in the partition's fast hand-off views (``ra_site_fast.spef`` and the ``ra_site_fast.lib``
  timing model written from it, which the top's flow and sign-off read), in the top's ``inishmore_ra_fast.spef``,
  and in the flat check's fast corner. The flat check was run again as a diagnostic with both levels' typical SPEF
  scaled by 0.88 (``flow/spef_scale.py``, sign-off's fast scaling): every mode passes at fast, hold +0.039 ns
  (``scan_in[3]`` to ``u_elastic1/rec_cfg_reg``) against +0.033 ns with the flow's SPEF, insertion 1.923 ns, skew
  0.311 ns, partition pins 0.020 ns (``runs/release_1_1_flat_fast.txt``). So the lighter fast parasitics hide no
  hold miss; the flat check's fast figures of this release are 6 ps harsher than with the intended scaling.

Is the flow's report kinder than sign-off anywhere? Not in any worst slack of this run: at every mode and corner of
both levels the flow's setup and hold equal sign-off's or are worse. Hold: top 0.144 / 0.059 / 0.006 ns against
0.205 / 0.128 / 0.057 ns slow / typical / fast, partition 0.144 / 0.077 / 0.031 ns against 0.203 / 0.121 /
0.0645 ns. Setup: the partition equal at slow and 3 ps worse at fast; the top 0.132 ns against 0.278 ns at slow, on
the same path into the ``west11`` copy of ``u_elastic0/g_entry[3]``'s clock gate, which reads +0.1322 ns with the
kit's Liberty and +0.2781 ns with the platform's copy on sign-off's parasitics: all of that 146 ps is the Liberty
revision. The flat check reads the kit's Liberty too (+0.132 ns). Sign-off's figures therefore rest on the older
Liberty revision and are up to 146 ps kinder in setup and 51 ps in hold on these paths than the kit's current
views; the flat check, on the kit's views, passes with +0.132 ns and +0.033 ns. The flow's fast parasitics are
kinder to setup at fast, where 2.4 ns are spare. Route 23's -0.006 ns is the same mechanism on route 23's slightly
different layout, not reproduced here since its build is gone. ``runs/inishmore_ra_route_22.rst`` gave route 24's
flow report as +0.052 ns; that was the ECO's last reading (+0.053 ns after round 2), since the rebuilt, identical
layout's report reads +0.006 ns.

Not fixed in this release, since the release run may not change the flow: the fast scaling in the four extraction
scripts (and with it the fast views). The two Liberty revisions are left as they are: the flow and the flat check
read the kit's current one, the stricter here.
A trial of the scaling fix after this release is in ``runs/fast_rc_trial.rst``: the partition passes with it, the
top does not yet, for its post-route trim.

Excerpts: ``runs/release_1_1_steps.txt`` (the steps' summary and the tail of each log),
``runs/release_1_1_hold_trace.txt`` (the four diagnostic readings of ``fail_data[1]``),
``runs/release_1_1_flat_fast.txt``.
