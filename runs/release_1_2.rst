Release 1.2
===========

Release 1.2 is commit cc7d7b9, tagged ``v1.2``. It was built by one ``make signoff SIGNOFF_FLAGS=--release``
(run "release 1.2") from a fresh clone of that commit, with ``build/`` a link to a new, empty folder and no
display set. The flow ran at the thread counts that the level settings pin (6 for the partition, 8 for the top),
the partition's sign-off on 6 cores beside the top's flow, the top's sign-off on 8 once both the top's flow and the
partition's sign-off had ended. signoff was version 1.6d. The release bars applied to both sign-offs
(``--release``), which fail on any open item and compare every recorded figure with ``runs/signoff.csv`` (route
33's figures) to 2%. A CI trial of the same commit ran beside it for its first 13 minutes.

Verdict: every step passed, and the whole ``make signoff`` took 1 h 23 min (4,992 s) against the 5-hour target; it exited 0
(``runs/release_1_2_steps.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Step (``build/steps/STEP.log``)
     - Started (UTC)
     - Ended (UTC)
     - Verdict
   * - ``ra_site-flow``: partition to GDS and views
     - 05:15:25
     - 05:38:05
     - done (1,360 s)
   * - ``check-xprop``
     - 05:15:25
     - 05:15:29
     - PASS
   * - ``inishmore_ra-flow``: top to GDS and views
     - 05:38:05
     - 06:08:07
     - done (1,802 s), 0 router markers
   * - ``ra_site-signoff``, ``--release``
     - 05:38:05
     - 05:51:09
     - SIGNOFF PASS, 30 checks (N/A: frozen, rebuilt, levels, faults); record 16 of 16
   * - ``check-antenna-ra_site``
     - 05:38:05
     - 05:45:31
     - PASS, no gate over an antenna limit
   * - ``inishmore_ra-signoff``, ``--release``
     - 06:08:07
     - 06:18:17
     - SIGNOFF PASS, 31 checks (N/A: frozen, rebuilt, faults); record 17 of 17
   * - ``check-antenna-inishmore_ra``
     - 06:08:07
     - 06:16:57
     - PASS, no gate over an antenna limit
   * - ``check-scan``
     - 06:08:07
     - 06:38:37
     - PASS: all four flat chains (4,497, 4,493, 4,492 and 4,492 flops), every bit out (1,830 s)
   * - ``check-flat-timing``
     - 06:08:07
     - 06:20:09
     - PASS in every mode at slow, typical and fast, 0 failed
   * - ``check-floorplan-targets``, ``check-spef-corners``
     - 06:08:07
     - 06:08:16
     - PASS
   * - ``check-ir``
     - 06:18:17
     - 06:18:17
     - PASS: VDD 0.079 + 0.407 = 0.486%, VSS 0.061 + 0.376 = 0.437%, against 3%
   * - ``check-em``
     - 06:18:17
     - 06:18:40
     - PASS at both levels; worst Metal1 0.247 mA/um at the top, 0.0995 mA/um in the partition, against 1.0

Stage times (s). Partition: synth 17, floorplan 3, scan 2, pdn 2, place 81, stitch 4, cts 55, grt 125, route 575,
eco 327, finish 11, gds 5, image 1, timing 115, abstract 35. Top: synth 2, floorplan 1, scan 0, pdn 5, place 22,
stitch 1, cts 55, repair 16, grt 18, route 1,264, eco 186, antenna 183, finish 0, gds 3, image 4, timing 32,
abstract 6. The top's detailed routing took 1,264 s here beside the partition's sign-off and 1,040 s in route 32.

Is it route 33's layout?
------------------------

Yes. Route 33's build folder was at hand, and these are byte-identical to it: both levels' final DEF and netlists
(SHA-256 below), the flow's tap report of the final layout, the flat check's PASS and FAIL lines
(``runs/inishmore_ra_route_33_flat.txt``), and the pictures of the whole die and the cross's centre
(``runs/inishmore_ra_route_33.png``, ``runs/inishmore_ra_route_33_centre.png``). The GDS carry time stamps, so their
digests differ. Every sign-off figure equals route 33's to the digit that the record keeps.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - SHA-256
   * - ``ra_site/final.def``
     - 1502b0622e1f4f1105ddce61b33e7d133c01de590b84835c7ad22cbee4e55dc6
   * - ``ra_site/final.v``
     - 843b83227ccee2d7d27ef192154d5fba6a87cee89120a8089165c432bd0b30d2
   * - ``ra_site/final.gds``
     - 66fcc038d43b070dd294f6703230203babcf1d12d1ddf8318254f85c105fcc4f
   * - ``inishmore_ra/final.def``
     - 466f1f159160c65f0b2d1998d0872db8e73fb670eada4de040bd0cc52be7a57b
   * - ``inishmore_ra/final.v``
     - 44fc167cf6b8cc8c61989a476e847414256a41b4c4def778289fd6d2f19b2caa
   * - ``inishmore_ra/final.gds``
     - 26f8e880c22b68cbc8be6fa7c31245f352d34273cb28277b4ffca99ef90cf224

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from ``runs/release_1_1.rst``; release 1.2's from this run.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Target
     - Limit
     - Release 1.1
     - Release 1.2
   * - partition timing, every mode, slow to fast
     - no negative slack
     - setup +0.2134 ns, hold +0.0645 ns fast
     - setup +0.2111 ns (``scan_out``; +0.543 ns into flops, SRAM pins and clock gates), hold +0.0727 ns fast
   * - top timing, every mode, slow to fast
     - no negative slack
     - setup +0.2781 ns, hold +0.0569 ns fast, +0.128 ns typical
     - setup +0.6536 ns, hold +0.0805 ns fast, +0.163 ns typical
   * - flat timing, both levels
     - no negative slack; hold at least 0.020 ns
     - setup +0.132 ns slow; hold +0.144 / +0.099 / +0.033 ns slow / typical / fast (fast views light)
     - setup +0.401 ns slow (clock gate), +0.570 ns into flops and SRAM pins; hold +0.202 / +0.114 / +0.054 ns
   * - fast parasitics of the hand-off SPEFs
     - 0.88 of nominal
     - 0.7857
     - 0.880000 (slow 1.120000) at both levels
   * - antenna ratio in the GDS (strict deck)
     - no gate over 200
     - partition FAIL, 6 gates up to 224.5
     - both levels pass
   * - power, workload
     - none set
     - 104.47 mW (partition 23.895 mW)
     - 104.47 mW (partition 23.906 mW)
   * - top global route
     - no overflow
     - 87 (open)
     - 0
   * - ``make signoff`` from a clean checkout
     - under 5 hours
     - 1 h 42 min (6,124 s)
     - 1 h 23 min (4,992 s)
   * - clock insertion
     - 5.1 ns
     - 4.444 ns slow, 1.862 ns fast
     - 4.478 ns slow, 1.976 ns fast
   * - tap arrivals
     - 150 ps
     - 0.125 / 0.101 / 0.106 ns after the trim; 0.320 ns slow before (open)
     - 0.087 / 0.063 / 0.057 ns after the trim; 0.284 ns slow before (open); partition pins 0.075 ns (flat)
   * - skew over all sinks; inside a partition
     - 0.7 ns; 0.50 ns
     - 0.637 ns; 0.453 ns
     - 0.535 ns; 0.450 ns
   * - hold cells, partition and top
     - under 10% of cell area
     - 3.70% and 7.04%
     - 3.64% and 3.74%
   * - static IR drop, summed over both levels
     - 3% a rail
     - VDD 0.474%, VSS 0.423%
     - VDD 0.486%, VSS 0.437%
   * - DC current density, worst Metal1
     - 1.0 mA/um
     - 0.257 mA/um (release 1.1 rebuilt)
     - 0.247 mA/um
   * - bench, coverage, mutants
     - 12 runs; 90%; 85% and 70%
     - pass; partition 99.8 / 99.8%, top 99.8 / 99.5%; mutants 90 / 100% and 96.7 / 95%
     - the same
