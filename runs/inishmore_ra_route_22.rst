inishmore_ra routes 22 to 24: lock-up latches on the falling edge, clock nets in global routing, two ECO rounds
================================================================================================================

These runs carry the changes of release 1.1: lock-up latches that are open while the clock is low, placed at each
segment's exit; scan port budgets from the falling edge; the global route that reads the constraints only after
its first route; tap matching at the tree stage; a trim that can slow a tap by a buffer below it; a second ECO
round on the first round's extracted routing; margin reports into flops, SRAM pins and clock gates with the latches
apart.

Route 22 and its second ECO round were built in a session whose machine was later replaced, so their build
folders are gone and their figures below come from that session's notes. Route 23 is the same commit built again
from a clean clone with an empty build folder, and its figures for the stages that route 22 shared are equal to
the digit (global-route overflow, ECO report, slack after each round), so the flow repeats.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Run
     - Commit
     - What it showed
   * - ra_site sign-off 12
     - 46515a4 to 49fc05b
     - SIGNOFF FAIL on ``parasitics`` only: one net, ``u_rec_in/net5017``, came out of extraction in two pieces
       (a via inside another path's segment). The partition ECO now routes again every net that extraction
       leaves in pieces (facc435).
   * - ra_site sign-off 13
     - facc435
     - SIGNOFF PASS, 29 checks, recorded: setup +0.2134 ns, hold +0.0645 ns fast, 23.895 mW. The LEF and
       Liberty views are those of sign-off 12 byte for byte.
   * - global-route trials
     - 49c97eb, sign-off 12's views
     - first global route of the stage: 124 with the clock-net fix, 124 with 20 congestion iterations, 0 with 40;
       with 40 a local-tree net took a detour (wirelength +8%) and hold read -4.302 ns, so the setting stays at 10
   * - inishmore_ra route 22
     - 49c97eb
     - overflow 87, detailed routing 1,757 s with 0 markers. Taps 0.320 ns slow and 0.176 ns fast on the routed
       tree before the trim, 0.154 ns slow after the ECO. One ECO round missed setup by 0.261 ns on the routed
       database at the gate enable of a ``u_elastic0/g_entry[3]`` copy, which the round had sized on estimated
       wires.
   * - inishmore_ra route 22b
     - 0e30d64
     - route 22's routing with a second ECO round, which sizes and repairs hold on the first round's extraction
       and leaves the clock alone: setup +0.619 ns, hold +0.166 ns slow and +0.052 ns fast (flow). A second trim
       in that round had left hold at -0.149 ns once routed. Not signed off before its machine was replaced.
   * - inishmore_ra route 23, ra_site sign-off 14
     - 0e30d64, clean clone, empty build folder
     - ``make signoff SIGNOFF_FLAGS="--release --record"``: both levels built to GDS; the sign-off step was
       refused (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
       own``), and the checks that followed were stopped part way. The
       sign-offs then ran on the same build folder: ra_site SIGNOFF PASS (30 checks, the record of sign-off 13
       to 2%), inishmore_ra SIGNOFF PASS (30 checks, figures recorded with ``--record``).

Route 23, by stage
------------------

Partition (6 threads, s): synth 28, floorplan 3, scan 2, pdn 3, place 160, stitch 11, cts 106, grt 322,
route 1,275, eco 852, finish 21, gds 11, image 4, timing 255, abstract 55: 3,108 s. Top (8 threads, s): cts 105,
repair 20, grt 46, route 3,527, eco 336 (both rounds), antenna 1,411, finish 1, gds 8, image 7, timing 65,
abstract 12: 5,579 s with the front stages. The flow of both levels took 2 h 25 min.

Detailed routing of the top took 3,527 s against route 22's 1,757 s for the same result. Its fifth pass ran 37
minutes on one thread (cpu time equal to elapsed time), and the antenna stage's fourth pass likewise stood on one
thread for about 20 minutes; route 22 had no such pass. The router's results were the same to the violation
count (11,157, 4,045, 3,564, 298, 46, 25, 14, 14, 0), so the time is spent in one worker, not in a different
route.

Global route: overflow 87 (Metal5 55, Metal4 19, TopMetal1 11, TopMetal2 2), against 569 in release 1.0. The
rest sits in the vertical arm within about 150 um of the centre and along the west arm, where the fail stream's
nets, the elastic buffers' entries and the centre's clock net share the global cells (``grt_congestion.rpt``).

Clock
-----

Taps of the routed tree before the trim (ECO extraction, ``runs/inishmore_ra_route_23_taps.txt``): 0.320 ns slow
and 0.176 ns fast, so the 150 ps target before the trim is missed. The tree stage had matched the taps to
0.045 ns on the placement estimate; routing then spread them again, the north and south arms' local taps earliest
(1.929 and 1.968 ns against 2.249 ns at ``west00``).

The trim (first ECO round, slow corner, extracted): 35 sizing steps brought the spread to 0.083 ns; three early
taps then got a buffer below them (``east10``, ``east11``, ``south00``), two more were refused because the buffer
would have passed the latest tap, and five more steps left 0.085 ns on the trim's own reading.

Final layout (flow timing stage): 0.185 ns slow, 0.128 ns typical, 0.115 ns fast over the 15 taps. The 150 ps
target is met at the typical and fast corners and missed at the slow one. The late tap is ``clk_htree_north00``:
the trim had sized it down to ``sg13g2_buf_1`` and read it at 2.155 ns on the old wires; once its net was routed
again and the antenna stage had placed its diodes, it arrives at 2.318 ns. A weak driver's delay follows its wire,
so a trim that ends on ``buf_1`` at a tap is not stable under rerouting. Release 1.0 met the target at 0.148 ns.

Flat check (``runs/inishmore_ra_route_23_flat.txt``): partition pins 0.085 ns apart slow; insertion 4.475 ns;
skew over all sinks 0.687 ns slow (limit 0.7); inside a partition 0.453 ns; hold cells 7.01% of the top's area and
3.70% of the partition's.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 23
     - Release 1.0 (route 17)
   * - top sign-off setup, slow
     - +0.318 ns, no latch borrows
     - 0 (latches borrowing)
   * - top sign-off hold, fast
     - +0.0541 ns
     - +0.0217 ns
   * - partition sign-off setup, hold fast
     - +0.2134 ns, +0.0645 ns
     - 0 (latches), +0.0679 ns
   * - flat hold, fast and typical (floor 0.020 ns)
     - +0.033 ns, +0.099 ns
     - +0.007 ns, +0.044 ns
   * - flat setup into flops and SRAM pins, slow
     - +0.603 ns
     - not reported
   * - flat setup into clock gates, slow
     - +0.186 ns (``u_ingress/lock_reg`` to the ``west11`` copy of ``u_elastic0/g_entry[3]``'s gate)
     - not reported
   * - lock-up latches, flat
     - none borrows; setup +2.462 ns slow; hold +0.042 ns fast
     - every latch borrowed
   * - scan hops, fast, ``func`` and ``mbist``
     - +4.346 to +4.754 ns (20 hops)
     - not reported
   * - scan hops, fast, ``shift``
     - +19.996 to +20.404 ns
     - not reported

The flow's own final report read -0.006 ns of hold at the fast corner from ``fail_data[1]`` to
``u_ingress/push_data[1]_reg``, where the ECO's last reading was +0.052 ns; the antenna stage's diodes and
reroutes came after that reading. Sign-off (+0.0541 ns over every path) and the flat check (+0.033 ns) read every
hold path as met. Why the flow's report differs from both on that top-level path was not traced; it is listed as a
weakness of the flow's report.

Sign-off, route 23
------------------

- ra_site: SIGNOFF PASS, 30 checks; setup +0.21341 ns, hold +0.064501 ns, 23.895 mW, cell area 548,730 um2,
  wire 1.6618e6 um; the record check passed against sign-off 13. Mutants 2 of 2 items.
- inishmore_ra: SIGNOFF PASS, 30 checks (``record`` not compared, since the run wrote it); setup +0.318 ns, hold
  +0.0541 ns, power 104.47 mW, IR drop 0.395%, clock skew 0.605 ns, cell area 114,189 um2, wire 837,316 um;
  mutants 96.7% (29 of 30) and control mutants 95.0%; lines 99.8% and branches 99.5%.
- Own checks on the same build folder: flat timing passes in every mode and corner; IR sum 0.475% VDD and 0.423%
  VSS; current density passes at both levels; scan shift passes through all four flat chains (4,497, 4,493,
  4,492 and 4,492 flops); the four-state check passes.

Route 24: the trim kept off sg13g2_buf_1 at the local taps
----------------------------------------------------------

Cause of route 23's 0.185 ns (above): the trim sized ``clk_htree_north00``, which drives a local tap, down to
``sg13g2_buf_1`` and read it on the old wires; it also read the taps before the balancing cells, which are the
local taps' loads, were swapped. Route 23's ``eco.odb`` (both ECO rounds routed, their extraction) already had the
taps 0.142 ns apart with ``north00`` at 2.297 ns, so the reroute of the trimmed nets moved it, and the antenna stage
and the final extraction added the rest.

Fix (commit ed1ef18): the post-route trim stops a buffer that drives a local tap at ``sg13g2_buf_2``
(``ECO_LEAF_MIN_SIZE``), and reads the taps again after the balancing cells have changed, sizing further while some
are early. The two procedures that differ are in ``flow/clock_trim_eco.tcl``, which only the ECO sources, so the
tree stage and everything before the ECO are unchanged.

Route 24 is the ECO and the stages after it at that commit, run on route 23's build folder with every earlier
stage current (the stage digests matched): eco 482 s, antenna 123 s, timing 65 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 24
     - Route 23
   * - trim's own reading after its steps
     - 0.129 ns (``north00`` at ``buf_2``, 2.111 ns)
     - 0.085 ns (``north00`` at ``buf_1``, 2.155 ns)
   * - taps, final, slow / typical / fast (flow, 15 taps)
     - 0.125 / 0.101 / 0.106 ns
     - 0.185 / 0.128 / 0.115 ns
   * - ``north00`` tap, final, slow
     - 2.187 ns
     - 2.318 ns
   * - insertion, skew over all sinks, slow (flat)
     - 4.444 ns, 0.637 ns
     - 4.475 ns, 0.687 ns
   * - partition pins' spread, slow (flat)
     - 0.031 ns
     - 0.085 ns
   * - flat setup, slow: clock gates, flops and SRAM pins
     - +0.132 ns, +0.603 ns
     - +0.186 ns, +0.603 ns
   * - flat hold, fast and typical
     - +0.033 ns, +0.099 ns
     - +0.033 ns, +0.099 ns
   * - hold cells, top
     - 498, 7.04%
     - 496, 7.01%
   * - flow's final report, hold fast
     - +0.006 ns (first written here as +0.052 ns, the ECO's last reading; release 1.1, the same
       layout, reads +0.006 ns in this report)
     - -0.006 ns

The 150 ps target is met at every corner; the aim of 0.100 ns after the trim is not met (0.125 ns slow).
The slow tap spread still grows by about 0.1 ns from the trim's reading to the final layout, mostly at the three
taps that got a buffer below them (new nets, estimated until routed) and at ``north00``. Setup into the ``west11``
copy of ``u_elastic0/g_entry[3]``'s clock gate is the worst path at +0.132 ns slow.

Excerpts: ``runs/inishmore_ra_route_24_taps.txt``, ``runs/inishmore_ra_route_24_flat.txt`` and
``runs/inishmore_ra_route_24_eco.txt``; the whole die in ``runs/inishmore_ra_route_24.png`` and the centre of the
cross in ``runs/inishmore_ra_route_24_centre.png``.

Sign-off of route 24, with the partition of ra_site sign-off 14 (its release run): inishmore_ra SIGNOFF PASS,
30 checks, recorded with ``--record``: setup +0.2781 ns, hold +0.056881 ns fast and +0.128 ns typical, 104.47 mW,
IR drop 0.395%, clock skew 0.606 ns, cell area 114,213 um2, wire 837,658 um, 0 DRC violations. Own checks on
route 24: flat timing, IR sum (VDD 0.474%, VSS 0.423%), current density, floorplan targets and scan shift (all four
flat chains, 67 minutes in Icarus) pass.

Release bars on route 23 (commit 81f21f8, whose record holds route 23's top figures): ``signoff run --release``
passed at both levels, 30 checks for the partition and 31 for the top.
