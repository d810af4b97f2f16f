Runs
====

One row per run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with the functional SDC, 5%
derates and 0.25 ns of setup uncertainty. Hold before the clock tree is with ideal clocks and shows only the SRAM
input hold that the tree stage repairs. Areas are standard cells (placed cells include the placer's buffers).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 8 10 8 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2), cells
   * - first synthesis, ``SPARES`` 12, 14, 16
     - 59ad11d
     - synthesis
     -
     -
     -
     -
     -
     - 22,889, 23,524 and 23,877 cells at 12, 14 and 16
   * - ra_site place
     - 59ad11d
     - detailed placement
     - +0.422
     - 0
     - -0.454 (ideal clock)
     - not run
     - not run
     - 481,337, 29,347 cells, utilization 52.8%
   * - inishmore_ra place
     - 59ad11d
     - detailed placement
     - +1.213
     - 0
     - +0.240 (ideal clock)
     - not run
     - not run
     - 78,825, 3,519 cells in the cross

Records: ``first_synthesis.rst``, ``ra_site_place.rst``, ``inishmore_ra_place.rst``.
