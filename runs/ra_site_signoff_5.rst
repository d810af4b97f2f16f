ra_site sign-off 5
==================

The partition's whole sign-off run on a layout rebuilt from commit 6ea0ad4, whose RTL gave the SRAM wrappers the
partition's reset so that their read/write exclusion checks hold out of reset only (``disable iff``). The top's
gatesim had stopped on those checks from its third random start, at the first clock edge, before reset had acted
(run "inishmore_ra route 2"). Synthesis took the wrappers' new port and gave another netlist (24,122 cells against
24,120), so the partition's flow, unchanged since sign-off 3, ran again from synthesis. Every check passed; ``--record`` wrote the figures to ``signoff.csv``. The run took 24 minutes,
and drc finished last.

The flow's own timing stage read this layout more pessimistically than sign-off: -0.183 ns at the slow corner on
one clock gate enable (``u_alloc/g_queue[5].u_queue_gate``) and -0.029 ns of hold at the fast corner, where the
sign-off run reads 0 (latches) and +0.027 ns. The layout of sign-off 3 and 4 read -0.018 ns and -0.006 ns in the
same stage. The stage's extraction and the sign-off's are not the same run, and only the sign-off figures are
judged.

.. code-block:: text

   signoff 1.6d: ra_site (block, ihp-sg13g2); logs in build/signoff/ra_site
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  crossings    4 of 4 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  bench        15 of 15 items passed, 113 s
   PASS  electrical   28 of 28 items passed, 114 s
   PASS  slack        63 of 63 items passed, 115 s
   PASS  corners      15 of 15 items passed, 115 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  constrained  26 of 26 items passed, 159 s
   PASS  clocks       15 of 15 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 159 s
   PASS  sdc          29 of 29 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  routing      6 of 6 items passed, 231 s
   PASS  power        3 of 3 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 339 s
   PASS  lvs          12 of 12 items passed, 362 s
   PASS  ir           2 of 2 items passed, 364 s
   PASS  macros       15 of 15 items passed, 484 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  drc          3 of 3 items passed, 1449 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_capture_rate=1 bench_alloc_cycles=11487 synth_cells=24122 die_area_um2=2.1023e+06 core_area_um2=2.0866e+06 cell_area_um2=5.4715e+05 wire_length_um=1.6665e+06 power_mw=23.972 period_ns=8.7 setup_slack_ns=0 hold_slack_ns=0.026758 timed_endpoints=29646 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS ra_site: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition picture ``ra_site_final.png`` shows this layout.
