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
check read N/A. Run "ra_site sign-off 8" repeated the whole sign-off on the same layout from the checkout (commit
34fb402): SIGNOFF PASS, 30 checks, the lock compared. The flow times with the kit's cell views and sign-off with an
older revision of them, whose slow cells are about 2% faster, so the flow's own figures are the pessimistic ones
(`runs/ra_site_signoff_7.rst`).

The top `inishmore_ra` has a complete layout of the current flow: route 14 (flow of commit a252728, antenna stage of
commit d60fd70), 0 router markers, 0 antenna nets, back end 9,298 s at 8 threads. Its sign-off run "inishmore_ra
route 14 sign-off" (checkout, commit d60fd70; every check but the function and logic groups, drc in a run of its own)
passes placement, grid, routing, antenna, power, IR (VDD 0.38%, VSS 0.35%), LVS, DRC, electrical, clocks and the
constraint checks. Slack is open: setup -0.117 ns at the slow corner (5 endpoints), from the result_ready port at the
south edge to the BIST controller's state registers; hold passes (+0.025 ns). The function and logic checks, the
project's own checks (flat timing, IR sum, current density, scan) and a whole `make signoff` have not run on this
layout yet (`runs/inishmore_ra_route_14.rst`). Route 8's figures below are kept where route 14 has none.

![Whole die, from the merged GDS](runs/inishmore_ra_route_14.png)

The top's routing problem is the horizontal arm, 50 um wide, which about 200 to 240 signal nets cross at every
point of its west half (`flow/arm_cut.tcl`) beside rows that repair leaves 55 to 75% full. Two causes were found
and fixed, each with the router's markers after every pass as evidence:

- The grid. Every short TopMetal1 strap across the arm, one every 37.8 um, was stacked down to all six rails of its
  net, and each stack closes three tracks on Metal2 to Metal5. Only 83 of 119 tracks on Metal3 and on Metal5 ran
  clear along the arm. Each strap now keeps two stacks (commit 4546225), which leaves 107, and the Metal2 straps
  join the rails between. An estimate on the placement puts the worst static drop at 3.1 mV against 1.1 mV before;
  sign-off has not measured it (`runs/inishmore_ra_route_12.rst`).
- Crowded rows. After the grid fix, route 12's markers after pass 3 sat in the first 400 um of the west arm, where
  the fail pins enter among the port buffers, the fail inputs' hold cells and the ingress registers (rows 59 to 77%
  full). Holding that stretch to 30% in global placement (route 13) moved the markers to the 240 um west of the
  partitions' pin openings, where the elastic buffers of sites 0 and 1 sit (76% full). Route 14 holds both
  stretches, at 30% and 35% (`flow/place_top.tcl`, `runs/inishmore_ra_route_13.rst`).

Placement regions that would have put the ingress and elastic buffers at the centre were tried and not taken: the
cross has no room for them there at a density that routes (`runs/inishmore_ra_place_trials.rst`). Route 8's own
global-route database, routed again, repeated its markers exactly (670 after pass 3), so the tool has not changed.

Route 14 (commit a252728) finished detailed routing in 67 minutes at 8 threads with one marker left, which the ECO's
routing cleared. Its global route still overflowed by 611. The ECO's clock trim and sizing took extracted slow setup
from -1.095 ns to -0.239 ns (flow views); the antenna stage's two rounds (74 diodes, every other cell locked) ended
with 0 antenna nets in 3,286 s, against a time-out of 3,600 s.

Every routing stage has a time-out that fails it. The flat check measures hold at the typical corner too and lists
the insertion of every clock sink. Its -0.163 ns setup miss on route 8 is the elastic path above, with 0.86 ns of
clock skew between the east and west arms' local trees against it, and not the reset synchronizer's recovery, which
has +3.716 ns.

RTL freeze is at commit 6ea0ad4, the last change to `rtl/`. Coverage (90% of lines and branches) and mutants run in
CI at both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup 0 slow with latches (flops +0.402 ns, outputs +0.306 ns), hold +0.068 ns fast | ra_site sign-off 7 (commit e1966e4) and 8 (commit 34fb402) |
| Clock, top | no negative slack | setup -0.117 ns slow, func and mbist (5 endpoints, result_ready to u_mbist/state) (open); hold +0.025 ns | inishmore_ra route 14 sign-off (commit d60fd70) |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized, 32,982 final | ra_site sign-off 7 |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,226 synthesized | inishmore_ra route 2 |
| Partition utilization, aspect | 52%, 1.5:1 | 53.0%, 1.500 (core 1,769.28 x 1,179.36 um) | ra_site sign-off 8 |
| Die area | partition at most 2,141,000 um2, top at most 9,370,000 um2 | partition 2,102,273 um2; top 9,207,949 um2 (3,672.96 x 2,506.98 um) | ra_site sign-off 8, inishmore_ra route 14 floorplan |
| Top global route | no overflow before detailed routing | 611 (TopMetal1 309, Metal5 213) (open) | inishmore_ra route 14 |
| Top back end, clock tree to GDS, 8 threads | under 3 hours, 0 router markers | 9,298 s (2 h 35 min), 0 markers: tree to global route 214 s, detailed routing 4,038 s, ECO 1,728 s, antenna 3,286 s | inishmore_ra route 14 (commits a252728, d60fd70) |
| Top die, channels between partitions | 50 um at most | 3,672.96 x 2,506.98 um, cross 49.92 x 49.98 um; every floorplan target passes | check-floorplan-targets on inishmore_ra route 8 (antenna routing held to 5 passes) |
| Clock insertion | at most 5.1 ns | 4.892 ns slow, 2.129 ns fast (flat check) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Tap arrivals | within 150 ps | 0.276 ns slow (open), 0.144 ns fast (flat check); 0.191 ns slow after the ECO's trim | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.836 ns slow (open), 0.429 ns fast; inside a partition 0.545 ns slow (open), 0.242 ns fast (flat check); the partition alone 0.430 ns (sign-off), 0.452 ns (flow, slow) | inishmore_ra route 8 (antenna routing held to 5 passes); ra_site sign-off 8 |
| Hold buffers | under 10% of cell area | partition 3.64%, top 6.43% (flat check) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.060% VDD, 0.055% VSS; top 0.38% VDD, 0.35% VSS (sign-off); the sum by check-ir not yet run on route 14 | ra_site sign-off 5, inishmore_ra route 14 sign-off |
| DC current density of the grid | technology LEF's limits | both levels pass (top worst VSS Metal2 0.889 mA/um against 2.0) | check-em on inishmore_ra route 8 (antenna routing held to 5 passes) |
| DRC, LVS | clean | partition clean; top clean (DRC, LVS, routing, antenna) | ra_site sign-off 5, inishmore_ra route 14 sign-off (commit d60fd70) |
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
