Inishmore-RA interface
======================

Inishmore-RA takes fail records from the capture front end of a four-site DRAM tester and returns one repair
signature for every repair region of every site. A region is 1,024 rows by 1,024 columns with ``SPARES`` spare
rows and ``SPARES`` spare columns (16 at full size). Everything runs on the one clock ``clk`` at 115 MHz
(8.70 ns). This document gives what is seen at the ports, which is enough to build a checker from. The sizes,
floorplan and clocking are in the *Inishmore-RA plan*.

All handshakes are valid/ready. A transfer happens at a rising edge of ``clk`` where valid and ready are both
high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may change at any
edge and never waits for valid.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - clock, 8.70 ns in ``func`` and ``mbist``, 40 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``fail_valid``, ``fail_ready``
     - in, out
     - 1, 1
     - fail stream handshake
   * - ``fail_header``
     - in
     - 1
     - 1 marks a configuration beat (four commands), 0 a record beat (four records)
   * - ``fail_data``
     - in
     - 128
     - lane k (bits 32k+31 to 32k) belongs to site k
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - result stream handshake
   * - ``result_data``
     - out
     - 32
     - signature and BIST report words
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains (``scan_out`` is low until scan is inserted)

Records
-------

In a record beat each lane holds one record.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``valid``
     - the lane carries a fail
   * - 30
     - ``last``
     - the region ends after this lane
   * - 29:20
     - ``row``
     - failing row
   * - 19:10
     - ``column``
     - failing column
   * - 9:0
     -
     - zero, ignored

A lane with ``valid`` and ``last`` both low carries nothing. A lane with ``last`` high and ``valid`` low closes
the region without a fail, so a region with no fails is a lone ``last``. The front end must report each failing
cell once per region, with the address of its first failing compare, in the way that the repair array of *A
Novel Approach of Repair in BISR for RAMs* (Proposed System) stores each fault address once. A site counts
records, so a cell that is reported twice is counted twice. That can cost spares, make a line must-repair, or
abort or fail a region that could have been repaired, but a repaired signature still covers every reported cell.

A region opens at the first lane of its site with ``valid`` or ``last`` high, and closes with the lane that has
``last`` high.

Commands
--------

In a configuration beat each lane holds one command for its site.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode (bits 31:28)
     - Command
     - Fields
   * - 0
     - none
     - the lane is ignored
   * - 1
     - geometry
     - bits 19:10 last row index (rows minus one), bits 9:0 last column index
   * - 2
     - repair settings
     - bits 14:12 backtrack depth, bits 9:5 spare rows, bits 4:0 spare columns
   * - 3
     - BIST start
     - lane 0 only, for the whole subsystem; ignored in lanes 1 to 3
   * - 4 to 15
     - reserved
     - the lane is ignored

Bits that a command does not name are ignored. A spare count above ``SPARES`` is taken as ``SPARES``, and a depth
above 4 as 4. After reset a site has 1,024 rows, 1,024 columns, ``SPARES`` spare rows and columns and a depth of
4.

Commands travel through the site's elastic buffer in stream order with the records. A site latches its settings
when a region opens, so a region uses the last geometry and repair settings that reached the site ahead of its
first lane. A command that arrives while a region is open therefore applies from the next region on, and the open
region is not disturbed.

A BIST start in lane 0 is not passed to site 0. The other lanes of that beat are passed to their sites as usual,
ahead of the start.

Capture
-------

Each site takes its records in stream order, at one record per cycle. Below, R and C are the region's spare rows
and columns, and a line is *assigned* once a spare covers it. For each lane with ``valid`` high:

1. A row at or above the number of rows, or a column at or above the number of columns, is dropped and sets the
   region's range flag.
2. In an aborted region the record is dropped.
3. A record on an assigned row or column is dropped.
4. Otherwise the row's and the column's fail counts go up by one and the record is appended to the fail list.
   Appending to a list that holds 819 entries aborts the region instead.
5. If the row's count now passes C, the row is must-repair: it takes a spare row, or aborts the region when all R
   spare rows are assigned. Then the same holds for the column against R.

During capture a count only goes up, so the fails of a must-repair line stay in the counts of their crossing lines
until the region closes.

The result is the same as if records were taken one at a time, however closely they follow each other. A record
right behind the one that made its line must-repair is dropped by step 3.

When the region closes, a site that has not aborted counts the list entries that lie on no assigned line. If that
count passes 2RC (512 at full size), the region is aborted. Otherwise the entries that lie on no assigned line are
the region's remaining fails, and the count of a line is the number of remaining fails on it.

Allocation
----------

The allocator repeats the steps below until one of them ends the region. rR and rC are the spare rows and columns
not yet assigned.

1. With no remaining fail the region is *repaired*.
2. If rR is 0 and some row's count passes rC, or rC is 0 and some column's count passes rR, the allocator
   backtracks (below).
3. Otherwise it picks a line. Among rows, if rR is above 0, the candidate is the row with the highest count, the
   lowest row index among equals. Among columns, if rC is above 0, likewise. The row is taken when its count is at
   least the column's, so rows win a tie. A dimension with no spare left has no candidate.
4. The line is assigned. Its remaining fails are covered, so each of them is removed from the count of its
   crossing line. The assignment is pushed onto the decision stack as an unflipped decision.

The decision stack keeps the newest decisions, up to the backtrack depth D. When it is full, a push drops the
oldest decision, which then stays. With D of 0 the stack is always empty.

To backtrack, the allocator pops the newest decision and undoes it, and every line that it assigned is free
again with its old count. If that decision was already flipped, it goes on to the next one. The first unflipped
decision popped is retried the other way: instead of the line, every crossing line that holds one of its
remaining fails is assigned, in the order of those fails in the fail list (a crossing line that holds several of
them is assigned at the first). If the other dimension has too
few spares left for that, the flip fails and the allocator backtracks again. Otherwise the flipped decision is
pushed back and the loop goes on at step 1. When the stack is empty the region is *unrepairable*.

For example, with R = C = 2 and fails at (0,0), (0,1) and (1,0), row 0 and column 0 both have count 2, and row 0
is taken. That leaves (1,0), where row 1 and column 0 both have count 1, so row 1 is taken and the region is
repaired with rows 0 and 1.

Signatures
----------

After the region closes, and allocation if it ran, the site sends one packet of 16-bit words on its link. The
packet is a header, one word per assigned line, and a pad word when needed to make the number of words even.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - site
     - ``site_id`` of the partition
   * - 13:12
     - status
     - 0 repaired, 1 unrepairable, 2 aborted (3 is never sent by a site)
   * - 11
     - range
     - a record of the region lay outside the geometry
   * - 10:6
     - region
     - region number of the site, counted from 0 after reset, modulo 32
   * - 5:0
     - spares
     - number of spare words that follow, 0 to 2 x ``SPARES``, always 0 unless repaired

.. list-table:: Spare word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15
     - one
     - always 1
   * - 14
     - dimension
     - 0 spare row, 1 spare column
   * - 13:10
     -
     - zero
   * - 9:0
     - line
     - row or column index

The pad word is zero. Spare words come in the order in which their lines were assigned: must-repair lines in the
order that capture flagged them, then the allocator's lines in the order of the final decisions.

Sites pass packets towards the top on their links (site 3 to 2 to 1 to 0, then the result unit). A packet is sent
whole, without words of another packet between its words. Each site sends its own packets in region order. The
order of a site's own packet and a packet passing through it is free.

Result stream
-------------

The result unit pairs link words: ``result_data`` bits 31:16 hold the first word of a pair and bits 15:0 the
second. Every packet has an even number of words, so a packet always starts in bits 31:16 of a result word.

A BIST report is a packet of two result words, sent between signature packets.

.. list-table:: BIST report
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Meaning
   * - 0
     - 31:30
     - zero
   * - 0
     - 29:28
     - 3, which marks a report (a signature header never has status 3)
   * - 0
     - 27
     - refused: the start found an open region and no test ran
   * - 0
     - 26:18
     - zero
   * - 0
     - 17:9, 8:0
     - fail flags of site 1 and site 0
   * - 1
     - 31:18
     - zero
   * - 1
     - 17:9, 8:0
     - fail flags of site 3 and site 2

.. list-table:: Fail flags of a site (also its ``bist_fail`` port)
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Macro port
   * - 0, 1
     - row count memory, port A and port B
   * - 2, 3
     - column count memory, port A and port B
   * - 4, 5
     - row level map, port A and port B
   * - 6, 7
     - column level map, port A and port B
   * - 8
     - fail list (single port)

Memory BIST
-----------

A BIST start closes the ingress. ``fail_ready`` is low from the second cycle after the start is accepted, so at most
one beat can follow it, and that beat is held in the ingress until the second word of the report has been taken on
the result stream. The start waits until the beats ahead of it are in the elastic buffers. If a site then has an
open region, the start is refused at once with a report whose refused bit is set and whose flags are zero, because
that region can only be closed by a ``last`` that is held behind the start. Otherwise the start waits until every
elastic buffer is empty, then eight more cycles, then until every site is idle, and the test runs.

The test clears every fail flag and runs March SS, {w0; up(r0,r0,w0,r0,w1); up(r1,r1,w1,r1,w0);
down(r0,r0,w0,r0,w1); down(r1,r1,w1,r1,w0); r0}, on all 20 macros at once, first through port A of every macro and
then through port B of the two-port ones, one operation per cycle and 22 operations per address. A read that does
not return the background in every bit sets the flag of that macro port. The flags stay set until the next test.
When the test ends the report goes out, and each site clears its count memories again before it takes another
record, so the next region starts from zero counts even if a macro is faulty. The macros' rule that no access is
made in the cycle before or after ``BIST_EN`` changes is kept.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Records on the same count word in consecutive cycles (any distance)
     - every update counts, as if taken one at a time
   * - A record right behind the one that made its line must-repair
     - dropped, as if taken one at a time
   * - Row and column of one record both become must-repair
     - the row is assigned first, then the column
   * - A command between records of one region
     - applies from the next region
   * - A site's own packet and a passing packet
     - order free, each packet whole
   * - BIST start and an open region
     - refused, report with the refused bit
   * - BIST start right behind a ``last``
     - waits for the region's signature and for idle, then runs
   * - BIST report and signatures still on the links
     - order free, each packet whole

Reset
-----

There is one clock domain and one reset. ``rst_n`` is asynchronous. Asserting it clears every register at once.
Its release is synchronized (two ``clk`` edges at the top and one more register in each partition). While reset is
asserted or being released, ``fail_ready`` is low and ``result_valid`` is low, and no port accepts a transfer.

With ``test_mode`` high and ``scan_en`` low, as in a scan capture cycle, ``rst_n`` drives every reset tree directly
without the synchronizers, so a release takes effect at the first ``clk`` edge after ``rst_n`` rises and
``fail_ready`` rises at that edge.

A reset in mid-traffic discards everything held: open regions, the lists, allocation in progress, packets on the
links and in the result unit, and a BIST run. Settings return to their defaults and region numbers restart at 0.
After reset each site clears its count memories (256 cycles) before it takes a record. The elastic buffers may
take a few beats in that time, so ``fail_ready`` can rise and fall again before the sites take records.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Error
     - Response
   * - List past 819 entries
     - region aborted (status 2)
   * - More than 2RC remaining fails after capture
     - region aborted (status 2)
   * - A must-repair line with no spare left in its dimension
     - region aborted (status 2)
   * - Row or column outside the geometry
     - record dropped, range flag set in the header
   * - Command mid-region
     - applies from the next region
   * - Repeated report of a cell
     - counted again, see Records
   * - BIST start with a region open
     - refused report
   * - Reserved opcode, BIST start in lanes 1 to 3
     - lane ignored
   * - No repair within the spares and the depth
     - status 1, unrepairable

Partition ports
---------------

Each partition is the same ``ra_site`` and differs only by ``site_id``. Every data, handshake and BIST input goes
straight into a register, and each valid/ready input has a two-entry skid buffer, so that its ready comes from a
register. While the partition's ``rst_n`` is low, and at the first two ``clk`` edges after it rises (the first edge
alone with ``test_mode`` high), ``rec_ready``, ``link_in_ready`` and ``link_out_valid`` are low, so a word offered
then is taken at a later edge.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the top's synchronized reset
   * - ``site_id``
     - in
     - 2
     - static, goes into every header
   * - ``rec_valid``, ``rec_ready``
     - in, out
     - 1, 1
     - record and command handshake from the elastic buffer
   * - ``rec_cfg``, ``rec_data``
     - in
     - 1, 32
     - 1 marks a command; a record or command word as above. A command other than geometry or repair settings is
       ignored
   * - ``link_in_valid``, ``link_in_ready``, ``link_in_data``
     - in, out, in
     - 1, 1, 16
     - packets from the upstream site
   * - ``link_out_valid``, ``link_out_ready``, ``link_out_data``
     - out, in, out
     - 1, 1, 16
     - packets towards the top
   * - ``bist_en``
     - in
     - 1
     - high for the whole test. An operation counts only when ``bist_en`` is high in the two cycles before it, in its
       own cycle and in the next, and is ignored otherwise
   * - ``bist_port``
     - in
     - 1
     - 0 port A, 1 port B
   * - ``bist_op``
     - in
     - 2
     - 0 none, 1 write, 2 read, 3 none
   * - ``bist_addr``, ``bist_data``
     - in
     - 9, 1
     - word address and background bit
   * - ``bist_fail``
     - out
     - 9
     - sticky fail flags, cleared when ``bist_en`` rises
   * - ``idle``
     - out
     - 1
     - registered: no open region, nothing in the skid buffer, counts cleared, no own packet pending
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan (``scan_out`` low until scan is inserted)

A read on the broadcast BIST bus reaches ``bist_fail`` within eight cycles. The top waits 16 cycles after the last
operation before it reads the flags.
