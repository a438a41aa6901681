verif-mutants-1: mutants and coverage of the bench
===================================================

The sign-off command's mutant check of the top, run on the bench before
commit 6aa22b6, caught 25 of the 30 drawn mutants where 26 are needed. Two
survivors came from table registers: the clock of lane 3's LOG_HG entry 19
held high, and the write decode of lane 0's LOG_HG entry 0 held low (the
second in the control draw). The calibration file writes 77 of the 384
table entries of the four lanes, and the other runs wrote two more.

The vectors run now writes every entry of the three tables of every lane with
its own random word, reads all 384 back, and runs 3,000 cycles of the
workload on them with every tagged word compared. The partition's control draw
left one survivor, a lane write that also answers as a read. The core ignores
that answer unless a read of the same lane is already waiting for its data,
so the packets run now queues lane writes and reads behind a stalled
receiver, and each pair is carried out in consecutive core cycles.

.. code-block:: text

   pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after (commit a74ac58)
   * - top mutants
     - 25 of 30
     - 26 of 30
   * - top control mutants
     - 19 of 20
     - 20 of 20
   * - partition mutants
     - 29 of 30
     - 29 of 30
   * - partition control mutants
     - 19 of 20
     - 20 of 20
   * - top coverage, lines and branches
     - not run
     - 100 % (969 lines, 363 branches)
   * - partition coverage, lines and branches
     - not run
     - 100 % (422 lines, 130 branches)

Coverage needs no exclusion at either level.

Four survivors stay at the top and one in the partition. We found no input
within the specification that shows them at a port:

* ``readout_framer`` line 72, the discard of drain words that arrive at a
  frame boundary without a frame header. Such words reach the framer only
  when the port closes while the drain crossing keeps its contents, that is
  after a core reset pulse shorter than the 100 ns minimum, or a reset of
  one domain with ``scan_mode`` high. The specification gives no outcome for
  either, so the bench drives neither.
* ``bin_delay`` of lane 1, ``offered_2`` of lane 1's counters and the
  synchronized write pointer of the response crossing, each with its reset
  lost. Each copies a register that is itself reset, at the first clock
  edge of the reset. The core reset spans at least two ``clk_core`` edges,
  and the link side's at least one ``clk_link`` edge, while the counters
  are still held, no update is offered and the port is closed.
* the partition's ``stream_word`` with bit 14 set while no sample is valid.
  The top's stream register passes a word only when all four lanes mark it
  valid, so ``fb_word`` stays 0.

Each of the top's four was also put through all twelve runs on a build of
the mutated netlist with the bench of commit 6aa22b6, and every run passed.
