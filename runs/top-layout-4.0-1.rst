top-layout-4.0-1: the first top layout of the link reset repair
===============================================================

The top was laid out from synthesis to the filled GDS on the working build
of commit 624ecb4 (RTL of the repair), with the partition of release 3.0,
four threads a stage. Placement, the clock tree, the global route (no
overflow) and the detailed route (0 violations) were as at release 3.0. The
final stage then read the partitions' registers 0.235 ns later than the
top's at the slow corner, against the 0.20 ns bound, and hold at -0.206 ns
from ``adc_lg3[6]`` into ``u_lane3`` at the fast corner.

Cause
-----

The clock tree builder gives ``clkbuf_0_clk_core`` an ``sg13g2_buf_8``, and
the hold ECO replaces it with ``sg13g2_buf_16`` and routes its nets again.
At release 3.0 that second route was straight. Here the router went round
the column's finished Metal4 wires beside the partitions' east edges, with
wrong-way Metal5 jogs every few microns:

.. list-table::
   :header-rows: 1

   * - ``clknet_0_clk_core``
     - routed (before the ECO)
     - after the ECO
     - release 3.0, final
   * - vias
     - 29
     - 292
     - 26
   * - length, um
     - 2,142.6
     - 2,357.4
     - 2,050.2
   * - resistance in the layout's own extraction, ohm
     - -
     - 6,351
     - 970

The 0.5 ns of extra insertion delay at the fast corner reached every
partition tap (``clkbuf_leaf_0_clk_core`` 0.670 ns against 0.162 ns at
release 3.0).

Fix
---

The clock stage now makes each tree's root the largest buffer before any
routing, so the ECO finds it sized and routes nothing again, and every
routing stage checks the trunk nets' vias against eight a pin
(``check trunk vias``, which fails on this run's ECO layout with 292 against
40 and passes on its routed one). The next layout, on commit 03b93a9, had
the partitions 0.087 ns (slow) and 0.075 ns (fast) later than the top's
registers at the final stage, trunk vias clean and 0 routing violations.
