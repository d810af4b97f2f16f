Top, second routed layout
=========================

The top was rebuilt on the signed-off partition's views with a new repair flow (flow of commit b5107b6): a buffer
at every port that switches, a flow-only slew limit of 0.6 ns and buffering of wires over 1,000 um, the removal of
chains of rebuffer cells that repair_timing strings on side paths, a hold margin of 0.05 ns before global routing
and a second repair on the global routes (setup margin 0.1 ns, hold margin 0.12 ns), and an antenna stage after
detailed routing. It was taken to GDS and through a whole sign-off run. The run settled the repair flow and showed
four faults of the floorplan and the clock tree, which the next run ("inishmore_ra route 3") addresses in part.

Repair
------

The first attempt put the port buffers at the pins: 131 buffers stood at the west end of the horizontal arm and
global routing overflowed there (5,707, most of it on nets pushed over the partitions within 400 um of the west
edge). Placed beside their loads instead, the same buffers left 193. repair_timing had strung 32 ``buf_1`` in a row
on ``result_ready``'s path to ``u_mbist/state`` (-0.98 ns at placement); with the chain removed the path met. A
0.25 ns hold margin before global routing had cost 16.4% of the cell area; 0.05 ns before and 0.12 ns after cost
5.1%.

.. code-block:: text

   repair (placement parasitics)   slow setup +0.284 ns (flops and outputs), fast hold +0.050 ns, 147 port buffers
   global route, after its repair  slow setup +0.394 ns, fast hold +0.090 ns, overflow 193
   detailed route                  47 minutes on 4 threads, 0 violations; 82 nets over the antenna ratio
   antenna stage                   104 diodes, one more routing pass, 0 violations, 0 antenna nets
   extracted (timing stage)        slow setup -1.354 ns (TNS -94.3 ns), fast hold -0.043 ns

Whole sign-off run
------------------

``signoff run signoff/inishmore_ra.toml`` took 8 minutes (drc last, 462 s). antenna, electrical, routing, rtl and
lvs now pass; each still failed only because its row in ``signoff/pending`` named a miss that is gone.

.. code-block:: text

   OPEN  slack     setup/func/slow -1.2125 ns, u_ingress/bank_valid_reg/Q to u_elastic3/g_entry[1].u_clock_gate/GATE,
                   175 of 2097 endpoints; hold/func/fast -0.016 ns, fail_data[110] to u_ingress/push_data[110]_reg/D
   FAIL  clocks    port_skew 0.712 ns (at most 0.5), u_ingress/push_data[48]_reg/CLK at 4.269 ns, mean 3.556 ns;
                   clock slew 153 ps at the typical corner (at most 150), 5 of 907 pins
   FAIL  ir        drop/VDD 8.921 % (at most 1), 107 mV at (42.4, 1277.3); drop/VSS 4.989 %, 59.9 mV at (42.4, 1228.7)
   OPEN  drc       NBL.c 936, NBL.d 936 along both sides of the vertical arm; TM1.b 1 at (1822.3, 1219.1)
   FAIL  crossings rst_n to u_reset_sync.stages[1]_reg, no [[crossing]] entry
   FAIL  gatesim   every run from the third random start: read_write_exclusive of u_sram_fail_list at the first edge
   figures         cell area 112,600 um2, power 104.04 mW, wire 756,070 um

Diagnosis
---------

- Setup and port skew. The flat clock arrivals, read per branch of the H-tree on the extracted layout, put the
  registers of ``u_ingress`` behind its bank clock gate at up to 4.51 ns and the rest of the top at 3.40 to 4.05
  ns. The gate's tree spans 1.3 mm of the west arm, because placement spread the 131 bank registers from x = 393 to
  1,659 um, and the branch was balanced on its mean only. The worst paths start there and end at the elastic
  buffers of sites 2 and 3, whose clock is 1.2 ns earlier.
- Tap spread. The west taps reached 2.05 to 2.13 ns, the others 1.73 to 1.90 ns. The west branch of the H-tree
  (``clk_htree_west_clk``) carries 0.256 pF against the east branch's 0.130 pF: in the DEF it runs on Metal5 and
  Metal4 with a short piece of TopMetal2, since the signals fill the west arm's dozen TopMetal2 tracks. The
  placement estimate and the global route saw none of it (tap spread 0.073 ns on the global routes).
- IR drop. The drop grows along the horizontal arm to its west end, on the rails of the arm's outer rows only.
  Those rails lie on the partitions' edges, where pdngen puts no via stack, so they were fed only where they meet
  the vertical arm. Clipping them to the partition's edge (which removed the 4 shorts of the first routed top)
  did not feed them.
- DRC. The vertical arm's rows touched the partitions' sides, whose cells stand 0.96 um inside the outline, so the
  wells of the two levels came closer than NBL.c and NBL.d allow, once a row pair along the whole arm (the deck's
  well report also holds 936 NW.b1 at the same places). The single TM1.b was not traced.
- gatesim. The top's gatesim simulates the partition as RTL. From the third random start the top's reset
  synchronizer begins at 0, so the partition's reset pin sees no falling edge, and the SRAM wrapper's assertion
  samples the registers' power-up values at the first clock edge, before the reset branch has run. Runs from the
  first two random starts and from all ones pass. The fix is ``disable iff (!rst_n)`` on the wrappers' assertions
  with the partition's reset; it changes the partition's synthesized netlist (synthesis is repeatable, and the
  netlist with the extra port differed), so it waits for a rebuild of the partition.

Floorplan and placement trials, judged at global route
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Slow setup, fast hold (global routes)
   * - no row cut (this run)
     - 193
     - +0.394, +0.090
   * - rows next to the partitions' long edges cut
     - 1,160
     - +0.476, +0.007
   * - as above, the trunk and H-tree held to TopMetal1 and TopMetal2
     - 2,476
     - +0.449, -0.043
   * - bank registers fixed in the west arm by the centre (1,500 to 1,800 um)
     - 8,125
     - +0.348, +0.004
   * - as above with the rows cut
     - 12,229
     - +0.324, -0.185
   * - bank registers fixed further west (1,000 to 1,400 um)
     - 5,201
     - +0.242, -0.154
   * - bank registers fixed in the vertical arm below the centre
     - 12,913
     - +0.264, +0.019

Fixing the bank registers by the centre packs the elastic buffers and the partitions' pins into one crowded
stretch of the arm, so that trial was dropped. The next run cuts the rows next to the partitions on both axes, and
takes the IR drop, the well spacing and the stale pending rows with it; the clock's skew and tap spread stay open.

The layout picture of this run is ``inishmore_ra_route_2.png`` (the partitions as grey boxes, the cross filled with
cells and fill).

Route 3, stopped
----------------

Run "inishmore_ra route 3" cut the rows next to the partitions on both axes (1.0 um above and below, 2.88 um
beside). Global routing overflowed by 628, and detailed routing fell only slowly: 28,460, 11,110, 9,352, 4,333,
3,547 and 3,420 violations after passes 0 to 5, against 627 and 317 after passes 3 and 4 of route 2. The cut rows
pack the horizontal arm's cells into 11 rows, and the overflow sat within 400 um of the west edge again, where the
fail stream's pins take more than half of the arm's Metal3 and Metal5 tracks. The run was stopped. A placement
blockage over the arm's first 400 um made global placement diverge (GPL-0324, HPWL up 30.5%) and detailed
placement fail on four bank registers (DPL-0036), so it was dropped as well. The next run keeps the horizontal arm's
13 rows and cuts only beside the partitions, for the well spacing; the outer rows' IR drop stays open. That run,
"inishmore_ra route 4", overflowed global routing by 515 (again mostly within 400 um of the west edge) and had
21,187, 7,708, 6,718, 2,417, 1,314, 1,015, 938 and 898 violations after detailed routing passes 0 to 7 (shorts on
Metal2 to Metal5), then 722, 405 and 233 after passes 8 to 10, against 86 after pass 8 of route 2. It was still
routing when this record was written, and it ends with the session.

Next steps that these runs point to, none of them tried yet:

- the horizontal arm's rows offset by half a row from the partitions' edges (12 rows instead of 13). Tried as far
  as the grid: every VDD rail of the arm then got its 115 via stacks, but the two outer rails, now VSS at 1.89 um
  from the partitions, got none, since the TopMetal1 stripes stop short of the partitions' TopMetal1. Short Metal2
  straps from each outer rail to the next VSS rail, or a one-row offset on the side of the other net, would feed
  them;
- the west end of the horizontal arm kept free of cells in a way that global placement accepts, since the fail
  stream's pins take more than half of its tracks there;
- the trunk and the H-tree given TopMetal2 ahead of the signals, so that the west branch does not fall to Metal5;
- the ingress bank's gated tree balanced on its own against the rest of its branch;
- the SRAM wrappers' assertions disabled in reset, with the partition rebuilt and signed off again.


Flat check
----------

``make -f checks/checks.mk check-flat-timing`` now asks the flow (``STAGE_CHECK_ONLY=1``) whether the stages that
made its inputs are current. Run while the top's global route was being redone, it refused at once:

.. code-block:: text

   FAIL inputs not current:
   grt: stale, its inputs or settings changed since its outputs were made

It has not run on route 2, whose flow stages changed before the layout could be checked. The clock figures of
route 2 come from its timing stage (``taps.rpt``, extracted with the sign-off rules): tap spread 0.401 ns and skew
over all sinks 1.114 ns at the slow corner, insertion 4.513 ns; 0.223 ns, 0.473 ns and 1.894 ns at the fast corner.

Own checks of the power grid on route 2
---------------------------------------

``make -f checks/checks.mk check-ir check-em`` read the sign-off run's drop and current files of both levels (the
partition's from "ra_site sign-off 4", the top's from the run above) and the final databases. Both fail on the top
and pass on the partition, and both point at the same rails: the outer rows' Metal1 rails, clipped to 0.22 um and
fed from the centre only.

.. code-block:: text

        ra_site VDD: 0.077917 % (at most 2), 0.935 mV at u_signature/hold12667 (1767.56, 1051.15) (pass)
        ra_site VSS: 0.061167 % (at most 2), 0.734 mV at u_fail_list/hold12536 (1022.12, 948.572) (pass)
        inishmore_ra VDD: 8.921 % (at most 1), 107 mV at hold2320 (42.436, 1277.32) (fail)
        inishmore_ra VSS: 4.9891 % (at most 1), 59.9 mV at hold2332 (42.438, 1228.71) (fail)
   FAIL VDD: 0.078 + 8.921 = 8.999% of the supply, at most 3.0
   FAIL VSS: 0.061 + 4.989 = 5.050% of the supply, at most 3.0
   2 failed

.. code-block:: text

        VDD: 5006 segments on no strap or via of the net, not judged: 3580 Metal1, 1426 TopMetal1
   FAIL VDD Metal1: 2.57 mA/um at Metal1 (1827.47, 1277.64) to (1828.64, 1277.64), 0.22 um wide, at most 1.0
   PASS VDD Via1: 0.114 mA per cut at Via1 at (1834.86, 1277.42), 5 cuts, at most 0.4
   PASS VDD Via2: 0.114 mA per cut at Via2 at (1834.86, 1277.49), 5 cuts, at most 0.4
   PASS VDD Via3: 0.114 mA per cut at Via3 at (1834.86, 1277.49), 5 cuts, at most 0.4
   PASS VDD Via4: 0.114 mA per cut at Via4 at (1834.86, 1277.49), 5 cuts, at most 0.4
   PASS VDD TopVia1: 0.286 mA per cut at TopVia1 at (1834.72, 1277.01), 2 cuts, at most 1.4
   PASS VDD TopMetal1: 0.165 mA/um at TopMetal1 (1835.82, 1300.32) to (1835.82, 1307.88), 2.2 um wide, at most 15.0
   PASS VDD TopVia2: 0.346 mA per cut at TopVia2 at (95.92, 1231.18), 1 cuts, at most 10.0
   PASS VDD TopMetal2: 6.51e-11 mA/um at TopMetal2 (3653.72, 1232.28) to (3659.6, 1232.28), 2.2 um wide, at most 16.0
        VSS: 5127 segments on no strap or via of the net, not judged: 3687 Metal1, 1440 TopMetal1
   FAIL VSS Metal1: 1.33 mA/um at Metal1 (1822.57, 1228.5) to (1822.83, 1228.5), 0.22 um wide, at most 1.0
   PASS VSS Via1: 0.0835 mA per cut at Via1 at (1822.39, 1235.84), 5 cuts, at most 0.4
   PASS VSS Via2: 0.0835 mA per cut at Via2 at (1822.39, 1235.91), 5 cuts, at most 0.4
   PASS VSS Via3: 0.0835 mA per cut at Via3 at (1822.39, 1235.91), 5 cuts, at most 0.4
   PASS VSS Via4: 0.0835 mA per cut at Via4 at (1822.39, 1235.91), 5 cuts, at most 0.4
   PASS VSS TopVia1: 0.209 mA per cut at TopVia1 at (1822.26, 1235.43), 2 cuts, at most 1.4
   PASS VSS TopMetal1: 0.19 mA/um at TopMetal1 (1823.36, 1228.5) to (1823.36, 1236.06), 2.2 um wide, at most 15.0
   PASS VSS TopVia2: 0.299 mA per cut at TopVia2 at (133.72, 1268.98), 1 cuts, at most 10.0

The partition's current density passes everywhere (``em_ra_site.txt``, worst Metal1 0.101 mA/um against 1.0).

Scan shift on route 4's netlist
-------------------------------

``make -f checks/checks.mk check-scan`` ran on the partition's signed-off final netlist, four times, and on the top's
netlist written from route 4's global-route database, whose chain list comes from the same build (the top's final
netlist of that run does not exist yet). With the SRAM models' access rules off it finished in 38 minutes of
Icarus: every bit of the four 4,493 to 4,498-flop chains came out as shifted in.

.. code-block:: text

   Scan shift of build/ra_site/final.v and the top's netlist after global routing (route 4)
   PASS chain 0: 4498 flops, measured 4498, 18032 bits out checked
   PASS chain 1: 4493 flops, measured 4493, 18037 bits out checked
   PASS chain 2: 4493 flops, measured 4493, 18037 bits out checked
   PASS chain 3: 4493 flops, measured 4493, 18037 bits out checked
   0 failed
