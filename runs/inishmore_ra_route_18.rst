inishmore_ra routes 18 to 21: clock nets in global routing, partition taps, spacing rule
=========================================================================================

Route 17 closed every check but two targets: global-route overflow (569 against none) and taps that meet 150 ps
only after the post-route trim. This record gives the causes found on route 17's databases, the trials at the
clock-tree and global-route stages that judged each fix, and the runs that followed.

Cause of the overflow: every clock net held to the clock layers
---------------------------------------------------------------

The global-route stage types only the trunk and H-tree nets ``CLOCK``, and sets the local trees' nets to
``SIGNAL``, so that only the trunk and the H-tree are held to the clock layers (Metal5 to TopMetal2). The global
router does not keep that: at the start of each route it takes every net of the timer's clock network for a clock
net (``GRT-0019 Found 508 clock nets`` on route 17) and types it ``CLOCK`` again. All 358 nets of the local trees
were typed ``CLOCK`` in route 17's ``grt.odb``, and so were held to Metal5 to TopMetal2.

Route 17's guides show the effect. In the vertical arm (x from 1,790 to 1,890 um) the guides hold about
16,200 um on TopMetal1, which is the only vertical layer from Metal5 up; the largest users are ``clk_centre_clk``
(1,822 um) and local-tree nets such as ``clknet_leaf_2_clk_htree_east00_clk`` (1,282 um). Over the whole die the
local trees' guides run about 8,700 um on TopMetal1 and 13,300 um on Metal5 against 29 um on Metal4. TopMetal1 in the
vertical arm is where 343 of the 569 overflow sat, and Metal5 along the west arm 137.

Trials on route 17's ``repair.odb``, first global route of the stage only, 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Trial
     - Overflow
     - Notes
   * - route 17 as built (constraints read, every clock-network net a clock net)
     - 569
     - TopMetal1 343, Metal5 137, Metal4 85 (whole stage)
   * - constraints not read before the route (no clock network), local trees ``SIGNAL``
     - 139
     - ``Found 0 clock nets``; the 21 trunk and H-tree nets stay ``CLOCK``; TopMetal1 12, Metal5 64, Metal4 57
   * - clocks deleted from the timer before the route
     - none
     - OpenROAD crashed (signal 11 in the timer's arrival seeding), since the input delays refer to the clock

The fix (commit 30ebbff on branch ``trial/partition-taps``, and 278dba4 on ``trial/grt-clock-nets``): the global-route stage reads the constraints only after its first global route, so that
the router sees no clock network and only the ``CLOCK``-typed trunk and H-tree nets take the clock layers. The
repairs, the incremental routes and the antenna jumpers that follow run with the constraints read. The congestion
stage routes the same way. The whole stage then gave 147 (Metal4 77, Metal5 39, TopMetal1 27), in the vertical arm
within about 150 um of the centre and along the west arm. After the stage's repairs, on global-route parasitics,
setup was +0.417 ns slow and hold +0.174 ns slow and +0.058 ns fast, against route 17's +0.429, +0.156 and
+0.102 ns.

With 40 congestion iterations in place of 10, the first global route ended with no overflow, but it bought that
with a detour. One local-tree net below ``clk_htree_south00`` then carried 0.688 pF, and the clock reached the
``u_elastic0/g_entry[3]`` clock gate's output 7.274 ns late at the fast corner. Hold repair on that route began at
-7.254 ns and the stage was stopped. The setting stays at 10.

Cause of the tap spread: short branches to the partition pins
-------------------------------------------------------------

Every local tap is the output of a last-level H-tree buffer: seven stages and the same wire from the centre. The
partition clock pins hung from the centre by a short column branch and per-pin buffers padded to the same number of
stages, so they had the stages but not the wire. On route 17's ``cts.odb`` (placement estimate, slow corner,
``flow/taps_top.tcl``) the 11 local taps arrive within 0.092 ns of each other (2.407 to 2.499 ns) and the four
partition pins 0.17 to 0.26 ns before them (2.239 to 2.244 ns): a spread of 0.260 ns, which only the post-route trim
closed (route 17: 0.349 ns extracted before the trim, 0.148 ns after it).

Trial fix (commit 2578a18 on ``trial/partition-taps``): each partition clock pin gets its own tap buffer at the place of its column's nearest
last-level node (``west00`` or ``east00``), driven by that node's parent, so that it has the cells and the wire of
every local tap. Placement estimate, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition taps
     - Local taps (ns)
     - Partition pins (ns)
     - Spread (ns)
   * - route 17: column branch from the centre
     - 2.407 to 2.499
     - 2.239 to 2.244
     - 0.260
   * - one buffer a column at the last level, driving both pins
     - 2.407 to 2.497
     - 2.605 to 2.615
     - 0.208
   * - one buffer a pin at the last level (adopted)
     - 2.407 to 2.516
     - 2.568 to 2.576
     - 0.169

The partition pins still arrive about 0.06 ns after the local taps, since each carries the partition's clock pin
(0.1775 pF in its view) where a local tap drives only its balancing cells; and the north arm's single leaf arrives
first. The trim handles that residue. The top's registers follow the partitions' later window through their
balancing delay, so insertion on the placement estimate rose from 4.406 to 4.716 ns (limit 5.1), and hold repair
before global route from 3.1% to 4.0% of the top's cell area.

Spacing rule on the trunk and H-tree
------------------------------------

The same commit gives the 15 trunk and H-tree nets a non-default rule of twice the layers' spacing on Metal5 to
TopMetal2 (``HTREE_NDR_SPACING``), so that their coupling, and with it the taps' arrival, moves less with the
signals routed beside them. With the tap change and the clock-net fix, the global-route stage gave 55 overflow
(Metal4 29, TopMetal1 20, Metal3 4, Metal1 2) and 142 without the rule; first-route setup +0.349 ns slow and hold
+0.086 ns fast. The global router dropped the rule from five nets in its own model to reduce congestion
(``GRT-0273``: ``clk_centre_clk``, ``clk_htree_west_clk``, ``clk_trunk_1_clk``, ``clk_trunk_2_clk``,
``clk_htree_west0_clk``); the rule stays on the nets in the database. The trunk and H-tree are not routed ahead of
the signal nets: OpenROAD's global and detailed routers route all nets together, with no order between them.

Runs
----

None of these changes is in release 1.0 (commit cc7d6f1), whose layout is route 17's.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Run
     - Flow
     - Result
   * - route 18
     - clock-net fix alone (3a3de20)
     - stopped in the first pass of detailed routing (70% done, 1,027 violations) once the tap and spacing changes
       were judged at global route, so that the next run would carry all three
   * - route 19
     - clock-net fix, partition taps, spacing rule (d4a1da6), ``make signoff`` from a clean clone
     - global-route overflow 55; detailed routing stalled: 12,915, 3,911, 3,551, 520, 182, 128, 85, 84 and 84
       violations, passes 7 to 9 taking over 20 minutes each; stopped 66 minutes into routing
   * - route 20
     - clock-net fix and partition taps, no spacing rule (4b71dc8), ``make signoff SIGNOFF_FLAGS=--release``
     - overflow 142; detailed routing 739 s with 0 markers (route 17: 3,028 s); top back end 1,270 s. Taps missed:
       0.486 ns before the trim and 0.201 ns after it (flow, slow), skew over all sinks 0.806 ns, and the top's
       sign-off failed on setup (-0.005 ns into the ``u_elastic0/g_entry[3]`` gate copy at ``west11``). The flat
       check failed too: setup -0.165 ns slow, hold -0.038 ns fast, skew over all sinks 0.767 ns, partition taps
       0.177 ns apart. Scan and IR passed (IR 0.479% and 0.440%). ``make signoff`` failed after 6,170 s
   * - route 21
     - clock-net fix alone (c2c5d63), ``make signoff SIGNOFF_FLAGS=--release``
     - overflow 147; detailed routing 1,698 s with 0 markers after 9 passes; top back end 1,968 s. Taps 0.347 ns
       before the trim and 0.187 ns after it (flow, slow); skew over all sinks 0.665 ns; insertion 4.380 ns. Top
       sign-off: every check passed but ``record`` (1,820 excepted endpoints against route 17's recorded 1,824),
       hold +0.0662 ns fast, power 104.82 mW; partition SIGNOFF PASS. The flat check failed on one
       path only, setup -0.093 ns slow from ``u_ingress/consumed_reg`` into the ``u_elastic0/g_entry[3]`` gate copy
       at ``west11`` (the path class of routes 16 and 20); hold +0.026 ns fast, skew 0.671 ns, partition taps
       0.070 ns, scan and IR (0.489% and 0.436%) passed. ``make signoff`` failed after 7,145 s

Route 20's congestion map (``inishmore_ra_route_20_congestion.png``, by ``flow/congestion_map.py``) shows what
is left: gcells over capacity on Metal4 and TopMetal1 in the vertical arm near the centre, on Metal5 at the west
arm's port end, and a few on Metal4 beside the partitions.

::

   layer            west     centre       east      south      north  partition     margin    total
   Metal4              1         13          0         10         15          7          0       46
   Metal5             20          0          0          0          0          3          0       23
   TopMetal1           0          7          0         13          1          0          0       21

Route 19's last shorts sat in three spots: beside the trunk along the west arm (x about 870 um, y 1,253 to 1,259 um,
Metal4 and Metal5), near x 1,070 um in the same arm, and at the centre. The global router had dropped the spacing
rule from the west arm's trunk and H-tree nets (``GRT-0273``) while the detailed router held it, so the guides there
were planned for default spacing. The rule was taken off again (commit d30c3a6).

Route 21 has route 17's tree with the local trees free of the clock layers. Its routing was 44% shorter, but the
taps came out of detailed routing as far apart as route 17's (0.347 ns against 0.349 ns) and the trim ran out of
steps at 0.199 ns by its own estimate: ``clk_htree_south00``, the earliest tap at 2.009 ns, kept its
``sg13g2_buf_16``. So the clock-net fix alone does not hold the taps, and it stays off the release flow until the
trim can slow a leaf that its slew cap keeps large, for example with a delay cell below it.

Route 20 shows the limit of the tap change. Its routing gained the most from the clock-net fix. But each partition
tap buffer now drives the partition's clock pin (0.1775 pF) over 80 to 100 um of wire itself, so the trim could not
size it down within its slew cap of 0.160 ns: the east partition pins stayed at ``sg13g2_buf_16`` and 2.09 ns while
the west ones, on the late side of the tree, arrived at 2.28 to 2.31 ns. Route 17's partitions hung from a branch
buffer that the trim could slow freely. The tap change is therefore not taken on; a partition tap needs a stage that
the trim can size, such as route 17's branch buffer, at the last level.
