release-4.0: Skua-LDM at commit 7b5659e
=======================================

Release 4.0 lays the top out anew from the RTL of release 3.0 with the
repair of the link reset and ID 0x534B4C40 (plan, Release 4.0), and keeps
the partition of release 3.0, whose DEF and filled GDS the build made again
byte for byte:

* ``rst_link_n`` reaches the link domain and the link sides of the
  crossings only through ``u_link_reset_sync`` in ``clk_link``, so they are
  cleared just after a ``clk_link`` edge and the command FIFO's words never
  load from them while they clear; outside ``scan_mode`` ``rst_link_n``
  reaches a clear only through the core reset request, while ``rst_core_n``
  is low
* the drain and response FIFOs' words move from the core sides' reset to
  the core reset, so a link reset alone clears no FIFO word, since the core
  sides may now clear before the link side
* with both pins low the core reset request asserts at once, as at
  power-up before
* the flow makes the clock root the largest buffer at the clock stage and
  checks the trunk nets' vias at every routing stage (run
  top-layout-4.0-1), and the own spare flip-flop check finds its largest
  matching

Timing stays closed at 8.00 ns.

Procedure
---------

#. A clean clone of 6d199ec with an empty build/, beside the lock that
   ``signoff lock`` compares, ran ``make signoff`` from 05:56 UTC to 08:39 UTC: both levels
   from synthesis to filled GDS, the whole sign-off runs of the partition
   and the top, and ``make -k checks``. Its layouts equal those of the
   working build's run of the same commit bit for bit (final DEFs,
   netlists and filled GDS by MD5).
#. The working build's top run, on the same layout, failed its record
   check on the new figures. They were recorded there (``signoff run
   signoff/skua_ldm.toml --only power,ir,levels,goals,slack,exceptions,routing
   --record``) and committed as f07d387, and the clone was moved on to
   7b5659e (records, the pending row, checks and notes; no file that a
   layout stage reads) during the partition's whole run, before the top's.
#. On 7b5659e, with the same build: the release runs of both levels, each
   with its own ``--out``, beside the top's whole run.
#. ``make handoff`` on the working build, whose layouts and sign-off runs'
   files are those of the release build.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole run (step 1)
     - ``SIGNOFF PASS skua_lane: 30 passed``
   * - top, whole run (step 1, on 7b5659e's records)
     - ``SIGNOFF OPEN skua_ldm (not signed off): 31 passed; open:
       mutants``, record included (21 of 21); DRC with density and the
       extra rules (3,239 s), LVS, antenna, equivalence and crossings
       (13 of 13) pass
   * - partition, release run (step 3)
     - ``SIGNOFF PASS skua_lane: 30 passed``
   * - top, release run (step 3)
     - ``SIGNOFF FAIL skua_ldm (not signed off): 31 passed; failed:
       mutants``, since a release run allows nothing open (25 of 30 caught,
       the 'tool:' pending row)
   * - own checks (``make -k checks``, step 1)
     - 98 pass lines and no FAIL, and ``make signoff`` ended with
       ``signoff: every step passed``. Among them: ``pass spare_flops:
       skua_ldm: 136 spare flip-flops ... a free load of its own within 200
       um for 128``; ``pass xfifo_reset: func slow: 211 reset pins; through
       them setup 0.160 ns aged to u_drain_fifo.gen_word[0].u_word.q[21]``;
       ``pass link_reset: func slow: 329 reset pins; through them setup
       1.297 ns aged to link_cfg_ready``; both failing cases fail at every
       corner; ``pass survivors: 5 mutants, 40 seeds each ... no port
       differed in 12,625,585 core cycles``; ``pass reset_x: 1032 samples, 0
       with a control output unknown``; ``SCAN PASS`` with 8 and 40 chains
   * - ``make handoff`` (step 4)
     - 40 files; ``model check: ran, 6 of 24 groups over 0.020 ns with 0
       values optimistic, largest 0.029 ns (clock_to_output_max at
       scan_out[25] on clk_core, func slow)``
   * - the working build's top run on the same layout, before the record
     - ``record``: ``excepted_endpoints: 12868, recorded as 12880``,
       ``setup_slack_ns: 0.72704, recorded as 0.90292``,
       ``wire_length_um: 2.5624e+06, recorded as 2.5048e+06``; its power,
       IR, DRC and LVS items had errored for want of the partition's
       report, which its own partition run had not yet written

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - setup, slow, aged, partition
     - +0.382 ns
     - +0.382 ns (``stream_word[25]`` to ``scan_out[1]``)
   * - setup, slow, aged, top
     - +0.903 ns
     - +0.727 ns (``phase_rf[8]`` into ``u_lane0``)
   * - hold, fast, aged, partition and top
     - +0.090, +0.052 ns
     - +0.090 ns (``cfg_addr[1]``), +0.068 ns (``rst_core_n`` into
       ``u_core_pin_sync`` in shift; +0.071 ns in func, ``adc_hg3[8]``)
   * - flat timing, aged setup slow, hold fast aged and fresh
     - +0.808, +0.044, +0.085 ns
     - +0.632, +0.044, +0.070 ns
   * - partitions' registers later than the top's (flat)
     - 0.049 to 0.141 ns
     - 0.041 ns slow, 0.089 ns typical, 0.106 ns fast
   * - timing with the fill estimate, aged setup and hold
     - +0.540, +0.066 ns
     - +0.456, +0.041 ns
   * - power, workload activity
     - 99.83 mW
     - 99.81 mW (20.42 mW a partition)
   * - static IR drop, partition and top
     - 0.063%, 0.144%
     - 0.063%, 0.146%
   * - current density, worst of the kit's limit
     - 18.8%
     - 16.2% (top grid, Metal1)
   * - synthesized cells, partition and top
     - 13,777, 19,371
     - 13,777, 19,382
   * - worst data transition, partition and top
     - 0.613, 0.569 ns
     - 0.613, 0.585 ns
   * - worst clock transition at a pin (own check)
     - 0.233, 0.226 ns
     - 0.233, 0.270 ns (``clkbuf_leaf_0_clk_core``)
   * - phase word's minimum input delay delivered, fast, aged
     - 0.305 ns
     - 0.283 ns (0.20 ns in the SDC)
   * - crossing reset checks, setup slow aged and hold fast aged
     - core side +0.282, +0.504 ns (931 reset pins)
     - core side +0.160, +0.480 ns (211 pins); link side +1.297,
       +0.465 ns (329 pins)
   * - spare flip-flops with a free load of their own
     - 22 of 22, 125 of 127 (check's order)
     - 22 of 22, 128 of 128
   * - decap, top
     - 469.9 pF
     - 470.3 pF
   * - mutants, partition and top
     - 29 of 30 and 20 of 20, 25 of 30 and 19 of 20
     - the same, with the same survivors

Runs before the release
-----------------------

The first top layout of the repair (run top-layout-4.0-1) had its clock
trunk routed again by the hold ECO with 292 vias, which put the partitions
0.235 ns late and hold at -0.206 ns; 03b93a9 sizes the root at the clock
stage and checks the trunk vias. The benches were brought to the new reset
timing and run in run bench-4.0-1. The spare flip-flop check's miss of
release 3.0 came from its nearest-first order; with the largest matching
(13bc8ad) the 3.0 top gives 127 of 127 as well. The crossing reset check
found the drain words, no longer under the core sides' reset, timed at the
next edge behind gates that the clear closes, and now times those at the
edge after next (027b1b7); its failing case runs at 2.5 ns. The kit's
antenna deck without diode credit found no marker on the filled top (run
top-antenna-3). CI passed on a clean clone of 5ded5ea with an empty HOME
in 1,146 s.

Not run or open
---------------

* The top's mutants stay at 25 of 30 on the 'tool:' pending row.
* Decap stays short of our droop rule: 825.4 of 1,135 pF in the partition
  and 470.3 of 992 pF at the top.
* A link reset that falls at a ``clk_link`` edge is not simulated, and the
  CONTROL test's arrival models never fire on this RTL (run bench-4.0-1).
* After the release, commit ea4433c corrected a comment of
  ``rtl/reset_control.sv``, which said that no register takes
  ``rst_link_n`` on its clear; synthesis of the corrected file gives the
  same netlist by MD5, so the layouts stand.
