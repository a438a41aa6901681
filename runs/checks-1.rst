checks-1: first results of the own sign-off checks
===================================================

We ran the scripts of ``scripts/checks/`` (commit c73e3e6) on the data that
existed, before any sign-off run had written its parasitics:

* placed: lane-place-3 and top-place-3, wires estimated from placement,
  ideal clocks (``CHECK_CLOCK_TREE=none``), the partition's slow view at all
  three corners of the top
* routed: the final DEFs and netlists of both levels that the layout flow
  wrote at commit 087165b, with its routing stages not yet committed, the
  partition's final views, and parasitics that we extracted ourselves with the flow
  platform's nominal rules, one file for every corner

Nominal parasitics are not sign-off's (maximum RC at the slow corner,
minimum at the fast one), so the routed timing figures below are first
readings only. Each check ran at three threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - placed
     - routed
   * - clock slew
     - not meaningful, no tree
     - pass; worst 0.322 ns in the partition and 0.228 ns at the top (slow)
   * - clock trunks
     - FAIL, no tree
     - FAIL; partition 150 wires on 9 nets, top 2 wires at the clock port
   * - TopMetal2 spacing
     - no GDS
     - pass; 3,825 merged shapes, none wider than 5 um
   * - floorplan figures
     - pass; utilization 48.2%
     - pass; utilization 49.1%, channels 30.24 um, aspect 1.543, 8.862 mm2
   * - slack table
     - FAIL, partition hold -0.506 ns (not yet repaired)
     - FAIL, top shift hold -0.124 ns aged at the slow corner
   * - flat timing
     - FAIL, setup -0.400 ns
     - FAIL, hold -0.337 ns at the slow corner
   * - scan chains
     - pass, 8 and 40 chains
     - pass, 8 and 40 chains
   * - reset from X
     - pass, 1,032 samples
     - (RTL)

Clock trunks. Of the partition's 256 trunk nets, the 9 that the tree builder
named ``clknet_leaf_*`` also drive tree buffers (``clknet_leaf_0_clk_core``
drives ``clkbuf_5_0__f_clk_core``, ``clkbuf_5_1__f_clk_core`` and a clock
gate), but they were routed without the double-width rule: 150 wires of
0.20 um on Metal4 and Metal5, 29 of them on Metal2 and Metal3. Every other
trunk net is 0.40 um wide on Metal4 and Metal5. At the top the trunk to the
partitions is double width except 12.4 um of 0.20 um Metal4 at the
``clk_core`` pin on the east edge::

  clknet_0_clk_core 5 Metal2: 3.1 at 0.20, Metal3: 3.8 at 0.20, Metal4: 1.0 at 0.20, Metal4: 1818.8 at 0.40, Metal5: 274.3 at 0.40
  fault clk_core Metal4 12.38 um long, 0.20 um wide at (3697.34 1246.88)

Slack table. The routed table is ``checks-1-slack.csv``. Setup holds
everywhere, with 0.550 ns (partition) and 0.190 ns (top) aged at the slow
corner. Hold holds in the partition and in the top's functional mode, and
fails in the top's shift mode at every corner, by 0.110 to 0.124 ns aged
and up to 0.057 ns fresh.

.. csv-table::
   :file: checks-1-slack.csv
   :header-rows: 1

Flat timing. On the placed data the worst setup path was the synchronized
reset from ``u_reset_control`` to the recovery check of
``u_lane0/sample_valid[0]``, 8.52 ns through a long buffer chain, 0.400 ns
short. The partition takes the reset at 2.5 ns, but the top delivered it to
the partition's pin at about 4.0 ns. Routed, setup holds (0.135 ns) and hold fails
(-0.337 ns) on the chain input ``scan_in[37]`` into the top's flop
``lane_op_charge[21]``. With both levels visible, the mean clock arrival
that the port budgets count from is taken over the partitions' registers
too, and the reference pin becomes a partition register whose clock arrives
at 2.28 ns, against 3.24 ns at the top's capturing flop. The top's own run
does not see this::

  FAIL flat_timing: func slow: setup WNS 0.135 TNS 0.000, hold WNS -0.337 TNS -1.056

TopMetal2 spacing. The layout flow had not merged the top's GDS yet, so we
merged the routed top DEF with the partition's final LEF and GDS into our
build folder by the flow's own merge script (``merge_top_gds.py``) and ran
the check on that. The grid's 4 um straps leave no wide part.

Partition on the sign-off run's parasitics. Once the partition's sign-off
run had extracted its three corners, we ran the partition's checks again on
those files and on its ``final.v`` (same DEF as above). Clock slew passes
(worst 0.332 ns at the slow corner), scan shifts all 8 chains, and every
slack is positive (``checks-1-lane-signoff-slack.csv``): setup 0.510 ns and
hold 0.050 ns aged at their worst. Flat timing with these partition files and
our nominal top file still fails hold by 0.310 ns at the slow corner.

.. csv-table::
   :file: checks-1-lane-signoff-slack.csv
   :header-rows: 1

Scan chains. Both levels shift every chain intact after its length, 494 and
495 flops in the partition, 357 to 870 at the top, also behind the routed
clock trees.

Failing demonstrations
----------------------

Each check failed on its bad input as the checks note lists. Lines from
the logs::

  FAIL clock_slew: skua_lane func slow: 4173 pins, worst 57.713 ns at u_bank0.u_sums.u_macro/B_CLK, 4173 over 0.4 ns
  FAIL clock_trunks: skua_ldm: 1 trunk nets of 1 tree nets, 1 unrouted, 0 wires below Metal4 or narrow
  FAIL tm2_spacing: tm2_bad: 10 TopMetal2 shapes, 7 parts wider than 5.0 um, 2 spaced under 5.0 um over more than 50.0 um
  FAIL floorplan_figures: channel u_lane3 to u_lane2 -29.76 um, channel u_lane2 to u_lane1 90.24 um
  FAIL slack_table: 4602 loaded drivers have no parasitics: adc_hg[0], adc_hg[10], ...
  FAIL flat_timing: read_spef -path u_lane0 build/checks/snap/skua_ldm_nominal.spef: STA-1644
  chain 3: 495 flops, 504 bits checked, 358 wrong
  FAIL scan skua_lane: the simulator ended with status 1, see build/checks/demo/scan/skua_lane.log
  reset_x: 1032 samples, 20 with a control output unknown
  ERROR: scripts/checks/reset_x_tb.sv:67: RESET X FAIL

A missing input fails as well, for example
``FAIL flat_timing: parasitics of the partition build/checks/demo/missing.spef is missing or empty``.

Not run
-------

* TopMetal2 spacing on the GDS that the layout flow merges itself, which
  did not exist yet.
* The top's timing checks on its sign-off run's parasitics and netlist, and
  flat timing with both levels' sign-off files; the top had no sign-off run
  yet.
* ``make signoff`` as a whole, which rebuilds both levels in the shared
  build folder while the layout runs were going on.
