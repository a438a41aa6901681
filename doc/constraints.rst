Skua-LDM constraints
====================

Skua-LDM is timed at two levels: the partition ``skua_lane``, hardened once
and placed four times, and the top ``skua_ldm``, which sees the partition
through the Liberty and LEF that the layout flow writes for it. Each level
has a functional mode (``func``) and a scan shift mode (``shift``), and each
level and mode has its own SDC in ``constraints/``. The pieces that every
SDC shares are the derates (``derates.sdc``, generated), the transition and
fanout limits (``design_rules.sdc``) and, at the top, the clock crossings
(``crossings.sdc``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - levels
   * - ``clk_core``
     - 8.00 ns
     - 40 ns
     - partition and top
   * - ``clk_link``
     - 12.5 ns
     - 40 ns
     - top

Every clock has 0.26 ns of setup and 0.05 ns of hold uncertainty in both
modes. The two clocks are asynchronous, so no path between them is timed
as synchronous (see Crossings).

Derates
-------

The grade asks for setup at the slow corner (``slow_1p08V_125C``) with 5%
of on-chip variation and 6% of aging on every cell, and for hold at the
slow and fast corners (``fast_1p32V_m40C``) on fresh cells, with the
capture clock at least 4% late. One SDC serves every corner and check, so
it carries the tighter value of each pair:

.. list-table::
   :header-rows: 1

   * - derate
     - value
     - from
   * - late, cells
     - 1.11
     - 1 + 0.05 (variation) + 0.06 (aging)
   * - early, cells
     - 0.95
     - 1 - 0.05
   * - late, nets
     - 1.05
     - 1 + 0.05
   * - early, nets
     - 0.95
     - 1 - 0.05

The late cell derate of 1.11 also covers the 4% late capture clock that
hold needs. On hold it is 7% more than the grade asks on the capture clock
path, because the aging share is counted on fresh cells too.

``scripts/derive_derates.py`` writes ``constraints/derates.sdc``. It reads
the corner names, supply and temperature from the PDK's standard-cell
Liberty and takes the setup and hold corners from them. It also reads the
Liberty of both SRAMs for OCV data. Where a library carries OCV derate
tables, their worst factor replaces the variation share if it is tighter,
and aging is added on top. Statistical OCV tables stop the script, because
they cannot be turned into a flat derate without a sigma multiple. The
PDK's files carry no OCV data, so the grade's values stand. Run the script
with ``--check`` to compare the committed file with what the PDK gives.
It exits with 1 on a difference and with 2 when the PDK cannot be read.

Note that the SRAMs' fast view is characterized at -55 C, not at the
cells' -40 C.

Design rules
------------

Every SDC limits transitions to 0.8 ns on data and 0.4 ns on clock paths,
and fanout to 8, the limit of the IHP cells' Liberty that also binds the
clock tree.

Top ports
---------

Port budgets are external delays, counted from the mean clock arrival at
the registers (``at_mean_arrival`` of the sign-off command's SDC procedures). Before the clock
tree is built this is the clock itself, and the flow must read the SDC
again after the tree to pick up the reference pin. Every input is driven by
``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``adc_hg0`` to ``adc_hg3``, ``adc_lg0`` to ``adc_lg3``
     - clk_core
     - in 3.5 ns
     - in 10 ns
   * - ``phase_rf``, ``phase_bucket``
     - clk_core
     - in 4.7 ns
     - in 10 ns
   * - ``fb_word0`` to ``fb_word3``, ``fb_valid``
     - clk_core
     - out 4.3 ns
     - out 10 ns
   * - ``link_ro_ready``, ``link_cfg_data``, ``link_cfg_valid``
     - clk_link
     - in 5.6 ns
     - in 10 ns
   * - ``link_ro_data``, ``link_ro_valid``, ``link_cfg_ready``
     - clk_link
     - out 5.6 ns
     - out 10 ns
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - clk_core
     - in 10 ns with setup cut, out 10 ns cut
     - 10 ns each way
   * - ``scan_in[39:38]``, ``scan_out[39:38]``
     - clk_link
     - in 10 ns with setup cut, out 10 ns cut
     - 10 ns each way
   * - ``rst_core_n``, ``rst_link_n``
     - none in func, both in shift
     - max delay 8.00 ns, hold cut
     - in 10 ns
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1

Every minimum delay of the top is 0. The scan chains follow the clocks of their
registers: chains 0 to 37 hold ``clk_core`` registers and chains 38 and 39
``clk_link`` ones.

The budgets bind the block as chip integration sees it, flat: counted from
the mean ``clk_core`` arrival over every register of the block, the four
partitions' and the top's together, at each corner. The top's own analysis
counts from its own registers, which the partitions' views leave out, so
the two references agree only while the top's registers arrive with the
partitions'. We hold that gap to 0.20 ns in the flat timing check and
close whatever the flat analysis still finds at the top's ports with the
hold ECO after routing (see the floorplan note, Top). About three
registers in four are the partitions', so the flat reference lies close to
theirs.

Partition ports
---------------

The partition's budgets are its own and are not locked. They are also
external delays against the mean arrival inside the partition.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``adc_hg``, ``adc_lg`` (west)
     - in 4.15 ns
     - in 20 ns
   * - ``phase_rf``, ``phase_bucket`` (west)
     - in 6.25 ns, minimum 0.20 ns
     - in 20 ns, minimum 0.20 ns
   * - ``rst_core_n`` (east)
     - in 2.5 ns
     - in 20 ns
   * - every other east input (``upd_grant``, ``hist_armed``, ``op_*``,
       ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``scan_in``)
     - in 4.35 ns
     - in 20 ns
   * - every east output (``stream_*``, ``upd_*``, ``clear_done``,
       ``rd_*``, ``cfg_rvalid``, ``cfg_rdata``, ``scan_out``)
     - out 6.5 ns
     - out 20 ns
   * - ``lane_id``
     - max delay 8.00 ns, hold cut
     - max delay 40 ns, hold cut
   * - ``scan_en``
     - held at 0
     - held at 1

The top's paths to the partition's pins, from its own registers or from
its pins with their fixed budgets, take the same time at any period. Only
the partition's share of the cycle shrinks with it, so the budgets are set
in ns from the top's flat timing. We timed release 1.4's routed top with
four copies of its routed partition flat, on the sign-off netlists and
extractions, at the slow corner, aged, with the 8.00 ns func SDC (run
lane-budgets-1). The top's figure for an input is the input delay that
gives, in the partition's own timing with its ``sg13g2_buf_4`` driver, the
arrival that the flat timing has at the partition's input buffer. For an
output it is the output delay that gives the required time that the flat
timing has at the partition's output buffer. Both count from the mean
``clk_core`` arrival at the registers of that partition, and each is the
worst over the bits and the four copies. Timed at 8.70 ns they agree to
within 1 ps.

Each group keeps the top's margin from release 1.4 and gives the partition
the rest of the period. At the west edge the top had outgrown its 8.70 ns
budgets: the ADC pins' wiring takes 0.44 ns where 0.4 ns was allowed, and
the phase word 1.32 ns where 1.0 ns was allowed, because the delay cell that
protects its hold came after those budgets. There the top gets at least
0.20 ns of margin, the most that the flat timing check allows between the
two levels' clocks, and the budget is rounded up to 0.05 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - budget at 8.70 ns
     - top's figure
     - budget at 8.00 ns
     - top's margin
     - partition's share
   * - ``adc_hg``, ``adc_lg``
     - in 3.9 ns
     - 3.935 ns (``u_lane3``, ``adc_hg[0]``)
     - in 4.15 ns
     - 0.215 ns
     - 3.59 ns
   * - ``phase_rf``, ``phase_bucket``
     - in 5.7 ns
     - 6.018 ns (``u_lane0``, ``phase_bucket[7]``)
     - in 6.25 ns
     - 0.232 ns
     - 1.49 ns
   * - ``rst_core_n``
     - in 2.5 ns
     - 2.266 ns (``u_lane2``)
     - in 2.5 ns
     - 0.234 ns
     - 5.24 ns
   * - every other east input
     - in 4.35 ns (half the period)
     - 1.805 ns (``u_lane3``, ``upd_grant``)
     - in 4.35 ns
     - 2.545 ns
     - 3.39 ns
   * - every east output
     - out 6.5 ns
     - 5.887 ns (``u_lane0``, ``upd_bin``)
     - out 6.5 ns
     - 0.613 ns
     - 1.24 ns

The partition's share is the period less the budget and the 0.26 ns of
setup uncertainty. The east inputs keep far more margin than they need,
since the top registers them within about 150 um of the edge. They are no
longer half the period, which at 8.00 ns would be 4.0 ns. The outputs keep
theirs because the top feeds ``upd_*`` straight into the allocator, whose
decode, rotating priority and queue write take about 4.7 ns at the slow
corner, and the first top placement missed by 6 ps with the partition's
``upd_bin`` registers 2.5 mm from their pins (run top-place-2). Every east
output therefore keeps only 1.5 ns inside the partition, so its register
stands at the edge. The synchronized reset arrives by 2.5 ns, so recovery
at the far west end of the strip keeps about 5.2 ns.

Against these budgets the release 1.4 partition misses by 0.078 ns from
``phase_rf[10]``, 0.007 ns from ``rst_core_n`` and 0.031 ns to
``cfg_rdata[1]`` at 8.00 ns. Flat with the top, every path through the
partition's pins still meets 8.00 ns, by 0.132 ns at the least (the phase
word into ``u_lane0``).

In shift every port takes half the 40 ns period, which covers the top's
10 ns and its wiring. Drive and load are those of the top's pins.

Minimum input delay of the phase word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition minimum is 0 but the phase word's. With a minimum of 0 the
partition's own hold repair put an ``sg13g2_dlygate4sd2_1`` and a buffer on
each phase bit (0.49 ns at the slow corner), on top of the delay cell that
the top already puts on each phase input ahead of its fan-out, and the
phase inputs kept 0.178 ns of setup at the global route (run
placed-2.0-1). The top's 22 delay cells had also been lost: the tree
stage's setup repair took them out, because a DEF keeps no dont-touch, so
every repairing stage of the top now marks them again.

The minimum is what the top delivers at the pin, less a margin. We measure
it at every leaf load of the phase inputs inside the four partitions
(``make check-phase-minimum``, scripts/budgets/min_delays.py): the flat
timing's earliest arrival on both levels' sign-off netlists and
extractions, less the flat mean ``clk_core`` arrival of that partition's
registers, less the same in the partition alone under a copy of its SDC
with every minimum at 0, which takes out the partition's own buffer and
wire behind its ``sg13g2_buf_4`` driver model. The smallest over the 22
bits and the four copies is the top's figure. The check runs at the slow
and fast corners, with the SDC's aged derates and fresh, in func and in
shift, and fails on an untimed leaf or a figure under 0.20 ns.

.. list-table::
   :header-rows: 1

   * - layouts
     - fast, aged
     - fast, fresh
     - slow, aged
     - levels' trees, flat
   * - global routes of the first 2.0 layouts (fresh only)
     -
     - 0.343 ns
     -
     -
   * - routed, final views, after the top's hold ECO (run closure-2.0-1)
     - 0.287 ns (``u_lane3``)
     - 0.293 ns
     - 0.702 ns
     - partitions 0.065 to 0.095 ns later
   * - release 2.0, clean build (run release-2.0)
     - 0.319 ns (``u_lane2``, ``phase_rf``)
     - 0.325 ns
     - 0.792 ns
     - partitions 0.156 to 0.163 ns later

The shift figures equal the func ones. In run release-2.0 the top
delivers 0.325 ns fresh and 0.319 ns aged at the fast corner, so the
minimum of 0.20 ns in the partition's SDC keeps 0.119 ns of the smallest
figure back (0.087 ns in run closure-2.0-1). The minimum keeps the
partition's own hold repair off the phase inputs. A figure moves with the
balance of the two levels' trees, which the flat timing check holds within
0.20 ns, so the measurement is repeated on every sign-off as part of
``make checks`` and fails there before a moved tree can hide a hold miss.
The partition's phase registers need no hold cell of their own, and flat
hold over all paths is at least 0.029 ns aged and 0.069 ns fresh at the
fast corner in run release-2.0. Flat timing, not this minimum, is the
final word on these paths.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level, mode
     - exception
     - reason
   * - both, both
     - ``set_case_analysis`` on ``scan_en`` (0 in func, 1 in shift)
     - the mode itself. In func every scan flop loads its functional input
       and every clock gate follows its enable.
   * - top, both
     - ``set_case_analysis`` on ``scan_mode`` (0 in func, 1 in shift)
     - in the application it is static and low. In shift it takes both
       resets past their synchronizers.
   * - top, func
     - ``set_max_delay -ignore_clock_latency`` of one ``clk_core``
       period (8.00 ns) from ``rst_core_n`` and ``rst_link_n``, with
       ``set_false_path -hold``
     - ``rst_link_n`` enters only the data inputs of its two
       synchronizers, one in each clock, and with ``rst_core_n`` low the
       core reset request (Crossings). ``rst_core_n`` asserts the core
       domain asynchronously, and both are released through the
       synchronizers, so neither has a hold to meet. Both must arrive
       within one core cycle.
   * - top, both
     - ``set_max_delay -ignore_clock_latency`` both ways between
       ``clk_core`` and ``clk_link``, with ``set_false_path -hold``
     - asynchronous clocks. The bound is one period of the faster clock
       (8.00 ns in func, 40 ns in shift), so the bits of a Gray pointer and
       the FIFO word that it announces settle within one cycle of either
       clock.
   * - top, func
     - ``set_false_path -setup`` from ``scan_in*``
     - with ``scan_en`` low nothing captures the chain inputs. The 10 ns
       tester budget does not fit the 8.00 ns period, and their hold check
       stays.
   * - top, func
     - ``set_false_path`` to ``scan_out*``
     - the chain outputs carry no functional data.
   * - partition, both
     - ``set_max_delay -ignore_clock_latency`` from ``lane_id`` (one
       period, 8.00 ns in func and 40 ns in shift), with
       ``set_false_path -hold``
     - the top ties ``lane_id`` to a constant at each instance. The bound
       only keeps its paths in the reports.

No clock groups and no full false paths on crossings or resets are used.

Crossings
---------

Every crossing and asynchronous input of the top has an entry in the
sign-off configuration:

.. list-table::
   :header-rows: 1

   * - from
     - scheme
     - modes
   * - ``rst_core_n`` into ``u_core_pin_sync``
     - synchronizer
     - func
   * - ``rst_link_n`` into ``u_link_reset_sync`` (``clk_link``)
     - synchronizer
     - func
   * - ``rst_link_n`` into ``u_core_xfifo_sync`` (``clk_core``)
     - synchronizer
     - func
   * - ``rst_core_n``, ``rst_link_n``
     - reset
     - func
   * - ``rst_core_n``, ``rst_link_n``
     - other (reset bypass)
     - shift
   * - the acknowledge flop of ``reset_control``
     - reset
     - func
   * - the core FIFO reset release, into ``u_core_running_sync``
     - synchronizer
     - both
   * - ``frame_taken`` toggle of the readout framer
     - synchronizer
     - both
   * - write and read Gray pointers of the three FIFOs
     - synchronizer
     - both
   * - words of the three FIFOs
     - qualified
     - both
   * - ``scan_in[31:0]`` into the partitions' chain inputs
     - static
     - func

A link reset reaches each clock only as data. ``u_link_reset_sync`` clears
the link domain and the link sides of the crossings just after a
``clk_link`` edge, and ``u_core_xfifo_sync`` the core sides just after a
``clk_core`` edge, while the other clock's registers run. Outside scan mode
no flop takes ``rst_link_n`` on its clear, so release 3.0's 'other' entry
for the acknowledge flop and the link FIFO release flop
(``core_acknowledge_n`` and ``link_xfifo_released``) is gone.

The reset pins' entry gives as its reason what each pin asserts.
``rst_core_n`` asserts, through the acknowledge, the core domain whole with
both sides of the crossings and every FIFO word. ``rst_link_n`` asserts
only the core reset request, and only while ``rst_core_n`` is low too, as
at power-up. That request is the one clear that it reaches outside its two
synchronizers.

The chain inputs into the partitions count as asynchronous in func,
because their setup is cut. They are static there, since the tester holds
them and ``scan_en`` keeps every scan flop on its functional input.

The partition has one crossing, ``lane_id``, listed as static. Its write
data bits ``cfg_wdata[31:26]`` are allowed as unread inputs, because no
lane register is wider than 26 bits.

Crossing reset timing
~~~~~~~~~~~~~~~~~~~~~

Each synchronizer's output flop launches its clear at a clock edge, so the
clear is an ordinary one-cycle path of that clock. It must reach every reset
pin that it clears, and through each cleared flop every register that
samples one, before the next edge. The timer's default ends such a path
at the reset pin's recovery check, so two own checks time the paths beyond
it with the clear arcs enabled, in func at the three corners, aged and
fresh (checks note, Crossing reset):

.. list-table::
   :header-rows: 1

   * - check
     - launch
     - reaches
     - failing case
   * - ``check-xfifo-reset``
     - output flop of ``u_core_xfifo_sync``, ``clk_core``
     - the core sides of the three crossings
     - ``check-xfifo-reset-bad``, ``clk_core`` at 2.5 ns
   * - ``check-link-reset``
     - output flop of ``u_link_reset_sync``, ``clk_link``
     - the link domain (decoder, framer, ``port_open`` and the
       acknowledge), and through ``link_xfifo_released`` the link sides of
       the three crossings
     - ``check-link-reset-bad``, ``clk_link`` at 6.0 ns

Both hold ``rst_core_n`` high, as in a link reset alone. Registers that the
same launch clears, and clock gates whose registers all lie under it, hold
their reset value at the next edge and are left out. Every other register
and output port of the launch's clock is timed, the FIFO words among them,
since no link reset clears them, and at the link side the link ports and
the command FIFO's clock gates. In the other clock only a synchronizer's first
stage may take the clear, and any other endpoint there fails the check.
A check also fails on negative slack, on a launch flop with a clear of its
own, on fewer than 100 reset pins found and on a corner without a path
through them. Each failing case must fail at every corner on negative
slack.

In run release-4.0 ``check-link-reset`` reached 329 reset pins and kept
+1.297 ns of setup at the slow corner (into ``link_cfg_ready``) and
+0.465 ns of hold at the fast corner, aged, and ``check-link-reset-bad``
failed at each of the three corners. ``check-xfifo-reset`` reached 211
reset pins with +0.160 ns of setup (into
``u_drain_fifo.gen_word[0].u_word.q``) and +0.480 ns of hold, and
``check-xfifo-reset-bad`` failed at each of the three corners.

Partition views and macros
--------------------------

The top is timed with the partition's views from the layout flow:
``build/skua_lane/final/skua_lane.lef`` and ``.gds``, and
``skua_lane_slow.lib``, ``skua_lane_typ.lib`` and ``skua_lane_fast.lib``
beside them. They are written one corner a session, on the sign-off
command's extraction of the final partition, from the SDC without its
``set_driving_cell`` line, which the model would count into every arc.
The derates stay in: the setup and hold checks at the partition's inputs
hold its own clock and data paths, which the top does not derate again.
Without them the top read hold into the partitions about 0.1 ns better
than the flat analysis at the fast corner. Both SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x16_c2_bm_bist``) are listed by their PDK name at both
levels.

Scan is inserted by the layout flow. Both levels hold ``scan_en`` at 0 for
the functional comparisons and list ``scan_in*`` and ``scan_out*`` as
inserted ports.

Checks
------

The sdc check holds ``clk_core`` to 8.00 ns in func at both levels. On
the release 1.4 layouts it passed with the 2.0 SDCs, 22 of 22 items at the
partition and 23 of 23 at the top, and failed at each level on the period
and the design's target with only the func clock set back to 8.70 ns (run
sdc-870-1). The exceptions check passed 3 of 3 items at both levels at
8.00 ns. The shift SDCs need no change, since both clocks shift at 40 ns
and no shift bound depends on the func period.

The early sign-off run judges the SDCs of a level in both modes at the
three corners. At 8.70 ns it passed sdc, constrained and exceptions on
these netlists:

.. list-table::
   :header-rows: 1

   * - netlist
     - sdc
     - constrained
     - exceptions
   * - partition, synthesized (``build/skua_lane/synth``)
     - 22 of 22
     - 19 of 19
     - 3 of 3
   * - partition, placed with stitched chains (``build/skua_lane/place``)
     - 22 of 22
     - 19 of 19
     - 3 of 3
   * - top, synthesized, partition a black box (``build/skua_ldm/synth``)
     - 23 of 23
     - 12 of 12
     - 2 of 2

At the top the partition is a black box in the synthesized netlist, so
paths into and out of it were not judged there, and the two scan false
paths match no path until the top's chains are stitched. On the placed top
(``build/skua_ldm/place``), with the placed partition's slow view standing
in at all three corners, constrained (19 of 19) and exceptions (3 of 3,
every exception matching paths) passed too. Its sdc derate item failed
there, only because one view served every corner, which sign-off takes for
a view of the typical corner alone.

The crossings check passed on the placed partition (67 crossings, all from
``lane_id``), on a flat trial netlist of the top with a floorplan (27,182
crossings) and on the placed top with the partition's view (5,767
crossings).
