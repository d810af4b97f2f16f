Inishmore-RA design review
==========================

The plan was reviewed before design work, by working concrete cases through it, and again once the interface was
written. Each row is a fault that a case showed, with the change now in the plan and the interface and the test or
run that covers it. Rows 13 to 17 come from the second review, and some of them replace a fix of the first. Rows 18
and 19 were found by reasoning about the design afterwards, row 19 while reading the scan timing of the first routed
top. Rows 20 and 21 come from the sign-off timing of the top's route 14, and their fixes were reviewed against the
requirements and the plan by working cases through the old and new logic cycle by cycle, before the top was built
again. Rows 22 and 23 come from a review of release 1.1's changes (the lock-up latch phase, the scan budgets, the
top's clock trim and hold margin) against the requirements and the plan, by timing release 1.0's layout with the
new latch phase and constraints. Rows 24 and 25 were found while recording release 1.1, by reading the
extraction scripts and the corner SPEFs, and by replaying the trim's edits on a routed top.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Row 5 gets records at (5,7), (9,300), (12,600) and (5,40). The first write lands at the edge where the
       fourth is read, but forwarding looked back only two updates, so row 5 ends at 1 and later underflows.
     - serious
     - Stage 3 compares with all three updates still in flight, on the word address, and merges the other count
       of the word.
     - bench run cases (same word at distances 1 to 4, one column walking rows 0 to 3)
   * - 2
     - A single fail at (5,7). Row 5 is assigned and column 7 falls to 0 by a masked write, but its word summary
       stays set, so the finder reads an empty word.
     - serious
     - Map moves are read-modify-writes with forwarding, so each summary follows its word exactly.
     - model case one_cell, bench run cases (one cell, one cell per map word)
   * - 3
     - Sites 0 to 2 send one-word packets and site 3 a two-word one. The fifth link word waits for a partner that
       never comes.
     - serious
     - Packets are padded to an even number of words.
     - bench run cases (clean regions, odd spare counts)
   * - 4
     - A beat taken right behind a BIST start opens a region. The start waits for idle while the stream is
       closed, or runs and erases the open region.
     - serious
     - Beats behind a start are held in the ingress, and a start that finds a region open is refused with a
       report (refined in row 14).
     - model case bist_refused, bench run bist
   * - 5
     - Rows 0 to 15 fail whole wordlines and columns 100 to 115 add 256 fails. The 512-entry bound counted the
       entries on must-repair lines and aborted a region that 16 rows and 16 columns repair.
     - serious
     - Only entries off must-repair lines count against 2RC (now checked after ``last``, row 16). The list packs
       eight entries in five words and holds 819.
     - model cases review_wordlines and past_bound, bench run cases
   * - 6
     - A stuck cell fails six reads of March SS and is reported six times. Rows of three such cells pass 16 and
       become must-repair, and 17 of them abort a repairable region.
     - serious
     - The interface requires one report per cell and region, and a repeat costs spares but leaves no reported
       cell uncovered (see row 15).
     - model case repeated_cell, bench run cases (repeats, coverage of every reported cell)
   * - 7
     - Seventeen rows with two fails each on 34 columns. Once the 16 spare rows are used, the finder offers the
       seventeenth row again.
     - serious
     - A dimension with no spare left is masked in the finder (backtrack rule corrected in row 13).
     - model case exhausted_masked, bench run cases
   * - 8
     - A zero shifted into the reset synchronizer or a partition's reset register clears every chain in
       mid-shift.
     - serious
     - In ``test_mode`` a mux drives the reset trees from the ``rst_n`` pin, and the reset flops stay off the
       chains.
     - scan shift simulation with all-zero patterns
   * - 9
     - With ``rec_ready`` from a register, the next region's first record arrives in the cycle after ``last`` and
       a single input register cannot hold it through allocation.
     - serious
     - Every valid/ready input has a two-entry skid buffer.
     - bench run cases (next record right behind ``last``)
   * - 10
     - 131 fail-stream pins on Metal3 at 0.42 um need more than the 119 tracks of the arm's 50 um.
     - minor
     - The pins alternate between Metal3 and Metal5, and the reset and test ports move to the south.
     - floorplan check
   * - 11
     - The link from site 3 to site 2 needs about 0.32 ns of hold at the fast corner against 0.15 ns of
       clock-to-output, and a partition port has no logic before its register.
     - minor
     - The top's hold repair puts the delay on the link and scan nets in the cross.
     - flat timing, hold at the fast corner
   * - 12
     - Padding every driven macro input for about 1.0 ns of hold takes 6 to 7% of a partition's cells against
       the 10% limit.
     - minor
     - Unused bit masks are tied, the BIST background fans out after one delayed root per port, and the macro
       clocks lead (reduced in row 17).
     - hold-buffer area script
   * - 13
     - The backtrack test fired on any line whose count passed the other dimension's spares, even while its own
       dimension had spares, and rejected repairable regions, among them the 512-entry workload.
     - serious
     - The test applies only to a line whose own dimension has no spare left.
     - model cases backtrack_depth1 to backtrack_depth4 and workload_512, bench run workload
   * - 14
     - A BIST start right after the record that opens a region could run before the site's ``idle`` fell and
       erase the fail. A start right after ``last`` was refused while the site was still allocating.
     - serious
     - The top tracks open regions from the accepted lanes and refuses only on an open region. Otherwise it
       waits for empty buffers, eight cycles and idle.
     - model cases bist_run and bist_refused, bench run bist
   * - 15
     - Repeated March fails of one cell inflate the counts and can abort a repairable region.
     - serious
     - Open. The interface makes one report per cell a requirement on the front end. An exact repeat filter
       would need a memory of every cell of a region (1 Mbit), which the partition does not have, so none is
       built.
     - model case repeated_cell, bench run cases (repeats, coverage only)
   * - 16
     - The 2RC bound could not be kept during capture, since taking a flagged line's entries off a running count
       can go below zero.
     - serious
     - Capture aborts only when the list overflows (819). One scan after ``last`` counts the entries on no
       flagged line against 2RC.
     - model cases rows_then_column (rows 0 to 15 by columns 0 to 16, then (100,0)) and past_bound
   * - 17
     - A macro clock lead of 0.50 ns and a tap spread of 0.15 ns leave 0.05 ns for every other skew within the
       0.70 ns flat limit.
     - serious
     - The partition gets its own skew limit of 0.50 ns with the macro lead included, and the lead is reduced to
       about 0.30 ns.
     - flat check: 0.465 ns inside each partition and 0.643 ns over all sinks at the slow corner
   * - 18
     - With each cell reported once, the newest decision's flip always fails. The line it picked has a count at
       least that of the line that set off the backtrack, and that count already passes the other dimension's
       spares. So depth D gives D - 1 useful flips, and depth 1 helps only with repeated reports.
     - minor
     - None. The allocation rule stays as specified. A region that the bounded search misses is reported as
       unrepairable, never repaired wrongly, and the interface states the rule exactly.
     - model case backtrack_depth1 (it needs a repeated cell to repair at depth 1)
   * - 19
     - The chain-end latch is open while the clock is high, in the same half cycle as the last flop, so it delays
       the chain's data by its own propagation only. Where the next segment's clock arrives later than the latch's,
       it gives no more hold margin than a plain hop; a lock-up latch open while the clock is low would add half a
       cycle.
     - minor
     - Release 1.1: the latch's GATE_N takes the clock itself, so it is open while the clock is low and every hop
       has half a cycle of hold margin. ``scan_out`` then changes after the falling edge, and the plan derives
       the scan budgets from that edge (Scan budgets).
     - sign-off slack in every mode at both levels; make check-scan; the flat report's scan hops
   * - 20
     - ``result_ready`` changes 3.9 ns after the clock at the south edge. It reached the BIST controller's state
       register through the result unit's load logic and ``report_taken``, 800 um up the vertical arm, and missed
       setup by 0.117 ns at the slow corner.
     - serious
     - ``report_taken`` comes from a register, a cycle after the first report word is loaded. The controller stays
       in REPORT for that cycle, when the result unit reads ``report_valid`` nowhere, so no port changes.
     - bench runs bist and bist_fault; port traces of all bench runs compared with the old RTL; sign-off slack
   * - 21
     - An elastic buffer's full flag went to the ingress at the centre and decided the move into all four
       buffers, whose entry clock gates sit along the other arms. The hop from one arm through the centre to
       another missed setup by 0.024 ns after the ECO (0.032 ns on an earlier layout).
     - minor
     - The move reads no full flag. ``fail_ready`` takes a beat only while every buffer has room for it and the
       beat ahead of it, so a beat in the input register always finds room. The buffers' full flags are removed.
     - the buffers' no_overflow assertion in every bench run (seen to fire with the credit limit raised to 4);
       port traces of all bench runs compared with the old RTL; sign-off slack
   * - 22
     - With the new phase, a latch placed beside its segment's last flop drove the long wire to its scan_out pin
       itself. ``scan_lockup_1`` stood about 1,600 um from ``scan_out[1]`` and drove 0.226 pF at a 1.43 ns slew,
       so the path needed 1.644 ns after the falling edge against the 1.5 ns budget (-0.144 ns, slow, every mode).
       The partition build of the same change read -0.847 ns there at the tree stage, with the repair's margin.
     - minor
     - The latch stands at its segment's exit, beside the next site's ``scan_in`` pin or the ``scan_out`` port, on
       the ungated clock. The long wire then comes before D, which has the whole period, and ``scan_out`` needs
       0.42 ns after the falling edge. The wire moves to the chain's first flop instead, so the plan now gives
       ``scan_out`` 0.8 ns and ``scan_in`` 2.5 ns inside (Scan budgets).
     - partition sign-off slack on ``scan_out`` in every mode; make check-scan
   * - 23
     - The integration notes still gave ``scan_out`` 20 ns outside in shift. With the new phase the top's budget is
       16.75 ns in shift and 1.10 ns in ``func`` and ``mbist``, so a chip that spent the documented 20 ns would see
       the data up to 3.25 ns late.
     - minor
     - The integration notes give the new budgets and say that ``scan_out`` changes after the falling edge.
     - top sign-off's port budgets (sdc and constrained checks)
   * - 24
     - The fast SPEF of both levels carried 0.786 of the nominal capacitance instead of 0.88. ``adjust_rc`` scales
       the extracted values, and the scripts gave it 0.88 / 1.12 as if it scaled the slow file's. Hold at the top
       and in the partition's fast Liberty view was read on 10.7% too little wire.
     - serious
     - The four extraction scripts give the fast factor itself. ``make check-spef-corners`` holds the slow and fast
       SPEFs of both levels to the flow's factors within 0.1% of total capacitance.
     - check-spef-corners (fails on release 1.1's views at 0.7857) and its bad input
   * - 25
     - The post-route trim read every net whose pins it moved without its extracted wire. Buffers below early taps
       looked fast at ``sg13g2_buf_2`` and came 0.2 to 0.3 ns late once routed, and resized H-tree buffers
       rerouted long nets whose delay the trim had not read.
     - serious
     - The trim resizes no trunk or H-tree buffer. It puts a delay cell in front of an early subtree's root, on an
       input net that keeps its wire and its global route, and the second ECO round picks the delay cells again on
       the routed nets.
     - the ECO report's taps after each round and the flow's tap report (run "inishmore_ra route 25")
