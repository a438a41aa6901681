prove-survivors-1: survivor 31 of the gated top proved on the partition
=======================================================================

Survivor 31 of the top's mutant check takes the reset off lane 2's
``rd_sum``, the east-edge register that returns a drained word, so that it
loads ``bank_rd_sum`` at every clock edge, also in reset. The sign-off
command's prover no longer decides it within its fixed CPU limit, and the
lockstep simulation (run survivors-1) only samples it. We proved it on the
partition instead, with ``make prove-survivors`` (tools/prove_survivors.mk,
commit e7d0b3f, wrapper of commit 3f8ef80). The partition's RTL is that of
commit 66d8e81 (blob 4cd0ef9 of ``rtl/skua_lane.sv``), unchanged since.

The top fact
------------

The proof rests on one fact of the top: the drained-word register of each
bank loads the lane's ``rd_sum`` only in a cycle in which that bank's
``rd_valid`` is set. This is ``.write (lane_rd_valid[bank])`` of
``u_rd_word`` in ``gen_rd_boundary``, ``rtl/skua_ldm.sv`` line 320, for all
eight banks and so for lane 2's banks 4 and 5. Its gate is also open while
the core reset is asserted, when the register is held at 0, and in scan
shift, which this proof does not cover.

``tests/survivors/lane_observed.sv`` states the fact as a wrapper. It
instantiates ``skua_lane`` and passes every port through unchanged, except
that each bank's half of ``rd_sum`` is ANDed with that bank's ``rd_valid``
bit. ``rd_count``, ``upd_bin`` and all other outputs are compared as the
partition drives them.

Method
------

``tests/survivors/mutate.py`` writes the mutant, and the make include takes
its copy of ``skua_lane`` alone, renamed back, in place of
``rtl/skua_lane.sv``. The equivalence checker takes RTL only as its first
design, so the mutated partition inside the wrapper is synthesized, and its
netlist is proved twice:

* against the mutant's RTL, from reset
* against the unmutated RTL, from reset

Both start with ``rst_core_n`` held low for 2 cycles of ``clk_core``, the
minimum that the reset synchronizer gives the core. After that every input
is free, ``rst_core_n`` and ``scan_en`` included, so later resets of any
length at any point are covered. Registers need not pair one to one. The
claim, whose certificate the checker's proof checker replayed, is that the
outputs agree at every cycle after the reset, with no bound on depth. As
both proofs start from the same reset, the mutant's RTL and the unmutated
RTL agree at every port of the wrapper for every input sequence. The
reset sets all 4,060 state elements of the mutant's netlist (3,956
registers and the latches of 104 clock gates), the mutant's ``rd_sum``
among them, since it loads the bank's cleared word at the first edge in
reset.

The partition holds 4 of the block's 16 two-port SRAMs, a 512x32 and a
512x16 macro in each bank. The checker reads them as black boxes from
their Liberty files. Every input pin of each macro (992 pins over the four)
is compared at every cycle, and the read data of each instance are free
values, new in every cycle, that both designs share. The proof therefore
holds for any data the macros return, whatever their contents, power-up
state or behaviour on a read of the word being written. It assumes only
that a macro whose pins were equal in both designs at every cycle returns
the same data to both. The clock gates are read from the kit's slow
Liberty, and clears act at once.

Result
------

.. list-table::
   :header-rows: 1

   * - proof
     - netlist
     - result
     - wall time
   * - mutant 31 against its own RTL
     - 13,799 cells, 3,956 registers
     - equal
     - 9 s
   * - mutant 31 against the unmutated partition
     - the same
     - equal
     - 65 s (134 s of CPU on 4 threads, 644 MB)

The whole target, synthesis included, took 77 s. Each proof compares 206
output bits and the 992 macro pins. An earlier trial of the same proof
took 70 s. The checker's verdict lines are kept with the tool files
(tools/logs/prove_survivors_2026-12-26.txt).

.. list-table::
   :header-rows: 1

   * - survivor
     - before this run
     - after it
   * - 31
     - lockstep simulation, 40 seeds (survivors-1)
     - proved on the partition from reset, unbounded
   * - 7
     - lockstep simulation, 40 seeds (survivors-1)
     - unchanged, its proof ended undecided (below)

Failing inputs
--------------

``make prove-survivors-bad`` runs the same proof on two mutants whose
difference does show at a port of the wrapper, and passes only if both are
found different. It passed in 732 s. In both, the mutant's netlist was
equal to its own RTL (6 s each).

* Mutant 7 (lane 1's ``bin_delay`` never reset) through the same wrapper,
  which leaves ``upd_bin`` unmasked. Stages 2 to 4 of ``bin_delay`` keep
  their power-up values through a two-cycle reset, and stage 4 reaches
  ``upd_bin`` at the first edge after it. Found in 5 s.
* Mutant 31 with ``MASK_RD_SUM=0``. A drain returns a word only after the
  bank's clear has run through its 512 addresses. If the reset is then
  asserted again, the unmutated ``rd_sum`` clears at once while the mutant
  keeps its word until the next edge. ``rd_valid`` clears at once in both,
  which is why the masked proof does not see it. Found in 700 s.

.. code-block:: text

   first difference at upd_bin[10], 1 clk_core cycles after the reset (6 frames, 4 of them in reset)
   first difference at rd_sum[0], 553 clk_core cycles after the reset (1110 frames, 4 of them in reset) (a reset is asserted again)

An earlier trial of the second one found ``rd_sum[39]``, 525 cycles after
the reset, in 722 s. The depths are read by ``tools/prove/difference.py``
from the clock and reset of the checker's trace. The trace was not
replayed in the simulator.

``make prove-survivors`` also failed with ``SURVIVOR_PROOF_BUDGET=20``,
where the proof against the unmutated partition ended undecided after
17 s, and with ``LANE_JSON`` naming a missing description, where it stopped
before synthesis because ``rtl/skua_lane.sv`` was not among the partition's
files.

Survivor 7
----------

The wrapper first had a second mask, ``upd_bin`` ANDed with ``upd_valid``,
for the allocator's fact that it reads a lane's bin only with that lane's
``upd_valid`` (``rtl/xbar_alloc.sv`` lines 47, 48, 59 and 86). With it, the
same proofs of mutant 7 (``rd_sum`` unmasked) ran in trials beside the
committed flow. The mutant's netlist was equal to its own RTL in 6 s, but
the proof against the unmutated partition never ended in an answer:

.. list-table::
   :header-rows: 1

   * - reset
     - wall budget
     - result
   * - 2 cycles
     - 1,200 s
     - undecided after 989 s, no relation between the registers found
   * - 2 cycles, the checker's other setting for registers that the reset
       leaves unset
     - 1,200 s
     - undecided after 459 s, no relation found
   * - 5 cycles, so that the reset sets every register (a diagnosis only,
       since the top gives two edges)
     - 1,200 s
     - undecided after 1,096 s, no relation found

After a two-cycle reset, 36 flops of the mutant (stages 2 to 4 of
``bin_delay``) hold their power-up values. The setting that would let the
checker choose those values was not used, because they are the very
difference that survivor 7 makes. The likely reason for the failure is that
the two designs' ``bin_delay`` also differ after every later reset, and
agree only in the stages that ``sample_valid`` marks as holding a sample
taken after it. That is a conditional relation, and the checker found none
even when the reset set every register. We stopped there, took the
``upd_bin`` mask out of the wrapper, and left survivor 7 to the lockstep
simulation. The trials took about 45 min of the two hours allowed.

What this does not cover
------------------------

* The top fact above is read from the RTL, not proved.
* Survivors 0 and 16 live in top modules (the framer and the response
  crossing), outside the partition. Survivor 9 is inside the partition
  (``lane_counters``), but its argument needs the reset synchronizer's
  minimum of two edges in every reset, while this proof leaves the reset
  free after the first two cycles, and the make include takes edits of
  ``rtl/skua_lane.sv`` alone. None of the three was attempted.
* The sign-off command's mutant item is unchanged. It still counts 25 of 30
  against a bar of 26 and stays open in ``signoff/pending``.
* The proof does not time the gates' enables, its guard against pulses on
  the gated clocks is a best effort, and scan shift is not covered.
* ``make prove-survivors`` is not among ``make checks``. It must be run
  again after any change of the partition's RTL, and ``mutate.py`` stops if
  its edits no longer match.
