mutants-2.0-2: mutant checks of both levels on the RTL of fa6cdf0
=================================================================

Commit fa6cdf0 adds the mask's output register beside ``hist_armed`` in
``core_regs`` and reads CONTROL back from ``control_mask``. The partition
is unchanged. We ran the sign-off command's mutant check at both levels
with the locked bench, one level at a time, as in run mutants-2.0-1, and
then the own checks that stand in for the top's survivors:

.. code-block:: text

   signoff run signoff/skua_lane.toml --only mutants --out OUT -j 4
   signoff run signoff/skua_ldm.toml --only mutants --out OUT -j 4
   signoff run signoff/skua_ldm.toml --only lock,design,bench,coverage,mutants --out OUT -j 4
   make check-survivors SURVIVORS_DIR=OUT
   make prove-survivors SURVIVOR_PROOF_DIR=OUT

The third command ran twice. The first time ``make check-survivors`` and
then ``make prove-survivors`` ran beside it, the second time it ran alone
of ours. Other people's layout runs loaded the machine throughout (load
average 9 to 14 on 15 cores).

Result
------

.. code-block:: text

   skua_lane
   PASS  mutants      2 of 2 items passed, 265 s
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 3 (all): rtl/skua_lane.sv:205: bit 14 of a constant inverted in 'sample_valid[8] ? {saturated_8, in_window_delay[4], bucket_delay[4], charge_8} : '0', in the logic of stream_word
   skua_ldm
   OPEN  mutants      1 of 2 items passed, 699 s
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

The partition's figures and survivor are those of run mutants-2.0-1. At
the top the check draws the same number of mutants with the same
survivors and the same counts. The two proved equivalent are 25
(``core_regs.sv:118``) and 28 (``hist_bank.sv:134``). The five mutants in
``core_regs`` (4, 25, 91, 96 and 102) name the lines of the new file,
which lie one line lower than at ed02528 for the added declaration. No
mutant lies in
``control_mask``, the mask's output register or the CONTROL read, so no
survivor is new, and the question whether the directed test of CONTROL
would catch one does not arise. The directed test is not among the
check's runs in any case.

The verdict beside other checks
-------------------------------

At mutants-2.0-1 the top's check run beside other checks built another
model for survivor 16, proved it within the prover's 42 s CPU limit and
reached 26 of 30. Here it did not:

.. list-table::
   :header-rows: 1

   * - checks in the run
     - mutant 16
     - all modules
     - wall time of the mutant check
   * - ``mutants``
     - survived, proof at frame 10 after 22.2 s of its own time
     - 25 of 30
     - 699 s
   * - ``lock,design,bench,coverage,mutants``, beside check-survivors
     - survived, proof at frame 10 after 16.2 s of its own time
     - 25 of 30
     - 1,060 s
   * - ``lock,design,bench,coverage,mutants``, second run
     - survived, proof at frame 10 after 14.4 s of its own time
     - 25 of 30
     - 966 s

The last lines of the proof of survivor 16 when the limit ended it, in
the three runs in the order of the table:

.. code-block:: text

   prlimit --cpu=42 --core=0 yosys-abc -c 'read_blif spread16.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    10 : 0 1449 61 48 25 16 130 111 130 253 6463                            12  3292     22.23 sec
    10 : 0 405 34 24 21 12 129 111 130 253 1409                             13  2082     16.20 sec
    10 : 0 1449 55 39 22 14 130 111 130 253 3620                            11  3292     14.36 sec

The first run beside other checks progressed differently from the run
alone, so its model differs as at mutants-2.0-1, while the second looks
like the run alone. None of the three ended within the limit. Every other
verdict was the same in the three runs, and only the run named as the
first to catch a mutant changed. We did not find out what selects the
model, nor whether the machine's load took part.

Survivor 31 met the limit as before. The log of its second proof ends at
frame 4 after 2.0 s of its own time when run alone, and at frame 11 after
13.2 s and 14.0 s beside the other checks.

No survivor is answered by a test. The RTL change touches none of the
logic that the reasons in the verification note (Survivors of the gated
top) rest on: the framer, the partition, the lane counters, the response
crossing and the configuration decoder are unchanged, so each survivor
still shows at no port under an input that the interface note allows.

Own checks for the survivors
----------------------------

``make check-survivors`` ran the five survivors in lockstep with the
unmutated top, 40 seeds of 500 us each, four-state, and found no port
difference. It took 684 s, two sessions at a time, beside the top's mutant
check:

.. code-block:: text

   mutant  complete  core cycles  resets  readout words  result
        0        40    2,525,594   2,434        180,486  same at every port
        7        40    2,525,594   2,434        180,486  same at every port
        9        40    2,525,594   2,434        180,486  same at every port
       16        40    2,525,594   2,434        180,486  same at every port
       31        40    2,525,594   2,434        180,486  same at every port

   pass survivors: 5 mutants, 40 seeds each, 500 us a seed with legal resets, no port differed in 12,627,970 core cycles

The counts equal those of mutants-2.0-1. The lockstep bench writes
CONTROL with ENABLE alone and the mask at 0, so the change does not reach
its stimulus.

``make prove-survivors`` proved survivor 31 on the partition again. The
mutated partition's netlist has 13,745 cells, 3,956 of them registers, as
before. The proof against the mutant's own RTL took 7 s and the one
against the unmutated partition 100 s, both equal, and the whole target
110 s:

.. code-block:: text

   prove-survivors: skua_lane with mutant 31 equals the unmutated partition where the top reads it

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-2.0-1 (RTL of release 2.0)
     - mutants-2.0-2 (RTL of fa6cdf0)
   * - partition, all modules and control
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
   * - top alone, all modules and control
     - 25 of 30 and 19 of 20
     - 25 of 30 and 19 of 20
   * - top beside other checks, all modules
     - 26 of 30 in three runs
     - 25 of 30 in two runs
   * - 0, 7, 9, 16, 31 in lockstep, legal resets
     - no difference in 40 seeds of 500 us
     - no difference in 40 seeds of 500 us
   * - 31, proof on the partition
     - equal (81 s)
     - equal (100 s)

Not checked
-----------

* ``make check-survivors SURVIVORS_SHORT_RESETS=1`` and ``make
  prove-survivors-bad`` were not run again, since neither the targets, the
  lockstep bench nor the partition changed.
* The ``coverage,mutants`` and ``bench,mutants`` runs of mutants-2.0-1
  were not repeated.
* The survivors of the partition's own check are not simulated in
  lockstep.
