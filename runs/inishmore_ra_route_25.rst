inishmore_ra routes 25 to 30: fast parasitics at 0.88 of nominal, a clock trim that holds once routed
=====================================================================================================

These routes carry two changes over release 1.1. The four extraction scripts now give ``adjust_rc`` the fast factor
itself, so every fast SPEF, the partition's fast Liberty view, the ECO's fast readings and the flat check's fast
corner carry 0.88 of the nominal capacitance (release 1.1 wrote 0.786). And the post-route trim no longer resizes
any trunk or H-tree buffer: an early subtree gets a delay cell in front of its root instead. The partition and the
top's stages up to detailed routing are those of the fast-rc trial (``runs/fast_rc_trial.rst``), whose inputs
equal these to the byte, so the stages were taken from its build folder and only the ECO and the stages after it
ran again: route 25 at commit 7050952, route 26 at that commit with the stage picks moved ahead of the balancing
(the first part of commit 1cc5e71), route 27 at commit 1cc5e71, routes 28 and 29 with the two changes that the
commit after it adds, one at a time, and route 30 with one more change on top, which the flow does not keep.

Why the trial's buffers below the taps drifted
----------------------------------------------

We read the trial's routed databases and timed the routed top with the trim's own edits replayed
(``flow/trim_wire_probe.tcl``, excerpt in ``runs/inishmore_ra_route_25_probe.txt``). The cause is the timer, not
the router:

- A net whose pins are disconnected and connected again loses its extracted wire in OpenSTA, and from then on reads
  as pin capacitance alone. The tap net of ``clk_htree_east10`` carries 0.0975 pF of wire. Once a buffer below the
  tap drives it, the timer reads 0.0000 pF, and the tap comes at 2.180 ns with a 0.027 ns edge. The same happens
  when the edit is undone with the same pins as before (2.080 ns, against 2.105 ns extracted), so every trial
  insertion that the trim rejected left its net light too.
- Read so, a smaller buffer below a tap looked faster, and the trim took five of them down to ``sg13g2_buf_2``.
  Routed and extracted, ``sg13g2_buf_2`` drives the 0.1 pF tap nets at edges of about 0.36 ns, which made the taps
  0.2 to 0.3 ns late and the clock-pin slew fail at sign-off.
- The routes themselves moved little. ``clk_htree_east10_clk`` kept its layers and length (506.8 um routed before
  the trim, 420 um of it on Metal5; 516.7 um after). ``clk_htree_south00_clk`` went from 620.9 to 714.5 um, with
  more of it on Metal2, because the ECO gave a net whose pins changed a guide over all its pins.
- A second source showed once the wire was given back (trial a below): every resized H-tree buffer reroutes the
  long nets at both of its pins, and a rerouted net does not come back with the same delay. In trial a the
  centre's net, rerouted after the trim had resized four of its loads, moved the four branches by -0.052 to
  +0.028 ns.

Trials on the routed top
------------------------

Each trial ran the ECO stage alone on the fast-rc trial's routed database, at 8 threads, and judged the taps on the
ECO's own extracted reading after each round (slow corner). The trim aims at the latest tap, with a tolerance of
0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Trim
     - trim's reading
     - after round 1
     - after round 2
     - what the traces showed
   * - fast-rc trial: buffers below early taps, tree buffers resized, new nets read without wire
     - 0.060
     - n/a
     - 0.326 (final)
     - buffers below the taps at ``sg13g2_buf_2``, 0.2 to 0.3 ns late
   * - a: as the trial, with each moved net's extracted wire given back as a lumped load, and the moved tap net's
       global route kept
     - 0.101
     - 0.202
     - 0.201
     - the buffers below now read right (0.168 ns for ``clk_htree_east10_below``'s stage on both readings); the
       rerouted centre net moved the branches, and a lumped load read ``clk_htree_south00`` 0.044 ns late
   * - b: no resizing; a copy of the root below a delay cell at an early subtree's output, its net's load set to
       keep the root's delay
     - 0.113
     - 0.226
     - not run
     - a lumped net has no wire delay and no slew loss to its loads, so the subtrees below read 0.04 ns early at
       each level (the east taps 0.17 ns); eight cells beside the centre left the ECO router 44 markers there
   * - c: no resizing; a delay cell in front of an early subtree's root, on its input net, which keeps its wire;
       the second round kept each stage's taps under the latest free tap
     - 0.095
     - 0.089
     - 0.107
     - round 1 held to 0.006 ns; the second round moved three stages by 0.11 ns and widened the spread
   * - d (route 25): as c, the second round picks for the smallest spread and changes a cell only for a gain of
       0.01 ns
     - 0.095
     - 0.089
     - 0.085
     - no change in round 2

A first run of b read a new stage's taps before the stage existed and chased its own latest tap up to 2.70 ns; it
was stopped and is not in the table. Every trial and route repeated to the digit where its inputs were equal
(trial d and route 25 give the same ECO report).

The trim as it stands
---------------------

The trim on the routed top (``flow/clock_trim_eco.tcl``) no longer resizes or moves any trunk or H-tree buffer.
For the highest subtree whose taps all arrive more than 0.05 ns before the latest tap, it puts a delay cell in front
of the subtree's root, on the root's input net, and picks the slowest of ``ECO_STAGE_CELLS`` that keeps the
subtree's taps from passing the latest. The input net keeps its extracted wire in the timer, and the new pin has
no node in it, so the wire delay to the root's old pin (measured before the edit) is added to the taps below. The
centre's net is left alone. Once every stage is in, each delay cell is picked again for the smallest spread, and
only then are the local trees balanced and the early registers given their delay cells. In the ECO, a net that
swapped one pin keeps its global route with the gcells of both cells added.

Routes 25 to 29 showed more effects, each fixed in the next route:

- In route 25 the stages were picked again after the balancing. One pick moved ``clk_htree_north00`` by 0.114 ns,
  past the 63 registers that the balancing had aimed at its old arrival, which then came at 4.62 ns. The flat
  check's skew over all sinks read 0.748 ns. Route 26 picks before the balancing (0.608 ns in the flow's report).
- Route 26's flat check still read 0.703 ns, from two ``u_elastic1`` registers behind a clock gate that came
  0.263 ns before the register target, inside the 0.3 ns margin of the early-register step. Route 27 takes that
  margin to 0.25 ns.
- The top's hold cells stood at 8.50% and 8.23% of cell area. The hold repairs before routing pad on estimated
  clocks and parasitics, and on the corrected fast views the stage after the tree already padded 259 delay cells
  (3.94%, against 221 and 3.32% in release 1.1). After the trim 272 of 520 data-path delay cells had at least
  0.05 ns of hold to spare beyond their own delay. Route 27's second ECO round takes out each delay cell whose
  paths keep ``ECO_HOLD_KEEP`` (0.1 ns) of hold without it, the ECO's hold margin and as much again for the joined
  net, which is read without its wire until it is routed, as long as no pin on the joined net gets a slower edge
  and the net stays within the Liberty fanout of 8. On the trial build it took out 146 cells and read 6.43%. A first
  version gave the joined nets a guide over all their pins and left 193 markers near the centre after twelve
  passes; with both old nets' global routes the round routed clean in five.
- In route 27 the antenna stage, after the ECO, put a diode on a 1,800 um local clock net and routed it again.
  The clock gate at its far end, ``u_mbist/u_report_gate.u_cell_south00``, came 0.12 ns later than the second
  round had read (its delay 0.249 to 0.371 ns at the fast corner, as the net lost TopMetal2 for lower metals), and
  the scan hop ``u_result/skid_tail[9]_reg`` to ``u_mbist/report_word1[12]_reg`` missed hold by 0.012 ns. Route
  28 adds a third ECO round to the antenna stage, on its own routed and extracted result, for setup and hold.
- Route 28's early-register step took a ``sg13g2_dlygate4sd1_1`` for four ``u_result`` registers, whose clock
  pins then saw 178.6 ps at the typical corner against 150 (top sign-off FAIL on clocks). Route 29 keeps that
  step's delay cells to the trim's slew cap, ``ECO_TAP_MAX_SLEW`` (0.16 ns at the slow corner).
- In route 29 the antenna stage moved the ``clk_htree_north00`` tap from 2.36 to 2.44 ns, and the taps read
  0.165 ns apart. Route 30's third round picked the trim's delay cells again on that result as well. It took
  ``clk_htree_north0_delay`` from ``sg13g2_dlygate4sd1_1`` to ``sg13g2_buf_1`` and read the taps at 0.075 ns, but
  the rerouted input net of that stage moved the north branch's registers, and once routed the round read hold
  -0.002 ns at the fast corner. The flow does not keep this change, and route 29 is the layout that is signed off.

Global-route overflow
---------------------

The global route is the fast-rc trial's, 196 against release 1.1's 87 (Metal1 3, Metal3 2, Metal4 49, Metal5 75,
TopMetal1 64, TopMetal2 3). The corrected fast views changed the top's hold repair after the tree (259 delay cells
against 221), and with it about 2.5% of the vertical wire in the arm within 200 um of the centre (y 1,000 to 1,520
um): local clock trees 6,335 against 5,854 um, links 23,785 against 23,288 um, other nets 48,948 against 47,931 um.
There Metal2, Metal4 and TopMetal1 already carry 179 to 182 of the 198 tracks in release 1.1 as well. The nets are
the partition-to-partition links and scan hops, u_elastic3's nets that the placer spreads up the north arm, and the
20 site_fail nets of sites 0 and 1 down to their capture flops. Each link leaves its Metal3 pin on a short Metal5
stub, and where Metal4 is full the layer assignment puts the vertical run on TopMetal1, which has about three
tracks a gcell less two straps and the H-tree's centre leg. Metal5 along the west arm (x 856 to 1,742 um) is over
by one track in each hot gcell. With every hold cell of the repair stage removed the database still overflows by
175, while release 1.1's routes with none, so the hold cells are not the driver.

Attempts on the grt stage, each judged at the stage's first global route (the first four) or the whole stage:

.. list-table::
   :header-rows: 1
   :widths: 52 8 8 8 8 16

   * - Change
     - Metal4
     - Metal5
     - TopMetal1
     - Total
     - grt hold, fast
   * - none (route 25)
     - 49
     - 75
     - 64
     - 196
     - +0.022 ns
   * - gcell grid aligned with the cross (``-grid_origin``); accepted, no effect
     - 49
     - 75
     - 64
     - 196
     -
   * - Metal2 adjustment 0.5 over the vertical arm, y 1,000 to 1,500 um (Metal2 95)
     - 193
     - 83
     - 75
     - 473
     -
   * - 40 congestion iterations
     - 49
     - 49
     - 238
     - 342
     -
   * - the 83 diodes at the partitions' pins left out of the first route
     - 84
     - 61
     - 29
     - 187
     -
   * - 20% partial placement blockage over the vertical arm, y 1,000 to 1,510 um, place to grt
     - 117
     - 48
     - 28
     - 218
     - -0.027 ns

None reaches 87. What would relieve the arm is placing the logic that the nets through the centre serve (u_mbist's
capture for sites 0 and 1 in the west arm, u_elastic3 beside site 3's pins), which was not tried. The congestion
stage's GUI heat map could not be drawn here, since ``xvfb-run`` is not installed on this machine; the gcells were
read from the global router's reports instead.

Detailed routing's long pass
----------------------------

Read from the router logs of release 1.1 and the fast-rc trial, at ``-verbose 1``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Log
     - pass
     - markers in
     - elapsed, cpu/elapsed
     - densest cluster
   * - release 1.1, route
     - 5th, guides tiles
     - 46
     - 1,295 s, 1.00
     - 38 markers in 20 x 24 um at u_site0's pin row, x 1,611 to 1,631 um in the west arm (Metal5 shorts)
   * - fast-rc trial, route
     - 5th, guides tiles
     - 87
     - 1,425 s, 1.00
     - 54 markers around ``clk_htree_west01`` and its diode, x 1,154 to 1,177 um
   * - fast-rc trial, antenna round 1
     - 4th, guides tiles
     - 65
     - 2,049 s, 1.00
     - 38 markers in 3 x 8 um on two new diodes beside ``port_buffer_fail_data_60``

The optimization passes run about six threads' worth (cpu/elapsed 5.9 to 6.7). Once tens of markers remain the
router turns to guides-tiles passes, and every one of them in these logs runs at 1.00 to 1.16. In the first of them
the progress counter stops for 21.5, 23.6 and 34.1 minutes while the process grows by 570 to 770 MB, then the rest
of the pass ends in seconds. So one worker, much larger than a tile, routes alone. Its markers sit in one dense
cluster in the west arm on nets whose guides run 600 to 970 um along it (51 nets in release 1.1 span 600 um or
more within the west arm, 40 of them driven by ``sg13g2_buf_8`` wire buffers that ``REPAIR_MAX_WIRE = 1000``
allows). The quicker guides-tiles passes had smaller clusters or shorter nets (the ECO's, 31 markers on nets of at
most 346 um, took 63 s). The log does not print the worker's box, so its size is inferred from the counter, the
cpu ratio and the memory. Shorter wire spans (a lower ``REPAIR_MAX_WIRE``), and room at the three spots named,
would likely shorten the pass; neither was tried. Route 27's own stage times are below.

Routes
------

Flow figures are the top's own reports (slow corner unless named); flat figures come from ``make
check-flat-timing``; sign-off is ``signoff run signoff/inishmore_ra.toml``.

.. list-table::
   :header-rows: 1
   :widths: 8 28 16 16 16 16

   * - Route
     - change
     - taps slow / typ / fast (flow)
     - flat check
     - top hold cells (flat)
     - top sign-off
   * - 25
     - the new trim
     - 0.085 / 0.077 / 0.094
     - FAIL: skew over all sinks 0.748 ns slow; hold +0.036 ns fast, setup +0.132 ns slow
     - 8.50%
     - PASS, setup +0.2826 ns, hold +0.0765 ns
   * - 26
     - stages picked before the balancing
     - 0.086 / 0.096 / 0.111
     - FAIL: skew 0.703 ns; hold +0.036 ns, setup +0.048 ns
     - 8.23%
     - PASS, setup +0.1982 ns, hold +0.0787 ns
   * - 27
     - spare hold cells out; early-register margin 0.25 ns
     - 0.077 / 0.106 / 0.120
     - FAIL: hold -0.012 ns fast (``func``); skew 0.667 ns
     - 6.08%
     - stopped, superseded
   * - 28
     - third ECO round after the antenna repair
     - 0.077 / 0.106 / 0.120
     - func and mbist passed (hold +0.036 ns, skew 0.667 ns); stopped before shift
     - 6.15%
     - FAIL: clock-pin slew 178.6 ps at typical on 4 of 904 pins; setup +0.3027 ns, hold +0.0780 ns
   * - 29
     - early-register cells within the slew cap
     - 0.165 / 0.131 / 0.108 (miss)
     - FAIL: skew 0.711 ns slow (``u_ingress/push_data[26]_reg`` to a ``u_site3`` register); hold +0.036 ns fast, setup +0.095 ns slow
     - 6.38%
     - PASS, setup +0.2465 ns, hold +0.0764 ns
   * - 30
     - third round picks the stages again
     - 0.073 slow, on the third round's extracted reading
     - not run: the third round read hold -0.002 ns fast once routed
     - not run
     - not run

Where route 29 stands
---------------------

Route 29 is the flow of the commit that records these runs. Both levels are signed off on it and recorded in
``runs/signoff.csv``: ra_site SIGNOFF PASS (29 checks, setup +0.21346 ns, hold +0.05175 ns fast, the fast-rc
trial's partition), inishmore_ra SIGNOFF PASS (30 checks, setup +0.24652 ns, hold +0.076373 ns fast). The
project's own checks on it:

- check-flat-timing FAIL on one item, the skew over all sinks at the slow corner, 0.711 ns against 0.7
  (``u_ingress/push_data[26]_reg`` to a ``u_site3`` register; route 28 read 0.667 ns). Every other item passes:
  setup +0.095 ns slow into the ``u_cell_west11`` clock gate's enable, hold +0.145 ns slow, +0.099 ns typical and
  +0.036 ns fast in every mode, insertion 4.587 ns, skew inside each partition 0.453 ns, top hold cells 6.38%
  (449 cells, 7,321 of 114,743 um2), partition 3.69%.
- The flow's tap report: 0.165 ns slow (a miss of both the 150 ps and the 0.125 ns targets, from the antenna stage
  at ``clk_htree_north00``), 0.131 ns typical and 0.108 ns fast.
- check-scan (all four chains, 4,497, 4,493, 4,492 and 4,492 flops), check-floorplan-targets, check-spef-corners
  (slow 1.120000 and fast 0.880000 of nominal at both levels), check-ir (VDD 0.079% + 0.416% = 0.495%, VSS
  0.061% + 0.365% = 0.426%) and check-em pass.
- Stage times on the top (8 threads): tree, repair and global route 130 s and detailed routing 3,144 s in the
  fast-rc trial's run, whose databases these routes reuse; ECO 858 s and antenna with the third round 1,172 s
  beside two other flows and sign-offs; finish to views 63 s. That is 5,367 s from the tree to the views, 0
  markers.
