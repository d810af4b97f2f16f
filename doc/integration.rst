Inishmore-RA integration notes
==============================

Inishmore-RA is delivered as one hardened block, ``inishmore_ra``, with its four ``ra_site`` partitions and all 20
SRAM macros inside. It sits between the capture front end, which sends the fail stream, and the tester logic that
collects the repair signatures from the result stream. The ports, formats and rules are in *Inishmore-RA interface*,
and the outline, pin edges and clock structure are in *Inishmore-RA plan*.

Instantiation
-------------

The block has no parameters to set at the chip level. Tie ``scan_en`` and ``test_mode`` low in functional use, or
drive them from the chip's test controller.

.. code-block:: systemverilog

   inishmore_ra u_inishmore_ra (
     .clk          (tester_clk),
     .rst_n        (tester_rst_n),
     .fail_valid   (capture_fail_valid),
     .fail_ready   (capture_fail_ready),
     .fail_header  (capture_fail_header),
     .fail_data    (capture_fail_data),
     .result_valid (repair_result_valid),
     .result_ready (repair_result_ready),
     .result_data  (repair_result_data),
     .scan_en      (test_scan_en),
     .test_mode    (test_mode),
     .scan_in      (test_scan_in[3:0]),
     .scan_out     (test_scan_out[3:0])
   );

The block uses every routing layer up to TopMetal2, so chip signals must not be routed over it. Its supplies are
taken from the ring and the TopMetal2 straps of its own grid. The block's IR budget covers its own grid only, so the
drop of the chip grid up to the block's supply pins must be budgeted at the chip level.

Clock and reset
---------------

``clk`` enters at the southwest corner and is the only clock. Inside the block it takes up to 5.1 ns to reach a
register or macro (the specification's insertion limit). The Liberty view carries that latency, and the chip's clock
tree should be balanced against it so that the front end's and the consumer's registers see the same edge as the
block's port registers.

``rst_n`` is asynchronous and active low. Its assertion clears the block at once, however short it is, and its
release is synchronized inside, so ``clk`` must be running when it is released. After the release, wait for
``fail_ready`` before sending beats. During scan ``test_mode`` routes ``rst_n`` straight to the reset trees, so
``rst_n`` must be held high while shifting.

Front end contract
------------------

The front end must follow the handshake and record rules of the interface (Records, Commands). In practice this
means the following:

* Report each failing cell once per region, with the address of its first failing compare. A cell reported again
  is counted again, which can cost spares or abort a repairable region. The block does not filter repeats.
* End every region with a lane that has ``last`` high. A region with no fail is a lone ``last``.
* Send geometry and repair settings ahead of a region's first lane. A command that reaches a site in mid-region
  only takes effect from the next region.
* Leave a lane with ``valid`` and ``last`` low when a site has nothing to send in a beat.

The four sites share one stream. A site allocates after its region ends and takes no records until its signature has
left and its counts are cleared. Once its elastic buffer is full, ``fail_ready`` stays low for every site. At full
size a region takes up to about 12,400 cycles of allocation and 256 cycles of clearing (see the plan, Allocation
cycle budget), so the stream runs best when the four sites end their regions in the same beat.

Port timing
-----------

The port budgets are the specification's and count from the mean clock arrival at the block's port registers. The
chip has the rest of the period for its own register and the wire across the die.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Ports
     - Modes
     - Delay outside, max
     - Note
   * - ``fail_valid``, ``fail_header``, ``fail_data``
     - ``func``, ``mbist``
     - 4.3 ns input
     - driven by ``sg13g2_buf_4`` or weaker
   * - ``fail_ready``
     - ``func``, ``mbist``
     - 4.3 ns output
     - 10 fF load
   * - ``result_ready``
     - ``func``, ``mbist``
     - 3.9 ns input
     - driven by ``sg13g2_buf_4`` or weaker
   * - ``result_valid``, ``result_data``
     - ``func``, ``mbist``
     - 3.9 ns output
     - 10 fF load
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 20 ns input, 20 ns output
     -
   * - ``rst_n``
     - all
     - asynchronous
     - bounded by a maximum delay to the synchronizer, no hold check

The minimum delay is 0 ns on every synchronous port. The block therefore meets hold by itself for any input that
changes no earlier than the mean clock arrival at its port registers. Every port of the block is registered, so no
path runs through it from an input to an output.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Chip settings
     - Use
   * - ``func``
     - ``scan_en`` and ``test_mode`` low
     - normal operation
   * - ``mbist``
     - as ``func``
     - timing mode of the memory test, which the chip starts with a BIST start command
   * - ``shift``
     - ``test_mode`` high for the whole scan test, ``scan_en`` high while shifting, ``clk`` at 25 MHz
     - scan load and unload

Scan capture cycles run with ``scan_en`` low and ``test_mode`` high. ``scan_out`` is driven low until scan is
inserted.

Hand-off views
--------------

The Makefile builds the following views of the top and of ``ra_site``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - full layout, partitions and macros merged
   * - LEF
     - outline, pins with their layers and edges, routing obstructions up to TopMetal2, supply pins
   * - Liberty
     - one timing model a corner (slow, typical, fast), each written in its own session so that every corner
       keeps its own clock-to-output
   * - netlist
     - gate-level Verilog, with the partitions as instances of their own netlist
   * - SPEF
     - extracted parasitics for each corner, one file per level
   * - SDC
     - constraints for ``func``, ``mbist`` and ``shift``

Memory BIST
-----------

To test the block's own macros, send a configuration beat with a BIST start (opcode 3) in lane 0, after every site's
region has ended. A start that finds a region open is refused with a report, and no test runs. While the test runs
``fail_ready`` is low. The test takes about 22,600 cycles (see the plan, BIST collar and March SS), and the report
then comes out on the result stream between signature packets. Its format is in the interface (Result stream).

A set flag names a macro port that failed March SS. The block has no repair for its own macros, so a site with a
flag set can return wrong signatures and should be taken out of use. Each site clears its counts after the test, so
the next region starts clean in any case.

Known limits
------------

* A busy site stalls the whole fail stream (see Front end contract).
* Repeated reports of one cell are counted, not filtered. Filtering them exactly would need a memory of every
  cell of a region (1 Mbit), which a partition does not have.
* A region whose list passes 819 entries, or whose remaining fails pass 2RC after capture, is aborted.
* The allocation time of a region that needs backtracking is not bounded by the 18,000-cycle target, which covers
  a full list without backtracking.
* Region numbers in the header count modulo 32.
* The block's figures are the plan's until a sign-off run has passed at every level. The README gives the
  current status and the measured results.
