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
