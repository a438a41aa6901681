lane-place-2: partition placed on the resized core
==================================================

The lane partition placed on a core of 3,167.52 x 563.22 um (6,599 sites,
149 rows, die 3,177.12 x 570.78 um), with the netlist of lane-syn-32 and
the partition's functional constraints, at commit aadf511. The whole flow
from the netlist to the placed DEF took 4 s on four threads, and a second
run wrote the same DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-1
     - lane-place-2
   * - core (um)
     - 2,990.40 x 551.88
     - 3,167.52 x 563.22
   * - utilization placed
     - 52.2%
     - 48.3%
   * - utilization routed, expected
     - 55.6 to 56.8%
     - 51.5 to 52.5%
   * - WNS (ns)
     - +0.46
     - +0.59
   * - TNS (ns)
     - 0
     - 0

Timing is at the slow corner with the late derates of 1.11 on cells and
1.05 on nets, 0.26 ns of setup uncertainty and ideal clocks, on wires
estimated from the placement. The worst paths:

.. code-block:: text

   u_lane_combiner.log_lg_3[0] -> u_lane_combiner.difference_4[16]     +0.592
   u_lane_combiner.log_lg_3[0] -> u_lane_combiner.difference_4[17]     +0.645
   u_bank1.u_sums.u_macro/A_DOUT[0] -> u_bank1.read_sum[0]             +0.655

The first is the subtraction of the two calibrated logs in cycle 4. The SRAM
read arrives 7.33 ns after the clock with the derate, 0.13 ns of wire and
0.32 ns of setup, so no logic may stand between DOUT and its flop, as the
plan says. Neither the bar of -0.44 ns nor any slew, capacitance or fanout
limit is at risk, so we changed no placement setting.

The floorplan check passed all six targets, and eight chains of 494 and
495 flops were stitched. The bank registers sit just under the halo of
their own SRAMs. The cycle 0 registers stand 335 to 400 um in from the west
edge, where the placer's density of 0.6 left an empty margin, and the
output registers of ``rd_sum`` between their bank and the east edge (from
x = 1,548 um). Their port paths meet the budgets of the constraints, but a
region at each edge would hold them closer if the top needs it.

A trial global route of the placed DEF (not part of the flow) used 21% of
the routing resources, 36% on Metal3, and left one track of overflow on one
edge, so we expect the partition to route.

The picture of the placed partition stands beside these records. The clock
tree, timing repair after it, hold and routing are not run yet.
