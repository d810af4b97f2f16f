inishmore_ra route 12
=====================

Route 11 stalled in detailed routing with its markers along the whole west arm. A detailed route of its
global-route database with markers after every pass showed where (record "inishmore_ra placement trials"), and
the count of nets across the arm (``flow/arm_cut.tcl``) showed that 193 to 213 of them cross every 200 um of it.
Placement regions that would have taken the ingress and the elastic buffers to the centre found no room there.

The tracks were the other side of the sum. Every short TopMetal1 strap across the horizontal arm, one every
37.8 um with VDD and VSS in turn, was stacked down to all six rails of its net, and each stack's pads close three
tracks on every layer from Metal2 to Metal5. Only 83 of the 119 Metal3 tracks, and as many on Metal5, ran clear
along the arm. Each strap now keeps two stacks, on the rail below its TopVia2 and on the farthest rail, and the
Metal2 straps join the rails between (commit 4546225, 92 straps, 2,208 vias and pads removed). That leaves 107
tracks a layer.

One stack a strap was tried first. An estimate of static drop on the placement (OpenROAD's analyze_power_grid,
typical corner, default activity, sources on the top straps) read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - every stack (route 11)
     - 1.11 mV
     - 1.06 mV
   * - one stack a strap
     - 7.52 mV
     - 5.32 mV
   * - two stacks a strap (route 12)
     - 3.11 mV
     - 2.94 mV

The worst cells with one stack sat in the upper rows of the east arm, 38 um of Metal2 strap from their stack.
These are estimates, not the sign-off's figure, which the first complete layout will give.

Route 12 ran the flow of commit 0dd1bac on the partition of commit b978677 (its post-route ECO), at 8 threads,
beside the partition's sign-off run. Global routing overflowed by 1,073 (Metal5 277, Metal3 264, TopMetal1 240).

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - route 8
     - route 11
     - route 12
   * - 0
     - 18,490
     - 20,421
     - 17,647
   * - 1
     - 5,689
     - 7,753
     - 6,227
   * - 2
     - 4,829
     - 6,662
     - 5,625
   * - 3
     - 670
     - 2,038
     - 1,992

After pass 3 the arm was nearly clean from 400 um onwards, but 1,441 of the 1,992 markers lay in the first 400 um
of the west arm (489 and 952 in its two 200 um steps), shorts on Metal2 to Metal5 among the fail bits, the push
data and the ingress nets:

.. code-block:: text

   markers after pass 3 by area    west 1,777  centre 87  north 47  partition 38  east 35  south 8
   west arm by x (200 um steps)    489 952 6 0 6 61 9 235 19 118 (0 to 2,000 um)

That stretch holds the fail pins, the port buffers, the fail inputs' hold cells, most of the ingress registers and
part of ``u_elastic0``, which filled its rows to 59, 76, 77 and 57% in 100 um steps after repair, against the
placer's 45% target. Route 12 was stopped after pass 3, and the top's placement now keeps that stretch to 30% in
global placement (commit 9742891, route 13). In a trial on the same databases the stretch came out at 18, 51, 29
and 23% after repair, and its global routing overflowed by 1,657 (TopMetal1 631, Metal5 565), which
detailed routing has to judge.
