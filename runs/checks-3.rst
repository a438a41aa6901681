checks-3: the project's own checks on the signed-off levels
===========================================================

``make checks`` on the data of lane-final-2 and top-final-3 and their
whole sign-off runs, at three threads. The slack table is
``checks-3-slack.csv`` in this folder.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock transition, every clock pin, 3 corners, 2 modes
     - pass, worst 0.342 ns (partition, slow) and 0.340 ns (top, slow)
   * - clock trunks, partition
     - pass, 256 trunk nets, none below Metal4 or narrow
   * - clock trunks, top
     - FAIL, 2 wires: 12.80 um of Metal4 and 0.64 um of Metal5 at 0.20 um
       on the ``clk_core`` port net next to its pin
   * - TopMetal2 spacing (TM2.bR) on the merged GDS
     - pass, 3,825 shapes, none wider than 5 um
   * - floorplan figures
     - pass, die 3,697.92 x 2,396.52 um (1.543), channels 30.24 um,
       partitions at 49.2%
   * - slack table, fresh and aged
     - pass, smallest setup +0.489 ns (partition, slow, aged), smallest
       hold +0.027 ns (top, shift, fast, aged)
   * - flat timing
     - FAIL at the fast corner, hold -0.049 ns (TNS -1.470 ns) on the
       ``fb_word1`` outputs and one ``clk_link`` path; slow and typical pass
   * - scan shift through every chain
     - pass, 8 partition chains and 40 top chains
   * - four-state reset
     - pass, 1,032 samples, no control output unknown

The two failures stand in signoff/pending under their own keys. The port
paths in the flat run are timed against the mean clock arrival over both
levels' registers, so their budget moves with the partitions' trees; we
have not decided whether the top's port budgets should bind flat.
