inishmore_ra placement trials: the ingress and elastic buffers by the data flow
===============================================================================

Route 11's detailed routing stalled with its markers along the whole west arm. A diagnostic detailed route of its
global-route database (7 threads, passes 0 and 1, markers written after each pass) put 5,019 of the 7,753 markers
after pass 1 in the west arm, spread from the die's edge to the centre, mostly shorts on Metal3 and Metal5:

.. code-block:: text

   markers after pass 1 by area   west 5,019  east 1,153  south 713  north 582  centre 284  partition 2
   west arm by layer              Metal5 1,880  Metal3 1,326  Metal2 1,051  Metal4 562  Metal1 173
   west arm by x (200 um steps)   735 944 439 269 423 666 440 828 264 726 (0 to 2,000 um)

To see what the arm must carry, ``flow/arm_cut.tcl`` counts the signal nets whose pins lie on both sides of each
200 um step of the horizontal arm. On route 11's placement 193 to 213 nets cross every step of the west arm. The
elastic buffers sit where global placement spread them: ``u_elastic0`` and most of ``u_ingress`` in the first
800 um of the west arm, ``u_elastic1`` in its middle, so push data and record data run along the arm beside the
fail stream. Only the 131 fail bits and a few control nets would have to cross the west arm if the ingress and
the four buffers stood by the centre, where the partitions' pins are.

Placement regions (``odb::dbRegion_create`` with an inclusive box per unit, removed after global placement) were
tried on a worktree, at 4 threads, on route 11's floorplan and grid and the partition of "ra_site sign-off 6".
None was taken.

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Nets across the west arm
     - Result
   * - route 11
     - none
     - 140 to 220
     - global route 475, detailed routing stalled
   * - e
     - ingress and buffers 0, 1 at 700 to 1,812 um; buffers 2, 3 at 1,861 to 2,700 um
     - 130 to 134 west of 600 um, 484 at 700 um
     - rows at 62 to 88% in the regions; global route 6,082 (Metal1 2,727); slow setup -0.313 ns at global route
   * - f
     - ingress and all buffers in one region, 700 to 2,900 um and the vertical arm's centre
     - 139 to 156 west of 600 um, 217 to 255 from 700 to 1,500 um
     - the units interleaved over the region; not routed
   * - g
     - ingress, then buffers 0 and 1, then 2 and 3, in order along the arm
     - not placed
     - RSZ-2008 in the timing-driven placer's buffering of ``reset_n``; with that net held, DPL-0036
   * - h
     - each unit its own box, buffers 0 and 1 in the vertical arm's south and north halves
     - 131 to 212 (``u_mbist`` moved into the west arm)
     - global route 9,666 (Metal2 4,584); slow setup -0.458 ns after repair, ``result_ready`` to ``u_mbist``
   * - j
     - as h, with buffer 0 next to the centre in the west arm and ``u_mbist`` south
     - 132 west of 900 um, 274 at 1,700 um
     - not routed
   * - k
     - as h, with ``u_mbist`` in the vertical arm's south half
     - 132 to 175, 273 at 1,700 um
     - DPL-0036 in the repair stage's legalisation

The regions do what they are meant to do west of the ingress, where the count falls to the 131 fail bits. But the
buffers hold 48,000 um2 of cells, and near the centre the cross has no room for them at a density that routes:
in the horizontal arm they pack to 60 to 90%, in the vertical arm they crowd its Metal2, and wherever they go
``u_mbist`` and ``u_result`` are pushed away from the ports and units they serve. The count next to the centre
then rises to about 270.

The cause that was fixed instead lies in the power grid (route 12): each short TopMetal1 strap across the
horizontal arm, one every 37.8 um, stacked down to all six rails of its net, and each stack's pads close three
tracks on every layer from Metal2 to Metal5. A straight run along the arm so had 83 of 119 tracks on Metal3 and on
Metal5, less than the nets that must cross.
