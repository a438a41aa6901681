prove-survivors-2: survivor 9 behind the reset synchronizer, undecided
======================================================================

Survivor 9 of the top's mutant check takes the reset off lane 1's
``offered_2`` in ``lane_counters``, so that it loads ``offered_1`` at every
clock edge, also in reset. ``offered_1`` keeps its clear, so the first core
edge in reset loads 0. The difference can only show if a core reset ends
before any clock edge has passed. ``offered_2`` then keeps a stale 1, and
the next edge counts an accepted or dropped update that the unmutated lane
does not count. In the block this cannot happen, because the partition's
reset is ``core_rst_n`` from the top's ``reset_control``, which releases
only after two ``clk_core`` edges.

We tried to prove this on the partition with the core half of the
synchronizer in front of it, in the same way as survivor 31 in run
prove-survivors-1. No trial ended in a proof. Without the
synchronizer the mutant is found different, and that case now belongs to
``make prove-survivors-bad``. Survivor 9 stays with the lockstep simulation
(run survivors-1).

Flow
----

``tests/survivors/mutate.py`` writes mutant 9 as copies of three files:
``lane_counters`` with the change, ``skua_lane`` with ``u_lane_counters``
pointing at the copy, and ``skua_ldm``. The make include used to keep only
the copy of ``skua_lane``. It now keeps every copy of a partition file,
renames ``skua_lane_mutant`` back to ``skua_lane`` and reads the other
copies (here ``lane_counters_mutant``) beside the unchanged modules. Copies
of files outside the partition are dropped, and a mutant without a copy of
``skua_lane`` stops the target before synthesis. This is commit 51ccfff.
Mutants 0 and 16 were run through it once to show that stop, with the line
``prove-survivors: mutant 0 has no copy of rtl/skua_lane.sv`` (and the same
for 16).

The RTL is that of commit d13c243. ``skua_lane.sv`` last changed in
66d8e81, ``lane_counters.sv`` in 242ca9d, ``reset_control.sv`` in a722368
and ``sync_2ff.sv`` in 3550f63.

Trials of survivor 9
--------------------

Each trial wrapped the partition in ``lane_observed`` (``MASK_RD_SUM=0``,
so every port as the partition drives it) behind a part of the top's reset
path, with ``scan_mode`` tied low. The wrapper's ``rst_core_n`` was held low
for the checker's 2 initial ticks of ``clk_core`` and was free after them,
as were all other inputs. The SRAMs were boxes compared at their pins, as
in prove-survivors-1. In the three trials that the checker took, the
mutant's netlist was proved equal to its own RTL in 6 to 10 s. The proof
against the unmutated partition did not end in an answer:

.. list-table::
   :header-rows: 1

   * - reset path in front of the partition
     - budget
     - result against the unmutated partition
   * - ``reset_control``, ``rst_link_n`` and ``clk_link`` tied low
     - 1,800 s
     - refused after 1,136 s, the tied clock counts as a second clock
   * - ``reset_control``, ``rst_link_n`` tied low, ``clk_link`` tied to
       ``clk_core``
     - 1,800 s
     - undecided after 1,561 s, no relation between the registers found
   * - ``u_core_reset_sync`` alone (``sync_2ff`` from rtl/, request from
       ``rst_core_n``)
     - 1,800 s
     - undecided after 1,584 s, no relation found
   * - ``reset_control`` with ``clk_link`` and ``rst_link_n`` free, both
       resets held at the start, two clocks, the checker's best-effort
       setting for crossings and its guard against pulses off
     - 600 s
     - undecided after 494 s, no relation found

With ``rst_link_n`` held low the link side keeps its acknowledge at 0, so
the core's reset request is ``rst_core_n`` alone. A running link can only
delay or drop a core reset (``core_request_n`` is ``rst_core_n`` ORed with
the acknowledge), and any such request is also one that a free
``rst_core_n`` makes, so the tied link loses no case. The two-clock trial
was run to see whether the checker takes ``reset_control`` whole. It does,
but with two clocks its initial reset counts no tick of either clock, so the
two held cycles are lost, and it was given less budget.

The checker's list of what stays open, written by a run of the third
trial's job with 120 s of budget, has 76 of 25,160 goals left, all in three registers of the unmutated
side. Two registers on each side have no partner, among them the mutant's
``offered_2`` and bit 0 of its ``dropped_count``, and a short run of the
same job names the missing clear of ``offered_2`` as the suspect. The
relation that is missing holds only while the synchronizer's ``q`` is 1.
Then the two ``offered_2`` agree, and while it is 0 they may differ but the
counters are cleared. As with survivor 7 in
prove-survivors-1, the checker found no such conditional relation. It can
take relations from guidance files, but their form is not documented in what
is installed, and a guessed line was ignored without a message. The trials
took about 80 min of the two hours allowed. The trial wrappers were not kept
in the tree, and ``make prove-survivors`` proves survivor 31 alone as
before.

Without the synchronizer
------------------------

``make prove-survivors-bad-offered`` proves mutant 9 through ``lane_observed``
alone (``MASK_RD_SUM=0``), so ``rst_core_n`` reaches the partition straight
from a free port. It is part of ``make prove-survivors-bad``, which now
passes only if mutants 7, 31 (unmasked) and 9 are all found different.

.. code-block:: text

   first difference at cfg_rdata[0], 131 clk_core cycles after the reset (305 frames, 4 of them in reset) (a reset is asserted again)

The trace asserts the reset three more times. The last of these lasts two
frames with ``clk_core`` low throughout, so no edge falls in it, and
``cfg_rdata`` differs 28 cycles later. We did not look up which register
that read returned, and the trace was not replayed in the simulator. An
earlier trial found the same trace in 39 s.

Result
------

.. list-table::
   :header-rows: 1

   * - target (commit 51ccfff)
     - proof
     - result
     - wall time
   * - ``make prove-survivors``
     - mutant 31 against its own RTL
     - equal
     - 5 s
   * -
     - mutant 31 against the unmutated partition
     - equal
     - 55 s (63 s for the target)
   * - ``make prove-survivors-bad``
     - mutant 7, ``upd_bin``
     - different, 1 cycle after the reset
     - 4 s
   * -
     - mutant 31, ``rd_sum`` unmasked
     - different, 553 cycles after the reset
     - 637 s
   * -
     - mutant 9 without the synchronizer
     - different, 131 cycles after the reset
     - 33 s (about 45 s for its target)

The whole of ``make prove-survivors-bad`` took 708 s. The checker's
verdict lines are kept with the tool files
(tools/logs/prove_survivors_2026-12-26.txt).

.. list-table::
   :header-rows: 1

   * - survivor
     - before this run
     - after it
   * - 31
     - proved on the partition (prove-survivors-1)
     - unchanged, proved again
   * - 9
     - lockstep simulation, 40 seeds (survivors-1)
     - unchanged, its proof behind the synchronizer ended undecided, and
       the partition alone is shown to differ

What this does not cover
------------------------

* Survivor 9 is not proved. Its argument rests on the synchronizer's two
  edges with ``scan_mode`` low, read from ``rtl/reset_control.sv`` and
  ``rtl/sync_2ff.sv``, and on the lockstep simulation.
* Survivor 7 remains undecided (prove-survivors-1). Survivors 0 and 16 lie
  outside the partition and were not attempted.
* The sign-off command's mutant item is unchanged, at 25 of 30 against a bar
  of 26, and stays open in ``signoff/pending``.
