Skua-LDM integration
====================

Skua-LDM is delivered to the chip as one hard block, ``skua_ldm``, in IHP
SG13G2. It holds four copies of the lane partition ``skua_lane`` stacked
north to south and a column of the top's own logic along the east edge,
with 16 two-port SRAMs inside the partitions. The ADC lanes and the phase
word come in on the west edge, and the tagged stream, the link, the clocks,
the resets and scan use the east edge. The block has one supply pair,
``VDD`` and ``VSS``, on TopMetal2 straps that the chip's ring must join.

The tables below are those of release 1.4, the latest signed-off release,
at 115 MHz (``clk_core`` 8.70 ns). Release 2.0, which the head of the
repository now builds, is the same block for a 500 MS/s digitizer:
``clk_core`` at 8.00 ns (125 MHz), ID 0x534B4C20, the ``PHASE_OFFSET``
reset values of 2.000 ns lane spacing and new base layers at both levels
(Skua-LDM plan, Release 2.0). Its reset assertion bound is one period of
8.00 ns, and the other I/O delays and the link are unchanged. Its layouts
are not signed off yet, so no figure of this note is a 2.0 figure.

Figures come from the runs named with their tables, whose records are in
runs/. Release 1.4 (commit da6b466, run release-1.4) is the current one:
release 1.3's layouts with the lane mask and ID 0x534B4C02 wired in the
top's metal layers on spare cells. Release 1.3 (commit 4899473, run
release-1.3) added the spare cells to both levels' base layers, with every
cell of release 1.2 in place, so the pins, outline, grid, clock trunks and
every figure of the tables below that the spares do not touch are release
1.2's. Before the spares, the layouts were lane-final-3 for the partition,
from commit 318296b and unchanged since release 1.1 (run release-1.1,
commit c51965d), and release-1.2 for the top (commit 77c3649). The top was laid out again
after its RTL was changed for size and power (commit ffabe80, Skua-LDM
plan, section Power and size of the top). Release 1.2 places the pins
where release 1.1 had them and builds the top's clock tree of buffers
alone, as run top-final-6 did, and its ECO stage makes the root buffer of
``clk_core`` an ``sg13g2_buf_16`` (flow/skua_ldm/eco.tcl). The GDS of both
levels carries the fill. Figures of the project's own checks on the
release's top are marked "checks of release-1.2".

Outline
-------

Run release-1.2, final layout:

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
final layout). Since release 1.2 the pins are read from a list
generated from release 1.1's final DEF (flow/skua_ldm/pins.tcl), so the
re-laid top keeps every pin where release 1.1 had it (checked on run
top-final-6).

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

Straps, run release-1.2, final layout:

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
     - 0.132% (1.59 mV)
     - 0.120% (1.44 mV)
     - 78 ``VDD`` and 80 ``VSS`` points at the strap ends, x 12.08 and
       3,518.32 um
     - release-1.2

The worst points of the two levels do not coincide, so their sum is an
upper bound on the drop at a partition's cells. Power with the same
activity, glitches not counted:

.. list-table::
   :header-rows: 1

   * - item
     - power
     - run
   * - whole block, typical corner, both clocks at their func periods
     - 91.51 mW
     - release-1.2
   * - the top's own cells, included above
     - 16.35 mW
     - release-1.2
   * - each partition, included above
     - 18.79 mW
     - lane-final-3

Current density
~~~~~~~~~~~~~~~

The average current of every strap, rail, via array and clock wire was
compared with the kit's DC limits (technology LEF, ``DCCURRENTDENSITY
AVERAGE``) at the slow corner, 1.08 V and 125 C, with the supply grids at
the sign-off power (``check-current-density``, see the checks note). The
worst use of the limit, checks of release-1.2:

.. list-table::
   :header-rows: 1

   * - level
     - supply grid
     - clock nets
     - signal nets
   * - partition
     - 12.7%, Metal1 rail (55.8 uA on 0.44 um)
     - 11.3%, single Via1 cut on the first clock level (45 uA)
     - 1.2%
   * - top
     - 22.5%, Metal1 rail in the east column (98.9 uA at 3,467.10,
       1,300.32 um)
     - 12.1%, single Via1 cut on the clock root net (48.6 uA)
     - 1.4%

The grids draw the sign-off run's power with the workload's activity,
18.79 mW for each partition and 91.51 mW for the block (16.35 mW of it in
the top's own cells), taken at 1.08 V. That gives 17.40 mA on each net of a
partition and 84.73 mA on each net of the top. The layout tool's power
analysis reads lower with the same activity at the slow corner, 12.38 mW
for a partition and 10.68 mW for the top's own cells, so the check scales
them by 1.517 and 1.531. At release 1.1 the two analyses differed, at the
same corner, almost only in the scan flops. We have not repeated that
comparison on the re-laid top. The clock and signal currents do not depend
on the power. The strap ends carry at most 2.09 mA each, 3.3% of a 4 um
TopMetal2 strap's limit.

The kit states its limits for 11 years at 105 C and gives no derating. With
our own estimate by Black's equation, 20 years at 125 C allow about 40% of
the listed values. Against that estimate the worst use is:

.. list-table::
   :header-rows: 1

   * - class
     - worst use of the kit's limit
     - of the 20-year estimate
   * - top supply grid (Metal1 rails)
     - 22.5%
     - 56.2%
   * - partition supply grid
     - 12.7%
     - 31.7%
   * - clock nets
     - 12.1%
     - 30.3%
   * - signal nets
     - 1.4%
     - 3.4%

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
from that mean. Run release-1.2, sign-off clocks check, mode ``func``
(``shift`` gives the same arrivals):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` arrival
     - ``clk_core`` spread
     - ``clk_link`` arrival
     - ``clk_link`` spread
   * - slow (``slow_1p08V_125C``)
     - 2.332 ns
     - 0.111 ns
     - 0.841 ns
     - 0.053 ns
   * - typical (``typ_1p20V_25C``)
     - 1.474 ns
     - 0.063 ns
     - 0.526 ns
     - 0.037 ns
   * - fast (``fast_1p32V_m40C``)
     - 0.979 ns
     - 0.043 ns
     - 0.347 ns
     - 0.029 ns

The top's tree holds 124 clock gates (Skua-LDM plan, section Clocks and
resets), each driving a branch of its own, and the arrivals above are the
mean over gated and free registers alike. In flat timing the top's gated
``clk_core`` registers arrive 0.026 to 0.043 ns after its free ones (checks
of release-1.2).

Flat across both levels, the mean ``clk_core`` arrival over the registers
of the top and the partitions together is what the budgets count from. The
partitions' registers arrive up to 0.072 ns after the top's own at the fast
corner and 0.053 ns before them at the slow corner (checks of release-1.2),
so that mean lies within 0.06 ns of the arrival above.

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
release-1.2. The slacks were timed on the sign-off run's database,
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
     - +3.109 ns
     - +0.060 ns
   * - ``phase_rf``, ``phase_bucket``
     - clk_core
     - in 4.7 ns
     - +0.853 ns
     - +0.380 ns
   * - ``fb_word0`` to ``fb_word3``, ``fb_valid``
     - clk_core
     - out 4.3 ns
     - +2.665 ns
     - +0.282 ns
   * - ``link_ro_ready``, ``link_cfg_data``, ``link_cfg_valid``
     - clk_link
     - in 5.6 ns
     - +3.709 ns
     - +0.141 ns
   * - ``link_ro_data``, ``link_ro_valid``, ``link_cfg_ready``
     - clk_link
     - out 5.6 ns
     - +4.844 ns
     - +0.156 ns
   * - ``rst_core_n``, ``rst_link_n``
     - none
     - 8.70 ns to every register, hold not timed
     - +7.122 ns
     -
   * - ``scan_in``
     - as the chain
     - in 10 ns, setup not timed
     -
     - +0.099 ns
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
partition's timing views. The least of them, +0.060 ns of hold on
``adc_lg3[11]`` into ``u_lane3``, is also the top's least hold slack in
sign-off. Each phase input passes a delay cell between its port buffer and
its fan-out to the four partitions, so its hold does not rest on the
balance of the two levels' trees. That gives the phase inputs +0.380 ns of
hold at the fast corner, aged (+0.381 ns in the slack table check, checks
of release-1.2), against +0.017 ns at release 1.1. The slack table check
fails where the phase inputs' hold falls under 0.05 ns.

The delay cell costs the phase inputs about 0.7 ns of setup at the slow
corner, so their +0.853 ns (``phase_rf[9]`` into ``u_lane3``) is the least
of any port and also the top's worst setup in sign-off. The synchronized
core reset from ``u_reset_control`` into the partitions' ``rst_core_n``
pins, which the partition's view times as a setup check, keeps +1.091 ns
(``u_lane2``). Flat across both levels every path is met, with at least
+0.761 ns of setup (inside the partitions, from ``u_lane_combiner``'s
weights to its blend, alike in all four) and +0.057 ns of hold
(``fb_word3[4]`` at the fast corner), aged, in both modes. Fresh, the
least are +1.068 ns and +0.075 ns (checks of release-1.2).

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
check (checks of release-1.2, on the netlists of lane-final-3 and
release-1.2):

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
     - 870, and 874 in chain 32 from release 1.4, which holds the four
       LANE_MASK flops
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
Its smallest slack was +0.060 ns of hold on ``adc_lg3[11]`` into
``u_lane3`` at the fast corner, as in ``func`` (run release-1.2). The scan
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
and fill-cell poly give 22.8% (partition) and 22.0% (top) against the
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
partition's 17.6 mm on Metal4 and 36.7 mm on Metal5, the top's 1.8 and
1.2 mm).

The partition's TopMetal2 fill is drawn for its four places in this top.
The top's straps cross the four copies at y offsets 1.02 um apart, so the
partition keeps 19 bands of 7.06 um free of TopMetal2 fill (y = 4.94 to
12.00 um + k x 30 um in its own coordinates), plus 3.0 um. A chip that
places the partition elsewhere must draw its fill again.

Densities after fill, kit density deck in the whole sign-off runs of
release-1.2 (the partition's gives the figures of lane-final-3 again):

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - partition
     - top
   * - Activ
     - 35 to 55%
     - 37.3%
     - 37.9%
   * - GatPoly
     - 15% or more
     - 22.8%
     - 22.0%
   * - Metal1
     - 35 to 60%
     - 51.7%
     - 52.4%
   * - Metal2
     - 35 to 60%
     - 42.8%
     - 42.5%
   * - Metal3
     - 35 to 60%
     - 42.1%
     - 41.9%
   * - Metal4
     - 35 to 60%
     - 48.6%
     - 47.2%
   * - Metal5
     - 35 to 60%
     - 38.5%
     - 41.4%
   * - TopMetal1
     - 25 to 70%
     - 46.4%
     - 46.3%
   * - TopMetal2
     - 25 to 70%
     - 35.1%
     - 49.0%

Every 800 um window of Activ and Metal1 to Metal5 lies between 25% and its
maximum.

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
capacitance: 12.6% on the partition's nets (9.3% on its clock nets) and
8.6% on the top's (16.3% on its clock nets). Estimates, aged, flat, checks
of release-1.2:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup without, with fill
     - hold without, with fill
     - mean ``clk_core`` arrival, top registers
     - mean ``clk_core`` arrival, partition registers
   * - func, slow
     - +0.761, +0.593 ns
     - +0.210, +0.230 ns
     - +0.124 ns
     - +0.085 ns
   * - func, typical
     - +1.948, +1.870 ns
     - +0.152, +0.153 ns
     - +0.080 ns
     - +0.058 ns
   * - func, fast
     - +2.554, +2.500 ns
     - +0.057, +0.076 ns
     - +0.056 ns
     - +0.047 ns
   * - shift, slow
     - +21.859, +21.539 ns
     - +0.196, +0.175 ns
     - +0.124 ns
     - +0.085 ns
   * - shift, typical
     - +24.944, +24.737 ns
     - +0.115, +0.100 ns
     - +0.080 ns
     - +0.058 ns
   * - shift, fast
     - +26.625, +26.511 ns
     - +0.057, +0.054 ns
     - +0.056 ns
     - +0.047 ns

``clk_link`` arrives 0.025 to 0.059 ns later. Fresh, setup stays at
+0.954 ns or more and hold at +0.072 ns or more. The signed-off margins
cover the estimate: no slack turns negative, and the two levels' mean
arrivals stay within 0.089 ns of each other, inside the 0.20 ns of the flat
check. The least setup with fill is the partitions' own path from
``u_lane_combiner``'s weights to its blend, which falls from +0.761 ns flat
without fill to +0.593 ns with it at the slow corner. The top's sign-off
hold of +0.060 ns at the fast corner (the ADC inputs into the partitions'
views) stays positive in flat timing, where no ``func`` hold at that corner
falls under +0.076 ns with the fill (``fb_word2[6]``). In shift
``rst_core_n`` into the first stage of its synchronizer loses 0.021 ns of
hold at the slow corner, to +0.175 ns, and 0.005 ns at the fast corner, to
+0.054 ns, which is the least hold with the fill. It loses because the
top's clock tree gains up to 0.124 ns against the port's budget. The
insertion delays of the Clocks table grow by up to the figures above.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/skua_ldm/`` and ``build/handoff/skua_lane/``. Release 1.1
wrote them from lane-final-3 and top-final-4, and release 1.2 from
lane-final-3 and release-1.2:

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
  their arcs again. Each mode's model holds that mode's case analysis
  (``func``: ``scan_en`` and ``scan_mode`` low; ``shift``: both high) and
  clock periods, and its ``README`` lists them. Exceptions that a Liberty
  cell cannot hold (the resets' ``set_max_delay -ignore_clock_latency``,
  the false path to ``scan_out`` in ``func`` and the bounds between the
  two clocks) are left out of the models and must come from the chip's
  constraints, as ``model_check.txt`` lists them.
* ``model_check.txt`` compares the top's model of each mode with flat
  timing of the top and the four partitions at every port but the clocks,
  the resets (recovery and removal) and scan ports included, on each
  clock and at each corner. A value that only one side times fails the
  check. Every other value is judged against 0.020 ns: the models are
  never optimistic by more than that, and are pessimistic by up to
  0.054 ns at ``scan_out`` (the partition's output arc gives 2.95 ns where
  its netlist gives 2.87 ns with 0.14 pF on the pin) and by up to 0.024 ns
  on 107 hold values at the slow corner (release-1.2).
* For flat timing, link the top's netlist with the partition's and read each
  level's SPEF, the partition's once for each of ``u_lane0`` to
  ``u_lane3`` by its instance path.
* The committed SDCs source ``derates.sdc``, ``design_rules.sdc`` and
  ``crossings.sdc`` from beside them, and the sign-off command's SDC
  procedures. A chip flow without those procedures can time the
  ports against the arrivals of the Clocks table instead.

Not signed off
--------------

The partition passes its whole sign-off run with density judged (31
checks at releases 1.3 and 1.4, its frozen check included). The patched
top's whole run in its ECO configuration passes every check but its
mutants bar (below), as the top's did at releases 1.2 and 1.3, so the
sign-off command reports the top as not signed off. Every one of the
project's own checks passes on the patched top (checks of release-1.4).
The items below are still open or were not checked:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - the top's own logic against the planned 14,000 cells. It is under
       the target of 26,000 synthesized cells, and its logic cells stay
       under the sign-off size limit of 28,000.
     - 19,282 cells, 17,812 of them logic cells
     - top-syn-2, release-1.2
   * - the sign-off bar on mutants at the top (85% caught), missed by one
       mutant with the locked testbench and with both testbenches, and in
       the ECO configuration with the patched testbench. No survivor shows
       at a port under a legal input.
     - 25 of 30 caught, against 26 needed. The reason is recorded in
       signoff/pending, and the verification note (section Survivors of
       the gated top) gives the survivors and the own checks that stand
       in. Survivor 31 is proved on the partition as the top observes it.
     - release-1.2, mutants-retry-1, prove-survivors-1
   * - the fill's effect on timing, which the sign-off extraction does not
       see. Our estimate with grounded fill leaves every flat slack
       positive.
     - flat hold at least +0.054 ns aged, setup at least +0.593 ns, top
       clock arrival up to 0.124 ns later
     - checks of release-1.2
   * - GatPoly fill. None is drawn, since the cells' own poly meets the
       kit's minimum.
     - 22.8% partition, 22.0% top, against 15%
     - lane-final-3, release-1.2
   * - the partition's TopMetal2 fill, drawn for its four places in this
       top. Elsewhere it must be drawn again.
     - 19 bands kept free
     - fill-1
   * - current density for 20 years at 125 C. The kit's limits hold for
       11 years at 105 C, with no derating given. Against our own Black's
       equation estimate of 40% of the limits, the worst use is 56%.
     - 22.5% of the kit's limits
     - checks of release-1.2
   * - RMS and peak current of signal and clock nets, and current density
       in the shift mode
     - not analysed
     -
   * - the kit's antenna deck without its diode credit, on the merged GDS
     - no marker
     - top-antenna-1 (release 1.2), release-1.0
   * - the top's timing models against flat timing, judged at 0.020 ns,
       both modes, every port but the clocks
     - 139 values at the slow corner over in each mode (107 hold values and
       32 ``scan_out`` outputs), and 32 ``scan_out`` outputs at the typical
       and fast corners, by at most 0.054 ns, all pessimistic
     - release-1.2
   * - the partition's timing views against its flat timing, judged at
       0.020 ns, func mode, every port. The shift mode, pin capacitances
       and output slews are not compared.
     - 2,202 values, none optimistic by more than 0.0003 ns, pessimistic by
       up to 0.0233 ns (latest clock to output, slow corner)
     - views-1
   * - test patterns and a timed capture mode. Only the chain shift was
       simulated, and the SRAMs have no test access.
     - none
     -
   * - dynamic drop
     - not analysed
     -
