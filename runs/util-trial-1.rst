util-trial-1: partition core narrowed toward 52% routed utilization
===================================================================

The routed partition of lane-final-2 stands at 49.2% utilization against
the specification's 52%. The core was sized for 15 to 20% of cell growth
from placement to routing, and the growth came out at 4% (382,559 um2 placed,
398,849 um2 routed), because the tree and the repair took fewer cells than
that estimate.

In a scratch checkout we narrowed the core from 6,599 to 6,250 sites
(3,167.52 to 3,000.00 um, same 149 rows) and ran ``make final-lane
views-lane`` and ``make final-top``. Nothing of this run is committed.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-2
     - util-trial-1
   * - partition core (um)
     - 3,167.52 x 563.22
     - 3,000.00 x 563.22
   * - utilization routed
     - 49.2%
     - 51.9%
   * - partition setup, final stage (ns)
     - +0.55
     - +0.58
   * - partition hold, final stage (ns)
     - +0.06
     - +0.08
   * - partition router markers
     - 0
     - 0
   * - top global route
     - no overflow
     - 2 gcell edges over, Metal2 at x = 3,067 to 3,089 um
   * - floorplan target check
     - 6 of 6
     - 4 of 6

The partition itself closes on the narrower core. Three things stop the
change from landing as it is:

* the top's global route overflows by one track on two vertical gcell
  edges in the top column (x = 3,067 to 3,089 um), among the lanes'
  configuration and drained-value nets; we have not traced why the
  narrower partition moves congestion there;
* the floorplan check still predicts routed utilization from the old growth
  estimate of 15 to 20% and reads 54.4 to 55.5%, which must follow the 4%
  that the runs show;
* the check also read a chain break after 494 flops, which we have not
  traced.

The next floorplan pass takes these three up before the outline is frozen.

Outline at 52%
--------------

The partition's routed outline stands at 3,177.12 x 570.78 um with a core
of 3,167.52 x 563.22 um at 49.2% (lane-final-2), and the die at 3,697.92 x
2,396.52 um, 8.862 mm2 (top-final-3). The trial's core of 3,000.00 um gives
52%, and with the top column, west strip and margins unchanged the die
would be 3,530.40 x 2,396.52 um, 8.461 mm2, at an aspect of 1.47. This
outline joins the limits once the top routes on it.
