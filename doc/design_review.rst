Design review
=============

The plan was reviewed twice before the RTL was written, each time by
readers who had only the requirements and the plan and who worked concrete
cases through it. Every fault they could show is listed here with the fix
that the plan took and the test or run that covers it. Rows DR-1 to DR-9
come from the first review, rows SR-1 to SR-4 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The core reset is held for 1 us while the link runs, and
       ``link_cfg_ready`` stays high, so a read is taken by a decoder that
       is in reset.
     - high
     - ``link_cfg_ready`` and ``link_ro_valid`` are low while either
       domain is in reset, the core reset reaching ``clk_link`` through a
       synchronizer.
     - bench run ``test=core_reset``
   * - DR-2
     - A drain runs during the workload. The banks give bins faster than the
       link's 0.46 bins a core cycle, the crossing FIFO fills, and bins that
       were read and cleared are lost.
     - medium
     - The drain engine issues a frame's drains only into a free frame
       buffer, so every drain in flight has room.
     - bench run ``test=drain_stall``
   * - DR-3
     - Updates refused during the 512-cycle clear after reset count as
       drops, about 2,000 a reset, which puts short workload runs over the
       drop limit.
     - medium
     - The histogram arms when every bank has cleared and the enable bit is
       set. Earlier updates count as unarmed.
     - bench runs ``test=workload`` and ``test=core_reset``
   * - DR-4
     - Every lane resets to one phase offset, so the four samples of a cycle
       land in one bank, 75% are dropped, and lanes 2 and 3 are tagged up to
       3 buckets early.
     - medium
     - ``lane_id`` selects the reset offset (0, 3,562, 7,123 and 10,685).
       The offset holds whole buckets and a fraction. STATUS bit 3 records
       a core reset.
     - bench run ``test=core_reset`` (no configuration after reset)
   * - DR-5
     - The core reset comes after word 2 of a write. The host sends words 3
       and 4, and the decoder takes word 3 as a header and writes at random.
     - medium
     - Packets carry a sync word, a checked header and a CRC-16. The decoder
       drops words until a header passes, acts only on a good CRC, counts
       rejects and restarts its search after either reset.
     - bench run ``test=packets``
   * - DR-6
     - A link reset during a drain at bin 1,000. The framer restarts while
       the drain goes on, and the receiver loses frame alignment.
     - medium
     - Frames start with a sync word and a header check, so a receiver finds
       the next one. A link reset stops the drain at a frame boundary and
       STATUS and DRAIN_LAST report the cut and the last bin delivered.
     - bench run ``test=link_reset``
   * - DR-7
     - ``phase_rf`` is held constant in the window. Four banks get an update
       every cycle, their queues never empty, and a drain that waits for an
       empty queue never ends.
     - medium
     - A drain or clear operation issues after waiting 8 cycles. The
       delayed update waits in the queue, and any overflow is counted as a
       drop.
     - bench run ``test=fixed_phase``
   * - DR-8
     - With a 0.5 ns SRAM clock advance the SRAM address hold fails by
       0.27 ns slow and 0.08 ns fast, and by 0.56 ns aged, on 544 to 672
       pins.
     - medium
     - The SRAM clock is advanced about 1.0 ns at the slow corner, tapped
       from the bank registers' leaf region, with 0.1 ns of hold margin and
       delay cells where still short.
     - run lane-final-3: hold at every SRAM input, slow and fast, fresh
       and aged, at least 0.24 ns with advances of 1.14 to 1.19 ns
   * - DR-9
     - An 8 um VDD strap and a 2.2 um VSS strap 2 um apart on TopMetal2. The
       plan's rule needed both lines wide.
     - medium
     - The rule reads as the kit's TM2.bR: either line wider than 5 um and
       side by side for over 50 um keeps 5 um apart, in straps and rings.
     - the project's TopMetal2 spacing check on the merged GDS of the top
       (run checks-4), seen to fail on a drawn bad layout (run checks-1)
   * - SR-1
     - A register read during a drain takes the last entry of a crossing
       FIFO that drain credits counted on, so a cleared bin is lost, or the
       response lands inside a drain frame whose length is fixed.
     - high
     - Read responses have their own crossing FIFO, served by the framer
       only between drain frames of 8 bins. Drain credits count the drain
       path alone.
     - bench run ``test=read_drain``
   * - SR-2
     - A link reset flushes the crossing FIFO while bins 100 to 115 wait in
       it already cleared, so the host resumes at bin 100 and reads later
       data under a good CRC.
     - high
     - Drained frames stay in the core domain until the link reports their
       CRC word taken, and after a link reset they are sent again with their
       own sequence numbers, which lets the receiver drop repeats.
     - bench run ``test=link_reset``
   * - SR-3
     - With a ring of 800 buckets, ``phase_bucket`` = 799 and
       ``phase_rf`` = 0, lanes 2 and 3 are tagged 800 and 801.
     - medium
     - RING_BUCKETS (reset 1,024) wraps the lane bucket and the window
       offset.
     - bench run ``test=ring``, and the calibrated vectors of the reference
       model
   * - SR-4
     - The core reset falls just after a ``clk_link`` edge. The core is in
       reset at once but ``link_cfg_ready`` stays high for two more edges,
       so words are taken and flushed.
     - medium
     - The core reset first closes the configuration port in ``clk_link``
       and asserts inside the core only after that, or at once while the
       link is in reset. The 100 ns minimum reset length covers it.
     - bench run ``test=core_reset``
