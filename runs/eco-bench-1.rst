eco-bench-1: the patched bench of release 1.4 in the ECO configuration
======================================================================

Release 1.4 adds LANE_MASK to CONTROL and raises the ID to 0x534B4C02 as a
metal-only change. The RTL, bench and model changes stand as patches in
``eco/``, which ``make eco-sources`` applies to a copy in
``build/eco/src``, and ``signoff/skua_ldm_eco.toml`` runs only that copy.
We ran its function checks on the patches of commit 6a3b45a, and the
locked configuration on the unpatched sources, to see that nothing of the
patches reaches the locked bench:

.. code-block:: text

   make eco-sources
   signoff run signoff/skua_ldm_eco.toml --only lock,design,bench,coverage --out OUT -j 4   (eco-bench-1)
   signoff run signoff/skua_ldm_eco.toml --only mutants --out OUT -j 4                      (eco-mutants-1)
   signoff run signoff/skua_ldm.toml --only lock,design,bench --out OUT -j 4                (eco-locked-1)

Result
------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 245 s
           pass lines: 100 % (at least 90), 934 of 934 covered
           pass branches: 100 % (at least 90), 354 of 354 covered
   figures: bench_samples_per_cycle=4 bench_drop_ppm=0 bench_latency_cycles=10 ... rtl_simulation_s=18.251
   SIGNOFF PARTIAL skua_ldm_eco (not signed off): 4 passed

   FAIL  mutants      1 of 2 items passed, 672 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - locked bench, unpatched sources (eco-locked-1)
     - patched bench, patched sources (eco-bench-1, eco-mutants-1)
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - simulated time, all runs
     - 3.99 ms
     - 4.11 ms
   * - ``rtl_simulation_s``
     - 16.6
     - 18.3
   * - ``samples_per_cycle``, ``drop_ppm``, ``latency_cycles``
     - 4, 0, 10
     - 4, 0, 10
   * - mutants caught, all
     - 25 of 30 (release 1.2 top)
     - 25 of 30
   * - mutants caught, control
     - 19 of 20 (release 1.2 top)
     - 19 of 20

The survivors of eco-mutants-1 are mutants 0, 7, 9, 16 and 31 and control
mutant 108, the same numbers and changes as the release 1.2 top's, and no
mutant of the draw lies in the changed logic. The run ends in a failure
and not open, because the row of ``signoff/pending`` that lists the top's
mutant shortfall is keyed to ``skua_ldm``. A row of the same reason keyed
to ``skua_ldm_eco`` is needed.

Along the way
-------------

The reset edge bench failed its three runs in the four-state simulator at
8.7 ns (``fb_valid is unknown``), with the patches and without them. It
judges ``fb_valid`` from its first cycle, before the reset has reached the
register, and the sign-off command runs it two-state. ``make eco-bench``
now gives its runs a random two-state start, and all three pass.

In the patched RTL a mask bit reaches the armed register one cycle before
ENABLE, which passes ``hist_armed`` first. A write that changes both fields
can therefore move lanes a cycle apart, or arm a lane for one cycle when it
clears that lane's mask bit and ENABLE together. The interface note gives
no outcome for it, so the bench fails on such a write and no run makes one.

Not checked
-----------

The extra bench's runs were not part of eco-bench-1, since the bench check
runs only ``skua_tb``. They ran in the coverage and mutant checks and in
``make eco-bench``. Gate-level simulation, equivalence by the sign-off
command and every layout check wait for the routed ECO.
