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

A second, small bench (``ra_site_tb``) drives one partition alone. The top resets its elastic buffers together with
the partitions, so it never offers a partition a word while the partition is in reset, and only a bench at the
partition's ports sees ``rec_ready`` and ``link_in_ready`` then. Its one run, reset, holds a record and a passing
packet at the inputs through resets from power-up, in traffic and as short pulses, in functional and in test mode.
It checks that both readys and ``link_out_valid`` are low through each reset and its release, and that each offered
word is then taken once, giving the site's packet for region 0 and the passing packet whole. The partition's
sign-off lists it as an extra bench, so it counts for coverage and mutants but not at a release.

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

At the top the partitions run from their RTL. A reset that is low from power-up gives their reset registers no
negedge in simulation, so they clear only at the first clock edge, while silicon clears them at once. The SRAM
wrappers' read and write assertions therefore start only once reset has been seen low at a clock edge. Before that
change, one random start fired them at the first edge in every run of the top's final netlist (run "inishmore_ra
route 15 sign-off").

Coverage and mutants
--------------------

The sign-off command draws mutants in the RTL and holds the bench to catching 26 of 30 over all modules and 14 of
20 in control logic. Each survivor was answered with a better test. The SRAM models can fail one read port alone
(``+fault_port``), so the collars' per-port flags and port decode are seen, and they stop a run on a port that reads
and writes at one edge or on BIST accesses to both ports at one edge, which this design never makes. Directed cases
cover every count in every word group of both maps, a must-repair table of 16 lines with records one bit away from
each, the assignment order switching dimension at every position, a flip whose entries fill the allocator's queue,
running out of one dimension, and the test-mode reset bypass with reset pulses shorter than a clock period.

Four survivors can't change a port. A skid buffer's port register and the partition's copy of ``bist_en`` reload
from reset values at every edge of a reset that lasts at least three edges, a collar's guard around ``BIST_EN``
repeats what the BIST controller already keeps, and one load condition of the signature unit is overwritten before
it is read. A fifth survivor, drawn in the top's run after the report hand-off and the ingress's move were changed,
can't change a port either. With the allocator's stack full, a push that also shifts the entries at and above
``depth - 1`` only moves entries that the same push overwrites or that lie beyond the stack's depth, and those are
written again before any region reads them. Coverage is held to 90% of lines and branches at both levels and runs
in CI.

Scan and four-state simulation
------------------------------

``make check-scan`` runs the scan shift simulation on the stitched netlists of both levels with cell models made
from the kit's Liberty. It flushes all zeros, all ones, alternating and random patterns through each of the four
chains from ``scan_in`` to ``scan_out`` and checks every bit and the length of every chain. The all-zero pattern
also shows that shifted data never resets a chain. Shifted data also reaches the SRAMs' enables and ``BIST_EN``, so
the check runs the SRAM models with their access rules unarmed (``+no_access_rules``); it judges the bits that leave
the chains, not the memories' contents. ``make check-flat-timing`` first asks the flow whether the stages that made
its netlists and parasitics are current, and fails if any is not. ``make check-spef-corners`` reads the hand-off
SPEFs of both levels and fails when the total capacitance of the slow or fast file, ground and coupling together, is
more than 0.1% away from the typical file's times the flow's factor for that corner, or when its resistance differs
from the typical file's by as much. ``make check-xprop`` runs the RTL in Icarus for a reset and one region, and
fails if a control output (``fail_ready``, ``result_valid``, ``scan_out``, and ``result_data`` while valid) or a
partition's handshake, ``idle`` or ``bist_fail`` is unknown after reset. ``make check-em`` reads the segment
currents of both sign-off runs' grid analysis and judges every segment of each supply net against the technology
LEF's limit for its layer, on the union of the net's shapes (special wires and vias, ports, and the pin shapes of
cells and macros). A wire is taken at its narrowest cross-section, a via's current is split over its cuts, and a
segment that lies off the net's shapes fails. ``make check-antenna`` runs the kit's antenna deck on the final GDS of
each level, with the gates and metal inside the SRAMs, which the router's check reads only as the LEF's summary. It
uses a stricter copy of the deck, written at run time: a diffusion protects a gate only on the layers from the one
that joins them upward, and the deck's higher limit for gates with a diode is not used. Every gate over the ratio of
200 fails, named by the instance that holds it. Each of the project's checks has a bad input, in ``tests/cases/``
or made at run time, that it must reject (``make checks-bad-inputs``). The antenna check's cases are a gate on a
100 um Metal2 wire, once without a diode and once with a diode that only Metal3 joins, which the kit's own deck
passes; the same wire with its diode joined on Metal2 must pass.

Continuous integration
----------------------

Every landing runs ``make test``, which aims at 20 minutes (trials in clean clones took 12 to 16 minutes, and 23
beside a flow run):

* the reference model's tests,
* ``signoff run --only lock,design,bench,coverage,mutants`` on both levels,
* the flow of both levels through placement and scan stitching, the top on the placed partition's abstract, which
  fails on a supply pin left unconnected, an illegal placement or macro, or a ``check_setup`` finding (such as an
  unconstrained endpoint),
* the floorplan and scan check on the stitched databases, which holds them and the flow's settings to the plan
  (utilization, keep-outs, pin edges, macro orientation, scan flops and routing layers). It traces each chain from
  ``scan_in`` to ``scan_out`` and compares it with the stitch stage's chain list. A level must have four chains,
  every scan flop must be on exactly one of them, each segment must end in its lock-up latch on the ungated clock,
  and the segments may differ by one flop at most, which is how the stitcher cuts them. Its bad inputs are a port
  layer above Metal5 and a partition with one flop taken off its chain,
* ``signoff run --early`` on both placed databases, which also fails on a constraint that matches nothing,
* the antenna check's three small cases.

The full sign-off of every level and the project's own scripts (scan shift, four-state, flat timing, tap arrivals,
hold-buffer area, IR drop of both levels, current density, antenna ratios, the floorplan targets and the corner
scaling of the hand-off SPEFs) run outside CI with ``make signoff``. The records of the runs are in ``runs/``.
