top-final-5: the clock-gated top
================================

The first layout of the top after its RTL change for size and power
(commit ffabe80, synthesis run top-syn-2), on the unchanged partition of
release 1.1, from synthesis to the filled GDS with the layout scripts of
commit fef618b, and a whole sign-off run of the top.

Synthesis (top-syn-2) gave 19,282 cells against 30,088 in top-syn-1, with
5,935 registers as before and 124 clock gates, 419,312 um2 of cell area
against 512,983. Its own estimate met the clock with 0.07 ns to spare, on
the path from the partitions' update outputs to a queue entry's gate
enable.

Every gate of the tree drives one buffer or inverter, and the branch below
fans out at eight pins a cell at most. Balance on the sign-off extraction
of the routed top, before the hold ECO, at the slow corner:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean clk_core arrival (ns)
   * - the top's gated registers
     - 4,028
     - 2.361
   * - the top's free registers
     - 1,192
     - 2.337
   * - the partitions' registers
     - 4 copies
     - 2.249

The placer left the gates a median 12.8 um from the mean place of the
registers that each one clocks, 83 of 124 within 20 um, and the farthest
119 um (a frame-buffer bin, whose 48 registers spread along the drain
engine). Among the 64 queue gates the median is 8.2 um and the farthest
84 um (bank 4). Moving the gates to their registers is trial top-gates-1.

The flow inserted 534 hold cells after the tree and 840 on the global
route, against 590 in all at top-final-4, and the hold ECO added 121 on
flat timing. Most sit on shift paths between gated and free registers of
one chain. Global and detailed routing finished clean.

Whole sign-off run of the top: 27 checks passed. Figures against release
1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - top-final-5
   * - synthesized cells (``synth_cells``)
     - 30,088
     - 19,282
   * - cell area, um2
     - 670,635
     - 587,416
   * - wire length, um
     - 2,852,363
     - 2,473,900
   * - block power at the workload, mW
     - 115.94
     - 91.86
   * - the top's own power, mW
     - 40.78
     - 16.70
   * - setup slack, slow, aged, ns
     - +1.432
     - +0.445
   * - hold slack, every corner, ns
     - +0.017
     - +0.080
   * - clk_core mean arrival, slow, ns
     - 2.319
     - 2.352

The worst setup is now the synchronized core reset into a partition's
``rst_core_n`` pin, whose view asks for 3.34 ns of recovery. The reset's
tree now also reaches the test enable of every gate, and the repair strung
about twenty buffers along it. Setup between the top's registers is at
least +2.77 ns at the slow corner (``clk_link``), and the recovery checks
inside the top at least +2.92 ns. The worst hold is on the ADC inputs into
``u_lane1`` (+0.080 ns at the fast corner). The phase inputs, which now
carry a delay cell each, are no longer among the five worst.

Four checks failed:

* crossings: the FIFO words' entry still named the released storage
  arrays. Renamed in commit c85767e, after which the check passed on this
  layout.
* levels: the partition's last whole run had read the released top RTL
  in its testbench, so the partition is run again.
* record: the figures in the table above moved beyond 2% of
  runs/signoff.csv, which is renewed after the layout is final.
* mutants: 25 of 30 caught, against 26 needed. Two mutants that the
  release 1.1 run proved equivalent (the partition's ``rd_sum`` without
  its reset, and ``port_open`` stuck in the configuration decoder) were no
  longer decided within the proof's budget, so they stand as survivors.
  The survivors are treated in the verification note.
