top-place-2: top placed with a partition view without derates
=============================================================

The partition's slow view had been written with the partition's own
derates, and the top applied its derates to it again. From commit 3ef3ae5
on, the view is written with the derates held off, like the driving cells.
This run placed the top at commit c4eaca3, with the netlist of top-syn-1.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - WNS (ns)
     - +0.23
     - -0.006
   * - TNS (ns)
     - 0
     - -0.006
   * - failing endpoints
     - 0
     - 1
   * - top cells placed (um2)
     - 638,513
     - 639,545

The one failing path runs from the lane 3 partition's update output to the
allocator's queue count:

.. code-block:: text

   u_lane3/upd_bin[5]             clock to output in the view     2.21 ns
   buffers into the east column                                   1.19 ns
   allocator: bin compare, grant, count update                    4.70 ns
   u_xbar_alloc.count[6][3]       setup 0.36 ns, uncertainty 0.26 ns
   slack                                                         -0.006 ns

The partition's own part is large because its ``upd_bin`` registers stand
far from the east edge (lane-place-2: some at x = 696 um, 2.5 mm from their
pins). The partition's output budget of 4.35 ns allows that, while the
allocator needs more than the other half of the cycle. A tighter output
budget on ``upd_*`` at the partition, or a register on the top's side, would
give the allocator its time. Moving the partition's port registers to its
edges in the layout alone was tried and made the core reset's recovery fail
inside the partition (down to -1.82 ns), because the reset buffer tree that
global placement builds is a long chain. That change was not kept.

The swing between the two runs is larger than the change of the view
explains. Timing-driven global placement at the top moves with small
changes of its inputs, so a single run at placement says little within
about 0.3 ns.
