inishmore_ra route 13, and route 8's detailed routing replayed
==============================================================

Route 13 is route 12 with the first 400 um of the west arm held to 30% in global placement (commit 9742891), on the
partition of "ra_site sign-off 7". Its stages to global route took 6 minutes: repair left slow setup +0.365 ns and
fast hold +0.085 ns on the global routes, 2,956 um2 of hold cells (2.8%), and global routing overflowed by 1,657
(TopMetal1 631, Metal5 565, Metal3 214).

The west end came clean: 33 and 10 markers in its two 200 um steps after pass 1, none after pass 3. But the cells
moved east, where the arm was already full, and the router's markers went with them.

.. list-table:: Router markers after each pass (8 threads; route 8 at 7)
   :header-rows: 1

   * - Pass
     - route 8
     - route 12
     - route 13
   * - 0
     - 18,490
     - 17,647
     - 22,455
   * - 1
     - 5,689
     - 6,227
     - 8,518
   * - 2
     - 4,829
     - 5,625
     - 7,337
   * - 3
     - 670
     - 1,992
     - 2,923
   * - 4
     - 295
     - stopped
     - 2,096
   * - 5
     - 264
     -
     - 1,899
   * - 6
     - 210
     -
     - 1,585
   * - 7
     - 136
     -
     - 1,441

.. code-block:: text

   rows filled after repair, 200 um steps of the west arm from 0 um
     route 8    64 70 62 53 58 54 51 72 59 %
     route 12   67 70 61 57 57 54 47 71 61 %
     route 13   37 31 63 59 59 59 51 76 63 %
   markers by 200 um step, route 8 after pass 3     0 0 5 8 22 152 25 391 7
   markers by 200 um step, route 13 after pass 7    0 0 0 3 145 110 3 1,145 3

Route 13 was stopped after pass 7. Its remaining markers sit in the step from 1,400 to 1,600 um, the 240 um west of
the partitions' pin openings, where the elastic buffers of sites 0 and 1 stand and the rows are 76% full.

To learn why route 8 routed and its successors don't, route 8's own global-route database was routed again with
the same tool, 7 threads and its guides (a scratch run, passes 0 to 3). It repeated route 8 exactly, 18,490, 5,689,
4,829 and 670 markers, so the tool has not changed. Its markers after pass 3 lay in the same step at 1,400 um
(391) and around 1,000 um (152), and none in the first 400 um. Route 8's placement matches routes 11 and 12 in
density and in the nets across the arm (189 to 240 a step). What differs at the west end is its padding: route 8
had 45 hold cells and 38 port buffers between 100 and 300 um, route 12 had 96 and 57. Route 8's 139 diodes beside
the input ports' gates stood there too.

Route 14 holds both stretches, the west end at 30% and the step west of the pin openings at 35% (commit a252728).
