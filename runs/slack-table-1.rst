slack-table-1: the slack table against the sign-off runs
========================================================

The aged columns of the slack table in checks-3 read 0.211 ns less setup
and 0.038 ns less hold on the partition than the sign-off run lane-final-2
(func, slow: +0.489 against +0.700 ns; fast: +0.029 against +0.067 ns).
We compared the two analyses on the worst paths, fixed the table's script
(commit 723a9f2) and ran ``make check-slack-table
CHECKS_DIR=build/checks-slack`` on the data of lane-final-2 and
top-final-3: the final DEFs, whose hashes equal the sign-off runs' inputs,
the sign-off runs' SPEF files and the partition's final views.

Derates and uncertainty
-----------------------

.. list-table::
   :header-rows: 1

   * - column
     - cells late, early
     - nets late, early
     - uncertainty setup, hold
   * - aged
     - 1.11, 0.95
     - 1.05, 0.95
     - 0.26, 0.05 ns
   * - fresh
     - 1.05, 0.95
     - 1.05, 0.95
     - 0.26, 0.05 ns

The aged columns take the derates of the committed SDC as they stand. The
fresh columns set all four again. The derates were not the cause: between
the two columns every cell delay on the worst path scales by exactly
1.05/1.11 (the launch register's clock to output goes from 0.4829 to
0.4568 ns), so aging is counted once in the aged columns and not in the
fresh ones. The SDC, the uncertainty, the propagated clocks, the corner
names, the SPEF files and the netlist were also the same in both analyses.

Cause
-----

The libraries differed. The sign-off command reads the cells' Liberty from
the IHP platform of the flow scripts (revision 0.1.3), and the table read
the kit's own copy in ``libs.ref`` (revision 0.1.4). The later revision
gives each input pin a capacitance range, where the earlier one has a
single value, and the timer takes the upper end for late paths and the
lower end for early ones, as the slacks show::

  platform  rise_capacitance_range (0.0215595, 0.0215595);   sg13g2_inv_8 A
  kit       rise_capacitance_range (0.0179564, 0.0242704);

On the partition's worst setup path the load of the launch register's
output went from 20.9 fF to 24.4 fF, and its clock to output from 0.4829 to
0.4948 ns. The table now reads the platform's cells, as sign-off does. The
SRAM views were already the same in both.

An OpenROAD session of our own with the platform's cells, the final DEF,
the sign-off SPEF and the committed SDC gave exactly the sign-off figures
of the partition's func mode at every corner (setup +0.7002, +1.1971 and
+1.4472 ns, hold +0.2745, +0.1411 and +0.0674 ns), and with the kit's cells
+0.6237 ns setup and +0.0335 ns hold at the slow and fast corners.

Before and after
----------------

Aged slack in ns. Before is checks-3, after is this run, and sign-off is
the figure of lane-final-2 or top-final-3 for the same mode and corner.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup before
     - setup after
     - setup sign-off
     - hold before
     - hold after
     - hold sign-off
   * - partition, func, slow
     - 0.489
     - 0.559
     - 0.700
     - 0.219
     - 0.272
     - 0.274
   * - partition, func, typ
     - 1.056
     - 1.086
     - 1.197
     - 0.101
     - 0.140
     - 0.141
   * - partition, func, fast
     - 1.316
     - 1.391
     - 1.447
     - 0.029
     - 0.065
     - 0.067
   * - partition, shift, slow
     - 14.646
     - 14.721
     - 14.721
     - 0.219
     - 0.272
     - 0.274
   * - partition, shift, typ
     - 16.615
     - 16.671
     - 16.669
     - 0.101
     - 0.140
     - 0.141
   * - partition, shift, fast
     - 17.732
     - 17.782
     - 17.781
     - 0.029
     - 0.065
     - 0.067
   * - top, func, slow
     - 1.057
     - 1.101
     - 1.100
     - 0.350
     - 0.400
     - 0.400
   * - top, func, typ
     - 2.424
     - 2.458
     - 2.458
     - 0.192
     - 0.229
     - 0.230
   * - top, func, fast
     - 2.930
     - 2.957
     - 2.957
     - 0.100
     - 0.131
     - 0.131
   * - top, shift, slow
     - 22.338
     - 22.397
     - 22.398
     - 0.162
     - 0.202
     - 0.202
   * - top, shift, typ
     - 25.157
     - 25.200
     - 25.200
     - 0.070
     - 0.098
     - 0.098
   * - top, shift, fast
     - 26.735
     - 26.771
     - 26.771
     - 0.027
     - 0.048
     - 0.048

Fresh slack after the fix, smallest of each kind: setup +0.682 ns
(partition, func, slow) and hold +0.059 ns (top, shift, fast).

Remainder
---------

Twenty-one of the 24 pairs agree within 3 ps. On register paths the
timers' delay calculation differs by that much. At the clock port, for
example, they split the delay differently between the port's driving cell
and the first tree buffer (0.1142 and 0.2434 ns against 0.1489 and
0.2090 ns). We did not trace these few ps further.

The partition's setup in func mode stays 0.056 to 0.142 ns below
sign-off. Its worst setup paths end at output ports, whose delays count
from a reference register. The timing engine of our checks takes that
register's early clock arrival for setup, with credit for the shared part
of the tree. The sign-off timer takes its late arrival and gives no
credit. For output hold the two swap sides. They also pick different
reference registers (``u_lane_config.g_entry[7].u_exp.q[20]`` and
``bucket_delay[27]``), whose arrivals differ by 2 ps. The capture side of
``cfg_rdata[9]`` at the slow corner, in our table's session and in the
sign-off run's ``setup.rpt``::

  ours      10.5091 ^ u_lane_config.g_entry[7].u_exp.q[20]$_DFF_PN0_/CLK
             0.0975   clock reconvergence pessimism        slack 0.5586
  sign-off  10.7942 ^ bucket_delay[27]$_DFF_PN0_/CLK
             0.0000   clock reconvergence pessimism        slack 0.7455

Split by endpoint, the partition's func mode with the platform's cells,
each cell our timing engine against the OpenROAD session (slack in ns):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, outputs
     - setup, registers
     - hold, outputs
     - hold, registers
   * - slow
     - 0.5586 / 0.7002
     - 0.9205 / 0.9209
     - 0.3633 / 0.5002
     - 0.2722 / 0.2745
   * - typ
     - 1.0862 / 1.1971
     - 1.7841 / 1.7815
     - 0.1552 / 0.2733
     - 0.1405 / 0.1411
   * - fast
     - 1.3912 / 1.4472
     - 2.1186 / 2.1176
     - 0.0646 / 0.1437
     - 0.0665 / 0.0674

At the fast corner the table's hold of +0.065 ns is an output port, and the
registers alone read +0.0665 ns against +0.0674 ns. The sign-off reading
of output ports is the more optimistic one, by up to 0.142 ns of setup and
0.137 ns of hold at the partition. It passes either way. The sign-off
command was not changed.

Failing inputs
--------------

The fixed script failed, as it should, on a missing SPEF
(``CHECK_LANE_SPEF=build/checks-slack-bad/missing/%.spef``, func, slow)::

  FAIL slack_table: parasitics build/checks-slack-bad/missing/slow_1p08V_125C.spef is missing or empty

and on a missing cell library (``FLOW_HOME=/nonexistent``), on both levels::

  FAIL slack_table: cell library /nonexistent/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib is missing or empty

Not checked
-----------

* Which reading of output ports the port budgets mean. The sign-off
  timer's is the optimistic one, and no limit fails under either.
* The other own checks still read the kit's cells, and were not run again.
  Flat timing in particular may read hold tighter than it would with the
  platform's cells. The layout flow and the partition's timing views also
  use the kit's cells.
* The split by endpoint was made at the partition's func mode only. At the
  top and in shift mode the table already agrees within 1 ps.
* The slack table of checks-3 and the figures taken from it stay as they
  were. This run's table is in ``build/checks-slack`` and is not kept in
  this folder.
