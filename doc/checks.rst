Skua-LDM own sign-off checks
============================

Skua-LDM is signed off by the sign-off command on each level, the partition
``skua_lane`` first and then the top ``skua_ldm``. A few things that the
design needs are not measured there: the slew on the clock trees against our
own limit, the layers of the clock trunks, the wide-line spacing of the
top's TopMetal2 grid, the floorplan figures of the top, slack without aging,
timing across the hierarchy, the partition's timing views against its
own flat timing, the scan chains, the top's outputs straight
after reset, current density, and the timing effect of the fill. We measure them with the scripts in ``scripts/checks/``, one for
each check, and ``make checks`` runs them all. ``make signoff`` rebuilds
both levels to GDS, runs the sign-off command on the partition and then on
the top, and runs ``make checks`` after them; it fails if any step fails.
The tool behind each step is listed in the tools note.

By default every check reads the final layouts (``build/NAME/final/``) and
the netlist and parasitics that the sign-off run of each level wrote
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``).
Timing checks run once for each level, mode (``func``, ``shift``) and corner
(``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``), each in a
session of its own, with the partition's view of the same corner at the
top. Reports and logs go to ``build/checks/``.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - limit
     - limit from
   * - ``check-clock-slew``
     - ``clock_slew.tcl``
     - slew at every pin that carries a clock: tree buffers and inverters,
       clock gates, muxes, register, SRAM and partition clock pins
     - 0.4 ns
     - constraints note, Design rules
   * - ``check-clock-trunks``
     - ``clock_trunks.tcl``
     - layer and width of every routed wire of the clock trunks
     - Metal4 or above, at least twice the layer's minimum width
     - this note, Clock trunks
   * - ``check-tm2-spacing``
     - ``tm2_spacing.py``
     - spacing of TopMetal2 shapes in the merged GDS of the top
     - 5 um where either line is wider than 5 um over a parallel run of
       more than 50 um
     - the kit's rule TM2.bR
   * - ``check-floorplan-figures``
     - ``floorplan_figures.tcl``
     - die size and aspect ratio, channels between the partitions,
       utilization of the routed partition
     - channels at most 80 um, aspect 1.5 +- 0.1, utilization at most 55%
     - floorplan note, Partition and Top
   * - ``check-slack-table``
     - ``slack_table.tcl``
     - setup and hold WNS and TNS, fresh and aged, of each level
     - no negative slack
     - constraints note, Derates
   * - ``check-flat-timing``
     - ``flat_timing.tcl``
     - setup and hold of the top with the four partition netlists linked in
     - no negative slack
     - constraints note, Derates
   * - ``check-views``
     - ``view_check.tcl``, ``view_check.py``
     - setup and hold at every input and clock to output at every output of
       each timing view of the partition, against flat timing of the
       partition at the same corner
     - no value optimistic by more than 0.020 ns
     - this note, Partition views
   * - ``check-scan``
     - ``scan_chains.py``
     - every scan chain of each level shifted through in simulation
     - every bit out intact, after exactly the chain's length
     - interface note, Scan chains
   * - ``check-reset-x``
     - ``reset_x_tb.sv``
     - ``link_ro_valid``, ``link_cfg_ready`` and ``fb_valid`` of the RTL top
       from an unknown state
     - never X from four link cycles into reset onwards
     - interface note, Resets
   * - ``check-current-density``
     - ``current_density_load.tcl``, ``current_density_grid.tcl``,
       ``current_density.py``
     - average current of every supply wire and via array, every clock
       net segment and the 200 most active signal nets of each level, at
       the slow corner, with the grids at the larger of the timing
       engine's and the sign-off run's power
     - the DC average current limit of each layer and cut
     - the kit's technology LEF
   * - ``check-fill-timing``
     - ``fill_rc/`` (``fill_boxes.py``, ``extract.tcl``, ``spef_fill.py``,
       ``clock_arrival.tcl``, ``summary.py``)
     - flat timing and clock arrivals with the metal fill's capacitance
       added, against the same without it
     - no negative slack with the fill
     - constraints note, Derates
   * - ``check-xfifo-reset``, ``check-link-reset``
     - ``xfifo_reset.tcl``
     - setup and hold, fresh and aged, of every path from the link reset's
       synchronizer in ``clk_core`` and in ``clk_link`` through the reset
       pins that it clears, with the clear arcs enabled
     - no negative slack, and in the other clock no endpoint but a
       synchronizer's first stage
     - this note, Crossing reset

The Tcl checks share ``views.tcl``, which reads the kit's views for a
corner, the parasitics and the mode's SDC. Every script fails with a line
that starts with ``FAIL`` and names the check. It also fails, and never passes, when an input, a report section or
the tool is missing, when a line cannot be parsed, or when the run crashes
or times out (one hour a session). Only a ``pass`` line with exit status 0
passes.

Clock slew
~~~~~~~~~~

A pin is on a clock tree when the timer propagates a clock to it as a clock,
so the list follows the tree through gates and muxes without naming cells.
The report lists every pin over the limit and the worst pin of each mode
and corner. At the top the partitions' clock pins are included, and the
trees inside them are measured in the partition's own run.

Clock trunks
~~~~~~~~~~~~

We keep the clock trunks on Metal4 and Metal5 at double width or more,
because their wires are long and a thin low layer would add resistance and
spread to every branch below them. At the top the trunk is every net from
``clk_core`` to the four partitions' clock pins. In the partition it is every net of the tree that drives a
buffer or inverter of the tree, that is, everything above the last buffer
level. Vias are not counted. Wires below Metal4 or under the width are
allowed only within 2 um of a pin of their own net, which is where the
router reaches the cell pins on Metal1. The report lists every trunk net with
the length it has on each layer at each width.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The drawn and fill shapes of TopMetal2 (134/0 and 134/22) are merged. The
parts wider than 5 um are found by shrinking the shapes by 2.5 um and
growing them back, so a line of exactly 5 um is not wide. Facing edges
closer than 5 um over more than 50 um of projection are reported when
either edge belongs to a wide part. The grid of the top uses 4 um lines,
so the rule does not bind there, and the check holds the layout to that.

Floorplan figures
~~~~~~~~~~~~~~~~~

The partitions are found by their master and must be stacked. The
partition's utilization counts standard cells without fill and decap, plus
the SRAMs, over the core (the extent of its rows), with areas from the
LEF. It is measured on the routed partition's DEF and reported for each
copy. The floorplan note sizes the core for 52%; the check fails above 55%.

Slack table
~~~~~~~~~~~

Aged slack is timed with the sign-off SDC as committed: cells late 1.11 and
early 0.95, nets 1.05 and 0.95. The capture clock for hold is then at least
5% late. Fresh slack sets all four derates to the variation alone, 1.05 late
and 0.95 early on cells and nets, which leaves the 6% of aging out and still
keeps the capture clock 5% late. Both columns keep the SDC's clock
uncertainty. The cells are read from the Liberty of the flow scripts' IHP
platform (``$FLOW_HOME``), which the sign-off command times with, and not
from the kit's later revision, which our layout flow reads and which times
both setup and hold tighter. Recovery, removal and clock gating checks
count in both columns, as they do in sign-off.

The aged columns then equal the sign-off run's slack within 3 ps, except
on output ports timed against a reference register. There the timing
engine takes the register's early clock arrival for setup and its late one
for hold, with credit for the shared part of the tree, while the sign-off
timer takes the late arrival for setup and the early one for hold. The
partition's setup in func mode reads up to 0.142 ns lower for that reason
(run slack-table-1), and 0.145 ns lower at the slow corner, aged, at
release 2.0 (+0.200 against +0.345 ns, run release-2.0).

The top's sessions also give the worst hold from the phase inputs and from
the ADC inputs, which enter the partitions' registers. Their margin rests
on the balance of the two levels' trees, which the top's hold repair and
hold ECO cannot change, so the phase inputs carry a delay cell each and the
check fails where their hold falls under 0.05 ns, fresh or aged, at any
corner. ``build/checks/slack_table_ports.csv`` gathers these rows.

Every loaded net must have parasitics: a driver without them fails the
check, except the constant outputs of tie cells. ``make check-slack-table``
writes ``build/checks/slack_table.csv``, one row for each level, mode and
corner, and the table of a run is kept in ``runs/`` with the commit it came
from.

Flat timing
~~~~~~~~~~~

The top's netlist and the partition's netlist are linked hierarchically,
the top's parasitics are read for the top and the partition's with ``-path``
for each of ``u_lane0`` to ``u_lane3``, and the top's SDC is read for each
mode. Unlike the top's own run, which times the partitions by their views,
paths that cross the partition edge are timed through the partition's cells
and wires, and the mean clock arrival behind the port budgets is taken over
the registers of both levels.

Each session times the sign-off SDC's derates (aged) and then variation
alone, 1.05 late and 0.95 early on cells and nets (fresh), and fails on a
negative setup or hold slack in either. It also reports the mean
``clk_core`` arrival, midway between early and late, at the top's own
registers and at the partitions' registers, and fails where the two lie
more than 0.20 ns apart, so that the top's own analysis and the flat one
count the port budgets from nearly the same reference. The top's mean is
also given apart for the registers behind a clock gate and the free ones.

Partition views
~~~~~~~~~~~~~~~

The top times each partition copy by its timing view of the same corner
(``build/skua_lane/final/skua_lane_slow.lib``, ``_typ`` and ``_fast``).
``make check-views`` times each view against the partition's sign-off
netlist on the sign-off extraction of that corner, in one session for each
corner and side. The view side wraps the view in a module with the
netlist's ports. Both sides read the func SDC as the views were written,
without the driving cells and with the derates and propagated clocks.

Every port but ``clk_core`` then gets a delay of 0 on the clock, and the
clock uncertainty is 0, so that the slack at a port gives the view's value:

* setup and hold at each input, which at ``rst_core_n`` are recovery and
  removal
* the latest and the earliest clock to output at each output
* the delay of each arc from an input straight to an output, of which
  there are none today

Inputs are timed with the outputs unconstrained and outputs with the inputs
unconstrained, so that an arc straight through does not mix into either.
Exceptions that a Liberty cell cannot hold are left out of both sides and
listed in the report. Today that is the ``set_max_delay
-ignore_clock_latency`` from ``lane_id``. The view's setup arc there counts
the clock latency as credit, and reads up to 1.515 ns less than flat
timing with the exception kept (run views-1). ``lane_id`` is tied off in
the top, so no path reaches it.

A difference is optimistic where the view makes the top look better than
flat timing: a smaller setup or hold, a later earliest or an earlier
latest output, a shorter longest or a longer shortest arc through. A value
optimistic by more than 0.020 ns fails, the tolerance of the hand-off
model check. Pessimistic differences are listed. The check also fails:

* on a port of the netlist that the view lacks, or a pin of the view that
  the netlist lacks (supply pins aside)
* on a value that one side times and the other does not
* on a view whose library name, nominal voltage or nominal temperature is
  not that of its corner
* on a view whose clock to output lies nearer another corner's flat timing
  than its own at any port where it misses its own by more than the
  tolerance, which is how a view written with several corners loaded shows
* when a session fails or a table is missing, cut short or unreadable

The report ``build/checks/views/view_check.rpt`` gives the worst
optimistic and pessimistic difference of each corner by kind and by port
group, and the mean of each kind over the ports, flat at every corner and
in the view.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``CHECK_PARTITION_LIB``
     - ``build/skua_lane/final/skua_lane_%.lib``
     - the views, ``%`` standing for the corner's role
   * - ``CHECK_VIEW_LIBRARY``
     - ``skua_lane_%``
     - the library name that each view must hold
   * - ``CHECK_LANE_SDC``
     - ``constraints/skua_lane_func.sdc``
     - the constraints of both sides

Current density
~~~~~~~~~~~~~~~

The timing engine gives each instance's power at ``slow_1p08V_125C`` from
the sign-off run's workload activity, and the current that each clock net
and each of the 200 most active signal nets carries: the capacitance
downstream of a wire or via, wires and pins, times 1.08 V, times the net's
clock rate (115 MHz for ``clk_core``, 80 MHz for ``clk_link``, gated or
not) or half its toggle rate. The supply grids are solved in OpenROAD at
1.08 V, net by net: the top from the ring points of its sign-off
configuration, and each partition copy from the TopVia2 arrays that the
top lands on it, with the partition's own power. The script then finds the
drawn shape or via array under every segment and divides its current by the
width or the number of cuts.

The timing engine's power reads lower than the power check of the sign-off
run with the same activity, so the grids take the larger of the two for each
level. The sign-off figure is the ``power_mw`` of the level's
``report.json``, at ``typ_1p20V_25C``. The sign-off run counts each
partition copy in the top at the partition's own figure, so the top's own
cells and SRAMs take the top's figure less that of the copies. Where the
sign-off figure is the larger, every instance of the level is scaled by one
factor, which keeps the engine's spread of the power over the cells, and
each partition copy in the top draws the partition's scaled power. Applied
at 1.08 V, the typical figure gives 11% more current than at its own
1.2 V. The check names the figure used and the factor of each level in its
output. It fails when a sign-off report is missing or cannot be read, when
its power check did not pass, when the two levels' figures come from
different tests, modes or corners, and when the top's run lists another
partition report among its inputs. The clock and signal currents do not
depend on the power.

The limits are the technology LEF's ``DCCURRENTDENSITY AVERAGE`` values,
used as given. The SG13G2 Process Specification, section 2.15 (Maximum
Current Densities), gives the same values for 11 years at 105 C, estimated
in its Attachment A (Measurement Conditions) for less than 0.01% failures,
and gives no derating to another life or temperature. A pass therefore
does not by itself show the block's 20 years at 125 C. Black's equation
with a current exponent of 2 and an activation energy of 0.8 eV, which are
our own assumptions and not the kit's, allows about 40% of the listed
values for 20 years at 125 C. The integration note compares the worst use
with that figure.

Only DC averages are judged. RMS and peak limits of the signal and clock
nets are not checked, and the shift mode is not analysed.

Fill timing
~~~~~~~~~~~

The sign-off extraction reads the database, which holds no fill. This check
extracts each level with the layout tool and the kit's extraction rules
twice, without fill and with the level's own metal fill (from its filled
GDS) added as shapes of a grounded net, and adds each net's difference in
total capacitance to the sign-off SPEF of every corner, spread over the
net's nodes in proportion to their ground capacitance. Grounded fill is an
upper bound, since floating fill couples in series. The partition's nets
take the partition's difference, and the top's nets the top's. The top is
then timed flat, as in the flat timing check, on both sets of files, and
the clock arrivals at the registers of both levels are reported. The check
fails on a negative slack with the fill, on the levels' mean ``clk_core``
arrivals more than 0.20 ns apart with it, and on a level without fill. Its
figures are estimates.

Scan chains
~~~~~~~~~~~

``scan_chains.py`` reads the level's netlist (the top's with the
partition's), follows each ``scan_in`` bit through buffers and inverters to
the scan input of a flop and on from its output, and ends at ``scan_out``.
A chain that forks, loops, stops or leaves on another ``scan_out`` bit
fails here. It then writes a testbench that holds ``scan_en``,
``scan_mode`` and both resets high, runs both clocks at 40 ns, and drives a
different pseudo-random pattern into every chain for twice the longest
chain plus eight cycles. After clock edge k each chain must show the bit it
took in cycle k - L (L its length), inverted when the chain has an odd
number of inverters. The netlist runs from X, zero-delay, with the kit's
cell and SRAM models.

Reset from X
~~~~~~~~~~~~

The RTL top runs four-state from an unknown state, with both resets low
for ten link cycles and then released, and 600 core cycles after. The three
control outputs are sampled on every edge of either clock from four link
cycles into reset onwards.

Crossing reset
~~~~~~~~~~~~~~

A link reset enters each clock only as data, through a synchronizer of its
own: ``u_core_xfifo_sync`` clears the core sides of the crossings just after
a ``clk_core`` edge, and ``u_link_reset_sync`` clears the link domain and the
link sides just after a ``clk_link`` edge. Every register that samples a
cleared register must then see the whole clear at the next edge of its
clock. ``check-xfifo-reset`` times the core launch and ``check-link-reset``
the link launch, in func at the three corners, aged and fresh as in the
slack table.

The reset pins of a launch are found from their recovery checks with the
timer's clear arcs off. A flop that they clear passes the clear on from its
output, so the search is repeated from each new flop until no pin is added.
In the link domain ``link_xfifo_released`` is such a flop, and it clears the
link sides of the three FIFOs. The clear arcs are then enabled and every
path from the launch through those pins is timed. ``rst_core_n`` is held
high, as in a link reset alone. Otherwise the acknowledge's clear would
reach the core reset request, which only matters while ``rst_core_n`` is
low and a core reset clears the core domain at once.

The endpoints are sorted as follows:

* reset pins, and registers that the same launch clears, are left out,
  because they hold their reset value at the next edge
* clock gates whose registers all lie under the reset are left out
* registers and output ports of the launch's clock are timed at the next
  edge. Among them are the FIFO words, which no link reset clears, and at
  the link side ``link_ro_valid``, ``link_ro_data`` and ``link_cfg_ready``,
  which close at that edge.
* a register behind a clock gate that the clear closes takes no clock at
  the next edge, so its setup is taken at the edge after it. The gate's
  enable is still timed at the next edge.
* in the other clock, the data input of a synchronizer's first stage
  (``first_stage`` of a ``sync_2ff``) is listed and not timed. Any other
  endpoint there fails the check, because no register may load across the
  clocks from a register while it clears.

A gate counts as closed when its enable and its test enable are both low
with every cleared flop at its reset value and the core reset released,
as in a link reset alone. The write pointers then hold at 0, so every FIFO
word but the first is closed, and in the command FIFO the first as well,
since the decoder offers no word in reset.

The check also fails on a launch flop that has a clear of its own with
``rst_core_n`` high, since its output would then not change only at its
clock edge, on fewer than 100 reset pins found, and on a corner without a
path through them. ``make check-xfifo-reset`` and ``make check-link-reset``
write ``build/checks/xfifo_reset.csv`` and ``link_reset.csv``, one row for
each corner and side with the number of endpoints and the fresh and aged
slack. ``check-xfifo-reset-bad`` runs the core launch with ``clk_core`` at
2.5 ns and ``check-link-reset-bad`` the link launch with ``clk_link`` at
6.0 ns, and each passes only if every corner fails on negative slack.

Survivors in lockstep
~~~~~~~~~~~~~~~~~~~~~

The top's mutant check leaves five survivors that no legal input shows at
a port (verification note, Survivors of the gated top), and the sign-off
command no longer finishes its proof of one of them.
``make check-survivors`` stands in for that proof. It runs each survivor
beside the unmutated top and passes only if no port ever differs. It reads
the RTL alone and is not part of ``make checks``.

``tests/survivors/mutate.py`` writes each mutant into a copy of the RTL in
``build/checks/survivors/``. Every module on the path from the top to the
change is copied under a new name, so only the named instance changes,
and each edit must match exactly once in the committed RTL. A lost reset
is written as a register without reset that loads at every clock edge,
also during reset, which is how the mutant check makes it.

The testbench ``tests/survivors/survivors_tb.sv`` drives both tops with the
same inputs:

* random ADC codes and phases in every core cycle, mostly inside the window
* ``link_ro_ready`` high in 85% of link cycles
* configuration packets in random order: drains from random first bins,
  clears, arming, status and pedestal writes, counter and register reads
* core, link and combined resets of 100 to 399 ns, one every 2 to 14 us

Every port is compared just before each falling edge and 1 ns after each
rising edge of both clocks. The run is four-state, so an X on one side
only also counts as a difference. Each mutant and seed runs in a simulator
session of its own, two at a time, and the defaults of 40 seeds of 500 us
take about 7 minutes. A session that ends with an error, or without its
summary line, fails the check. The report ``report.txt`` gives each
mutant's completed seeds, core cycles, reset pulses, readout words and
result.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``SURVIVORS_MUTANTS``
     - ``0 7 9 16 31``
     - mutants to run. The generator also knows mutant 20, which the
       top's bench catches.
   * - ``SURVIVORS_SEEDS``
     - 1 to 40
     - seeds, which also set the phase of the link clock
   * - ``SURVIVORS_LENGTH_US``
     - 500
     - length of a run
   * - ``SURVIVORS_SHORT_RESETS``
     - 0
     - 1 makes every reset pulse 3 to 62 ns long, under the interface's
       100 ns minimum

Random start values are not run, because the readout port's data register
has no reset and the two tops would then differ at ``link_ro_data`` while
``link_ro_valid`` is low.

Running on other data
---------------------

The ``CHECK_*`` variables of the Makefile point the checks at other data,
for example a placed layout. A ``%`` in a parasitics path stands for the
corner name and in a view path for the role (``slow``, ``typ``, ``fast``).
``CHECK_LANE_SPEF=placement`` (and likewise for the top) estimates the
wires from placement, and ``CHECK_CLOCK_TREE=none`` times a layout that has
no clock tree with ideal clocks. Results on such data are marked so in
their logs.

Failing inputs
--------------

Each check was shown once to fail on a bad input (run checks-1, run
release-1.1 for the two checks added with it, run current-density-2 for
the sign-off power, run survivors-1 for the survivors in lockstep, run
views-1 for the partition views, and the sign-off data of release 4.0's
top and of run release-3.0 for the crossing reset):

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - clock slew
     - the placed partition, with no clock tree
     - FAIL, 4,173 pins over, worst 57.7 ns at an SRAM clock pin
   * - clock trunks
     - the placed top, whose clock net has no wires
     - FAIL, ``clk_core`` unrouted
   * - TopMetal2 spacing
     - a drawn layout with two faults and three legal pairs
     - FAIL, exactly the two faults
   * - floorplan figures
     - the top with ``u_lane2`` moved 60 um south
     - FAIL, channels of -29.76 and 90.24 um
   * - slack table
     - the partition timed with the top's parasitics
     - FAIL, 4,602 loaded drivers without parasitics
   * - slack table, phase inputs
     - the release 1.1 layout, whose phase inputs have no delay cell
     - FAIL at the fast corner in both modes, phase hold +0.027 ns fresh
       and +0.018 ns aged
   * - flat timing
     - the top's parasitics given as the partition's
     - FAIL, ``read_spef -path u_lane0`` refused
   * - partition views
     - a fast view written by OpenROAD with the three corners loaded
     - FAIL, 528 values optimistic, clock to output up to 1.436 ns late and
       hold up to 0.099 ns short, all 206 outputs nearer the slow corner,
       the view's head at 1.08 V and 125 C
   * - partition views
     - the fast view cut short, and the fast view without ``upd_valid``
     - FAIL, the view does not read, and ``upd_valid`` is not in the view
   * - scan chains
     - the routed partition with one flop's scan enable tied low
     - FAIL, chain 3 with 358 of 504 bits wrong
   * - reset from X
     - the RTL with the reset value of ``fb_valid`` removed
     - FAIL, 20 samples with ``fb_valid`` unknown
   * - current density
     - every limit scaled to a tenth (``CURRENT_DENSITY_LIMIT_SCALE=0.1``,
       read only for this test)
     - FAIL, 12 pieces over the limit, worst 144.6%
   * - current density
     - a missing activity file, a Metal1 rail deleted from the shape list,
       one clock via at 1,000 times its current, a non-numeric activity
       line
     - FAIL each, with its own message
   * - current density
     - the top's sign-off report missing (``CHECK_TOP_REPORT`` set to a
       file that does not exist), a partition report cut short, a top
       report without its power figure, the top's report given as the
       partition's
     - FAIL each, with its own message
   * - fill timing
     - a partition GDS whose top cell holds no fill
     - FAIL, no metal fill in the top cell ``skua_lane``
   * - crossing reset, core
     - ``clk_core`` at 2.5 ns (``check-xfifo-reset-bad``)
     - FAIL at every corner, worst -5.340 ns aged at the slow corner
   * - crossing reset, core
     - release 3.0's top, whose drain and response words lie under the
       core sides' reset
     - FAIL at every corner, 137 ``clk_link`` registers of the framer and
       of the drain FIFO's read side load from words while they clear
   * - crossing reset, link
     - ``clk_link`` at 6.0 ns (``check-link-reset-bad``)
     - FAIL at every corner, worst -5.203 ns aged at the slow corner
   * - crossing reset, link
     - release 3.0's top, whose ``u_link_reset_sync`` is cleared from
       ``rst_link_n``
     - FAIL at every corner, the launch flop cleared through its reset pin
   * - survivors in lockstep
     - mutant 0 with reset pulses of 3 to 62 ns
       (``SURVIVORS_SHORT_RESETS=1``), and mutant 20 with legal resets
     - FAIL, mutant 0 different at ``link_ro_data`` and ``link_ro_valid``
       in 5 of 40 seeds, and 11 more ended on the decoder's assertion in
       both tops. Mutant 20 different at ``fb_valid`` in 8 of 8 seeds.
   * - survivors in lockstep
     - the kit's cell models missing, and mutant 31's edits run on a copy
       of the RTL with one of their lines changed
     - FAIL each, with its own message

Trunk wires and spare flip-flops
--------------------------------

From release 1.3 on, spare cells are inserted into the routed database of
each level and their tie nets are routed with every other net held. Two
own checks and a picture show that this left the clock trunks as they were
and where the spare flip-flops can take a clock. Neither check is part of
``make checks``; both are run by their own targets in ``mk/trunks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - fails on
   * - ``check-trunk-wires``
     - ``trunk_wires.py``
     - ``TRUNK_LANE_DEF``, ``TRUNK_TOP_DEF`` (the final layouts by
       default) and ``runs/trunks-TRUNK_RELEASE-LEVEL.txt``
     - any line of a trunk net on one side only
   * - ``spare-flops``
     - ``spare_flops.tcl``
     - ``LEVEL``, ``SPARE_DEF``, and ``SPARE_SPEF`` if set; writes ``OUT``
     - a spare flip-flop below a clock gate, on a leaf of more than 8
       sinks or over 0.4 ns, with its clock open or driven by logic, of a
       kind the level's registers do not use, or tied with no leaf to offer
   * - ``picture-spares``
     - ``spare_image.py``
     - ``LEVEL``, ``SPARE_DEF``; writes ``SPARE_PICTURE``
     - a layout without spare cells

Trunk wires
~~~~~~~~~~~

The trunk nets are chosen as the clock trunk check chooses them: at the top
the 6 nets from ``clk_core`` to the four partitions' clock pins, in the
partition the 261 tree nets that drive a buffer or inverter of the tree.
At release 1.2 these are exactly the nets with the ``clock_trunk`` rule.
The script reads the DEF text and the LEFs, and writes every trunk net as
sorted lines: its pins and options, each wire segment with layer, width,
rule and both ends (every ``*`` resolved, the lower end first), each via
with its place, and each patch in absolute coordinates. A segment moved by
one track, a lost via or a lost rule therefore shows as a line on one side
only, and the report names the net and its first differing lines. A trunk
net that turns up in the special nets is listed too.

``make trunk-wires-reference`` writes the references from the layouts
given, and the first line of each holds the command that wrote it. The
committed references are those of release 1.2. At release 1.4 the check is
run with ``TRUNK_RELEASE=1.3`` against references written from 1.3.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is an instance named ``spare_*`` whose cell has a ``CLK``
pin and no ``GCLK`` pin. Its clock pin is followed up through buffers,
inverters and clock gates to a port, which names its domain, or to a tie
cell. A leaf of ``clk_core`` is a tree net whose every load is a
flip-flop's clock pin, and it is offered to a spare when no clock gate lies
above it, it has fewer than 8 sinks and its worst sink transition is under
0.4 ns. Nets with a non-default rule are never offered. Transitions come
from a placement estimate at the slow corner unless ``SPARE_SPEF`` names an
extraction, so new spare wiring is estimated too.

Where no ungated leaf has room, as at the top, where each of the 149
ungated leaves drives 8 registers, a tied spare is offered instead the
nearest net that drives ungated leaf buffers and has room for one more
load. The ECO method hangs a spare ``buf_8`` there as a new leaf, and the
``nearest_leaf`` column then reads ``new leaf on`` that net.
``make check-spare-flops`` writes the list of both levels from the sign-off
extraction; ``runs/spare-flops-1.3-*.csv`` are the lists of release 1.3, and
the patched top's list shows its four used flip-flops on the new leaf.

.. list-table:: Columns of the spare list
   :header-rows: 1

   * - column
     - content
   * - ``name``, ``master``, ``x_um``, ``y_um``, ``orient``
     - the instance and its place
   * - ``clock_net``, ``clock``
     - net on ``CLK``, and ``leaf``, ``tied``, ``open`` or ``logic``
   * - ``domain``, ``gated``, ``clock_path``
     - root port, whether a clock gate lies on the path, and every net and
       cell from the pin up to the port (or the tie)
   * - ``leaf_fanout``, ``worst_transition_ns``
     - sinks of its leaf, spare included, and the worst transition at them
   * - ``nearest_leaf``, ``distance_um``, ``nearest_fanout``,
       ``nearest_transition_ns``, ``nearest_path``
     - for a flop that is not on a good leaf, the offered leaf with the
       pin nearest to its clock pin (Manhattan distance), and that leaf's
       path
   * - ``verdict``
     - ``ok`` or its faults

``make picture-spares`` draws the level's cells in grey, blocks in blue and
spare cells in red, with a frame around each cluster named by its cluster
(``c07`` for ``spare_c07_*``). It uses KLayout, because OpenROAD's
``save_image`` without its GUI leaves out highlights, rulers and labels.

Both checks fail when a file is missing, a line cannot be read, no trunk
net is found or the layout holds no spare flip-flop.
``make check-trunk-wires-bad`` passes only when the comparison fails on a
copy of the top with a trunk segment moved by one track, with a trunk via
left out, with a trunk point that is not a number, on a partition whose
clock port was taken off its net, and on a layout that does not exist.
``make spare-flops-test`` removes the spares of ``SPARE_TEST_SOURCE`` and
adds its own, then passes only when a flop on an ungated leaf and a tied
flop pass, a flop below a clock gate and one on a leaf of 9 sinks fail, the
layout without spares fails, and the picture refuses it (run
trunk-checks-1).

Base layers
-----------

Release 1.3 adds spare cells to both levels without moving a cell of
release 1.2, and release 1.4 changes only metal layers. Two own checks hold
the base layers to that, each with its targets in ``mk/base.mk``.
``make checks`` runs ``check-base-digest``, and the ECO stage of release
1.4 runs it before it starts. ``check-base-layers`` is run on its own.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - fails on
   * - ``base-digest``
     - ``base_digest.py``
     - ``LEVEL`` (``skua_lane`` or ``skua_ldm``), that level's final DEF
       and filled GDS; writes ``DIGEST``
     - an input it cannot use
   * - ``check-base-digest``
     - ``base_digest.py``
     - both levels' final DEF and filled GDS, and
       ``eco/base-1.3-skua_lane.digest`` and
       ``eco/base-1.3-skua_ldm.digest``
     - a component or base layer that differs from the committed digest
   * - ``check-base-layers``
     - ``base_compare.py``
     - two filled GDS files, ``BASE_A`` and ``BASE_B``
     - any area of A xor B on a base layer

We take the base layers from the layer table of the SG13G2 Layout Rules
(section 2): every layer below Metal1 from which a mask is made, with its
drawing, mask, filler and block datatypes. Pin, text, OPC and nofill
datatypes make no mask and are left out. Metal1 and above, the vias and
the top metals are not base layers. The list is kept once, in
``base_digest.py``, and both scripts read it.

.. list-table:: Base layers
   :header-rows: 1

   * - layer
     - GDS layer/datatype
     - shapes in the release 1.2 top (partition)
   * - Activ, mask, filler
     - 1/0, 1/20, 1/22
     - 12,257,264 (2,974,980), 0, 23,740 (3,560)
   * - GatPoly, filler
     - 5/0, 5/22
     - 9,470,604 (2,310,394), 0
   * - Cont
     - 6/0
     - 22,939,419 (5,135,959)
   * - nSD, block
     - 7/0, 7/21
     - 0, 0
   * - pSD
     - 14/0
     - 2,063,789 (472,665)
   * - SalBlock
     - 28/0
     - 0
   * - NWell
     - 31/0
     - 1,417,385 (333,418)
   * - nBuLay, block
     - 32/0, 32/21
     - 0, 0
   * - ThickGateOx
     - 44/0
     - 0
   * - PWell, block
     - 46/0, 46/21
     - 0, 0

The empty layers are kept in the list, so that a shape drawn on one of
them later is seen.

Digest
~~~~~~

A level's digest is a text file with one line for each base layer and one
for each component of the final DEF, fill cells included. A component line
gives the instance name, master, x and y in DEF units and the orientation,
sorted by name. The placement status is left out, so locking a cell as
``FIXED`` at release 1.3 is not a change. A layer line gives the number of
shapes of that layer in the GDS, flattened under the level's top cell, and
a SHA-256 hash of its merged geometry.

To spread the merge over four threads, each layer is merged in tiles of
50 um on a grid fixed at the origin, and the merged shapes are cut at the
tile edges. The pieces, in integer database units (1 nm), are sorted by
tile and then as text, and hashed. Because the grid is fixed, the pieces
depend on the geometry alone. No cell name, hierarchy, shape order, GDS
header or date enters the hash. The partition's base layers flattened into
one cell of another name, with the shapes in reverse order, give the same
digest, and so does a run on one thread (run base-checks-1). The digest's
first line names the grid and the database unit, and a digest written with
another grid is refused. The pieces are hashed as KLayout writes polygons
as text, so a KLayout release that writes them otherwise changes every hash
and fails the check, and the digests must then be written again from the
release 1.3 layouts.

``check-base-digest`` reads the committed digest before it computes the
fresh one, which it writes to ``BASE_DIR``. It lists the components moved,
given another master, added and removed (the first ``BASE_SHOW`` of each,
logic cells before fill cells) and names every layer whose count or hash
differs. It fails on any difference. It also fails when a file is missing,
when a DEF has no ``COMPONENTS`` section, ends inside it or holds another
number of components than it declares, when a line of a digest cannot be
read, when a digest holds no layer or no component, when the GDS has no
shape on Activ, GatPoly or Cont, and when the run takes longer than
``BASE_TIMEOUT`` (1,800 s).

The committed digests are written at release 1.3, from that release's
final layouts, by ``make base-digest LEVEL=skua_lane
DIGEST=eco/base-1.3-skua_lane.digest`` and the same for ``skua_ldm``. Until
then ``eco/`` holds neither, and ``make check-base-digest``, and with it
``make checks``, fails because they are missing.

Base-layer comparison
~~~~~~~~~~~~~~~~~~~~~

A digest shows that a layer differs but not where. ``base_compare.py``
takes the XOR of each base layer of the two files, flattened and merged,
on the same tiles. The report gives the shapes in A and in B, the area of
A xor B and its first five difference boxes in um, for each layer. Between
release 1.3 and 1.4, whose fill is drawn again and whose DEFs differ, this
is the comparison to run on the filled GDS of each level.

Inputs and run times
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``BASE_LANE_DEF``, ``BASE_LANE_GDS``
     - ``build/skua_lane/final/skua_lane.def``, ``skua_lane_filled.gds``
   * - ``BASE_TOP_DEF``, ``BASE_TOP_GDS``
     - ``build/skua_ldm/final/skua_ldm.def``, ``skua_ldm_filled.gds``
   * - ``BASE_LANE_DIGEST``, ``BASE_TOP_DIGEST``
     - ``eco/base-1.3-skua_lane.digest``, ``eco/base-1.3-skua_ldm.digest``
   * - ``BASE_DIR``
     - ``build/checks/base``
   * - ``BASE_THREADS``, ``BASE_TIMEOUT``, ``BASE_SHOW``
     - 4, 1,800 s, 10

On the release 1.2 layouts with four threads (run base-checks-1), a digest
of the top takes 56 to 79 s and about 1.8 GB, and one of the partition 14
to 21 s. The base-layer comparison takes 124 s on the top and 34 s on the
partition.

``make check-base-digest-bad`` passes only when the digest comparison
fails on a copy of the partition with one logic cell moved by one site
(0.48 um) in the DEF and one Activ shape moved by 5 nm in the GDS, naming
that cell and Activ 1/0 alone, and fails as well on a DEF that does not
exist, a digest without layer lines, a DEF cut off inside its
``COMPONENTS`` section and a time limit of 5 s. ``make
check-base-layers-bad`` passes only when the comparison of the partition
with the moved Activ shape fails on Activ 1/0 alone (0.0074 um2), and when
a missing file fails.
