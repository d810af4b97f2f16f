Partition, first whole sign-off run
===================================

The partition was taken from placement through scan stitching (four chains of 1,021 flops, each ending in a
lock-up latch), the clock tree, timing repair at both corners, global and detailed routing, fill and GDS, and then
``signoff run signoff/ra_site.toml`` ran every check on it (6 cores, 24 minutes). This is the layout of the
synthesis from commit 59ad11d, before the synthesis and floorplan changes below. 22 checks passed, DRC and LVS
among them.

.. code-block:: text

   FAIL  structure    fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_0 ... scan_lockup_3
   FAIL  antenna      count_col_b_rdata[2] on Metal4 at u_level_col/arriving_levels[12]_..._Y/B_N (ratio 551.01, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst u_sram_fail_list.u_macro/A_BIST_ADDR[1] 0.6374 ns (at most 0.5952)
                      port_buffers: 82 ports meet logic with no buffer or pad between: bist_addr[0] ...
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.016456 ns, u_level_col/drain_level[134]_..._Q/Q to u_sram_level_col.u_macro/B_DIN[26]; 6 of 8867 endpoints miss
   FAIL  gatesim      synth/test=workload: BENCH FAIL cycle 1: fail_ready not low while reset is asserted or released
   FAIL  rtl          1080 of 4121 registers' next states differ from the RTL ...
                      294 registers of the RTL have no partner: bist_op_q[8], bist_data_q[4], ...
   PASS  drc, lvs, routing, grid, ir, power, clocks, sdc, constrained, exceptions, equiv, crossings, mutants, coverage
   figures: cell_area_um2=5.2789e+05 wire_length_um=1.6443e+06 power_mw=22.512 setup_slack_ns=0 hold_slack_ns=-0.01646

Causes and fixes:

* gatesim: started at random, a netlist can hold the synchronized reset low from time zero, so no falling edge
  reaches the registers behind it before the first clock edge, and the bench judged ``fail_ready`` at that edge.
  The bench now judges the handshake outputs from the second edge of the power-up reset.
* rtl: synthesis merged registers that are equal in the RTL (the five BIST collars' copies of the broadcast bus,
  and a count unit's write address with its result line), and the check can't pair merged registers. Synthesis now
  keeps every RTL register, with its name, and doesn't recode state machines. On the synthesized netlist alone
  ``rtl`` and ``equiv`` then pass, for 248 more cells (24,125) and 185 more flops. The merged ``sram_din`` flop had
  driven 225 BIST data pins, and its path improves from -1.39 to +1.36 ns before placement.
* structure: the lock-up latches are listed under ``[[allow]]``.
* Utilization came out at 55.2% in the final layout against 52%, because the core had been sized with 4% of growth
  over the synthesized cells, where the final layout added 17% (449,000 um2 synthesized with scan, 481,000 placed,
  528,000 final). The floorplan now sizes the core with that 17%.
* antenna, SRAM pin slew, port buffers and the six fast-corner hold misses on SRAM data inputs belong to the back
  end's repair, and are taken up in the next pass.

Not judged here: flat timing across the levels, the top.
