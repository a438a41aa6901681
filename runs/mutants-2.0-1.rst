mutants-2.0-1: mutant checks of both levels on the RTL of release 2.0
=====================================================================

The RTL of release 2.0 (commit f2a61ac, unchanged since) holds the lane
mask of release 1.4 and the new PHASE_OFFSET and ID reset values. We ran
the sign-off command's mutant check at both levels with the bench of
commit 517c364 (run bench-2.0-1), one level at a time, and then the own
checks that stand in for the top's survivors:

.. code-block:: text

   signoff run signoff/skua_lane.toml --only mutants --out OUT -j 4
   signoff run signoff/skua_ldm.toml --only mutants --out OUT -j 4
   make check-survivors SURVIVORS_DIR=OUT
   make prove-survivors SURVIVOR_PROOF_DIR=OUT

A first pair of runs with the bench of commit 144454b gave the same draw
and the same verdict for every mutant (284 s and 648 s). We then ran the
top's check beside other checks, as CI does, which changed one verdict
(below).

Result
------

.. code-block:: text

   skua_lane
   PASS  mutants      2 of 2 items passed, 298 s
           note: survivor 3 (all): rtl/skua_lane.sv:205: bit 14 of a constant inverted in 'sample_valid[8] ? {saturated_8, in_window_delay[4], bucket_delay[4], charge_8} : '0', in the logic of stream_word
   skua_ldm
   OPEN  mutants      1 of 2 items passed, 638 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 0 (all): rtl/readout_framer.sv:72: 'port_open && position == 4'd0' stuck at 0 in 'port_open && position == 4'd0 && !response_valid', in the logic of u_readout_framer.discard_drain
           note: survivor 7 (all): rtl/skua_lane.sv:137: u_lane1.bin_delay is never reset
           note: survivor 9 (all): rtl/lane_counters.sv:20: u_lane1.u_lane_counters.offered_2 is never reset
           note: survivor 16 (all): rtl/sync_2ff.sv:13: u_response_fifo.u_write_pointer_sync.q is never reset
           note: survivor 31 (all): rtl/skua_lane.sv:259: u_lane2.rd_sum is never reset
           note: survivor 108 (control): rtl/config_decoder.sv:91: u_reset_control.port_open stuck at 1 as the condition of 'end else if (!port_open) begin', in the logic of u_config_decoder.header

.. list-table::
   :header-rows: 1

   * - level
     - all modules, bar 26 of 30
     - control, bar 14 of 20
     - survivors
   * - skua_lane
     - 29 of 30, 3 proved equivalent, 1 set aside (an SRAM read enable)
     - 20 of 20, 1 proved equivalent
     - 3
   * - skua_ldm
     - 25 of 30, 2 proved equivalent
     - 19 of 20
     - 0, 7, 9, 16, 31 and control 108

The top's draw is that of the gated top of release 1.2 (runs
mutants-retry-1 and eco-mutants-1), with the same numbers, changes and
verdicts. No mutant lies in the lane mask or in the changed reset values.
The partition's survivor is that of earlier releases.

Run alone, the mutant check over all modules of the top stays one short
of its bar. Survivor 31 still meets the prover's fixed CPU limits. Its first
proof left an empty log at 20 s, and the second, a property-directed
reachability run, was at frame 11 after 17.5 s of its own time when the
42 s limit ended the command:

.. code-block:: text

   prlimit --cpu=42 --core=0 yosys-abc -c 'read_blif spread31.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    11 : 0 1538 38 26 20 12 9 116 134 140 266 5111                          11  5756     17.53 sec

The verdict depends on the run
--------------------------------

Run beside another check of the same configuration, the top's mutant
check draws the same 30 mutants but builds another model for survivor 16
(the response crossing's synchronized write pointer without its reset).
Its second proof then ends in 31 to 35 s, within the 42 s limit, and the
check passes its bar. Where it ran alone, that proof was still open at
frame 11 after 22.9 s when the limit ended it. Every other verdict was the
same in all five runs:

.. list-table::
   :header-rows: 1

   * - checks in the run
     - mutant 16
     - all modules
     - wall time of the mutant check
   * - ``mutants`` (bench of 144454b)
     - survived
     - 25 of 30
     - 648 s
   * - ``mutants``
     - survived
     - 25 of 30
     - 638 s
   * - ``lock,design,bench,coverage,mutants``, as CI runs it
     - set aside, proof ended in 34.7 s
     - 26 of 30
     - 806 s
   * - ``coverage,mutants``
     - proved equivalent in 30.7 s
     - 26 of 30
     - 677 s
   * - ``bench,mutants``
     - proved equivalent in 34.1 s
     - 26 of 30
     - 669 s

In the three runs that reach the bar the check notes that nothing fails
under the row of ``signoff/pending``, and passes. The row stays, with these
figures: the check run alone still needs it, and the proof of survivor 16
in the other runs ends 7 to 11 s short of a fixed CPU limit, so a slower
machine may need it too. We did not find out why the model differs.

No survivor is answered by a test. Each shows at no port under an input
that the interface note allows (verification note, Survivors of the gated
top), and the bench of release 2.0 changed nothing on which those reasons
rest.

Own checks for the survivors
----------------------------

``tests/survivors/mutate.py`` still writes all five survivors and mutant
20 on the RTL of release 2.0, and the line numbers it names equal those of
the check's draw. The lockstep bench's ``clk_core`` was moved from 8.7 ns to
8.00 ns, the period of release 2.0. Nothing else in ``tests/survivors``
needed a change.

``make prove-survivors`` proved survivor 31 on the partition again. The
mutated partition's netlist has 13,745 cells, 3,956 of them registers. The
proof against the mutant's own RTL took 8 s and the one against the
unmutated partition 81 s, both equal:

.. code-block:: text

   prove-survivors: skua_lane with mutant 31 equals the unmutated partition where the top reads it

The whole target took 93 s. The proof netlist is synthesized at the proof
include's 8.70 ns, which a proof of equivalence does not depend on.

``make check-survivors`` ran the five survivors in lockstep with the
unmutated top, 40 seeds of 500 us each, four-state, and found no port
difference. It took 457 s, two sessions at a time:

.. code-block:: text

   mutant  complete  core cycles  resets  readout words  result
        0        40    2,525,594   2,434        180,486  same at every port
        7        40    2,525,594   2,434        180,486  same at every port
        9        40    2,525,594   2,434        180,486  same at every port
       16        40    2,525,594   2,434        180,486  same at every port
       31        40    2,525,594   2,434        180,486  same at every port

   pass survivors: 5 mutants, 40 seeds each, 500 us a seed with legal resets, no port differed in 12,627,970 core cycles

With ``SURVIVORS_SHORT_RESETS=1`` (pulses of 3 to 62 ns, under the
interface's minimum), mutants 0 and 20 and 30 seeds of 200 us, the check
failed as it should:

.. code-block:: text

   FAIL survivors: mutant 0, 20 differed at a port in 37 runs, 10 of 60 runs did not complete

Mutant 0 differed at ``link_ro_data`` and ``link_ro_valid`` in seeds 8, 9,
13, 21, 23, 27 and 30. Mutant 20 differed at ``fb_valid`` at 7.3 ns in
every seed, while its register was still unknown. Seeds 4, 5, 6, 10 and 27
ended on the configuration decoder's assertion that every good packet
finds room in the command FIFO, in both tops, as in run survivors-1.

.. list-table::
   :header-rows: 1

   * - survivor
     - survivors-1 (RTL of ffabe80, 8.7 ns)
     - mutants-2.0-1 (RTL of release 2.0, 8.00 ns)
   * - 0, 7, 9, 16, 31, legal resets
     - no difference in 40 seeds of 500 us
     - no difference in 40 seeds of 500 us
   * - 0, short resets
     - different in 5 of 40 seeds
     - different in 7 of 30 seeds of 200 us
   * - 31, proof on the partition
     - equal (prove-survivors-1, 65 s)
     - equal (81 s)

Not checked
-----------

* ``make prove-survivors-bad`` was not run again, since neither its target
  nor its wrapper changed.
* The survivors of the partition's own check are not simulated in
  lockstep.
