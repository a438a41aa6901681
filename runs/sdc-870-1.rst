sdc-870-1: the sdc check against a func SDC at 8.70 ns
======================================================

Both levels' configurations include their 2.0 limits fragment ahead of the
specification's limits, so ``clk_core`` must be at most 8.00 ns in
``func``. We showed once that the sdc check holds that bound at each
level, and read the constraints as the check sees them on the head.

For the failing case a scratch copy of commit 47b2881 (``git archive``)
was made outside the repository, with ``build`` linked to the project's
build, which the runs only read. Its one change from the commit is the
period in both func SDCs:

.. code-block:: text

   constraints/skua_lane_func.sdc:2   create_clock -name clk_core -period 8.70 [get_ports clk_core]
   constraints/skua_ldm_func.sdc:2    create_clock -name clk_core -period 8.70 [get_ports clk_core]

In the copy and then in the project, each level ran as

.. code-block:: text

   signoff run signoff/skua_lane.toml --only sdc --out <scratch folder>
   signoff run signoff/skua_ldm.toml --only sdc --out <scratch folder>

The partition was timed on ``build/skua_lane/final/skua_lane.def`` and the
top on ``build/skua_ldm/final/skua_ldm.def`` with the partition's views of
``build/skua_lane/final``, the release 1.4 build. The partition's run at
8.00 ns was made on the working files just before they were committed as
47b2881, which holds them unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - func SDC at 8.70 ns
     - head at 8.00 ns
   * - ``skua_lane``
     - FAIL, 20 of 22 items, 81 s
     - PASS, 22 of 22 items, 69 s
   * - ``skua_ldm``
     - FAIL, 21 of 23 items, 121 s
     - PASS, 23 of 23 items, 141 s

At 8.70 ns both levels fail on the same two items:

.. code-block:: text

   FAIL  sdc          20 of 22 items passed, 80 s
           fail period/func: clk_core: 8.7 ns (at most 8, [[timing.clock]] period_ns)
           fail target/clk_core: 8.7 ns (at most 8), the shortest period of any mode, against the design's target_ns

   FAIL  sdc          21 of 23 items passed, 121 s
           fail period/func: clk_core: 8.7 ns (at most 8, [[timing.clock]] period_ns)
           fail target/clk_core: 8.7 ns (at most 8), the shortest period of any mode, against the design's target_ns

At 8.00 ns every item passes at every corner, with ``target/clk_core: 8 ns
(at most 8)`` at both levels and ``target/clk_link: 12.5 ns (at most
12.5)`` at the top.

The partition's port budgets of commit 47b2881 bind too. A second copy
whose phase budget was 6.0 ns in the SDC, under the configuration's
6.25 ns, failed as it should:

.. code-block:: text

   fail input_delay/func: phase_bucket[0], phase_bucket[1], phase_bucket[2] and 19 more: [0, 6] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 6.25)

Constraints as read
-------------------

The bounds below are taken from the effective SDC that the check wrote for
each mode at the slow corner, with the endpoints that each exception
covers in its audit. At the top the partitions are timed through their
views, so its counts are the top's own endpoints.

.. list-table::
   :header-rows: 1

   * - level, mode
     - exception
     - bound
     - endpoints
   * - partition, func
     - ``set_max_delay -ignore_clock_latency`` from ``lane_id[1:0]``,
       ``set_false_path -hold`` from the same
     - 8.000 ns
     - 37
   * - partition, shift
     - the same
     - 40.000 ns
     - 37
   * - top, func
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and
       ``rst_link_n``, ``set_false_path -hold`` from the same
     - 8.000 ns
     - 18
   * - top, func
     - ``set_max_delay -ignore_clock_latency`` from ``clk_core`` to
       ``clk_link`` and back, ``set_false_path -hold`` each way
     - 8.000 ns
     - 150 and 65
   * - top, func
     - ``set_false_path -setup`` from ``scan_in*``,
       ``set_false_path`` to ``scan_out*``
     -
     - 40 and 40
   * - top, shift
     - the crossing bounds, ``clk_core`` to ``clk_link`` and back
     - 40.000 ns
     - 866 and 5,286

In the copy at 8.70 ns the same lines read 8.700 ns, with the same
counts, so the reset pins', ``lane_id``'s and the crossing bounds follow
the clock. Clocks as read at 8.00 ns: ``clk_core`` 8.000 ns, ``clk_link``
12.500 ns, 0.26 ns of setup and 0.05 ns of hold uncertainty.

The exceptions check, run alone on the head at both levels, passed 3 of 3
items and gave exceptions 6 and 12, excepted endpoints 148 and 12,850, and
``max_delays_ns`` 48 (the distinct bounds 8.00 and 40 ns) at the partition
and the top.

Recorded figures
----------------

runs/signoff.csv holds ``period_ns`` 8.7 for ``skua_lane`` and
``skua_ldm``. The slack check writes it, as the period of the first clock
in the main mode, and the record check compares it within 2% of the
recorded value. The first whole run at 8.00 ns will therefore fail record
on ``period_ns``, and on ``setup_slack_ns``, whose room is 2% of the
period, until a run with ``--record`` writes the file again.
``max_delays_ns`` was recorded as 48.7 and is now 48, 1.4% lower, which
passes. These runs left runs/signoff.csv as it was, because ``--only sdc``
and ``--only exceptions`` were run without ``--record``. The file still
holds the rows of the retired ``skua_ldm_eco`` configuration.

Not run
-------

The constrained check, the slack check and the record check were not run
at 8.00 ns.
