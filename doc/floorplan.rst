Skua-LDM floorplan
==================

The lane partition ``skua_lane`` is hardened once and placed four times in
the top ``skua_ldm``, as full-width strips stacked north to south. Each
strip carries the lane pipeline from the lane and phase inputs on its west
edge to the output registers on its east edge, and the two histogram banks
with their four SRAMs in one row under its north edge. The figures below
come from the run named with them (see the run records).

Partition
---------

Size
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3,177.12 x 570.78 um
   * - core
     - 3,167.52 x 563.22 um (6,599 sites of 0.48 um, 149 rows of 3.78 um)
   * - core margin
     - 4.80 um (ten sites) west and east, 3.78 um (one row) south and north
   * - SRAMs
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um),
       2 x RM_IHPSG13_2P_512x16_c2_bm_bist (402.61 x 219.77 um),
       478,263 um2 together

Utilization counts standard cells without fill and decap, plus the SRAMs,
over the core area, with cell areas from the LEF. Its target is 52% on the routed partition. After
placement we still expect the clock tree and timing repair to add 15 to 20%
to the cell area, so the core is sized for the middle of that range:

* cells at placement: 382,559 um2 (run lane-place-2), of which 57,400 um2
  came from the scan swap and 37,500 um2 from repair during placement
* routed: 382,559 x 1.175 + 478,263 = 927,770 um2
* core: 927,770 / 0.52 = 1.784 mm2

The first placement, on a 2,990.40 x 551.88 um core, reached 52.2% already
at placement, which would have ended at 55.6 to 56.8% when routed (run
lane-place-1). The width then follows from the top, whose die should stay
about 1.5 times as wide as tall (see Top), and the height from the core
area: 149 rows give 563.22 um and 6,599 sites give 3,167.52 um.

Margins are kept small because the partition has no core ring. The west
and east margins hold the pins clear of the first cells, and one row at
the south and north keeps the die on the row grid, so that the top can
place the four copies on its own rows.

SRAM row
~~~~~~~~

The four SRAMs stand in one row flush with the north edge of the core, in
orientation R0, which puts all their signal pins on the south edge, facing
the logic. From west to east the row holds bank 0's sums and counts, then
bank 1's sums and counts, so bank 1 is nearest the east edge. The flow
finds them by master and by the bank number in their hierarchy
(``u_bank0``, ``u_bank1``).

* halo: 40 um on every side, with the rows under it cut. Ten stacked SRAMs
  with 40 um channels failed global routing on this kit where 40 um halos
  passed, and our SRAMs have all their pins on one edge, so the halo mainly
  gives the pin fan-out room below the row.
* spacing: one halo (40 um) between SRAMs and from the east edge of the
  core, so the row spans about 2,336 um and leaves 830 um of full-height
  logic at the west end.
* each bank's pipeline registers sit just under the halo of its own SRAMs
  (run lane-place-2: the registers of ``u_bank0`` and ``u_bank1`` at 299 um,
  under SRAM pins at 347 um).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``adc_hg``, ``adc_lg``, ``phase_rf``, ``phase_bucket``
     - Metal3, Metal5
   * - east, middle
     - ``clk_core``
     - Metal5
   * - east, below the SRAM row and its halo
     - every other port
     - Metal3, Metal5

Pins are placed once in the floorplan and again after a first global
placement, so that their order follows the cells that use them. The north
and south edges carry no pins, since the strips are stacked.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, pitch
     - role
   * - Metal1
     - east-west
     - 0.44 um, every row
     - rails, joined to TopMetal1 by via stacks
   * - Metal5
     - east-west
     - 2.0 um, pairs every 20 um, over the SRAMs only
     - crosses the SRAMs' Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
   * - TopMetal1
     - north-south
     - 2.2 um, pairs every 75.6 um
     - the partition's supply pins, which the top joins from TopMetal2

The SRAM straps stay over the SRAMs, so Metal5 remains free for signals
elsewhere. VDD! runs only in the lowest 47 um of the SRAMs, and the 20 um
pitch puts three VDD straps across it. VDDARRAY! goes to VDD.

Signals are routed on Metal2 to Metal5, and Metal1 holds the rails and the
cells' pins. Nothing but supply uses TopMetal1.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan and before the
power grid, and the RTL's clock gates keep ``scan_en`` in their test
enable. After a first global placement the flops are stitched by location
into eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: the flops are
cut into eight horizontal bands of equal count, and each chain runs west
along the lower half of its band and back east along the upper half, so
both its ends lie near the east edge. No chain ends on a synchronizer's
first stage, and none mixes clocks. Run lane-place-2 gave chains of 494
and 495 flops, against a limit of 1,000.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the middle of the east edge on Metal5, and the tree
builder grows the tree from that pin west along the strip. Every cell of the
tree drives eight pins at most, the fanout limit of the cells' Liberty,
which binds the root as much as the leaves. The builder aims at 0.25 ns of
slew at the slow corner rather than the 0.4 ns limit, because sign-off also
holds every clock pin to 150 ps at the typical corner.

* cells: ``sg13g2_buf_2`` to ``sg13g2_buf_16``, the root ``sg13g2_buf_16``
* trunk: every net whose loads are all tree buffers, 247 of the 897 nets
  of the tree. They are routed on Metal4 and Metal5 only, at 0.40 um, twice
  the minimum width (non-default rule ``clock_trunk``).
* leaf nets, from the last buffer level to the registers, on Metal2 to
  Metal5 at the default rule
* clock gates: the 104 ``sg13g2_slgcp_1`` of the lane tables each get a
  branch of their own, balanced against the free branches

Each SRAM is clocked ahead of the registers that take its read data. The
read data settle late in the cycle, so the read path gains the advance, and
the SRAMs' hold times (0.85 to 1.4 ns at the slow corner) are met at their
input pins without delay cells. The SRAM clock pins are taken off the clock
before the tree is built, since the builder would otherwise put them on a
macro tree of their own. After the tree, each SRAM gets one buffer under its
clock pins, which hangs on the tree net near them whose arrival gives the
advance nearest 1.0 ns at the slow corner. The tree nets near the SRAMs are
full or too far to take the pins without that buffer. The delay thus lies
on the register side, and the SRAM's own part of the path is one buffer.

Run lane-final-1, advance at the slow corner on the routed and extracted
partition:

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap
     - advance (ns)
   * - ``u_bank0.u_counts``
     - ``clknet_1_0_0_clk_core``
     - 0.896
   * - ``u_bank0.u_sums``
     - ``clknet_0_clk_core``
     - 1.291
   * - ``u_bank1.u_counts``
     - ``clknet_1_0_0_clk_core``
     - 0.897
   * - ``u_bank1.u_sums``
     - ``clknet_1_0_0_clk_core``
     - 0.903

After the tree, the flow reads the constraints again, so that port budgets
count from the mean clock arrival, and repairs setup and hold with the slow
and fast corners loaded. Hold is repaired to a margin of 0.1 ns, which hold
into the kit's SRAMs has needed. ``scan_en`` is left free during repair, so
that the shift paths get their hold repair as well.

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5 and Metal1 holds the rails and the
cells' pins, as in the power grid above. For the global route Metal2 keeps
35% of its capacity, Metal3 50% and Metal4 and Metal5 85% each, because a
crowded Metal2 slows detailed routing most. The route is judged at global
routing and must end without overflow before detailed routing starts.

Run lane-final-1:

.. list-table::
   :header-rows: 1

   * - layer
     - global route usage
     - detailed wire (um)
   * - Metal2
     - 26.1%
     - 289,000
   * - Metal3
     - 33.7%
     - 566,000
   * - Metal4
     - 14.0%
     - 205,000
   * - Metal5
     - 22.4%
     - 582,000

Setup and hold are repaired again on the global routes. Antennas are
repaired after global routing with a margin of 30% on the ratio, and the
detailed router bridges what is left. Gaps in the rows take plain fill
cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``). Decap cells are left out,
because they break the kit's Metal1 spacing rule M1.b once the rows are
routed, and the partition meets its drop limit without them.

Utilization by stage
~~~~~~~~~~~~~~~~~~~~

Run lane-place-2, on a core of 1,784,011 um2:

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - utilization
   * - synthesized netlist
     - 287,650
     - 42.9%
   * - after the scan swap
     - 345,072
     - 46.2%
   * - after timing-driven global placement
     - 374,661
     - 47.8%
   * - placed, repaired and legalized
     - 382,559
     - 48.3%
   * - routed, expected at 15 to 20% growth
     - 439,900 to 459,100
     - 51.5 to 52.5%

Checks
~~~~~~

The placement stage stops on a constraint that matches nothing, an
unconstrained endpoint or unclocked register, a macro that is not fixed,
lies outside the core, is off the manufacturing grid or overlaps another,
and an unconnected supply pin or power grid. A separate check in OpenROAD
holds the placed layout and the flow's settings to the targets above:
utilization, halos, the SRAM row and its orientation, pin sides, scan
chains (count, length, one clock) and routing layers.

Top
---

The top stacks the four partitions north to south as full-width strips,
``u_lane0`` at the north, each in orientation R0, with plain channels
between them for the wires that run north and south. A strip along the west
edge holds the port buffers of the lane inputs and the fan-out of the phase
word, and a column along the east edge, full height, holds the top's own
logic: the crossbar and allocator with the bank queues, the drain engine,
the readout framer, the configuration decoder, the clock crossings and the
stream output registers, next to the partitions' east edges.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3,697.92 x 2,396.52 um, 1.54 times as wide as tall
   * - core
     - 3,677.76 x 2,373.84 um (7,662 sites, 628 rows)
   * - core margin
     - 10.08 um (21 sites) west and east, 11.34 um (three rows) south and
       north
   * - west strip
     - 50.40 um (105 sites)
   * - partitions
     - 3,177.12 x 570.78 um each
   * - channels
     - 30.24 um (eight rows), three of them
   * - east column
     - 450.24 um (938 sites)

Widths are whole sites and heights whole rows, so the partitions sit on the
top's rows. The stack is 4 x 570.78 + 3 x 30.24 = 2,373.84 um tall.

The plan's column of 330 um was sized for about 14,000 cells of the top's
own logic. The first synthesis of the top gave 30,088 cells and 513,274 um2
by their LEF sizes, and 599,422 um2 once the scan swap had added 86,100 um2. Strip and column
together offer (50.40 + w) x 2,373.84 um2 to those cells, and no cell stands
in the channels:

* w = 330 um: 903,000 um2, which the swapped cells alone would fill to 66%
* w = 450.24 um: 1,188,440 um2, filled to 53.7% at placement (run
  top-place-1), with room for the clock tree and repair

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``adc_hg0`` to ``adc_hg3``, ``adc_lg0`` to ``adc_lg3``,
       ``phase_rf``, ``phase_bucket``
     - Metal3, Metal5
   * - east
     - every other port, ``clk_core`` included
     - Metal3, Metal5

``clk_core`` enters on the east edge, because every partition has its clock
pin in the middle of its east edge and the top's own registers stand in the
east column. A clock from the west edge would need a 3 mm trunk across a
partition, where no buffer can stand.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, pitch
     - role
   * - Metal1
     - east-west
     - 0.44 um, every row
     - rails of the strip and the column
   * - TopMetal1
     - north-south
     - 2.2 um, pairs every 75.6 um, offset to put one pair in the strip
     - joins the rails, left out over the partitions
   * - TopMetal2
     - east-west
     - 4.0 um, pairs every 60 um, 26 um apart
     - across the die, joined to the partitions' TopMetal1 pins and the
       top's TopMetal1 straps

The kit's TM2.bR asks 5 um between two TopMetal2 lines that run side by
side for over 50 um where either is wider than 5 um. We keep it true by
design: no TopMetal2 wire of the grid is wider than 5 um, so the rule never
binds, and the straps keep 26 um anyway. The grid stage checks every
TopMetal2 wire of both nets after the grid is built and stops on one wider
than 5 um. The grid has no ring. A TopMetal2 ring wider than 5 um would
need 5 um to the other ring beside it and to every strap that runs along
it for over 50 um. Where the grid needs more metal, it gets more 4 um
straps, not wider ones.

The block is fed from a ring of the chip around it, which joins every
TopMetal2 strap at both of its ends. Sign-off therefore takes its supply
points at both ends of each strap, 2 um inside it (78 points for ``VDD``
and 80 for ``VSS``), not over the whole length of the straps. Fed that way,
each strap carries its share of the current from the die edges, and the
drop at the middle of the die is what the static limit of 0.8% judges.
Run top-final-1 dropped 0.181% (2.18 mV) on ``VDD`` and 0.17% on ``VSS``
at 116.6 mW, of which 75.5 mW is drawn by the four partitions.

Placement
~~~~~~~~~

The partitions are read as their abstract and their timing views: those
of the placed partition, with ideal clocks, until the partition is
finished, and its final views from then on (run top-final-1). The west strip is
blocked while global placement spreads the cells and freed before
legalization. Blocked, it keeps the top's logic in the column, where every
net to the partitions' east edges is short. Freed, it takes the port buffers
of the lane and phase inputs, which legalization would otherwise push into
the column, across a partition.

Chains 32 to 37 hold 870 ``clk_core`` flops each, and chains 38 and 39 hold
357 and 358 ``clk_link`` flops (run top-place-1).

The rows stop four sites (1.92 um) short of each partition's west and east
sides. The partition's abstract blocks Metal1 up to its edge, and rails or
cell pins that reach it are shorts to the router.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the east edge, at about the middle of the die's
height, and its trunk runs in the east column to each partition's clock
pin, which lies in the middle of the partition's east edge. The tree
builder takes each partition's insertion delay from the
``max_clock_tree_path`` arc of its timing view and balances the top's own
registers against the partitions' registers. ``clk_link`` has a tree of
its own over its 715 registers.

* fanout: eight at most for every cell of the tree, the limit of the
  cells' Liberty
* transition: 0.4 ns on clock nets at the slow corner, from the
  constraints
* trunk: every net from the ``clk_core`` port to a partition's clock pin,
  routed on Metal4 and Metal5 only at twice the minimum width and spacing
  (non-default rule ``clock_trunk``). The rule is given to these nets alone,
  and the router stage checks that they still carry it.
* everything below the trunk, and all of ``clk_link``: Metal2 to Metal5 at
  the default rule

After the tree the flow reads the constraints again, so that port budgets
count from the mean clock arrival, and repairs slew and load with 20% of
each limit in hand, then setup to 0.1 ns and hold to 0.05 ns, with the slow
and fast corners loaded. The limits are repaired once more behind hold
repair, whose delay cells can end up on long wires.

The balance below is from the flow's own report (``clock balance``) on the
extracted layout of run top-final-1, with late arrivals. A partition's
register latency is the arrival at its clock pin plus the insertion delay
of its view at the slew that the pin sees.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - top registers, mean (range)
     - partition clock pins
     - partition registers
   * - ``clk_core``, slow
     - 2.515 ns (2.473 to 2.613)
     - 0.564 to 0.597 ns
     - 2.292 to 2.336 ns
   * - ``clk_core``, fast
     - 1.102 ns (1.079 to 1.145)
     - 0.262 to 0.289 ns
     - 1.020 to 1.054 ns
   * - ``clk_link``, slow
     - 0.593 ns (0.579 to 0.605)
     -
     -
   * - ``clk_link``, fast
     - 0.272 ns (0.261 to 0.281)
     -
     -

The top's ``clk_core`` registers thus sit 0.18 to 0.22 ns after the
partitions' registers at the slow corner and 0.05 to 0.08 ns after them at
the fast one, against a period of 8.70 ns.

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5. The partition's abstract carries no
antenna values, so a long top net into or out of a partition could break
the antenna rule in the GDS while the router's check passes. Before global
routing, a diode (``sg13g2_antennanp``) is therefore placed beside each
input pin of a partition and beside each top gate that a partition output
drives, 1,716 diodes in run top-final-1.

The global route keeps 90% of every layer's capacity. The gaps between the
rows and the partitions' sides hold no cell pins, so Metal2 keeps all its
tracks there: the wires that run along a partition's side past a channel
have no other room, and with the general cut one gcell edge overflowed by
one track at a channel's mouth. The design is routed once, repaired on the
global routes, and routed again in full. That second route must end without
overflow, or the flow stops. Antennas are then repaired with 30% margin on
the ratio, the detailed router bridges what is left, and the rows are
filled with plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``).

Run top-final-1:

.. list-table::
   :header-rows: 1

   * - layer
     - global route usage
     - detailed wire (um)
   * - Metal2
     - 26.8%
     - 707,000
   * - Metal3
     - 17.9%
     - 785,000
   * - Metal4
     - 42.0%
     - 1,152,000
   * - Metal5
     - 15.0%
     - 261,000
