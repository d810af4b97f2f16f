inishmore_ra route 8, and the end of route 7
=============================================

Route 7's antenna stage was started again from its ECO database (commit 68d919e, which only adds a marker report
after every routing pass). Its router again sat in pass 4, its first pass over guide tiles, on one tile on one
thread, and was stopped after 2 h 28 min there. Route 7 so has no final layout. Its slow setup after the ECO,
-0.053 ns, was read on the ECO database: two endpoints of ``u_elastic0`` and a clock gate's enable in ``u_elastic3``,
all behind ``u_elastic3/full_reg``, whose path crosses from the east arm to the ingress logic at the centre and back.

Route 8
-------

Route 8 is the flow of commit d18cb40 with two changes against route 7:

- a diode beside each gate that an input port drives, placed after the repairs on the global routes, so that it
  stays on the port's own net (139 diodes). Of route 7's 92 nets over the antenna ratio after its ECO, 61 were
  input-port nets, whose gates (port, hold and wire buffers) the repairs had left up to 700 um along the west arm;
- the ECO's sizing aims at +0.2 ns instead of +0.05 ns, since route 7 lost 0.156 ns between the sizing's estimate
  and its extraction after routing.

It ran on 7 threads beside the end of route 7. The stages up to the clock tree are route 7's, since neither change
reaches them.

.. code-block:: text

   global route   overflow 1,073; slow setup +0.257 ns, hold +0.193 ns; fast hold +0.062 ns
   detailed route 18,490 5,689 4,829 670 295 264 210 136 118 115 35 5 2 markers after passes 0-12 (55 min;
                  route 7: 2 h 21 min), the last 2 a Metal1 short at clkload1/Y
   before the ECO slow setup -0.356 ns (TNS -11.0), hold -0.133 ns; fast hold -0.110 ns (extracted)
   clock trim     tap spread 0.475 -> 0.191 ns (54 buffer steps), 10 balancing swaps, no delay cell
   after sizing   slow setup +0.071 ns, fast hold +0.064 ns (the changed nets estimated)
   ECO routing    1,369 278 194 22 17 17 0 markers after passes 0-6 (1 h 19 min: passes 4 and 5, over guide
                  tiles, took 34 and 25 minutes and removed nothing, pass 6 over stubborn tiles 16)
   after the ECO  slow setup +0.022 ns on flops and outputs, TNS -0.009 ns from the u_elastic3 clock gate's
                  enable (-0.009 ns); slow hold +0.206 ns; fast hold +0.057 ns (extracted)
   antenna        33 nets over the ratio after the ECO (route 7: 92); round 1: 52 diodes and 2 jumpers

The antenna stage's router went the way of route 7's: 63 markers after its pass 4, then pass 5 over guide tiles
on one thread for 1 h 29 min, which removed none of them, and pass 6 over stubborn tiles until the session's end.
The markers before pass 5 gathered on the clock's centre net (``clk_centre_clk``, 9) and a few long data nets. So
the full flow has no final layout for route 8 either.

The tap spread stayed at 0.191 ns after the trim. The latest taps are the west arm's, already at the largest buffer,
and the next size of the early south taps (buf_2 to a delay cell) overshoots the latest tap, so the trim had no step
left.

Route 8 with the antenna stage cut short
----------------------------------------

To have every check's figure from one complete layout, the same ECO database went through the antenna stage with
its routing held to 5 passes (``make inishmore_ra-final ANTENNA_ROUTE_END_ITERATION=4``, commit e5043d8, which adds
that setting). Round 1 left 63 router markers and 4 antenna nets, round 2 (5 diodes) 134 markers and no antenna
net. So this layout carries unfinished routing near the lower partitions' pins at the arm's centre, where the
clock's centre net shares the markers, and its timing is that of unfinished wires. The timing stage read slow
setup -0.163 ns (TNS -0.835 ns) and fast hold -0.117 ns, against +0.022 and +0.057 ns on the ECO database.

``signoff run signoff/inishmore_ra.toml`` on it (from a worktree, so the lock was not compared):

.. code-block:: text

   SIGNOFF FAIL inishmore_ra (not signed off): 22 passed; failed: antenna, parasitics; open: routing, ir, drc,
   lvs, slack, record; not applicable: lock, frozen, rebuilt, faults
   figures: cell_area_um2=1.1174e+05 wire_length_um=7.9155e+05 power_mw=104.07 setup_slack_ns=-0.031528
            hold_slack_ns=-0.11796 timed_endpoints=9200
   fail setup/func/slow_1p08V_125C: -0.031528 ns, u_elastic3/full_reg/Q to u_elastic0/rec_data[19]_reg/D; 1 of 2125
   fail hold/func/fast_1p32V_m40C: -0.11795 ns, u_result/skid_head[2]_reg/Q to u_mbist/report_word0[10]_reg/SCD;
        21 of 2123 endpoints
   fail shorts: 35 shorts                                      (routing; LVS 8 shorts)
   fail rule/M1.b 1, M2.b 1, M4.b 3, M5.b 1                    (drc)
   fail drop/VSS: 3.3161 % (at most 1), 39.8 mV at clk_htree_south (1834.04, 358.797)

Antenna and parasitics failed only on their stale pending rows (route 5's): both checks now pass. The hold miss is
a scan path with no cell between two registers, launched at 1.60 ns and captured behind the mbist report gate at
2.03 ns (fast corner).

The VSS drop
------------

The arm's TopMetal1 pair was meant to cure route 5's VSS drop, but VSS fell only from 3.85% to 3.32%, while VDD
stayed at 0.22%. A count of the grid's vias showed why. The VDD strap has a via stack to each of the 321 rails it
crosses, and the VSS strap has none, since a VSS Metal2 strap (pitch 40.32 um) lies right under it, and pdngen
draws no stack through a Metal2 strap. The same held for 10 VSS TopMetal1 straps across the horizontal arm. A
scratch grid with a Metal2 pitch of 40.0 um gave both straps their 321 stacks. The grid (commit d94f3e7) now keeps
the Metal2 straps at half the TopMetal1 pitch, 12.2 um on from each VSS strap, which keeps each at least 5 um from
both straps of the pair, and it refuses a grid in which any TopMetal1 strap has stacks on fewer than half the rails
it crosses. The check was seen to fail once on a bad input (``PDN_M2_SHIFT=0``, Metal2 straps under the VSS straps):
it listed the 10 horizontal-arm straps and the arm strap with "0 via stacks on 6 rails" and "0 via stacks on 321
rails" and stopped the stage. Route 9 carries this grid. Its drop is not measured yet.

Own checks on the cut-short layout
----------------------------------

``make -f checks/checks.mk check-flat-timing`` (three modes, slow and fast, both levels' final netlists and
extracted parasitics), in excerpt:

.. code-block:: text

   FAIL func slow setup: WNS -0.163 ns, TNS -1.412 ns (u_reset_sync.stages[1]_reg/Q to u_mbist/address[3]_reg/RESET_B)
   FAIL func fast hold: WNS -0.117 ns, TNS -1.289 ns (u_result/skid_head[2]_reg/Q to u_mbist/report_word0[10]_reg/SCD)
   PASS slow: insertion 4.892 ns at u_site2/u_alloc/g_queue[11].queue_entry[15]_reg/CLK, at most 5.1
   FAIL slow: skew over all sinks 0.836 ns, at most 0.7
   FAIL slow: skew inside u_site0 .. u_site3 0.545 ns over 4301 sinks, at most 0.50
   FAIL slow: tap spread 0.276 ns, at most 0.150         (fast: 0.144 ns, passes)
   PASS inishmore_ra: 445 hold cells, 7239 of 112618 um2 (6.43%), under 10%
   PASS ra_site: 1223 hold cells, 19926 of 547193 um2 (3.64%), under 10%
   mbist: the same setup and hold misses; shift: slow passes, fast hold -0.117 ns

The flat check's tap spread is that of the four partitions' clock pins, each timed at the first cell behind it:
2.287 and 2.261 ns for u_site0 and u_site1, 2.538 and 2.518 ns for u_site2 and u_site3. After the ECO's trim the
same pins read 2.357, 2.350, 2.439 and 2.412 ns at the pins themselves, a spread of 0.089 ns, so the east pair
moved 0.1 ns later in the antenna stage's unfinished routing, where the clock's centre net holds markers. The skew
inside each partition counts its SRAMs' clock pins, which the partition's tree sets ahead of the registers on
purpose (``CTS_MACRO_LEAD``); how much of the 0.545 ns that lead makes up was not read.

``check-scan`` (both levels' final netlists in Icarus, 57 minutes beside the other runs) shifted every bit of the
four flat chains: chains 0 to 3 with 4,498, 4,493, 4,493 and 4,493 flops all pass, 18,032 to 18,037 bits out
checked each.

``check-ir``: VDD 0.060 + 0.218 = 0.278% passes, VSS 0.055 + 3.316 = 3.371% fails against 3%. ``check-em``: both
grids pass (VSS Metal2 0.889 mA/um against 2.0). ``check-floorplan-targets``: every item passes, route 5's four
failing items on the upper partitions included. ``check-xprop``: no unknown control output after reset.

The layout picture of this layout is ``inishmore_ra_route_8.png``.

Route 9
-------

Route 9 (commit 4b56a55) carries the new grid and two more changes against route 8:

- a diode beside each trunk, H-tree and balancing cell at global route (79 diodes). The ECO shrinks these cells,
  and with them the gate area under their long nets: after route 8's ECO, ``clk_centre_clk`` and three of the
  ``east01`` tap nets broke the antenna ratio, and the markers of the antenna stage's routing gathered on the centre
  net. The tap and trim scripts pass over the diodes on the tree's nets;
- ``sg13g2_buf_1`` between ``buf_2`` and the delay cells in the trim's sizes, for the early south tap that stopped
  route 8's trim.

Its global route gave overflow 1,240 (TopMetal1 1,025 of it, route 8: 876), slow setup +0.254 ns and fast hold
+0.044 ns. Its detailed routing converged more slowly than route 8's: 21,007 7,184 5,723 1,527 956 873 696 643
markers after passes 0 to 7 (route 8: 136 after pass 7), and it was still running when this was written. Route 9
places differently from route 8, since the new Metal2 straps and the 79 diodes change what the placer and the
global router see, so which change costs the markers is not known yet.

Open
----

- No top layout has been routed to the end this session: route 7's and route 8's antenna stages both sat in one
  single-threaded guide-tile pass, and the cut-short layout above has 134 router markers (35 shorts, 6 deck
  spacing markers).
- Slow setup -0.032 ns (sign-off) on the u_elastic3 paths; the flat check's recovery miss on the reset tree and the
  fast hold miss on the scan path are read on unfinished wires and need a finished layout to judge.
- Tap spread after the ECO trim (0.191 ns at the slow corner) and skew over all sinks (0.836 ns).
- The partitions' own register skew, 0.545 ns against the plan's 0.50 ns share.
- The VSS drop, whose cause is fixed in route 9's grid but not yet measured.
