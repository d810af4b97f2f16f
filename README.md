# Inishmore-RA

Inishmore-RA is the redundancy-analysis subsystem of a four-site DRAM tester ASIC in IHP SG13G2 at 115 MHz. It
takes fail records from the tester's capture front end, finds the spare rows and columns that repair each
1,024 x 1,024 region (16 of each), and returns one repair signature per region. One hardened partition, `ra_site`,
is placed four times, one per test site, around a central cross that holds the top logic `inishmore_ra`. Each
partition holds five SRAM macros, 20 in all, and a March SS memory BIST tests every one of them.

<img src="runs/inishmore_ra_route_33.png" alt="Whole die of route 33, drawn from the merged GDS" width="480">

The whole die of run "inishmore_ra route 33", release 1.2's layout, drawn from its merged GDS: the routing of the top
and of the four partitions over the SRAMs. `runs/inishmore_ra_route_33_centre.png` shows the centre of the cross
with its cells.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), integration notes,
the verification plan and the design review table. Run records are in `runs/`.

## Status

Release 1.2 (commit cc7d7b9, tag `v1.2`, record `runs/release_1_2.rst`) is the current release. One
`make signoff SIGNOFF_FLAGS=--release` of that commit, from a fresh clone with an empty build folder (run
"release 1.2"), built both levels to GDS, signed off both with the release bars (ra_site SIGNOFF PASS, 30 checks;
inishmore_ra SIGNOFF PASS, 31 checks; every recorded figure within 2%) and passed every check of the project's own,
in 1 h 23 min (4,992 s) against the 5-hour target. Its layout is route 33's (record `runs/inishmore_ra_route_32.rst`, which
covers routes 32 and 33): both levels' final DEF and netlists equal route 33's digests. Releases 1.1 (commit
1d52ad0, tag `v1.1`, record `runs/release_1_1.rst`) and 1.0 (commit cc7d6f1, tag `v1.0`, record
`runs/release_1_0.rst`) stay buildable from their tags.

What release 1.2 changed against release 1.1:

- The fast-corner parasitics are 0.88 of nominal; releases 1.0 and 1.1 wrote 0.786, so their fast views are 10.7%
  light (integration notes). `make check-spef-corners` holds each level's slow and fast SPEF to its factor.
- Every SRAM input of the partition has a diode beside its pin, and every gate that an SRAM drives has one beside
  it; the top's ECO puts one beside each gate that the stricter antenna deck names (`ANTENNA_ECO_PINS`). Both levels
  pass that deck (`make check-antenna`), which release 1.1's partition fails on 6 gates.
- The top's registers are balanced to the partitions' mean late latency, which the partition's clock summary gives,
  and the flow pads the outputs' hold against the whole block's mean clock arrival, so that flat timing and the
  top's sign-off read the same port budgets.
- Each elastic buffer keeps beside its site's record pins in global placement, which leaves the global route
  without overflow.
- The post-route clock trim is replaced: delay stages in front of early subtrees on the routed tree, balancing
  chains that can grow, and a second ECO round that picks the stages again on the routed result.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Fast parasitics, hand-off SPEFs | 0.88 of nominal (slow 1.12), within 0.1% | 0.7857 (FAIL) | 0.880000 and 1.120000 at both levels (check-spef-corners) |
| Sign-off, both levels | SIGNOFF PASS | PASS | PASS: ra_site setup +0.21111 ns, hold +0.07269 ns fast; top setup +0.65355 ns, hold +0.080538 ns fast |
| Antenna ratio in the GDS (check-antenna) | no gate over 200 | partition FAIL, 6 gates up to 224.5 (run "release 1.1 antenna") | both levels pass |
| Flat check, every mode and corner | passes, hold at least 0.020 ns | passes, hold +0.033 ns fast (on light fast views) | passes: hold +0.054 ns fast (outputs +0.19 ns), +0.114 typical, +0.202 slow; setup +0.401 ns slow |
| Taps after the trim | 150 ps at every corner (aim 0.100 ns slow) | 0.125 / 0.101 / 0.106 ns | 0.087 ns slow, 0.063 typical, 0.057 fast (flow) |
| Taps before the trim | 150 ps (open, `htree_ndr`) | 0.320 / 0.176 ns | 0.284 ns slow, 0.162 fast |
| Skew over all sinks, clock-pin slew | 0.7 ns; slew within the limit | 0.637 ns; pass | 0.535 ns slow, 0.261 fast; slew passes (sign-off clocks) |
| Top hold cells | under 10% (aim below release 1.0's 6.88%) | 7.04% | 3.74% (flat check) |
| Global-route overflow | none | 87 | 0 |

Open, with cause (rows in `signoff/pending` where the specification sets the target):

- The taps are not matched before the post-route trim: 0.284 ns slow and 0.162 ns fast on release 1.2's routed tree,
  against 150 ps; the tree is not routed ahead of the signal nets (`htree_ndr`). The tree stage matches the taps on
  the placement estimate, which sees neither the layers nor the coupling that routing gives the trunk and H-tree:
  the vertical arm's branches route on TopMetal1 and arrive early, and the west arm's share Metal5 with the trunk
  and arrive late. After the trim the taps meet the target at every corner.
- Sign-off reads the flow platform's copy of the standard-cell Liberty (revision 0.1.3); the flow and the flat
  check read the kit's (revision 0.1.4), which gives input pins a capacitance range. On release 1.1's parasitics
  the kit's views read the worst setup path 146 ps worse and the worst input hold paths 51 ps worse, so the flow's
  report is harsher than sign-off's, never kinder (`runs/release_1_1.rst`); the flat check, on the kit's views,
  passes.
- The top's detailed routing spends most of its time in its last passes on one cluster of markers: three passes on
  42 markers at site 1's corner of the crossing, of 1,040 s in all (route 32; 1,264 s in the release run, beside
  the partition's sign-off). Shorter wire spans
  (`REPAIR_MAX_WIRE`) or more room at that corner would likely shorten it; not tried.
- `ANTENNA_ECO_PINS` names a cell of release 1.2's layout. A layout that differs needs the list read again from
  `make check-antenna-inishmore_ra`; the flow does not run the stricter deck itself.

The figures of release 1.2 follow.

RTL freeze is at commit e276eb1, the last change to `rtl/`. Coverage (90% of lines and branches) and mutants run in
CI at both levels; CI trials in clean clones with an empty HOME passed on commits 2985ea6 (730 s), 9c14d73 (699 s),
0e30d64 (1,405 s, beside a flow run), be5daa1 (1,398 s), 1d52ad0 (758 s, beside the release run), 45ccd9f (789 s),
7050952 (713 s, beside a flow run), 07e4339 (857 s, beside nothing but its own runs), 357d97c (924 s, beside two
flow runs), b5179c7 (857 s, beside the checks' bad inputs), 5b6f82f (707 s, beside route 31's flows) and cc7d7b9
(778 s, beside the release 1.2 run), the last four with the scan chains traced in CI and the last two with the
partition's reset bench and the antenna cases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup +0.2111 ns slow (`scan_out`; +0.543 ns into flops, SRAM pins and clock gates; no latch borrows), hold +0.0727 ns fast | release 1.2 sign-off (ra_site) |
| Clock, top, every mode, slow, typical and fast, extracted | no negative slack | setup +0.654 ns slow (no latch borrows), hold +0.0805 ns fast, +0.163 ns typical | release 1.2 sign-off |
| Flat timing, both levels, every mode and corner | no negative slack, hold at least 0.020 ns | setup +0.401 ns slow (clock gate), +0.570 ns into flops and SRAM pins; hold +0.202 ns slow, +0.114 ns typical, +0.054 ns fast; no latch borrows | check-flat-timing, release 1.2 |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Power, workload | none set | 104.47 mW for the whole block (each partition 23.906 mW) | release 1.2 sign-offs |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized | release 1.2 sign-off (ra_site) |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,189 synthesized | release 1.2 |
| Partition utilization, aspect | 52%, 1.5:1 | 53.3%, 1.500 (core 1,769.28 x 1,179.36 um) | release 1.2 sign-off (ra_site) |
| Die area | partition at most 2,141,000 um2, top at most 9,370,000 um2 | partition 2,102,273 um2; top 9,208,037 um2 (3,672.96 x 2,506.98 um) | sign-off goals, release 1.2 |
| Top die, channels between partitions | 50 um at most | cross 49.92 x 49.98 um; every floorplan target passes | check-floorplan-targets, release 1.2 |
| Top global route | no overflow before detailed routing | 0 | release 1.2 |
| Top back end, 8 threads | under 3 hours, 0 router markers | 1,802 s (30 min) for the whole top flow, 0 markers; detailed routing 1,264 s, ECO 186 s, antenna stage 183 s | release 1.2 |
| `make signoff` from a clean checkout | under 5 hours | 1 h 23 min (4,992 s), steps side by side: partition flow 23 min, top flow 30 min, scan shift check 31 min after them | release 1.2 |
| Clock insertion | at most 5.1 ns | 4.478 ns slow, 1.976 ns fast (flat check) | release 1.2 |
| Tap arrivals | within 150 ps | all 15 taps 0.087 ns slow, 0.063 ns typical, 0.057 ns fast (flow); partition pins 0.075 ns slow (flat); 0.284 ns slow before the trim (open) | release 1.2 |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.535 ns slow, 0.261 ns fast; inside a partition 0.450 ns slow (flat check) | release 1.2 |
| Hold buffers | under 10% of cell area | partition 3.64%, top 3.74% (flat check) | release 1.2 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | VDD 0.079% + 0.407% = 0.486%, VSS 0.061% + 0.376% = 0.437% (check-ir on both sign-offs) | release 1.2 |
| DC current density of the grid | technology LEF's limits | every segment of VDD and VSS judged at both levels, none off the nets' shapes; worst Metal1 0.247 mA/um at the top and 0.0995 mA/um in the partition against 1.0 (check-em) | release 1.2 |
| DRC, LVS, antenna | clean | DRC and LVS clean at both levels (the partition a black box at the top, clean in its own sign-off; density not checked by sign-off); sign-off's antenna check and the stricter deck of `make check-antenna` pass at both levels | release 1.2 sign-offs and check-antenna |
| Scan shift through every chain | every bit out | all four flat chains (4,497, 4,493, 4,492 and 4,492 flops) pass on both levels' final netlists (check-scan, 31 min) | check-scan, release 1.2 |
| Bench, coverage, mutants | 12 runs pass; 90%; 85% and 70% | pass; lines and branches 99.8% and 99.8% partition, 99.8% and 99.5% top; mutants 90% and control 100% partition, 96.7% (29 of 30) and 95% (19 of 20) top | release 1.2 sign-offs |

Every figure of the release table above comes from run "release 1.2" (commit cc7d7b9), whose layout is route 33's.
The flat figures come from `make check-flat-timing` (`runs/inishmore_ra_route_33_flat.txt`, which this run repeats
line for line), the flow's tap report is `runs/inishmore_ra_route_33_taps.txt` (the final part repeated line for
line), and the release 1.0 and 1.1 figures are in `runs/release_1_0.rst` and `runs/release_1_1.rst`. The SRAM
figures rest on the kit's Liberty views.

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
