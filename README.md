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

The partition `ra_site` is signed off: `signoff run signoff/ra_site.toml` gave SIGNOFF PASS on its layout rebuilt
at commit 6ea0ad4 (run "ra_site sign-off 5", 28 checks, figures in `runs/signoff.csv`), after the SRAM wrappers'
read/write checks were given the partition's reset; the layout before it passed as runs "ra_site sign-off 3" and
"4". Built again from a clean checkout on a new machine (commit 8e02c91), it passed again with the same figures to
the last digit (29 checks, `runs/inishmore_ra_route_7.rst`).

The top `inishmore_ra` is **not signed off**. Its latest complete layout is run "inishmore_ra route 8" (flow of
commit d18cb40, with the antenna stage's routing held to 5 passes by `ANTENNA_ROUTE_END_ITERATION=4` on make's
command line, commit e5043d8), which went through a whole sign-off run with 22 checks passing, among them antenna,
parasitics, clocks, gatesim, electrical, power (104.07 mW), crossings, equiv, rtl, mutants and levels. Its misses,
each in `signoff/pending` with its cause: setup -0.032 ns on 1 endpoint and hold -0.118 ns (fast) on a scan path;
VSS IR drop 3.32% (VDD 0.22% passes); the 134 markers that the shortened routing left near the lower partitions'
pins at the arm's centre, which routing (35 shorts), LVS (8 shorts) and DRC (6 spacing markers) report; no recorded
figures. With the full flow, route 8's ECO routed to 0 markers with slow setup +0.022 ns (a clock gate's enable at
-0.009 ns) and fast hold +0.057 ns, but its antenna stage, like route 7's, sat in one single-threaded pass of the
router for hours, so neither has a final layout of the full flow. Route 8's diodes beside the input ports' gates
cut the antenna nets after the ECO from 92 to 33 and its detailed routing from 2 h 21 min to 55 min.

The VSS drop has a cause and a fix: a VSS Metal2 strap lay under the vertical arm's VSS TopMetal1 strap, so that
strap had no via stack to the rails. The current flow, run "inishmore_ra route 9" (commit 4b56a55), keeps every
Metal2 strap clear of the TopMetal1 straps and refuses a grid without the stacks, and puts a diode beside each
trunk, H-tree and balancing cell at global route, so that the ECO's smaller clock cells need no new diode. Route 9
was in detailed routing when this was written (643 markers after pass 7, against route 8's 136). The records are in `runs/inishmore_ra_route_8.rst`. So the design
as a whole is not signed off.

RTL freeze is at commit 6ea0ad4, the last change to `rtl/`: the SRAM wrappers' read/write exclusion checks were
given the partition's reset, because the top's gatesim failed on them from its third random start (run
"inishmore_ra route 2"); the logic is unchanged since commit 59ad11d. A later RTL change needs a reason from a
report, a review or a failing test. Coverage (90% of lines and branches) and mutants run in CI at both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup 0 (latches), hold +0.027 ns | ra_site sign-off 5 |
| Clock, top | no negative slack | setup -0.032 ns slow (1 endpoint), hold -0.118 ns fast (21 endpoints, on unfinished wires; +0.057 ns after the ECO) (open) | inishmore_ra route 8 (antenna routing held to 5 passes) |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized, 32,948 final | ra_site sign-off 5 |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,226 synthesized | inishmore_ra route 2 |
| Partition utilization, aspect | 52%, 1.5:1 | 52.9%, 1.500 (core 1,769.28 x 1,179.36 um) | ra_site sign-off 3 |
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
Verilator, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a
folder elsewhere; every stage reruns only when the content of its inputs changes.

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
