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
