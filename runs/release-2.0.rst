release-2.0: Skua-LDM at commit 669f5ba
=======================================

Release 2.0 is commit 669f5ba: the spectrometer of release 1.4 for a
500 MS/s digitizer, with ``clk_core`` at 8.00 ns (125 MHz), on new base
layers of both levels (specification, Release 2.0). Against release 1.4 it
changes:

* the RTL, model and bench: ``PHASE_OFFSET`` resets for 2.000 ns lane
  spacing, ID 0x534B4C20, LANE_MASK in the sources, and the mask taking
  effect in the same cycle as ENABLE (commit fa6cdf0, run control-2.0-1)
* both levels' configurations, which include the locked 2.0 limits
  fragments (``clk_core`` 8.00 ns, block power at most 110 mW)
* the layout flow of the new base in the floorplan note's order, with the
  closure changes of run closure-2.0-1 (east strip and pins of the
  partition, phase minimum input delay of 0.20 ns, wire estimates per
  level, the top's tree on the partition's final views, the top's hold ECO
  beside the decap)

No RTL was changed for timing. Releases 1.0 to 1.4 stay reproducible from
their commits against their own locked files (runs/locked-files-1.x.csv).

Procedure
---------

On a clean clone of 41484dc with an empty build/, beside the lock that
``signoff lock`` compares, in one script:

#. ``make signoff``: synthesis, layout, fill and views of both levels, the
   whole sign-off run of the partition and of the top, and ``make -k
   checks``
#. ``signoff run signoff/LEVEL.toml --record --only
   bench,size,placement,routing,power,slack,constrained,exceptions --out
   build/record/LEVEL`` for both levels, since runs/signoff.csv held
   release 1.4's figures at 8.70 ns. The new figures were committed as
   669f5ba, which changes runs/signoff.csv alone and drops the rows of
   1.4's ECO configuration, and the rest ran on that commit.
#. ``make base-digest`` of both levels (``eco/base-2.0-*.digest``)
#. ``make handoff``
#. ``signoff run signoff/skua_lane.toml --release``
#. ``signoff run signoff/skua_ldm.toml --release``

The layout stages ran at their pinned thread counts (four, eight for the
spare stages). The script ran from 07:59 to 10:11 UTC. A whole run of the
top on 669f5ba without ``--release`` followed, from 10:11 to 10:37 UTC
(``signoff run signoff/skua_ldm.toml --out build/whole/skua_ldm``). The
trunk references (``runs/trunks-2.0-*.txt``), the slack tables and the spare
lists of this record were copied from the same build afterwards. CI
(``.ci/run``) passed on a clean checkout of e283225, which holds 669f5ba's
sources, in 722 s with an empty HOME.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - layouts of both levels, synthesis to filled GDS
     - partition 13,824 cells synthesized, 19,805 placed (253 spares),
       52.2% with the spares (51.97% without), 0 router markers; top
       19,384 synthesized, 30,575 placed at the end (1,564 spares), no
       overflow at any global route, 0 detailed route violations also
       after the hold ECO, whose 247 delay cells sit beside the decap
     - 07:59 to 08:16
   * - ``make signoff``, partition
     - ``SIGNOFF FAIL skua_lane: 28 passed; failed: record; not
       applicable: lock, frozen, rebuilt, levels, faults``. Record failed
       on the 1.4 figures (``period_ns: 8, recorded as 8.7``), as planned.
       The lock check was not applicable in this run alone: the clone's
       folder had no lock beside it until the top's run started
     - DRC 1,303 s
   * - ``make signoff``, top
     - ``SIGNOFF FAIL skua_ldm: 29 passed; failed: levels, record; open:
       mutants; not applicable: rebuilt, faults``. Levels followed the
       partition's record failure; mutants 25 of 30 on the 'tool:' row
     - DRC 1,465 s
   * - ``make signoff``, own checks
     - 90 pass lines, no FAIL
     - 5,133 s for the whole target
   * - record
     - 19 figures a level written to runs/signoff.csv
     - 215 s and 185 s
   * - base digests
     - 85,000 and 89,423 components, 16 base layers a level
     - 18 s and 77 s
   * - ``make handoff``
     - 40 files in build/handoff/MANIFEST.txt at 669f5ba; model check with
       0 values optimistic, largest pessimism 0.023 ns
       (``scan_out[26]``, shift, slow)
     - 44 s
   * - release run, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, lock and record included, DRC with the
       decap, density and the extra rules
     - 485 s, DRC 481 s
   * - release run, top
     - ``SIGNOFF FAIL skua_ldm (not signed off): 31 passed; failed:
       mutants; not applicable: rebuilt, faults``. A release run allows
       nothing open, so the pending mutants row fails it, as at releases
       1.2 to 1.4; 25 of 30 with the same five survivors
     - 1,600 s, DRC 1,593 s
   * - whole run, top, on 669f5ba
     - ``SIGNOFF OPEN skua_ldm (not signed off): 31 passed; open:
       mutants; not applicable: rebuilt, faults``
     - 1,532 s, DRC 1,526 s

Figures
-------

Sign-off figures from the whole runs of ``make signoff`` (the sign-off
command's extraction, aged modes) and the own checks on the same netlists
and extractions:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, slow corner, aged
     - +0.345 ns (``cfg_rdata[4]`` output)
     - +1.053 ns (``phase_bucket[3]`` into ``u_lane0``)
   * - hold, fast corner, aged
     - +0.090 ns (``cfg_addr[2]`` input)
     - +0.072 ns (``scan_in[27]`` into ``u_lane3``)
   * - flat timing, slow / typical / fast, aged setup
     - \+0.863 / +1.692 / +2.155 ns
     -
   * - flat timing, slow / typical / fast, hold aged (fresh)
     - \+0.281 (0.335) / +0.151 (0.184) / +0.029 (0.069) ns
     -
   * - levels' trees, flat, slow / typical / fast
     - partitions later by 0.156 / 0.163 / 0.161 ns (bound 0.20)
     -
   * - fill timing estimate, flat
     - aged setup +0.743, hold +0.057 ns; fresh +0.934 and +0.097 ns
     -
   * - phase word minimum delivered by the top
     - 0.319 ns fast aged, 0.325 fresh, 0.792 slow (0.20 ns in the SDC)
     -
   * - power, workload activity
     - 20.58 mW
     - 100.13 mW for the block (goal 110)
   * - static IR drop, VDD / VSS
     - 0.097% / 0.062% (limit 1.2%)
     - 0.145% / 0.131% (limit 0.8%)
   * - current density, worst of the kit's limit
     - grid 15.5%, clock 10.3%
     - grid 20.0% (Metal1 beside the east edge), clock 9.4%
   * - clock transition, worst (own check)
     - 0.232 ns
     - 0.263 ns
   * - data transition, worst
     - 0.588 ns
     - 0.620 ns
   * - clock trunks, Metal4 and Metal5 at twice minimum width
     - 249 nets, 0 wires below Metal4 or narrow
     - 8 nets, 0 wires below Metal4 or narrow
   * - spare flip-flops with a free leaf load within 200 um
     - 22 of 22
     - 126 of 126 with a domain (10 without)
   * - decap, share of the droop rule
     - 828.5 pF, 73%
     - 472.0 pF, 48%
   * - outline
     - 3,009.60 x 570.78 um, 1,717,819 um2
     - 3,530.40 x 2,396.52 um, 8,460,674 um2, aspect 1.473
   * - bench: throughput, drops, latency
     - 4 samples a cycle, 0 ppm, 10 cycles
     - the same
   * - mutants
     - 29 of 30, 20 of 20 in control logic
     - 25 of 30 (open), 19 of 20

Density with the fill, top: Activ 40.1%, GatPoly 22.3%, Metal1 to Metal5
40.6 to 49.1%, TopMetal1 45.8% and TopMetal2 49.0%, every layer within the
kit's bounds. The slack table (runs/release-2.0-slack.csv) reads the
partition's aged setup at the slow corner as +0.200 ns, below the sign-off
run's +0.345 ns, because the two timers take the output ports' reference
register arrival on opposite sides (run slack-table-1); every value of the
table is positive, the smallest hold +0.072 ns (top, fast, aged).

Compared with run closure-2.0-1, whose layouts came from the working
build, the partition's setup rose from +0.328 to +0.345 ns (the trunk's
route fix), the top's tree now stands 0.156 to 0.163 ns behind the
partitions' (0.065 to 0.095 ns there) and its hold ECO took 247 delay
cells (120 there); flat hold at the fast corner fell from +0.050 to
+0.029 ns aged. Every figure is within its target.

Excerpts
--------

Routed timing, top, func, slow corner, aged (sign-off command,
timing/func/slow_1p08V_125C/setup.rpt, worst path):

.. code-block:: text

   Startpoint: phase_bucket[3] (input port clocked by clk_core)
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
                                           8.0734   data arrival time
                                           9.1267   data required time
                                           1.0533   slack (MET)

Routed timing, partition, func, slow corner, aged:

.. code-block:: text

   Startpoint: u_lane_config.cfg_rdata[4]$_DFF_PN0_
   Endpoint: cfg_rdata[4] (output port clocked by clk_core)
                                           2.6230   data arrival time
                                           2.9678   data required time
                                           0.3447   slack (MET)

DRC, top (the kit's deck with density and the extra rules):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1464 s
      pass deck : ran 862 KLayout rules, density
   Activ      Density % = 40.09%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 49.14%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 48.97%  [Min = 25.00%,  Max = 70.00%]

IR drop, top, VDD:

.. code-block:: text

   Total power      : 1.00e-01 W
   Worstcase IR drop: 1.74e-03 V
   Percentage drop  : 0.15 %

Trunk report (``make check-clock-trunks``):

.. code-block:: text

   pass clock_trunks: skua_lane: 249 trunk nets of 896 tree nets, 0 unrouted, 0 wires below Metal4 or narrow
   pass clock_trunks: skua_ldm: 8 trunk nets of 1163 tree nets, 0 unrouted, 0 wires below Metal4 or narrow

Locked files
------------

runs/locked-files-2.0.csv lists the ten files of the lock at 669f5ba with
their SHA-256 sums (tb/, tests/cases/, tests/skua_edges_tb.sv and the four
limits files); ``signoff lock`` reports ``0 of 10 locked files are missing
or changed`` and ``0 pending rows are not on the locked list``.

Open
----

* The top's mutants bar, 25 of 30 against 26, on its 'tool:' row: the
  whole run is SIGNOFF OPEN and the release run fails on it alone. Tried
  again in run mutants-retry-2 with the same result.
* Decap short of our own droop rule at both levels (above).
* Not run here: dynamic drop and test patterns beyond the scan shift.
  The kit's antenna deck without its diode credit ran on this build's
  filled top outside the script (run top-antenna-2, no marker).
