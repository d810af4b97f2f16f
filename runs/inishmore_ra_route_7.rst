inishmore_ra route 7, and route 6 built again
=============================================

Both levels were built again from a clean checkout on a new machine: the partition and route 6 from commit
8e02c91 (the flow of route 6), and route 7 beside it from commit c6d4658, which changes only the top's power grid
and the top's thread count. Every figure below names its run; the logs were read from each stage's log and report.

The partition built again
-------------------------

``make ra_site-final`` (6 threads) rebuilt the partition in 28 minutes (detailed routing 16 minutes, 0 markers), and
``signoff run signoff/ra_site.toml`` on it gave SIGNOFF PASS (29 checks; the command now counts one more than at
sign-off 5) with the figures of "ra_site sign-off 5" to the last digit:

.. code-block:: text

   figures: synth_cells=24122 cell_area_um2=5.4715e+05 wire_length_um=1.6665e+06 power_mw=23.972 period_ns=8.7
            setup_slack_ns=0 hold_slack_ns=0.026758 timed_endpoints=29646
   SIGNOFF PASS ra_site: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The run was not recorded again (``runs/signoff.csv`` keeps sign-off 5's row), since its figures are the same.

Route 6 built again
-------------------

The flow of route 6 (8 threads) gave the same global route (overflow 1,116; slow setup +0.257 ns, fast hold +0.112
ns) and the same detailed routing, marker for marker (17,424 5,119 4,745 958 588 524 458 281 281 281 61 21 1 after
passes 0 to 12, 2 h 44 min with route 7 running beside it), so the flow repeats at a fixed thread count. Its ECO
repeated too (tap spread 0.403 to 0.133 ns, slow setup +0.061 ns after sizing, 864 181 161 97 markers after ECO
routing passes 0 to 3) and then sat in pass 4 on one tile on a single thread, as in the session before.

Route 7
-------

One change against route 6: the TopMetal1 straps. At the quarter-pitch offset only the VDD strap fell inside the
vertical arm, and the arm's VSS rails, fed from the centre through the Metal2 straps, dropped 3.85% at its south end
(run "inishmore_ra route 5"). The grid script now computes the offset from the partitions' edges so that one pair,
VSS then VDD, 20 um apart (``PDN_ARM_STRAP_SPACING``), runs up the arm's centre line, and it refuses a grid in which
either net has no TopMetal1 strap along the arm's whole height. The pdn log of route 7:

.. code-block:: text

   vertical arm 1811.52 to 1861.44 um, TopMetal1 offset 45.16 um
   VSS TopMetal1 strap in the vertical arm at x 1823.18 to 1825.38 um
   VDD TopMetal1 strap in the vertical arm at x 1845.38 to 1847.58 um

The check was seen to fail once on a bad input: with 13 um straps 24 um apart (``PDN_STRIPE_WIDTH=13
PDN_ARM_STRAP_SPACING=24``), the pair is wider than the arm and the stage stopped with "no VSS TopMetal1 strap runs
the vertical arm's height". The top ran on 7 threads, so that both tops fitted on the machine's 15 cores; the
setting is pinned in the top's configuration, since the router's results repeat only at one thread count.

.. code-block:: text

   global route   overflow 1,073 (route 6: 1,116); slow setup +0.267 ns, hold +0.138 ns; fast hold +0.030 ns
   detailed route 18,375 5,980 4,793 866 342 253 158 107 102 81 0 markers after passes 0-10 (2 h 21 min)
   before the ECO slow setup -0.287 ns (TNS -10.0), hold -0.142 ns; fast hold -0.124 ns (extracted)
   clock trim     tap spread 0.450 -> 0.132 ns (53 buffer steps), 11 balancing swaps, 2 delay cells for early
                  registers
   after sizing   slow setup +0.103 ns, fast hold +0.056 ns (the changed nets estimated); 48 cells added, resized
                  or moved, 87 nets to route again
   ECO routing    1,042 208 202 75 10 8 8 0 markers after passes 0-7 (54 min, of which pass 4 took 45 on one tile)
   after the ECO  slow setup -0.053 ns (TNS -0.188 ns), hold +0.150 ns; fast hold +0.018 ns (extracted)
   antenna        92 nets over the ratio after the ECO (91 after detailed routing, 57 of them from the fail_data
                  input ports); 110 diodes in the first round; its routing 2,693 495 386 53 markers after passes
                  0-3, then pass 4 on one tile for over 85 minutes, still running at the session's end

Every detailed routing of the top this session (main routing, ECO, antenna) spent most of its time in pass 4, the
router's first pass over guide tiles, on one tile on a single thread while the other threads waited: 45 minutes in
route 7's ECO against under 8 for passes 0 to 3. Which tile it is was not found (a stack of the running router
shows only that it is routing a net in that flow); the router has no setting for that flow.

Open
----

- Route 7's antenna stage did not finish (its router in pass 4 at the session's end), so its final layout, GDS,
  timing, the whole sign-off and the own checks were not run: route 7 is no result yet beyond the figures above,
  and its VSS drop is not measured. The stages from the antenna stage on run again from its ECO database.
- Slow setup -0.053 ns after the ECO: the sizing aimed at +0.05 ns on estimated wires and the routed wires took
  0.156 ns off; which path sets it is read from the final timing once route 7 is finished.
- The route 6 build beside it was left in its ECO's pass 4; it is no result either.
- Route 5's misses stand in ``signoff/pending`` until a later layout is signed off.
