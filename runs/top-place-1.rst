top-place-1: top placed with the partitions as macros
=====================================================

The top placed on a die of 3,697.92 x 2,396.52 um with the netlist of
top-syn-1 and the top's functional constraints, at commit 11ecbfb. The four
partitions were read as the abstract and slow timing view of lane-place-2,
which have ideal clocks. Floorplan, grid and placement took 8 s on four
threads.

The first tries, on the same netlist before this flow was committed, missed
by far, and each showed one fault of the floorplan:

.. list-table::
   :header-rows: 1

   * - try
     - WNS (ns)
     - TNS (ns)
     - what the paths showed
   * - ``clk_core`` on the west edge, west strip open
     - -4.46
     - -57.3
     - top logic spread into the west strip, and its nets crossed the
       partitions with 3 mm of wire and no room for a buffer (the core
       reset reached ``lane_cfg_addr[3]`` with a slew of 5.1 ns)
   * - ``clk_core`` east, strip held at 10% density through legalization
     - -6.42
     - -730.7
     - legalization took the blockage for full and put the phase word's
       port buffers in the column, so ``phase_rf`` crossed every
       partition twice. The untimed variant of this try (-5.96 ns) had
       ``phase_rf[3]``'s input buffer at x = 3,237.6 um, the column's edge
   * - strip blocked during global placement only, placement not
       timing-driven
     - -0.18
     - -1.75
     - ``u_lane3/upd_bin[3]`` to ``u_xbar_alloc.entry_charge[1][5][8]``
   * - the same, timing-driven (this run)
     - +0.23
     - 0

Timing is at the slow corner with the late derates, 0.26 ns of setup
uncertainty and ideal clocks, on wires estimated from the placement. No
slew, capacitance or fanout limit is broken. The worst path starts at
``u_lane3/upd_charge[6]`` (0.51 ns from the clock in the partition's view),
passes 16 buffers of one fan-out chain to the 64 queue entries, and ends at
``u_xbar_alloc.entry_charge[7][5][6]`` with +0.23 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - top cell area (um2)
     - share of strip and column
   * - synthesized netlist
     - 513,274
     - 43.2%
   * - after the scan swap
     - 599,422
     - 50.4%
   * - after timing-driven global placement
     - 629,620
     - 53.0%
   * - placed
     - 638,513
     - 53.7%

Both placement checks on the top's constraints found something that the
partition's did not, and the flow lets each through by name:

* the false path on ``scan_out*`` leaves the chain outputs without a
  check, as the constraints intend
* check_setup reports the D pin of ``u_reset_control.u_core_pin_sync``'s
  first stage as unconstrained, although report_checks times it against the
  reset's set_max_delay of 8.70 ns (slack +8.32 ns). Sign-off's own
  constrained check was not run on this layout.

The top is only placed. The partitions' views come from a placement without
a clock tree, the top has no tree of its own, and the grid and the routing
of the channels are not checked beyond check_power_grid.
