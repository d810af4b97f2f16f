inishmore_ra routes 16 and 17
=============================

Route 16
--------

The SRAM wrappers' assertion fix of commit f059cd4 moved no synthesizable line, but it changed the expressions
that the synthesis front end elaborates before it drops the assertions. Its internal names then shifted, and the
partition's synthesized netlist differed from route 15's in 13,718 lines. So ``make`` built both levels again, as
content-addressed stages should, and both layouts changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 15
     - Route 16
   * - partition: skew slow, cell area, power (sign-off)
     - 0.452 ns (flow), 547,767 um2, 23.99 mW
     - 0.395 ns (sign-off), 548,362 um2, 23.89 mW
   * - top global-route overflow
     - 569
     - 344
   * - top detailed routing
     - 3,368 s, 0 markers after 9 passes
     - 1,171 s, 0 markers after 9 passes
   * - tap spread slow, before and after the ECO's trim
     - 0.349 ns, 0.107 ns
     - 0.355 ns, 0.191 ns (the trim ran out of steps)
   * - final timing (flow views): tap spread slow, typ, fast
     - 0.148, 0.149, 0.128 ns
     - 0.178, 0.164, 0.131 ns
   * - final timing (flow views): slow setup, fast hold
     - 0 (latch borrowing), +0.007 ns
     - -0.109 ns, +0.016 ns
   * - insertion slow, skew over all sinks slow (flow views)
     - 4.307 ns, 0.551 ns
     - 4.561 ns, 0.671 ns

Route 16's flow timing missed on one clock gate enable, ``u_ingress/bank_valid_reg`` to the
``u_elastic0/g_entry[3]`` gate copy at the west end of the west arm (-0.109 ns). That gate takes the tap's early
clock, 1.2 ns ahead of the registers behind the balancing cells.

The partition of route 16 passed its whole sign-off ("ra_site sign-off 10", commit f059cd4, SIGNOFF PASS, 29 checks,
recorded). The top's sign-off ("inishmore_ra route 16 sign-off", every check, ``-j 4``) passed 29 checks, gate-level
simulation among them, and failed only on the stale pending row of slack, with nothing failing beneath it. Its
setup passed in every mode, so the flow's -0.109 ns is not seen with sign-off's cell views. Hold was +0.0573 ns fast,
IR drop VDD 0.416% and VSS 0.375%, power 104.29 mW.

::

   FAIL  slack        60 of 61 items passed, 152 s
           fail pending/*: nothing fails under the pending row inishmore_ra:slack: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL inishmore_ra (not signed off): 29 passed; failed: slack; open: record

Route 17
--------

Route 15's taps were the better ones, so the wrappers were written again so that synthesis reads the assertions
in their first form and simulation reads the form with ``reset_seen`` (commit 2c7a487). With that form the
partition's synthesized netlist is byte for byte route 15's, which a synthesis into a scratch folder showed before
the run. Route 17 is the build of that commit from an empty build folder in a fresh worktree: the partition, the top
and their sign-offs.

Route 17 gave route 15's layout again, marker for marker in detailed routing and figure for figure after the ECO
(slow setup +0.401 ns, fast hold +0.009 ns, tap spread 0.107 ns after the trim, 77 antenna diodes), with the pictures
byte for byte those of route 15. Its stage times at 8 threads were cts 67 s, repair 17 s, global route 24 s,
detailed routing 3,443 s, ECO 922 s, antenna 170 s, finish 1 s, GDS 4 s and timing 9 s, 4,661 s in all. The
partition's build took 21 minutes at 6 threads beside it.

.. list-table:: Sign-off and own checks of route 17
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - ra_site sign-off 11
     - SIGNOFF PASS, 29 checks, recorded; 547,767 um2, 23.99 mW, fast hold +0.0679 ns, skew 0.430 ns
   * - inishmore_ra route 17 sign-off, first run
     - 30 checks passed, recorded; failed only on the pending row ``inishmore_ra:record``, which had nothing
       under it once the run recorded; the row was removed
   * - inishmore_ra route 17 sign-off, second run
     - SIGNOFF PASS, 31 checks
   * - make check-flat-timing
     - every line passes: setup met, hold +0.133 ns slow, +0.044 ns typical, +0.007 ns fast; insertion 4.417 ns;
       skew 0.629 ns over all sinks and 0.452 ns inside a partition; partition taps within 0.034 ns; hold cells
       6.88% (top) and 3.69% (partition)
   * - make check-ir
     - VDD 0.060% + 0.414% = 0.474%, VSS 0.055% + 0.380% = 0.435%, against 3%
   * - make check-em
     - both levels within the technology LEF's limits
   * - make check-scan
     - pass, all four chains (4,492 to 4,497 flops), 1,714 s with the other checks
   * - make check-floorplan-targets, check-xprop
     - pass

::

   PASS slow: insertion 4.417 ns at u_site1/u_must_repair/column_lines[17]_reg/CLK, at most 5.1
   PASS slow: skew over all sinks 0.629 ns (u_elastic0/entry[62]_reg/CLK to u_site1/u_must_repair/column_lines[17]_reg/CLK), at most 0.7
   PASS slow: skew inside u_site0 0.452 ns over 4301 sinks, at most 0.50
   PASS slow: tap spread 0.034 ns, at most 0.150
   PASS inishmore_ra: 484 hold cells, 7873 of 114484 um2 (6.88%), under 10%
   PASS VDD: 0.060 + 0.414 = 0.474% of the supply, at most 3.0
   PASS VSS: 0.055 + 0.380 = 0.435% of the supply, at most 3.0

The stages and sign-offs were run as separate commands, the partition's sign-off beside the top's back end, so
``make signoff`` itself did not run. Its time from an empty build folder is about 21 minutes for the partition,
78 for the top's front and back end, 25 for the partition's sign-off, 11 for the top's, and 12 for the flat check
and 25 for the scan check, which it runs one after another.
