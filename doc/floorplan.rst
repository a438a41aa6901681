Skua-LDM floorplan
==================

The lane partition ``skua_lane`` is hardened once and placed four times in
the top ``skua_ldm``, as full-width strips stacked north to south. Each
strip carries the lane pipeline from the lane and phase inputs on its west
edge to the output registers on its east edge, and the two histogram banks
with their four SRAMs in one row under its north edge. The figures below
come from the run named with them (see the run records).

Stages
------

From release 2.0 both levels are laid out on new base layers, and the
spare cells and the decap go into the rows with the other cells. Each level
runs these stages in order, one tool session each, and each
stage reads what the one before it wrote:

.. list-table::
   :header-rows: 1

   * - stage
     - writes
     - why it stands here
   * - synthesis
     - the level's netlist
     -
   * - floorplan and scan swap
     - die, rows, SRAMs or partitions, pins, and every flop on its scan
       twin
     - the scan replacement of the stock flow fails once the grid exists
   * - grid
     - the supply grid
     -
   * - placement with spares
     - placed, stitched and repaired cells, the spare clusters fixed in
       free sites, the partition's abstract
     - the spares stand among the cells before the tree, so that the tree
       can leave a free load beside every spare flip-flop
   * - clock tree and hold repair
     - the tree, the SRAM clock taps, setup and hold repaired on the
       placement estimate, and the partition's early views
     - the spare flip-flops are lent to the tree and tied again here
   * - decap
     - decap in at most half of each region's free sites
     - after the repair that adds most cells, and before routing, so that
       the router sees its Metal1
   * - global route
     - the global routes, their repair and the antenna repair, with the
       estimate's netlist and SPEF for flat timing
     - layout trials are judged here
   * - detailed route
     - the routed layout, and the partition's fill cells
     -
   * - hold ECO, top only
     - delay cells at the top's endpoints under 0.05 ns of flat hold
     - it needs the routed top and the partition's final extraction
   * - fill
     - the top's fill cells, then the metal and Activ fill of both GDS files
     -
   * - views
     - the partition's final LEF and timing views on the sign-off
       extraction, one corner a session
     -
   * - sign-off
     - each level's whole sign-off run and the project's own checks
     -

``make signoff`` runs the partition's stages to its final views first, and
then every stage of the top on those views. Before the partition is
finished, the top reads its early views instead, written from the
partition's clock tree stage on the placement estimate, one corner a
session. In run placed-2.0-1 they put the mean clock arrival at the
partition's registers at 1.658, 1.162 and 0.864 ns at the slow, typical
and fast corners, against 1.703, 1.125 and 0.789 ns in release 1.4's final
views.

Wire estimates
~~~~~~~~~~~~~~

Every stage before the detailed route judges timing on estimated wires,
and the sign-off command extracts the routed layout afresh with the kit's
rules. The platform's capacitances per um were fitted on small designs,
and on the first routed 2.0 partition they read the configuration read
mux 2.1 ns short (+1.675 ns at the global route, -0.438 ns in the
sign-off extraction), so its repair never saw the path. We fitted each
routing layer's capacitance to that extraction, each net's total against
its routed length per layer over the 8,161 nets of 50 um or more
(``scripts/rc_fit.py``, run closure-2.0-1):

.. list-table::
   :header-rows: 1

   * - layer
     - platform (fF/um)
     - fitted nominal (fF/um)
   * - Metal2
     - 0.169
     - 0.119
   * - Metal3
     - 0.183
     - 0.168
   * - Metal4
     - 0.166
     - 0.113
   * - Metal5
     - 0.086
     - 0.150

The sign-off extraction scales one nominal set of capacitances by 1.12 at
the slow corner and by 0.88 at the fast corner and leaves the resistance
unscaled, so the estimates do the same, corner by corner, and keep the
platform's resistances. A refit on the next routed partition gave the
same values to within 0.012 fF/um.

The top has a fit of its own, from its routed layout before the hold ECO
(14,141 nets): Metal2 0.222, Metal3 0.152, Metal4 0.177 and Metal5
0.122 fF/um. Its column crowds the vertical layers, so Metal2 and Metal4
hold about twice what the partition's do. On the partition's fit the top
had signed off with 74 pins over the 0.8 ns transition limit, up to
1.335 ns behind a ``buf_4`` that drove 1 mm of Metal4 north through the
column (0.148 pF estimated, 0.318 pF extracted). Single nets in the column
still differ from the fit by up to a factor of two, so the hold ECO
repairs slew and load once more on the sign-off extraction of the routed
top before it adds its delay cells (see Top, Hold ECO).

The fit has no term for vias or Metal1 pins, and short nets read a little
low. Sign-off timing does not depend on it, since the sign-off command
extracts afresh.

The post-route spare stage of release 1.3 has left the default flow. The
ECO method stays for later metal-only changes on the 2.0 base: the spare
mapping, the held routing of flow/lib/route_held.tcl with
scripts/splice_nets.py, the frozen check and the base digests.

Decap
-----

We size the decap of each level from the charge that it switches in a
cycle. Nearly all of the power is dynamic, so that charge is the same at
125 MHz as at release 1.4's 115 MHz. The decap is to hold a cycle's charge
to a droop of 10% of the 1.20 V supply (0.12 V) as if it alone supplied it.
The kit's ``sg13g2_decap_8`` holds 35.5 fF (2.79 fF/um2) and
``sg13g2_decap_4`` 17.9 fF (2.47 fF/um2) at the typical corner, and they
leak 0.67 and 0.33 nA (scripts/decap_capacitance.sp).

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top's own cells
   * - power at the workload, release 1.4, typical corner
     - 18.79 mW
     - 16.42 mW (the block's 91.58 mW less four partitions)
   * - the same at 125 MHz
     - 20.4 mW
     - 17.9 mW
   * - charge a cycle, power over frequency and supply
     - 136 pC
     - 119 pC
   * - decap for 10% droop
     - 1,135 pF
     - 992 pF
   * - free row area after hold repair (run placed-2.0-1)
     - 667,088 um2
     - 596,559 um2
   * - half of it in ``decap_8``
     - 930 pF
     - 832 pF

At both levels half of the free sites hold less than the aim, so every
region takes its half, and the rest of a cycle's charge comes from the grid
and from the cells that do not switch in it. The other half of the free
sites is left to the repairs of the global route, the top's hold ECO and
later metal-only changes.

The decap stage works in square regions of 48 um. It takes the regions in
order of their distance from the places that switch most: the SRAM row with
its halo and the clock tree's root buffer in the partition, and the root
buffers of both clocks and the eight bank queues at the top. In each run of
free sites of a region it places ``decap_8`` and then ``decap_4`` from the
west end, up to half of the run, and fixes them. At the top none goes within
30 um of a partition's sides, where every partition pin's wire turns and
the antenna diodes and the global route's repair need the sites. With decap
there, the repaired route left one gcell edge beside ``u_lane1`` over by a
track.

The stage then counts, from the layout, the share of each region's free
sites that the decap takes, and stops above 50%. Utilization counts the
cells without fill and decap. Run placed-2.0-1:

.. list-table::
   :header-rows: 1

   * - level
     - ``decap_8``
     - ``decap_4``
     - area
     - capacitance
     - of the free area
     - largest share in a region
   * - partition
     - 21,640
     - 3,268
     - 298,563 um2
     - 826.7 pF
     - 44.8%
     - 49.5%
   * - top
     - 11,199
     - 4,124
     - 172,167 um2
     - 471.4 pF
     - 28.9%
     - 49.1%

With ``DECAP_FILL=0.7`` the partition's stage stopped at 70.0% in region
43,4. The decap leaks about 19 uW in each partition and 11 uW at the top.

On the final layouts of release 2.0 (run release-2.0) the partition holds
21,565 ``decap_8`` and 3,519 ``decap_4`` (828.5 pF, largest share 50.0% in
region 61,8) and the top 11,271 and 4,013 (472.0 pF, 49.2% in region
72,48). That is 73% and 48% of the charge that our droop rule asks for
(1,135 and 992 pF), so both levels fall short of the rule, the top by
half. The rule is our own, static IR drop is well within its shares
(0.097% and 0.145%), and dynamic drop is not analysed, so the shortfall
stays open rather than taking more than half of any region's sites, which
the top's hold ECO and later changes need. The ECO's 247 delay cells found
room beside the decap without moving any of it (runs/eco-room-2.0.csv;
120 cells in run closure-2.0-1).

Partition
---------

Release 4.0 lays out the top alone. Its partition is release 3.0's,
unchanged, and the filled GDS of the partition is equal by content to
release 3.0's.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3,009.60 x 570.78 um, 1,717,819 um2
   * - core
     - 3,000.00 x 563.22 um (6,250 sites of 0.48 um, 149 rows of 3.78 um),
       1,689,660 um2
   * - core margin
     - 4.80 um (ten sites) west and east, 3.78 um (one row) south and north
   * - SRAMs
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um),
       2 x RM_IHPSG13_2P_512x16_c2_bm_bist (402.61 x 219.77 um),
       478,263 um2 together

Utilization counts standard cells without fill and decap, plus the SRAMs,
over the core area, with cell areas from the LEF. Its target is 52% on the
routed partition. The clock tree and the repairs after placement added 4.3%
to the cell area in run lane-final-2 (382,559 to 398,849 um2), so the core
is sized for 4% of growth:

* cells at placement: 382,559 um2 (run lane-final-2)
* routed: 382,559 x 1.04 + 478,263 = 876,124 um2
* core: 876,124 / 0.52 = 1.685 mm2

The height stays at 149 rows (563.22 um), which keeps the top's die at
2,396.52 um, so the width follows from the core area: 2,992 um, rounded up
to 6,250 sites (3,000.00 um). Run lane-final-3 placed 382,537 um2 of cells
on this core (50.9%) and routed at 51.8%, a growth of 3.6%.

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
* spacing: one halo (40 um) between SRAMs. From release 2.0 the last
  halo ends 48 um short of the core's east edge, and that strip keeps its
  rows (below). The row spans about 2,336 um and leaves about 612 um of
  full-height logic at the west end.
* the registers that take each bank's read data sit just under the halo of
  its own SRAMs (run lane-final-3: ``read_sum`` and ``read_count`` of both
  banks at a median height of 287 to 299 um, under SRAM pins at 347 um).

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
   * - east, along the whole edge
     - every other port
     - Metal3, Metal5

Pins are placed once in the floorplan and again after a first global
placement, so that their order follows the cells that use them. The north
and south edges carry no pins, since the strips are stacked.

The east pins spread over the whole edge (2.10 to 568.26 um in run
lane-final-3). Every pin's wire turns north or south in the top's first
gcells beside the partition, and kept below the SRAM row, the pins left
those gcells one track short in the top's global route.

The placer draws the east pins to the logic below the SRAM row. At the
default two tracks apart they packed up to 17 pins on Metal3 and Metal5
into 7.2 um of the edge from 0 to 115 um, and the top's global route left
the gcell beside ``u_lane1``'s south-east corner one track short in every
trial with the top's own wire fit. Five tracks apart they spread evenly
from 0 to about 290 um (28 pins in each 28.8 um), which removed that
overflow, for 0.08 ns of the partition's setup (+0.408 to +0.328 ns at
sign-off, run closure-2.0-1).

Up to release 1.4 the pins beside the SRAM row reached the logic through
the 40 um halo east of the last SRAM, which holds no rows, so the
legalizer put their buffers and registers below the row. At 8.00 ns that
left the east outputs with 0.044 ns at the global route (run
placed-2.0-1): ``rd_sum[25]`` drove some 250 um of wire to its pin from an
``sg13g2_buf_1``. From release 2.0 the SRAM row moves 48 um west, and the
strip between the last halo and the east edge keeps its rows. After the
placement each output's buffer (``sg13g2_buf_4``) is set at its pin, with
the chain of buffers and the register behind it beside it, and the
legalizer then finds them room in the strip or just below it (run
closure-2.0-1). Inputs keep the buffer that the placer gives them. The
moves come after scan stitching, so a moved register's chain neighbours
can lie some 250 um away. The shift paths have 40 ns.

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
first stage, and none mixes clocks. Run lane-final-3 gave chains of 494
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
* trunk: every net that drives a buffer of the tree, 261 of the 922 nets
  of the tree in run lane-final-3. They are routed on Metal4 and Metal5
  only, at 0.40 um, twice the minimum width (non-default rule
  ``clock_trunk``).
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

In run lane-final-3 all four buffers hang on the net of the tree's root
buffer. Advance at the slow corner, when the tap was chosen (placement
estimate) and on the routed and extracted partition:

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap
     - advance at the tree (ns)
     - advance routed (ns)
   * - ``u_bank0.u_counts``
     - ``clknet_0_clk_core``
     - 1.099
     - 1.167
   * - ``u_bank0.u_sums``
     - ``clknet_0_clk_core``
     - 1.092
     - 1.163
   * - ``u_bank1.u_counts``
     - ``clknet_0_clk_core``
     - 1.199
     - 1.136
   * - ``u_bank1.u_sums``
     - ``clknet_0_clk_core``
     - 1.203
     - 1.194

With these advances, hold at every SRAM input is at least 0.62 ns at the
slow corner and 0.24 ns at the fast one, aged and fresh, on the routed
partition.

At 8.00 ns the buffer under the pins of ``u_bank0.u_sums`` read 0.411 ns
of input slew on the root net, 2,121 um from its driver, in a trial. The
buffer may therefore also stand beside the tap net's load nearest the SRAM's
clock pins, which puts the long wire behind it, and of the two places the
stage takes the one with the advance nearest 1.0 ns within the slew of
0.32 ns at the buffer and at the pins. Each SRAM's tap and its slacks at
8.00 ns, aged, on the global route's estimate (run placed-2.0-1):

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap, buffer
     - advance after the tree, at global route (ns)
     - read, slow (ns)
     - input setup, slow (ns)
     - input hold, slow and fast (ns)
   * - ``u_bank0.u_counts``
     - ``clknet_0_clk_core``, beside the tap
     - 1.051, 1.037
     - +1.194
     - +4.733
     - +0.544, +0.209
   * - ``u_bank0.u_sums``
     - ``clknet_0_clk_core``, under the pins
     - 1.029, 1.003
     - +0.941
     - +4.331
     - +0.708, +0.277
   * - ``u_bank1.u_counts``
     - ``clknet_0_clk_core``, under the pins
     - 1.192, 1.086
     - +1.247
     - +4.956
     - +0.573, +0.241
   * - ``u_bank1.u_sums``
     - ``clknet_0_clk_core``, beside the tap
     - 1.050, 1.020
     - +0.934
     - +4.612
     - +0.508, +0.237

Clock to DOUT takes 7.3 to 7.7 ns of the 7.74 ns left by the uncertainty,
so with ideal clocks at placement the read paths keep only +0.094 to
+0.310 ns, and each gains its advance.

Each spare flip-flop is joined to the clock before the tree is built, so
that the tree builder puts it in a leaf with its neighbours, and tied again
once the tree stands (its SRAM taps taken). Its leaf is then left with a
free load beside it. Where the builder gave a leaf to spares alone, that
leaf takes the nearest register of another leaf that keeps one more, so
that its buffer drives a real load. The stage stops where a spare's leaf is
full or its nearest pin lies over 200 um away (run placed-2.0-1: all 22 at
most 185.7 um from their leaves).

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

Run lane-final-3:

.. list-table::
   :header-rows: 1

   * - layer
     - global route usage
     - detailed wire (um)
   * - Metal2
     - 28.4%
     - 298,000
   * - Metal3
     - 36.1%
     - 571,000
   * - Metal4
     - 16.0%
     - 213,000
   * - Metal5
     - 23.1%
     - 556,000

Setup and hold are repaired again on the global routes. Antennas are
repaired after global routing with a margin of 30% on the ratio, and the
detailed router bridges what is left. Gaps in the rows take plain fill
cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``). Up to release 1.4 decap
cells were left out, because added to routed rows they break the kit's
Metal1 spacing rule M1.b. From release 2.0 they go in before the global
route (Decap above).

Utilization by stage
~~~~~~~~~~~~~~~~~~~~

Run lane-final-3, on a core of 1,689,660 um2, from the stage logs:

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - utilization
   * - synthesized netlist
     - 287,564
     - 45.3%
   * - after the scan swap
     - 344,986
     - 48.7%
   * - after timing-driven global placement
     - 373,146
     - 50.4%
   * - placed, repaired and legalized
     - 382,537
     - 50.9%
   * - clock tree and repair
     - 395,592
     - 51.7%
   * - routed and final
     - 396,232
     - 51.8%
   * - routed, as expected from placement at 3 to 5% growth
     - 394,013 to 401,664
     - 51.6 to 52.1%
   * - with the spares, release 1.3
     - 400,044
     - 52.0% (51.98%)

At 8.00 ns, with the spares placed among the cells, run placed-2.0-1 gave:

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - utilization
     - standard cells, without buffers
   * - synthesized netlist
     - 288,154
     - 45.4%
     - 13,824, 13,370
   * - placed, with the spares, repaired and legalized
     - 386,342
     - 51.2%
     - 18,820, 15,847
   * - clock tree and repair
     - 402,363
     - 52.1%
     - 19,697, 15,898
   * - global route and its repair
     - 403,998
     - 52.2%
     - 19,973, 15,910

The partition is 0.2% over its target of 52% before its detailed route,
under the 52.5% that the plan allows with spares. The tree and its repair
added 4.1% to the placed cell area, about as at release 1.3.

Spare cells
~~~~~~~~~~~

The partition holds 11 spare clusters of 23 cells (3,812 um2, Skua-LDM
plan, Spare cells and metal-only changes): a grid of four columns at
x = 380, 1,130, 1,880 and 2,630 um and two rows at y = 80 and 220 um,
below the SRAM halo, two clusters 30 um west and east of the centroid of
the lane configuration, and one at the centroid of the counters. At release
1.3 a spare stage put them into the routed layout, and their area came from
the headroom between the routed 51.76% and the 52% target (4,128 um2).

From release 2.0 the placement stage puts them at the same points into free
sites of the legal placement and fixes them there, before the clock tree,
which leaves each spare flip-flop a free load on a leaf beside it (Clock
tree above). The spare list (``make spare-flops``) gives each tied
flip-flop a free load of its own on an ungated leaf of its domain, the clock
of its nearest ungated register, within 200 um, so that the two flops of a
cluster never count on the same load, and times those leaves with the
spares joined against the 0.4 ns clock transition. The loads are handed out
nearest pair first. A flop left without one then takes the load of a flop
that can move to another leaf with room (an augmenting path), so the list
finds the largest matching that the leaves' room allows. It fails on a flop
without a load. On the global route of run placed-2.0-1 every flop has its
load at most 152.2 um away (median 48.6 um), on leaves of at most 0.190 ns
of transition with the spares joined (runs/spare-flops-2.0-skua_lane.csv).
Release 1.4's final partition fails it, with 21 of its 22 flops short of a
leaf.

Checks
~~~~~~

The placement stage stops on a constraint that matches nothing, an
unconstrained endpoint or unclocked register, a macro that is not fixed,
lies outside the core, is off the manufacturing grid or overlaps another,
and an unconnected supply pin or power grid. A separate check in OpenROAD
holds the placed layout and the flow's settings to the targets above:
utilization, halos, the SRAM row and its orientation, pin sides, scan
chains (count, length, one clock) and routing layers. It judges the routed
utilization from the placed cell area with 3 to 5% of growth.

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
     - 3,530.40 x 2,396.52 um, 8,460,674 um2, 1.47 times as wide as tall
   * - core
     - 3,510.24 x 2,373.84 um (7,313 sites, 628 rows)
   * - core margin
     - 10.08 um (21 sites) west and east, 11.34 um (three rows) south and
       north
   * - west strip
     - 50.40 um (105 sites)
   * - partitions
     - 3,009.60 x 570.78 um each (6,270 sites)
   * - channels
     - 30.24 um (eight rows), three of them
   * - east column
     - 450.24 um (938 sites)

Widths are whole sites and heights whole rows, so the partitions sit on the
top's rows. The stack is 4 x 570.78 + 3 x 30.24 = 2,373.84 um tall, and the
width is 50.40 + 3,009.60 + 450.24 um plus the margins. The figures are
those of run top-final-4.

The plan's column of 330 um was sized for about 14,000 cells of the top's
own logic. The first synthesis of the top gave 30,088 cells and 513,274 um2
by their LEF sizes, and 599,422 um2 once the scan swap had added 86,100 um2.
Strip and column together offer (50.40 + w) x 2,373.84 um2 to those cells,
and no cell stands in the channels:

* w = 330 um: 903,000 um2, which the swapped cells alone would fill to 66%
* w = 450.24 um: 1,188,440 um2, filled to 53.7% at placement (638,139 um2
  in run top-final-4), with room for the clock tree and repair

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
   * - east, where release 1.1 placed them
     - ``clk_core``, ``clk_link``
     - Metal5, 1.60 x 0.80 um
   * - east
     - every other port
     - Metal3, Metal5

``clk_core`` enters on the east edge, because every partition has its clock
pin in the middle of its east edge and the top's own registers stand in the
east column. A clock from the west edge would need a 3 mm trunk across a
partition, where no buffer can stand.

Up to release 1.1 the two clock pins were placed after the first global
placement, at the mean height of the clock's sinks (``clk_core`` at
1,303.26 um and ``clk_link`` at 220.08 um in run top-final-4), and the
other east pins around them. From release 1.2 every pin is placed from a
list generated from release 1.1's final DEF (flow/skua_ldm/pins.tcl), at
the floorplan, so the re-laid top keeps the released pins. At 0.80 um the
clock pin is twice as wide as the trunk's wires, so the trunk's rule starts
at the pin.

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
points at both ends of each strap, 2 um inside it (x 12.08 and 3,518.32 um,
78 points for ``VDD`` and 80 for ``VSS``), not over the whole length of the
straps. Fed that way, each strap carries its share of the current from the
die edges, and the drop at the middle of the die is what the static limit
of 0.8% judges.

Run top-final-4, static drop at the typical corner with the activity of
the workload test:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - drop on ``VDD``
     - 0.164% (1.97 mV), at the ``clk_core`` root buffer beside the pin
   * - drop on ``VSS``
     - 0.143% (1.72 mV)
   * - power, whole block
     - 115.9 mW
   * - of it in the four partitions
     - 75.2 mW (18.79 mW each, from run lane-final-3)

Placement
~~~~~~~~~

The partitions are read as their abstract and their timing views: the
early views of the partition's clock tree stage, on its placement estimate,
until the partition is finished, and its final views from then on. The final views are written
one corner a session on the sign-off command's extraction of the final
partition, with the sign-off derates kept, so that the checks at the
partition's inputs hold its own clock and data paths as flat timing does.
Each corner also gets a ``.clock`` file with the mean clock arrival at the
partition's registers, midway between early and late, which the top's
clock balance report reads (run lane-final-3: 1.702 ns slow, 1.125 ns
typical and 0.789 ns fast).

The west strip is blocked while global placement spreads the cells and
freed before legalization. Blocked, it keeps the top's logic in the column,
where every net to the partitions' east edges is short. Freed, it takes the
port buffers of the lane and phase inputs, which legalization would
otherwise push into the column, across a partition.

A band of 30 um beside each partition's east edge is held to 40% density by
a partial blockage while the cells are spread, and freed with the strip.
Every partition pin's wire turns north or south there, and the clock trunk
runs along it, so cell pins in that band take the vertical tracks that the
global route needs most.

Chains 32 to 37 hold 870 ``clk_core`` flops each, and chains 38 and 39 hold
357 and 358 ``clk_link`` flops (run top-final-4).

The rows stop four sites (1.92 um) short of each partition's west and east
sides. The partition's abstract blocks Metal1 up to its edge, and rails or
cell pins that reach it are shorts to the router.

Clock tree
~~~~~~~~~~

The tree builder takes each partition's insertion delay from its timing
view and balances the top's own registers against the partitions'
registers. ``clk_link`` has a tree of its own over its 715 registers. Once
the trees are built, each root buffer is moved beside its clock pin
(``clkbuf_0_clk_core`` at 3,508.32 1,303.26 um in run top-final-4), so the
port net is a short stub that the trunk rule covers from the pin on. Every
sink stays behind the root, so the balance is kept. The root of
``clk_core`` drives the trunk to all four partitions' taps, up to 1 mm from
the pin, so the clock stage also makes every root ``sg13g2_buf_16``, the
largest buffer. It must be sized before routing, because a root resized
later has its trunk routed again round finished wires (Hold ECO).

The top's registers include 4,412 behind 124 clock gates (the groups are
listed in the specification, Clocks and resets). The gates are ordinary
sinks of the tree to the builder, which grows a branch under each gate and
balances the gated branches against the free ones and against the
partitions. The kit's only gate with a test enable, ``sg13g2_slgcp_1``,
reaches about 0.6 ns of slew on 29 clock pins at the slow corner, so every
gate drives a single buffer of its own, and the branch below it fans out
to the registers at eight pins a cell at most, two buffer levels under
each of the 124 gates in run top-final-6. The tree is built of buffers
alone. With inverters, the builder put an inverter pair under each gate
and, with the released pins, left the top's registers about 0.2 ns after
the partitions' at the slow corner (run top-final-6 records the trial). The placer puts
each gate beside its registers, since the gate's output net and its
enable net both pull it there. Only the trunks are kept from release 1.1.
Everything below them is rebuilt with the top.

The buffers that drive the partitions' clock pins are moved 80 um east of
the partitions' east edges (x 3,150.08 um), each at the height of its
partition's clock pin. The trunk thus runs north and south clear of the
gcells where the partition pins' wires turn, and reaches each clock pin
straight across on Metal5. Where the tree builder gives two partitions one
driver, as it did on an early view with a late clock, each partition gets a
buffer of that driver's kind of its own, placed in the same way.

* fanout: eight at most for every cell of the tree, the limit of the
  cells' Liberty
* transition: 0.4 ns on clock nets at the slow corner, from the
  constraints
* trunk: every net from the ``clk_core`` port to a partition's clock pin
  (six nets in run top-final-4), routed on Metal4 and Metal5 only at twice
  the minimum width and spacing (non-default rule ``clock_trunk``). The
  rule is given to these nets alone, and the router stage checks that they
  still carry it.
* everything below the trunk, and all of ``clk_link``: Metal2 to Metal5 at
  the default rule

After the tree the flow reads the constraints again, so that port budgets
count from the mean clock arrival, and repairs slew and load with 20% of
each limit in hand, then setup and hold to a margin of 0.10 ns each, with
the slow and fast corners loaded. The limits are repaired once more behind
hold repair, whose delay cells can end up on long wires. ``scan_en`` is
left free during these repairs, so that its own buffer tree and the shift
paths are repaired too. Held at 0 by the functional constraints, the net
was never seen by the repair and reached 1.079 ns of slew at 14 scan
enable pins (run closure-trials).

A hold margin of 0.10 ns is enough because the partitions' views carry the
sign-off derates, so the top's hold into a partition reads as it does in
flat timing. What flat timing still finds short is closed by the hold ECO
below.

The flow's own report (``clock balance``) gives the mean arrival of
``clk_core``, midway between early and late, at the top's own registers
and at the partitions' registers. A partition's registers arrive at its
clock pin plus the mean of its view's ``.clock`` file. The flat timing
check measures the same on the linked netlists of both levels, on the
sign-off extraction, and fails where the two means lie more than 0.20 ns
apart.

.. list-table::
   :header-rows: 1

   * - source, run
     - corner
     - top registers (ns)
     - partition registers (ns)
     - partitions later by (ns)
   * - final stage, top-final-4
     - slow
     - 2.203
     - 2.213
     - 0.010
   * - final stage, top-final-4
     - fast
     - 0.973
     - 1.044
     - 0.071
   * - flat timing, checks-4
     - slow
     - 2.317
     - 2.282
     - -0.036
   * - flat timing, checks-4
     - typical
     - 1.451
     - 1.519
     - 0.068
   * - flat timing, checks-4
     - fast
     - 0.949
     - 1.073
     - 0.124

The two reports agree on the difference within 0.06 ns, and the flat one
stays within its bound of 0.20 ns at every corner.
``clk_link`` arrives at its 715 registers within 0.01 ns of its mean (0.523
ns slow, 0.232 ns fast, sign-off clocks check of run top-final-4).

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5. The partition's abstract carries no
antenna values, so a long top net into or out of a partition could break
the antenna rule in the GDS while the router's check passes. Before global
routing, a diode (``sg13g2_antennanp``) is therefore placed beside each
input pin of a partition and beside each top gate that a partition output
drives. The diodes of the inputs stand 10 um out from the partition's edge,
in five columns 4 um apart: the first gcells beside the edge are half
blocked by the partition and hold the turn of every pin's wire, and spread
out, the diodes' pins take few Metal2 tracks in any one gcell. The
partitions' clock pins get no diode. Their tap buffer drives them straight
on Metal5, so its own diffusion guards the wire, and a diode midway would
make the trunk jog. Run top-final-4 placed 1,643 partition diodes, and the
antenna repair added 274, 1,917 in all.

For the global route Metal2 and Metal4, which run north and south, keep 95%
of their capacity, and Metal3 and Metal5 keep 90%. The vertical layers
carry the runs beside the partitions' east edges, where the global route
lacked one track in one gcell with the core at 52% (run closure-trials),
and the detailed router has closed every run without a marker. The gaps
between the rows and the partitions' sides hold no cell pins, so Metal2
keeps all its tracks there: the wires that run along a partition's side
past a channel have no other room.

The design is routed once and repaired on the global routes, with
``scan_en`` free as at the clock tree. It is then routed again in full, by
congestion alone. Kept straight by their slack, the critical nets left one
gcell edge beside the partitions over by one track, and every path has
been repaired on the first route already. Routes that go round the
congestion are longer than the repair saw, so slew and load are repaired
once more and the changed nets routed incrementally. Each route must end
without overflow, or the flow stops. Antennas are then repaired with
diodes only and 30% margin on the ratio, because a metal bridge on a trunk
net would be drawn at the default width. The detailed router bridges what
is left (57 nets in run top-final-4), and the rows are filled with plain
fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``).

A trunk net that the router takes round its neighbours climbs through many
vias, which add resistance where the tree can least afford it. Both
stages that route the top in detail, the detailed route and the hold ECO,
therefore count the vias of every trunk net and stop on a net with more
than eight vias for each of its pins.

Run top-final-4, usage of the first global route and detailed wire before
the hold ECO:

.. list-table::
   :header-rows: 1

   * - layer
     - global route usage
     - detailed wire (um)
   * - Metal2
     - 24.5%
     - 695,000
   * - Metal3
     - 17.6%
     - 776,000
   * - Metal4
     - 38.9%
     - 1,118,000
   * - Metal5
     - 15.0%
     - 259,000

Hold ECO
~~~~~~~~

The top's own repairs time the partitions through their views, and the
references of the port budgets differ a little between that analysis and
flat timing (Clock tree). Before the final stage, the routed top is
therefore extracted by the sign-off command and timed flat, with the
partition's netlist and its sign-off extraction linked into each instance,
in both modes at all three corners, one session each. Every endpoint of
the top's own logic under 0.05 ns of hold gets delay cells
(``sg13g2_dlygate4sd1_1``) in front of it, after the driver of an output
port's net or before a register's pin. The number of cells covers the
endpoint's shortfall at 0.09 ns a cell at the fast corner. It is cut where
the endpoint's setup slack at the slow corner, at 0.30 ns a cell, would
fall under the setup margin of 0.10 ns. The cells are legalized and the
changed nets routed again.

Run top-final-4:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - endpoints under 0.05 ns
     - 105: 102 at the fast corner in ``func`` and 105 in ``shift``, about
       half as many at the typical corner, none at the slow one
   * - which
     - the stream outputs (``fb_word0`` to ``fb_word3``, ``fb_valid``),
       ``scan_out[36]``, and the removal checks of the two flops of
       ``u_reset_control.u_link_reset_sync`` in ``shift``
   * - worst flat hold before the ECO
     - -0.102 ns (``fb_word3[9]``, fast corner)
   * - delay cells added
     - 166, none cut by setup slack
   * - router markers after the ECO
     - 0
   * - worst flat hold after the ECO, aged and fresh
     - +0.042 ns and +0.061 ns (run checks-4)

One cell took ``fb_word0[7]`` from -0.037 ns to +0.042 ns, 0.079 ns where
the ECO counts 0.09 ns, so flat hold ends 8 ps under the ECO's target. It is
met at every corner in both modes.

Until the clock stage sized the root, the hold ECO replaced a
``clk_core`` root that the tree builder had sized below ``sg13g2_buf_16``
(run top-final-6: ``sg13g2_buf_8``, 0.441 ns of slew at the farthest tap
at the slow corner, against the limit of 0.4 ns) and routed its nets
again. On the first layout
of release 4.0 that route went round the column's finished Metal4 wires:

.. list-table::
   :header-rows: 1

   * - ``clknet_0_clk_core``
     - routed, before the ECO
     - after the ECO
     - release 3.0, final
   * - vias
     - 29
     - 292
     - 26
   * - resistance
     -
     - 6.35 kOhm
     - 0.97 kOhm

At the final stage of run top-layout-4.0-1 the partitions' registers then
arrived 0.235 ns later than the top's at the slow corner, against the bound
of 0.20 ns, and hold into the partitions fell to -0.206 ns (``adc_lg3[6]``
into ``u_lane3``, fast corner). Since the clock stage now sizes the root
(Clock tree), the trunk is routed with the rest of the design and the ECO
no longer routes it again. The next layout, on commit 03b93a9, routed with
no marker and clean trunk vias, and at its final stage the partitions were
later by 0.087 ns (slow) and 0.075 ns (fast).

Spare cells
~~~~~~~~~~~

From release 1.3 the top holds 68 spare clusters of 23 cells (1,564 cells,
23,565 um2, Skua-LDM plan, Spare cells and metal-only changes), placed after
the hold ECO and ahead of the fill: a grid of three columns over the east
column and 16 rows over the core's height, four in the west strip, four
25 um round the centroid of the configuration decoder and top registers,
four round that of the drain engine and framer, and two 12 um east of each
partition's east edge, 120 um above and below its middle, beside the
partition's boundary registers. The column's grid is 150 um by 148 um, so a
``buf_8`` stands within 150 um of any point of the column.

From release 2.0 the placement stage puts the clusters at the same points
into free sites of the legal placement and fixes them, before the clock
tree. The tree stage lends each spare flip-flop to the clock of its nearest
ungated register within 200 um, ``clk_core`` or ``clk_link``, and ties it
again after the tree, as in the partition. The eight flops of the four
clusters in the west strip (``c48`` to ``c51``) have no register of either
clock within 200 um, since the strip holds only port buffers and the phase
word's delay cells. They have no domain, stay tied through the tree and are
owed no leaf: a change there could clock no bit without a new branch across
a partition. On the global route of run placed-2.0-1 the other 128 flops
have a free load of their own, 120 on ``clk_core`` leaves and 8 on
``clk_link`` leaves, at most 94.3 um away (median 22.7 um), with leaf
transitions of at most 0.197 ns with the spares joined
(runs/spare-flops-2.0-skua_ldm.csv). Release 1.4's patched top fails the
same list, with 115 of its 136 flops short of a leaf.

On release 3.0's top the nearest-first order alone left
``spare_c47_sdfrbpq_1_1`` and ``spare_c58_sdfrbpq_1_1`` without a free load,
and on a layout of the new top ``spare_c25`` and ``spare_c36``. With the
matching every flop of a domain has one, 127 of 127 on release 3.0's top
and 128 of 128 on the new one, two of them by moving another flop's load.
With the reach cut to 80 um the list still fails, with 105 loads given.
