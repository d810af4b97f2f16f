ra_site sign-off 4
==================

The partition's whole sign-off run again on the layout of "ra_site sign-off 3" (flow of commit 2dc991e, unchanged),
at commit 6e176f9, whose SRAM models gained a ``+no_access_rules`` switch for the scan shift check. Every check
passed; the figures equal the recorded ones in ``signoff.csv``. The run took 22.5 minutes, and drc finished last.

.. code-block:: text

   signoff 1.6d: ra_site (block, ihp-sg13g2); logs in build/signoff/ra_site
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  bench        15 of 15 items passed, 54 s
   PASS  crossings    4 of 4 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  macros       15 of 15 items passed, 77 s
   PASS  electrical   28 of 28 items passed, 78 s
   PASS  corners      15 of 15 items passed, 80 s
   PASS  slack        63 of 63 items passed, 80 s
   PASS  constrained  26 of 26 items passed, 120 s
   PASS  clocks       15 of 15 items passed, 120 s
   PASS  exceptions   3 of 3 items passed, 120 s
   PASS  sdc          29 of 29 items passed, 121 s
   PASS  routing      6 of 6 items passed, 210 s
   PASS  rtl          6 of 6 items passed, 272 s
   PASS  power        3 of 3 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 289 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  mutants      2 of 2 items passed, 445 s
   PASS  lvs          12 of 12 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1350 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_capture_rate=1 bench_alloc_cycles=11487 synth_cells=24120 die_area_um2=2.1023e+06 core_area_um2=2.0866e+06 cell_area_um2=5.4686e+05 wire_length_um=1.6858e+06 power_mw=23.908 period_ns=8.7 setup_slack_ns=0 hold_slack_ns=0.041925 timed_endpoints=29646 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS ra_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   exit 0
