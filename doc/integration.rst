Skua-LDM integration
====================

Skua-LDM is delivered to the chip as one hard block, ``skua_ldm``, in IHP
SG13G2. It holds four copies of the lane partition ``skua_lane`` stacked
north to south and a column of the top's own logic along the east edge,
with 16 two-port SRAMs inside the partitions. The ADC lanes and the phase
word come in on the west edge, and the tagged stream, the link, the clocks,
the resets and scan use the east edge. The block has one supply pair,
``VDD`` and ``VSS``, on TopMetal2 straps that the chip's ring must join.

The block serves the required 460 MS/s digitizer, whose four lanes give
one sample pair each per cycle of the 115 MHz ``clk_core`` (8.70 ns). Both
levels are timed and signed off with ``clk_core`` at 8.00 ns (125 MHz),
which covers the required period.

The tables below are those of release 4.0 (commit 7b5659e), a new layout
of the top from the RTL of release 3.0 with its link reset repaired
(Skua-LDM plan, Release 4.0). Against release 3.0 the ports show these
changes:

* ID reads 0x534B4C40 (base revision 4, metal revision 0).
* A link reset reaches ``clk_link`` through a synchronizer, so
  ``link_cfg_ready`` and ``link_ro_valid`` fall at the second ``clk_link``
  edge after ``rst_link_n`` falls instead of at once. Words taken at the
  edges before it are taken, and a word taken at that edge is lost with its
  packet (Resets).
* A drain frame whose CRC word was taken after the fall of ``rst_link_n``
  may come again after the reset.
* After power-up the link outputs are unknown until the second
  ``clk_link`` edge.

The stream, ``fb_valid``, the latency of 10 cycles, the link protocol, the
port budgets and the times of a core reset are those of release 3.0.

Release 4.0 is not a metal-only change of the top. It was synthesized,
placed and routed anew, and none of the spare cells that it holds is in
use. Its floorplan, pin and supply grid scripts are unchanged since release
2.0, so the outline, the pins and the supply straps are those of releases
2.0 to 3.0 (Outline, Pins, Power). The partition is release 3.0's,
unchanged, and its own figures below are those of run release-3.0.

Run release-4.0 is the release build of commit 7b5659e by ``make signoff``:
synthesis, layout, fill and views, the whole sign-off command on the
partition and on the top's own configuration, and the project's own checks
(``make -k checks``). Every table names the run it comes from, and figures
of the own checks are marked "checks of release-4.0" (or "checks of
release-3.0" for the partition's). The run's slack tables are
runs/release-4.0-slack.csv and runs/release-4.0-slack-ports.csv. Release
3.0 stays rebuildable at commit 2ed3bf6, and the figures of releases 1.0
to 3.0 are in their run records.

Outline
-------

The outline is that of releases 2.0 to 3.0. The final DEF of run
release-3.0 measures 3,530.40 x 2,396.52 um with 387 pins, the two supply
pins included. Run release-3.0, final layout:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 3,530.40 x 2,396.52 um, origin at the south-west corner
   * - placement grid
     - 7,355 sites of 0.48 um by 634 rows of 3.78 um
   * - orientation as built
     - R0, ``u_lane0`` at the north
   * - signal pins
     - on the west and east edges only
   * - supply pins
     - TopMetal2 straps across the whole width (see Power)

We have built and checked the block only in R0.

Pins
----

Every signal pin is a 0.72 x 0.20 um shape at the die edge, on Metal3 or
Metal5, except the clock pins ``clk_core`` and ``clk_link``, which are
1.60 x 0.80 um on Metal5 so that the clock trunk's wide rule starts at the
pin. The table gives the pins from north to south along each edge, with
the span of their centres measured from the south edge (run release-3.0,
final layout). The top places every pin from the list generated from
release 1.1's final DEF (flow/skua_ldm/pins.tcl), so the pins stand where
release 1.1 had them, and the final DEF of run release-3.0 gives the table
of releases 1.1 to 2.1 again. The partition's own east pins are those of
release 2.0 (five tracks apart, Skua-LDM floorplan note, section Pins),
which shape only the partition's views, not the block's edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - bits
     - Metal3
     - Metal5
     - y span (um)
   * - west
     - ``adc_hg0``, ``adc_lg0``
     - 24
     - 19
     - 5
     - 1,819.86 to 1,848.42
   * - west
     - ``adc_hg1``, ``adc_lg1``
     - 24
     - 19
     - 5
     - 1,218.42 to 1,246.98
   * - west
     - ``phase_rf``, ``phase_bucket``
     - 22
     - 18
     - 4
     - 919.38 to 969.78
   * - west
     - ``adc_hg2``, ``adc_lg2``
     - 24
     - 19
     - 5
     - 617.82 to 646.38
   * - west
     - ``adc_hg3``, ``adc_lg3``
     - 24
     - 19
     - 5
     - 16.38 to 44.94
   * - east
     - ``scan_in``
     - 40
     - 28
     - 12
     - 2.10 to 2,394.42
   * - east
     - ``scan_out``
     - 40
     - 23
     - 17
     - 576.66 to 2,382.66
   * - east
     - ``fb_word0``
     - 32
     - 30
     - 2
     - 73.50 to 1,921.50
   * - east
     - ``fb_valid``
     - 1
     - 1
     - 0
     - 1,846.74
   * - east
     - ``fb_word3``
     - 32
     - 26
     - 6
     - 13.02 to 1,310.82
   * - east
     - ``clk_core``
     - 1
     - 0
     - 1
     - 1,303.26
   * - east
     - ``fb_word1``
     - 32
     - 28
     - 4
     - 74.34 to 1,303.26
   * - east
     - ``scan_en``
     - 1
     - 1
     - 0
     - 1,172.22
   * - east
     - ``fb_word2``
     - 32
     - 27
     - 5
     - 77.70 to 784.98
   * - east
     - ``link_ro_data``
     - 32
     - 28
     - 4
     - 297.78 to 424.62
   * - east
     - ``link_ro_ready``, ``link_ro_valid``
     - 2
     - 2
     - 0
     - 281.82 to 282.66
   * - east
     - ``rst_link_n``, ``rst_core_n``, ``scan_mode``
     - 3
     - 2
     - 1
     - 255.78 to 261.66
   * - east
     - ``clk_link``
     - 1
     - 0
     - 1
     - 220.08
   * - east
     - ``link_cfg_data``, ``link_cfg_valid``, ``link_cfg_ready``
     - 18
     - 14
     - 4
     - 181.02 to 201.18

The west edge carries 118 inputs. The east edge carries 64 inputs and 203
outputs. The north and south edges carry no pin. The port list, widths and
meanings are in the Skua-LDM interface note (section Ports of the top).

Power
-----

The block has no ring of its own. Its grid ends in TopMetal2 straps that
run east to west across the whole core, and the chip's ring must join
every strap at both of its ends. The drop figures below hold only when it
does, because sign-off fed each net at both ends of each strap, 2 um inside
the end, and nowhere else.

Straps, run release-3.0, final layout, the same as at releases 2.0 and
2.1 and from the same grid script at release 4.0:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - centres (y)
     - ends (x)
   * - ``VSS``
     - 40
     - 4.0 um
     - 21.34 to 2,361.34 um, every 60 um
     - 10.08 and 3,520.32 um
   * - ``VDD``
     - 39
     - 4.0 um
     - 51.34 to 2,331.34 um, every 60 um
     - 10.08 and 3,520.32 um

The straps are kept at 4 um, under the 5 um from which the kit's TM2.bR
asks 5 um of spacing along a parallel run of over 50 um. A ring of the
chip that is wider than 5 um and runs along a strap must keep 5 um to it.
Along the north and south edges the nearest straps are the outer ``VSS``
straps, whose edges lie 19.34 um (south) and 33.18 um (north) inside the
outline.

Each rail may drop 2% of the supply inside the block, 1.2% in the
partition's grid and 0.8% in the top's. Sign-off took the strap ends as
ideal supplies, so the drop in the chip's own ring and supply comes on top
of these figures. Static drop at the typical corner (1.2 V), with the
activity of the workload test, the partition's in run release-3.0 and the
top's in run release-4.0:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - fed at
   * - partition
     - 1.2%
     - 0.063% (0.75 mV)
     - 0.058% (0.70 mV)
     - its 40 TopMetal1 pin shapes of each net
   * - top
     - 0.8%
     - 0.146% (1.75 mV)
     - 0.130% (1.56 mV)
     - 78 ``VDD`` and 80 ``VSS`` points at the strap ends, x 12.08 and
       3,518.32 um

The sum of the two levels' figures is an upper bound on the drop at a
partition's cells. Power with the same activity, both clocks at their
``func`` periods, typical corner, glitches not counted, run release-4.0:

.. list-table::
   :header-rows: 1

   * - item
     - power
   * - whole block
     - 99.81 mW, against the goal of 110 mW
   * - the top's own cells, included above
     - 18.12 mW
   * - each partition, included above
     - 20.42 mW

Current density
~~~~~~~~~~~~~~~

The average current of every strap, rail, via array and clock wire was
compared with the kit's DC limits (technology LEF, ``DCCURRENTDENSITY
AVERAGE``) at the slow corner, 1.08 V and 125 C, with the supply grids at
the sign-off power (``check-current-density``, see the checks note). The
worst use of the limit, checks of release-3.0 for the partition and of
release-4.0 for the top:

.. list-table::
   :header-rows: 1

   * - level
     - supply grid
     - clock nets
     - signal nets
   * - partition
     - 12.8%, Metal1 rail (56.4 uA on 0.44 um)
     - 10.0%, single Via1 cut on ``clknet_2_0_0_clk_core``, the second
       level of the tree (39.9 uA)
     - 1.2%
   * - top
     - 16.2%, Metal1 rail in the east column at 3,469.59, 1,307.88 um
       (71.4 uA)
     - 10.4%, single Via1 cut on the clock root net ``clknet_0_clk_core``
       (41.6 uA)
     - 1.6%

The grids draw the sign-off power with the workload's activity, 20.42 mW
for each partition (run release-3.0) and 99.81 mW for the block (18.12 mW
of it in the top's own cells), taken at 1.08 V. That gives 18.91 mA on
each net of a partition and 92.42 mA on each net of the top. The timing
engine's power analysis reads lower with the same activity at the slow
corner, 13.43 mW for a partition and 11.90 mW for the top's own cells, so
the check scales them by 1.521 and 1.523. At release 1.1 the two
analyses differed, at the same corner, almost only in the scan flops. We
have not repeated that comparison since. The clock and signal currents do
not depend on the power, and the check takes ``clk_core`` at the
signed-off 125 MHz. The strap ends carry at most 2.28 mA each, and the
most loaded strap segment 2.29 mA, 3.6% of a 4 um TopMetal2 strap's
limit.

The kit states its limits for 11 years at 105 C and gives no derating. With
our own estimate by Black's equation, 20 years at 125 C allow about 40% of
the listed values. Against that estimate the worst use is:

.. list-table::
   :header-rows: 1

   * - class
     - worst use of the kit's limit
     - of the 20-year estimate
   * - top supply grid
     - 16.2%
     - 40.6%
   * - partition supply grid
     - 12.8%
     - 32.1%
   * - top clock nets
     - 10.4%
     - 26.0%
   * - partition clock nets
     - 10.0%
     - 25.0%
   * - top signal nets
     - 1.6%
     - 4.1%
   * - partition signal nets
     - 1.2%
     - 3.0%

Clocks
------

``clk_core`` (115 MHz from the ADC, signed off at 8.00 ns) and
``clk_link`` (12.5 ns, 80 MHz) are asynchronous. They need no phase or
frequency relation, and every path between them passes through the block's
crossing FIFOs and synchronizers, so the chip must not time paths between
the two clocks through the block. Both clocks must run while either reset
is low. In scan shift both run at 40 ns.

The insertion delay below is the mean arrival of the clock at the top's own
registers, from the pin, with extracted wires. It is the reference from
which every port budget counts in the top's sign-off. The spread is the
largest distance of a register behind a port from that mean. Run
release-4.0, sign-off clocks check, mode ``func`` (``shift`` gives the same
arrivals):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` arrival
     - ``clk_core`` spread
     - ``clk_link`` arrival
     - ``clk_link`` spread
   * - slow (``slow_1p08V_125C``)
     - 2.248 ns
     - 0.140 ns
     - 0.939 ns
     - 0.099 ns
   * - typical (``typ_1p20V_25C``)
     - 1.424 ns
     - 0.082 ns
     - 0.585 ns
     - 0.073 ns
   * - fast (``fast_1p32V_m40C``)
     - 0.957 ns
     - 0.056 ns
     - 0.386 ns
     - 0.055 ns

The top's tree holds 124 clock gates (Skua-LDM plan, section Clocks and
resets), each driving a branch of its own, and the arrivals above are the
mean over gated and free registers alike. In flat timing the top's 4,028
gated ``clk_core`` registers arrive 0.035 to 0.069 ns after its 1,201
free ones (checks of release-4.0).

Flat across both levels the partitions' registers arrive 0.041 ns (slow),
0.089 ns (typical) and 0.106 ns (fast) after the top's own, inside the
flat check's bound of 0.20 ns (checks of release-4.0). The mean
``clk_core`` arrival over the registers of both levels, which flat timing
counts the budgets from, therefore lies 0.03 ns (slow) to 0.08 ns
(fast) after the arrival above. A chip that times the block with its
timing models (Views) takes every arc from the clock pin and depends on
neither mean.

Sign-off allowed 0.26 ns of setup and 0.05 ns of hold uncertainty on both
clocks, and the chip's clock jitter must fit in it. Every input, the clocks
included, was timed as driven by ``sg13g2_buf_4``, and every output as
driving 20 fF. A weaker driver or a larger load needs the ports timed
again.

Port budgets
------------

A budget is the chip's share of the cycle at the pin, counted from the mean
arrival of the pin's clock (Clocks). An input must be stable at the pin by
the budget after that arrival. An output budget is the time that the chip
needs at the pin before the next arrival. Every minimum is 0, so an input
may change from the arrival on, and an output changes no earlier than the
arrival of the edge that launches it. The chip should clock its registers
on these pins at the block's mean arrival, since any offset between the two
comes out of the budget.

Budgets of mode ``func`` as signed off (constraints/skua_ldm_func.sdc and
the sign-off limits of the top), with the worst slack at the ports in run
release-4.0. The slacks are the sign-off run's own, timed on its database,
parasitics and views, aged, the least from or to each group of ports:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack, slow
     - hold slack, fast
   * - ``adc_hg0`` to ``adc_hg3``, ``adc_lg0`` to ``adc_lg3``
     - clk_core
     - in 3.5 ns
     - +2.349 ns
     - +0.071 ns
   * - ``phase_rf``, ``phase_bucket``
     - clk_core
     - in 4.7 ns
     - +0.727 ns
     - +0.227 ns
   * - ``fb_word0`` to ``fb_word3``, ``fb_valid``
     - clk_core
     - out 4.3 ns
     - +2.022 ns
     - +0.293 ns
   * - ``link_ro_ready``, ``link_cfg_data``, ``link_cfg_valid``
     - clk_link
     - in 5.6 ns
     - +3.266 ns
     - +0.150 ns
   * - ``link_ro_data``, ``link_ro_valid``, ``link_cfg_ready``
     - clk_link
     - out 5.6 ns
     - +5.064 ns
     - +0.133 ns
   * - ``rst_core_n``, ``rst_link_n``
     - none
     - 8.00 ns to every register, hold not timed
     - +6.926 ns
     -
   * - ``scan_in``
     - as the chain
     - in 10 ns, setup not timed
     -
     - +0.075 ns
   * - ``scan_out``
     - as the chain
     - not timed
     -
     -
   * - ``scan_en``, ``scan_mode``
     - none
     - held low
     -
     -

These slacks time the paths into and out of the partitions through the
partition's timing views. The top's least hold slack in sign-off is
+0.068 ns (``rst_core_n`` into ``u_reset_control.u_core_pin_sync``, mode
``shift``), and its worst setup +0.727 ns (``phase_rf[8]`` into
``u_lane0``). Each phase
input passes a delay cell (``sg13g2_dlygate4sd3_1``) between its port
buffer and its fan-out to the four partitions, so its hold does not rest on
the balance of the two levels' trees. The delay cell costs the phase inputs
about 0.7 ns of setup at the slow corner. The slack table check gives the
ports' slacks again and fails where the phase inputs' hold falls under
0.05 ns (checks of release-4.0).

The synchronized core reset from ``u_reset_control`` into the partitions'
``rst_core_n`` pins, which the partition's view times as a setup check,
keeps +1.739 ns (``u_lane0``). Inside the partitions the phase word has a
minimum input delay of 0.20 ns, and the top delivers at least 0.283 ns at
every leaf load at the fast corner, aged (0.290 ns fresh, 0.730 ns at the
slow corner), in both modes (checks of release-4.0, Skua-LDM constraints
note, section Minimum input delay of the phase word).

Flat across both levels, aged, in both modes, the least setup is +0.632 ns
(``phase_rf[8]`` into ``u_lane0``) at the slow corner and the least hold
+0.044 ns (the stream output ``fb_word1[13]``) at the fast corner, which
flat timing counts from the later mean arrival of both levels (Clocks).
Fresh, the least are +0.828 ns and +0.070 ns (checks of release-4.0).

Mark paths
~~~~~~~~~~

The mark of lane i is taken from ``lane_mask[i]``, the register beside
``hist_armed``, and joins bit 31 of ``fb_word<i>`` inside the word's valid
term ahead of the output register, so every output stays 0 while
``fb_valid`` is low. From release 3.0 these are ordinary paths of the
synthesized top, timed by the sign-off run with every other path, and the
ECO check of release 2.1 (``check-mark-paths``) is not run. In run
release-4.0, mode ``func``, aged, the four bit-31 registers keep +3.587 ns
of setup at the slow corner (from ``u_lane3``'s ``stream_valid`` into
``fb_word3[31]``) and +0.277 ns of hold at the fast corner (from
``lane_mask[2]``). At the ports ``fb_word0[31]`` to ``fb_word3[31]`` keep
+2.092 ns of setup and +0.310 ns of hold.

Resets
------

Each clock domain has its own reset, ``rst_core_n`` and ``rst_link_n``,
both active low and asynchronous to both clocks. ``rst_core_n`` asserts the
core domain without waiting for a clock, while ``rst_link_n`` reaches each
clock only as data, through a synchronizer of that clock. Both are released
through synchronizers inside the block, so the chip needs no timing between
a reset and either clock. Each must stay low for at least 100 ns with both
clocks running, and at power-up both must be asserted that long, also with
both clocks running, because the link outputs are unknown until the second
``clk_link`` edge. The resets may be released in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it
   * - ``rst_core_n``
     - closes the configuration port within four ``clk_link`` cycles, then
       resets the core domain: stream, histogram, lane counters, tables,
       queues, drain and the crossing FIFOs. A drain frame in progress on
       the link is cut. After release every bank clears its 512 words, and
       the histogram arms once all have finished (512 core cycles). A
       drain or clear command written before then waits until the clear
       has ended.
   * - ``rst_link_n``
     - closes both link ports at the second ``clk_link`` edge after the
       fall, 25 ns later at most (37.5 ns with a synchronizer stage
       resolving late). Words taken at the edges before it are taken, and a
       word taken at that edge is lost with its packet. At that edge the
       decoder, the framer and the link sides of the FIFOs are reset, and
       the core sides are flushed at a ``clk_core`` edge within three
       ``clk_core`` cycles of the fall. No FIFO word is cleared, and a
       register write that has reached the block is carried out whole or
       lost whole. The histogram keeps running. A drain sends its
       unconfirmed frames again after the release and ends, and a frame
       whose CRC word was taken after the fall may come again with its own
       number.
   * - both
     - resets both domains as above

Each side's clear starts at an edge of its own clock and is timed by an
own check on every path from its synchronizer through the reset pins it
clears to a register of that clock outside them (Skua-LDM constraints note,
section Crossing reset timing). In func, aged, ``check-link-reset`` found
329 reset pins in ``clk_link``, with +1.297 ns of setup at the slow corner
(into ``link_cfg_ready``) and +0.465 ns of hold at the fast corner, and
``check-xfifo-reset`` 211 reset pins in ``clk_core``, with +0.160 ns (into
``u_drain_fifo.gen_word[0].u_word.q``) and +0.480 ns (checks of
release-4.0).

``link_cfg_ready`` rises at most 8 ``clk_link`` cycles after the later
release, and ``link_ro_valid`` stays low until then. The outcome of every
case, the register bits that record a reset and the worst-case times are
in the Skua-LDM interface note (section Resets) and the Skua-LDM plan
(section Clocks and resets).

Scan
----

Every flop of both levels is in one of 40 chains. The chains were traced
through the final netlists and shifted in simulation by the project's scan
check (checks of release-4.0, on the final netlists of run release-4.0):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in
     - flops a chain
   * - 0 to 7
     - clk_core
     - ``u_lane0``
     - 494 or 495
   * - 8 to 15
     - clk_core
     - ``u_lane1``
     - 494 or 495
   * - 16 to 23
     - clk_core
     - ``u_lane2``
     - 494 or 495
   * - 24 to 31
     - clk_core
     - ``u_lane3``
     - 494 or 495
   * - 32 to 37
     - clk_core
     - top
     - 871 or 872
   * - 38, 39
     - clk_link
     - top
     - 358, 359

No chain inverts, and each holds the flops of one clock. The scan check
writes each chain's flops, in order from its ``scan_in`` bit, to
``build/checks/scan/skua_ldm.chains``.

During test ``scan_mode`` is held high throughout. It takes both resets past
their synchronizers, so the tester drives them like data. ``scan_en`` high
shifts the chains and opens every clock gate, and low captures. The shift
mode (constraints/skua_ldm_shift.sdc) runs both clocks at 40 ns (25 MHz)
and gives every port 10 ns each way, counted from the same mean arrivals.
Its smallest slack was +0.068 ns of hold (``rst_core_n`` into
``u_reset_control.u_core_pin_sync``) at the fast corner (run
release-4.0). The scan check held both resets high while shifting.

SRAMs
-----

Each partition holds two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and two
``RM_IHPSG13_2P_512x16_c2_bm_bist``, 16 in the block. Port A only reads and
port B only writes. Their test and delay pins are tied inside the wrappers
``sram_512x32`` and ``sram_512x16``, each tied pin by a tie cell of its own:

.. list-table::
   :header-rows: 1

   * - pins
     - tied
     - reason
   * - ``A_BIST_*``, ``B_BIST_*`` (``EN``, ``CLK``, ``MEN``, ``WEN``,
       ``REN``, ``ADDR``, ``DIN``, ``BM``)
     - low
     - the built-in test is not used
   * - ``A_DLY``, ``B_DLY``
     - high
     - the kit's datasheet for the macro requires it
   * - ``A_WEN``, ``A_DIN``, ``B_REN``
     - low
     - one direction a port
   * - ``A_BM``, ``B_BM``
     - high
     - whole words
   * - ``B_DOUT``
     - open
     -

No block port reaches the SRAMs' test pins, and the scan chains hold only
flops. The arrays can be exercised only through the function: after every
core reset each bank writes 0 to all its words, and a drain reads and
clears every bin over the link.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
   * - Metal1
     - cell rails and pins, east to west
   * - Metal2 to Metal5
     - signals. The ``clk_core`` trunk runs on Metal4 and Metal5 at twice
       the minimum width, and the pins are on Metal3 and Metal5. Metal5
       also carries the partitions' supply straps over the SRAMs.
   * - TopMetal1
     - supply straps, north to south, over the west strip and the east
       column, and the partitions' own supply pins
   * - TopMetal2
     - supply straps across the block, east to west

The router was held to Metal2 to Metal5 for signals, and sign-off found no
signal above Metal5 and no supply above TopMetal2. Every layer is used over
the block, and the block was checked only with its own metal above it, so
the chip should route nothing across the outline.

Inside the outline the flow keeps these areas free of cells:

* the three channels of 30.24 um between the partitions, which carry the
  north-south wires to the top's column
* 1.92 um beside each partition's west and east sides, where the partition
  blocks Metal1 up to its edge
* a halo of 40 um around each SRAM inside the partitions

Along the west and east edges the chip's ring and strap joints should stay
on TopMetal1 and TopMetal2, clear of the Metal3 and Metal5 signal pins.

Fill
----

Both levels are delivered filled on every layer that the kit's density
deck checks except GatPoly: Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2. ``scripts/fill.py`` draws the fill after the final layout, in
the GDS alone, as plain shapes on the kit's filler datatype (22) in each
level's own top cell: the partition's in ``skua_lane``, the top's in
``skua_ldm`` over the channels, the east column, the west strip and the
margins. The top draws nothing inside the partitions, on any layer. The
databases and the DEF files hold no fill, so LEF, netlists and SPEF are
unchanged by it.

The shapes follow the kit's filler rules (AFil, M1Fil to M5Fil, TM1Fil,
TM2Fil), with sizes and spacings read from the kit's rule values:

.. list-table::
   :header-rows: 1

   * - layer
     - tiles
     - spacing between tiles
     - kept from drawn shapes
     - kept from the outline and the SRAMs
   * - Activ
     - 3.4 to 5.0 um
     - 1.0 um
     - 0.42 um, and outside every cell outline
     - 1.0 um
   * - Metal1 to Metal5
     - 2.0 to 5.0 um
     - 0.6 um, 1.2 um in open areas
     - 0.42 um
     - 0.6 um
   * - TopMetal1, TopMetal2
     - 5.0 to 10.0 um
     - 3.0 um
     - 3.0 um
     - 3.0 um

Activ fill can only go where no cell lies, since no device layer may be
drawn over a cell: in the partition that is the SRAMs' 40 um halos, at the
top the channels and margins. The fill cells of the rows already carry
Activ and GatPoly. GatPoly is left unfilled, because the cells' own gate
and fill-cell poly give 23.2% (partition) and 22.3% (top) against the
kit's minimum of 15%, and poly fill would take room from Activ fill, whose
margin is the thinner.

No fill lies inside an SRAM outline on Activ to Metal5. TopMetal1 and
TopMetal2 fill passes over the SRAMs, which draw nothing above Metal4.
Clock trunk wires (Metal4 and Metal5 at twice minimum width) keep fill
1.0 um away on their own layer and on the layers directly above and below
(1.3 um on TopMetal1). Counted as grounded metal, fill at 1.0 um on both
sides adds at most 0.031 fF/um to a trunk wire that has 0.094 fF/um to
ground and 0.074 fF/um to one neighbour at minimum spacing, and the
keep-out costs little density because the trunks are short (the
partition's 17.8 mm on Metal4 and 41.8 mm on Metal5 in the fill reports
of run release-3.0, the top's 2.7 and 1.0 mm in those of run
release-4.0).

The partition's TopMetal2 fill is drawn for its four places in this top.
The top's straps cross the four copies at y offsets 1.02 um apart, so the
partition keeps 19 bands of 7.06 um free of TopMetal2 fill (y = 4.94 to
12.00 um + k x 30 um in its own coordinates), plus 3.0 um. A chip that
places the partition elsewhere must draw its fill again.

Densities after fill, from the kit's density deck in the sign-off run of
each level, the partition's in run release-3.0 and the top's in run
release-4.0, which the fill reports match to within 0.05 points:

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - partition
     - top
   * - Activ
     - 35 to 55%
     - 39.6%
     - 40.1%
   * - GatPoly
     - 15% or more
     - 23.2%
     - 22.3%
   * - Metal1
     - 35 to 60%
     - 48.3%
     - 49.1%
   * - Metal2
     - 35 to 60%
     - 42.5%
     - 42.2%
   * - Metal3
     - 35 to 60%
     - 42.8%
     - 42.2%
   * - Metal4
     - 35 to 60%
     - 49.1%
     - 47.6%
   * - Metal5
     - 35 to 60%
     - 37.8%
     - 40.7%
   * - TopMetal1
     - 25 to 70%
     - 44.9%
     - 44.9%
   * - TopMetal2
     - 25 to 70%
     - 35.1%
     - 49.0%

The kit's density rules passed at the partition in the sign-off DRC of
run release-3.0, and at the top the sign-off DRC of run release-4.0 gave
a pass on all 862 rules and the density deck.

The chip must not fill inside the block's outline on any layer, and its
own fill outside must keep the kit's filler spacing to the outline (1.0 um
on Activ, 0.42 um on Metal1 to Metal5, 3.0 um on TopMetal1 and TopMetal2).
The TopMetal2 straps end 10.08 um inside the east and west edges, where
the ring joins them, and chip fill must keep 3.0 um from them.

Timing with fill
~~~~~~~~~~~~~~~~

The sign-off extraction reads the database, which holds no fill. We
estimated the fill's effect with ``check-fill-timing`` (checks note): each
level extracted with and without its metal fill as grounded shapes, the
difference added to each net of the sign-off SPEF, and the top timed flat
with the four partitions. Grounded fill is an upper bound on the added
capacitance: 12.0% on the partition's nets and 7.8% on the top's.
Estimates, aged, flat, checks of release-4.0:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup without, with fill
     - hold without, with fill
     - mean ``clk_core`` arrival, top registers
     - mean ``clk_core`` arrival, partition registers
   * - func, slow
     - +0.632, +0.456 ns
     - +0.269, +0.254 ns
     - +0.091 ns
     - +0.058 ns
   * - func, typical
     - +1.534, +1.427 ns
     - +0.152, +0.149 ns
     - +0.060 ns
     - +0.037 ns
   * - func, fast
     - +2.050, +1.975 ns
     - +0.044, +0.060 ns
     - +0.038 ns
     - +0.029 ns
   * - shift, slow
     - +22.845, +22.560 ns
     - +0.171, +0.156 ns
     - +0.091 ns
     - +0.058 ns
   * - shift, typical
     - +25.565, +25.383 ns
     - +0.097, +0.082 ns
     - +0.060 ns
     - +0.037 ns
   * - shift, fast
     - +27.009, +26.907 ns
     - +0.044, +0.041 ns
     - +0.038 ns
     - +0.029 ns

``clk_link`` arrives 0.021 to 0.052 ns later. Fresh, setup stays at
+0.662 ns or more and hold at +0.062 ns or more. With fill the least setup
is +0.456 ns (``phase_rf[8]`` into ``u_lane0``, ``func``, slow corner) and
the least hold +0.041 ns (``rst_core_n`` into
``u_reset_control.u_core_pin_sync``, ``shift``, fast corner), and the two
levels' mean arrivals stay within 0.099 ns of each other. The flat check
allows them 0.20 ns, and release 2.0 targets at least +0.20 ns of setup
(Skua-LDM plan, Release 2.0). The insertion delays of the Clocks table
grow by up to the figures above.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/skua_ldm/`` and ``build/handoff/skua_lane/``, from the
level's final layout and its own sign-off run. Release 4.0's were written
on the working build, whose layouts and sign-off files equal those of run
release-4.0, from a checkout of commit 40781f9, whose manifest names that
commit, 40 files in all. The top is laid out anew,
so a chip that holds release 3.0's views must take every view of the top
again.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the full layout with its fill, partitions and SRAMs included, top
       cell of the level's name, for the chip's GDS merge
   * - LEF
     - the abstract: outline, pins and obstructions, for the chip's
       placement and routing
   * - Liberty, slow, typical and fast, aged, one file for each of the
       ``func`` and ``shift`` modes (for example ``skua_ldm_shift_slow.lib``)
     - the chip's timing of the block as one cell, in mission mode and in
       scan shift
   * - netlist without physical cells
     - simulation and flat timing
   * - netlist with physical cells
     - LVS of the chip
   * - SPEF, one per corner
     - flat timing with the netlists
   * - SDC, ``func`` and ``shift``, with the files that they source
     - the constraints as signed off
   * - ``MANIFEST.txt``
     - every file of both levels with its size, hash and origin
   * - ``model_check.txt``
     - the top's Liberty model against flat timing, port by port
   * - ``trunks/``
     - every wire of each level's clock trunk with its layer and width
       (5,713 segments in the partition, 84 at the top)

How to read them:

* The Liberty views carry the sign-off derates, so none must be applied to
  their arcs again. Each mode's model holds that mode's case analysis
  (``scan_en`` and ``scan_mode`` low in ``func``, both high in ``shift``)
  and clock periods (``clk_core`` at 8 ns and ``clk_link`` at 12.5 ns in
  ``func``, both at 40 ns in ``shift``), and its ``README`` lists them.
  Exceptions that a Liberty cell cannot hold (the resets' ``set_max_delay
  -ignore_clock_latency`` of 8.00 ns, the false path to ``scan_out`` in
  ``func`` and the bounds between the two clocks) are left out of the
  models and must come from the chip's constraints, as ``model_check.txt``
  lists them.
* ``model_check.txt`` compares the top's model of each mode with flat
  timing of the top and the four partitions at every port but the clocks,
  the resets (recovery and removal) and scan ports included, on each
  clock and at each corner. A value that only one side times fails the
  check. Every other value is judged against 0.020 ns. In run release-4.0
  the top's models are never optimistic by more than 0.003 ns, and are
  pessimistic by up to 0.029 ns (the latest clock to output at
  ``scan_out[25]``, slow corner). In each mode 96 values lie over 0.020
  ns, all of them pessimistic latest clock to output times of scan
  outputs, and the data ports agree within 0.017 ns.
* For flat timing, link the top's netlist with the partition's and read each
  level's SPEF, the partition's once for each of ``u_lane0`` to
  ``u_lane3`` by its instance path.
* The SDCs source ``derates.sdc`` and ``design_rules.sdc`` (and, at the
  top, ``crossings.sdc``) from beside them, and the sign-off command's SDC
  procedures from that command's installation, whose path ``MANIFEST.txt``
  names. A chip flow without those procedures can time the ports against
  the arrivals of the Clocks table instead.
* ``MANIFEST.txt`` names each view's origin with the verdict of the
  sign-off run that read it, the whole runs of ``make signoff`` (see Not
  signed off).

Not signed off
--------------

In run release-4.0 the partition's whole run gave ``SIGNOFF PASS
skua_lane: 30 passed`` and the top's whole run gave ``SIGNOFF OPEN skua_ldm
(not signed off): 31 passed; open: mutants``, and the release runs gave
``SIGNOFF PASS skua_lane: 30 passed`` and ``SIGNOFF FAIL skua_ldm (not
signed off): 31 passed; failed: mutants``. A release run allows nothing open, so the top's cannot
pass while the mutants row of signoff/pending stands, as at releases 1.2 to
3.0. The top's equivalence and RTL checks paired 5,946 registers each. Of
the project's own checks none failed (checks of release-4.0).

A spare flip-flop that the nearest-first order leaves without a free load
now takes one from a flop that can move to another leaf with room, so the
spare flip-flop check finds the largest matching that the leaves allow.
With it every spare flip-flop of a clock domain has a free load of its own
within 200 um, 127 of 127 on release 3.0's top and 128 of 128 on a layout
of the new top, and the two flops that release 3.0 reported without one
are no longer a miss. The items below are still open or were not
checked:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - the top's own logic against the planned 14,000 cells. The sign-off
       size check passes (28,000 planned, at most 42,000 logic cells).
     - 19,382 synthesized cells, 17,972 of them logic cells, in the RTL's
       synthesis that the equivalence check compares with the layout
     - release-4.0
   * - the sign-off bar on mutants at the top (85% caught), missed by one
       mutant with the design's own testbench. No survivor shows at a port
       under a legal input.
     - 25 of 30 caught, against 26 needed, 19 of 20 in control logic. The
       five survivors (0, 6, 8, 16 and 31 of the draw) are the same five
       mutations as at releases 2.0 to 3.0. The reason is recorded in
       signoff/pending, and the verification note (section Survivors of
       the gated top) gives the survivors and the own checks that stand
       in.
     - bench-4.0-1
   * - the fill's effect on timing, which the sign-off extraction does not
       see
     - flat hold at least +0.041 ns aged, setup at least +0.456 ns, top
       clock arrival up to 0.091 ns later
     - checks of release-4.0
   * - GatPoly fill. None is drawn, since the cells' own poly meets the
       kit's minimum.
     - 23.2% partition, 22.3% top, against 15%
     - release-3.0, release-4.0
   * - the partition's TopMetal2 fill, drawn for its four places in this
       top. Elsewhere it must be drawn again.
     - 19 bands kept free
     - release-3.0
   * - decap against our droop rule (Skua-LDM floorplan note, section
       Decap). Both levels hold less than the rule asks.
     - 825.4 of 1,135 pF in a partition (73%), 470.3 of 992 pF at the top
       (47%), as the decap stage placed it. The final layouts hold the
       same decap cells.
     - release-3.0, release-4.0
   * - current density for 20 years at 125 C. The kit's limits hold for
       11 years at 105 C, with no derating given. Against our own Black's
       equation estimate of 40% of the limits, the worst use is 40.6%.
     - 16.2% of the kit's limits
     - checks of release-4.0
   * - RMS and peak current of signal and clock nets, and current density
       in the shift mode
     - not analysed
     -
   * - the kit's antenna deck without its diode credit, on the merged GDS,
       which the sign-off command's antenna check cannot replace across the
       partition's abstract. Run outside ``make``.
     - no marker on release 4.0's filled top; 14 markers on a known
       antenna (run top-antenna-2). Not run on release 3.0's.
     - top-antenna-3
   * - the top's timing models against flat timing, judged at 0.020 ns,
       both modes, every port but the clocks
     - in each mode 96 values over, by at most 0.029 ns, all pessimistic
     - release-4.0 (``make handoff``)
   * - the partition's timing views against its flat timing, judged at
       0.020 ns, func mode, every port. The shift mode, pin capacitances
       and output slews are not compared.
     - 2,202 values, none optimistic by more than 0.0001 ns, pessimistic by
       up to 0.0176 ns (latest clock to output at ``scan_out[1]``, slow
       corner)
     - checks of release-3.0
   * - test patterns and a timed capture mode. Only the chain shift was
       simulated, and the SRAMs have no test access.
     - none
     -
   * - dynamic drop
     - not analysed
     -
