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

Release 1.0 (commit cc7d6f1, tag `v1.0`, record `runs/release_1_0.rst`) is the last tagged release and stays
buildable from its tag. Release 1.1 is not tagged yet: its one clean `make signoff` has not yet passed on the
commit that the figures below come from.

The main branch holds release 1.1's changes, and its layout is that of run "inishmore_ra route 24" (commit
ed1ef18) on the partition of "ra_site sign-off 14" (commit 0e30d64, the same partition flow). Both levels are
signed off on it (SIGNOFF PASS), and the project's own checks pass; the figures below are from those runs
(`runs/inishmore_ra_route_22.rst`).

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

How the layout was reached: run "inishmore_ra route 23" was one `make signoff` of commit 0e30d64 from a clean
clone with an empty build folder. It built both levels to GDS in 2 h 25 min, but its sign-off step was refused,
since a release run may not write the record (`--release` and `--record` together), and its checks were stopped.
The sign-offs then passed on its build folder, with the release bars too (30 and 31 checks), and so did every own
check; but its 15 taps were 0.185 ns apart at the slow corner, against 150 ps. Route 24 is commit ed1ef18's ECO
and later stages on that build folder, every earlier stage current, with the trim's fix for that miss.

Open, with cause (rows in `signoff/pending` where the specification sets the target):

- One clean `make signoff` of main's commit, with `SIGNOFF_FLAGS=--release`, is still to run, and with it the tag
  `v1.1`. From route 23's stage times it needs about 5 hours, against the 5-hour target: the flow 2 h 25 min, the
  two sign-offs about 1 h 15 min, and the scan shift check about an hour (4,497-flop chains in Icarus) (pending row
  `make_signoff`).
- Global-route overflow is 87 against none (Metal5 55, Metal4 19, TopMetal1 11, TopMetal2 2), in the vertical arm
  near the centre and along the west arm. Detailed routing ends with 0 markers. Twenty congestion iterations did
  not move it, and forty cleared it only with a clock-net detour that broke hold by 4.3 ns (`groute_overflow`).
- The taps are not matched before the post-route trim: 0.320 ns slow and 0.176 ns fast on the routed tree, against
  150 ps, after four attempts in routes 19 to 22; the tree is not routed ahead of the signal nets (`htree_ndr`).
  After the trim they meet the target at every corner (0.125 ns slow), but not the aim of 0.100 ns.
- The flow's own final timing report read -0.006 ns of hold on one input of route 23 that sign-off and the flat
  check read as met; route 24's reads +0.052 ns. The cause of the difference was not traced.

RTL freeze is at commit e276eb1, the last change to `rtl/`. Coverage (90% of lines and branches) and mutants run in
CI at both levels; CI trials in clean clones with an empty HOME passed on commits 2985ea6 (730 s), 9c14d73
(699 s), 0e30d64 (1,405 s, beside a flow run) and be5daa1 (1,398 s).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup +0.2134 ns slow (no latch borrows; +0.569 ns into flops and SRAM pins), hold +0.0645 ns fast | ra_site sign-off 14 |
| Clock, top, every mode, slow, typical and fast, extracted | no negative slack | setup +0.278 ns slow (no latch borrows), hold +0.0569 ns fast, +0.128 ns typical | inishmore_ra route 24 sign-off |
| Flat timing, both levels, every mode and corner | no negative slack, hold at least 0.020 ns | setup +0.132 ns slow (clock gate), +0.603 ns into flops and SRAM pins; hold +0.144 ns slow, +0.099 ns typical, +0.033 ns fast; no latch borrows | check-flat-timing on route 24 |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Power, workload | none set | 104.47 mW for the whole block (each partition 23.895 mW) | route 24 sign-offs |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized | ra_site sign-off 14 |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,189 synthesized | route 24 |
| Partition utilization, aspect | 52%, 1.5:1 | 53.0%, 1.500 (core 1,769.28 x 1,179.36 um) | ra_site sign-off 14 |
| Die area | partition at most 2,141,000 um2, top at most 9,370,000 um2 | partition 2,102,273 um2; top 9,208,037 um2 (3,672.96 x 2,506.98 um) | sign-off goals, route 24 |
| Top die, channels between partitions | 50 um at most | cross 49.92 x 49.98 um; every floorplan target passes | check-floorplan-targets on route 24 |
| Top global route | no overflow before detailed routing | 87 (open) | route 23, and route 24 on its routing |
| Top back end, clock tree to GDS, 8 threads | under 3 hours, 0 router markers | route 23: 5,579 s (1 h 33 min) with the front stages, 0 markers; detailed routing 3,527 s, ECO 336 s, antenna 1,411 s | route 23 |
| `make signoff` from a clean checkout | under 5 hours | not yet run on main's commit (open); route 23's flow 2 h 25 min | route 23 |
| Clock insertion | at most 5.1 ns | 4.444 ns slow, 1.862 ns fast (flat check) | route 24 |
| Tap arrivals | within 150 ps | all 15 taps 0.125 ns slow, 0.101 ns typical, 0.106 ns fast (flow); partition pins 0.031 ns slow (flat); 0.320 ns slow before the trim (open) | route 24 |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.637 ns slow, 0.309 ns fast; inside a partition 0.453 ns slow (flat check) | route 24 |
| Hold buffers | under 10% of cell area | partition 3.70%, top 7.04% (flat check) | route 24 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | VDD 0.079% + 0.395% = 0.474%, VSS 0.061% + 0.362% = 0.423% (check-ir on both sign-offs) | route 24 |
| DC current density of the grid | technology LEF's limits | both levels pass (check-em) | route 24 |
| DRC, LVS, antenna | clean | clean at both levels (the partition a black box at the top, clean in its own sign-off) | route 24 sign-offs |
| Scan shift through every chain | every bit out | all four flat chains (4,497, 4,493, 4,492 and 4,492 flops) pass on both levels' final netlists (check-scan, 67 min) | check-scan on route 24 |
| Bench, coverage, mutants | 12 runs pass; 90%; 85% and 70% | pass; lines and branches 99.8% and 99.8% partition, 99.8% and 99.5% top; mutants 90% and control 100% partition, 96.7% (29 of 30) and 95% (19 of 20) top | route 24 sign-offs |

Every figure of the table was measured on route 24's layout (commit ed1ef18) or on its partition's sign-off 14,
except the back-end times, which are route 23's. The flat figures come from `make check-flat-timing`
(`runs/inishmore_ra_route_24_flat.txt`), the flow's tap report is `runs/inishmore_ra_route_24_taps.txt`, and the
release 1.0 figures are in `runs/release_1_0.rst`. The SRAM figures rest on the kit's Liberty views.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with pytest and the IHP SG13G2 kit in `$PDK_ROOT`. The top's congestion map, which
OpenROAD's GUI draws, is a diagnostic of its own (`make inishmore_ra-congestion`) and needs Xvfb (`xvfb-run`); no
other target needs a display. `build/` may be a link to a folder elsewhere; every stage reruns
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
