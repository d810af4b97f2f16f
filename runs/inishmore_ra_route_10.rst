inishmore_ra route 10
=====================

The top's flow of commit 9b82b60 (detailed routing of commit bf577f8) at 8 threads, on the partition of
"ra_site sign-off 6", whose link and scan pins are on Metal3. It was meant to be the first full run with the global
route's overflow brought down at its cause. It was stopped in detailed routing after pass 3, since it was far
behind route 9 and would have passed its 90-minute time-out before it converged.

Global route
------------

The stages up to global route took 5 minutes. Global routing reported 475 of overflow (TopMetal1 225, Metal5 128,
Metal3 63, Metal4 45), against 1,240 in route 9, and slack of +0.404 ns slow and +0.088 ns of hold at the fast
corner on the global routes.

Its first try also put antenna diodes on the nets that the jumpers left over the ratio. That step failed
legalisation, and once it legalised it left a placement on which a fresh global route overflowed by 7,558 (record
"inishmore_ra global-route trials"), so it was taken out again.

Detailed routing
----------------

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - route 9 (7 threads)
     - route 10
     - route 10 placement, Metal3 and Metal5 pins
   * - 0
     - 21,007
     - 37,522
     - 35,438
   * - 1
     - 7,184
     - 14,145
     - 12,682
   * - 2
     - 5,723
     - 12,074
     - stopped
   * - 3
     - 1,527
     - 8,013
     -

After pass 3, route 10 had 1,602 shorts and 451 spacing markers on Metal4, 438 and 99 on TopMetal1 and 261 and 130
on TopMetal2, where route 9 had 290 and 140, 0 and 4, and 0 and 4. Its detailed route used 30,160 um of TopMetal2
after pass 0, against 13,090 um in route 9, although the global routes' guides held about as much TopMetal2 in
both (15,451 and 14,378 um).

The third column is a trial on route 10's placement with the partition's abstract of sign-off 5, whose pins
alternate Metal3 and Metal5 at the same places. Its global route overflowed by 1,214 (TopMetal1 1,013), and its
detailed routing was as far behind route 9 as route 10's. So the Metal3 pins take the links off TopMetal1 in global
routing but are not what slows detailed routing. Route 9's own global route, routed in detail again at 8 threads,
gave 21,007 violations after pass 0 exactly as at 7 threads, so the thread count is not it either. Between route 9
and route 10 only the partition's views changed: rebuilt with the new pins, their timing moved the top's clock
balancing and so its repairs.

Cause
-----

The congestion map of route 10's global-route database (`inishmore_ra_route_10_congestion.png`, drawn by routing
it afresh) shows what the stage's incremental routing had hidden. A fresh global route of it overflows by 4,517,
Metal1 1,952, Metal3 913 and Metal5 662, nearly all in the first 550 um of the west arm, where the router had to
take wires over the partitions' obstructions. Trial a's database, routed the same way, overflowed by 674 and route
9's by 1,458. Route 10 holds 206 hold delay cells in the first 400 um of the arm against 149 in trial a, on the fail
inputs and on the push data of the ingress registers that stand there, since the partition's new timing views moved
the top's clock balancing.

Each gate that an input port drives has had a diode beside it since route 8, and the fail inputs' gates are those
hold cells at the pins. Taken out of route 10's database, the 140 diodes on input-port nets bring a fresh global
route from 4,517 down to 832, and all 306 diodes to 890. The same flow without the input-port diodes (worktree run,
6 threads) began detailed routing with 20,399 violations after pass 0, against 37,522 with them and 21,007 in
route 9. The flow now puts a diode only beside an input port's gate that stands more than 400 um from its pin: 24
of 139 in route 10's placement, with which a fresh global route of the stage's database overflows by 718 (commit
b69e988). Route 11 runs this flow.

The fail inputs' hold padding itself stays at the pins. It follows the long clock insertion of the port registers
(5% derating on about 4.4 ns against an ideal input reference), and taking it off the arm's first 400 um is still
the larger step.
