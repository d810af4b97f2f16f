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

The top `inishmore_ra` is **not signed off**. Its latest complete layout, run "inishmore_ra route 5" (flow of
commits b346074 and e742570, with the post-route ECO), went through a whole sign-off run with 21 checks passing,
among them clocks (port-register skew 0.259 ns, clock slew 53 ps; its only failure is the stale pending row),
gatesim, electrical, power (104.35 mW), crossings, equiv, rtl, mutants and levels. Its misses, each in
`signoff/pending` with its cause: setup -0.035 ns on 2 endpoints; VSS IR drop 3.85% at the vertical arm's south
end (VDD 0.32% passes); 252 detailed-router markers near the lower partitions' pins at the arm's centre, which the
routing, LVS (21 shorts, 1 open), parasitics and DRC checks (26 spacing markers) all report; 6 antenna nets that
the ECO rerouted; no recorded figures. The NBL and TopMetal1 DRC errors of route 2 are gone, and the grid's current
density passes (`make check-em`).

The current flow is that of run "inishmore_ra route 7" (commit c6d4658): route 6's flow (no top diode beside the
partitions' inputs, the antenna stage after the ECO) with a VSS and a VDD TopMetal1 strap up the vertical arm's
centre line, for route 5's VSS drop. Route 7 finished detailed routing with **0 router markers** (route 5: 302,
route 6: 1), and its post-route ECO routed clean (0 markers) with slow setup -0.053 ns (TNS -0.188 ns), slow hold
+0.150 ns and fast hold +0.018 ns on its own extraction; its antenna stage (92 nets over the ratio, 110 diodes)
was still in detailed routing when this was written, so route 7 has no final layout, no GDS and no sign-off run,
and the table's top figures still come from route 5, whose flow differs as `runs/inishmore_ra_route_5.rst` says.
Route 6, built again beside it from its own commit, repeated its detailed routing marker for marker (1 marker).
So the design as a whole is not signed off.

RTL freeze is at commit 6ea0ad4, the last change to `rtl/`: the SRAM wrappers' read/write exclusion checks were
given the partition's reset, because the top's gatesim failed on them from its third random start (run
"inishmore_ra route 2"); the logic is unchanged since commit 59ad11d. A later RTL change needs a reason from a
report, a review or a failing test. Coverage (90% of lines and branches) and mutants run in CI at both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition, every mode, slow and fast, extracted | no negative slack | setup 0 (latches), hold +0.027 ns | ra_site sign-off 5 |
| Clock, top | no negative slack | setup -0.035 ns slow (2 endpoints), hold +0.064 ns fast (open) | inishmore_ra route 5 |
| Capture rate | at least 1.0 record per cycle per site | 1.000 | bench workload |
| Allocation of a full 512-entry list | at most 18,000 cycles | 11,487 | bench workload |
| Partition cells | estimate 17,000 (ceiling 34,000) | 24,122 synthesized, 32,948 final | ra_site sign-off 5 |
| Top cells | estimate 12,000 (ceiling 24,000) | 3,226 synthesized | inishmore_ra route 2 |
| Partition utilization, aspect | 52%, 1.5:1 | 52.9%, 1.500 (core 1,769.28 x 1,179.36 um) | ra_site sign-off 3 |
| Top die, channels between partitions | 50 um at most | 3,672.96 x 2,506.98 um, cross 49.92 x 49.98 um | inishmore_ra route 5 |
| Clock insertion | at most 5.1 ns | 4.456 ns slow, 1.868 ns fast (timing stage) | inishmore_ra route 5 |
| Tap arrivals | within 150 ps | 0.155 ns slow, 0.103 ns fast (open; timing stage) | inishmore_ra route 5 |
| Skew over all sinks | at most 0.7 ns (partition 0.50 ns) | 0.972 ns slow, 0.468 ns fast (open; timing stage); inside a partition 0.465 ns | inishmore_ra route 5; flat check of inishmore_ra route |
| Hold buffers | under 10% of cell area | partition 3.64%, top 6.44% (flat check) | check-flat-timing on inishmore_ra route 5 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.060% VDD, 0.055% VSS; top 0.319% VDD, 3.848% VSS; both levels 0.379% VDD, 3.903% VSS (open) | ra_site sign-off 5, inishmore_ra route 5, check-ir |
| DC current density of the grid | technology LEF's limits | both levels pass (top worst VSS Metal2 1.03 mA/um against 2.0) | check-em on inishmore_ra route 5 |
| DRC, LVS | clean | partition clean; top DRC 26 spacing markers, LVS 21 shorts and 1 open, all at the router's markers (open) | ra_site sign-off 5, inishmore_ra route 5 |
| Scan shift through every chain | every bit out | all four flat chains (4,493 to 4,498 flops) pass on both levels' final netlists | check-scan on inishmore_ra route 5 |
| Bench, coverage, mutants | 12 runs pass; 90%; 85% and 70% | pass; pass; 27 of 30 and 20 of 20 partition, 30 of 30 and 19 of 20 top | `make test` |

The clock figures of the top come from its flow's timing stage (extracted with the sign-off rules, the partitions
by their timing views). The flat check (`make check-flat-timing`) refuses a layout whose flow stages have changed
since, so it has not run on route 2; its last run, on the first routed top, is in `runs/inishmore_ra_route.rst`.
The SRAM figures rest on the kit's Liberty views.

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
