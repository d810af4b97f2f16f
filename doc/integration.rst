Inishmore-RA integration notes
==============================

Inishmore-RA is delivered as one hardened block, ``inishmore_ra``, with its four ``ra_site`` partitions and all 20
SRAM macros inside. It sits between the capture front end, which sends the fail stream, and the tester logic that
collects the repair signatures from the result stream. The ports, formats and rules are in *Inishmore-RA interface*,
and the derivation of the floorplan, clock tree and grid is in *Inishmore-RA plan*.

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

Floorplan and pins
------------------

The four partitions form a 2x2 array about a central cross, which holds the top logic and the clock's H-tree. Site 0
is placed southwest in its own orientation, and the others are mirrored so that every copy's inner edges face the
cross: site 1 about the horizontal axis (northwest), site 2 about the vertical axis (southeast) and site 3 both ways
(northeast). The margin around the array holds the power ring. The fail stream enters at the west end of the
horizontal arm, with its bits alternating between Metal3 and Metal5, and the result stream, ``rst_n`` and the test
ports leave at the south end of the vertical arm on Metal2 and Metal4.

The block routes on every layer up to TopMetal2, which is the top metal of SG13G2, so no chip signal or supply can
pass over it. Every pin lies on the die's edge.

The tables below are generated from the DEF of the routed top by ``make pin-table``.

.. include:: pin_table.rst

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Two rings run in the margin, ``VDD`` outside and ``VSS``
inside, each 10 um wide, 5 um apart and 5 um from the core. Their north and south sides are on TopMetal2 and their
west and east sides on TopMetal1. Every ring side is drawn on to the die's edge, so the chip grid joins the block
there by abutment, on TopMetal2 at the west and east edges and on TopMetal1 at the south and north edges. The spans
are in the supply pin table above.

Inside the ring, ``VDD`` and ``VSS`` TopMetal2 straps (2.2 um wide, 75.6 um pitch) run east and west from ring to
ring and join the partitions' TopMetal1 supply pins. TopMetal1 straps of the same width and pitch run north and
south wherever no partition lies, with one pair along the vertical arm's centre line, and feed the top logic's
rails through via stacks. The straps are pins of the abstract too, but since nothing can be routed above TopMetal2
they are reached only through the ring.

The specification's 3% of static IR drop per rail covers the block from its ring inward, with 2.0% given to the
partitions and 1.0% to the top grid. The drop of the chip grid up to the ring ends must be budgeted at the chip
level.

Clock and reset
---------------

``clk`` is the only clock. Its pin is on the west edge next to the southwest corner (see the pin table). From the
pin, a trunk of placed buffers runs north in the west margin on TopMetal1 and east along the horizontal arm on
TopMetal2 to the centre of the cross, where an H-tree drives the four partition clock pins and the roots of the top
logic's local trees. The specification allows up to 5.1 ns of insertion from the pin to any register or macro. The
flat check on release 1.2 (run "inishmore_ra route 33") measured 4.478 ns at the slow corner and 1.976 ns at the
fast corner. The Liberty view carries that latency, and the chip's clock tree should be balanced against it so that the
front end's and the consumer's registers see the same edge as the block's port registers.

``rst_n`` is asynchronous and active low. Its assertion clears the block at once, and it must stay low for at least
1.5 ns. In functional and BIST modes it clears only the two flops of the reset synchronizer, which need 0.22 ns at
the slow corner. With ``test_mode`` high it drives every reset tree, and the slowest edge at a register (0.89 ns, in
a partition) needs 1.47 ns. These figures come from the kit's pulse-width tables at the slews of run "inishmore_ra
route 29" (``flow/reset_pulse_probe.tcl`` on the flat netlist and parasitics). The release of ``rst_n`` is
synchronized by two ``clk`` edges at the top and one more register in each partition, so ``clk`` must be running
when it is released. While reset is asserted or being released, ``fail_ready`` and ``result_valid`` are low. After
the release, each site clears its count memories (256 cycles), so wait for ``fail_ready`` before sending beats.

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
   * - ``scan_in``
     - ``shift``
     - 20 ns input
     - driven by ``sg13g2_buf_4`` or weaker
   * - ``scan_out``
     - ``shift``
     - 16.75 ns output
     - changes after the falling edge, 10 fF load
   * - ``scan_out``
     - ``func``, ``mbist``
     - 1.10 ns output
     - changes after the falling edge, 10 fF load
   * - ``rst_n``
     - all
     - asynchronous
     - 3.0 ns from the pin to the synchronizer (20 ns in ``shift``), no hold check

The minimum delay is 0 ns on every synchronous port. The block therefore meets hold by itself for any input that
changes no earlier than the mean clock arrival at its port registers. Every port of the block is registered, so no
path runs through it from an input to an output.

Sign-off timed every port against these budgets on the layout of run "inishmore_ra route 33", which release 1.2
reproduces, in every mode at the slow, typical and fast corners, counting from the top's own registers; the flat
check counts from every register, the partitions' among them, and passes too (see Sign-off status).

Modes and scan test
-------------------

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

Scan capture cycles run with ``scan_en`` low and ``test_mode`` high. With ``test_mode`` high, ``rst_n`` drives the
reset trees directly, bypassing the synchronizers, so shifted data can never reset a chain. ``rst_n`` must therefore
be held high while shifting.

The block has four chains. Chain k runs from ``scan_in[k]`` through the top's own segment k and then through chain
k of sites 3, 2, 1 and 0 to ``scan_out[k]``. Each segment ends in a lock-up latch, because every hop crosses from one
clock tap to another. The latch is transparent while the clock is low, so each hop has half a cycle of hold margin,
and ``scan_out`` changes half a period after the rising edge. A tester that strobes ``scan_out`` just before the
next rising edge sees the same shift order as with flops alone. The reset-generating flops are not on the chains, and the clock gates take ``scan_en`` on
their test enable. The check-scan run on the final netlists of run "inishmore_ra route 17" shifted every bit through
all four chains, which hold 4,492 to 4,497 flops, so one load takes about 180 us at 25 MHz. In the RTL,
``scan_out`` is driven low, since the chains exist only in the netlist.

Front end contract
------------------

The front end must follow the handshake and record rules of *Inishmore-RA interface* (Records, Commands). In
practice this means the following:

* Report each failing cell once per region, with the address of its first failing compare.
* End every region with a lane that has ``last`` high. A region with no fail is a lone ``last``.
* Send geometry and repair settings ahead of a region's first lane. A command that reaches a site in mid-region
  only takes effect from the next region.
* Leave a lane with ``valid`` and ``last`` low when a site has nothing to send in a beat.

The first rule matters most. A stuck cell fails six reads of March SS, and the block does not filter repeats,
because an exact filter would need a memory of every cell of a region (1 Mbit). A site counts records, so a cell
reported again is counted again, which can make a line must-repair, cost spares or abort a region that could have
been repaired. A repaired signature still covers every reported cell. The rule is given in *Inishmore-RA
interface*, Records, and its failing cases are 6 and 15 of *Inishmore-RA design review*.

The four sites share one stream. A site allocates after its region ends and takes no records until its signature has
left and its counts are cleared. Once its elastic buffer is full, ``fail_ready`` stays low for every site. At full
size the plan gives up to about 12,400 cycles of allocation for the largest repairable list and 256 cycles of
clearing (*Inishmore-RA plan*, Allocation cycle budget), so the stream runs best when the four sites end their
regions in the same beat.

Memory BIST
-----------

To test the block's own macros, send a configuration beat with a BIST start (opcode 3) in lane 0, after every site's
region has ended. A start that finds a region open is refused with a report, and no test runs. While the test runs
``fail_ready`` is low. The test takes 22,528 cycles (*Inishmore-RA plan*, BIST collar and March SS), and the report
then comes out on the result stream between signature packets. Its format is in *Inishmore-RA interface*, Result
stream.

A set flag names a macro port that failed March SS. The block has no repair for its own macros, so a site with a
flag set can return wrong signatures and should be taken out of use. Each site clears its counts after the test, so
the next region starts clean in any case.

Hand-off views
--------------

``make views`` builds the following views of the top and of ``ra_site``. The README lists their make targets and
paths. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - full layout, with the partitions and macros merged into the top's
   * - LEF
     - outline, pins with their layers and edges, routing obstructions up to TopMetal2, supply pins
   * - Liberty
     - one timing model a corner (slow, typical, fast), each written in its own session so that every corner
       keeps its own clock-to-output
   * - netlist
     - gate-level Verilog, with the partitions as instances of their own netlist
   * - SPEF
     - extracted parasitics for the slow, typical and fast corners, one file a corner and level
   * - SDC
     - constraints for ``func``, ``mbist`` and ``shift``
   * - clock summary
     - the registers' clock latency behind the clock pin, late and early (lowest, mean, highest), with their count,
       one file a corner (``LEVEL_CORNER_clock.txt``); the top's flow balances its own registers to the
       partition's late mean

Sign-off status
---------------

The views to integrate are those of release 1.2 (commit cc7d7b9, tag ``v1.2``, record ``runs/release_1_2.rst``).
One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout built both levels and passed the whole sign-off
of each with the release bars (SIGNOFF PASS, 30 checks for the partition and 31 for the top) and every check of the
project's own. Its layout is that of run "inishmore_ra route 33". What it misses, as the README gives it: its taps
read 0.284 ns apart at the slow corner before the post-route trim, against 150 ps (0.087 ns after the trim). The top
is signed off with the partitions timed through their Liberty views and checked for DRC and LVS as black boxes that
passed at their own level.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result, release 1.2
   * - setup and hold, every mode, slow, typical and fast
     - met at both levels; the top's worst setup +0.654 ns slow and hold +0.0805 ns fast (sign-off); the flat
       check's setup +0.401 ns slow into a clock gate and hold +0.054 ns fast (the outputs +0.19 ns)
   * - fast parasitics
     - 0.88 of nominal in every fast SPEF and in the partition's fast Liberty view (``make check-spef-corners``)
   * - static IR drop
     - ``VDD`` 0.486% and ``VSS`` 0.437% summed over both levels, against 3%
   * - DRC, LVS, routing
     - clean at both levels; sign-off's DRC does not check metal density
   * - antenna
     - sign-off's check and the stricter deck of ``make check-antenna`` pass at both levels
   * - clock
     - insertion 4.478 ns, skew over all sinks 0.535 ns, partition taps within 0.075 ns (flat check, slow); all
       15 taps within 0.087 ns after the post-route trim, 0.284 ns before it (the target of 150 ps before the trim
       is open, see the README)
   * - scan
     - every bit shifted through all four chains (check-scan)

The views of this release serve integration. Metal density and fill are not checked by the sign-off and are the
chip's. What is still open is listed in the README. Sign-off timed the levels with the flow platform's copy of the
standard-cell Liberty (revision 0.1.3), the flow and the flat check with the kit's (revision 0.1.4), on which the
worst setup path reads up to 146 ps less slack; the flat check's figures above are on the kit's views.

Release 1.1's views
~~~~~~~~~~~~~~~~~~~

Release 1.1 (commit 1d52ad0, tag ``v1.1``, record ``runs/release_1_1.rst``) has the layout of run "inishmore_ra
route 24". Its lock-up latches and scan budgets are those of release 1.2. The views of this release serve
integration. Its GDS is not fit for tape-out until the partition's antenna faults below are repaired. Two points
concern its views:

* The partition's GDS breaks the antenna rule on three SRAM inputs, each with two gates inside the macro:
  ``u_sram_level_col.u_macro/A_ADDR[7]`` at a ratio of 224.5 from Metal2, ``u_sram_level_row.u_macro/B_ADDR[7]``
  at 224.2 from Metal3, and a third input of ``u_sram_level_col`` at 211.5 from Metal3, against 200. The macros'
  own wires carry up to 41% of the limit, and the router's check reads them only as the LEF's summary, so
  sign-off's antenna check passes. The figures are from ``make check-antenna-ra_site`` on the partition of commit
  1d52ad0 built again, whose final DEF and netlist equal the release's digests (run "release 1.1 antenna"). The
  top's GDS holds the same partition four times and was not run through the deck. Release 1.2 puts a diode beside
  every SRAM input and beside every gate that an SRAM drives.
* The fast views of releases 1.0 and 1.1 are light. Their fast SPEF of both levels, and the partition's fast
  Liberty view written from it, carry 0.786 times the nominal wire capacitance instead of 0.88, so every fast wire
  is 10.7% short of its capacitance and hold read on them is optimistic. A team that holds those views should
  time the fast corner on the typical SPEF scaled by 0.88 (``flow/spef_scale.py``), or take release 1.2's. On the
  scaled parasitics release 1.1's flat check passes with hold +0.039 ns.

Release 1.0's views come with the notes of its tag.

Known limits
------------

* A busy site stalls the whole fail stream (see Front end contract).
* A region whose list passes 819 entries, or whose remaining fails pass 2RC after capture, is aborted.
* The allocation time of a region that needs backtracking is not bounded by the 18,000-cycle target, which covers
  a full list without backtracking.
* Region numbers in the header count modulo 32.
