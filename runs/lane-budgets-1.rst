lane-budgets-1: the partition's port budgets at 8.00 ns from flat timing
========================================================================

Release 2.0 runs ``clk_core`` at 8.00 ns. The top's paths to the
partition's pins keep their length at any period, so we measured them on
release 1.4's routed layouts and set the partition's budgets from them
(Skua-LDM constraints note, Partition ports). The run read the release
1.4 build, unchanged since its release run:

* the top, ``build/signoff/skua_ldm_eco/layout/final.v`` and
  ``parasitics/slow_1p08V_125C.spef``, the sign-off netlist and extraction
  of the patched top that release 1.4 signed off
* the partition, ``build/signoff/skua_lane/layout/final.v`` and
  ``parasitics/slow_1p08V_125C.spef``
* ``constraints/skua_ldm_func.sdc`` and ``skua_lane_func.sdc`` of commit
  513497f (``clk_core`` at 8.00 ns, the partition's budgets still those of
  8.70 ns), and the same files with ``create_clock -period 8.70`` in a
  scratch copy

Each session ran in the checks' timing engine (``CHECK_STA``, 3 threads),
from the scripts now kept in scripts/budgets/ (port_figures.tcl for the
figures at each leaf pin, flat_through.tcl and lane_slack.tcl for the
slacks, combine.py for the table), in the style of
scripts/checks/flat_timing.tcl, that
read the design with the procedures of scripts/checks/views.tcl. Every
loaded driver was annotated. A session took about a minute.

Method
------

For each period two sessions ran at the slow corner, aged (the SDC's own
derates):

* flat: the top linked with four partition netlists, the partition's SPEF
  read once for each instance, the top's func SDC
* alone: the partition under its own func SDC

Each port bit is read at its leaf pins inside the partition, which are the
same in both sessions: the input buffer that loads an input (or
``rebuffer3721`` on ``rst_core_n``), and the output or hold buffer that
drives an output. An input gives its latest ``clk_core`` arrival there,
and an output its earliest required time, both counted from the mean of
early and late clock arrival over that partition's registers, macros left
out:

.. list-table::
   :header-rows: 1

   * - session
     - registers
     - mean ``clk_core`` arrival
   * - flat, ``u_lane0`` to ``u_lane3``
     - 3,964 each
     - 2.288, 2.266, 2.283, 2.282 ns
   * - alone
     - 3,964
     - 1.915 ns

The top's figure is the budget that the partition's own timing would need
to see the flat timing at that pin. For an input it is the budget that the
alone session read plus the flat arrival less the alone arrival. For an
output it is that budget plus the alone required time less the flat one.
The input figures therefore hold the partition's ``sg13g2_buf_4`` driver
model: the plain flat arrival at the pin lies about 0.16 ns later (4.096 ns
for ``adc_hg[0]`` of ``u_lane3``, 6.178 ns for ``phase_bucket[7]`` of
``u_lane0``).

Figures
-------

Worst of each port over its bits and the four partitions, at 8.00 ns. At
8.70 ns every figure was the same to within 0.001 ns (``upd_valid`` and
``cfg_rvalid``).

.. csv-table::
   :header: port, pins, top's figure (ns), at

   ``adc_hg``, 48, 3.935, ``u_lane3/adc_hg[0]``
   ``adc_lg``, 48, 3.899, ``u_lane2/adc_lg[1]``
   ``phase_rf``, 48, 6.000, ``u_lane3/phase_rf[8]``
   ``phase_bucket``, 40, 6.018, ``u_lane0/phase_bucket[7]``
   ``rst_core_n``, 4, 2.266, ``u_lane2/rst_core_n``
   ``upd_grant``, 4, 1.805, ``u_lane3/upd_grant``
   ``hist_armed``, 4, 0.685, ``u_lane1/hist_armed``
   ``op_addr``, 84, 1.594, ``u_lane3``
   ``op_charge``, 168, 1.703, ``u_lane3``
   ``op_kind``, 20, 1.492, ``u_lane3``
   ``op_valid``, 8, 1.601, ``u_lane3``
   ``cfg_valid``, 4, 0.747, ``u_lane1/cfg_valid``
   ``cfg_write``, 4, 0.798, ``u_lane1/cfg_write``
   ``cfg_addr``, 44, 0.862, ``u_lane1``
   ``cfg_wdata``, 104, 0.870, ``u_lane1``
   ``stream_word``, 128, 1.882, ``u_lane0``
   ``stream_valid``, 4, 5.334, ``u_lane2/stream_valid``
   ``upd_valid``, 4, 5.697, ``u_lane2/upd_valid``
   ``upd_bin``, 48, 5.887, ``u_lane0/upd_bin``
   ``upd_charge``, 80, 5.445, ``u_lane3``
   ``clear_done``, 4, 1.283, ``u_lane0/clear_done``
   ``rd_count``, 128, 1.481, ``u_lane0``
   ``rd_sum``, 256, 1.475, ``u_lane0``
   ``rd_valid``, 8, 1.803, ``u_lane0``
   ``cfg_rvalid``, 4, 1.587, ``u_lane0/cfg_rvalid``
   ``cfg_rdata``, 128, 1.280, ``u_lane0``

``scan_in`` (44 loads) and ``scan_out`` (32 drivers) have no figure: the
top cuts setup from its chain inputs and every path to its chain outputs
in func, and each partition chain runs from the one to the other. They
keep the east budgets. ``lane_id`` is
tied off and was not measured.

Budgets
-------

Each group keeps the top's margin at 8.70 ns, its old budget less its
figure, where that margin is at least 0.20 ns, the flat timing check's
limit between the two levels' clocks. The west groups were short of it,
so their budgets are the figure plus 0.20 ns, rounded up to 0.05 ns. The
partition's share is 8.00 ns less the budget and 0.26 ns of uncertainty.

.. csv-table::
   :header: group, budget at 8.70, top's figure, margin at 8.70, budget at 8.00, margin at 8.00, partition's share

   ADC inputs, in 3.9, 3.935, -0.035, in 4.15, 0.215, 3.59
   phase inputs, in 5.7, 6.018, -0.318, in 6.25, 0.232, 1.49
   ``rst_core_n``, in 2.5, 2.266, 0.234, in 2.5, 0.234, 5.24
   other east inputs, in 4.35, 1.805, 2.545, in 4.35, 2.545, 3.39
   east outputs, out 6.5, 5.887, 0.613, out 6.5, 0.613, 1.24

The phase word's figure holds the delay cell between each phase port and
its fan-out, which the top added for hold at release 1.2, after the 5.7 ns
budget was set.

Check on the same layouts
-------------------------

The partition alone, worst setup slack of each group at the slow corner,
against the flat timing of the top and partitions through the same pins
(``report_checks -through`` the partition pins of the group):

.. csv-table::
   :header: group, "alone, 8.70, old budgets", "alone, 8.00, old budgets", "alone, 8.00, new budgets", "flat, 8.70", "flat, 8.00"

   ADC inputs, +2.987, +2.287, +2.037, +3.088, +2.388
   phase inputs, +1.172, +0.472, -0.078, +0.832, +0.132
   ``rst_core_n``, +0.693, -0.007, -0.007, +0.990, +0.290
   other east inputs, +1.420, +0.720, +0.720, +3.879, +3.179
   east outputs, +0.669, -0.031, -0.031, +1.545, +0.845

The worst alone paths are ``phase_rf[10]`` into
``u_phase_binner.phase_rf_0[10]``, ``rst_core_n`` into
``u_lane_config.g_entry[2].u_log_lg.q[0]`` and
``u_lane_config.cfg_rdata[1]`` to ``cfg_rdata[1]``. The flat phase path,
``phase_rf[9]`` into ``u_lane0``, keeps +0.132 ns at 8.00 ns, close to the
+0.154 ns that the alone slack and the margin give for the alone session's
worst pin. The release 1.4 partition therefore misses its 8.00 ns budgets
by up to 0.078 ns, while flat timing still meets 8.00 ns at every one of
its pins, and the 2.0 partition layout must close these three groups.

Not covered
-----------

Only setup at the slow corner, aged, was derived. The minimum budgets stay
at 0 and the shift budgets at 20 ns. The top of release 2.0 gets new base
layers, so its own figures will move, and the budgets should be checked
against its first flat timing.
