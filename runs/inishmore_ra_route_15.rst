inishmore_ra route 15
=====================

Route 14's sign-off left two setup misses at the slow corner, both caused by the logic's structure rather than by
sizing. Route 15 builds both levels again from the checkout on a new machine, with two changes to the top's RTL
that remove those paths, and the antenna stage's time-out raised to that of the other routing stages.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path in route 14's sign-off
     - Cause
     - Change
   * - ``result_ready`` to ``u_mbist/state[1]``, -0.117 ns
     - the port's 3.9 ns input delay ran through the result unit's load logic and ``report_taken`` to the BIST
       controller, 800 um up the vertical arm
     - ``report_taken`` comes from a register in the result unit, one cycle later
   * - ``u_elastic2/full_reg`` to the ``u_elastic3/g_entry[1]`` clock gate, -0.024 ns
     - a buffer's full flag went through the ingress at the centre to another arm's entry clock gates
     - the ingress's move reads no full flag, since ``fail_ready``'s credit already guarantees room; the flags
       are removed

Neither change may alter a port. Both were checked as follows.

- The 12 bench runs were simulated with Verilator 5.046 on the RTL before and after the change, with a trace of
  ``rst_n``, ``fail_valid``, ``fail_ready``, ``result_valid``, ``result_ready``, ``result_data`` and ``scan_out``
  at every clock edge. The traces are identical in all 12 runs (12,437 to 219,721 edges each). The trace module was
  a scratch file and is not committed.
- With the credit limit raised from 3 to 4, the elastic buffers' ``no_overflow`` assertion fires in the runs
  random (seed 1) and backpressure (seed 2), so the assertion that now carries the ingress's room guarantee is
  seen to fail on a bad design.
- The changes were reviewed against the requirements and the plan by working cases through the old and new logic
  cycle by cycle, and by a randomised side-by-side simulation of the old and new ingress, buffers, BIST controller
  and result unit with free site inputs: 60 seeds of 500,000 cycles, 1.46 million beats, 74,063 BIST starts and
  73,260 reports, with no output mismatch. No fault was found. The full top with real sites was covered only by the
  bench runs above. Design review rows 20 and 21 keep the result.
- Sign-off groups lock, design, bench, coverage and mutants pass on the new RTL ("inishmore_ra route 15 bench").
  The mutant draw has one survivor that is new to the records, in the allocator's stack shift. It can't change a
  port, and *Inishmore-RA verification*, Coverage and mutants, gives the reason.

::

   PASS  bench        15 of 15 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 577 s
   figures: bench_capture_rate=1 bench_alloc_cycles=11487

Partition
---------

The machine was new, so ``make ra_site-final`` built the partition from the checkout at 6 threads in 21 minutes
(synthesis 16 s, placement 60 s, tree 49 s, global route 106 s, detailed routing 558 s, ECO 303 s, timing 88 s).
Its sign-off ("ra_site sign-off 9", commit 29e048a, 27 minutes at ``-j 4``) gave SIGNOFF PASS with 30 checks and the
figures of "ra_site sign-off 8" to the last digit (547,767 um2 of cells, 23.99 mW, fast hold +0.0679 ns), so the
flow repeats on a new machine.

Top back end
------------

Stage times at 8 threads, from the tree to GDS: cts 65 s, repair 17 s, global route 26 s, detailed routing 3,368 s,
ECO 963 s, antenna 194 s, finish 1 s, GDS 4 s, timing 10 s. That is 4,648 s (1 h 17 min) against route 14's 9,298 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 14
     - Route 15
   * - slow setup at global route (flow views)
     - +0.027 ns
     - +0.429 ns
   * - global-route overflow
     - 611
     - 569 (TopMetal1 343, Metal5 137, Metal4 85)
   * - markers after detailed routing passes 0 to 4
     - 14,866 4,640 4,049 680 388
     - 13,589 4,034 3,723 420 79, then 13 1 1 0 in passes 5 to 8
   * - slow setup before the ECO, extracted
     - -1.095 ns
     - +0.082 ns (TNS -0.250 ns in latches' borrowing)
   * - tap spread before and after the ECO's trim, slow
     - 0.327 ns after
     - 0.349 ns before, 0.107 ns after (39 tap buffer steps)
   * - slow setup after the ECO, extracted
     - -0.239 ns
     - +0.401 ns
   * - fast hold after the ECO, extracted
     - -0.006 ns
     - +0.009 ns
   * - antenna stage
     - 3,286 s, two rounds, 74 diodes
     - 194 s, one round, 77 diodes on 55 nets, 0 nets left

The final timing stage (``flow/taps_top.tcl``) read tap arrivals of 2.119 to 2.267 ns at the slow corner (spread
0.148 ns), 1.351 to 1.500 ns typical (0.149 ns) and 0.857 to 0.985 ns fast (0.128 ns), against 0.150 ns. Insertion
was 4.307 ns slow and skew over all sinks 0.551 ns slow, through the partition's Liberty view.

The congestion stage failed once because the new machine had no ``xvfb-run``. Debian's xvfb was installed and the
stage ran: 247 gcells over capacity in the global route, most of them on TopMetal1 in the vertical arm
(``inishmore_ra_route_17_congestion.png``).

Sign-off
--------

"inishmore_ra route 15 sign-off" ran every check from the checkout (commit 29e048a with the image stage's edits
uncommitted) at ``-j 8``: 28 passed, and it failed as follows.

::

   FAIL  slack        60 of 61 items passed, 41 s
           fail pending/*: nothing fails under the pending row inishmore_ra:slack: remove the row
   FAIL  gatesim      12 of 24 items passed, 190 s
           fail final/test=workload: fails from seed1: %Error: ra_sram_1p512x32.sv:50: Assertion failed in
           inishmore_ra_tb.dut.u_u_site1.u_sram_fail_list.read_write_exclusive
   SIGNOFF FAIL inishmore_ra (not signed off): 28 passed; failed: gatesim, slack; open: record

Setup and hold pass in every mode and corner: hold +0.0217 ns fast, +0.0801 ns typical; setup 0 ns on the scan
lock-up latch's borrowing and +1.117 ns on the worst output. The only failure of slack was the stale pending row.
IR drop was VDD 0.414% (4.97 mV) and VSS 0.380% (4.56 mV), power 104.72 mW, 113,527 um2 of top cells.

The gate-level runs of the final netlist failed with random initial values from seed 1 in all 12 runs, and passed
with seeds 2 and 3 and with all ones. A trace of the first edge showed the cause. The bench holds ``rst_n`` low
from 0.87 ns, and the top's synchronizer clears at once, so the partitions' ``rst_n`` is low from power-up. The
partition, which gate-level simulation at the top runs from its RTL, clears its reset register on a negedge of
``rst_n``. With seed 1 that pin was low from time 0, so no negedge came, and the register kept its random 1 until the
first clock edge cleared it. At that edge the fail list's SRAM wrapper saw its ``rst_n`` high and random read and
write enables, and its assertion fired. On silicon the clear is level-sensitive, so this is a fault of the
assertion's reset condition, not of the design. The SRAM wrappers' assertions now wait until reset has been seen
low at a clock edge (commit f059cd4). The failing gate-level run passes with that change. With the fail list's read
enable fed ``read | write``, the assertion still fires in the workload run.

The partition's RTL change moved source lines, so its synthesized netlist changed in its source attributes, and
both levels were built again as route 16.
