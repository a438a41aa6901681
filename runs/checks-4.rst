checks-4: the project's own checks on the release layouts
=========================================================

``make checks`` as the last step of ``make signoff`` on a clean checkout
of commit 318296b, on the layouts and sign-off runs lane-final-3 and
top-final-4. The slack table is ``checks-4-slack.csv`` in this folder. The
trunk lists come from ``make handoff`` on the same build: the top's in full
(``checks-4-trunks-top.csv``) and the first 20 of the partition's 5,708
wires (``checks-4-trunks-lane-excerpt.csv``). All three files are copies
of what those targets wrote.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock transition, every clock pin, 3 corners, 2 modes
     - pass, worst 0.370 ns (partition, slow) and 0.323 ns (top, slow)
   * - clock trunks
     - pass, 261 trunk nets in the partition and 6 at the top, no wire
       below Metal4 or narrower than 0.40 um away from a pin. The via
       stacks within 2 um of a cell pin are pin access (2,933 wires in the
       partition, 31 at the top).
   * - TopMetal2 spacing (TM2.bR) on the merged GDS
     - pass, 3,673 shapes, none wider than 5 um
   * - floorplan figures
     - pass, die 3,530.40 x 2,396.52 um (aspect 1.473), channels 30.24 um,
       partitions at 51.8%
   * - slack table, fresh and aged
     - pass, smallest setup +0.716 ns (partition, func, slow, aged),
       smallest hold +0.018 ns (top, fast, aged)
   * - flat timing, fresh and aged, with the clock balance
     - pass, aged setup at least +0.761 ns and hold at least +0.042 ns,
       fresh hold at least +0.061 ns; the partitions' registers arrive
       0.124 ns after the top's at the fast corner and 0.036 ns before
       them at the slow one (bound 0.20 ns)
   * - scan shift through every chain
     - pass, 8 partition chains and 40 top chains
   * - four-state reset
     - pass, 1,032 samples, no control output unknown

The slack table's aged columns time the sign-off SDC as committed: cells
1.11 late and 0.95 early, nets 1.05 and 0.95, so the capture clock of a
hold check is at least 5% late. The fresh columns set all four derates to
variation alone, 1.05 late and 0.95 early, with no aging. Both read the
sign-off run's netlist and parasitics of each level at each corner.

The slack table's aged hold for the top equals the sign-off run's
(+0.018 against +0.017 ns). Its aged setup for the partition at the slow
corner reads +0.716 ns against the sign-off run's +0.768 ns, on output
ports, where the two timers take the reference register's arrival on
opposite sides (run slack-table-1).
