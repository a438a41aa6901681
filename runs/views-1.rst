views-1: the partition's timing views against its flat timing
==============================================================

The top reads each partition copy through the view of its corner, and
until now only the top's own hand-off model was compared with flat timing.
We ran the new own check on the build of release 1.2 (commit 77c3649),
whose partition is that of lane-final-3, unchanged since release 1.0. The
check's files are those of commit 7015eaf, and its output went to a
scratch folder outside the build:

.. code-block:: text

   make check-views CHECKS_DIR=<scratch folder>

It read the views ``build/skua_lane/final/skua_lane_{slow,typ,fast}.lib``,
the sign-off run's ``build/signoff/skua_lane/layout/final.v`` and
``parasitics/<corner>.spef``, and ``constraints/skua_lane_func.sdc``. The
views were written from the extraction in
``build/skua_lane/final/extraction``, whose three SPEF files equal the
sign-off run's apart from their date line.

Result
------

The check passed at every corner. Each side times 750 values at 375 ports,
and 734 of them are timed on both sides at each corner, 2,202 in all. The
other 16 are untimed on both sides: ``scan_en``, held at 0,
``cfg_wdata[31:26]``, which nothing reads, and hold at ``lane_id``, a false
path. There is no arc from an input straight to an output on either side.

.. code-block:: text

   pass view_check: 3 corners, 2202 values, worst optimistic 0.0003 ns (clock_to_output_min at rd_sum[21], fast), worst pessimistic 0.0233 ns (clock_to_output_max at rd_sum[28], slow)

Worst difference of each corner by kind, in ns, with its port. No value is
optimistic by more than the tolerance of 0.020 ns.

.. csv-table::
   :header: corner, kind, values, worst optimistic, worst pessimistic, pessimistic over 0.020 ns

   slow, setup, 162, 0.0001 (``cfg_wdata[6]``), none, 0
   slow, hold, 160, 0.0001 (``adc_lg[5]``), 0.0001 (``op_charge[13]``), 0
   slow, clock to output max, 206, none, 0.0233 (``rd_sum[28]``), 152
   slow, clock to output min, 206, 0.0001 (``cfg_rdata[22]``), 0.0022 (``scan_out[0]``), 0
   typ, setup, 162, 0.0001 (``rst_core_n``), none, 0
   typ, hold, 160, 0.0001 (``cfg_wdata[14]``), 0.0001 (``cfg_wdata[21]``), 0
   typ, clock to output max, 206, none, 0.0193 (``rd_sum[11]``), 0
   typ, clock to output min, 206, 0.0001 (``rd_sum[33]``), 0.0014 (``upd_bin[11]``), 0
   fast, setup, 162, 0.0001 (``cfg_wdata[23]``), none, 0
   fast, hold, 160, 0.0001 (``adc_hg[6]``), 0.0001 (``cfg_wdata[17]``), 0
   fast, clock to output max, 206, none, 0.0174 (``rd_sum[11]``), 0
   fast, clock to output min, 206, 0.0003 (``rd_sum[21]``), 0.0009 (``cfg_rdata[0]``), 0

By port group the ADC and phase inputs, ``rst_core_n`` and ``lane_id`` agree
within 0.0001 ns at every corner, and ``scan_out`` is at most 0.0211 ns
pessimistic (slow). Each view's mean lies on its own corner's flat
timing, for example the fast view's clock to output min at 0.980 ns
against 2.235, 1.438 and 0.980 ns flat at the slow, typical and fast
corners.

The latest clock to output is the only kind that differs by more than a
few picoseconds. With all four derates set to 1.0 on both sides (a
scratch copy of the constraints), it agrees within 0.004 ns at every
corner. The 0.023 ns is therefore consistent with the late cell derate of
1.11 applied to the view's output arcs, which include the partition's
wires, where flat timing derates those wires by 1.05. The setup and hold
arcs already hold the partition's derates, so that scratch run read them
up to 0.656 ns (setup at ``lane_id``) and 0.245 ns (hold) pessimistic.

The exception ``set_max_delay 8.70 -ignore_clock_latency`` from
``lane_id`` is left out of both sides, as the hand-off model check leaves
out what a Liberty cell cannot hold. With it kept (a scratch copy of the
check's Tcl), the view's setup at ``lane_id`` is optimistic by 1.515 ns at
the slow corner, 1.000 ns at the typical and 0.700 ns at the fast, the
clock latency that the exception denies and the setup arc counts. The top
ties ``lane_id`` off, so no path reaches it.

The hand-off's func models of the partition
(``build/handoff/skua_lane/liberty/skua_lane_func_*.lib``), which equal
these views but for their library name, gave the same figures with
``CHECK_PARTITION_LIB`` and ``CHECK_VIEW_LIBRARY`` pointed at them.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - views-1
   * - partition views against flat timing
     - not compared
     - 2,202 values, none optimistic by more than 0.0003 ns, pessimistic
       by up to 0.0233 ns
   * - in ``make checks``
     - no
     - yes, ``check-views``

The whole target took 2.6 s, each of its six sessions 1 s or less.

Failing inputs
--------------

Both layout tools refuse to write a timing model with several corners
loaded unless a scene is named. With the three corners loaded and the
fast scene named, OpenROAD 26Q2 wrote a fast view whose head gives the
slow corner's conditions and whose clock to output lies on the slow
corner's flat timing. The check, given that view with the release's slow
and typical views, failed (scratch paths shortened here and below):

.. code-block:: text

   FAIL view_check: 528 values optimistic by more than 0.020 ns, worst 1.436 ns (clock_to_output_min at cfg_rdata[9], fast); 3 other failures, first: fast view: library skua_lane_fast at 1.08 V and 125.0 C, expected skua_lane_fast at 1.32 V and -40 C
     fast view: 206 of 206 clock_to_output_max values lie nearer flat timing at slow than at fast, first at cfg_rdata[0]
     fast view: 206 of 206 clock_to_output_min values lie nearer flat timing at slow than at fast, first at cfg_rdata[0]

All 160 hold values are optimistic, by up to 0.099 ns (``upd_grant``), all
206 earliest outputs by up to 1.436 ns, and all 162 setup values by up to
0.270 ns. That view also differs from ours in form (scalar checks, no
early output arcs), so its setup and hold do not match any one corner.

The fast view cut at 500,000 of its 1,132,390 bytes failed to read:

.. code-block:: text

   FAIL view_check: read_liberty <scratch>/skua_lane_fast.lib: STA-0164
   FAIL view_check: <scratch>/views/view_fast.tsv is missing

The fast view with the pin group of ``upd_valid`` deleted failed with
``FAIL view_check: port upd_valid of the netlist is not in
<scratch>/skua_lane_fast.lib``. A table with one field separator replaced
failed with ``cannot read 'setup adc_hg[6] ...'``, and a missing netlist
with ``netlist ... is missing or empty``.

Our layout tool, with the three corners loaded and the fast corner named,
wrote a fast view equal to the release's except for the clock pin's
``minimum_period``, 7.939 ns (the slow corner's) against 3.460 ns. The
check passed on it, because it does not compare that value.

Not compared
------------

* The shift mode. The views are written in func, and the hand-off's shift
  models of the partition are not checked.
* The clock pin's ``minimum_period``, ``min_pulse_width`` and clock tree
  arcs, pin capacitances, transition limits and output transitions. The
  top's clock balance reads the views' ``.clock`` files, not these arcs.
* Loads and slews other than the SDC's: every output carries 0.020 pF and
  every input and the clock have an ideal edge, so the view's tables are
  read at one point each.
* The timer of the sign-off command. Both sides are timed by the same
  timing engine as the other own checks.
* The arcs straight through were checked only on a small made-up view,
  since the partition has none.
