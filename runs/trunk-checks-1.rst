trunk-checks-1: trunk wires and spare flip-flops
================================================

Release 1.3 puts spare cells into both routed databases, so the clock
trunks must be shown unchanged and the spare flip-flops must have a clock
they can use. We ran the three new targets of ``mk/trunks.mk`` (commits
f3adbbb, 5dfcc9d and 0668c49) on the final layouts of release 1.2 and on
the development build as it stood while the spare stage was being brought
up, which is not a release. Every output went to a scratch folder outside
the build.

.. list-table:: Layouts read
   :header-rows: 1

   * - layout
     - sha256 (first 12)
     - spare cells
   * - release 1.2 partition, ``skua_lane.def``
     - a8352fc4d974
     - none
   * - release 1.2 top, ``skua_ldm.def``
     - d1255ccc3757
     - none
   * - development build partition (final stage of 20:57)
     - 28e8bdba839f
     - 368 in 16 clusters
   * - development build top (final stage of 21:05)
     - 04f5bed07094
     - 1,564 in 68 clusters

Trunk wires
-----------

The references ``runs/trunks-1.2-skua_lane.txt`` (261 nets, 13,031 lines)
and ``runs/trunks-1.2-skua_ldm.txt`` (6 nets, 182 lines) were written by
``make trunk-wires-reference`` from the release 1.2 layouts. The trunk nets
chosen are the same 261 and 6 nets that the clock trunk check reports on
those layouts, and all of them carry the ``clock_trunk`` rule.

.. code-block:: text

   make check-trunk-wires TRUNK_LANE_DEF=<dev>/skua_lane.def TRUNK_TOP_DEF=<dev>/skua_ldm.def \
       TRUNK_PARTITION_LEF=<dev>/skua_lane.lef TRUNK_DIR=<scratch>

   pass trunk_wires: skua_lane: 261 trunk nets and 13031 lines of <dev>/skua_lane_dev.def against 261 nets and 13031 lines of runs/trunks-1.2-skua_lane.txt, every line equal
   pass trunk_wires: skua_ldm: 6 trunk nets and 182 lines of <dev>/skua_ldm_dev.def against 6 nets and 182 lines of runs/trunks-1.2-skua_ldm.txt, every line equal

So the spares and their tie routing in that build moved no trunk wire at
either level. Each comparison takes 3 to 4 s.

The bad layouts were made from the release 1.2 layouts, and each one failed
as it must (``make check-trunk-wires-bad``, 27 s):

.. list-table::
   :header-rows: 1

   * - bad layout
     - result
   * - top, Metal5 segment of ``clknet_0_clk_core`` at y 1701.84 um moved
       up one track (0.42 um)
     - FAIL, 1 of 6 nets differ: ``clknet_0_clk_core``
   * - top, ``Via4_YX`` of ``clknet_0_clk_core`` at (3151.20, 1701.84) left
       out
     - FAIL, 1 of 6 nets differ: ``clknet_0_clk_core``
   * - top, that segment's y written ``170184O``
     - FAIL, a point that is not a number in net ``clknet_0_clk_core``
   * - partition, ``( PIN clk_core )`` renamed on its net
     - FAIL, no net on the clock port ``clk_core``
   * - a layout that does not exist
     - FAIL, layout is missing or empty

.. code-block:: text

   clknet_0_clk_core: 1 of its lines only in the reference, 1 only in the layout
     - clknet_0_clk_core routed wire Metal5 400 clock_trunk 3147360 1701840 3151200 1701840
     + clknet_0_clk_core routed wire Metal5 400 clock_trunk 3147360 1702260 3151200 1702260

Spare flip-flops on test layouts
--------------------------------

``make spare-flops-test`` was run with ``SPARE_TEST_SOURCE`` set to the
release 1.2 top and the release 1.2 partition views (28 s in all). The
script added cluster ``c90`` (a tie cell, a ``sg13g2_buf_8`` hung on
``clknet_8_11__f_clk_core`` to make a new leaf, one flop on that leaf and
one with its clock tied) and, for the gated copy, cluster ``c91`` (one flop
on the gated leaf ``clknet_leaf_0__00811_`` and one on the full ungated
leaf ``clknet_leaf_100_clk_core``). Their places overlap other cells and
were not legalized.

.. csv-table::
   :header: flop, clock, gated, leaf fanout, worst transition (ns), nearest leaf offered, distance (um), verdict

   ``spare_c90_sdfrbpq_1_0``, leaf, no, 1, 0.043, , , ok
   ``spare_c90_sdfrbpq_1_1``, tied, , , , ``spare_c90_buf_8_0_leaf``, 20.00, ok
   ``spare_c91_sdfrbpq_1_0``, leaf, yes, 8, 0.169, ``spare_c90_buf_8_0_leaf``, 93.26, a clock gate lies on its path
   ``spare_c91_sdfrbpq_1_1``, leaf, no, 9, 0.229, ``spare_c90_buf_8_0_leaf``, 92.54, leaf fanout 9 over 8

The good copy passed, and the gated copy, the copy without spares and the
picture of that copy failed:

.. code-block:: text

   pass spare_flops: skua_ldm: 2 spare flip-flops of 4 spare cells, 1 on leaves, 1 tied, parasitics placement
   FAIL spare_flops: skua_ldm: 4 spare flip-flops of 7 spare cells, 3 on leaves, 1 tied, parasitics placement, 2 with a fault
   FAIL spare_flops: no instance named spare_* in <scratch>/skua_ldm_none.def
   picture-spares: no instance named spare_* in <scratch>/skua_ldm_none.def
   pass spare_flops test

The test needs a leaf of its own because release 1.2 has almost no room on
its ungated leaves:

.. list-table:: ``clk_core`` leaves of release 1.2
   :header-rows: 1

   * - level
     - ungated leaves
     - of them with 8 sinks
     - ungated with room
     - gated leaves
   * - ``skua_lane``
     - 217
     - 216
     - 1 (``clknet_leaf_86_clk_core``, 7 sinks, 0.160 ns)
     - 435
   * - ``skua_ldm``
     - 149
     - 149
     - 0
     - 643

The same spare list run under OpenROAD 26Q2 instead of the checks' timing
engine gave a byte-identical CSV on the good copy.

Spare flip-flops of the development build
-----------------------------------------

.. code-block:: text

   FAIL spare_flops: skua_lane: 32 spare flip-flops of 368 spare cells, 0 on leaves, 0 tied, parasitics placement, 32 with a fault
   FAIL spare_flops: skua_ldm: 136 spare flip-flops of 1564 spare cells, 0 on leaves, 136 tied, parasitics placement, 136 with a fault

In the partition no spare flip-flop has a net on ``CLK`` (verdict ``clock
pin open``), while their ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are tied.
At the top all 136 have their clocks tied, and each fails on ``no ungated
clk_core leaf with room``, since none of the 149 ungated leaves has a free
sink. Until the spare stage leaves room on ungated leaves, or adds leaves
of its own, a tied spare flip-flop at the top has nowhere to join.

Pictures
--------

.. figure:: trunk-checks-1-test.png
   :width: 100%

   Release 1.2 top with the test clusters c90 and c91 (gated copy).

.. figure:: trunk-checks-1-lane.png
   :width: 100%

   Development build partition, 16 clusters.

.. figure:: trunk-checks-1-top.png
   :width: 100%

   Development build top, 68 clusters.

The frames at the top show that many clusters are split: of the 1,564 spare
cells, 100 stand more than 500 um from the median place of their cluster,
among them 79 of the 136 flip-flops, in 40 of the 68 clusters. Most of
these went to the narrow strip of rows west of the partitions (cluster c39
has its two flip-flops at x 41.76 um and the rest near x 3,100 um), so one
cluster spans up to 3,491 um and its tie wires cross the die. In the
partition 8 spare cells stand more than 500 um from their cluster's median place, and the clusters span up to 872 um.

Not checked
-----------

* Transitions come from the placement estimate, not an extraction.
* The test spares are not legalized, and their new leaf is not routed.
* Neither target is part of ``make checks``.
* Nothing was run on a released 1.3 layout, as there is none yet.
