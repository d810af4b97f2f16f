Release 1.0
===========

Release 1.0 is commit cc7d6f1, tagged ``v1.0``. It was built by one ``make signoff`` from a clean clone with an
empty build folder, at the thread counts that the level settings pin (6 for the partition, 8 for the top, 8 cores
for each sign-off). The sign-off of each level was then run again with the release bars
(``signoff run signoff/NAME.toml --release``), which fail on any open item, count mutants by the design's own
bench alone and plant the release-only faults. signoff was version 1.6d.

Every verdict passed: ``make signoff`` exited 0 after 2 h 40 min (9,608 s, peak memory 3.7 GB).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Verdict
     - Time
   * - ``ra_site`` flow to GDS and views
     - done
     - 1,204 s
   * - ``inishmore_ra`` flow to GDS and views
     - done, 0 router markers
     - 4,191 s (back end 4,157 s)
   * - ``signoff run signoff/ra_site.toml``
     - SIGNOFF PASS, 30 checks
     - longest check 1,041 s (drc)
   * - ``signoff run signoff/inishmore_ra.toml``
     - SIGNOFF PASS, 31 checks
     - longest check 686 s (mutants)
   * - ``make -k checks``
     - every check passes
     - with the two sign-offs, 4,213 s
   * - ``signoff run signoff/ra_site.toml --release``
     - SIGNOFF PASS, 30 checks
     - longest check 980 s (mutants)
   * - ``signoff run signoff/inishmore_ra.toml --release``
     - SIGNOFF PASS, 31 checks
     - longest check 922 s (mutants)

A sign-off runs its checks side by side, so its time is about that of its longest check. Every run of the release
shared the machine with other flow runs, so the times are upper bounds for the machine alone. The whole
``make signoff`` stays well inside its 5-hour target.

Top back end, by stage (s): cts 70, repair 15, grt 26, route 3,028, eco 837, antenna 154, finish 0, gds 4, image 4,
timing 10, congestion 9. Detailed routing took the same nine passes as route 17 (13,589, 4,034, 3,723, 420, 79, 13,
1, 1, 0 violations). The partition: synth 17, floorplan 1, scan 2, pdn 2, place 76, stitch 4, cts 56, grt 126,
route 560, eco 223, finish 15, gds 6, image 1, timing 78, abstract 37.

The layout is route 17's: both levels' final DEFs are identical to route 17's byte for byte (the GDS differs only in
its time stamps), and the sign-off figures equal the recorded ones, which the ``record`` check of each run compares.
So the figures of the README and of ``runs/inishmore_ra_route_16.rst`` (route 17) are this release's figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.0
   * - partition: setup, hold fast, skew, power
     - 0 (latches), +0.0679 ns, 0.430 ns, 23.99 mW
   * - partition: cells, cell area, utilization
     - 32,982 placed, 547,767 um2, 53.0%
   * - top: setup, hold fast and typical
     - 0 (latches), +0.0217 and +0.0801 ns
   * - top: power, IR drop of its grid
     - 104.72 mW, VDD 0.414%
   * - flat timing: hold fast, insertion, skew over all sinks, skew in a partition
     - +0.007 ns, 4.417 ns, 0.629 ns, 0.452 ns (slow)
   * - flat timing: tap spread of the partition pins, hold cells top and partition
     - 0.034 ns, 6.88% and 3.69%
   * - IR drop summed, VDD and VSS
     - 0.474%, 0.435%
   * - scan, four flat chains
     - 4,497, 4,493, 4,492 and 4,492 flops, every bit out
   * - mutants at the release bars, design's own bench
     - partition 27 of 30 (90%), top 29 of 30 (96.7%)

Notes that the release runs printed include: SRAM timing rests on the kit's Liberty views, the extraction rules are
nominal only (max and min RC are the capacitance times 1.12 and 0.88), the partition's inputs are not checked for
antenna at the top for want of antenna values in its LEF, and the top's DRC treats the partitions as black boxes
(each passed in its own run). The kit's extra DRC rules are not run at a release of this size.

Open at release 1.0, each with a row in ``signoff/pending``:

- Global-route overflow of the top is 569 against none. Detailed routing ends with 0 markers regardless. The cause
  and a fix that brings it to 142 to 147 are in ``runs/inishmore_ra_route_18.rst``; that fix is not in this release.
- The H-tree is not routed ahead of the signal nets with a non-default rule. The taps meet 150 ps only after the
  post-route trim (0.349 ns before it, 0.148 ns after).
