# Inishmore-RA

Inishmore-RA is the redundancy-analysis subsystem of a four-site DRAM tester ASIC in IHP SG13G2 at 115 MHz. It
takes fail records from the tester's capture front end, finds the spare rows and columns that repair each
1,024 x 1,024 region (16 of each), and returns one repair signature per region. One hardened partition, `ra_site`,
is placed four times, one per test site, around a central cross that holds the top logic `inishmore_ra`. Each
partition holds five SRAM macros, 20 in all, and a March SS memory BIST tests every one of them.

<img src="runs/inishmore_ra_route_17.png" alt="Whole die of route 17, drawn from the merged GDS" width="480">

The whole die of run "inishmore_ra route 17", drawn from its merged GDS: the routing of the top and of the four
partitions over the SRAMs. `runs/inishmore_ra_route_17_centre.png` shows the centre of the cross with its cells.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), integration notes,
the verification plan and the design review table. Run records are in `runs/`.

## Status

Release 1.0 is commit cc7d6f1, tagged `v1.0` (record `runs/release_1_0.rst`). One `make signoff` from a clean
clone with an empty build folder gave SIGNOFF PASS at both levels and passed every one of the project's own checks
in 2 h 40 min, and `signoff run --release` then passed at both levels. Its layout is that of run
"inishmore_ra route 17" (commit e276eb1), repeated to the byte in both levels' final DEFs, so the figures below are
the release's.

- The partition `ra_site` passed with 30 checks, with the recorded figures of "ra_site sign-off 11".
- The top `inishmore_ra` passed with 31 checks, with the recorded figures of "inishmore_ra route 17 sign-off".
- Route 17 repeats route 15. Route 15's sign-off failed in gate-level simulation, where an SRAM wrapper's
  assertion fired at the first clock edge before a reset that was held from power-up had reached the partition's
  reset register in simulation. The assertions now start once reset has been seen low at an edge
  (`runs/inishmore_ra_route_15.rst`).
- Two RTL changes of the top removed route 14's setup misses at their cause: `report_taken` is registered, and the
  ingress's move no longer reads the elastic buffers' full flags (design review rows 20 and 21). Port traces of all
  12 bench runs are unchanged.

Open, with cause (rows in `signoff/pending`):

- Global-route overflow is 569 against none (TopMetal1 343 in the vertical arm, Metal5 137, Metal4 85). Detailed
  routing still ends with 0 markers, after 9 passes in 50 minutes. The cause is found: the global router holds
  every net of the clock network, the local trees' 358 nets too, to the clock layers Metal5 to TopMetal2, and
  their runs up the vertical arm can only use TopMetal1 there. Reading the constraints after the first global route
  brings the overflow to 142 to 147 and detailed routing down to 739 to 1,698 s (routes 20 and 21). Neither layout
  held the taps within 150 ps after the trim, so that fix is not in release 1.0 (`runs/inishmore_ra_route_18.rst`).
- The H-tree is not routed ahead of the signal nets with a non-default rule, since OpenROAD's routers route all
  nets together. The taps meet 150 ps only after the post-route trim (0.349 ns before it). A double-spacing rule
  stalled detailed routing (route 19), partition taps at the H-tree's last level left the taps 0.201 ns apart after
  the trim (route 20), and with the local trees off the clock layers the trim ran out at 0.187 ns (route 21).

RTL freeze is at commit e276eb1, the last change to `rtl/`. Coverage (90% of lines and branches) and mutants run in
CI at both levels; CI trials in clean clones with an empty HOME passed on commits 2985ea6 (730 s) and 9c14d73
(699 s). Later commits change the README and records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup 0 slow with latches, hold +0.0679 ns fast | ra_site sign-off 11 (route 17, commit e276eb1) |
| Clock, top, every mode, slow, typical and fast, extracted | no negative slack | setup met (0 ns on the lock-up latches' borrowing, outputs +1.117 ns), hold +0.0217 ns fast, +0.080 ns typical | inishmore_ra route 17 sign-off |
| Flat timing, both levels, every mode and corner | no negative slack | setup met, hold +0.133 ns slow, +0.044 ns typical, +0.007 ns fast | check-flat-timing on route 17 |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Power, workload | none set | 104.72 mW for the whole block (each partition 23.99 mW) | route 17 sign-offs |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized, 32,868 final | route 17 (`doc/cell_counts.rst`) |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,189 synthesized, 5,319 final | route 17 |
| Partition utilization, aspect | 52%, 1.5:1 | 53.0%, 1.500 (core 1,769.28 x 1,179.36 um) | ra_site sign-off 11 |
| Die area | partition at most 2,141,000 um2, top at most 9,370,000 um2 | partition 2,102,273 um2; top 9,207,949 um2 (3,672.96 x 2,506.98 um) | sign-off goals, route 17 |
| Top die, channels between partitions | 50 um at most | cross 49.92 x 49.98 um; every floorplan target passes | check-floorplan-targets on route 17 |
| Top global route | no overflow before detailed routing | 569 (open) | route 17, release 1.0 |
| Top back end, clock tree to GDS, 8 threads | under 3 hours, 0 router markers | 4,157 s (1 h 9 min), 0 markers: detailed routing 3,028 s, ECO 837 s, antenna 154 s | release 1.0 |
| `make signoff` from a clean checkout | under 5 hours | 9,608 s (2 h 40 min), SIGNOFF PASS at both levels, every own check passes | release 1.0 |
| Clock insertion | at most 5.1 ns | 4.417 ns slow, 1.872 ns fast (flat check) | route 17 |
| Tap arrivals | within 150 ps | all 15 taps 0.148 ns slow, 0.128 ns fast (flow); partition pins 0.034 ns slow (flat) | route 17 |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.629 ns slow, 0.324 ns fast; inside a partition 0.452 ns slow (flat check) | route 17 |
| Hold buffers | under 10% of cell area | partition 3.69%, top 6.88% (flat check) | route 17 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | VDD 0.060% + 0.414% = 0.474%, VSS 0.055% + 0.380% = 0.435% (check-ir on both sign-offs) | route 17 |
| DC current density of the grid | technology LEF's limits | both levels pass (check-em) | route 17 |
| DRC, LVS, antenna | clean | clean at both levels | route 17 sign-offs |
| Scan shift through every chain | every bit out | all four flat chains (4,492 to 4,497 flops) pass on both levels' final netlists | check-scan on route 17 |
| Bench, coverage, mutants | 12 runs pass; 90%; 85% and 70% | pass; lines and branches 99.8% and 99.8% partition, 99.8% and 99.5% top; 27 of 30 and 20 of 20 partition, 29 of 30 and 19 of 20 top | route 17 sign-offs, `make test` |

Every figure of the table was measured on route 17's layout and again, to the same digits, by release 1.0 (commit
cc7d6f1), except the back-end and `make signoff` times, which are the release's. The clock figures marked flat come from `make check-flat-timing` (both levels' final netlists and extracted
parasitics, `runs/inishmore_ra_route_17_flat.txt`), which refuses a layout whose flow stages have changed since.
The flow's own tap report is `runs/inishmore_ra_route_17_taps.txt`. The SRAM figures rest on the kit's Liberty views.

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
