Runs
====

One row per run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with the functional SDC, 5%
derates and 0.25 ns of setup uncertainty. Hold before the clock tree is with ideal clocks and shows only the SRAM
input hold that the tree stage repairs. Areas are standard cells (placed cells include the placer's buffers).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 8 10 8 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2), cells
   * - first synthesis, ``SPARES`` 12, 14, 16
     - 59ad11d
     - synthesis
     -
     -
     -
     -
     -
     - 22,889, 23,524 and 23,877 cells at 12, 14 and 16
   * - ra_site place
     - 59ad11d
     - detailed placement
     - +0.422
     - 0
     - -0.454 (ideal clock)
     - not run
     - not run
     - 481,337, 29,347 cells, utilization 52.8%
   * - inishmore_ra place
     - 59ad11d
     - detailed placement
     - +1.213
     - 0
     - +0.240 (ideal clock)
     - not run
     - not run
     - 78,825, 3,519 cells in the cross
   * - ra_site sign-off 1
     - 59ad11d
     - GDS, whole sign-off
     - +0.000 (latches)
     - 0
     - -0.016 (fast)
     - not recorded
     - 0
     - 527,891, 31,767 cells, utilization 55.2%
   * - ra_site sign-off 3, recorded
     - 2dc991e
     - GDS, SIGNOFF PASS
     - +0.155 (flops), 0 (latches)
     - 0
     - +0.042 (fast)
     - 0
     - 0
     - 546,857, 32,934 cells, utilization 52.9%
   * - ra_site sign-off 4
     - 6e176f9
     - SIGNOFF PASS again, layout of sign-off 3
     - 0 (latches)
     - 0
     - +0.042 (fast)
     - 0
     - 0
     - 546,857, 32,934 cells, utilization 52.9%
   * - inishmore_ra route
     - 2272895
     - GDS, sign-off stopped
     - -1.740
     - -113.4
     - -0.023 (fast)
     - 549
     - 0 router violations, 4 shorts
     - 110,805, 16.4% of it hold buffers
   * - inishmore_ra route 2
     - b5107b6
     - GDS, whole sign-off (FAIL)
     - -1.213
     - -64.0
     - -0.016 (fast)
     - 193
     - 0 router violations; deck 1,873 (NBL.c, NBL.d, TM1.b)
     - 112,600, 7.6% of it hold cells
   * - inishmore_ra route 3
     - 0b6bdf6
     - detailed route, stopped at pass 5
     - +0.492 (global routes)
     - 0
     - +0.040 (global routes, fast)
     - 628
     - 3,420 router violations
     - rows next to the partitions cut on both axes
   * - inishmore_ra route 4
     - 09ac685
     - detailed route (12 passes); antenna stage cut off by the session's end
     - +0.121 (global routes)
     - 0
     - -0.023 (global routes, fast)
     - 515
     - 148 router violations after pass 12, 86 of them within 400 um of the west edge
     - rows cut beside the partitions only
   * - inishmore_ra route 5
     - b346074, e742570
     - GDS after the post-route ECO, whole sign-off (FAIL)
     - -0.035
     - -0.058
     - +0.064 (fast)
     - 529
     - 252 router markers left; deck M1.b 2, M2.b 8, M4.b 14, M5.b 2
     - 115,620; 21 checks pass, IR VSS 3.85%
   * - inishmore_ra route 6
     - cb4433e
     - detailed route; ECO unfinished (a first ECO stopped on an open net, DRT-0206)
     - -0.214 (extracted, before the ECO)
     - -8.0
     - -0.104 (extracted, before the ECO)
     - 1,116 (arm's cells 102)
     - 1 router marker after pass 12
     - no diode beside partition inputs (85 diodes)
   * - inishmore_ra route 6, built again
     - 8e02c91
     - detailed route (same markers as route 6); ECO in its pass 4 on one tile
     - +0.061 (ECO sizing, estimated)
     - 0
     - +0.062 (fast, ECO sizing, estimated)
     - 1,116
     - 1 router marker after pass 12
     - same layout as route 6
   * - inishmore_ra route 7
     - c6d4658
     - ECO routed; antenna stage in detailed routing
     - -0.053 (extracted, after the ECO)
     - -0.188
     - +0.018 (fast, extracted, after the ECO)
     - 1,073
     - 0 router markers after pass 10; 0 after the ECO
     - TopMetal1 VSS and VDD straps up the vertical arm
   * - inishmore_ra route 7, antenna stage
     - 68d919e
     - antenna stage stopped in its router's pass 4 after 2 h 28 min on one tile
     - -0.053 (extracted, after the ECO)
     - -0.188
     - +0.018 (fast, extracted, after the ECO)
     - 1,073
     - 53 router markers after the antenna routing's pass 3
     - 92 antenna nets after the ECO, 110 diodes
   * - inishmore_ra route 8
     - d18cb40
     - ECO routed; antenna stage in its router's pass 6 at the session's end (pass 5: 1 h 29 min, 63 markers left)
     - +0.022 (flops and outputs), -0.009 (a clock gate's enable; extracted, after the ECO)
     - -0.009
     - +0.057 (fast, extracted, after the ECO)
     - 1,073
     - 2 router markers after pass 12 (55 min); 0 after the ECO
     - diodes beside the input ports' gates; 33 antenna nets after the ECO
   * - inishmore_ra route 8, antenna routing held to 5 passes
     - e5043d8
     - GDS, whole sign-off (FAIL), own checks
     - -0.032
     - -0.032
     - -0.118 (fast)
     - 1,073
     - 134 router markers; deck M1.b 1, M2.b 1, M4.b 3, M5.b 1
     - 111,740; 22 checks pass, IR VSS 3.32%, 104.07 mW
   * - inishmore_ra route 9
     - 4b56a55
     - detailed route running at the session's end
     - +0.254 (global routes)
     - 0
     - +0.044 (global routes, fast)
     - 1,240
     - 643 router markers after pass 7 (route 8: 136)
     - Metal2 straps clear of the TopMetal1 straps; diodes beside the clock's trunk, H-tree and balancing cells
   * - inishmore_ra route 9, stopped
     - 4b56a55
     - detailed routing stopped at the session's end after pass 8 (606 markers); stages up to global route kept
     - +0.254 (global routes)
     - 0
     - +0.044 (global routes, fast)
     - 1,240 (TopMetal1 1,025)
     - 606 router markers after pass 8
     - congestion map in ``inishmore_ra_route_9_congestion.png``
   * - inishmore_ra global-route trial a
     - 2582869 (flow), partition views of ra_site sign-off 5 with Metal3 link pins
     - global route, 4 threads
     - +0.222 (global routes)
     - 0
     - +0.022 (global routes, fast)
     - 616 (TopMetal1 340)
     - not run
     - taken; trials b to d (10,470, 743, 717) not taken
   * - ra_site clock trim trial
     - 844a213
     - GDS and timing views, worktree run
     - -0.211 (latches)
     - -0.739
     - -0.025 (fast, flow's report)
     - 0
     - not run
     - skew over all sinks 0.608 ns (sign-off 5: 0.545); trim taken out
   * - ra_site sign-off 6
     - 9b82b60
     - GDS, whole sign-off (FAIL), 42 minutes
     - -0.0695 (a queue gate's enable)
     - -0.0695
     - +0.026 (fast)
     - 0
     - 0
     - 547,172, 32,952 cells, 23.98 mW; link and scan pins on Metal3; skew 0.514 ns
   * - ra_site setup margin trial
     - 9b82b60, setup margin 0.40 ns
     - GDS, whole sign-off (FAIL), worktree run
     - 0 (latches)
     - 0
     - -0.032 (fast, two SRAM address inputs)
     - 0
     - 0
     - 547,424; margin not taken
   * - inishmore_ra route 10
     - 9b82b60 (detailed routing bf577f8)
     - detailed routing stopped after pass 3
     - +0.404 (global routes)
     - 0
     - +0.088 (global routes, fast)
     - 475 (fresh route of the database: 4,517)
     - 37,522 14,145 12,074 8,013 router violations after passes 0-3
     - 5 minutes from floorplan to global route at 8 threads
   * - inishmore_ra route 10, Metal3 and Metal5 pins
     - bf577f8, partition abstract of sign-off 5
     - detailed routing stopped after pass 1
     - +0.404 (global routes)
     - 0
     - +0.088 (global routes, fast)
     - 1,214 (TopMetal1 1,013)
     - 35,438 12,682 after passes 0-1
     - same placement as route 10
   * - inishmore_ra route 11
     - b69e988
     - detailed routing failed on its 90-minute time-out in pass 9
     - +0.404 (global routes)
     - 0
     - +0.088 (global routes, fast)
     - 475 (fresh route of the database: 718)
     - 20,421 7,753 6,662 2,038 1,453 1,303 1,076 988 949 after passes 0-8
     - 24 input-port diodes beyond 400 um of their pins
   * - inishmore_ra route 10, no input-port diodes
     - b69e988 without the 24 far diodes, worktree run at 6 threads
     - detailed routing stopped in pass 1
     - +0.431 (global routes)
     - 0
     - +0.084 (global routes, fast)
     - 475 (fresh route of the database: 684)
     - 20,399 after pass 0
     - the 139 diodes beside the input ports' gates were what tipped the west end
   * - inishmore_ra route 9 at 8 threads
     - 4b56a55
     - detailed routing stopped in pass 1
     - +0.254 (global routes)
     - 0
     - +0.044 (global routes, fast)
     - 1,240
     - 21,007 after pass 0, as at 7 threads
     - the thread count does not change the router's result
   * - ra_site sign-off 5
     - 6ea0ad4
     - SIGNOFF PASS, rebuilt from synthesis
     - 0 (latches)
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 547,150, 32,948 cells, 23.97 mW
   * - ra_site sign-off 7
     - e1966e4
     - SIGNOFF PASS, recorded; post-route ECO on the layout of sign-off 6, 51 minutes
     - 0 (latches), +0.306 (outputs), +0.402 (flops)
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 547,767, 32,982 cells, 23.99 mW; skew 0.430 ns
   * - ra_site sign-off 8
     - 34fb402, the layout of sign-off 7, run from the checkout
     - SIGNOFF PASS, lock compared
     - 0 (latches)
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 547,767, 32,982 cells, 23.99 mW; 30 checks passed beside route 14
   * - inishmore_ra placement trials e to k
     - 9caaf9a with placement regions, worktree runs at 4 threads
     - placement to global route
     - -0.458 to +0.608
     -
     - -0.071 (fast)
     - 6,082 (e), 9,666 (h)
     -
     - regions for the ingress and elastic buffers; RSZ-2008 and DPL-0036 in two; none taken
   * - inishmore_ra route 12
     - 0dd1bac on the partition of b978677
     - detailed routing, stopped after pass 3
     - +0.122 (global routes)
     - 0
     - +0.011 (global routes, fast)
     - 1,073
     - 17,647 6,227 5,625 1,992 after passes 0-3
     - two via stacks a TopMetal1 strap across the horizontal arm; 1,441 markers in the first 400 um
   * - inishmore_ra route 13
     - 9742891
     - detailed routing, stopped after pass 7
     - +0.365 (global routes)
     - 0
     - +0.085 (global routes, fast)
     - 1,657
     - 22,455 8,518 7,337 2,923 2,096 1,899 1,585 1,441 after passes 0-7
     - 106,164; first 400 um at 30%; 1,145 markers at 1,400 to 1,600 um
   * - inishmore_ra route 14
     - a252728
     - detailed routing finished (67 minutes, 1 marker); ECO 29 minutes, 0 markers, extracted slow -0.239, fast hold -0.006
     - +0.027 (global routes)
     - 0
     - +0.071 (global routes, fast)
     - 611
     - 14,866 4,640 4,049 680 388 260 219 214 149 103 44 1 1 after passes 0-12
     - 108,164, hold cells 4.2%; both stretches held; 59 antenna nets
   * - inishmore_ra route 14, antenna stage to GDS
     - d60fd70 on route 14's ECO database
     - final layout: antenna 3,286 s (first attempt stopped at its 3,600 s time-out), finish, GDS, timing; back end 9,298 s
     - -0.243 (extracted, flow views)
     - -0.938
     - +0.011 (fast), +0.030 (typ)
     - 611
     - 0 markers, 0 antenna nets (185 72 68 22 22 0 after passes 0-5 of round 2)
     - tap spread 0.327 slow; insertion 4.475; skew 0.593; picture inishmore_ra_route_14.png
   * - inishmore_ra route 14 sign-off
     - d60fd70, checkout, all checks but the function and logic groups and drc
     - sign-off: 13 checks pass, routing, ir and lvs pass (pending rows to remove), slack open
     - -0.117 (func and mbist, slow)
     - -0.262
     - +0.025
     -
     - drc in a run of its own
     - 114,160 top cells; 104.59 mW; IR VDD 0.38%, VSS 0.35%
   * - inishmore_ra route 8, detailed routing replayed
     - route 8's global-route database, scratch run at 7 threads
     - detailed routing, passes 0-3
     -
     -
     -
     -
     - 18,490 5,689 4,829 670, as in route 8
     - 391 markers at 1,400 to 1,600 um, none in the first 400 um
   * - inishmore_ra route 15 bench
     - 29e048a (report_taken registered, move without full flags)
     - sign-off groups lock, design, bench, coverage, mutants on the RTL
     -
     -
     -
     -
     -
     - all pass; port traces of the 12 bench runs identical to the RTL before the change
   * - ra_site sign-off 9
     - 29e048a, both levels built again on a new machine, ra_site-final at 6 threads (21 minutes)
     - SIGNOFF PASS, 30 checks, lock compared
     - 0 (latches)
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 547,767, 32,982 cells, 23.99 mW: the figures of sign-off 8 again
   * - CI trial
     - 29e048a, clean worktree, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 771 s
   * - inishmore_ra route 15
     - 29e048a, both levels built on a new machine
     - GDS; back end 4,648 s at 8 threads
     - +0.401 (after the ECO, flow views)
     - 0
     - +0.009 (fast, flow)
     - 569
     - 0 markers; antenna 194 s, 77 diodes, 0 nets left
     - tap spread 0.148 slow, 0.128 fast; insertion 4.307; skew 0.551
   * - inishmore_ra route 15 sign-off
     - 29e048a, checkout, every check
     - SIGNOFF FAIL: gatesim (an SRAM wrapper's assertion before the first reset edge, seed 1) and the stale slack row
     - 0 (latches), +1.117 (outputs)
     - 0
     - +0.0217 (fast)
     -
     - 0
     - 113,527 top cells; 104.72 mW; IR VDD 0.414%, VSS 0.380%
   * - ra_site sign-off 10
     - f059cd4, the partition built again (route 16)
     - SIGNOFF PASS, 29 checks, recorded
     - 0 (latches)
     - 0
     - +0.0666 (fast)
     - 0
     - 0
     - 548,362, 33,001 cells, 23.89 mW; skew 0.395 ns
   * - inishmore_ra route 16
     - f059cd4
     - GDS; back end 1,487 s at 8 threads
     - -0.109 (final timing, flow views)
     - -0.109
     - +0.016 (fast, flow)
     - 344
     - 0 markers; antenna 108 s, 61 diodes
     - tap spread 0.178 slow after a trim that ran out of steps; insertion 4.561; skew 0.671
   * - inishmore_ra route 16 sign-off
     - f059cd4, checkout, every check
     - SIGNOFF FAIL on the stale slack row only; 29 checks pass, gatesim among them
     - 0 (latches)
     - 0
     - +0.0573 (fast)
     -
     - 0
     - 113,683 top cells; 104.29 mW; IR VDD 0.416%, VSS 0.375%
   * - ra_site sign-off 11
     - 2c7a487 (e276eb1 on main), route 17's partition, from an empty build folder
     - SIGNOFF PASS, 29 checks, recorded
     - 0 (latches)
     - 0
     - +0.0679 (fast)
     - 0
     - 0
     - 547,767, 32,982 cells, 23.99 mW; skew 0.430 ns: sign-off 9's figures again
   * - inishmore_ra route 17
     - 2c7a487, fresh worktree and empty build folder
     - GDS; back end 4,661 s at 8 threads (route 3,443 s, ECO 922 s, antenna 170 s)
     - +0.401 (after the ECO, flow views)
     - 0
     - +0.009 (fast, flow)
     - 569
     - 0 markers; 13,589 4,034 3,723 420 79 13 1 1 0, as route 15
     - tap spread 0.148 slow; insertion 4.307; skew 0.551 (flow views); route 15 repeated exactly
   * - inishmore_ra route 17 sign-off
     - e276eb1, checkout, every check, recorded; run again after the stale record row was removed
     - SIGNOFF PASS, 31 checks
     - 0 (latches), +1.117 (outputs)
     - 0
     - +0.0217 (fast)
     -
     - 0
     - 113,527 top cells; 104.72 mW; IR VDD 0.414%, VSS 0.380%
   * - own checks on route 17
     - e276eb1
     - flat timing (691 s), IR sum, current density, floorplan targets, xprop: pass; scan pass, all four chains (4,492 to 4,497 flops), 1,714 s with the other checks
     - 0 (flat, latches)
     - 0
     - +0.007 (flat, fast)
     -
     -
     - insertion 4.417; skew 0.629; partition skew 0.452; hold cells 6.88% and 3.69%; IR 0.474% and 0.435%
   * - CI trial
     - e276eb1, clean worktree, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 755 s
   * - release 1.0: ``make signoff``
     - cc7d6f1, clean clone, empty build folder, 6 and 8 threads
     - GDS, SIGNOFF PASS at both levels (30 and 31 checks), every own check passes; 9,608 s; top back end 4,157 s
     - 0 (latches), +1.117 (outputs)
     - 0
     - +0.0217 (fast, sign-off), +0.007 (flat)
     - 569
     - 0 markers; route 3,028 s in 9 passes, as route 17
     - final DEFs identical to route 17's; figures equal the record
   * - release 1.0: ``signoff run --release``, both levels
     - cc7d6f1, the release's build folder
     - SIGNOFF PASS, 30 and 31 checks
     - 0 (latches)
     - 0
     - +0.0679 partition, +0.0217 top (fast)
     -
     - 0
     - mutants by the own bench: 27 of 30 partition, 29 of 30 top
   * - inishmore_ra route 18
     - 3a3de20 (clock-net fix)
     - stopped in the first detailed-routing pass (70%, 1,027 violations)
     - +0.417 (global route)
     - 0
     - +0.058 (fast, global route)
     - 147
     - not finished
     - superseded by route 19, which carried all three changes
   * - inishmore_ra route 19
     - d4a1da6 (clock-net fix, partition taps, spacing rule), ``make signoff``
     - stopped in detailed routing, pass 10
     - +0.349 (global route)
     - 0
     - +0.086 (fast, global route)
     - 55
     - 84 violations after passes 8 and 9
     - the router kept the spacing rule that the global router had dropped on five west-arm nets
   * - inishmore_ra route 20
     - 4b71dc8 (clock-net fix, partition taps), ``make signoff SIGNOFF_FLAGS=--release``
     - GDS; top back end 1,270 s; top sign-off FAIL (setup, record), partition SIGNOFF PASS
     - -0.005 (sign-off), -0.165 (flow views)
     - -0.005
     - +0.0686 (fast, sign-off)
     - 142
     - 0 markers; route 739 s in 10 passes
     - tap spread 0.486 before and 0.201 after the trim (flow); flat check failed: setup -0.165, hold -0.038 fast, skew 0.767, partition taps 0.177
   * - inishmore_ra route 21
     - c2c5d63 (clock-net fix), ``make signoff SIGNOFF_FLAGS=--release``
     - GDS; top back end 1,968 s; top sign-off FAIL on ``record`` only, partition SIGNOFF PASS
     - 0 (sign-off), -0.093 (flow views)
     - 0
     - +0.0662 (fast, sign-off)
     - 147
     - 0 markers; route 1,698 s in 9 passes
     - tap spread 0.347 before and 0.187 after the trim; skew 0.665; insertion 4.380 (flow, slow); flat check failed on setup only (-0.093 into the ``west11`` gate copy), skew 0.671, hold +0.026 fast
   * - ra_site sign-off 12
     - 46515a4 to 49fc05b (lock-up latch at the segment's exit, scan budgets 0.8 and 2.5 ns)
     - ``signoff run signoff/ra_site.toml``: SIGNOFF FAIL on ``parasitics`` only
     - 0 (latches)
     - 0
     -
     -
     - 0
     - one net, ``u_rec_in/net5017``, came out of extraction in two pieces (a via inside another path's segment)
   * - ra_site sign-off 13
     - facc435 (the ECO routes again the nets that extraction splits)
     - ``signoff run signoff/ra_site.toml --record``: SIGNOFF PASS, 29 checks
     - +0.2134 (sign-off); flops and SRAM pins +0.569 (flow, func slow)
     - 0
     - +0.0645 (fast, sign-off); flops and SRAM pins +0.031 (flow, fast)
     -
     - 0
     - 548,725; power 23.895 mW; no latch borrows; latch setup slack +2.512 ns (flow); LEF and Liberty byte for byte those of sign-off 12
   * - inishmore_ra global-route trials
     - 49c97eb (clock-net fix), on the partition views of sign-off 12
     - first global route of the stage only
     -
     -
     -
     - 124; 124 with 20 congestion iterations; 0 with 40
     -
     - with 40 iterations a local-tree net took a detour: wirelength +8%, hold -4.302 ns; the setting stays at 10
   * - inishmore_ra route 22
     - 49c97eb (clock-net fix, CTS-stage tap matching, lock-up latches at the segment exits)
     - GDS; route 1,757 s
     - -0.261 (flow, ECO round 1 routed; gate enable of a ``u_elastic0/g_entry[3]`` copy)
     -
     - +0.037 (fast, flow)
     - 87 (Metal5 55, Metal4 19, TopMetal1 11, TopMetal2 2)
     - 0 markers
     - taps 0.320 slow and 0.176 fast before the trim (routed, extracted), 0.154 slow, 0.081 typical and 0.080 fast after it; insertion 4.443, skew 0.644 (flow, slow); hold cells 2.9% of the top's area at the repair stage
   * - inishmore_ra route 22b
     - 0e30d64 (ECO round 2: sizing and hold on round 1's extraction), on route 22's routing and sign-off 13's partition
     - GDS (``make inishmore_ra-final`` exit 0; antenna 320 s); not signed off
     - +0.619 (flow, slow, flops and SRAM pins)
     - 0
     - +0.166 slow, +0.052 fast (flow)
     - 87 (route 22's)
     - 0 markers
     - the build folder was lost with its machine; release 1.1's ``make signoff`` builds the same commit again from a clean clone
   * - CI trial
     - 2985ea6, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 730 s
   * - CI trial
     - 9c14d73, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 699 s

   * - CI trial
     - 0e30d64, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 1,405 s, beside the route 23 build
   * - inishmore_ra route 23
     - 0e30d64, clean clone, empty build folder, ``make signoff SIGNOFF_FLAGS="--release --record"``
     - GDS at both levels in 2 h 25 min; the sign-off step refused the flag pair (a release may not write the record), and the checks were stopped
     - +0.186 (flow, clock gate), +0.723 (flow, flops and SRAM pins)
     - 0
     - +0.147 slow, -0.006 fast (flow, ``fail_data[1]`` input)
     - 87 (Metal5 55, Metal4 19, TopMetal1 11, TopMetal2 2)
     - 0 markers; route 3,527 s (one pass 37 min on one thread), antenna 1,411 s
     - taps 0.320 slow and 0.176 fast before the trim, 0.185 slow, 0.128 typical, 0.115 fast final (flow); the same figures as route 22b at every shared stage
   * - ra_site sign-off 14
     - 0e30d64, route 23's build folder
     - ``signoff run signoff/ra_site.toml``: SIGNOFF PASS, 30 checks
     - +0.2134
     - 0
     - +0.0645 (fast)
     -
     - 0
     - the record of sign-off 13 to 2%; 23.895 mW
   * - inishmore_ra route 23 sign-off
     - 0e30d64, route 23's build folder
     - ``signoff run signoff/inishmore_ra.toml --record``: SIGNOFF PASS, 30 checks
     - +0.318 (no latch borrows)
     - 0
     - +0.0541 (fast)
     - 87
     - 0
     - 104.47 mW, IR 0.395%, skew 0.605 ns; mutants 29 of 30; flat check passes (hold +0.033 fast, skew 0.687 slow, partition pins 0.085 slow); IR sum 0.475%, current density, scan shift and four-state checks pass
   * - release 1.1 bars on route 23
     - 81f21f8, route 23's build folder
     - ``signoff run signoff/NAME.toml --release``: SIGNOFF PASS at both levels, 30 and 31 checks
     - +0.2134 partition, +0.318 top
     - 0
     - +0.0645 partition, +0.0541 top (fast)
     -
     - 0
     - record compared to 2% at both levels; mutants by the own bench 90% partition, 96.7% top
   * - inishmore_ra route 24
     - ed1ef18 (trim keeps local taps at ``buf_2`` and reads them after the balancing cells), on route 23's build folder from the ECO on
     - GDS; eco 482 s, antenna 123 s
     - +0.132 (flat, clock gate), +0.603 (flat, flops and SRAM pins)
     - 0
     - +0.006 fast (flow; first written here as +0.052, the ECO's last reading, see ``release_1_1.rst``), +0.033 fast (flat)
     - 87 (route 23's)
     - 0 markers
     - taps 0.125 slow, 0.101 typical, 0.106 fast (flow); partition pins 0.031 slow, skew 0.637 slow, insertion 4.444 (flat); hold cells 7.04%
   * - inishmore_ra route 24 sign-off
     - ed1ef18, with ra_site sign-off 14's release run
     - ``signoff run signoff/inishmore_ra.toml --record``: SIGNOFF PASS, 30 checks
     - +0.2781
     - 0
     - +0.0569 (fast), +0.128 (typical)
     - 87
     - 0
     - 104.47 mW, IR 0.395%, skew 0.606 ns; flat check, IR sum (0.474%, 0.423%), current density, floorplan and scan shift checks pass
   * - CI trial
     - be5daa1, clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 1,398 s
   * - CI trial
     - 1d52ad0, clean clone, empty HOME
     - ``.ci/run``, beside the partition's flow of release 1.1
     -
     -
     -
     -
     -
     - passed in 758 s
   * - release 1.1
     - 1d52ad0, fresh clone, empty build folder, no display
     - ``make signoff SIGNOFF_FLAGS=--release``, steps side by side: both levels to GDS, ra_site SIGNOFF PASS (30
       checks), inishmore_ra SIGNOFF PASS (31 checks), every own check passes; 1 h 42 min (6,124 s)
     - +0.2781 (sign-off), +0.132 (flat, clock gate)
     - 0
     - +0.0569 fast (sign-off), +0.033 fast (flat), +0.006 fast (flow)
     - 87
     - 0 markers
     - route 24's layout (figures, taps, flat report and pictures equal); partition flow 1,583 s, top flow 2,633 s
       (detailed routing 2,132 s), scan shift 32 min
   * - release 1.1 flat check at fast, intended scaling
     - 1d52ad0, release 1.1's build, diagnostic
     - flat timing at fast with each level's typical SPEF times 0.88 in place of the flow's fast SPEF (0.786)
     - +2.465 (fast)
     - 0
     - +0.039 fast
     -
     -
     - every mode passes; insertion 1.923, skew 0.311, partition pins 0.020 (fast)
   * - CI trial
     - 45ccd9f (release 1.1's record), clean clone, empty HOME
     - ``.ci/run``
     -
     -
     -
     -
     -
     - passed in 789 s
   * - fast-rc trial
     - 3fbdceb (branch ``trial/fast-rc``: fast parasitics at 0.88 of nominal), empty build folder
     - ``make signoff``: ra_site SIGNOFF PASS (hold +0.05175 fast); inishmore_ra SIGNOFF FAIL (clocks: slew 154.7 ps
       at typical); flat check FAIL; 2 h 46 min
     - +0.2348 (sign-off), +0.091 (flat)
     - 0
     - +0.0021 fast (sign-off), -0.014 fast (flat)
     - 196
     - 0 markers
     - taps 0.326 slow after the trim (its own reading 0.060; buffers below early taps at ``buf_2`` drifted 0.2 to
       0.3 ns once routed), skew 0.990 slow, hold cells 8.99%; not taken into main
   * - inishmore_ra routes 25 to 28, 30
     - 7050952, 1cc5e71 and the changes after it
     - ECO and later stages on the fast-rc trial's routed top; each route's flat check or top sign-off failed on one
       item, route 30's third ECO round on hold (``inishmore_ra_route_25.rst``)
     - +0.148 and +0.150 (flow, routes 27 and 28)
     - 0
     - -0.012 to +0.051 fast (flow, routes 27 and 28)
     - 196
     - 0 markers
     - taps 0.077 to 0.086 slow; top hold cells 8.50% (route 25) to 6.08% (route 27)
   * - ra_site sign-off, fast-rc trial's partition
     - 46cfd7b
     - SIGNOFF PASS, 29 checks, recorded
     - +0.21346 (sign-off)
     - 0
     - +0.05175 fast (sign-off)
     -
     - clean
     - 23.895 mW
   * - inishmore_ra route 29
     - 92b2577
     - GDS; SIGNOFF PASS, 30 checks, recorded; flat check FAIL on the skew over all sinks only (0.711 ns slow)
     - +0.24652 (sign-off), +0.095 (flat)
     - 0
     - +0.076373 fast (sign-off), +0.036 fast (flat)
     - 196
     - 0 markers
     - taps 0.165 slow (miss), 0.131 typical, 0.108 fast; top hold cells 6.38%; check-scan, IR, current density,
       floorplan and SPEF corners pass
   * - release 1.1 rebuild
     - 1d52ad0
     - GDS of both levels; ra_site SIGNOFF PASS; top --only levels,power,ir
     - +0.21341 (ra_site sign-off)
     -
     - +0.064501 fast (ra_site sign-off)
     -
     -
     - final DEF and netlists equal release 1.1's digests; 104.47 mW; check-em of 481cf1a: every grid segment
       judged, worst Metal1 0.257 mA/um at the top
   * - route 29 rebuild
     - aae293e
     - GDS; make signoff: both levels SIGNOFF PASS, every step but the flat check passes (skew 0.711 ns, as route 29)
     - +0.24652 (sign-off)
     - 0
     - +0.076373 fast (sign-off)
     - 196
     - 0 markers
     - repeats route 29 (taps, flat lines, sign-off figures); check-em of 481cf1a: every grid segment judged,
       worst Metal1 0.343 mA/um at the top; rst_n needs 1.469 ns low in shift (reset pulse probe)
   * - antenna baseline
     - 20cb6fa, empty build folder
     - partition GDS; ``make check-antenna-ra_site`` FAIL: 6 gates inside two SRAMs over 200, worst 224.5
     -
     -
     -
     -
     -
     - the strict deck took 6 min 14 s on one core
   * - release 1.1 antenna
     - 1d52ad0, empty build folder
     - partition GDS; ``make check-antenna-ra_site`` of 5441c75 FAIL: the same 6 gates
     -
     -
     -
     -
     -
     - final DEF and netlist equal release 1.1's digests
   * - ra_site antenna trials 1 to 4
     - the changes of 37ddf01 on the way
     - GDS (trials 1 and 3 through sign-off)
     -
     -
     -
     -
     -
     - SRAM diodes in four orders with the slew repair; sign-off failed on SRAM input slew (1 and 13 pins),
       the second trial's ECO on setup (-0.562), the fourth on fast hold (+0.003 at ``A_ADDR[2]``)
       (``antenna_diodes.rst``)
   * - inishmore_ra route 31
     - 37ddf01
     - ``make signoff``: both levels SIGNOFF PASS; check-antenna passes the partition and fails the top on 2 nets
       (201.9, 200.6); flat check FAIL (skew 0.783 ns slow, fast hold -0.010 ns at ``result_data[7]``)
     - +0.27488 (sign-off), +0.117 (flat)
     - 0
     - +0.072233 fast (sign-off), -0.010 fast (flat)
     - 276
     - 0 markers
     - partition +0.21111 / +0.07269, 1,142 + 23 SRAM diodes; taps 0.107 slow, 0.113 typical, 0.128 fast; top
       flow 1,730 s; top hold cells 6.39%
   * - route 32 trial a
     - 0ae34d4 without the regions and ``buf_8``
     - GDS, flow and flat check (scratch build)
     - +0.153 (flow), +0.153 (flat)
     - 0
     - +0.052 fast (flat)
     - 282
     - 0 markers
     - flat check passes (skew 0.553 ns); taps 0.424 ns before the trim, 0.179 ns slow after it (miss)
   * - route 32 trial b
     - 0ae34d4 without ``buf_8``
     - GDS, flow and flat check (scratch build)
     - +0.378 (flow), +0.401 (flat)
     - 0
     - +0.054 fast (flat)
     - 0
     - 0 markers
     - elastic buffers kept beside their sites; flat check passes (skew 0.535 ns); top hold cells 3.74%
   * - inishmore_ra route 32
     - 0ae34d4
     - ``make signoff``: both levels' checks pass but the top's record; check-antenna fails one top net (202.4)
     - +0.65355 (sign-off), +0.401 (flat)
     - 0
     - +0.080538 fast (sign-off), +0.054 fast (flat)
     - 0
     - 0 markers
     - trial b's layout; taps 0.284 slow before the trim, 0.087 after; top flow 1,551 s from placement
   * - inishmore_ra route 33
     - 5846828
     - ``make signoff SIGNOFF_FLAGS=--record``, the top's sign-off run again on its own: both levels SIGNOFF PASS,
       every check of the project's own passes
     - +0.65355 (sign-off), +0.401 (flat)
     - 0
     - +0.080538 fast (sign-off), +0.054 fast (flat)
     - 0
     - 0 markers
     - route 32 with a diode at ``report_word1[8]``'s gate; 109,620 um2 top cell area; taps 0.087 / 0.063 / 0.057 ns
   * - release 1.2
     - cc7d7b9
     - ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone: both levels SIGNOFF PASS with the release bars,
       every step passes
     - +0.65355 (sign-off), +0.401 (flat)
     - 0
     - +0.080538 fast (sign-off), +0.054 fast (flat)
     - 0
     - 0 markers
     - route 33's layout (DEF and netlists equal by digest); 1 h 23 min (4,992 s) in all (``release_1_2.rst``)

Records: ``first_synthesis.rst``, ``ra_site_place.rst``, ``inishmore_ra_place.rst``, ``ra_site_signoff_1.rst``,
``ra_site_signoff_3.rst``, ``ra_site_signoff_4.rst``, ``ra_site_signoff_5.rst``, ``inishmore_ra_route.rst``,
``inishmore_ra_route_2.rst``, ``inishmore_ra_route_5.rst`` (routes 5 and 6), ``inishmore_ra_route_7.rst`` (route 7, route 6 built
again), ``inishmore_ra_route_8.rst`` (the end of route 7, route 8, route 9's start), ``inishmore_ra_grt_trials.rst``
(route 9's congestion and the global-route trials), ``ra_site_clock_trim.rst``, ``ra_site_signoff_6.rst`` (and
the setup margin trial), ``inishmore_ra_route_10.rst`` (with its pin and thread trials), ``inishmore_ra_route_11.rst``,
``ra_site_signoff_7.rst``, ``inishmore_ra_place_trials.rst``, ``inishmore_ra_route_12.rst``,
``inishmore_ra_route_13.rst`` (with route 8's replay), ``inishmore_ra_route_14.rst``, ``inishmore_ra_route_15.rst``,
``inishmore_ra_route_16.rst`` (routes 16 and 17), ``release_1_0.rst``, ``inishmore_ra_route_18.rst`` (routes 18 to 21
and their global-route and clock-tree trials), ``inishmore_ra_route_22.rst`` (routes 22 to 24, sign-offs 12 to 14), ``release_1_1.rst``, ``fast_rc_trial.rst``, ``inishmore_ra_route_25.rst`` (routes 25 to 30, with the ra_site sign-off), ``current_density.rst`` (the current-density check on release 1.1 and route 29 rebuilt), ``antenna_diodes.rst`` (the antenna check, its baselines, the partition's trials and route 31), ``inishmore_ra_route_32.rst`` (the causes of route 31's flat and overflow misses, the trials, routes 32 and 33), ``release_1_2.rst``. The recorded figures of both signed-off levels are in ``signoff.csv``.
