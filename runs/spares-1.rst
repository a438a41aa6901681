spares-1: spare cells in the routed layouts of release 1.2
==========================================================

The spare stage puts clusters of 23 cells into free sites of each level's
routed layout, every existing cell locked in place, and routes their tie
nets in a scratch session that holds every other net as special wiring.
The runs below were made on the development build at commits 51547fe to
d1bb26c, one after another, each judged at the held routing and the
sign-off command's frozen check before the next.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - result
   * - 1
     - 16 partition clusters, free sites judged on cells and held Metal1
     - placed at 52.09%; the router found no access point for 82 of the
       new pins (DRT-0073), all under held Metal2 wires
   * - 2
     - sites under any held Metal2 also taken
     - both levels routed with no marker, but 40 of the top's 68 clusters
       were split across the die: a flip-flop found no 35-site gap clear of
       Metal2 in the east column and went to the west strip, 2,900 um from
       the rest of its cluster. The partition's spare flip-flops had open
       clock pins, because the clock pin is of use CLOCK and the tie
       procedure took SIGNAL inputs only.
   * - 3
     - 11 partition clusters (under the 52% target, review SR-21); a cell
       goes only where each pin keeps a via place, a Metal2 track or its
       centre, with no held Metal2 within 0.15 um over the pin's height;
       cells within 20 rows and 150 um of the cluster's point; clock pins
       tied
     - the partition routed clean; the top's cluster 18 shorted two of its
       tie nets on Metal3 at (3141, 974), three detailed routes in a row
   * - 4
     - inputs tied row by row in groups of 8 to the nearest tie cell;
       cluster 18's point moved 15 um south
     - both levels routed with no marker and no pin without access; widest
       top cluster 199 um, median 77 um

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters, cells, area
     - 11, 253, 3,812 um2
     - 68, 1,564, 23,565 um2
   * - routed utilization
     - 51.98% (51.76% before)
     - no target
   * - tie nets routed, router markers
     - 55, 0
     - 340, 0
   * - frozen check (placement, pins, outline)
     - pass: 253 cells added, none moved or removed, 55 nets rerouted
     - pass (run below)
   * - trunk wires against release 1.2
     - equal
     - equal

The top's layout up to its hold ECO was rebuilt on the partition's views
of its routed layout before the spares and came out equal to release 1.2
by content, DEF for DEF (floorplan, placement, clock tree, routing and
hold ECO). The spares change the partition's timing views by up to a
picosecond (the mean clock arrival moved from 1.7024 to 1.7032 ns at the
slow corner), which is why the top's stages before its spare stage read
the views of the layout before the spares.

The whole sign-off run of the partition on this build gave SIGNOFF PASS
skua_lane (31 checks). The top's first whole run was started while the
partition's was still running, so its power, drop, DRC, LVS and levels
checks found no partition report and ended in error; every other check
passed, frozen and equivalence included, and record failed only on the
cell area, which the spares raise from 578,808 to 602,395 um2. Those
checks were run again once the partition's report existed (run top-rest
in release-1.3's record).

The spare flip-flops have their clock, reset, data and scan pins tied low.
Every one of the top's 149 ungated ``clk_core`` leaves drives 8 registers,
so none has room for a spare, and the ECO method gives a used spare a new
leaf of a spare ``buf_8``. The list in runs/spare-flops-1.3-skua_ldm.csv
names, for each spare flip-flop, the nearest net of the ungated tree that
drives leaf buffers and has room.

Pictures: runs/skua_ldm_spares_1.3.png and runs/skua_lane_spares_1.3.png,
written by ``make picture-spares`` (scripts/spare_image.py).
