# Inishmore-RA

Inishmore-RA is the redundancy-analysis subsystem of a four-site DRAM tester ASIC in IHP SG13G2 at 115 MHz. It
takes fail records from the tester's capture front end, finds the spare rows and columns that repair each
1,024 x 1,024 region (16 of each), and returns one repair signature per region. One hardened partition, `ra_site`,
is placed four times, one per test site, around a central cross that holds the top logic `inishmore_ra`. Each
partition holds five SRAM macros, 20 in all, and a March SS memory BIST tests every one of them.

![Partition routed](runs/ra_site_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), integration notes,
the verification plan and the design review table. Run records are in `runs/`.

## Status

The design is not signed off, since the top does not pass yet. The figures below are from the commits and runs
named beside them; the run records are in `runs/` and the open items, each with its figure and cause, in
`signoff/pending`.

The partition `ra_site` passes the whole sign-off as run "ra_site sign-off 7" (commit e1966e4, SIGNOFF PASS,
recorded in `runs/signoff.csv`). Its layout is that of run "ra_site sign-off 6", whose link and scan pins are on
Metal3 alone and which had failed setup by 0.0695 ns on one clock gate's enable, with a post-route ECO stage on the
extracted layout (`flow/eco.tcl`). The ECO buffers the weak clock gate enables, sizes cells, adds hold cells and
moves the three latest queue gates one tree buffer up, which brings the partition's clock skew to 0.430 ns
(sign-off's figure) against the plan's 0.50 ns share. That run was made outside the main checkout, so its lock
check read N/A and the locked limits were not compared.

The top `inishmore_ra` has no complete layout of the current flow. Its latest complete one is run "inishmore_ra
route 8" (flow of commit d18cb40, antenna routing held to 5 passes), whose whole sign-off run failed with 22 checks
passing: setup -0.032 ns on `u_elastic3/full_reg` to `u_elastic0/rec_data[19]_reg`, fast hold -0.118 ns on a scan
path, VSS IR drop 3.32% (a Metal2 strap under the arm's VSS TopMetal1 strap, fixed in the grid since), and 134
router markers that routing, LVS and DRC report. Routes 9 and 10 were stopped in detailed routing.

Global-route congestion has been traced to two causes (`runs/inishmore_ra_grt_trials.rst`,
`runs/inishmore_ra_route_10.rst`). The partition's Metal5 link pins sent their nets up to TopMetal1 along the
vertical arm (TopMetal1 overflow 1,025 of 1,240 in route 9); with Metal3 pins the overflow fell to 475 in route 10.
The west end of the horizontal arm, where the 131-bit fail stream enters, holds the stream's hold delay cells, port
buffers, diodes and ingress registers. In route 10 a fresh global route of its database overflowed by 4,517 there,
which its detailed routing then showed (8,013 violations after pass 3, against 1,527 in route 9). The 139 diodes
beside the input ports' gates, which are the hold cells at the fail pins, tipped it: without them the fresh route
overflowed by 684 and detailed routing began with 20,399 violations instead of 37,522. The flow now puts such a diode
only beyond 400 um of the pin (commit b69e988). Route 11 ran that flow: its detailed routing followed route 9's
course, had 949 violations after pass 8 and failed on its 90-minute time-out (`runs/inishmore_ra_route_11.rst`),
still far behind route 8. The congestion map of
each global route is drawn by `make inishmore_ra-congestion` (`runs/inishmore_ra_route_10_congestion.png`).

Every routing stage now has a time-out that fails it. The flat check measures hold at the typical corner too and
lists the insertion of every clock sink. Its -0.163 ns setup miss on route 8 is the elastic path above, with 0.86 ns
of clock skew between the east and west arms' local trees against it, and not the reset synchronizer's recovery,
which has +3.716 ns.

RTL freeze is at commit 6ea0ad4, the last change to `rtl/`. Coverage (90% of lines and branches) and mutants run in
CI at both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup 0 slow with latches (flops +0.402 ns, outputs +0.306 ns), hold +0.068 ns fast | ra_site sign-off 7 (commit e1966e4) |
| Clock, top | no negative slack | setup -0.032 ns slow (1 endpoint), hold -0.118 ns fast (21 endpoints, on unfinished wires; +0.057 ns after the ECO) (open) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized, 32,982 final | ra_site sign-off 7 |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,226 synthesized | inishmore_ra route 2 |
| Partition utilization, aspect | 52%, 1.5:1 | 53.0%, 1.500 (core 1,769.28 x 1,179.36 um) | ra_site sign-off 6 |
| Die area | partition at most 2,141,000 um2, top at most 9,370,000 um2 | partition 2,102,273 um2; top 9,207,949 um2 (3,672.96 x 2,506.98 um) | ra_site sign-off 6, inishmore_ra route 10 floorplan |
| Top global route | no overflow before detailed routing | 475 (TopMetal1 225, Metal5 128) in the stage's first route; 4,517 in a fresh route of its final database (open) | inishmore_ra route 10 |
| Top back end, clock tree to GDS, 8 threads | under 3 hours, 0 router markers | not measured: route 11's detailed routing had 949 violations after pass 8 and failed on its 90-minute time-out, and route 10's was stopped at 8,013 after pass 3; clock tree to global route 5 minutes (open) | inishmore_ra routes 10 and 11 |
| Top die, channels between partitions | 50 um at most | 3,672.96 x 2,506.98 um, cross 49.92 x 49.98 um; every floorplan target passes | check-floorplan-targets on inishmore_ra route 8 (antenna routing held to 5 passes) |
| Clock insertion | at most 5.1 ns | 4.892 ns slow, 2.129 ns fast (flat check) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Tap arrivals | within 150 ps | 0.276 ns slow (open), 0.144 ns fast (flat check); 0.191 ns slow after the ECO's trim | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.836 ns slow (open), 0.429 ns fast; inside a partition 0.545 ns slow (open), 0.242 ns fast (flat check) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Hold buffers | under 10% of cell area | partition 3.64%, top 6.43% (flat check) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.060% VDD, 0.055% VSS; top 0.218% VDD, 3.316% VSS; both levels 0.278% VDD, 3.371% VSS (open; cause fixed in route 9's grid, not yet measured) | ra_site sign-off 5, inishmore_ra route 8 (antenna routing held to 5 passes), check-ir |
| DC current density of the grid | technology LEF's limits | both levels pass (top worst VSS Metal2 0.889 mA/um against 2.0) | check-em on inishmore_ra route 8 (antenna routing held to 5 passes) |
| DRC, LVS | clean | partition clean; top DRC 6 spacing markers, LVS 8 shorts, all at the router's markers (open) | ra_site sign-off 5, inishmore_ra route 8 (antenna routing held to 5 passes) |
| Scan shift through every chain | every bit out | all four flat chains (4,493 to 4,498 flops) pass on both levels' final netlists | check-scan on inishmore_ra route 8 (antenna routing held to 5 passes) |
| Bench, coverage, mutants | 12 runs pass; 90%; 85% and 70% | pass; pass; 27 of 30 and 20 of 20 partition, 30 of 30 and 19 of 20 top | `make test` |

The clock figures of the top come from the flat check (`make check-flat-timing`: both levels' final netlists and
extracted parasitics), which refuses a layout whose flow stages have changed since. The figures of route 8 were
read on a layout whose antenna stage left 134 router markers, so its wires near the arm's centre, the clock's centre
net among them, are unfinished. The SRAM figures rest on the kit's Liberty views.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with pytest, Xvfb (`xvfb-run`, for the top's congestion map, which OpenROAD's GUI
draws) and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere; every stage reruns
only when the content of its inputs changes.

The test command, which CI runs:

    make test

It runs the reference model's tests, the bench, coverage and mutants at both levels through `signoff run --only`,
the partition through placement and the top on its abstract, the floorplan and scan check (and its bad input), and
`signoff run --early` on both placed databases. Single flow stages are `make ra_site-place`, `make ra_site-final`,
`make inishmore_ra-final` and so on. `make signoff` builds both levels to GDS and runs the whole sign-off of each
and the project's own checks (`make checks`, with their bad inputs in `make checks-bad-inputs`), which take hours.

### Hand-off views

`make views` builds the views of both levels, the partition's first, since the top is built on its abstract and
GDS. A level's `views` target also builds its abstract (LEF and Liberty), and its `gds` target the layout.

| Level | View | Target | Path |
|---|---|---|---|
| `ra_site` | GDS | `make ra_site-gds` | `build/ra_site/final.gds` |
| `ra_site` | LEF abstract | `make ra_site-abstract` | `build/ra_site/views/ra_site.lef` |
| `ra_site` | Liberty, slow, typical and fast | `make ra_site-abstract` | `build/ra_site/views/ra_site_{slow,typ,fast}.lib` |
| `ra_site` | netlist | `make ra_site-views` | `build/ra_site/views/ra_site.v` |
| `ra_site` | SPEF, slow, typical and fast | `make ra_site-views` | `build/ra_site/views/ra_site_{slow,typ,fast}.spef` |
| `ra_site` | SDC, one a mode | `make ra_site-views` | `build/ra_site/views/ra_site.{func,mbist,shift}.sdc` |
| `inishmore_ra` | GDS, partitions merged | `make inishmore_ra-gds` | `build/inishmore_ra/final.gds` |
| `inishmore_ra` | LEF abstract | `make inishmore_ra-abstract` | `build/inishmore_ra/views/inishmore_ra.lef` |
| `inishmore_ra` | Liberty, slow, typical and fast | `make inishmore_ra-abstract` | `build/inishmore_ra/views/inishmore_ra_{slow,typ,fast}.lib` |
| `inishmore_ra` | netlist | `make inishmore_ra-views` | `build/inishmore_ra/views/inishmore_ra.v` |
| `inishmore_ra` | SPEF, slow, typical and fast | `make inishmore_ra-views` | `build/inishmore_ra/views/inishmore_ra_{slow,typ,fast}.spef` |
| `inishmore_ra` | SDC, one a mode | `make inishmore_ra-views` | `build/inishmore_ra/views/inishmore_ra.{func,mbist,shift}.sdc` |

The pin table of the integration notes, `doc/pin_table.rst`, is generated from the routed top's DEF by
`make pin-table`, with `PIN_TABLE_RUN` set to the name of the run that made the layout.
