closure-trials: the 52% outline, the clock trunk and flat timing
================================================================

A series of layout runs in a scratch checkout, from the commit after
afc4e57, that took the partition to a 3,000 um core and the top to the
outline it gives, moved the clock roots to the clock pins and closed flat
timing across the levels. Each stage of the layout takes seconds to a
minute, so we judged every change on the routed top and on the sign-off
command's slack and electrical checks (``--only slack,electrical``) and
our flat timing check. Nothing of these runs is committed but the scripts
that the last one used (commits 818313b and 180d534).

Partition
---------

* A core of 6,250 sites (3,000.00 um, 149 rows) placed at 51.0% and routed
  at 51.9%: setup +0.58 ns and hold +0.08 ns at the final stage, no router
  marker. The die is 3,009.60 x 570.78 um, 1,717,821 um2.
* The floorplan check's chain break after 494 flops was the check's own
  fault. Chain 6 ends on ``rd_sum[26]``, whose flop also drives the
  functional output of that name through a buffer, and the check took the
  first port that the last net reached. It now collects every port, and on
  a copy with one scan input cut it reports ``chain 4 breaks after 2 flops
  (0 next stages); 492 scan flops in no chain``.
* The check's growth from placement to routing is now 3 to 5%, from the
  4.3% of lane-final-2 (382,559 to 398,849 um2). It predicts 51.6 to 52.1%
  for a layout that routed at 51.8%.

Top global route
----------------

The first top on the new outline, with the flow of top-final-3, routed
without overflow. The changes for the clock trunk below then overflowed
one gcell edge by one track in the column beside the partitions' east
edges, at a different place in almost every run:

.. list-table::
   :header-rows: 1

   * - change
     - overflow after repair
   * - root buffer moved to the clock pin after the tree
     - 1 edge, x 3,081.6 to 3,088.8 um, with the trunk ``clknet_0_clk_core``
       among its nets
   * - cells kept to 40% density within 30 um of the partitions' east
       edges while placing
     - 1 edge, same column
   * - partition taps 80 um east of the edges
     - 1 edge, x 3,067.2 to 3,074.4 um (half inside the partition,
       capacity 8), beside the column of partition diodes
   * - diodes 10 um from the edge
     - 1 edge on Metal4, x 3,081.6 to 3,088.8 um
   * - Metal4 kept whole within 30 um of the east edges (region adjustment)
     - 14 edges at the partitions' north and south ends: the region rule
       cut Metal4's capacity from 360,968 to 356,316 tracks. Taken back.
   * - Metal4 at 5% adjustment instead of 10%
     - none
   * - partition views on the sign-off extraction (below), more hold cells
     - 1 edge, the half-blocked gcell again
   * - partition pins along the whole east edge, not only below the SRAM
       row
     - none
   * - no diode on the partitions' clock pins
     - 1 edge on Metal2, x 3,081.6 um
   * - diodes spread over five columns 4 um apart
     - 1 edge, same column
   * - Metal2 at 5% adjustment
     - 1 edge, x 3,189.6 um
   * - repaired nets routed incrementally instead of in full
     - 3 edges. Taken back.
   * - top hold margin back to 0.10 ns (now that the views carry the
       derates), 937 hold cells instead of 1,262
     - none

The first clean rebuild of the committed scripts then overflowed one edge
again (x 3,117.6 um), because the top's netlist now carries the RTL's
array register names and places a little differently. The repaired route
had kept the critical nets straight by their slack. Routed by congestion
alone (``-critical_nets_percentage 0``) it ended without overflow, and
slew and load are repaired once more on those longer routes: two
``rebuffer`` inputs had read 0.861 and 0.841 ns of slew against 0.8 ns in
the sign-off electrical check.

The cause is the demand of the partition pins' wires, which leave the
partition on Metal3 and Metal5 and turn north or south in the first gcells
beside the edge, where the partition blocks half a gcell and the diodes
and hold cells of the partition inputs stand. Spreading the pins over the
whole 570 um of the edge, the diodes over five columns and the trunk 80 um
out, and fewer hold cells, each took some of that demand. The detailed
router closed every run without a marker, so giving the vertical layers
5% more of their tracks is safe there.

Clock trunk
-----------

The top's ``clk_core`` pin was drawn on Metal3 at 0.20 um and its root
buffer stood at the centre of the sinks, 330 um away, so the port net
left the pin on narrow metal. The pins of ``clk_core`` and ``clk_link`` are
now 1.60 x 0.80 um on Metal5, at the mean height of their sinks, and the
tree's root buffer is moved beside the pin after the tree is built. Adding
our own buffer at the pin before the tree did not serve: the tree builder
put its own root at the centre again.

Two more faults came from the router. A partition diode halfway along a
tap's net made the trunk jog between tracks, and the router drew the jog's
via landing as a 0.34 um taper at 0.20 um (``clknet_leaf_0_clk_core`` at
3,120.86 299.36 um). The partitions' clock pins now get no diode: their tap
buffer drives them straight on Metal5, so its own diffusion guards the
wire. Antennas at the top are repaired with diodes only, since a bridge on
a trunk net is drawn at the default width. The last run's trunk report
lists no wire below Metal4 or narrower than 0.40 um at either level.

Flat timing
-----------

Flat hold at the fast corner failed on the top's output ports, where the
flat analysis counts the budgets from the mean arrival over every register
of both levels. In that analysis the top's registers arrived 0.112 ns
before the partitions' registers in top-final-3, and 0.135 ns before them
in one of these trials, while the flow's own balance report put them
level. We traced two causes:

* The partition's views were timed on the layout tool's extraction. Read on
  the sign-off extraction, the mean clock arrival at the partition's
  registers at the fast corner is 0.749 ns, against 0.676 ns on the layout
  tool's, so the top balanced against a tree 10% too short. The views are
  now timed on the sign-off command's own extraction of the final
  partition (``--only parasitics``), one SPEF a corner.
* The views were written without the derates, which left the partition's
  own clock and data paths out of the setup and hold checks at its inputs.
  They now keep the derates. The top's model, built the same way, then
  meets the flat analysis at its ports within 0.018 ns.

What remained was a few tens of picoseconds at ports whose reference
register is a partition's, with the two trees' slow-to-fast ratios apart,
so that no single tree meets both corners exactly. A hold ECO stage closes
it from the flat analysis itself: the routed top is extracted by the
sign-off command, timed flat with the partition's netlist in both modes at
three corners, and every endpoint of the top's own logic under 0.05 ns of
hold gets one delay cell (98 endpoints: the stream outputs, ``scan_out[36]``
and the removal checks of ``u_core_xfifo_sync`` against ``rst_core_n`` in
shift).

.. list-table::
   :header-rows: 1

   * - flat, worst hold (ns)
     - top-final-3
     - before the ECO
     - after the ECO
   * - func, fast
     - -0.049
     - -0.027
     - +0.050
   * - shift, slow
     - +0.162
     - -0.027
     - +0.126
   * - shift, fast
     - -0.049
     - -0.027
     - +0.050

One delay cell an endpoint left ``fb_word1[17]``, at -0.098 ns before the
ECO, at -0.019 ns after it on the rebuilt top. The ECO now adds enough
cells for each endpoint's deficit, at 0.09 ns a cell at the fast corner,
and never more than the endpoint's setup slack at the slow corner allows
at 0.30 ns a cell (166 cells for 105 endpoints there).

After the ECO, flat setup is at least +0.531 ns aged and +1.028 ns fresh,
and flat hold at least +0.050 ns aged and +0.069 ns fresh, in both modes
at all three corners. The partitions' registers arrive 0.051 ns after the
top's at the fast corner and 0.149 ns before them at the slow one; the
flat check now holds this to 0.20 ns.

Also found
----------

* With the trunk changes ``scan_en`` lost its buffer tree: 14 ``SCE`` pins
  at 1.079 ns of slew against 0.8 ns in the sign-off electrical check.
  The top's repairs ran with ``scan_en`` held at 0 by the functional
  constraints, so the net was never seen. It is now left free during the
  top's repairs, as in the partition.
* The partition's slack reads +0.768 ns setup and +0.087 ns hold, and the
  top's +0.591 ns and +0.070 ns, in the sign-off command's slack check on
  the last trial.

Not checked here: the whole sign-off runs, which the clean rebuild of the
committed scripts makes (see the runs table).
