Antenna diodes at the SRAMs
===========================

The partition's GDS broke the antenna rule on SRAM address inputs, although the router's ``check_antennas`` and
sign-off's antenna check passed. An SRAM's own wire from its pin to its gates takes up to 41% of the ratio of 200,
and ``check_antennas`` reads it only as the LEF's summary (``ANTENNAMAXAREACAR``). The kit's antenna deck, which
sees the macro's metal and gates in the GDS, passes most such nets too, since it counts a diode on every layer as
soon as any metal joins it, even where the wire reaches the diode only through a higher metal.

The check
---------

``make check-antenna`` runs a stricter copy of the kit's deck on each level's final GDS (written at run time by
``checks/antenna_deck.sh``): a diffusion protects a gate only on the layers from the one that joins them upward,
and the rule for gates with a diode is not used. Every gate over 200 fails, named by the instance that holds it.
It was run on two earlier partitions, each built again in an empty build folder:

.. code-block:: text

   run "antenna baseline" (commit 20cb6fa, the flow of route 29's partition):
   FAIL ra_site Ant.b: 6 gates over the limit of 200, worst ratio 224.5
     ratio 224.5 gate at (369.140, 171.040) in u_sram_level_col.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) x1, over on Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
     ratio 224.2 gate at (1018.940, 171.040) in u_sram_level_row.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) x1, over on Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
     ratio 211.5 gate at (656.950, 209.300) in u_sram_level_col.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) x1, over on Metal3 Metal4 Metal5 TopMetal1 TopMetal2

   run "release 1.1 antenna" (commit 1d52ad0, final DEF and netlist equal to release 1.1's digests):
   FAIL ra_site Ant.b: 6 gates over the limit of 200, worst ratio 224.5 (the same six gates)

Each input has two gates inside the macro, so the six gates are three nets: ``A_ADDR[7]`` of
``u_sram_level_col`` (over from Metal2), ``B_ADDR[7]`` of ``u_sram_level_row`` (from Metal3) and a third input of
``u_sram_level_col`` (from Metal3). The deck took 6 to 7 minutes on one core for the partition and 8 for the whole top. Its small cases
(``tests/cases/antenna_cases.py``, in ``make test``) are a gate on a 100 um Metal2 wire at a ratio of 310.2, which
fails, the same with a diode that only Metal3 joins, which fails here and passes the kit's own deck, and the same
with the diode joined on Metal2, which passes.

Fix
---

Every SRAM input gets an ``sg13g2_antennanp`` beside its pin, and every gate that an SRAM output drives gets one
beside it (``flow/macro_diodes.tcl``). The global-route stage adds them after its repairs, ahead of the antenna
repair, and the ECO calls the same procedure again after its hold repair, since a hold buffer in front of a pin
leaves the pin's diode behind it. A diode already on the net within 70 um counts, which is as far as the legalizer
moved a pin's diode outside the macro's 15 um halo where the pins crowd. The diodes' wires can take an SRAM input
near its slew limit of 0.595 ns at the slow corner, so the ECO sizes the driver of any SRAM input above 0.535 ns
up one size before its hold repair.

Trials
------

Each trial rebuilt the partition from the global route on. The order of the diodes and the slew repair decided
the result.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Partition trial
     - Diodes (grt, ECO)
     - Strict antenna
     - Sign-off and ECO
   * - diodes after the repairs, a reach of 30 um
     - 1,201, 778
     - pass
     - FAIL electrical: ``u_sram_fail_list.u_macro/A_ADDR[2]`` 0.6855 ns slow against 0.5952 (a ``buf_1``
       driving 260 um and the diode)
   * - diodes before the last slew repair, and a slew repair after the ECO's diodes, 70 um
     - 1,142, 39
     - not run
     - the ECO's ``repair_design`` counted the diodes as fanout over the kit's limit of 8 and buffered 42 nets,
       clock gate enables among them: setup -0.562 ns slow once routed; stopped
   * - diodes before the last slew repair, 70 um
     - 1,142, 39
     - pass
     - FAIL electrical: 13 SRAM pins, ``A_ADDR[2]`` 0.6919 ns and the shared ``*_BIST_DIN`` nets up to 0.6861 ns,
       behind the fanout buffers that the repair put in for the diodes
   * - diodes after the repairs, 70 um, the ECO sizes SRAM input drivers to four times their drive or more, after
       and then before its hold repair
     - 1,142, 23
     - not run
     - only ``A_ADDR[2]``'s ``buf_1`` was sized (to ``buf_4``), since the flops that drive ``A_BIST_EN`` come in
       one and two times only; fast hold +0.003 ns at ``A_ADDR[2]`` once routed, where the hold repair had read
       0.036 ns on the estimate; stopped both times
   * - route 31: diodes after the repairs, 70 um, the ECO sizes SRAM input drivers up one size ahead of its hold
       repair, and writes its database before extracting
     - 1,142, 23
     - pass
     - SIGNOFF PASS; five drivers sized up (the ``buf_1`` on ``A_ADDR[2]`` to ``buf_2`` and four ``A_BIST_EN``
       flops to ``sdfrbpq_2``), fast hold +0.045 ns in the ECO's reading

The trial before route 31 also lost every patch of the router's wires (25,394 M2.d markers at sign-off): the ECO
wrote its database after extracting, which drops them, and a split net's reroute had rebuilt them in every earlier
run. The database is now written before extraction and again only after a reroute.

Route 31
--------

``make signoff`` of commit 37ddf01 (run "inishmore_ra route 31"), the partition rebuilt from global route and the
top from its floorplan, on 8 and 6 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 29 (run "route 29 rebuild" unless noted)
     - Route 31
   * - Partition sign-off
     - PASS, setup +0.21346 ns, hold +0.05175 ns
     - PASS, setup +0.21111 ns, hold +0.07269 ns
   * - Partition antenna, strict deck
     - FAIL, 6 gates, worst 224.5
     - pass
   * - Partition cell area, power
     - 548,660 um2, 23.895 mW (``runs/signoff.csv``)
     - 554,990 um2, 23.906 mW
   * - Top sign-off
     - PASS, setup +0.24652 ns, hold +0.076373 ns, 104.75 mW
     - PASS, setup +0.27488 ns, hold +0.072233 ns, 104.8 mW
   * - Top antenna, strict deck
     - not run
     - FAIL, 4 gates on 2 top nets at 201.9 and 200.6, from Metal5
   * - Taps after the trim (slow, typical, fast)
     - 0.165, 0.131, 0.108 ns
     - 0.107, 0.113, 0.128 ns
   * - Flat check
     - FAIL: skew 0.711 ns slow
     - FAIL: skew 0.783 ns slow; fast hold -0.010 ns at the output ``result_data[7]``
   * - Global-route overflow
     - 196
     - 276

The partition passes sign-off and the strict antenna check. At the top, the strict deck finds two top nets just over
the ratio, a hold cell ``hold2906`` and ``u_elastic3/rec_data[7]_reg``, both from Metal5, which the router's check
passes; they are listed in ``signoff/pending`` (``antenna_top``), as are the flat check's skew and hold and the
overflow. The partition's new views changed the top's tree and repair, and those three figures moved with them;
their causes were not examined in this run. The whole output of the antenna check is in
``runs/antenna_route_31.txt``, the taps in ``runs/inishmore_ra_route_31_taps.txt`` and the flat check's lines in
``runs/inishmore_ra_route_31_flat.txt``. The die is drawn in ``runs/inishmore_ra_route_31.png`` and
``runs/inishmore_ra_route_31_centre.png``, the partition in ``runs/ra_site_route_31.png``.

Not done: the strict deck was not run on route 29's or release 1.1's top GDS, and nothing below the ratio of 200 is
reported, so the margin of the nets that pass is not known.
