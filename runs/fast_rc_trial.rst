Fast-corner scaling trial
=========================

A trial for the next release, after release 1.1 (``runs/release_1_1.rst``) found that the flow's fast-corner
parasitics carry 0.786 times the nominal capacitance instead of 0.88. Branch ``trial/fast-rc``, commit 3fbdceb
(release 1.1's flow and documents, 45ccd9f, with one change): ``flow/finish.tcl``, ``flow/eco.tcl``,
``flow/eco_top.tcl`` and ``flow/extract_top.tcl`` give ``adjust_rc`` the fast factor itself, since it scales the
extracted values and not the last adjusted ones. One ``make signoff`` (no release bars) from an empty build folder,
run "fast-rc trial", 21:12 to 23:58 UTC on 2026-12-23, on the same machine as release 1.1 and beside nothing
but a CI trial in its first 13 minutes. The main branch does not take the change: the trial fails at the top.

Partition
---------

The partition's ECO now reads its fast corner with the intended capacitance and inserts 7 hold buffers at 3
endpoints, against 11 at 5 in release 1.1. ra_site SIGNOFF PASS, 30 checks, the record check passed: setup
+0.21346 ns (release 1.1 +0.21341), hold +0.05175 ns fast (+0.064501), cell area 5.4866e5 um2, 23.895 mW. Its flow
report reads hold +0.036 ns fast (+0.031 in release 1.1). The fast SPEF and the fast Liberty view, which the top
reads, now carry the intended scaling. Flow 26 min.

Top
---

The partition's new fast view changes the top's input, and the top's layout moved a long way from route 24's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fast-rc trial
     - release 1.1
   * - global-route overflow
     - 196
     - 87
   * - detailed routing; antenna stage
     - 3,144 s; 2,470 s, each with one long pass on about one core
     - 2,132 s; 59 s
   * - taps before the trim, slow / fast
     - 0.379 / 0.243 ns
     - 0.320 / 0.176 ns
   * - trim's own reading after its steps
     - 0.060 ns, with 6 buffers below early taps (5 of them ``sg13g2_buf_2``)
     - 0.129 ns, with 3 buffers below
   * - taps, final, slow / typical / fast (flow)
     - 0.326 / 0.195 / 0.134 ns (miss)
     - 0.125 / 0.101 / 0.106 ns
   * - ECO readings, hold after round 1 and round 2, slow / fast
     - -0.129 / -0.058 ns, then +0.165 / +0.050 ns
     - +0.162 / +0.036 ns, then +0.161 / +0.053 ns
   * - top sign-off
     - SIGNOFF FAIL: clocks (clock-pin slew at typical 154.7 ps on 5 of 904 pins, against 150); setup +0.2348 ns,
       hold +0.0021 ns fast
     - SIGNOFF PASS; setup +0.2781 ns, hold +0.0569 ns
   * - flat check
     - FAIL: skew over all sinks 0.990 ns slow (insertion 4.885 ns), hold -0.014 ns fast at
       ``u_result/result_data[19]_reg`` to the ``result_data[19]`` port
     - PASS; skew 0.637 ns, hold +0.033 ns
   * - hold cells, top
     - 8.99% (648 cells)
     - 7.04% (498 cells)

The fast scaling is not the cause of the top's misses. The trim read its taps within 0.060 ns, but five of its six
buffers below early taps were ``sg13g2_buf_2`` on new nets that it reads as estimates, and once routed those taps
came 0.2 to 0.3 ns late (``clk_htree_east10_below`` 2.304 to 2.603 ns, ``clk_htree_south00_below`` 2.314 to
2.583 ns). Route 23 and 24 showed the same drift at a smaller scale (about 0.05 ns at three such taps). The late
taps make the skew over all sinks and the slew at the late registers, and the hold padding grew. So the next
release needs the trim to read its buffers below the taps on routed wires, or to keep them large enough that the
estimate holds, before the fast-scaling fix can land; the fix itself takes the partition's fast figures where
sign-off reads them.

Other steps: partition sign-off 22 min, check-floorplan-targets, check-ir and check-em passed, check-xprop passed,
check-scan passed on all four chains. The target exited 2 after 2 h 46 min, for the top sign-off (status 1) and the
flat check (status 2); every other step ran and passed, the IR and current-density checks after the failed
sign-off too, as the target's contract wants (``build/steps/summary.txt``). The build folder stays under /var/cache for the next session where the machine keeps it.
