Partition, second and third sign-off runs
=========================================

After the first run, synthesis kept every RTL register, the floorplan grew the core for the final layout's
utilization, and the back end added port buffers, antenna diodes on every input port, slew and capacitance
margins and a hold margin of 0.15 ns. The partition was rebuilt from synthesis (24,120 cells) and signed off
twice more.

The second run failed only ``electrical``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_must_repair/row_lines[136]_reg/D 2.544 ns (at most 2.507)

Our own extraction also showed the hold padding that the clock-tree stage put in costing setup, about -0.21 ns on
the allocator's queue-gate enables (sign-off read them at +0.015 ns). Hold repair moved to the global-route stage
alone, followed by a slew pass and a setup re-sizing pass with 0.30 ns of margin. A run of 20 ``rebuffer`` cells
in series had taken setup to -0.497 ns on the new netlist, so runs of three or more are removed after the
clock-tree repair, and rebuffering is off at global route, where ``remove_buffers`` crashed (signal 11 in
``GlobalRouter::removeNet``).

The third run passed every check but ``record``, which needs a recorded row.

.. code-block:: text

   PASS  slack        63 of 63     PASS  drc          3 of 3     PASS  lvs          12 of 12
   PASS  electrical   28 of 28     PASS  antenna      1 of 1     PASS  gatesim      24 of 24
   PASS  rtl          6 of 6       PASS  equiv        6 of 6     PASS  clocks       15 of 15
   figures: synth_cells=24120 core_area_um2=2.0866e+06 cell_area_um2=5.4686e+05 power_mw=23.908
            setup_slack_ns=0 hold_slack_ns=0.041925 wire_length_um=1.6858e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Utilization
     - 55.2%
     - 52.9% (core 2.087 mm2)
   * - Hold slack, fast corner
     - -0.016 ns
     - +0.042 ns
   * - Hold buffers
     - 568 cells, 1.8% of cell area
     - 1,211 cells, 3.6% of cell area
   * - Antenna, slew, port buffers
     - 1 net, 8 pins, 82 ports
     - clean
   * - Clock skew (sign-off), clock slew
     - 
     - 0.354 ns, 73.8 ps
   * - Power, IR drop
     - 22.5 mW
     - 23.9 mW, 0.078%

The flip-flop paths' worst setup slack is +0.155 ns at the slow corner in ``func``. The lock-up latches read 0
because they borrow time. The clock gates get early clocks from the tree builder, so their enable paths carry about
0.9 ns of skew and have the least margin of any path. Global route had no overflow, and the router left no
violation. Not run here: flat timing with the top, the scan shift simulation through these chains, and the
stricter antenna deck.
