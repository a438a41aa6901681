signoff-1.2-2: a clean make signoff after the partition view check joined the own checks
=========================================================================================

Commit 14af178 adds ``check-views`` to ``make checks`` and changes no
design, constraint or layout file since release 1.2 (commit 77c3649). We
ran ``make signoff`` on a clean checkout of 14af178 with an empty build/,
on sign-off 1.6d, as in the release run. It took 3,952 s and exited 0.

.. code-block:: text

   SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN skua_ldm (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   pass view_check: 3 corners, 2202 values, worst optimistic 0.0003 ns (clock_to_output_min at rd_sum[21], fast), worst pessimistic 0.0233 ns (clock_to_output_max at rd_sum[28], slow)
   pass survivors: 5 mutants, 40 seeds each, 500 us a seed with legal resets, no port differed in 11,602,205 core cycles
   signoff: every step passed

The rebuilt files equal those of the release run byte for byte:

.. csv-table::
   :header: file, SHA-256 (first 12), same as release-1.2

   ``skua_lane/final/skua_lane.def``, a8352fc4d974, yes
   ``skua_lane/final/skua_lane_filled.gds``, 9c60318af536, yes
   ``skua_lane/final/skua_lane_fast.lib``, 6b9b1b29b1d8, yes
   ``skua_ldm/final/skua_ldm.def``, d1255ccc3757, yes
   ``skua_ldm/final/skua_ldm.v``, f0859cf5b7ff, yes
   ``skua_ldm/final/skua_ldm_filled.gds``, 21a143e91381, yes

The figures are those of release-1.2: power 91.51 mW for the block and
18.79 mW a partition, 19,282 synthesized cells at the top, setup +0.768 ns
(partition) and +0.853 ns (top), hold +0.087 ns and +0.060 ns. Every own
check passed with the release's figures, and the new view check with those
of run views-1. The top's mutants bar stays open on its pending row (run
mutants-retry-1).

Not run: ``make handoff``, ``make prove``, ``make prove-survivors`` and the
release runs, whose inputs did not change.
