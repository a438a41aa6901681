bench-2.0-1: the bench of release 2.0, its faults and the edge bench in four states
===================================================================================

Release 2.0 resets PHASE_OFFSET to 0, 3,277, 6,554 and 9,830 (the 2.000 ns
lane spacing at 500 MS/s) and ID to 0x534B4C20. Commit f2a61ac put both
into the RTL, the model and the bench's package, and the bench passed. It
read PHASE_OFFSET back after power-up only in the ``vectors`` run and after
the core reset in ``core_reset``, where lanes 1 and 2 had not been written
before the reset, and never after a link reset. Nothing measured
where the lanes bin. The reset edge bench failed every run in the
four-state simulator.

We changed the bench in commits 144454b and 517c364 and ran it on the RTL
of release 2.0, which these commits leave as it was:

.. code-block:: text

   signoff run signoff/skua_ldm.toml --only lock,design,bench,coverage --out OUT -j 4
   signoff run signoff/skua_lane.toml --only lock,design,bench,coverage --out OUT -j 4
   make bench BENCH_DIR=OUT
   make bench-edges BENCH_EDGES_DIR=OUT
   make bench-bad BENCH_FAULT_DIR=OUT
   make bench BENCH_JSON=OUT/sweep.json BENCH_DIR=OUT/sweep

The last command ran a copy of ``design.json`` with the twelve runs at
seeds 12 to 23 besides their own, written for the run and not committed.
The same was done for the edge bench with seeds 1 to 40.

Changes
-------

* ID and every lane's PHASE_OFFSET are read after each power-up (every
  run, and from a random state in ``resets``), after the core reset of
  ``core_reset`` with all four lanes swapped off their reset offsets, and
  after each of the four link resets of ``link_reset`` with lanes 0 and 2
  swapped, where they must keep their values.
* A spacing sweep after power-up (``vectors``) and after the core reset
  (``core_reset``) measures the offset that each lane bins with, from the
  drained bins of 128 consecutive ``phase_rf`` values, and compares it with
  the lane number times 2.000 ns in 1/4,096 of a 2.5 ns bucket.
* Both benches drive the reset pins from high to low 0.5 ns after time
  zero. Pins declared low made no edge, so in four states the
  asynchronously reset registers stayed unknown until their first clock
  edge. The main bench passed only because its ``clk_link`` rose at about
  6.3 ns in every run, before the first check at 8 ns. The edge bench's
  rose later and it failed.
* A lane reports its first four wrong stream words and counts the rest,
  so a wrong reset value no longer ends the run at the error limit before
  the sweep can report it.
* ``clk_link``'s start phase is drawn after eight warm-up draws. The first
  draw of nearby seeds differed only in its low bits, so every seed
  started the main bench's link clock at 0.13 ns and the edge bench's at
  2.6 ns.
* ``make bench-bad`` gained four faults, and ``make bench-edges`` runs the
  extra bench of the top's configuration.

Result
------

.. code-block:: text

   skua_ldm
   PASS  bench        16 of 16 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 190 s
   figures: bench_samples_per_cycle=4 bench_drop_ppm=0 bench_latency_cycles=10 bench_cycles=16020 ...
   skua_lane
   PASS  bench        15 of 15 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 185 s

   [66577.7 ns] lane offsets binned after power-up: 0.0 3277.0 6554.0 9830.0 units (sweep from phase_rf 3564)
   [66038.6 ns] lane offsets binned after the core reset: 0.0 3277.0 6554.0 9830.0 units (sweep from phase_rf 187)

Coverage is 100% of 934 lines and 354 branches at the top and of 422
lines and 130 branches in the partition. The bench check runs only
``skua_tb``. The edge bench's three runs passed in the coverage check's
Verilator runs, in 134 us, 88 us and 134 us.

In the four-state simulator ``make bench`` passed the twelve runs, ``make
bench-edges`` the three of the edge bench, the sweep 156 runs of
``skua_tb`` and 80 of the edge bench, and ``make bench-bad`` caught all ten
faults:

.. code-block:: text

   bench-bad: fault mask_ignored caught by core_reset: MISMATCH bin 2 drained count 1 outside 0..0 (sum 1421)
   bench-bad: fault mask_reversed caught by full_queue: MISMATCH lanes 0 and 1, lanes 2 and 3 masked: no rotation of lane priority from the core reset gives the lanes' accepted and dropped counts
   bench-bad: fault mask_lane2_lost caught by core_reset: MISMATCH lane 2 counters put the disarming at 78 of the 67 in-window samples across it
   bench-bad: fault mask_not_reset caught by core_reset: MISMATCH read of header b801 returned 000000a1, expected 00000001
   bench-bad: fault no_read_back caught by packets: MISMATCH read of header b801 returned 00000001, expected 000000f1
   bench-bad: fault old_id caught by workload: MISMATCH read of header b800 returned 534b4c02, expected 534b4c20
   bench-bad: fault offsets_460 caught by vectors: MISMATCH fb_word3 = 20300360, expected 20200360 (sample of cycle 37)
   bench-bad: fault offset_460_lane3 caught by workload: MISMATCH fb_word3 = 20300360, expected 20200360 (sample of cycle 37)
   bench-bad: fault offsets_swapped caught by core_reset: MISMATCH fb_word1 = 20205048, expected 20105048 (sample of cycle 29)
   bench-bad: fault id_base_zero caught by resets: MISMATCH read of header b800 returned 534b4c00, expected 534b4c20
   bench-bad: every fault was caught

With the 460 MS/s values in every lane, the ``vectors`` run goes on past
the wrong stream words to its sweep, which reports:

.. code-block:: text

   MISMATCH lane 1 PHASE_OFFSET reads 3562 after power-up, expected 3277
   MISMATCH lane 1 bins 4.5 sub-bins late after power-up: offset 3562.0 units, 3277 for 2.000 ns at 500 MS/s
   MISMATCH lane 2 bins 8.9 sub-bins late after power-up: offset 7123.0 units, 6554 for 4.000 ns at 500 MS/s
   MISMATCH lane 3 bins 13.4 sub-bins late after power-up: offset 10685.0 units, 9830 for 6.000 ns at 500 MS/s

``make bench-edges`` was seen to fail with the edge bench of commit
f2a61ac in place of the new one (``BENCH_EDGES_CONFIG`` naming a scratch
copy of the extra bench entry). All three runs failed with
``[8.0 ns] MISMATCH fb_valid is unknown``.

.. list-table::
   :header-rows: 1

   * - figure
     - bench of f2a61ac
     - bench of 517c364
   * - runs of the top's bench check
     - 12 of 12
     - 12 of 12
   * - simulated, all twelve
     - 3.97 ms
     - 4.01 ms
   * - ``core_reset``, ``vectors``, ``link_reset``
     - 216, 281, 270 us
     - 239, 293, 276 us
   * - ``samples_per_cycle``, ``drop_ppm``, ``latency_cycles``
     - 4, 0, 10
     - 4, 0, 10
   * - PHASE_OFFSET read after
     - power-up in ``vectors``, the core reset (two lanes off reset)
     - every power-up, the core reset (four lanes off reset), four link
       resets
   * - lane offsets measured from the bins
     - no
     - after power-up and after the core reset
   * - edge bench, four-state
     - 0 of 3, ``fb_valid`` unknown at 8.0 ns
     - 3 of 3, and seeds 1 to 40
   * - faults of ``make bench-bad``
     - 6, all caught
     - 10, all caught

The wall time of the top's twelve runs was 18.4 s for the old bench and
16.0 s for the new one, on a machine loaded by other work both times, so
the difference says nothing.

Along the way
-------------

Commit 144454b wrote random values into PHASE_OFFSET of lanes 0 and 2 in
``link_reset``. The sign-off runs passed at seed 5, but with seeds 12 to
23 five runs failed (``bin 923 drained sum 10840 does not match its first
6 updates``): two lanes then met one bank in a cycle, 1 to 16 updates were
dropped, and the run's scoreboard expects none. Commit 517c364 swaps the
two lanes' reset offsets instead, which keeps four banks a cycle.

Not checked
-----------

* The sweep runs at one bucket (58) and over two sub-bins from a random
  start. Other buckets and the ring wrap are left to the stream check and
  the scoreboard.
* A link reset with lanes off their reset offsets is checked by read-back
  only, not by a sweep.
* The survivor lockstep bench (``tests/survivors/survivors_tb.sv``) still
  declares its reset pins low. Both of its tops see the same unknown
  start, and it compares them with each other.
