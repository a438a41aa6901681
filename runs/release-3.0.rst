release-3.0: Skua-LDM at commit 2ed3bf6
=======================================

Release 3.0 lays both levels out anew from the RTL of release 2.1, whose
patches are now in rtl/, with three repairs and ID 0x534B4C30 (plan,
Release 3.0):

* a drain or clear command in the banks' clear after a core reset waits
  in the core registers until every bank has cleared, then runs
* a link reset reaches the core sides of the crossings only through the
  synchronizer ``u_core_xfifo_sync``, so they are cleared just after a
  ``clk_core`` edge; the command FIFO's words are reset with the core
  reset request alone, and the drain engine takes the frame-taken edge a
  stage after its synchronizer
* PHASE_OFFSET resets to 0, 3,562, 7,123 and 10,685, the lane spacing of
  the required 460 MS/s digitizer

Timing stays closed at 8.00 ns, which meets the required 8.70 ns. The
release 2.1 ECO flow (eco/, ``tools/eco.mk``, ``signoff/skua_ldm_eco.toml``,
``designs/skua_ldm_eco.json``) stays in the tree outside the build and CI,
and runs at commit ec37bd1.

Procedure
---------

#. A clean clone of 9c18091 with an empty build/, beside the lock that
   ``signoff lock`` compares, ran ``make signoff`` from 00:06 to 02:50 UTC:
   both levels from synthesis to filled GDS, the whole sign-off runs of
   the partition and the top, and ``make -k checks``.
#. The top's whole run failed its crossing check, because the new
   synchroniser entry of ``rst_link_n`` stood behind the reset pins'
   entry, which had already taken that crossing. b7ac6fd moves the entry
   ahead, a configuration change that no layout stage's output depends on.
   A second checkout of b7ac6fd, sharing the first clone's build/, then
   recorded the top's figures (``signoff run signoff/skua_ldm.toml
   --record --only bench,size,placement,routing,power,slack,constrained,exceptions``,
   02:09 to 02:24), committed as 2ed3bf6. The partition's record check
   had passed on its rows of release 2.0.
#. On 2ed3bf6, with the same build: a whole run of the top
   (``--out build/whole/skua_ldm``) and the release runs of both levels,
   each with its own ``--out``, side by side from 02:26.
#. ``make handoff`` on the same build.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, whole run (step 1)
     - ``SIGNOFF PASS skua_lane: 30 passed``
   * - top, whole run (step 1)
     - ``SIGNOFF FAIL skua_ldm (not signed off): 29 passed; failed:
       crossings, record; open: mutants``. Crossings: ``fail
       synchroniser/rst_link_n: rst_link_n,
       u_reset_control.u_core_xfifo_sync.first_stage: matches no crossing
       that an earlier entry has not taken``. Record: ``fail
       excepted_endpoints: 12880, recorded as 12866``. DRC with density and
       the extra rules (3,052 s), LVS, antenna, equivalence and RTL checks
       pass
   * - top, crossing check on b7ac6fd
     - ``PASS crossings 13 of 13 items passed``
   * - top, whole run (step 3)
     - ``SIGNOFF OPEN skua_ldm (not signed off): 31 passed; open:
       mutants``, crossings and record included; DRC with density and the
       extra rules, LVS and antenna clean
   * - partition, release run (step 3)
     - ``SIGNOFF PASS skua_lane: 30 passed``
   * - top, release run (step 3)
     - ``SIGNOFF FAIL skua_ldm (not signed off): 31 passed; failed:
       mutants``, since a release run allows nothing open (25 of 30 caught,
       the 'tool:' pending row)
   * - own checks (``make -k checks``, step 1)
     - 93 pass lines and one FAIL, ``FAIL spare_flops: skua_ldm: 136 spare
       flip-flops ... a free load of its own within 200 um for 125, ... 9
       without a domain, 2 with a fault`` (below). Among the passes:
       ``pass survivors: 5 mutants, 40 seeds each, 500 us a seed with legal
       resets, no port differed in 12,639,780 core cycles``; ``pass
       xfifo_reset: func slow: 931 reset pins; through them setup 0.282 ns
       aged to u_drain_engine.last_bin[6]`` (hold +0.504 ns aged at the
       fast corner); ``pass xfifo_reset bad: every corner failed with
       clk_core at 3.0 ns``; ``pass reset_x: 1032 samples, 0 with a control
       output unknown``; ``SCAN PASS`` with 8 and 40 chains
   * - ``make handoff`` (step 4)
     - 40 files, manifest on commit 2ed3bf6; ``model check: ran, 6 of 24
       groups over 0.020 ns with 0 values optimistic, largest 0.026 ns
       (clock_to_output_max at scan_out[19] on clk_core, func slow)``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - setup, slow, aged, partition
     - +0.345 ns
     - +0.382 ns (``stream_word[25]`` to ``scan_out[1]``)
   * - setup, slow, aged, top
     - +1.053 ns
     - +0.903 ns (``phase_bucket[1]`` into ``u_lane1``)
   * - hold, fast, aged, partition and top
     - +0.090, +0.072 ns
     - +0.090 ns (``cfg_addr[1]``), +0.052 ns (``adc_lg3[6]`` into ``u_lane3``)
   * - flat timing, aged setup slow, hold fast aged and fresh
     - +0.860, +0.029, +0.069 ns
     - +0.808, +0.044, +0.085 ns
   * - partitions' registers later than the top's (flat)
     - 0.156 to 0.163 ns
     - 0.049 ns slow, 0.109 ns typical, 0.141 ns fast
   * - timing with the fill estimate, aged setup and hold
     - +0.741, +0.056 ns
     - +0.540, +0.066 ns
   * - power, workload activity
     - 100.14 mW
     - 99.83 mW (20.42 mW a partition)
   * - static IR drop, partition and top
     - 0.097%, 0.145%
     - 0.063%, 0.144%
   * - current density, worst of the kit's limit
     - 20.0%
     - 18.8% (top grid, Metal1)
   * - synthesized cells, partition and top
     - 13,777 (2.0), 19,404
     - 13,777, 19,371
   * - partition utilization with the spares
     - 52.20%
     - 52.43%
   * - worst data transition, partition and top
     - 0.588, 0.620 ns
     - 0.613, 0.569 ns
   * - worst clock transition at a pin (own check)
     - 0.232, 0.263 ns
     - 0.233, 0.226 ns
   * - clock trunks
     - 249 and 8 nets
     - 268 and 8 nets, 0 wires below Metal4 or narrow
   * - timing views against flat timing
     - 0 optimistic, 0.023 ns pessimistic
     - 0.0001 ns optimistic, 0.018 ns pessimistic (own check)
   * - mutants, partition and top
     - 29 of 30, 25 of 30
     - 29 of 30 and 20 of 20, 25 of 30 and 19 of 20

Runs before the release
-----------------------

Partition clock. The first build of the 3.0 partition stopped in its
clock stage: for bank 0's sum SRAM the only tree net early enough lay
1,579 um from its clock pins, and the SRAM's clock buffer slewed 0.446 ns
at its input under the pins and 0.341 ns at the pins beside the net's
load, both over our 0.32 ns limit. 2988f51 lets the buffer also stand at
sixths of the way between, and a sixth of the way gave 0.306 and 0.267 ns
at an advance of 0.953 ns.

Top global route. The repaired global route of the 3.0 top listed one gcell
edge beside ``u_lane2``'s east side with capacity 10 and usage 10, among
574 hold cells and the partition diodes there, and the router's summary
called it one layer a track over with free tracks on the other. Eight
sites between the rows and the partitions, in place of four, moved the
edge beside ``u_lane1`` (capacity 8, usage 8, 399 hold cells), so the
floorplan went back to four sites. aeac78e makes the flow's check fail on
usage above capacity and pass edges at capacity. The detailed route then
finished with 0 violations at both levels, and the sign-off routing and
DRC checks pass.

Crossing reset. The own check ``check-xfifo-reset`` was first run on the
routed top with the hold ECO's extraction. Counting the registers under
the same reset gave -1.047 ns (a drain FIFO word) and counting the clock
gates of those registers gave -0.214 ns (a drain FIFO word's gate), both
paths that end in registers held in reset. Without them the worst path
was +0.284 ns of aged setup at the slow corner, into
``u_drain_engine.last_bin`` through the acknowledge.

Mutants (run mutants-3.0-1). ``signoff run signoff/skua_ldm.toml --only
lock,design,bench,coverage,mutants`` on 9c18091, as CI runs it: 25 of 30
with survivors 0, 6, 8, 16 and 31 and 19 of 20 in control logic (survivor
108, ``port_open`` stuck at 1 in the decoder's hold of its header), and the
partition 29 of 30 and 20 of 20. The five survivors are the mutations of
releases 1.2 to 2.1, numbered 7 and 9 for 6 and 8 in release 2.0's draw.

Not run or open
---------------

* The top's mutants stay at 25 of 30 on the 'tool:' pending row.
* Decap stays short of our droop rule: 825.4 of 1,135 pF in the partition
  and 469.9 of 992 pF at the top (the decap stages' own figures).
* ``make signoff`` ended with FAIL on the top's whole run (crossings and
  record, both mended before the later runs) and on the own spare check of
  the top: ``spare_c47_sdfrbpq_1_1`` and ``spare_c58_sdfrbpq_1_1`` have no
  free ungated leaf load of their own within 200 um, because each shares
  the one free load of its leaf (``clknet_leaf_46_clk_core``,
  ``clknet_leaf_107_clk_core``) with another spare; the other 125 of the
  127 top spare flip-flops with a domain, and all 22 of the partition, have
  one. The clock stage had lent both of them such a leaf. This is left open.
* The kit's antenna deck without diode credit was not run on the 3.0 top.
* The own benches' faults (``make bench-bad``) and the CONTROL test ran on
  the head's RTL outside this build.
