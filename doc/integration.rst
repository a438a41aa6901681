Skua-LDM integration
====================

Skua-LDM is delivered to the chip as one hard block, ``skua_ldm``, in IHP
SG13G2. It holds four copies of the lane partition ``skua_lane`` stacked
north to south and a column of the top's own logic along the east edge,
with 16 two-port SRAMs inside the partitions. The ADC lanes and the phase
word come in on the west edge, and the tagged stream, the link, the clocks,
the resets and scan use the east edge. The block has one supply pair,
``VDD`` and ``VSS``, on TopMetal2 straps that the chip's ring must join.

Figures come from the runs named with their tables, whose records are in
runs/. The current layouts are lane-final-3 for the partition and
top-final-4 for the top, both from commit 318296b.

Outline
-------

Run top-final-4, final layout:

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
the span of their centres measured from the south edge (run top-final-4,
final layout). The pin order within a group follows placement and can
change from one layout run to the next, and each clock pin stands at the
mean height of its clock's sinks.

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

Straps, run top-final-4, final layout:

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
activity of the workload test:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - fed at
     - run
   * - partition
     - 1.2%
     - 0.059% (0.71 mV)
     - 0.054% (0.65 mV)
     - its 40 TopMetal1 pin shapes of each net
     - lane-final-3
   * - top
     - 0.8%
     - 0.164% (1.97 mV)
     - 0.143% (1.72 mV)
     - 78 ``VDD`` and 80 ``VSS`` points at the strap ends, x 12.08 and
       3,518.32 um
     - top-final-4

The worst points of the two levels do not coincide, so their sum is an
upper bound on the drop at a partition's cells. Power with the same
activity, glitches not counted:

.. list-table::
   :header-rows: 1

   * - item
     - power
     - run
   * - whole block, typical corner, both clocks at their func periods
     - 115.9 mW
     - top-final-4
   * - each partition, included above
     - 18.79 mW
     - lane-final-3

Clocks
------

``clk_core`` (8.70 ns, 115 MHz from the ADC) and ``clk_link`` (12.5 ns,
80 MHz) are asynchronous. They need no phase or frequency relation, and
every path between them passes through the block's crossing FIFOs and
synchronizers, so the chip must not time paths between the two clocks
through the block. Both clocks must run while either reset is low. In scan
shift both run at 40 ns.

The insertion delay below is the mean arrival of the clock at the top's own
registers, from the pin, with extracted wires. It is the reference from
which every port budget counts. The partitions' registers are balanced to
the top's by the clock tree (Skua-LDM floorplan note, section Clock tree of
the top). The spread is the largest distance of a register behind a port
from that mean. Run top-final-4, sign-off clocks check, mode ``func``
(``shift`` gives the same arrivals):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` arrival
     - ``clk_core`` spread
     - ``clk_link`` arrival
     - ``clk_link`` spread
   * - slow (``slow_1p08V_125C``)
     - 2.319 ns
     - 0.078 ns
     - 0.523 ns
     - 0.009 ns
   * - typical (``typ_1p20V_25C``)
     - 1.452 ns
     - 0.041 ns
     - 0.337 ns
     - 0.009 ns
   * - fast (``fast_1p32V_m40C``)
     - 0.950 ns
     - 0.021 ns
     - 0.232 ns
     - 0.009 ns

Flat across both levels, the mean ``clk_core`` arrival over the registers
of the top and the partitions together is what the budgets count from. The
partitions' registers arrive at most 0.124 ns after the top's own (fast
corner, run checks-4), so that mean lies within 0.1 ns of the
arrival above.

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
top-final-4. The slacks were timed on the sign-off run's database,
parasitics and views, from or to each group of ports:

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
     - +3.097 ns
     - +0.039 ns
   * - ``phase_rf``, ``phase_bucket``
     - clk_core
     - in 4.7 ns
     - +1.709 ns
     - +0.017 ns
   * - ``fb_word0`` to ``fb_word3``, ``fb_valid``
     - clk_core
     - out 4.3 ns
     - +2.339 ns
     - +0.303 ns
   * - ``link_ro_ready``, ``link_cfg_data``, ``link_cfg_valid``
     - clk_link
     - in 5.6 ns
     - +4.128 ns
     - +0.114 ns
   * - ``link_ro_data``, ``link_ro_valid``, ``link_cfg_ready``
     - clk_link
     - out 5.6 ns
     - +4.883 ns
     - +0.181 ns
   * - ``rst_core_n``, ``rst_link_n``
     - none
     - 8.70 ns to every register, hold not timed
     - +7.512 ns
     -
   * - ``scan_in``
     - as the chain
     - in 10 ns, setup not timed
     -
     - +0.093 ns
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
partition's timing views. The least of them, +0.017 ns of hold on
``phase_rf[0]`` into ``u_lane2``, is also the top's least hold slack in
sign-off. Flat across both levels every port path is met as well, with at
least +0.761 ns of setup and +0.042 ns of hold, aged and fresh, in both
modes (run checks-4).

Resets
------

Each clock domain has its own reset, ``rst_core_n`` and ``rst_link_n``,
both active low. They assert asynchronously and are released through
synchronizers inside the block, so the chip needs no timing between a reset
and either clock. Each must stay low for at least 100 ns with both clocks
running, and at power-up both must be asserted that long. They may be
released in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it
   * - ``rst_core_n``
     - closes the configuration port within three ``clk_link`` cycles, then
       resets the core domain: stream, histogram, lane counters, tables,
       queues, drain and the crossing FIFOs. A drain frame in progress on
       the link is cut. After release every bank clears its 512 words, and
       the histogram arms once all have finished (512 core cycles).
   * - ``rst_link_n``
     - closes both link ports at once and resets the decoder, the framer
       and the link sides of the FIFOs. The histogram keeps running. A drain
       sends its unconfirmed frames again after the release and ends.
   * - both
     - resets both domains as above

``link_cfg_ready`` rises at most 8 ``clk_link`` cycles after the later
release, and ``link_ro_valid`` stays low until then. The outcome of every
case, the register bits that record a reset and the worst-case times are
in the Skua-LDM interface note (section Resets) and the Skua-LDM plan
(section Clocks and resets).

Scan
----

Every flop of both levels is in one of 40 chains. The chains were traced
through the final netlists and shifted in simulation by the project's scan
check (run checks-4, on the netlists of lane-final-3 and top-final-4):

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
     - 870
   * - 38, 39
     - clk_link
     - top
     - 357, 358

No chain inverts, and each holds the flops of one clock. The scan check
writes each chain's flops, in order from its ``scan_in`` bit, to
``build/checks/scan/skua_ldm.chains``.

During test ``scan_mode`` is held high throughout. It takes both resets past
their synchronizers, so the tester drives them like data. ``scan_en`` high
shifts the chains and opens every clock gate, and low captures. The shift
mode (constraints/skua_ldm_shift.sdc) runs both clocks at 40 ns (25 MHz)
and gives every port 10 ns each way, counted from the same mean arrivals.
Its smallest slack was +0.017 ns of hold on ``phase_rf[0]`` into
``u_lane2`` at the fast corner, as in ``func`` (run top-final-4). The scan
check held both resets high while shifting.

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

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/skua_ldm/`` and ``build/handoff/skua_lane/``. The clean
rebuild of commit 318296b wrote them from lane-final-3 and top-final-4:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the full layout, partitions and SRAMs included, top cell of the
       level's name, for the chip's GDS merge
   * - LEF
     - the abstract: outline, pins and obstructions, for the chip's
       placement and routing
   * - Liberty, slow, typical and fast, aged
     - the chip's timing of the block as one cell
   * - netlist without physical cells
     - simulation and flat timing
   * - netlist with physical cells
     - LVS of the chip
   * - SPEF, one per corner
     - flat timing with the netlists
   * - SDC, ``func`` and ``shift``
     - the constraints as signed off
   * - ``MANIFEST.txt``
     - every file of both levels with its size, hash and origin
   * - ``model_check.txt``
     - the top's Liberty model against flat timing, port by port
   * - ``trunks/``
     - every wire of each level's clock trunk with its layer and width

How to read them:

* The Liberty views carry the sign-off derates, so none must be applied to
  their arcs again. The top's model meets flat timing at its ports within
  0.020 ns, except 41 hold values at the slow corner, where it asks up to
  0.023 ns more than the layout needs. None of its values is optimistic
  by more than 0.020 ns.
* For flat timing, link the top's netlist with the partition's and read each
  level's SPEF, the partition's once for each of ``u_lane0`` to
  ``u_lane3`` by its instance path.
* The committed SDCs source ``derates.sdc``, ``design_rules.sdc`` and
  ``crossings.sdc`` from beside them, and the sign-off command's SDC
  procedures. A chip flow without those procedures can time the
  ports against the arrivals of the Clocks table instead.

Not signed off
--------------

Both levels pass the whole sign-off run (lane-final-3 and top-final-4)
and the release run of the sign-off command, and every one of the
project's own checks passes (run checks-4). The items below are still
open or were not checked:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - the top's own logic against the planned 14,000 cells. Its logic
       cells stay under the sign-off size limit of 28,000.
     - 30,088 cells, 27,595 of them logic cells
     - top-syn-1, top-final-4
   * - metal and Activ density. The layouts hold no fill, and the kit's
       density deck fails every minimum density rule on the top's GDS.
       Fill is left to the chip.
     - global Activ and Metal1 to Metal5 under 35%, TopMetal1 and
       TopMetal2 under 25%, 18 to 40 windows of 800 um a layer under 25%
     - release-1.0
   * - the kit's extra DRC rules at the top, left out for run time. The
       partition's whole run included them, its release run did not.
     - not run
     - top-final-4
   * - the kit's antenna deck without its diode credit, on the merged GDS
     - no marker
     - release-1.0
   * - the top's timing model against flat timing, judged at 0.020 ns
     - 41 hold values at the slow corner over, by at most 0.023 ns, all
       pessimistic
     - hand-off of commit 318296b
   * - test patterns and a timed capture mode. Only the chain shift was
       simulated, and the SRAMs have no test access.
     - none
     -
   * - dynamic drop and current density
     - not analysed
     -
