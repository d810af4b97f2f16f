Current density of the grid, every segment judged
=================================================

``make check-em`` is the only measure of the grid against the technology LEF's DC current-density limits, since
the sign-off command does not judge them. Until commit 481cf1a it judged a wire segment only when it lay inside one
special-wire rectangle of its net, and a via segment by the nearest via within 150 um. Every other segment was
skipped with an indented note, and a net failed only when nothing at all was judged. Release 1.1 and route 29
recorded "pass at both levels" without the counts, so the share of the grid behind that pass was unknown.

Cause
-----

Run on the two layouts again, the previous script skipped about one segment in eleven at both levels (``before``
below). Reading the grid analysis's segment files and the databases showed three kinds (counts of VDD on route 29):

- Metal1 segments that the analysis draws at a slant from a cell pin's node to a nearby node on the rail or on the
  next cell's pin (15,529 in the partition, 3,717 at the top), and straight Metal1 segments that leave one rail
  rectangle for a cell pin or the next rectangle (75 and 22);
- Metal4 segments on the SRAM macros' supply pins, which are the macros' shapes, not special wires (1,632);
- TopMetal1 segments on the partitions' supply pins at the top (1,426).

None of these is a fault of the grid. Via segments were all matched, but loosely: the analysis joins a via to a
nearby node of each layer, which can lie up to about 1.6 um beside it, so neither end need lie on the via.

Fix
---

The check now takes as a net's shapes its special wires and the metal of its vias, its port shapes and the pin
shapes of the cells and macros on it. A straight segment is judged at the narrowest cross-section of the union of
those shapes along it, a slanted one over the narrower of the shapes under its two ends, and a via segment belongs
to the nearest via of its cut layer that lies on the shapes under both ends. A segment off the net's shapes, wholly
or in part, fails. Two bad inputs were added, and the previous script passed both (exit 0):

.. code-block:: text

   tests/cases/em_straddle_over: rejected as expected: FAIL VDD Metal5: 3.12 mA/um at Metal5 (50, 20) to (70, 20), 1.6 um wide, at most 2.0 (3 judged, 0 off the shapes)
   tests/cases/em_strap_off: rejected as expected: FAIL VDD Via4: 1 segments off the net's shapes, first (60, 30) Metal4 to (60, 30) Metal5 (0 judged, 1 off the shapes)

Runs
----

The check ran on two layouts, each built again from a clean build folder in this machine's session:

- run "release 1.1 rebuild": commit 1d52ad0 (tag ``v1.1``), both levels to GDS, the partition's whole sign-off
  (SIGNOFF PASS, setup +0.21341 ns, hold +0.064501 ns, as release 1.1) and the top's ``--only levels,power,ir``
  (104.47 mW, as release 1.1). The final DEF and netlist of both levels equal release 1.1's digests.
- run "route 29 rebuild": ``make signoff`` of commit aae293e, whose flow is route 29's. Both sign-offs pass with
  route 29's figures (top setup +0.24652 ns, hold +0.076373 ns, 104.75 mW; partition +0.21346 ns, +0.05175 ns),
  the flow's tap report equals ``runs/inishmore_ra_route_29_taps.txt`` and the flat check repeats route 29's
  lines.

The whole output is in ``runs/em_release_1_1.txt`` and ``runs/em_route_29.txt``. Densities are mA/um for metal and
mA per cut for cuts; ``before`` is the number that the previous script judged on the same files.

.. list-table::
   :header-rows: 1
   :widths: 12 6 10 14 10 14 14 10 10

   * - Level
     - Net
     - Layer
     - Judged, release 1.1 (before)
     - Limit
     - Worst, release 1.1
     - Judged, route 29 (before)
     - Worst, route 29
     - Off the shapes
   * - ra_site
     - VDD
     - Metal1
     - 173,537 (157,930)
     - 1
     - 0.1
     - 173,523 (157,919)
     - 0.1
     - 0
   * - ra_site
     - VDD
     - Via1
     - 2,527 (2,527)
     - 0.4
     - 0.00751
     - 2,527 (2,527)
     - 0.00751
     - 0
   * - ra_site
     - VDD
     - Via2
     - 2,527 (2,527)
     - 0.4
     - 0.00751
     - 2,527 (2,527)
     - 0.00751
     - 0
   * - ra_site
     - VDD
     - Via3
     - 2,527 (2,527)
     - 0.4
     - 0.00751
     - 2,527 (2,527)
     - 0.00751
     - 0
   * - ra_site
     - VDD
     - Metal4
     - 1,632 (0)
     - 2
     - 0.0214
     - 1,632 (0)
     - 0.0214
     - 0
   * - ra_site
     - VDD
     - Via4
     - 5,326 (5,326)
     - 0.4
     - 0.00751
     - 5,326 (5,326)
     - 0.00751
     - 0
   * - ra_site
     - VDD
     - Metal5
     - 2,993 (2,993)
     - 2
     - 0.0395
     - 2,993 (2,993)
     - 0.0395
     - 0
   * - ra_site
     - VDD
     - TopVia1
     - 2,891 (2,891)
     - 1.4
     - 0.043
     - 2,891 (2,891)
     - 0.043
     - 0
   * - ra_site
     - VDD
     - TopMetal1
     - 3,291 (3,291)
     - 15
     - 3.17e-12
     - 3,291 (3,291)
     - 4.23e-12
     - 0
   * - ra_site
     - VSS
     - Metal1
     - 170,151 (155,105)
     - 1
     - 0.0994
     - 170,136 (155,099)
     - 0.0994
     - 0
   * - ra_site
     - VSS
     - Via1
     - 2,640 (2,640)
     - 0.4
     - 0.00789
     - 2,640 (2,640)
     - 0.00789
     - 0
   * - ra_site
     - VSS
     - Via2
     - 2,640 (2,640)
     - 0.4
     - 0.00789
     - 2,640 (2,640)
     - 0.00789
     - 0
   * - ra_site
     - VSS
     - Via3
     - 2,640 (2,640)
     - 0.4
     - 0.00789
     - 2,640 (2,640)
     - 0.00789
     - 0
   * - ra_site
     - VSS
     - Metal4
     - 1,768 (0)
     - 2
     - 0.0217
     - 1,768 (0)
     - 0.0217
     - 0
   * - ra_site
     - VSS
     - Via4
     - 5,464 (5,464)
     - 0.4
     - 0.00789
     - 5,464 (5,464)
     - 0.00789
     - 0
   * - ra_site
     - VSS
     - Metal5
     - 3,085 (3,085)
     - 2
     - 0.0203
     - 3,085 (3,085)
     - 0.0203
     - 0
   * - ra_site
     - VSS
     - TopVia1
     - 3,019 (3,019)
     - 1.4
     - 0.0289
     - 3,019 (3,019)
     - 0.0289
     - 0
   * - ra_site
     - VSS
     - TopMetal1
     - 3,462 (3,462)
     - 15
     - 3.85e-19
     - 3,462 (3,462)
     - 4.81e-20
     - 0
   * - inishmore_ra
     - VDD
     - Metal1
     - 37,439 (33,863)
     - 1
     - 0.257
     - 37,463 (33,724)
     - 0.321
     - 0
   * - inishmore_ra
     - VDD
     - Via1
     - 1,650 (1,650)
     - 0.4
     - 0.0514
     - 1,650 (1,650)
     - 0.0526
     - 0
   * - inishmore_ra
     - VDD
     - Metal2
     - 1,150 (1,150)
     - 2
     - 0.117
     - 1,150 (1,150)
     - 0.12
     - 0
   * - inishmore_ra
     - VDD
     - Via2
     - 413 (413)
     - 0.4
     - 0.0265
     - 413 (413)
     - 0.026
     - 0
   * - inishmore_ra
     - VDD
     - Via3
     - 413 (413)
     - 0.4
     - 0.0265
     - 413 (413)
     - 0.026
     - 0
   * - inishmore_ra
     - VDD
     - Via4
     - 413 (413)
     - 0.4
     - 0.0265
     - 413 (413)
     - 0.026
     - 0
   * - inishmore_ra
     - VDD
     - TopVia1
     - 413 (413)
     - 1.4
     - 0.0663
     - 413 (413)
     - 0.065
     - 0
   * - inishmore_ra
     - VDD
     - TopMetal1
     - 2,098 (672)
     - 15
     - 0.24
     - 2,098 (672)
     - 0.24
     - 0
   * - inishmore_ra
     - VDD
     - TopVia2
     - 1,836 (1,836)
     - 10
     - 0.246
     - 1,836 (1,836)
     - 0.244
     - 0
   * - inishmore_ra
     - VDD
     - TopMetal2
     - 12,450 (12,450)
     - 16
     - 8.07e-11
     - 12,450 (12,450)
     - 6.13e-11
     - 0
   * - inishmore_ra
     - VSS
     - Metal1
     - 35,186 (31,306)
     - 1
     - 0.256
     - 35,359 (31,307)
     - 0.343
     - 0
   * - inishmore_ra
     - VSS
     - Via1
     - 1,392 (1,392)
     - 0.4
     - 0.0473
     - 1,392 (1,392)
     - 0.047
     - 0
   * - inishmore_ra
     - VSS
     - Metal2
     - 884 (884)
     - 2
     - 0.129
     - 884 (884)
     - 0.123
     - 0
   * - inishmore_ra
     - VSS
     - Via2
     - 413 (413)
     - 0.4
     - 0.0245
     - 413 (413)
     - 0.0245
     - 0
   * - inishmore_ra
     - VSS
     - Via3
     - 413 (413)
     - 0.4
     - 0.0245
     - 413 (413)
     - 0.0245
     - 0
   * - inishmore_ra
     - VSS
     - Via4
     - 413 (413)
     - 0.4
     - 0.0245
     - 413 (413)
     - 0.0245
     - 0
   * - inishmore_ra
     - VSS
     - TopVia1
     - 413 (413)
     - 1.4
     - 0.0612
     - 413 (413)
     - 0.0613
     - 0
   * - inishmore_ra
     - VSS
     - TopMetal1
     - 2,020 (580)
     - 15
     - 0.199
     - 2,020 (580)
     - 0.199
     - 0
   * - inishmore_ra
     - VSS
     - TopVia2
     - 1,934 (1,934)
     - 10
     - 0.242
     - 1,934 (1,934)
     - 0.242
     - 0
   * - inishmore_ra
     - VSS
     - TopMetal2
     - 12,416 (12,416)
     - 16
     - 4.63e-17
     - 12,416 (12,416)
     - 4.63e-17
     - 0

Every segment of both nets is now judged at both levels of both layouts, none lies off the net's shapes, and the
worst is the top's VSS Metal1 at 0.343 mA/um on route 29, a cell pin 0.26 um wide, against 1.0. The grid needs no
change. The top's TopMetal2 straps read near zero because the analysis feeds the net over its port shapes, which
are those straps, so their current is not modelled.

Not judged: the cells' and macros' own metal beyond their pin shapes, and the current of a partition inside the
top's analysis beyond its pins (each partition is judged in its own run).
