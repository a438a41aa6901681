top-final-1: the top from placement to GDS on the partition's final views
=========================================================================

This run takes the top from the placed DEF through the clock trees, routing,
fill, extraction and the GDS merge, on the partition's final views of run
lane-final-1 (abstract, GDS and the slow, typical and fast timing views). It
is ``make place-top final-top`` at commit 0d9aa7c, with the netlist of
top-syn-1, on four threads. The stages from placement to the merged GDS took
50 s together: 10 s for the clock trees and their repair, 18 s for routing
and 4 s for the final stage.

Stages
------

Slack is the flow's own, with the slow and fast corners loaded: on
estimated wires up to the clock stage, on global routes for the route
stage, and extracted for the final stage.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - placement
     - +1.25
     - 0
     - -
     - -
     - -
     - 637,733
   * - clock trees, repaired
     - +1.06
     - 0
     - +0.06
     - -
     - -
     - 652,290
   * - global route, repaired
     - +0.69
     - 0
     - +0.03
     - 0
     - -
     - 672,809
   * - detailed route
     - -
     - -
     - -
     - -
     - 0
     - 672,809
   * - final, extracted
     - +0.97
     - 0
     - +0.05
     - -
     - 0
     - 672,809

Hold repair added 13 delay cells behind the tree and 741 on the global
routes. The route stage placed 1,716 diodes at the partition boundary
before global routing, and the antenna check found nothing after detailed
routing.

Clocks
------

From the flow's balance report on the extracted layout:

.. code-block:: text

   clock balance clk_core slow: 5220 registers, mean 2.515 ns, 2.473 to 2.613 ns,
     u_lane0 0.595 + 1.739 = 2.334 ns, u_lane1 0.564 + 1.728 = 2.292 ns,
     u_lane2 0.594 + 1.739 = 2.333 ns, u_lane3 0.597 + 1.739 = 2.336 ns
   clock balance clk_core fast: 5220 registers, mean 1.102 ns, 1.079 to 1.145 ns,
     u_lane0 0.287 + 0.765 = 1.052 ns, u_lane1 0.262 + 0.758 = 1.020 ns,
     u_lane2 0.286 + 0.761 = 1.048 ns, u_lane3 0.289 + 0.765 = 1.054 ns
   clock balance clk_link slow: 715 registers, mean 0.593 ns, 0.579 to 0.605 ns
   clock balance clk_link fast: 715 registers, mean 0.272 ns, 0.261 to 0.281 ns

The top's ``clk_core`` registers are 0.18 to 0.22 ns later than the
partitions' registers at the slow corner. The trunk from the port to the
four partition pins is six nets, all on Metal4 and Metal5 at the double
rule. Sign-off's clocks check passed, with a latency of 2.412 ns and a skew
of 0.165 ns at the slow corner among the top's own registers, 0.109 ns of
skew among the registers on port paths, and 125 ps of clock-pin slew at the
typical corner (limit 150 ps).

Cause and fix
-------------

Three problems were met and fixed before this run, on the way from the
placement's views:

* The rows of the strip and the column ran up to the partitions' sides, and
  the partition's abstract blocks Metal1 to its edge. The first detailed
  route, still on the placement's views, left 1,216 Metal1 shorts and 8
  spacing faults between the top's rails and that blockage. The rows now
  stop 1.92 um short of each partition (commit 6dcf3cf).
* With the partition's final views, one gcell edge at the mouth of the
  channel between ``u_lane2`` and ``u_lane3``, half over the partition,
  overflowed by one Metal2 track after repair. It held the
  ``cfg_rdata`` wires of ``u_lane2`` running south along the partition's
  side. The gap beside each partition now keeps its full Metal2 capacity,
  and the second global route ends without overflow (commit e3c9a52).
* The first sign-off slice on this layout found 20 pins over the 0.8 ns
  data slew limit at the slow corner, worst ``rd_sum[37]`` at 0.987 ns
  behind the delay cell ``hold1211``, which drove a long wire. The limits
  are now repaired with 20% in hand, and again behind hold repair
  (commit 0d9aa7c).

.. list-table::
   :header-rows: 1

   * - sign-off slice
     - before commit 0d9aa7c
     - top-final-1
   * - setup slack (ns)
     - +1.755
     - +0.883
   * - hold slack (ns)
     - +0.033
     - +0.034
   * - electrical
     - 20 pins over the slew limit
     - clean

Sign-off slices
---------------

Each slice ran on this layout with ``--only``: slack and electrical;
placement, macros, routing, antenna and clocks; grid, power and ir. Every
check passed on its own items. The power check could not count the
partitions, because their whole run was not there to read, so its
41.1 mW and the static drop of 0.144% (``VDD``) and 0.125% (``VSS``) cover
the top's own cells alone. Both drops were read with the supplies fed at the
ends of the TopMetal2 straps. The size, equiv and gatesim slices passed as
well. The rtl slice failed on register pairing: 391 of 3,977 registers'
next states differ from the RTL, and 3,378 RTL registers, such as
``u_xbar_alloc.entry_address[62]``, have no partner by name in the netlist.

Sign-off does not see antennas behind the partition's abstract, so the
merged GDS was also run through a stricter copy of the kit's antenna deck,
which counts no driver that only a higher metal joins. It ran for
20 minutes and reported no marker.

Whole run
---------

Once the partition's own whole run had passed, the top's whole run
(``signoff run signoff/skua_ldm.toml --record``) took 8 min 48 s on this
layout. Every check passed but rtl, which stays open on its pending row for
the register pairing above. With the rows of the passing checks removed, a
second whole run gave SIGNOFF OPEN: 30 checks passed, rtl open, and frozen,
rebuilt and faults not applicable. The flow, with the trunk's layers moved
into the layout hooks (commit 31ef96d and the one after it), rebuilt the
routed and final DEF with the same checksums. drc ran without the kit's extra rules and
without density, and took the partition as a black box on the strength of
its own passing run, as did lvs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.883 ns
   * - hold slack, fast corner
     - +0.034 ns
   * - clock latency, slow corner
     - 2.412 ns
   * - clock skew among the top's registers
     - 0.165 ns
   * - skew among registers on port paths
     - 0.109 ns
   * - clock-pin slew, typical corner
     - 125 ps
   * - power, partitions included
     - 116.6 mW (75.5 mW in the partitions)
   * - static drop, ``VDD`` and ``VSS``
     - 0.181% (2.18 mV) and 0.17%, limit 0.8%
