ra_site clock trim trial
========================

The partition's clock skew over all its sinks, SRAM clock pins included, was 0.545 ns at the slow corner in run
"ra_site sign-off 5", against its 0.50 ns share of the specification's 0.7 ns. The partition alone, timed on its
own extracted parasitics, gives the same figure, so the cause lies in its own tree.

Cause
-----

The registers' arrivals run from 2.067 to 2.613 ns (1% and 99% at 2.197 and 2.603 ns), and the SRAM clock pins
lead at 2.081 to 2.105 ns. The late tail is 171 registers behind clock gates: the allocator's queue gates, whose
latest register (``u_alloc/g_queue[11].queue_entry[15]_reg``) is 0.25 ns behind the median, and the must-repair
gates. The tree builder put two delay buffers ahead of each of these gates to balance them against the ungated
registers, and the gated branch (gate, a buf_16 root and a buf_8 leaf, 0.45 ns) then came out later than it
estimated. The earliest register, ``u_level_col/summary[317]_reg`` at 2.062 ns, sits one buffer level higher in
its gated tree than its neighbours.

Trial
-----

After the tree, each clock gate whose latest register stood more than a margin behind the registers' median (on
placement estimates) was hung higher up the tree by its excess, with the same search that places the SRAM clock
pins (a tree net within 400 um and below the fanout limit of 8), and the delay buffers left idle were removed. On
placement estimates, 57 of 60 late gates moved and the skew went from 0.659 to 0.555 ns. The routed partition, with
its link pins on Metal3, came out worse:

.. list-table::
   :header-rows: 1

   * - Slow corner, extracted
     - ra_site sign-off 5
     - trial
   * - registers, earliest to latest (ns)
     - 2.067 to 2.613
     - 2.062 to 2.659
   * - SRAM clock pins (ns)
     - 2.081 to 2.105
     - 2.051 to 2.110
   * - skew over all sinks (ns)
     - 0.545
     - 0.608
   * - flow's setup WNS (ns, latches borrowing)
     - -0.183
     - -0.211

The queue gates 9 to 11 found no tree net early enough within the search, so their registers stayed the latest,
while the median of the rest moved 0.05 ns later. The placement estimate, at about 0.1 ns a millimetre of clock
wire, does not predict the routed branch well enough to trim by 0.1 ns. The trial was taken out again (commit of
"Partition: the gated-branch trim taken out again"), and the partition's skew share stays open at 0.545 ns.
A trim on the extracted layout, as the top's clock ECO does, is the next step.
