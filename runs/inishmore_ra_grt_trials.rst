inishmore_ra global-route trials
================================

Route 9 (commit 4b56a55) began detailed routing with a global-route overflow of 1,240, 1,025 of it on TopMetal1,
and its detailed routing still had 606 markers after pass 8. These trials look for the cause at global route, from
the floorplan of commit fb660c3 and the partition views of "ra_site sign-off 5", at 4 threads. Each was judged on
the stage's own congestion report and on a congestion map, which `make inishmore_ra-congestion` draws from the
GUI's heat map of each layer (flow/congestion.tcl and flow/congestion_map.py route the database again with the
stage's settings, so their totals differ a little from the stage's).

Cause
-----

The map of route 9 (`inishmore_ra_route_9_congestion.png`) has two kinds of hot spot. TopMetal1 overflows along
the vertical arm (120 gcells south of the centre, 66 north), and Metal3 and Metal5 overflow along the horizontal
arm, mostly in its first 200 um at the fail pins and around x = 1,400 to 1,600 um, below and above the partitions'
top ports.

The vertical arm's TopMetal1 carried the partitions' neighbour links. Every link bit whose partition pin is on
Metal5 (the odd bits, 25 nets) was taken up to TopMetal1 for its run along the arm, and every bit on Metal3 went
down to Metal4. The arm has about 15 TopMetal1 tracks beside its two supply straps, against some 32 nets at the
centre. With the partition's link and scan pins all on Metal3 (trial a), the links run on Metal4, where the arm
has room, and TopMetal1 overflow fell from 1,025 to 340.

The horizontal arm carries the 131-bit fail stream from the west pins to the centre, on about 238 Metal3 and
Metal5 tracks. At x = 150 um, 230 nets cross it in trial a: the fail bits on their way from the pins to a hold cell
each (dlygate4sd3, 128 of them within 200 um of the pins), the port buffers and the ingress registers, which the
placer puts at the west end, and push data on its way back west to the elastic buffers of sites 0 and 1, which it
spreads from x = 260 to 1,500 um. The stream alone would use about 57% of the arm.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 10 10 10

   * - Trial
     - Metal1
     - Metal3
     - Metal5
     - TopMetal1
     - TopMetal2
     - Total
   * - route 9 (link pins on Metal3 and Metal5)
     - 8
     - 46
     - 157
     - 1,025
     - 4
     - 1,240
   * - a: link and scan pins on Metal3 only
     - 8
     - 46
     - 163
     - 340
     - 2
     - 616
   * - b: a, and a soft placement blockage over the west arm from x = 400 to 1,100 um
     - 5,114
     - 1,884
     - 903
     - 498
     - 45
     - 10,470
   * - c: a, and regions for global placement, ingress at the west end, elastic buffers beside their sites
     - 27
     - 168
     - 335
     - 155
     - 8
     - 743
   * - d: a, and the partition's TopMetal1 obstruction taken out of its abstract
     - 13
     - 86
     - 184
     - 346
     - 43
     - 717

Trial b crowded the rest of the arm. Trial c moved the ingress registers west and the elastic buffers east, so the
push data crossed the west arm in place of the fail bits, and the total rose. In trial d the global router used
TopMetal1 and TopMetal2 over the partitions but climbed to them at the west end, which then overflowed on every
layer. Three probes on the trial-a database went the wrong way too: a TopMetal1 capacity cut of 80% over the
vertical arm (the router put the nets there regardless, 1,657 on TopMetal1), the CUGR router (1,416), and signals
held to Metal5 (1,525). Trial a's layout is in `inishmore_ra_grt_trial_a_congestion.png`.

Trial a is taken (the partition's link and scan pins on Metal3, run "ra_site sign-off 6"). Its remaining overflow,
616, sits at the fail pins, under the partitions' top ports and along the vertical arm's TopMetal1, and is not
closed.

Antenna diodes at global route
------------------------------

On trial a's database, jumpers left 15 of 46 nets over the antenna ratio, and `repair_antennas` with diodes then
put 25 diodes beside them with no placement failure. The flow took this step up, but in route 10 the jumpers left
38 nets, and the repair's own legalisation failed on five ingress registers at the west end (DPL-0036). Legalised
without the cells' padding, and then again with it, its 93 diodes left a placement on which a fresh global route
overflowed by 7,558 (Metal1 4,094, Metal2 1,169, Metal3 1,061), against 674 without them. The incremental global
route of the stage had hidden this, and detailed routing began with 51,423 violations and had 22,346 after pass 1
(route 9: 21,007 and 7,184), with 1,238 shorts on TopMetal2 alone. That route was stopped and the step taken out,
so antenna nets are again left to the antenna stage after the ECO.
