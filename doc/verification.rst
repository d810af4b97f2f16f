Inishmore-RA verification plan
==============================

Inishmore-RA is verified against *Inishmore-RA interface*, which says what is seen at the ports. Two independent
implementations of that document check each other: a reference model in Python and the checker inside the
self-checking testbench, which is written from the interface alone and not from the RTL. The testbench drives the
top level ``inishmore_ra``, so the four ``ra_site`` partitions are tested where they stand, each copy with its own
``site_id``.

Reference model
---------------

The model takes a fail stream, beat by beat, and returns every site's packets and the BIST reports. It follows the
interface to the letter: capture in stream order with the must-repair flags, the list limit and the range flag, the
bound after ``last``, allocation with its tie breaks and backtracking, the signature words in assignment order and
the region numbers. It does not model timing, so it says nothing about the order of packets from different sites.

The model's cases are kept in ``tests/cases/``. Each gives a record stream and the packets expected for it, worked
out by hand from the interface. The model's tests (pytest) run every case, check properties of random regions (every
repaired signature covers every fail and stays within the spares), and compare the verdicts on small regions with a
brute-force search for a repair. A region that the search can repair but the model calls unrepairable is allowed,
since backtracking is bounded, but fewer than one in ten of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Content
   * - tie_breaks
     - lowest index among equal counts, and the worked example of the interface
   * - one_cell, one_row, one_column
     - one failing cell, row or column, with the tie between rows and columns
   * - zero_fails
     - regions that are a lone ``last``, and region numbers past 32
   * - must_repair
     - must-repair rows and columns, records right behind them, and a record that flags both
   * - must_repair_abort
     - must-repair lines past the spares
   * - review_wordlines
     - rows 0 to 15 fail whole wordlines and columns 100 to 115 add 256 fails, repaired
   * - rows_then_column
     - rows 0 to 15 by columns 0 to 16, then (100,0), repaired with 16 rows and one column
   * - past_bound
     - remaining fails after capture at 2RC (allocated) and one past it (aborted)
   * - list_overflow
     - 819 entries allocated, and an 820th that aborts
   * - exhausted_masked
     - 17 rows with two fails each on 34 columns, rows masked once used up
   * - backtrack_depth1 to backtrack_depth4
     - regions that need exactly that depth, and fail one below it, the last with a flip in list
       order
   * - unrepairable
     - five fails on a diagonal with two spares each way
   * - workload_512
     - 16 rows and 16 columns with 16 fails each and none shared, the full 512-entry list
   * - spares12, spares12_bound
     - ``SPARES`` of 12, with its bound of 288 and settings clamped to 12
   * - out_of_range
     - records outside a 512 by 256 geometry
   * - command_mid_region
     - commands between the records of a region
   * - lanes_ignored
     - a BIST start with commands in the other lanes, ignored lanes and fields
   * - repeated_cell
     - a cell reported more than once
   * - bist_run, bist_refused
     - a BIST start right behind a ``last``, and one with a region open
   * - reset
     - reset with a region open, settings and region numbers back to their defaults

Testbench runs
--------------

The bench's checker is a SystemVerilog model of each site, written from the interface and kept apart from the
reference model. The bench has one checker for all runs. It computes each site's expected packets from the stream
that it sends, and takes every result word as it leaves. It checks that each packet is whole, that each site's
packets come in region order and match the expectation, and that every handshake follows the interface (valid held
with its data until the transfer, no transfer during reset). A watchdog ends a run that stops making progress. All
runs together take less than 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - sustained capture on all four sites at one beat a cycle, then full 512-entry lists repaired without
       backtracking, and the figures below
   * - cases
     - the directed cases of *Inishmore-RA design review*, among them same-word records at distances 1 to 4, a
       column walking rows 0 to 3, one cell per map word, clean regions, odd spare counts, the next region's
       first record right behind ``last``, and repeated reports with the coverage of every reported cell
   * - random
     - random regions, geometry and settings on all sites, with junk in the ignored fields
   * - backpressure
     - random traffic with gaps in ``fail_valid`` and ``result_ready`` low in long stretches and at random
   * - errors
     - list overflow, more than 2RC remaining fails, must-repair with no spare, records outside the geometry,
       commands in mid-region, clamped settings, reserved opcodes, BIST starts in lanes 1 to 3, and regions with
       no repair at every depth
   * - bist
     - a start with every site idle, right behind the record that opens a region (refused), and right behind a
       ``last`` (waits, then runs), with the report's format and a correct region after the test
   * - bist_fault
     - a faulty macro in the memory model, whose flag must be set in the report
   * - reset
     - reset alone, in capture, in allocation, in a packet and during BIST, and a beat in the first cycle after
       the release

Figures
-------

The workload run prints two figures, which the sign-off command holds to the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Measured as
     - Limit
   * - ``FIGURE alloc_cycles``
     - cycles from the ``last`` record at the pins to the first signature word at ``result_data``, for the
       slowest site
     - at most 18,000
   * - ``FIGURE capture_rate``
     - records per cycle per site over the sustained capture window
     - at least 1.0

The plan predicts about 11,750 cycles for the first (see *Inishmore-RA plan*, Allocation cycle budget). The workload
run also gives the activity for the power analysis of each partition copy.

Gate simulation
---------------

The sign-off command runs every bench run on the synthesized netlist and on the final netlist of each level, from
three random starts and from all ones, which also fills the macros. The design must therefore never read a macro
word that it has not written since reset. The count memories are cleared after reset, the build writes every map
word, and a scan reads only the part of the list that the region has written.

Coverage and mutants
--------------------

Both are planned. Mutants run from the first landing whose bench passes, and a surviving mutant is answered with a
better test. Coverage is held to its limits from RTL freeze on, and any exclusion gives its reason.

Scan and four-state simulation
------------------------------

Both are planned as short scripts of the project.

The scan shift simulation runs on the scan-inserted netlist with the kit's cells. It flushes patterns of all zeros,
all ones and 0011 through each of the four chains from ``scan_in`` to ``scan_out`` and checks the length of every
chain. The all-zero pattern also shows that shifted data never resets a chain.

The four-state simulation runs the netlist in Icarus for a short reset and a few beats. After reset no control
output of the top or of a partition may be unknown (``fail_ready``, ``result_valid``, ``rec_ready``,
``link_in_ready``, ``link_out_valid``, ``idle`` and ``bist_fail``).

Continuous integration
----------------------

Every landing runs the following, within about 20 minutes:

* ``signoff run --only lock,design,bench`` on the top, with mutants once the bench passes and coverage from RTL
  freeze,
* the flow of ``ra_site`` through global placement, which fails on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply,
* ``signoff run --early`` on every level, on its placed database or else its synthesized netlist,
* the floorplan and scan check, which holds the placed design and the flow's settings to the plan (utilization,
  keep-outs, pin edges, macro orientation, chains and routing layers).

The full sign-off of every level and the project's own scripts (scan shift, four-state, flat timing, tap arrivals
and hold-buffer area) run outside CI with ``make signoff``. The records of the runs are in ``runs/``.
