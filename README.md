# Inishmore-RA

Inishmore-RA is the redundancy-analysis subsystem of a four-site DRAM tester ASIC in IHP SG13G2 at 115 MHz. It
takes fail records from the tester's capture front end, finds the spare rows and columns that repair each
1,024 x 1,024 region (16 of each), and returns one repair signature per region. One hardened partition, `ra_site`,
is placed four times, one per test site, around a central cross that holds the top logic `inishmore_ra`. Each
partition holds five SRAM macros, 20 in all, and a March SS memory BIST tests every one of them.

<img src="runs/inishmore_ra_route_24.png" alt="Whole die of route 24, drawn from the merged GDS" width="480">

The whole die of run "inishmore_ra route 24", drawn from its merged GDS: the routing of the top and of the four
partitions over the SRAMs. `runs/inishmore_ra_route_24_centre.png` shows the centre of the cross with its cells.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), integration notes,
the verification plan and the design review table. Run records are in `runs/`.

## Status

Release 1.1 (commit 1d52ad0, tag `v1.1`, record `runs/release_1_1.rst`) is the current release. One
`make signoff SIGNOFF_FLAGS=--release` of that commit, from a fresh clone with an empty build folder (run
"release 1.1"), built both levels to GDS, signed off both with the release bars (ra_site SIGNOFF PASS, 30 checks;
inishmore_ra SIGNOFF PASS, 31 checks; every recorded figure within 2%) and passed every check of the project's own,
in 1 h 42 min (6,124 s) against the 5-hour target. Its layout is route 24's: the sign-off figures, the flow's tap reports, the
flat-timing report and the pictures drawn from the GDS equal route 24's (route 24's files were no longer at hand for
a byte comparison; `runs/release_1_1.rst` lists this release's digests). Release 1.0 (commit cc7d6f1, tag `v1.0`,
record `runs/release_1_0.rst`) stays buildable from its tag.

What release 1.1 changed against release 1.0:

- Lock-up latches are open while the clock is low, on the ungated clock, at each segment's exit, so every hop
  between segments has half a cycle of hold (20 hops, at least +4.346 ns fast in `func`, flat report).
  `scan_out` changes after the falling edge, and the plan derives the port budgets from that edge.
- No latch borrows time any more, so setup reads as slack into flops, SRAM pins and clock gates, which every
  timing report now gives beside the latches.
- The top's global route reads the constraints after its first route, so that only the trunk and H-tree are held
  to the clock layers: overflow 87, against 569 in release 1.0.
- The post-route trim can slow an early tap by a buffer below it, stops a local tap's buffer at `sg13g2_buf_2`, and
  reads the taps again once the balancing cells have changed. A second ECO round sizes and repairs hold on the
  first round's extracted routing.
- `make signoff` runs its steps side by side as far as what each reads allows (the partition's sign-off beside the
  top's flow, the scan shift check beside the top's sign-off), each with its own log in `build/steps/`.

The next release, 1.2, is built on run "inishmore_ra route 33" (commit 5846828, record
`runs/inishmore_ra_route_32.rst`, which covers routes 32 and 33; its die is drawn in
`runs/inishmore_ra_route_33.png` and `runs/inishmore_ra_route_33_centre.png`). Against release 1.1 it:

- corrects the fast-corner parasitics, which releases 1.0 and 1.1 wrote at 0.786 of nominal instead of 0.88 (their
  fast views are 10.7% light, see the integration notes), and replaces the post-route clock trim;
- puts a diode beside every SRAM input of the partition and beside every gate that an SRAM drives, and one beside
  the top gate that the stricter antenna deck named (`ANTENNA_ECO_PINS`), so that both levels pass that deck
  (`make check-antenna`; release 1.1's partition fails it on 6 gates, see the integration notes);
- balances the top's registers to the partitions' mean late latency, which the partition's new clock summary gives,
  and pads the outputs' hold against the whole block's mean clock arrival, so that flat timing passes;
- keeps each elastic buffer beside its site's record pins in global placement, which leaves the global route
  without overflow.

Both levels pass sign-off on it, with the record renewed (`runs/signoff.csv`), and every check of the project's own
passes. Its clean `make signoff SIGNOFF_FLAGS=--release` from a fresh clone, its record and the tag `v1.2` are still
to come, so release 1.1 stays current until then.

| Target of release 1.2 | Limit | Release 1.1 | Route 31 | Route 33 |
|---|---|---|---|---|
| Fast parasitics, hand-off SPEFs | 0.88 of nominal (slow 1.12), within 0.1% | 0.7857 (FAIL) | 0.880000 and 1.120000 at both levels | the same (check-spef-corners) |
| Sign-off, both levels | SIGNOFF PASS | PASS | PASS: ra_site setup +0.21111 ns, hold +0.07269 ns fast; top setup +0.27488 ns, hold +0.072233 ns fast | PASS: ra_site the same (partition unchanged); top setup +0.65355 ns, hold +0.080538 ns fast, 104.47 mW |
| Antenna ratio in the GDS (check-antenna) | no gate over 200 | partition FAIL, 6 gates up to 224.5 (run "release 1.1 antenna") | partition passes; top FAIL, 4 gates on 2 top nets at 201.9 and 200.6 | both levels pass |
| Flat check, every mode and corner | passes, hold at least 0.020 ns | passes, hold +0.033 ns fast | FAIL: skew over all sinks 0.783 ns slow; hold -0.010 ns fast at the output `result_data[7]`, +0.070 typical, +0.107 slow; setup +0.117 ns slow | passes: hold +0.054 ns fast (outputs +0.19 ns), +0.114 typical, +0.202 slow; setup +0.401 ns slow |
| Taps after the trim | 0.125 ns slow (aim 0.100), 150 ps at every corner | 0.125 / 0.101 / 0.106 ns | 0.107 ns slow, 0.113 typical, 0.128 fast (flow) | 0.087 ns slow, 0.063 typical, 0.057 fast (flow) |
| Taps before the trim | 150 ps (open, `htree_ndr`) | 0.320 / 0.176 ns | 0.472 ns slow, 0.300 fast | 0.284 ns slow, 0.162 fast |
| Skew over all sinks, clock-pin slew | 0.7 ns; slew within the limit | 0.637 ns; pass | 0.783 ns slow (miss), 0.400 fast; slew passes (sign-off clocks) | 0.535 ns slow, 0.261 fast; slew passes (sign-off clocks) |
| Top registers against the partitions' mean (late) | | not read | not read | +0.061 ns slow, +0.017 typical, -0.005 fast (flow, after the trim) |
| Top hold cells | not above 7.04% (aim below 6.88%) | 7.04% | 6.39% | 3.74% (flat check) |
| Global-route overflow | none | 87 | 276 | 0 |
| Top back end, 8 threads | under 3 hours, 0 markers | 2,633 s | 1,730 s for the whole top flow (detailed routing 978 s), 0 markers | 1,551 s for the top flow from placement (route 32, which route 33 repeats to its ECO; detailed routing 1,040 s), 0 markers; 458 s for route 33's ECO and antenna stages |
| Scan, IR, current density, floorplan | pass | pass | pass (check-scan: all four flat chains, 28 min; IR VDD 0.497%, VSS 0.442%; worst Metal1 0.298 mA/um; floorplan targets) | pass (check-scan: all four flat chains, 33 min; IR VDD 0.486%, VSS 0.437%; worst Metal1 0.247 mA/um; floorplan targets) |

Open, with cause (rows in `signoff/pending` where the specification sets the target):

- The taps are not matched before the post-route trim: 0.284 ns slow and 0.162 ns fast on route 33's routed tree,
  against 150 ps; the tree is not routed ahead of the signal nets (`htree_ndr`). The tree stage matches the taps on
  the placement estimate, which sees neither the layers nor the coupling that routing gives the trunk and H-tree:
  the vertical arm's branches route on TopMetal1 and arrive early, and the west arm's share Metal5 with the trunk
  and arrive late. After the trim the taps meet the target at every corner.
- Sign-off reads the flow platform's copy of the standard-cell Liberty (revision 0.1.3); the flow and the flat
  check read the kit's (revision 0.1.4), which gives input pins a capacitance range. On release 1.1's parasitics
  the kit's views read the worst setup path 146 ps worse and the worst input hold paths 51 ps worse, so the flow's
  report is harsher than sign-off's, never kinder (`runs/release_1_1.rst`); the flat check, on the kit's views,
  passes.
- The top's detailed routing spends most of its time in its last passes on one cluster of markers: in route 33,
  three passes on 42 markers at site 1's corner of the crossing, of 1,040 s in all. Shorter wire spans
  (`REPAIR_MAX_WIRE`) or more room at that corner would likely shorten it; not tried.
- `ANTENNA_ECO_PINS` names a cell of route 33's layout. A layout that differs needs the list read again from
  `make check-antenna-inishmore_ra`; the flow does not run the stricter deck itself.
- Release 1.2's clean release run and tag are still to come.

The figures of release 1.1 follow.

RTL freeze is at commit e276eb1, the last change to `rtl/`. Coverage (90% of lines and branches) and mutants run in
CI at both levels; CI trials in clean clones with an empty HOME passed on commits 2985ea6 (730 s), 9c14d73 (699 s),
0e30d64 (1,405 s, beside a flow run), be5daa1 (1,398 s), 1d52ad0 (758 s, beside the release run), 45ccd9f (789 s),
7050952 (713 s, beside a flow run), 07e4339 (857 s, beside nothing but its own runs), 357d97c (924 s, beside two
flow runs), b5179c7 (857 s, beside the checks' bad inputs) and 5b6f82f (707 s, beside route 31's flows), the last
three with the scan chains traced in CI and the last with the partition's reset bench and the antenna cases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup +0.2134 ns slow (no latch borrows; +0.569 ns into flops and SRAM pins), hold +0.0645 ns fast | release 1.1 sign-off (ra_site) |
| Clock, top, every mode, slow, typical and fast, extracted | no negative slack | setup +0.278 ns slow (no latch borrows), hold +0.0569 ns fast, +0.128 ns typical | release 1.1 sign-off |
| Flat timing, both levels, every mode and corner | no negative slack, hold at least 0.020 ns | setup +0.132 ns slow (clock gate), +0.603 ns into flops and SRAM pins; hold +0.144 ns slow, +0.099 ns typical, +0.033 ns fast; no latch borrows | check-flat-timing, release 1.1 |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Power, workload | none set | 104.47 mW for the whole block (each partition 23.895 mW) | release 1.1 sign-offs |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized | release 1.1 sign-off (ra_site) |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,189 synthesized | release 1.1 |
| Partition utilization, aspect | 52%, 1.5:1 | 53.0%, 1.500 (core 1,769.28 x 1,179.36 um) | release 1.1 sign-off (ra_site) |
| Die area | partition at most 2,141,000 um2, top at most 9,370,000 um2 | partition 2,102,273 um2; top 9,208,037 um2 (3,672.96 x 2,506.98 um) | sign-off goals, release 1.1 |
| Top die, channels between partitions | 50 um at most | cross 49.92 x 49.98 um; every floorplan target passes | check-floorplan-targets, release 1.1 |
| Top global route | no overflow before detailed routing | 87 (open) | release 1.1 |
| Top back end, clock tree to GDS, 8 threads | under 3 hours, 0 router markers | 2,595 s (43 min) from the tree to the views, 2,633 s with the front stages, 0 markers; detailed routing 2,132 s (one pass of 21 min on about one core), ECO 234 s | release 1.1 |
| `make signoff` from a clean checkout | under 5 hours | 1 h 42 min (6,124 s), steps side by side: partition flow 26 min, top flow 44 min, scan shift check 32 min after them | release 1.1 |
| Clock insertion | at most 5.1 ns | 4.444 ns slow, 1.862 ns fast (flat check) | release 1.1 |
| Tap arrivals | within 150 ps | all 15 taps 0.125 ns slow, 0.101 ns typical, 0.106 ns fast (flow); partition pins 0.031 ns slow (flat); 0.320 ns slow before the trim (open) | release 1.1 |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.637 ns slow, 0.309 ns fast; inside a partition 0.453 ns slow (flat check) | release 1.1 |
| Hold buffers | under 10% of cell area | partition 3.70%, top 7.04% (flat check); top data paths 6.23%, clock-balancing delay cells 0.81% | release 1.1 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | VDD 0.079% + 0.395% = 0.474%, VSS 0.061% + 0.362% = 0.423% (check-ir on both sign-offs) | release 1.1 |
| DC current density of the grid | technology LEF's limits | every segment of VDD and VSS judged at both levels, none off the nets' shapes; worst Metal1 0.257 mA/um at the top and 0.1 mA/um in the partition against 1.0 (check-em of commit 481cf1a, `runs/current_density.rst`) | release 1.1 rebuild |
| DRC, LVS, antenna | clean | DRC and LVS clean at both levels (the partition a black box at the top, clean in its own sign-off); sign-off's antenna check clean, but the stricter deck of `make check-antenna` fails the partition on 6 gates inside two SRAMs, worst ratio 224.5 against 200 | release 1.1 sign-offs; run "release 1.1 antenna" |
| Scan shift through every chain | every bit out | all four flat chains (4,497, 4,493, 4,492 and 4,492 flops) pass on both levels' final netlists (check-scan, 32 min) | check-scan, release 1.1 |
| Bench, coverage, mutants | 12 runs pass; 90%; 85% and 70% | pass; lines and branches 99.8% and 99.8% partition, 99.8% and 99.5% top; mutants 90% and control 100% partition, 96.7% (29 of 30) and 95% (19 of 20) top | release 1.1 sign-offs |

Every figure of the release table above but the current density comes from run "release 1.1" (commit 1d52ad0), whose
layout is route 24's (commit ed1ef18, partition flow of commit 0e30d64). The flat figures come from `make
check-flat-timing` (`runs/inishmore_ra_route_24_flat.txt`, which this run repeats line for line), the flow's tap
report is `runs/inishmore_ra_route_24_taps.txt` (repeated too), and the release 1.0 figures are in
`runs/release_1_0.rst`. The current density comes from run "release 1.1 rebuild", the same commit built again from a
clean build folder (its final DEF and netlists equal release 1.1's digests), judged by `make check-em` of commit
481cf1a, which places every segment of the grid. The SRAM figures rest on the kit's Liberty views.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with pytest and the IHP SG13G2 kit in `$PDK_ROOT`. The top's congestion map, which
OpenROAD's GUI draws, is a diagnostic of its own (`make inishmore_ra-congestion`) and needs Xvfb (`xvfb-run`); no
other target needs a display. `build/` may be a link to a folder elsewhere; every stage reruns
only when the content of its inputs changes.

The test command, which CI runs:

    make test

It runs the reference model's tests, the bench, coverage and mutants at both levels through `signoff run --only`,
both levels through placement and scan stitching (the top on the partition's abstract), the floorplan and scan check
on the stitched databases with its bad inputs, which also traces every scan chain against the stitch stage's chain
list, `signoff run --early` on both placed databases, and the antenna check's three small cases. Single flow stages are `make ra_site-place`,
`make ra_site-final`, `make inishmore_ra-final` and so on. `make signoff` builds both levels to GDS and runs the
whole sign-off of each and the project's own checks (`make checks`, with their bad inputs in
`make checks-bad-inputs`), which take hours.
Its steps run side by side as far as what each reads allows, within 16 threads; each step's log and exit status
are in `build/steps/`, with a summary in `build/steps/summary.txt`, and the target fails if any step failed. A
release passes `SIGNOFF_FLAGS=--release`.

### Hand-off views

`make views` builds the views of both levels, the partition's first, since the top is built on its abstract and
GDS. A level's `views` target also builds its abstract (LEF, Liberty and the clock summary of its registers' latency), and its `gds` target the layout.

| Level | View | Target | Path |
|---|---|---|---|
| `ra_site` | GDS | `make ra_site-gds` | `build/ra_site/final.gds` |
| `ra_site` | LEF abstract | `make ra_site-abstract` | `build/ra_site/views/ra_site.lef` |
| `ra_site` | Liberty, slow, typical and fast | `make ra_site-abstract` | `build/ra_site/views/ra_site_{slow,typ,fast}.lib` |
| `ra_site` | clock summary, slow, typical and fast | `make ra_site-abstract` | `build/ra_site/views/ra_site_{slow,typ,fast}_clock.txt` |
| `ra_site` | netlist | `make ra_site-views` | `build/ra_site/views/ra_site.v` |
| `ra_site` | SPEF, slow, typical and fast | `make ra_site-views` | `build/ra_site/views/ra_site_{slow,typ,fast}.spef` |
| `ra_site` | SDC, one a mode | `make ra_site-views` | `build/ra_site/views/ra_site.{func,mbist,shift}.sdc` |
| `inishmore_ra` | GDS, partitions merged | `make inishmore_ra-gds` | `build/inishmore_ra/final.gds` |
| `inishmore_ra` | LEF abstract | `make inishmore_ra-abstract` | `build/inishmore_ra/views/inishmore_ra.lef` |
| `inishmore_ra` | Liberty, slow, typical and fast | `make inishmore_ra-abstract` | `build/inishmore_ra/views/inishmore_ra_{slow,typ,fast}.lib` |
| `inishmore_ra` | clock summary, slow, typical and fast | `make inishmore_ra-abstract` | `build/inishmore_ra/views/inishmore_ra_{slow,typ,fast}_clock.txt` |
| `inishmore_ra` | netlist | `make inishmore_ra-views` | `build/inishmore_ra/views/inishmore_ra.v` |
| `inishmore_ra` | SPEF, slow, typical and fast | `make inishmore_ra-views` | `build/inishmore_ra/views/inishmore_ra_{slow,typ,fast}.spef` |
| `inishmore_ra` | SDC, one a mode | `make inishmore_ra-views` | `build/inishmore_ra/views/inishmore_ra.{func,mbist,shift}.sdc` |

The pin table of the integration notes, `doc/pin_table.rst`, is generated from the routed top's DEF by
`make pin-table`, with `PIN_TABLE_RUN` set to the name of the run that made the layout.
