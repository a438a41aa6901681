lane-place-3 and top-place-3: partition outputs held at the edge
================================================================

Top-place-2 missed by 6 ps on one path from the partition's ``upd_bin[5]``
into the allocator's queue count. The partition's budget of 4.35 ns for each
east output let the placer leave the ``upd_bin`` registers up to 2.5 mm from
their pins, so 2.21 ns of the cycle went to the partition's clock to output
and 1.19 ns to buffers into the top column, which left the allocator's
4.70 ns of logic short.

The plan registers every east port within about 150 um of the edge. We
made the partition's constraints say so: every east output keeps 2.2 ns
inside the partition (output delay 6.5 ns), and the synchronized reset
arrives at 2.5 ns so that recovery across the strip keeps most of the cycle
(commit 25710dc). Both levels were then placed again with ``make place-lane``
and ``make place-top``, at four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-2
     - lane-place-3
     - top-place-2
     - top-place-3
   * - WNS (ns)
     - +0.59
     - +0.196
     - -0.006
     - +0.037
   * - TNS (ns)
     - 0
     - 0
     - -0.006
     - 0
   * - utilization placed
     - 48.3%
     - 48.2%
     - 53.7% (top column)
     - 53.7% (top column)

The partition's worst paths are now its own east outputs, as intended:

.. code-block:: text

   u_lane_config.cfg_rdata[9]  -> cfg_rdata[9]    +0.196
   upd_bin[0]                  -> upd_bin[0]      +0.287

The top's worst path is the synchronized core reset into ``u_lane0``'s
``rst_core_n`` pin, at +0.037 ns. It is timed against the partition's
placed view, which has no clock tree yet, so this margin must be checked
again once the partition's tree and the top's balance to it exist.

Timing is ideal-clock at the slow corner with the late derates and 0.26 ns
of uncertainty, on wires estimated from placement. Hold, the clock tree and
routing were not run.
