placed-2.0-1: both levels of release 2.0 to the global route at 8.00 ns
=======================================================================

The first synthesis and layout of release 2.0's new base, commit d18e862,
on the partition budgets of 47b2881. Both levels ran from synthesis through
placement with the spares, the clock tree with hold repair, decap and the
global route with its repair, one stage a session at four threads, the
partition first and the top after it. Nothing was routed in detail. The top
read the partition's early views from its clock tree stage
(build/skua_lane/early, one corner a session on the placement estimate).

::

    make synth-lane place-lane cts-lane views-early-lane decap-lane global-lane \
         synth-top place-top cts-top decap-top global-top
    make check-path-classes CLASS_STAGE=place     # and cts, global
    make spare-flops LEVEL=... SPARE_DEF=build/LEVEL/route/LEVEL_global.def \
         SPARE_SPEF=build/LEVEL/route/LEVEL_global_slow.spef
    make check-flat-timing CHECK_MODES=func ...   # on both levels' global netlists and SPEFs
    make picture-spares LEVEL=skua_lane SPARE_DEF=build/skua_lane/decap/skua_lane_decap.def \
         PICTURE_PARTITION_LEF= SPARE_PICTURE=runs/skua_lane_place_2.0.png
    make picture-spares LEVEL=skua_ldm SPARE_DEF=build/skua_ldm/decap/skua_ldm_decap.def \
         PICTURE_PARTITION_LEF=build/skua_lane/early/skua_lane.lef SPARE_PICTURE=runs/skua_ldm_place_2.0.png

The layout stages took 58 s together, and a second run of them gave the
same figures.

Cells and utilization
---------------------

Standard cells without fill and decap. The partition's utilization counts
its SRAMs over its core, and the top's cell area is given over the west
strip and east column (1,188,440 um2).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized, without buffers and ties
     - placed, without buffers
     - after the tree
     - at global route
     - utilization placed, tree, global
   * - partition
     - 13,828, 13,372
     - 18,820, 15,847 (253 spares)
     - 19,697, 15,898
     - 19,973, 15,910
     - 51.2%, 52.1%, 52.2%
   * - top
     - 19,433, 17,952
     - 25,702, 19,343 (1,564 spares)
     - 26,940, 20,209
     - 30,283, 23,236
     - 47.8%, 49.0%, 51.7%

The pictures runs/skua_lane_place_2.0.png and runs/skua_ldm_place_2.0.png
show both levels after decap: cells in grey, decap in green, the spare
clusters in red with their frames. Both global routes ended without overflow (``check global route: no
overflow`` twice at the top). Decap, spare lists and SRAM taps are given in
the floorplan note (Decap, and the partition's Clock tree and Spare
cells), from this run.

The sign-off command's early run on both placed layouts, spares in place
(``--early build/LEVEL/place/LEVEL_placed.def``), gave ``SIGNOFF
PARTIAL`` with every check that it runs passing: exceptions, sdc (22 of 22
and 23 of 23) and constrained, the top's without the partition's Liberty,
which its configuration takes from the final views. The floorplan check
passed 6 of 6 targets.

Setup by path class
-------------------

Worst setup at the slow corner, aged by the constraints' derates, with the
uncertainty, from ``check-path-classes``: at placement with ideal clocks,
after the tree on the placement estimate, and at the global route on its
estimate. Hold is the worst at the fast corner at the global route.

.. list-table::
   :header-rows: 1

   * - class
     - placed (ns)
     - after the tree (ns)
     - global route (ns)
     - hold, fast (ns)
   * - partition, ADC inputs (4.15 ns)
     - +2.684
     - +1.943
     - +2.019
     - +0.098
   * - partition, phase inputs (6.25 ns)
     - +0.735
     - +0.064
     - +0.178
     - +0.122
   * - partition, east inputs (4.35 ns)
     - +0.837
     - +0.728
     - +1.196
     - +0.098
   * - partition, reset recovery (2.5 ns)
     - +0.764
     - +0.747
     - +0.841
     - +0.194
   * - partition, east outputs (6.5 ns)
     - -0.646
     - +0.002
     - +0.044
     - +0.145
   * - partition, combiner
     - +0.443
     - +0.274
     - +0.463
     - +0.098
   * - partition, bank accumulate
     - +0.449
     - +0.825
     - +0.864
     - +0.278
   * - partition, SRAM read, worst of four
     - +0.094
     - +0.929
     - +0.934
     -
   * - partition, SRAM input setup, worst of four
     - +4.972
     - +4.044
     - +4.331
     - +0.209
   * - top, phase inputs behind their delay cells
     - +1.204
     - +0.548
     - +0.107
     - +0.149
   * - top, ADC inputs
     - +3.782
     - +2.050
     - +1.764
     - +0.146
   * - top, bank queues
     - +1.455
     - +1.064
     - +0.805
     - +0.065
   * - flat, both levels linked
     -
     -
     - +0.064
     - -0.150

Flat timing (``flat_timing.tcl`` on the global netlists and SPEFs of both
levels, ``func``) failed: aged setup +0.064 ns and hold -0.215 ns at the
slow corner, -0.150 ns at the fast one, and the partitions' registers
0.636 ns before the top's own at the slow corner (bound 0.20 ns). Fresh,
setup is +0.525 ns and hold -0.077 ns. The fill's estimate was not run.

::

    FAIL flat_timing: func slow: aged setup 0.064 TNS 0.000, hold -0.215 TNS -2.589; fresh setup 0.525,
      hold -0.077; partitions' registers later by -0.636 ns
    clock balance clk_core slow: 5224 top registers at 2.929 ns, partition registers at 2.471 ns,
      partitions later by -0.457 ns

What the thin classes call for
------------------------------

Against the target of +0.20 ns, four classes fall short at the global
route. No RTL was changed. The gains are estimates from the paths above.

* Partition east outputs, +0.044 ns (``rd_sum[25]``). The register's own
  output buffer, an ``sg13g2_buf_1``, drives 74 fF to the pin in 0.45 ns.
  Floorplan: the ``rd_*`` and ``cfg_rdata`` output registers and their
  port buffers kept within about 50 um of the east edge, and port buffers
  of ``buf_4``, about +0.3 ns. Clock: those registers clocked from a higher
  level of the tree, as the SRAMs are, up to +0.2 ns against their own
  input paths. RTL: none needed.
* Partition phase inputs, +0.178 ns (+0.064 after the tree). The
  partition's own hold repair put an ``sg13g2_dlygate4sd2_1`` and a
  ``buf_1`` (0.49 ns at the slow corner) on each phase bit for its minimum
  input delay of 0, while the top already delays the word by its own delay
  cells. A minimum input delay for ``phase_*`` of what the top's cells
  guarantee at the fast corner would drop the partition's cells, about
  +0.45 ns. Clock: the phase registers sit at the tree's west end, 0.34 ns
  before the budget's reference. RTL: none needed.
* Top phase inputs, +0.107 ns (+0.548 after the tree). The top's own
  registers, whose mean is the budget's reference, moved from 2.548 to
  2.929 ns between the tree's estimate and the global route's. Clock: a
  tree balanced to the partition's registers, which its final views give,
  about +0.38 ns. The partition's phase cells above come off these paths
  too, about +0.45 ns more.
* Flat, +0.064 ns on the top's synchronized core reset into the
  partitions' registers (recovery), and -0.215 ns of hold from the
  partitions' ``cfg_rdata`` into the top's boundary registers. Both follow
  from the 0.636 ns between the levels' trees: the early views put the
  partition's insertion about 0.2 ns later than its own global route does,
  and the top's tree grew by 0.38 ns at its global route. Clock: the top's
  tree built on the partition's final views, as ``make signoff`` does, about
  +0.4 ns of setup and the hold back above 0. RTL: a reset stage beside each
  partition's east edge would free most of the cycle for the recovery path,
  at one more core cycle of reset.

Checks seen to fail
-------------------

* The spare list with ``SPARE_REACH`` 200 on release 1.4's final layouts
  (the partition on its sign-off extraction, the patched top on the ECO
  configuration's): ``FAIL spare_flops: skua_lane: ... a free load of its
  own within 200 um for 1 ... 21 with a fault`` and, at the top, 115 of 136
  flops with a fault. On this run's global routes both levels pass.
* The decap stage with ``DECAP_FILL=0.7``: ``check decap share: 70.0% of
  the free sites in region 43,4, above 50%``. It had reached its aim of
  1,135 pF within 678 um of the SRAM row and the clock root, where with
  half the sites it fills every region.
* ``check-path-classes`` fails at the slow corner on the classes named
  above, and passes at the fast corner.

Fails and trials on the way
---------------------------

* The tree stage stopped on ``u_bank0.u_sums``, whose SRAM clock buffer
  under its pins read 0.411 ns of input slew on the root net 2,121 um away
  (limit 0.32 ns). The buffer may now stand beside the tap net's nearest
  load.
* The early views first read 2.424 ns of mean clock arrival at the slow
  corner (1.8 ns in the tree stage itself): the estimate lacked the signal
  layers. The top's tree, balanced to them, gave two partitions one tap
  driver. The views and the checks' placement estimate now set the layers,
  and shared tap drivers are split.
* At the top the tree builder gave the spares of the west strip, and five
  leaves in the column, to spares alone, and the stage stopped on leaves
  with no load left. West-strip flops now have no domain, and an emptied
  leaf takes a register.
* With decap beside the partitions' sides the top's repaired global route
  left one gcell edge over by a track beside ``u_lane1``. That band is now
  kept out.
* The partition's placed layout failed the floorplan check on 22 scan flops
  in no chain, the spares, which the check now counts apart.
* Trials of the partition's tree and global route ran at eight threads
  before the stages were set to four. Every figure here is from four.

Unchecked: the detailed route, the top's hold ECO, fill and its timing
estimate, the final views, sign-off. The spare lists' leaf transitions
with the spares joined are on a placement estimate.
