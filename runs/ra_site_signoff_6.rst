ra_site sign-off 6
==================

The partition's whole sign-off run on its layout of commit 9b82b60, whose only change from "ra_site sign-off 5" is
that the link and scan pins on the east edge are all on Metal3 (they alternated with Metal5), so that the top's
global router keeps the link nets off the vertical arm's TopMetal1 (record "inishmore_ra global-route trials").
The pins keep their positions. The flow ran again from the floorplan. Global routing took 222 s and detailed
routing 988 s. The run took 42 minutes beside the top's flow, and drc finished last.

It failed on setup by 0.0695 ns at the slow corner in func and mbist, on one of 9,237 endpoints: the enable of
the allocator's queue gate 5, from ``u_fail_list/out_entry0[14]_reg``. The same gate enable read -0.183 ns in the
flow's own timing stage of sign-off 5, where the sign-off run read 0 (the latch borrowing), so the new placement
has taken the last of that margin. Hold passes at every corner (+0.026 ns fast, +0.063 ns typical, +0.124 ns
slow). Every other check passes.

.. code-block:: text

   signoff 1.6d: ra_site (block, ihp-sg13g2); logs in build/signoff/ra_site
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen
   N/A   rebuilt
   N/A   levels
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults
   PASS  record       16 of 16 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  crossings    4 of 4 items passed, 97 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  bench        15 of 15 items passed, 191 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  power        3 of 3 items passed, 391 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   28 of 28 items passed, 402 s
   PASS  corners      15 of 15 items passed, 404 s
   FAIL  slack        61 of 63 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 498 s
   PASS  lvs          12 of 12 items passed, 619 s
   PASS  macros       15 of 15 items passed, 864 s
   PASS  exceptions   3 of 3 items passed, 935 s
   PASS  constrained  26 of 26 items passed, 936 s
   PASS  clocks       15 of 15 items passed, 936 s
   PASS  sdc          29 of 29 items passed, 936 s
   PASS  ir           2 of 2 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 1459 s
   PASS  mutants      2 of 2 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 2538 s
   SIGNOFF FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off 5
     - sign-off 6
   * - setup slack, slow (ns)
     - 0 (latches)
     - -0.0695
   * - hold slack, fast (ns)
     - +0.027
     - +0.026
   * - clock skew (ns, sign-off's figure)
     - not recorded
     - 0.514
   * - clock skew over all sinks, flow's timing stage (ns)
     - 0.545
     - 0.541
   * - cell area (um2)
     - 547,150
     - 547,172
   * - power (mW)
     - 23.97
     - 23.98

The setup miss is open. The flow repairs setup to a margin of 0.30 ns on placement estimates, which these gating
checks miss by up to 0.35 ns once extracted. A rebuild with a margin of 0.40 ns is the next trial.

Setup margin trial
------------------

The partition was built again with a setup margin of 0.40 ns (worktree run, the lock not compared) and went through
the whole sign-off. Setup passed (0 with latch borrowing), but hold failed at the fast corner by 0.032 ns on two SRAM
address inputs (``u_level_row/drain_addr_a[3]_reg`` to ``u_sram_level_row.u_macro/B_ADDR[3]``), in every mode. Its
clock skew read 0.512 ns and its cell area 547,424 um2. The margin stays at 0.30 ns, and the partition stays open
on setup by 0.0695 ns (sign-off 6) until a post-route repair on the extracted layout fixes the gate enable without
taking the SRAM inputs' hold.
