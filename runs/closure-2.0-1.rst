closure-2.0-1: timing closure of release 2.0 at 8.00 ns
======================================================

Both levels were taken from run placed-2.0-1 (commit d18e862) to routed,
filled and signed-off layouts at 8.00 ns, one change at a time, each judged
at the global route or on the sign-off command's own extraction. The runs
used the working build of commits fa6cdf0 to e1967d7, every layout stage at
four threads, the partition first and the top on its final views. The
sign-off command ran with ``--only`` between layouts and once whole
(``make signoff`` on commit 08b1e59, below).

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - gain
   * - east strip: the SRAM row 48 um west, rows between the last halo
       and the east edge; each output's ``sg13g2_buf_4`` at its pin with
       its register and buffers beside it (b37316e)
     - ``rd_sum[25]`` drove some 250 um from a ``buf_1`` below the SRAM
       row, where the legalizer had put the buffers of the pins beside the
       row
     - east outputs +0.044 to +0.139 ns at the global route
   * - the partition's setup repair aims at 0.30 ns (b37316e)
     - without a margin the repair stops at zero and gives the rest to
       area
     - part of the above
   * - the top's 22 phase delay cells marked dont-touch in every repairing
       stage; the partition's phase minimum input delay 0.20 ns (aa2c5ba,
       b0531f9, a231cc5)
     - the tree stage had taken the delay cells out (a DEF keeps no
       dont-touch), and the partition's hold repair put 0.49 ns of its own
       on each phase bit
     - partition phase inputs +0.178 to +0.645 ns at the global route
   * - wire capacitance per layer fitted to the sign-off extraction,
       scaled 1.12 and 0.88 by corner (21ff927), the top with its own fit
       (8b21590)
     - the estimates had read the partition's configuration read mux
       +1.675 ns, the extraction -0.438 ns; the top's column nets were read
       at half their capacitance
     - partition sign-off setup -0.297 to +0.408 ns; the top's 74
       transition misses gone
   * - the partition's east pins five tracks apart (a0b66a8)
     - up to 17 pins in 7.2 um of the edge; with the top's own fit the
       repaired global route left the gcell beside ``u_lane1``'s
       south-east corner one track short in three trials
     - no overflow; partition setup +0.408 to +0.328 ns
   * - Metal2 and Metal4 keep all their tracks in the top's global route
       (9c67746)
     - one or two gcell edges beside the partitions' east edges over by a
       track
     - no overflow at the three checks
   * - spare fallback: a spare flip-flop whose leaf ended over 200 um away
       takes another free leaf load within reach (2c48cf7)
     - the top's tree on the final views left ``spare_c01_sdfrbpq_1_1``
       273 um from its leaf
     - 35.2 um
   * - the top's hold ECO repairs slew and load on the extraction first
       (57fbede)
     - single column nets differ from the fit by up to a factor of two
     - nothing left to repair on this run
   * - the partition's trunk layer range set again in its route stage
       (e1967d7)
     - the route stage reads the global route from a file and had lost
       it: 513 trunk wires on Metal2 and Metal3 beyond the pins' 2 um
     - 0 wires below Metal4 or narrow
   * - the partition's frozen table removed (a231cc5)
     - its final DEF is the routed DEF unchanged, which the sign-off
       command refuses as a start
     -

No RTL was changed for timing. The one RTL change (fa6cdf0) makes the lane
mask take effect with ENABLE (run control-2.0-1, mutants-2.0-2).

Figures
-------

Aged setup at the slow corner and hold at every corner, from the sign-off
command's own extraction (``--only parasitics,slack,electrical,clocks``)
and from ``check-flat-timing`` on the same netlists and extractions:

.. list-table::
   :header-rows: 1

   * - timing
     - setup (ns)
     - hold (ns)
   * - partition alone
     - +0.328
     - +0.088
   * - top alone
     - +0.791
     - +0.083
   * - flat, slow, typical and fast corners
     - +0.673, +1.583, +2.095
     - +0.256, +0.147, +0.050
   * - levels' trees, flat, slow, typical and fast
     - partitions later by 0.065, 0.086, 0.095 (bound 0.20)
     -

At the global route the estimates gave, worst of each class (slow, aged):
partition ADC inputs +1.948, phase inputs +0.512, east inputs +0.897,
reset +0.479, east outputs +0.088, combiner +0.316, bank accumulate
+0.545, SRAM reads +0.916 to +1.225; top phase inputs +0.070, ADC inputs
+2.126, bank queues +0.710. With the fitted capacitances the global route
now reads lower than the extraction (east outputs +0.088 against +0.328
at sign-off for the partition's worst path).

The phase word's minimum (``make check-phase-minimum``): 0.287 ns at the
fast corner aged, 0.293 fresh, 0.702 at the slow corner, the same in
shift, against 0.20 ns. The SRAM taps all hang on ``clknet_1_0_0_clk_core``
with the buffer under the pins, advances 0.969 to 1.043 ns on the global
route (0.922 to 1.114 ns at the tree stage).

The top's hold ECO (``scripts/eco_room.py``, runs/eco-room-2.0.csv): 117
endpoints from six sessions, 120 ``sg13g2_dlygate4sd1_1`` added, no decap
cell moved, two other cells moved up to 3.84 um, the clock root replaced
as a ``buf_16`` at the core's edge. Both detailed routes end with 0
violations, the top's also after the ECO.

Cells and decap: the partition routed at 52.2% with its 253 spares
(51.97% without), 19,805 cells, decap 828.5 pF in 25,084 cells; the top
31,340 cells at the end, 19,384 synthesized, decap 468.7 pF in 15,251
cells; largest decap share 50.0% and 49.2% of a region's free sites.

Whole sign-off run
------------------

``make signoff`` on commit 08b1e59, whose layouts had the dense partition
pins and the top on the partition's fit, gave:

* skua_lane: 29 passed; failed frozen (the start was the final layout
  itself) and record (the recorded figures are release 1.4's at
  8.70 ns); DRC 3 of 3, LVS, antenna, IR and every timing check passed
* skua_ldm: 28 passed; failed electrical (74 pins over 0.8 ns, up to
  1.335 ns), levels (the partition's run failed) and record; mutants open
  on the 'tool:' row; DRC 3 of 3 with the decap in 1,833 s, LVS, IR, power
  99.18 mW against 110 and goals passed
* own checks: clock slew, TopMetal2 spacing, floorplan figures, slack
  table, flat timing, views, scan, reset X, survivors, spare flops and the
  phase minimum passed; the partition's trunk check failed (the route
  stage above)

Each failure has its change above. The current density and fill timing
checks of that run failed on inputs that we changed under them: the
partition was laid out again while the checks ran, so they read a DEF and
a filled GDS of two different layouts (``names FILLER_0_1007, which is
not in the layout``, and 16,304 ``touches metal of another net`` faults
in the fill extraction). They are judged again in the release run.

Trials not taken
----------------

* The top's own wire fit on the dense partition pins, twice, once with
  8 sites between the rows and the partitions: one gcell edge beside
  ``u_lane1``'s south-east corner over by a track each time.
* The band of 30 um east of every partition at full tracks on every layer
  for the top's global route: 185 gcell edges over at its east border.
* The slew repair on the extraction with the partition's fit at the top:
  the ECO's incremental global route left two gcell edges over.
* The top's setup repair aimed at 0.30 ns on its own fit: phase inputs
  -0.061 ns at the global route, since its buffers crowded the column.

Unchecked here: the fill timing estimate and current density on one
layout (release-2.0 runs them), the partition's path classes on its
extraction.
