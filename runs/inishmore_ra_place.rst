Top placement
=============

``make inishmore_ra-report`` at commit 59ad11d placed the top on the abstract of the placed partition: four copies
in a 2x2 array (site 0 R0, site 1 MX, site 2 MY, site 3 R180) with a cross of 49.92 x 49.14 um and margins of 40.32
and 41.58 um, all on the row and site grid. The die is 3,570.24 x 2,438.10 um.

.. code-block:: text

   wns_ns 1.213
   tns_ns 0.000
   hold_wns_ns 0.240
   cells 3519
   cell_area_um2 78825

The top's 3,519 cells (907 of them scan flops) lie only in the cross. The timing here counts the partition's
ports through its placement-time Liberty view, so paths inside the partitions are not in these figures. The
picture is ``inishmore_ra_place.png``.
