Inishmore-RA plan
=================

Inishmore-RA finds the spare rows and columns that repair each region of a DRAM under test, for the four sites of a
DRAM tester at once. The top level ``inishmore_ra`` takes the 128-bit fail stream, hands each site's lane to its own
hardened partition ``ra_site``, and sends the repair signatures out on the 32-bit result stream. A partition counts
the fails on every row and column of a region, keeps a list of them, and when the region ends it chooses the spare
lines. The ports, the record and command formats and the exact allocation rule are given in *Inishmore-RA
interface*, and here we describe how the design is built, where it sits on the die and how its sizes and budgets
follow from the data flow.

The design is in IHP SG13G2, with one partition placed four times and 20 SRAM macros in all. Figures marked
*estimate* come from the plan alone and are recomputed from the first synthesis and each later run.

Levels, clock and modes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level
     - ``inishmore_ra``, sign-off configuration ``signoff/inishmore_ra.toml``
   * - Partition
     - ``ra_site``, sign-off configuration ``signoff/ra_site.toml``, instances ``u_site0`` to ``u_site3``
   * - Clock port and SDC clock
     - ``clk`` at both levels
   * - Sizing parameter
     - ``SPARES``, spare lines per dimension, 16 planned and 12 to 16 accepted

There is one clock domain. The modes share the clock port and differ in period and in the values that case analysis
puts on the test inputs.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Mode
     - Period
     - ``scan_en``, ``test_mode``
     - Timed paths
   * - ``func``
     - 8.70 ns
     - 0, 0
     - fail stream, capture, allocation, links, result stream
   * - ``mbist``
     - 8.70 ns
     - 0, 0
     - the broadcast BIST bus, the collars and the macros' BIST pins
   * - ``shift``
     - 40 ns
     - 1, 1
     - scan chains, lock-up latches and the reset bypass

The partition is instantiated four times with no parameter override. The copies are identical and differ only by the
``site_id`` that the top ties to each.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``ra_ingress``
     - input register on the fail stream, beat decode, open-region flags, BIST start sequencing
   * - ``ra_elastic`` x4
     - four-entry buffer of 33 bits (command flag and lane) in front of each partition
   * - ``ra_mbist``
     - March SS sequencer and the broadcast BIST bus
   * - ``ra_result``
     - pairs link words into result words, inserts the BIST report, output register
   * - ``ra_reset_sync``
     - reset synchronizer with the ``test_mode`` bypass
   * - ``ra_clock_gate``
     - wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``

A beat is registered at the pins and decoded in the next cycle. The ingress pushes into a site's elastic buffer only
lanes that carry something (a record with ``valid`` or ``last`` high, or a geometry or settings command), so an
empty lane costs a site no cycle. ``fail_ready`` comes from a register that is set only while every elastic buffer
has room for the beats that can still be in flight behind it (the input register, the decode register and the beat
taken in the same cycle). Four entries are enough for that round trip while the partition takes one entry a cycle.
Because that credit already guarantees room, the move from the input register into the buffers reads no flag of
theirs and is decided from the ingress's own registers. No path then runs from one arm's buffer through the centre to
another arm's buffer in one cycle.
Note that the stream is shared. A site that is busy allocating holds ``fail_ready`` low for all four sites once its
buffer fills.

The ingress keeps one open-region flag per site. The flag is set by a pushed lane with ``valid`` or ``last`` high
and cleared by one with ``last`` high, which follows the region rule of the interface. When lane 0 of a
configuration beat holds a BIST start, the ingress stops accepting beats behind it and waits until the beats ahead
of it are in the elastic buffers. It then refuses the start if any flag is set. Otherwise it waits for every buffer
to drain, then eight cycles for the partitions' skid buffers and registered ``idle`` to settle, then for all four
``idle`` outputs, and hands the start to ``ra_mbist``. The ingress opens again once ``ra_result`` has sent the
report.

``ra_result`` takes site 0's link. It knows the length of each packet from the header's spares field (one header,
the spare words and a pad word when the sum is odd). It pairs words only within a packet and can insert the two-word
BIST report between packets. Its output register is loaded when it is empty or being taken, so ``result_ready``
reaches only the unit's own load logic and clock gates. The unit tells ``ra_mbist`` that the report was taken from
a register, a cycle after the first report word was loaded, so the port's 3.9 ns budget does not have to reach the
BIST controller's state register.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Macro
     - Function
   * - ``ra_rec_in``
     -
     - skid buffer and input register, region state machine, latched geometry and repair settings
   * - ``ra_must_repair``
     -
     - assigned-line table of up to 16 rows and 16 columns in assignment order, drop check, must-repair compare
   * - ``ra_line_count`` x2
     - 2P 512x16
     - row and column counts, count update with forwarding
   * - ``ra_level_map`` x2
     - 2P 512x32
     - count-level bitmaps, word summaries and the finder
   * - ``ra_fail_list``
     - 1P 512x32
     - packed fail list, append in capture and scans in allocation
   * - ``ra_alloc``
     -
     - line choice, list scans, decrement queue, decision stack
   * - ``ra_signature``
     -
     - packet build and link merge
   * - ``ra_bist_collar``
     -
     - BIST pin drive, read compare and sticky flags
   * - wrappers
     -
     - ``ra_sram_2p512x16``, ``ra_sram_2p512x32``, ``ra_sram_1p512x32``, ``ra_clock_gate``

A region passes through the states clear, capture, bound scan, build, allocate and emit. An aborted region goes from
capture straight to emit. After emit the counts are cleared again, which takes 256 cycles with both ports of each
count macro writing zeros, and the site is ready for the next region.

Capture pipeline
~~~~~~~~~~~~~~~~

Because the macros' clock-to-output is 6.4 to 6.6 ns at the slow corner, every read port ends in a register placed
beside the macro and no logic follows the macro in the same cycle. A record then takes four stages after the
partition's input register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - count reads issued on port A of both count macros, at word ``line[9:1]``
   * - 2
     - read data registered beside each macro
   * - 3
     - forward select, increment, drop check against the assigned lines, must-repair compare, list and abort decision
   * - 4
     - count writes issued on port B, assigned-line table and partial list word updated

A write lands three edges after its read was taken. In stage 3 a record therefore compares its 9-bit word address
with the three older updates whose writes had not landed when its read was taken. The youngest match supplies the
count, and the other count of the word is merged from the same source. The macros have no collision handling, so a
write and a read of one word at the same edge are forwarded like any other pair.

The drop check sits in stage 3 rather than stage 1 because the record just ahead may flag a line in its own stage 3.
The assigned-line table is written at the end of stage 3, and the next record sees the new line in the next cycle,
as if records were taken one at a time. A dropped record writes no count and no list entry.

A record at the ``fail_data`` pins reaches the count macros within 10 cycles: the input and decode registers of the
ingress, the elastic buffer, the partition's input register, the four stages and the write itself (nine).

Count memories
~~~~~~~~~~~~~~

Each count macro holds the 1,024 counts of one dimension, two 8-bit counts to a 16-bit word. A line's count never
passes 17 at full size, because capture flags a row when its count passes the spare columns (16) and drops every
later record on it, and likewise for columns. Eight bits therefore never saturate, and the saturation in stage 3 is
only a guard.

Level maps and the finder
~~~~~~~~~~~~~~~~~~~~~~~~~

Each level map is a bitmap of 16 levels by 1,024 lines, stored as 16 levels of 32 words of 32 bits. A line with
count c (1 to 16) has one bit set, in level c minus 1, and a line with count 0 or on an assigned line has none.
Beside each map sit 16 x 32 word-summary flops. A summary bit is set exactly when its word is not zero.

The build fills the maps after the bound scan. Both ports of each count macro read, which brings four counts a cycle
and one group of 32 lines every eight cycles. The 32 counts of a group (160 bits) go into one of two buffers, and
from the full buffer two level words are decoded and written a cycle, one on each port. Every word of the map is
written, and the map needs no clearing. The build does not look at the must-repair flags. A flagged line that has a
bit loses it when the line is assigned right after the build.

The finder picks the highest level with any summary bit set, then the lowest set summary bit of that level, and
reads that map word. The lowest set bit of the word gives the line. Equal counts thus go to the lowest index, as the
interface requires. Rows and columns are found in parallel. A dimension with no spare left is masked before the
level priority and has no candidate. The finder runs only after the decrement pipeline has drained and reads a
settled map.

When a count drops from c to c minus 1 the line moves down one level. The move is a read-modify-write of two words,
the old level on port A and the new one on port B, with the same three-deep forwarding as the counts, and the
summary bit of each word is written from the word's new value. A move therefore takes a read cycle and a write cycle
on each port, and the map takes one move every two cycles. An undo moves lines up in the same way.

Fail list
~~~~~~~~~

Entries are 20 bits, ``row`` in bits 19:10 and ``column`` in bits 9:0, packed end to end. The list is one bit stream
of 512 x 32 = 16,384 bits and holds 819 entries (16,384 / 20 = 819.2), and eight entries fill exactly five words.

In capture the single port only writes. Each new entry is merged with the partial word held in a 32-bit register,
and the word is written as soon as it is complete. Since an entry adds 20 bits, at most one word completes a cycle.
At the end of capture the partial word is flushed.

A scan reads one word a cycle and keeps the 20-bit tail of the previous word. One or two entries complete each
cycle, 1.6 on average. A scan of n entries takes 20n / 32 cycles, which is 320 cycles for 512 entries.

The list must hold every entry of a region that can still be repaired. Every entry of such a region lies on an
assigned line, a row holds at most 17 listed entries (the one that flags it is the seventeenth) and a column
likewise, so a repairable region lists at most 32 x 17 = 544 entries. One entry a word would hold only 512, which is
why the list is packed.

Allocation and backtracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule of allocation is the one in *Inishmore-RA interface*, Allocation. We implement it as follows.

After ``last`` the bound scan reads the whole list once and counts the entries that lie on no flagged line. If the
count passes 2RC the region is aborted. We cannot keep this bound during capture, because an entry counted before
its line was flagged would have to be taken off a running count, which then can go below zero.

After the build, the must-repair lines are assigned first, in the order that capture flagged them, each exactly like
an allocator decision but never pushed on the decision stack. Every assignment, from either source, clears the line
from its map and scans the list. Each entry on the assigned line whose crossing line is not assigned sends a
decrement for the crossing line. Two entries can complete in one scan cycle, and the decrements go through a queue
into the count pipeline and then into the map moves. A scan sends at most 17 decrements. The queue and the two-cycle
moves keep up with the scan, and only the last few need a drain at the end of it.

The backtrack test of step 2 is made on the summaries. With rR at 0 it asks whether a row bit is set in any level
whose count passes rC, and with rC at 0 the same for columns against rR. The test applies only to the dimension
whose own spares are used up.

The decision stack holds up to four decisions. A decision records whether it is flipped and the length of the
assigned-line table before it, and the table holds its lines. An undo takes the table back to that length, newest
line first. No scan changes the count of an assigned line, and each line taken off goes back into its map at its
stored count. It is then scanned once, which sends increments to its crossing lines. A flip scans the list once to
collect the crossing lines in list order and then assigns them one by one, each with its own scan. Every undo and
flip thus costs list scans on top of the budget below.

Signature and link
~~~~~~~~~~~~~~~~~~

``ra_signature`` reads the assigned-line table in order and sends the header, one word per line and the pad word.
The link merge has two sources, the site's own packet and the skid buffer on ``link_in``. It switches only at packet
boundaries and takes the two sources in turn when both wait, which keeps either from starving. The output goes
through a register straight to ``link_out``. A packet is at most 34 words (a header, 32 spare words and a pad).

BIST collar and March SS
~~~~~~~~~~~~~~~~~~~~~~~~

``ra_mbist`` runs March SS as the interface gives it. It is the 22n test of *A Novel Approach of Repair in BISR for
RAMs* (March tests). Each operation goes out on the broadcast bus of ``bist_en``, ``bist_port``, ``bist_op``,
``bist_addr`` and ``bist_data``, which is registered at the top and again in each collar. The collar drives the
macros' own BIST pins (``*_BIST_ADDR``, ``*_BIST_MEN``, ``*_BIST_REN``, ``*_BIST_WEN`` and ``*_BIST_DIN`` with the
background bit on every data bit). No mux sits in the functional paths. The bit masks are tied to all ones.
``*_BIST_EN`` rises one idle cycle before the first operation of a pass and falls one idle cycle after its last,
which keeps the macros' rule about accesses next to a ``BIST_EN`` change.

Read data comes back through the same registers as in functional use and is compared with the background in the
collar. A mismatch sets the port's sticky flag. A full test is 2 passes x 512 addresses x 22 operations = 22,528
cycles, about 196 us. The single-port fail list idles in the second pass.

Memory map
----------

Both count macros use the same map. ``line`` is the row index in the row macro and the column index in the column
macro.

.. list-table:: Count memory (2P 512x16)
   :header-rows: 1
   :widths: 25 20 55

   * - Address
     - Bits
     - Content
   * - ``line[9:1]``
     - 7:0
     - count of the even line (``line[0]`` = 0)
   * - ``line[9:1]``
     - 15:8
     - count of the odd line (``line[0]`` = 1)

.. list-table:: Level map (2P 512x32)
   :header-rows: 1
   :widths: 35 20 45

   * - Address
     - Bits
     - Content
   * - ``{level[3:0], line[9:5]}``
     - bit ``line[4:0]``
     - 1 when the line's count is level plus 1 and the line is not assigned

.. list-table:: Fail list (1P 512x32)
   :header-rows: 1
   :widths: 35 65

   * - Address
     - Content
   * - w (0 to 511)
     - bits 32w to 32w + 31 of the list stream, with stream bit 32w in bit 0 of the word
   * - entry i (0 to 818)
     - bits 20i to 20i + 19 of the list stream

The ports are used as follows in each phase.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Phase
     - Count macros
     - Level maps
     - Fail list
   * - clear
     - A and B write zeros
     - idle
     - idle
   * - capture
     - A reads, B writes
     - idle
     - writes
   * - bound scan
     - idle
     - idle
     - reads
   * - build
     - A and B read
     - A and B write
     - idle
   * - allocate
     - A reads, B writes
     - A and B read-modify-write, A reads for the finder
     - reads
   * - BIST
     - March SS on A, then on B
     - March SS on A, then on B
     - March SS on its one port

Allocation cycle budget
-----------------------

The specification's throughput target is a full 512-entry list allocated within 18,000 cycles without backtracking,
counted from the ``last`` record at the pins to the first signature word at ``result_data``. At full size we get the
following.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Cycles
     - Derivation
   * - pins to the site
     - 10
     - see Capture pipeline
   * - bound scan
     - 320
     - 512 x 20 / 32
   * - build
     - 260
     - 512 count words / 2 ports = 256, plus the pipeline
   * - list scans
     - 10,240
     - 32 assignments x 320
   * - finder and drain
     - 800
     - 32 x 25 (*estimate*)
   * - link queueing
     - 120
     - 3 packets of 34 words ahead, plus about 18 cycles of hops (*estimate*)
   * - total
     - 11,750
     - 6,250 cycles (35%) below the target

The 25 cycles of an assignment are about 10 to drain the last decrements through the count pipeline and the map
moves, 6 for the finder (summary priority, map read, registered data, bit search, choice) and the rest as margin.
Scanning one entry a cycle instead of 1.6 would make every scan 512 cycles. The total would then be 18,086 cycles
and miss the target, which is why the scan decodes whole words.

The largest repairable list (544 entries, see Fail list) takes 340 cycles a scan and about 12,410 cycles in all.
Longer lists occur only in regions that cannot be repaired. Their time, like that of backtracking (see Allocation
and backtracking), is outside this budget.

``SPARES`` sets the logic that depends on the number of spares. The macros and their memory maps stay the same for
every accepted value.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``SPARES`` = 16
     - ``SPARES`` = 12
   * - 2RC bound
     - 512
     - 288
   * - assignments at most
     - 32
     - 24
   * - levels in use
     - 16
     - 12
   * - largest packet in words
     - 34
     - 26
   * - largest repairable list
     - 544
     - 312

Sizes and margins
-----------------

A partition holds five macros.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Macro
     - Kit cell
     - Size (um)
     - Area (um2)
   * - level maps x2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 2 x 150,650
   * - count memories x2
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 2 x 88,482
   * - fail list
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,720
   * - total
     -
     -
     - 557,984

The partition is estimated at 17,000 cells, some 2,500 of them scan flops (``sg13g2_sdfrbp_1``, 69 um2), which with
clock tree and repair buffers comes to about 300,000 um2 of cells (*estimate*). The specification's 52% utilization
is counted as cells and macros over the core, as the sign-off command reports it, so the core needs (557,984 +
300,000) / 0.52 = 1,650,000 um2. At 1.5:1 that is 1,573 x 1,049 um, which we round to an outline of 1,575 x 1,050 um
(1,653,750 um2, 51.9%). The cells then fill only 27% of the 1,095,766 um2 outside the macros, which leaves room for
the routing that the macros block. We recompute the outline from the first synthesis.

The synthesized partition came out at 24,120 cells and 389,000 um2, with 62,000 um2 more once scan flops replace the
plain ones. The routed layouts of the first pass added 17% to that (buffers, clock tree, hold and slew repair), so
the floorplan now sizes the core from the synthesized area times 1.17. Run "ra_site sign-off 3" measured 546,857 um2
of cells in the final layout and a core of 1,769.28 x 1,179.36 um (2,086,618 um2), which is 52.9% utilization at
1.500:1. The die, with margins of 0.96 um at the sides and 3.78 um at top and bottom, is
1,771.20 x 1,186.92 um.

The top's own logic is estimated at 12,000 cells and 150,000 um2 (*estimate*). It is placed only in the cross, whose
rows cover 50 x 3,200 + 50 x 2,150 minus the 50 x 50 centre, or 265,000 um2. The cross is then 57% full.

Each driven macro input needs about 1.0 ns of hold at the slow corner against 0.33 ns of clock-to-output. With the
macro clock lead of 0.30 ns (see Clocking) and the 50 ps hold uncertainty, a pin needs 1.0 - 0.30 - 0.33 + 0.05 =
0.42 ns of added delay, which one ``sg13g2_dlygate4sd3_1`` (0.54 ns at the slow corner, 16.3 um2) covers. With the
bit masks tied and the BIST background fanned out after one delayed root per port, about 460 pins are driven, and
the padding comes to about 7,500 um2, or 2.5% of the partition's cells against the 10% limit (*estimate*).

Cell counts
~~~~~~~~~~~

The partition runs well past its estimate and the top well below its own, and nothing was padded or cut to meet
either. The tables of ``cell_counts.rst`` (generated by ``checks/cell_counts.py`` from the final netlists of run
"inishmore_ra route 17") give the cells by unit and by kind.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Synthesized
     - Final, without fill
     - Run
   * - ``ra_site`` (estimate 17,000)
     - 24,122 cells
     - 32,868 cells, 547,197 um2 (typical Liberty areas)
     - ra_site sign-off 11 (route 17)
   * - ``inishmore_ra`` (estimate 12,000)
     - 3,189 cells
     - 5,319 cells, 112,965 um2
     - inishmore_ra route 17

The partition holds 4,274 flops and latches where the estimate assumed about 2,500 scan flops. Each level map keeps
1,089 of them (512 summary bits, 160 drain, 140 fill and four 32-bit forwarding words), the allocator a 320-bit
request queue and the must-repair table 320 more. From synthesis to layout the partition gains 4,155 tie cells
(every flop without a reset ties its ``RESET_B`` high, 30,155 um2), 3,394 buffers of timing, slew and fanout repair,
1,243 hold cells (3.7% of the cell area), 1,056 clock tree cells and 104 port buffers. Scan adds area without adding
cells. The top comes out far below its estimate: its flops are what each unit holds (an elastic buffer keeps 4 x 33
bits and its pointers), 904 in all, so the estimate was high. Of its 5,319 final cells, 1,220 are repair buffers
across the cross, 517 are clock cells and 435 hold cells.

.. include:: cell_counts.rst

Floorplan
---------

In the partition's own frame (site 0, R0) the north edge is the inner long edge and the east edge the inner short
edge. The northeast corner faces the centre of the cross. The macros' pins are all on one long edge, on Metal2, and
face the logic band between two strips. Macros sit flush with the core edge, with a 15 um keep-out around each,
which is also the gap between neighbours in a strip.

.. list-table::
   :header-rows: 1
   :widths: 30 35 15 20

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - row level map
     - (0, 0)
     - MX
     - north
   * - column level map
     - (700.49, 0)
     - MX
     - north
   * - row count memory
     - (0, 830.23)
     - R0
     - south
   * - column count memory
     - (417.61, 830.23)
     - R0
     - south
   * - fail list
     - (835.22, 858.66)
     - R0
     - south

The north strip ends at x = 1,251.86, which leaves an opening of 323 um at the northeast corner. The south strip
ends at x = 1,385.98. The logic band between the strips is 610 um tall, and 580 um of it holds rows. Macros block
Metal1 to Metal4, so signals enter the band from the opening and from its east end. Signals use Metal1 to Metal5.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 25 15 60

   * - Edge
     - Pins
     - Ports
   * - north, in the opening
     - 65
     - ``clk``, ``rst_n``, ``site_id``, ``rec_*``, ``bist_*``, ``idle``, ``scan_en``, ``test_mode``
   * - east, at its north end
     - 44
     - ``link_in_*``, ``link_out_*``, ``scan_in``, ``scan_out``

The north pins are on Metal2 and Metal4 with ``clk`` in their middle, and the east pins on Metal3. The scan ports
go with the links because the chains hop from site to site in the same order. The east pins alternated between
Metal3 and Metal5 up to run "ra_site sign-off 5", and the top's global router then took every Metal5 link net up to
TopMetal1 along the vertical arm, whose few TopMetal1 tracks overflowed (record "inishmore_ra global-route trials").

The top die was planned as 2 x 1,575 + 50 + 2 x 40 = 3,280 um wide and 2 x 1,050 + 50 + 2 x 40 = 2,230 um tall.
With the measured partition and the cross and margins put on the row and site grid (49.92 x 49.98 um cross,
40.32 and 41.58 um margins), it is 3,672.96 x 2,506.98 um (floorplan of run "inishmore_ra route 5"). The partitions
form a 2x2 array about a 50 um cross, mirrored so that every copy's inner edges face the cross. A 40 um margin
around the array holds the power ring.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
   * - ``u_site0``
     - southwest
     - R0
     - (40, 40)
   * - ``u_site1``
     - northwest
     - MX
     - (40, 1,140)
   * - ``u_site2``
     - southeast
     - MY
     - (1,665, 40)
   * - ``u_site3``
     - northeast
     - R180
     - (1,665, 1,140)

The top logic is placed in the cross only. The fail stream's 131 pins enter at the west end of the horizontal arm
and alternate between Metal3 and Metal5. Each layer has 119 tracks at 0.42 um in the arm's 50 um, and the 66 and 65
pins take about 28 um of it. ``clk`` is on the west edge at the southwest corner. The result stream, ``rst_n`` and
the scan and test ports (45 pins) leave at the south end of the vertical arm. The top routes on Metal1 to TopMetal2,
and long buses may use TopMetal2 over the partitions.

No row of the cross touches a partition. The horizontal arm holds 13 whole rows and stands 49.98 um tall: its rows
start 0.42 um (one Metal3 track) above the lower partitions' edge and end 0.42 um below the upper ones', so that its
outer Metal1 rails lie inside the arm. On the partitions' edges those rails got no via stack and were fed only from
the centre, which dropped 107 mV at the arm's west end (run "inishmore_ra route 2"); cutting those two rows instead
left the arm 11 rows and stalled detailed routing (run "inishmore_ra route 3"). The north arm's rows continue the
horizontal arm's grid, and the south arm's last row below the arm is left out, so that no two rails of the two
grids come within a rail's width. The TopMetal1 straps stop 2.7 um short of the partitions, so Metal2 straps every
37.8 um tie each rail to the next rails of its net, and the grid script draws each strap on to a single Via1 on
the outer rails, where the grid itself left no via. Each short TopMetal1 strap across the horizontal arm has via
stacks on two rails of its net only, the one below its TopVia2 and the farthest one. A stack on every rail closed
three tracks a rail on Metal2 to Metal5, which left 83 of the 119 Metal3 and Metal5 tracks clear along the arm
against about 200 to 240 nets that cross it (run "inishmore_ra route 12"). Beside a partition the vertical arm's rows stop 2.88 um short,
since the partition's cells stand only 0.96 um inside its outline and the kit's NWell and nBuLay spacing needs
more than that between the two levels' wells (run "inishmore_ra route 2"). Every port that switches has a buffer,
placed beside the port's loads or its driver rather than at the pin, so that the fail stream's 131 buffers do not
wall off the arm's west end. Global placement fills the first 400 um of the west arm to 30% at most and the 240 um
west of the partitions' pin openings to 35%, since the port buffers, hold cells and elastic buffers that gather there
otherwise left rows 70 to 77% full after repair, and the router could not finish (runs "inishmore_ra route 12" to
"inishmore_ra route 14"). Each elastic buffer keeps to 1,300 um of the horizontal arm on its site's side of the vertical arm
during global placement, beside the site's record pins: left free, site 3's spread along the north arm, and its
input bus from the ingress climbed the vertical arm through the crossing, whose Metal4 and TopMetal1 tracks the
links between the sites already fill (global-route overflow 276 in run "inishmore_ra route 31", none in run
"inishmore_ra route 32").

Clocking
--------

The clock enters at the southwest corner. A trunk of placed buffers runs north in the west margin on TopMetal1 and
east along the horizontal arm on TopMetal2 to the centre, about 1,115 + 1,640 = 2,755 um. From the centre an H-tree
with equal stages on every branch drives the taps, which are the four partition clock pins next to the centre and
the roots of the top's local trees along the arms. The branches to the partition pins are short, so the clock script
gives them delay to bring every tap within 150 ps of the others, and it reports each tap's arrival at both corners.
The local trees are built with ``clock_tree_synthesis -clk_nets`` on the tap nets only. They carry a balancing delay
so that the mean late arrival of each branch's registers meets the partitions' registers' mean: the partition tap's
arrival plus the mean late latency behind the partition's clock pin, which the partition's abstract stage writes
into its clock summary (*Inishmore-RA integration notes*, Hand-off views). With the top's registers at the
partitions' mean, the top's port budgets, which sign-off counts from the top's own registers, match those of flat
timing, which counts every register. Before each hold repair the flow also estimates the whole block's mean
arrival from the partitions' taps and clock summaries, and where it lies after the top's own reference it raises
the outputs' minimum delay by the largest gap at any corner. A clock gate whose registers lie nearer to
several taps is cloned first, one copy per tap among the registers that it takes over, so that no gated tree spans
more than one tap's reach: the ingress bank's single gate drove 130 registers spread over 1.6 mm, whose clock then
arrived 1.2 ns after the rest of the top (run "inishmore_ra route 2"). The estimates that balance the tree before
routing miss by up to 0.4 ns at the taps, so a post-route ECO trims the clock on the extracted layout before it
repairs setup and hold: H-tree buffers whose taps all arrive early are sized down (a short branch to a partition
pin may take a delay cell), the balancing cells of each branch step toward the partitions' mean, a branch still
early with all its cells at the slowest takes up to three more at the end of its chain, and a
small gated clock net whose registers all arrive early gets one delay cell (run "inishmore_ra route 5": tap
spread 0.407 to 0.155 ns).

As built (run "inishmore_ra route 17", read by ``checks/clock_tree.tcl`` from the final layout), the clock passes
three trunk buffers, the centre buffer and three H-tree levels on its way to every tap, seven stages in all. The tree
holds 3 trunk buffers, the centre buffer, 21 H-tree buffers, 10 partition-tap buffers and 47 balancing cells in
chains of two to four below the 11 local taps. The post-route trim took 39 steps down in size on the H-tree and
tap buffers (from ``sg13g2_buf_16`` down to ``sg13g2_buf_1`` at most), which brought the tap spread from 0.349 to
0.107 ns at the slow corner with the trim's own estimate.

.. list-table:: Clock wire by group, route 17 (um)
   :header-rows: 1
   :widths: 22 10 12 12 12 12 10 10

   * - Group
     - Cells
     - Metal2 to Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
     - Metal1
     - Total
   * - trunk (with the port's net)
     - 3
     - 153.9
     - 1,832.1
     - 1,262.0
     - 0
     - 0
     - 3,248.0
   * - centre
     - 1
     - 107.9
     - 1,737.9
     - 1,806.1
     - 77.5
     - 0
     - 3,729.5
   * - H-tree
     - 21
     - 976.1
     - 5,590.8
     - 1,928.9
     - 0
     - 39.4
     - 8,535.1
   * - partition taps
     - 10
     - 240.8
     - 6.4
     - 18.7
     - 0
     - 0
     - 265.7
   * - balancing cells
     - 47
     - 650.0
     - 84.3
     - 0
     - 0
     - 0
     - 734.2

The taps arrive as follows on the extracted layout of route 17 (flow timing stage, with the partitions' internal
latency from their Liberty view). Every tap's arrival is in ``runs/inishmore_ra_route_17_taps.txt``.

.. list-table:: Tap arrivals and insertion, route 17
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - tap arrivals
     - 2.119 to 2.267 ns
     - 1.351 to 1.500 ns
     - 0.857 to 0.985 ns
   * - tap spread (limit 0.150 ns)
     - 0.148 ns
     - 0.149 ns
     - 0.128 ns
   * - top registers, latest arrival
     - 4.307 ns
     - 2.773 ns
     - 1.809 ns
   * - insertion to the earliest and latest sink, flat check
     - 3.788 to 4.417 ns
     - 2.413 to 2.838 ns
     - 1.548 to 1.872 ns

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Budget
     - Note
   * - clock pin to the centre (trunk)
     - 1.6 ns
     - *estimate*
   * - centre to the taps (H-tree)
     - 0.8 ns
     - *estimate*
   * - tap to any flop or macro clock pin
     - 2.5 ns
     - partition tree or top local tree
   * - total
     - 4.9 ns
     - limit 5.1 ns

The flat skew limit of 0.70 ns spans every sink of both levels. We split it as follows.

.. list-table:: Skew budget
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Budget
     - Level
   * - macro clock pins ahead of the registers
     - 0.30 ns
     - partition
   * - spread of the tap arrivals
     - 0.15 ns
     - top
   * - spread of the registers, partition and top local trees
     - 0.25 ns
     - both
   * - flat skew over all sinks
     - 0.70 ns
     -

The earliest sink is a macro clock pin in the partition with the earliest tap, at that tap plus the partition's
register latency minus 0.30 ns. The latest is a register behind the latest tap, at most 0.15 ns later at the tap and
0.25 ns later within its tree, which gives 0.30 + 0.15 + 0.25 = 0.70 ns. Inside the partition the registers get 0.20
ns of that 0.25 ns, which makes the partition's own skew limit 0.30 + 0.20 = 0.50 ns with the macro lead included.
The top's local trees must land within 0.05 ns of the partitions' register window.

.. list-table:: Budgets against run "inishmore_ra route 17" (flat check, flow timing and sign-off)
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Limit
     - Measured, slow corner unless named
   * - insertion, pin to any sink
     - 5.1 ns
     - 4.417 ns (flat), 1.872 ns fast
   * - tap spread, all 15 taps
     - 0.15 ns
     - 0.148 ns (flow), 0.128 ns fast
   * - tap spread, the four partition clock pins
     - 0.15 ns
     - 0.034 ns (flat), 0.025 ns fast
   * - skew over all sinks
     - 0.70 ns
     - 0.629 ns (flat), 0.324 ns fast
   * - skew inside a partition, macro lead included
     - 0.50 ns
     - 0.452 ns (flat), 0.209 ns fast
   * - hold at the link and record hops, fast
     - 0 ns
     - +0.054 ns (``u_elastic2/rec_cfg`` into site 2's skid buffer), +0.089 ns and more elsewhere
   * - hold at the scan hops, fast
     - 0 ns
     - +0.007 ns (a hop inside the top's segment of ``u_elastic1``)
   * - hold cells
     - 10% of cell area
     - top 6.88%, partition 3.69% (flat)
   * - static IR drop, partition, VDD and VSS
     - 2.0%
     - 0.060%, 0.055% (ra_site sign-off 11)
   * - static IR drop, top grid, VDD and VSS
     - 1.0%
     - 0.414%, 0.380% (sign-off)
   * - static IR drop summed, VDD and VSS
     - 3.0%
     - 0.474%, 0.435% (``make check-ir``)

The partition's port budgets are held by its own sign-off at every corner, and the top's sign-off times every
crossing net against the partitions' Liberty views, so the 2.45 ns left to a link hop in the cross is not measured
as a figure of its own. The flat check times the same hops through both netlists and passes them in every mode.

The macro lead is there because it helps twice. It cuts the hold padding of every macro input (see Sizes and
margins), and it gives the read path from a macro to its data register back the same 0.30 ns (6.6 - 0.30 + 0.2 of
wire and setup + 0.25 of uncertainty = 6.75 ns of the 8.70 ns period, *estimate*). A lead of 0.50 ns would leave
0.05 ns for all the registers, which no tree meets.

Power
-----

Static IR drop is limited to 3% per rail in total. Since the drops of the two levels add, the partition gets 2.0%
and the top grid 1.0%.

The partition grid is on Metal5 and TopMetal1. Metal5 straps cross the macros' Metal4 supply pins (``VDD``,
``VDDARRAY`` and ``VSS``, with ``VDDARRAY`` joined to ``VDD``), and TopMetal1 straps over the whole partition carry
the supply pins of the abstract. The top grid is TopMetal1 and TopMetal2 with the ring in the 40 um margin.
TopMetal2 straps cross the partitions and join their TopMetal1 pins.

Test
----

Every flop except the reset-generating ones is a scan flop. There are four chains in each partition and four at the
top, and a top chain is one chain from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Order
     - Segment of chain k
   * - 1
     - top segment k
   * - 2 to 5
     - chain k of site 3, site 2, site 1 and site 0
   * - end
     - ``scan_out[k]``

Each segment ends in a lock-up latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high), since every hop crosses from
one tap to another. At about 300 top flops and 625 partition flops a chain, a chain is about 2,800 flops long and
one load takes about 112 us at 25 MHz (*estimate*). Within a partition the chains are stitched by placement.

The top's two synchronizer flops and each partition's reset register stay off the chains. In ``test_mode`` a mux
after each of them drives the reset tree from the ``rst_n`` pin, so shifted data can never reset a chain. The clock
gates take ``scan_en`` on their test enable.

Partition boundary budgets
--------------------------

Every data, handshake and BIST input of the partition goes into a register right at the pin, with no logic
between. Outputs come from registers, and the link output passes a two-way select on its way out: its ready input
is itself registered, so the word to show after a transfer is picked from the two-word output buffer by the
registered ready. Both ends of a stream can't be bare registers with a plain valid/ready handshake at one word a
cycle, and we chose the registered input, which keeps the hold-critical side of every crossing free of logic. A path
across the boundary therefore runs from a register inside one block, through a net in the cross, to a register
inside another, with at most that select at the sending end. We give each inside 3.0 ns, which covers a clock-to-output or a setup time and a buffered wire
across the partition, and leave the rest of the period to the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Delay outside, max
     - Delay outside, min
     - Inside
   * - inputs in ``func`` and ``mbist``
     - 5.45 ns
     - 0.35 ns
     - 3.0 ns
   * - outputs in ``func`` and ``mbist``
     - 5.45 ns
     - 0.0 ns
     - 3.0 ns
   * - inputs and outputs in ``shift``, scan ports aside
     - 36.75 ns
     - 0.35 ns, 0.0 ns
     - 3.0 ns

The max budget follows from 8.70 - 0.25 of uncertainty - 3.0 = 5.45 ns, and in ``shift`` from 40 - 0.25 - 3.0 =
36.75 ns. Between two partition pins (a link hop) the top then has 8.70 - 0.25 - 2 x 3.0 = 2.45 ns, of which up to
0.15 ns goes to the tap spread and the rest to wire and repeaters in the cross. ``rst_n`` is timed like an input, as
recovery and removal at the partition's reset register, with 10 ns inside in ``shift``, where it drives the whole
reset tree through the bypass. ``scan_en`` and ``test_mode`` are fixed by case analysis in every mode.

The 0.35 ns minimum means that the top must not change an input earlier than 0.35 ns after the mean clock arrival at
the partition's registers. The link from site 3 to site 2 needs about 0.32 ns at the fast corner, since the
launching tap may lead by 150 ps and the register launches only 0.15 ns after its clock. The partition cannot add
that delay, because its pins go straight into registers. The top's hold repair therefore places it on the nets in
the cross, which covers the link hops whose ends sit on different taps. About 340 nets cross between the
levels, and at the full two delay cells each the padding would be about 11,000 um2, or 7% of the top's cells against
the 10% limit (*estimate*, an upper bound).

Scan budgets
------------

Each chain segment ends in a lock-up latch (``sg13g2_dllrq_1``) whose ``GATE_N`` takes the clock, so it is
transparent while the clock is low. The last flop launches its bit at a rising edge, the latch passes it at the
falling edge, and the next segment's first flop takes it at the next rising edge. A hop therefore has half a period
of hold margin whatever the skew between the taps, and needs no hold padding in the cross. In return, ``scan_out``
changes half a period after the clock, and its budget counts from the falling edge.

The latch stands at the segment's exit, beside the next site's ``scan_in`` pin or the ``scan_out`` port, and takes
the ungated clock there. The wire from the last flop, which can be anywhere in the partition, comes before D and
has until the falling edge. Inside the partition we give ``scan_out`` 0.8 ns after the falling edge, for the
latch's gate-to-output delay and the port buffer. A chain's first flop can lie across the partition from its
``scan_in`` pin, since the chains are runs of one serpentine over the whole partition, so ``scan_in`` gets 2.5 ns
for that wire and the flop's setup (2.17 ns on the tree stage's estimate for chain 0 of the first build). For a
period T the budgets are then as below, and a hop between two sites leaves the top T - 0.25 - (T / 2 + 0.8) - 2.5
ns for its net in the cross: 0.80 ns in ``func`` and ``mbist`` and 16.45 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port
     - ``func``, ``mbist`` (8.70 ns)
     - ``shift`` (40 ns)
     - Formula, max
   * - partition ``scan_out``, max and min outside
     - 3.30 ns, 0.0 ns
     - 18.95 ns, 0.0 ns
     - T / 2 - 0.25 - 0.8
   * - partition ``scan_in``, max and min outside
     - 5.95 ns, 0.35 ns
     - 37.25 ns, 0.35 ns
     - T - 0.25 - 2.5
   * - top ``scan_out``, max and min outside
     - 1.10 ns, 0.0 ns
     - 16.75 ns, 0.0 ns
     - T / 2 - 0.25 - 3.0
   * - top ``scan_in``, max and min outside
     - 4.35 ns, 0.0 ns
     - 20.0 ns, 0.0 ns
     - T / 2

The top keeps 3.0 ns after the falling edge for ``scan_out``: 0.8 ns inside site 0 and the net from site 0's pin
to the south edge. In ``func`` and ``mbist`` the scan data path is not used, since ``scan_en`` is low, but the
sign-off still times it into the flops' ``SCD`` pins, so these budgets hold in every mode.
