inishmore_ra routes 5 and 6
===========================

Two routed layouts of the top on the partition of "ra_site sign-off 5". Figures come from the flow's stage
reports and logs of each run; where a sign-off run judged the layout, its figures are marked so.

Route 4, ended
--------------

Route 4 (flow of commit 09ac685) finished detailed routing with 148 router markers after pass 12, 86 of them within
400 um of the arm's west end. Its antenna stage was cut off by the end of that session, so it has no layout.

Route 5: flow of commits b346074 and e742570
--------------------------------------------

Changes against route 4, each from a cause read in route 2 or 4:

- the horizontal arm's 13 rows stand 0.42 um clear of the partitions (the arm is 49.98 um tall), so that its outer
  Metal1 rails lie inside the arm, and Metal2 straps every 40.32 um tie the rails of each net together; the grid
  script draws the straps on to a single Via1 on the two outer rails, which the grid left without a via (176 vias);
- a clock gate whose registers lie nearer to several taps is cloned per tap (31 copies; the ingress bank's gate
  became three, for 91, 22 and 17 registers);
- a post-route ECO stage on the extracted layout (clock trim by cell swaps, setup by sizing, hold by delay cells,
  the changed nets routed again), and 8 threads instead of 4.

.. code-block:: text

   global route   overflow 529; slow setup +0.239 ns, fast hold +0.026 ns (global route parasitics)
   detailed route 18,950 6,933 6,160 2,521 1,917 1,641 1,425 1,244 1,061 769 473 409 markers after passes 0-11,
                  302 after pass 12 (1 h 51 min)
   antenna        80 nets -> 0 after one round of diodes; 255 router markers left

The router's markers sat at the foot of the arm, y = 1,228 to 1,244 um, over the pins of the lower partitions near
the centre (x = 1,400 to 2,200 um): Metal4 and Metal2 shorts between partition pin nets (``site_fail``,
``rec_data``) and the nets of the 448 antenna diodes that the flow put beside every partition pin. On the extracted
routed layout the trunk and both horizontal H-tree branches ran on Metal5 (903 and 938 um), and the taps arrived
over 0.407 ns at the slow corner (west 2.27 to 2.30 ns, partitions 1.89 to 1.96 ns); setup -0.568 ns on the flops
(-1.302 ns on a clock gate's enable, after a chain of 14 small buffers along the arm) and hold -0.025 ns fast.

The ECO (run from the worktree of commit e742570, after the antenna stage, as that flow ordered them): the clock
trim took the tap spread from 0.407 to 0.142 ns by 52 buffer steps (the H-tree's early branches sized down, the
partition branches' second buffer to a delay cell) and 11 balancing cell swaps; sizing and 1 delay cell gave
+0.056 ns setup and +0.034 ns hold before rerouting (the changed nets estimated). Its detailed routing ended at 252
markers. The timing stage of the final layout, extracted: setup -0.030 ns on the flops at the slow corner (-0.129
ns with the clock gates), hold +0.045 ns fast; tap spread 0.155 ns slow and 0.103 ns fast, insertion 4.456 ns,
skew over all sinks 0.972 ns at the slow corner, where a few registers behind one-register gate copies arrived
at 3.48 ns against a window from 3.83 ns.

Whole sign-off run on route 5 (``signoff run signoff/inishmore_ra.toml``, 13 minutes):

.. code-block:: text

   PASS  size, design, structure, placement, grid, crossings, equiv, macros, electrical, corners, bench,
         exceptions, constrained, sdc, rtl, power, gatesim, coverage, mutants, levels, goals   (21)
   FAIL  antenna      6 nets, among them clk_centre_clk at clk_htree_west_partitions/A (ratio 228.5, at most 200):
                      nets that the ECO routed again, and H-tree buffers that its clock trim made smaller
   FAIL  parasitics   rec_data[71] open (one antenna diode not reached)
   FAIL  clocks       every item passes (port-register skew 0.259 ns slow, clock slew 53 ps typical); fails only
                      on its stale pending row
   FAIL  routing      the open above and the router's markers: Metal1 2, Metal2 13, Metal4 15, Metal5 4 spacing,
                      Metal1 20 shorts and more
   FAIL  lvs          21 shorts and 1 open, the same markers
   OPEN  slack        setup -0.0347 ns (2 of 2,128 endpoints), u_elastic3/full_reg to a clock gate's enable; hold
                      +0.064 ns
   OPEN  ir           VDD 0.319% passes; VSS 3.848% at the vertical arm's south end (1834.0, 358.8)
   OPEN  drc          M1.b 2, M2.b 8, M4.b 14, M5.b 2, all at the router's markers; NBL.c, NBL.d and TM1.b are gone
   figures            cell area 115,620 um2, power 104.35 mW, wire 819,150 um

The own power checks on route 5: ``make check-ir`` VDD 0.060 + 0.319 = 0.379% (pass), VSS 0.055 + 3.848 = 3.903%
(fail, at most 3); ``make check-em`` passes on both levels (the top's worst: VSS Metal2 1.03 mA/um against 2.0 on
the strap that carries the vertical arm's VSS current into the centre, Metal1 0.274 mA/um against 1.0).

Diagnosis of the VSS drop: no VSS TopMetal1 strap falls inside the vertical arm (the pitch puts VDD at 1,834.7 um
and VSS at 1,796.9 and 1,872.5 um, over the partitions), so the vertical arm's VSS rails are fed only through the
Metal2 straps from the centre, 1.2 mm away. A TopMetal1 strap of each net inside the vertical arm, or vias from
the Metal2 straps up to the TopMetal2 straps that cross the arm, would feed them; neither is in this layout.

The flat check on route 5 (``make -f checks/checks.mk check-flat-timing`` from the worktree of its flow, both
levels' final netlists and extracted parasitics, three modes at the slow and fast corners), in excerpt:

.. code-block:: text

   FAIL func slow setup: WNS -0.171 ns, TNS -1.607 ns (reset synchronizer to u_ingress/push_data[21]_reg/RESET_B)
   PASS func slow hold: WNS 0.098 ns
   FAIL func fast hold: WNS -0.018 ns, TNS -0.070 ns
   PASS slow: insertion 4.581 ns at u_site3/u_alloc/g_queue[11].queue_entry[15]_reg/CLK, at most 5.1
   FAIL slow: skew over all sinks 1.098 ns (u_elastic3/entry[64]_reg/CLK to u_site3/...), at most 0.7
   FAIL slow: skew inside u_site0 .. u_site3 0.545 ns over 4301 sinks, at most 0.50
   PASS slow: tap spread 0.064 ns, at most 0.150
   PASS inishmore_ra: 459 hold cells, 7508 of 116514 um2 (6.44%), under 10%
   PASS ra_site: 1223 hold cells, 19926 of 547193 um2 (3.64%), under 10%
   FAIL every mode and corner: 1 driver partly annotated (the open net rec_data[71])

The partition's own register skew, 0.545 ns, passes the partition's sign-off (clocks) but not the plan's 0.50 ns
share of the flat budget; the layout of sign-off 3 and 4 had 0.465 ns. The earliest top register, 3.48 ns behind
a one-register gate copy, sets the flat skew; the ECO of the current flow gives such registers a delay cell.

The scan check on route 5's final netlists (``make -f checks/checks.mk check-scan``, the partition's final.v and
the top's, 38 minutes in Icarus) shifts every bit of the four flat chains:

.. code-block:: text

   Scan shift of build/ra_site/final.v build/inishmore_ra/final.v
   build/inishmore_ra/scan_chains.txt: chain 0 has 226 flops, counted 1 times
   build/inishmore_ra/scan_chains.txt: chain 1 has 225 flops, counted 1 times
   build/inishmore_ra/scan_chains.txt: chain 2 has 225 flops, counted 1 times
   build/inishmore_ra/scan_chains.txt: chain 3 has 225 flops, counted 1 times
   build/ra_site/scan_chains.txt: chain 0 has 1068 flops, counted 4 times
   build/ra_site/scan_chains.txt: chain 1 has 1067 flops, counted 4 times
   build/ra_site/scan_chains.txt: chain 2 has 1067 flops, counted 4 times
   build/ra_site/scan_chains.txt: chain 3 has 1067 flops, counted 4 times
   PASS chain 0: 4498 flops, measured 4498, 18032 bits out checked
   PASS chain 1: 4493 flops, measured 4493, 18037 bits out checked
   PASS chain 2: 4493 flops, measured 4493, 18037 bits out checked
   PASS chain 3: 4493 flops, measured 4493, 18037 bits out checked
   0 failed

``make -f checks/checks.mk check-floorplan-targets`` on route 5: the partition passes, the cross's channels (49.92
and 49.98 um) and its cells pass, and the top's own floorplan check fails 4 items, u_site1 and u_site3 outside the
core and in the middle corners, since that flow took the core from the rows (fixed for route 6).

The layout picture of route 5 is ``inishmore_ra_route_5.png``.

Route 6
-------

Changes against route 5 (flow of commit cb4433e and later):

- no antenna diode beside the partitions' inputs: each partition has a diode of its own at every input, joined to
  the pin inside it, and the top's wires to it start at a top driver; the diodes beside top cells that a partition
  drives stay (85 diodes instead of 448);
- Metal2 straps kept 1 um clear of the partitions' Metal2 pins (7 straps out);
- the core set to the array's outline (CI's floorplan check failed on the upper partitions, since the core had
  been taken from the rows, which end 0.84 um short of it);
- the ECO straight after detailed routing and the antenna stage after it; the clock trim may use edges up to 0.16
  ns at the slow corner and gives a delay cell to small gated nets whose registers all arrive early.

.. code-block:: text

   global route   overflow 1,116 (TopMetal1 the most); the arm's congested cells 102 against 329 in route 5;
                  slow setup +0.257 ns, fast hold +0.112 ns (global route parasitics)

A first detailed routing of these changes was cut short: the routing of the layout before the core fix, whose
make had been stopped, went on and wrote its database over the build, so that database and its markers were
thrown away and detailed routing started again (flow of commit cb4433e, 8 threads):

.. code-block:: text

   detailed route 17,424 5,119 4,745 958 588 524 458 281 281 281 61 21 1 markers after passes 0-12 (1 h 28 min)

against 18,950 ... 1,061 769 473 409 302 in route 5. One marker was left, a Metal1 short between VSS and
u_elastic1/net1233 at (1502.7, 1265.8).

The ECO on route 6, from its log and report:

.. code-block:: text

   before the ECO  slow setup -0.214 ns (flops), hold -0.104 ns; fast hold -0.090 ns (extracted)
   clock trim      tap spread 0.403 -> 0.133 ns (50 buffer steps), 5 balancing swaps, 4 delay cells for early
                   registers
   after sizing    slow setup +0.061 ns, fast hold +0.062 ns (the changed nets estimated); 43 cells added,
                   resized or moved, 72 nets to route again, 4 new nets with guides of their own
   ECO routing     749 140 123 markers after passes 0-2, then DRT-0206 (checkConnectivity) on u_ingress/net1372,
                   driven by u_ingress/place1372, and the stage stopped

The open net, u_ingress/net1372, had kept its old wire: the setup repair had swapped the inputs of the NOR gate that
it drives, so its pin moved though no cell did, and the ECO routed again only the nets of added, resized or moved
cells. The ECO now also routes again every net whose pins changed, on guides over its pins (commit 6fae30c, merged). Run
again on route 6, it passed the point where it had failed (864, 181, 161 and 97 markers after passes 0 to 3, and
no connectivity error) and was in pass 4, at 77 markers on one tile on a single thread, when the session ended.
So route 6 has no final layout and no sign-off run; it is not a result. Its flow is the current one.

Next steps
----------

- Finish route 6 from its detailed route (1 marker) through the ECO, the antenna stage and the whole sign-off.
- A VSS TopMetal1 strap inside the vertical arm (the pitch now puts only VDD there), or vias from the Metal2
  straps up to the TopMetal2 straps that cross the arm, for the VSS drop of 3.85%.
- Clock gate copies only for groups of several registers: one-register copies set the flat skew (1.098 ns); the
  ECO now gives them a delay cell, but fewer copies would need none.
- The partition's register skew (0.545 ns against the plan's 0.50 ns share), and the reset synchronizer's recovery
  to the ingress registers (-0.171 ns in the flat check).
