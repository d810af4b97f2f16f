Top, second routed layout
=========================

The top was rebuilt on the signed-off partition's views with a new repair flow (flow of commit b5107b6): a buffer
at every port that switches, a flow-only slew limit of 0.6 ns and buffering of wires over 1,000 um, the removal of
chains of rebuffer cells that repair_timing strings on side paths, a hold margin of 0.05 ns before global routing
and a second repair on the global routes (setup margin 0.1 ns, hold margin 0.12 ns), and an antenna stage after
detailed routing. It was taken to GDS and through a whole sign-off run. The run settled the repair flow and showed
four faults of the floorplan and the clock tree, which the next run ("inishmore_ra route 3") addresses in part.

Repair
------

The first attempt put the port buffers at the pins: 131 buffers stood at the west end of the horizontal arm and
global routing overflowed there (5,707, most of it on nets pushed over the partitions within 400 um of the west
edge). Placed beside their loads instead, the same buffers left 193. repair_timing had strung 32 ``buf_1`` in a row
on ``result_ready``'s path to ``u_mbist/state`` (-0.98 ns at placement); with the chain removed the path met. A
0.25 ns hold margin before global routing had cost 16.4% of the cell area; 0.05 ns before and 0.12 ns after cost
5.1%.

.. code-block:: text

   repair (placement parasitics)   slow setup +0.284 ns (flops and outputs), fast hold +0.050 ns, 147 port buffers
   global route, after its repair  slow setup +0.394 ns, fast hold +0.090 ns, overflow 193
   detailed route                  47 minutes on 4 threads, 0 violations; 82 nets over the antenna ratio
   antenna stage                   104 diodes, one more routing pass, 0 violations, 0 antenna nets
   extracted (timing stage)        slow setup -1.354 ns (TNS -94.3 ns), fast hold -0.043 ns

Whole sign-off run
------------------

``signoff run signoff/inishmore_ra.toml`` took 8 minutes (drc last, 462 s). antenna, electrical, routing, rtl and
lvs now pass; each still failed only because its row in ``signoff/pending`` named a miss that is gone.

.. code-block:: text

   OPEN  slack     setup/func/slow -1.2125 ns, u_ingress/bank_valid_reg/Q to u_elastic3/g_entry[1].u_clock_gate/GATE,
                   175 of 2097 endpoints; hold/func/fast -0.016 ns, fail_data[110] to u_ingress/push_data[110]_reg/D
   FAIL  clocks    port_skew 0.712 ns (at most 0.5), u_ingress/push_data[48]_reg/CLK at 4.269 ns, mean 3.556 ns;
                   clock slew 153 ps at the typical corner (at most 150), 5 of 907 pins
   FAIL  ir        drop/VDD 8.921 % (at most 1), 107 mV at (42.4, 1277.3); drop/VSS 4.989 %, 59.9 mV at (42.4, 1228.7)
   OPEN  drc       NBL.c 936, NBL.d 936 along both sides of the vertical arm; TM1.b 1 at (1822.3, 1219.1)
   FAIL  crossings rst_n to u_reset_sync.stages[1]_reg, no [[crossing]] entry
   FAIL  gatesim   every run from the third random start: read_write_exclusive of u_sram_fail_list at the first edge
   figures         cell area 112,600 um2, power 104.04 mW, wire 756,070 um

Diagnosis
---------

- Setup and port skew. The flat clock arrivals, read per branch of the H-tree on the extracted layout, put the
  registers of ``u_ingress`` behind its bank clock gate at up to 4.51 ns and the rest of the top at 3.40 to 4.05
  ns. The gate's tree spans 1.3 mm of the west arm, because placement spread the 131 bank registers from x = 393 to
  1,659 um, and the branch was balanced on its mean only. The worst paths start there and end at the elastic
  buffers of sites 2 and 3, whose clock is 1.2 ns earlier.
- Tap spread. The west taps reached 2.05 to 2.13 ns, the others 1.73 to 1.90 ns. The west branch of the H-tree
  (``clk_htree_west_clk``) carries 0.256 pF against the east branch's 0.130 pF: in the DEF it runs on Metal5 and
  Metal4 with a short piece of TopMetal2, since the signals fill the west arm's dozen TopMetal2 tracks. The
  placement estimate and the global route saw none of it (tap spread 0.073 ns on the global routes).
- IR drop. The drop grows along the horizontal arm to its west end, on the rails of the arm's outer rows only.
  Those rails lie on the partitions' edges, where pdngen puts no via stack, so they were fed only where they meet
  the vertical arm. Clipping them to the partition's edge (which removed the 4 shorts of the first routed top)
  did not feed them.
- DRC. The vertical arm's rows touched the partitions' sides, whose cells stand 0.96 um inside the outline, so the
  wells of the two levels came closer than NBL.c and NBL.d allow, once a row pair along the whole arm (the deck's
  well report also holds 936 NW.b1 at the same places). The single TM1.b was not traced.
- gatesim. The top's gatesim simulates the partition as RTL. From the third random start the top's reset
  synchronizer begins at 0, so the partition's reset pin sees no falling edge, and the SRAM wrapper's assertion
  samples the registers' power-up values at the first clock edge, before the reset branch has run. Runs from the
  first two random starts and from all ones pass. The fix is ``disable iff (!rst_n)`` on the wrappers' assertions
  with the partition's reset; it changes the partition's synthesized netlist (synthesis is repeatable, and the
  netlist with the extra port differed), so it waits for a rebuild of the partition.

Floorplan and placement trials, judged at global route
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Slow setup, fast hold (global routes)
   * - no row cut (this run)
     - 193
     - +0.394, +0.090
   * - rows next to the partitions' long edges cut
     - 1,160
     - +0.476, +0.007
   * - as above, the trunk and H-tree held to TopMetal1 and TopMetal2
     - 2,476
     - +0.449, -0.043
   * - bank registers fixed in the west arm by the centre (1,500 to 1,800 um)
     - 8,125
     - +0.348, +0.004
   * - as above with the rows cut
     - 12,229
     - +0.324, -0.185
   * - bank registers fixed further west (1,000 to 1,400 um)
     - 5,201
     - +0.242, -0.154
   * - bank registers fixed in the vertical arm below the centre
     - 12,913
     - +0.264, +0.019

Fixing the bank registers by the centre packs the elastic buffers and the partitions' pins into one crowded
stretch of the arm, so that trial was dropped. The next run cuts the rows next to the partitions on both axes, and
takes the IR drop, the well spacing and the stale pending rows with it; the clock's skew and tap spread stay open.

The layout picture of this run is ``inishmore_ra_route_2.png`` (the partitions as grey boxes, the cross filled with
cells and fill).
