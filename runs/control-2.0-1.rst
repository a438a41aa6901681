control-2.0-1: the directed test of CONTROL and the bench on the RTL of fa6cdf0
================================================================================

Up to commit ed02528, LANE_MASK reached the top's armed registers
(``lane_hist_armed``) one cycle after CONTROL, while ENABLE passed
``hist_armed`` first and arrived a cycle later. One write that cleared
ENABLE and a lane's mask bit together therefore armed that lane for one
cycle. Commit fa6cdf0 sends the mask out of ``core_regs`` through a
register beside ``hist_armed`` and reads CONTROL back from its own copy
(``control_mask``), so both fields take effect in the same cycle.

The locked bench refuses a write that changes both fields, so it passes on
either RTL and cannot tell the two apart. We wrote the directed test
``skua_control_tb`` (``tests/skua_control_tb.sv``, verification note,
Directed test of CONTROL) and ran it with the bench of both levels on the
RTL of fa6cdf0:

.. code-block:: text

   make bench-control
   make bench-control-old
   signoff run signoff/skua_ldm.toml --only lock,design,bench,coverage --out OUT -j 4
   signoff run signoff/skua_lane.toml --only lock,design,bench,coverage --out OUT -j 4
   make bench BENCH_DIR=OUT
   make bench-edges BENCH_EDGES_DIR=OUT
   make bench-bad BENCH_FAULT_DIR=OUT

Directed test
-------------

On the RTL of fa6cdf0 the test passes in the four-state simulator. Every
lane takes each write's new state at the third ``clk_core`` edge after
the cycle in which the write is carried out, for ENABLE and for the mask,
and the combined writes of checks a and b leave the lane unarmed:

.. code-block:: text

   [5976.0 ns] check a: CONTROL 00000000 in cycle 737: lane 1 disarmed after 3 lane 2 disarmed after 3 lane 3 disarmed after 3
   [7664.0 ns] check b: CONTROL 00000011 in cycle 948: lane 1 armed after 3 lane 2 armed after 3 lane 3 armed after 3
   [9752.0 ns] check d: CONTROL 00000010 in cycle 1209: lane 0 disarmed after 3 lane 1 disarmed after 3 lane 2 disarmed after 3 lane 3 disarmed after 3
    34 CONTROL writes, 2865 core cycles checked
   bench-control: pass

``make bench-control-old`` runs the same test on ``rtl/`` of ed02528, whose
mask timing is that of release 1.4. The test fails there, with a mismatch
of check a in every lane, and the target passes:

.. code-block:: text

   [5912.0 ns] MISMATCH check a: lane 0 armed register is 1 in cycle 739, expected 0 (write executed in cycle 737)
   [5928.0 ns] MISMATCH check a: lane 0 upd_valid is 1 in cycle 741, expected 0
   [5976.0 ns] MISMATCH check a: lane 0 changed 2 edges after the write of 00000000, which leaves it unarmed
   [6815.6 ns] MISMATCH check a: lane 0 ACCEPTED + DROPPED went from 68 to 69 across the write of 00
   [4952.0 ns] MISMATCH check c: lane 0 disarmed 2 edges after the write of 00000011 executed, expected 3
         4 check a, lane 0
         ...
        12 check c, lane 3
         3 check d, lane 3
   bench-control-old: pass, the test fails on the RTL of ed02528: MISMATCH check a: lane 0 armed register is 1 in cycle 739, expected 0 (write executed in cycle 737)

.. list-table::
   :header-rows: 1

   * - result
     - RTL of ed02528 (release 1.4 timing)
     - RTL of fa6cdf0
   * - check a: lane i armed by the write that clears ENABLE and its mask bit
     - 1 for one cycle in each of the four lanes, one more update offered
     - never
   * - check b: lane i armed by the write that sets ENABLE and its mask bit
     - never
     - never
   * - edges from the write to ``lane_hist_armed``, mask / ENABLE
     - 2 / 3
     - 3 / 3
   * - mismatches (a, b, c, d)
     - 76 (16, 0, 48, 12)
     - 0

Check b holds on both, because at release 1.4 the mask arrived first and
held the lane unarmed. A run is 27.7 us of simulated time and took under
3 s with the build.

Both targets were also seen to fail with the simulator missing from the
path. ``bench-control`` stopped with ``bench-control: FAIL`` and
``bench-control-old`` with ``no mismatch of check a for lane 0``.

Bench and coverage
------------------

Both levels pass on the RTL of fa6cdf0, one level at a time:

.. code-block:: text

   skua_ldm
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 160 s
   figures: bench_samples_per_cycle=4 bench_drop_ppm=0 bench_latency_cycles=10 bench_cycles=16020 ...
   skua_lane
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 166 s

.. list-table::
   :header-rows: 1

   * - coverage
     - bench-2.0-1 (RTL of 517c364)
     - control-2.0-1 (RTL of fa6cdf0)
   * - top, lines
     - 100% of 934
     - 100% of 936
   * - top, branches
     - 100% of 354
     - 100% of 354
   * - partition, lines and branches
     - 100% of 422 and 130
     - 100% of 422 and 130

The two new lines at the top are the reset of ``control_mask`` and the
load of the mask's output register. In the four-state simulator ``make
bench`` passed the twelve runs of ``skua_tb`` and ``make bench-edges`` the
three of the edge bench.

Bench faults
------------

Two faults of ``make bench-bad`` named ``lane_mask`` in ``core_regs``,
which is now the output register. On the RTL of fa6cdf0 ``no_read_back``
no longer changed the file, and ``mask_not_reset`` removed only the output
register's reset, which ``control_mask`` refills one cycle later, so
``core_reset`` passed:

.. code-block:: text

   bench-bad: fault no_read_back changes nothing
   bench: pass  +test=core_reset +seed=4
   bench-bad: fault mask_not_reset passed core_reset

Both now act on ``control_mask`` (commit bc85ff4), and all ten faults are
caught again with the first mismatches of run bench-2.0-1:

.. code-block:: text

   bench-bad: fault mask_not_reset caught by core_reset: MISMATCH read of header b801 returned 000000a1, expected 00000001
   bench-bad: fault no_read_back caught by packets: MISMATCH read of header b801 returned 00000001, expected 000000f1
   bench-bad: every fault was caught

Not checked
-----------

* The directed test runs one seed and one phase of ``clk_link`` with
  constant samples, and makes no drain, clear or reset while it writes
  CONTROL. Combined writes under random traffic are not made by any bench.
* Its expected timing counts from the cycle in which ``u_core_regs``
  carries out the write (``top_write``), a probe inside the top, and its
  armed state is read at ``lane_hist_armed``. Only ``upd_valid`` and the
  lane counters are observed at a partition's port or through the link.
* The directed test is not among the sign-off command's runs, so the
  mutant check does not run it.
* The bench faults hold no fault of the new register's timing. The locked
  bench passes with the mask a cycle early, as it did on ed02528.
