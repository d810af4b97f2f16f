# Inishmore-RA

Inishmore-RA is the redundancy-analysis subsystem of a four-site DRAM tester ASIC in IHP SG13G2 at 115 MHz. It
takes fail records from the tester's capture front end, finds the spare rows and columns that repair each
1,024 x 1,024 region (16 of each), and returns one repair signature per region. One hardened partition, `ra_site`,
is placed four times, one per test site, around a central cross that holds the top logic `inishmore_ra`. Each
partition holds five SRAM macros, 20 in all, and a March SS memory BIST tests every one of them.

![Top level placed](runs/inishmore_ra_place.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), integration notes,
the verification plan and the design review table. Run records are in `runs/`.

## Status

Figures are from commit 59ad11d (RTL) and the runs named in `runs/runs.rst`. The design is **not signed off**:
the partition and the top are placed, and the clock trees, routing, GDS and the whole sign-off run are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner, placed | 8.70 ns | WNS +0.422 ns partition, +1.213 ns top, TNS 0 | ra_site place, inishmore_ra place |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Partition cells | estimate 17,000 (ceiling 34,000) | 23,877 synthesized, 29,347 placed | first synthesis, ra_site place |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,287 synthesized | first synthesis |
| Partition utilization, aspect | 52%, 1.5:1 | 52.8%, 1.500 | ra_site place |
| Channels between partitions | at most 50 um | 49.92 x 49.14 um cross | inishmore_ra place |
| Clock insertion, tap spread, skew | 5.1 ns, 150 ps, 0.7 ns | not measured, no clock tree yet | open |
| Hold buffers | under 10% of cell area | not measured | open |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | not measured | open |
| Setup and hold in every mode, both corners, extracted | no negative slack | not measured | open |
| DRC and LVS | clean | not run | open |
| Bench on RTL | 12 runs pass | pass, both levels | `make ci` |
| Mutants | 85% of 30, 70% of 20 in control | top pass; partition 25 of 30 | `make ci` |
| Coverage | 90% of lines and branches | pass, both levels (not yet in CI) | sign-off coverage run |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a
folder elsewhere; every stage reruns only when the content of its inputs changes.

The test command, which CI runs:

    make test

It runs the reference model's tests, the bench and mutants at both levels through `signoff run --only`, the
partition through placement and the top on its abstract, the floorplan and scan check (and its bad input), and
`signoff run --early` on both placed databases. Single flow stages are `make ra_site-place`,
`make inishmore_ra-report` and so on.
