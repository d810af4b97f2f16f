inishmore_ra route 11
=====================

The top's flow of commit b69e988 at 8 threads, on the partition of "ra_site sign-off 6": route 10 with a diode
beside an input port's gate only where the gate stands more than 400 um from its pin (24 of 139). The stages up to
global route were those of route 10 and were kept; global routing ran again (2 minutes, overflow 475 in its first
route, 718 in a fresh route of its database). Detailed routing began at 00:16 and failed on its 90-minute time-out
in pass 9, the stage doing what the time-out is for, so route 11 has no routed database.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - route 8
     - route 9
     - route 10
     - route 11
   * - 0
     - 18,490
     - 21,007
     - 37,522
     - 20,421
   * - 1
     - 5,689
     - 7,184
     - 14,145
     - 7,753
   * - 2
     - 4,829
     - 5,723
     - 12,074
     - 6,662
   * - 3
     - 670
     - 1,527
     - 8,013
     - 2,038
   * - 4
     - 295
     - 956
     - stopped
     - 1,453
   * - 5
     - 264
     - 873
     -
     - 1,303
   * - 6
     - 210
     - 696
     -
     - 1,076
   * - 7
     - 136
     - 643
     -
     - 988
   * - 8
     - 118
     - 606
     -
     - 949

With the diodes away from the fail pins, the router is back on route 9's course and no longer spills onto the top
metals (TopMetal1 and TopMetal2 together 7 markers after pass 7, against 928 after route 10's pass 3), but it is
still far behind route 8, whose grid had its Metal2 straps at 40.32 um instead of 37.8 um and no diodes on the
clock's tree cells. After pass 7 the 988 markers were shorts on Metal2 to Metal5 (189, 142, 197 and 295) and
spacing markers (58, 12, 62 and 26). Passes 6 and 7 took 13 and 9 minutes. So the top's detailed routing, and with
it the ECO, the antenna stage, the GDS and the sign-off of the top, remain open.
