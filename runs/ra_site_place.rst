Partition placement
===================

``make ra_site-report`` at commit 59ad11d took the partition through synthesis, floorplan, scan replacement,
power grid and timing-driven placement (8 threads, about 3 minutes in all). The core comes out at
1,717.92 x 1,145.34 um (aspect 1.500) from 52% utilization.

.. code-block:: text

   wns_ns 0.422
   tns_ns 0.000
   violating_endpoints 0
   hold_wns_ns -0.454
   cells 29347
   cell_area_um2 481337
   macro_area_um2 557983
   core_area_um2 1967602
   utilization_pct 52.8

   0.422  u_fail_list/out_entry0_..._Q_15/Q (scan_entry0[15]) -> u_alloc/g_queue[14].queue_entry[11]_..._Q/D
   0.519  u_count_col/result_line_..._Q_9/Q (column_result_line[9]) -> u_must_repair/columns_used_..._Q_4/D

The worst paths run from the fail list's output register into the allocator's decrement queue, and from the column
count's result register into the must-repair table. Both have 0.4 to 0.5 ns to spare, so no RTL change was needed.
Two earlier runs on uncommitted working copies of the RTL placed at -1.45 ns (``u_alloc/queue_read[0]`` to
``u_alloc/queue[13]`` through the must-repair lookup) and then at -0.319 ns. The allocator changed between them and
the commit, but those copies were not kept, so the runs can't be rebuilt and the change isn't recorded here.

Every hold miss (150 endpoints, worst -0.454 ns with an ideal clock) is SRAM input hold, such as the fail list's
``A_DIN``, which needs 0.79 ns. The clock tree stage repairs them.

Not run here: clock tree, routing, DRC and the whole sign-off. The picture is ``ra_site_place.png``: the count
macros and the fail list along the north edge, the level maps along the south edge, and the opening at the
northeast corner that holds the ports.
