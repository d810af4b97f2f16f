inishmore_ra route 14
=====================

Route 14 is the flow of commit a252728 at 8 threads, on the partition of "ra_site sign-off 7". Its placement holds
two stretches of the horizontal arm in global placement: the first 400 um of the west arm at 30%, as in route 13,
and the 240 um west of the partitions' pin openings at 35%. The grid is route 12's, with two via stacks on each
TopMetal1 strap across the arm. Its detailed routing ran beside the partition's sign-off run ("ra_site sign-off 8")
for its first 50 minutes.

Detailed routing finished, for the first time since route 8, in 67 minutes with one marker left.

.. code-block:: text

   place 28 s, stitch 2 s, cts 114 s, repair 33 s, grt 67 s, route 4,038 s
   repair       slow setup +0.071 ns, hold +0.108 ns; fast hold +0.049 ns; 118 port buffers
                top cell area 108,164 um2, hold cells 4,554 um2 (4.2%)
   global route overflow 611 (TopMetal1 309, Metal5 213, Metal4 55)
                slow setup +0.027 ns, fast hold +0.071 ns on the global routes
   rows filled after repair, 200 um steps of the west arm from 0 um: 33 31 65 53 58 59 55 41 65 %
   route_drc.rpt: Metal Spacing on TopMetal2 between VSS and net2449 at (1630.84, 1267.00), the arm's VSS
                  TopMetal2 strap
   check_antennas: 59 nets over the ratio

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - route 8
     - route 13
     - route 14
   * - 0
     - 18,490
     - 22,455
     - 14,866
   * - 1
     - 5,689
     - 8,518
     - 4,640
   * - 2
     - 4,829
     - 7,337
     - 4,049
   * - 3
     - 670
     - 2,923
     - 680
   * - 4
     - 295
     - 2,096
     - 388
   * - 5
     - 264
     - 1,899
     - 260
   * - 6
     - 210
     - 1,585
     - 219
   * - 7
     - 136
     - 1,441
     - 214
   * - 8
     - 118
     - stopped
     - 149
   * - 9
     - 115
     -
     - 103
   * - 10
     - 35
     -
     - 44
   * - 11
     - 5
     -
     - 1
   * - 12
     - 2
     -
     - 1

After pass 3 the 680 markers lay at 1,000 to 1,200 um (283) and 1,600 to 1,800 um (251), next to the two held
stretches, and none in them. After pass 8 all 149 were in the west arm.

The ECO stage then read the routed layout's extracted parasitics, and setup had fallen far below its global-route
estimate. A timing report on that extraction (scratch session) shows why: the enables of the elastic buffers' entry
clock gates reach gate copies at distant taps through long chains of wire buffers.

.. code-block:: text

   before the ECO   slow setup -1.095 ns (TNS -37.875 ns), hold +0.065 ns; fast hold 0.000 ns (extracted)
   worst            u_ingress/g_lane[0].record_valid_reg to u_elastic0/g_entry[3].u_clock_gate.u_cell/GATE,
                    -1.400 ns, 17 wire buffers (wire2249 to wire2233) after u_elastic0's load logic
                    u_elastic2 and u_elastic3 entry gates -1.34 and -1.26 ns; u_elastic0/rec_data[1] -1.10 ns
   clock trim       tap spread 0.355 -> 0.199 ns (39 tap buffer steps), 7 delay cells for early registers
   after sizing     slow setup -0.240 ns (TNS -0.725 ns), fast hold +0.031 ns (estimated on the changed nets)

The ECO may only size cells, since a new buffer would need a new path through the full arm, so setup stays open on
this layout. The ECO's routing of the 149 changed nets finished clean, and the stage took 29 minutes (route 8's: 79):

.. code-block:: text

   ECO routing      1,491 256 227 19 6 6 0 markers after passes 0-6
   after the ECO    slow setup -0.239 ns (TNS -0.898 ns), hold +0.129 ns; fast hold -0.006 ns (extracted)
 The held stretch west of the pin openings pushed part of ``u_elastic0`` away from the gate copies
that its enables drive.

Still open from this run: the hold cells grew from 2,956 to 4,554 um2, which moved slow setup at global route down
to +0.027 ns; the 59 antenna nets go to the antenna stage; the global route's overflow of 611 is not zero, so the
issue's rule of no overflow before detailed routing is not met, even though the router finished. The top's whole
back end, from the tree to GDS, has not run to the end on this layout. The antenna stage's first round (59 nets)
routed clean (1,438 205 197 33 3 3 0 markers after passes 0-6) and left 1 net over the ratio; its second round was
at 22 markers in pass 3 when the session ended, so finish, GDS, timing and sign-off of the top did not run then.

Antenna stage, finish and sign-off
----------------------------------

The antenna stage was run again on the same ECO database. Its first attempt stopped at its time-out of 3,600 s in
the second round's pass 5, with 22 markers, all within 3 um of (1615.5, 1246.5) in the horizontal arm; a 4-thread
timing session ran beside it. The stage then locked every placed cell while the diodes were legalised
(flow/antenna_top.tcl, commit d60fd70), and the second attempt finished in 3,286 s:

.. code-block:: text

   after detailed routing   59 nets over the antenna ratio
   round 1                  72 diodes, 0 other cells moved; 1,438 205 197 33 3 3 0 markers after passes 0-6;
                            1 net left (net2993 to u_ingress/push_data[121]_reg/D, Metal3 cumulative 203.89
                            against 200)
   round 2                  2 diodes, 0 other cells moved; 185 72 68 22 22 0 markers after passes 0-5
   after round 2            0 nets over the ratio, 0 markers

The marker counts of both attempts are the same pass by pass, so locking the cells did not change the router's
work; the first attempt ran out of time with one pass left. At 3,286 s against 3,600 the stage's time-out has
little room.

Stage times of the whole back end at 8 threads, from the tree to GDS: cts 114 s, repair 33 s, grt 67 s, route
4,038 s, ECO 1,728 s, antenna 3,286 s, finish 2 s, GDS 9 s, timing 21 s: 9,298 s (2 h 35 min), under the
3-hour target, with 0 router markers on the final layout. The global route's overflow of 611 stays against the rule
of none.

The flow's own timing on the final layout (flow/taps_top.tcl, kit cell views 0.1.4):

.. code-block:: text

   slow   setup -0.243 ns (TNS -0.938 ns), hold +0.141 ns
   typ    setup  0.000 ns, hold +0.030 ns
   fast   setup  0.000 ns, hold +0.011 ns
   taps   spread 0.327 ns slow, 0.291 ns typ, 0.231 ns fast (limit 0.150)
   slow   insertion 4.475 ns (limit 5.100), skew over all sinks 0.593 ns (limit 0.700)

Sign-off of the final layout (``signoff run signoff/inishmore_ra.toml --only lock,placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, run
"inishmore_ra route 14 sign-off", from the checkout with the lock compared; drc in a run of its own):

.. code-block:: text

   PASS  lock placement grid antenna parasitics electrical macros corners clocks exceptions sdc power
         constrained
   PASS  routing, ir, lvs: each failed only because its pending row had nothing left under it
   OPEN  slack: setup -0.117 ns at slow in func and mbist, 5 of 2,130 endpoints, 0.262 ns in all:
         result_ready to u_mbist/state[1], [0], [2], [3] (-0.117, -0.069, -0.038, -0.015 ns) and
         u_elastic2/full_reg to the u_elastic3/g_entry[1] clock gate (-0.024 ns); hold +0.025 ns
   ir    VDD 0.38% (4.61 mV), VSS 0.35% (4.17 mV), against the top's 1%
   power 104.59 mW; die 9,208,000 um2; top cell area 114,160 um2

The worst path runs from the result_ready port at the south edge, through the result stage's handshake logic, to
the BIST controller's state registers in the vertical arm's south half, through four placement buffers along the
arm (u_result at 378 to 968 um, u_mbist at 764 to 934 um from the south edge). The elastic buffers' gate enables,
the worst paths before the ECO, now pass by +0.079 ns or more except the one above.

runs/inishmore_ra_route_14.png is the whole die drawn from the merged GDS (the ``image`` stage, flow/image_gds.py):
the routing metals of the top and of the four partitions, over the SRAMs.
