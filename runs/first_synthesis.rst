First synthesis and the spare count
===================================

The partition was synthesized with Yosys (read_slang, units kept as modules, ABC mapped to the slow corner) at
commit 59ad11d, once for each of three values of ``SPARES``. The top was synthesized with the partition as a black
box.

.. list-table::
   :header-rows: 1

   * - Level
     - ``SPARES``
     - Cells
     - Cell area (um2)
     - Flops
   * - ra_site
     - 12
     - 22,889
     - 368,000
     -
   * - ra_site
     - 14
     - 23,524
     - 380,000
     -
   * - ra_site
     - 16
     - 23,877
     - 387,394
     - 4,085 and 66 clock gates
   * - inishmore_ra
     - 16
     - 3,287
     - 64,030
     -

The count barely follows ``SPARES``. Most of the partition is fixed in size by the region: the two level maps with
their 512 summary flops and finders (about 98,000 um2 each), the allocator (55,000 um2) and the must-repair table
with its 32 ten-bit comparators (48,000 um2). Twelve spares comes nearest the estimate of 17,000 cells, but only
by 988 cells, and it is still 35% over. We keep ``SPARES`` at 16, since the region is specified with 16 spare rows
and 16 spare columns and the workload goal is a full 512-entry list, which only 16 spares can hold. The estimates
are missed at both levels: the partition by 40% (23,877 against 17,000) and the top is well under its 12,000
(3,287). Nothing was padded or cut.

The partition's placed cell area (481,337 um2) is also above the plan's 300,000 um2, so the outline that 52%
utilization gives is 1,718 x 1,145 um rather than 1,575 x 1,050 um, and the top die grows to 3,570 x 2,438 um.
