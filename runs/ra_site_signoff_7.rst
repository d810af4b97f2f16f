ra_site sign-off 7
==================

The partition's whole sign-off run on commit e1966e4, whose flow has a post-route ECO stage (``eco``) between
detailed routing and finish. The stages up to detailed routing were not run again, so the ECO starts from the
routed layout of "ra_site sign-off 6". Every check passed (SIGNOFF PASS, 28 checks), and ``--record`` wrote the
figures to ``signoff.csv``. The run took 51 minutes, and drc finished last. The partition picture
``ra_site_final.png`` now shows this layout.

Cause
-----

Sign-off 6 failed on the gating check of queue gate 5 (``u_alloc/g_queue[5].u_queue_gate``), from
``u_fail_list/out_entry0[14]_reg``. The enable's last gate is an o21ai_1 that drives 58 fF of wire to the clock
gate, which takes 0.79 ns and leaves a 0.90 ns edge at GATE. That slow edge also raises the gate's own setup time
to 0.378 ns. The clock gate sits high in the tree (1.551 ns against about 2.35 ns at the registers), so the enable
has the least time of any path in the block.

The flow's timing stage read this check at -0.258 ns, and sign-off at -0.0695 ns. Both time the same path as a
gating check on the same endpoint, so latch borrowing plays no part. The difference is the Liberty. The flow reads
the kit's standard cell views (revision 0.1.4), while sign-off reads an older copy of them (revision 0.1.3), whose
slow cells are about 2% faster. With the older views the flow's own slow parasitics give exactly -0.0695 ns, and
with the kit's views sign-off's parasitics give -0.258 ns. At the fast corner the kit's views cost 0.039 ns of hold
on the SRAM inputs and the fast parasitics 0.017 ns more, which is why the flow read -0.030 ns where sign-off read
+0.026 ns. We keep the kit's views in the flow, since they are the pessimistic side at both corners.

Fix
---

The ``eco`` stage works on the routed database with its extracted parasitics. A first session extracts the slow
and fast parasitics as the finish stage does. The extractor reorders the wires that it reads, so this session does
not write the database. A second session then runs these steps:

* Each clock gate whose registers arrive more than 0.46 ns after the earliest clock sink moves one tree buffer up
  (queue gates 9, 10 and 11, above ``u_alloc/delaybuf_38_clk``).
* Each clock gate enable with less than 0.20 ns of setup slack gets a buf_4 beside its driver (10 queue gates).
* Setup is repaired by sizing to a 0.20 ns margin (32 cells), and hold to 0.03 ns at the fast corner (20 delay
  cells, on the paths into the level-map SRAMs' inputs).
* Unchanged cells are locked around detailed placement, and the wires of the 125 nets whose pins changed or moved
  are destroyed.
* Incremental global routing, fill, detailed routing and the antenna rounds of the main routing follow, then
  extraction again for the slack after.

The resizer's buffering and unbuffering moves stopped with RSZ-0074 on this database, since they rebuild a net's
tree from global routes that the stored guides don't give. Pin swaps were dropped too, because in a trial with a
0.15 ns margin their estimated gain was lost once the nets were rerouted (+0.152 ns estimated, +0.001 ns
extracted). The buffer on the enable is what closes the check. It took queue gate 5's enable from -0.258 ns to
more than +0.2 ns on the flow's reading, and to +0.935 ns or better on every queue gate at sign-off.

The three queue gates that moved clock the partition's latest registers, about 0.09 ns behind the next gated
branch. Their move took the skew over registers and SRAM clock pins from 0.541 to 0.452 ns on the flow's reading, and
sign-off's clock skew figure from 0.514 to 0.430 ns. Their own enable checks kept 0.24 ns or more before the
setup repair, so the skew cost no slack.

Note that the sizing treats delay cells as buffers: it made three hold cells on the enables' fan-in
(``u_alloc/hold12413`` among them) into buf_1, and hold on their paths still passes. The ECO stage took 710 s,
7 min 44 s of it in detailed routing, which ended with no violations and needed no antenna round.

.. code-block:: text

   before: slow setup WNS -0.258 ns at u_alloc/g_queue[5].u_queue_gate.u_cell/GATE, TNS -0.363 ns (extracted)
   before: fast hold WNS -0.030 ns at u_sram_level_row.u_macro/B_DIN[25], TNS -0.071 ns (extracted)
   clock before: skew 0.541 ns, u_level_col/summary[317]_reg/CLK at 2.067 ns to
     u_alloc/g_queue[11].queue_entry[15]_reg/CLK at 2.608 ns (extracted)
   cells added, resized or moved 58, nets routed again 125
   antenna rounds 0, nets over the antenna ratio 0, router violations 0
   after: slow setup WNS 0.211 ns at u_level_col/summary[196]_reg/D, TNS 0.000 ns (extracted)
   after: fast hold WNS 0.032 ns at u_sram_level_col.u_macro/B_DIN[0], TNS 0.000 ns (extracted)
   clock after: skew 0.452 ns, u_level_col/summary[317]_reg/CLK at 2.066 ns to
     u_must_repair/column_lines[17]_reg/CLK at 2.518 ns (extracted)

Sign-off
--------

.. code-block:: text

   signoff 1.6d: ra_site (block, ihp-sg13g2); logs in build/signoff/ra_site
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  crossings    4 of 4 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  routing      6 of 6 items passed, 503 s
   PASS  bench        15 of 15 items passed, 525 s
   PASS  electrical   28 of 28 items passed, 563 s
   PASS  parasitics   3 of 3 items passed, 563 s
   PASS  slack        63 of 63 items passed, 566 s
   PASS  corners      15 of 15 items passed, 566 s
   PASS  lvs          12 of 12 items passed, 851 s
   PASS  coverage     3 of 3 items passed, 950 s
   PASS  exceptions   3 of 3 items passed, 971 s
   PASS  clocks       15 of 15 items passed, 972 s
   PASS  constrained  26 of 26 items passed, 972 s
   PASS  sdc          29 of 29 items passed, 973 s
   PASS  power        3 of 3 items passed, 1088 s
   PASS  rtl          6 of 6 items passed, 1244 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  macros       15 of 15 items passed, 1558 s
   PASS  gatesim      24 of 24 items passed, 1626 s
   PASS  mutants      2 of 2 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_capture_rate=1 bench_alloc_cycles=11487 synth_cells=24122 die_area_um2=2.1023e+06 core_area_um2=2.0866e+06 cell_area_um2=5.4777e+05 wire_length_um=1.6671e+06 power_mw=23.986 period_ns=8.7 setup_slack_ns=0 hold_slack_ns=0.067899 timed_endpoints=29646 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS ra_site: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off 6
     - sign-off 7
   * - setup slack, slow, sign-off (ns)
     - -0.0695 (queue gate 5's enable)
     - 0 (latches); flops and gates +0.402, outputs +0.306, queue gate enables +0.935 or more
   * - setup slack without the lock-up latches, slow, flow's timing stage (ns)
     - -0.258
     - +0.211
   * - hold slack, fast, sign-off (ns)
     - +0.026
     - +0.068
   * - hold slack, fast and typical, flow's timing stage (ns)
     - -0.030, +0.013
     - +0.032, +0.078
   * - clock skew, sign-off's figure (ns)
     - 0.514
     - 0.430
   * - clock skew over registers and SRAM clock pins, flow's timing stage, slow (ns)
     - 0.541
     - 0.452
   * - cells, cell area (um2)
     - 32,952, 547,172
     - 32,982, 547,767
   * - hold cells, of the cell area
     - 3.64%
     - 3.69%
   * - power (mW)
     - 23.98
     - 23.99

Open and unchecked
------------------

The lock check read N/A, because the run was made outside the main checkout, where the locked copies are not
found, so the locked limits were not compared in this run. ``signoff/ra_site.limits.toml`` has not changed since
sign-off 6.

A first start of this run stopped after the slack check. Every timing item passed, and the check failed only on
the pending row ``ra_site:slack``, under which nothing failed any more. The row was removed, and the run was
started again from the beginning.

The flow's timing stage and sign-off still read different Liberty revisions. The flow stays about 0.19 ns
pessimistic on long slow paths, and 0.04 to 0.06 ns on fast hold at the SRAM inputs.

The top has not been built or timed with these partition views, so the flat timing and the top's tap arrivals
are not checked against this layout.
