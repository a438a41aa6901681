survivors-1: the top's mutant survivors in lockstep with the unmutated top
==========================================================================

The sign-off command's mutant check of the gated top catches 25 of 30
mutants against a bar of 26, and its proof that mutant 31 is equivalent no
longer finishes within the prover's fixed CPU limit, so the item stands
open in ``signoff/pending``. None of the five survivors can show at a port
under a legal input (verification note, Survivors of the gated top). We
made that claim an own check, ``make check-survivors`` (checks note,
Survivors in lockstep), and ran it on the RTL of commit ffabe80, which is
unchanged up to bdf66cb. The check's files are those of the commit that
adds this record.

Each survivor is written into a copy of the RTL by
``tests/survivors/mutate.py`` and simulated beside the unmutated top with
the same stimulus, every port compared at every edge of both clocks,
four-state. The lost resets (7, 9, 16, 31) are registers that load at every
clock edge, also in reset, in the one instance the mutant names. Mutant 0
holds the framer's ``discard_drain`` at 0.

Result
------

No port differed for any survivor in 40 seeds of 500 us each, and every
session ended normally. The check took 7 min 0 s, two sessions at a time
(23 min 10 s of user time). From the report:

.. code-block:: text

   mutant  complete  core cycles  resets  readout words  result
        0        40    2,320,441   2,440        172,165  same at every port
        7        40    2,320,441   2,440        172,165  same at every port
        9        40    2,320,441   2,440        172,165  same at every port
       16        40    2,320,441   2,440        172,165  same at every port
       31        40    2,320,441   2,440        172,165  same at every port

   pass survivors: 5 mutants, 40 seeds each, 500 us a seed with legal resets, no port differed in 11,602,205 core cycles

The figures are equal for the five because the stimulus depends on the
seed alone and no mutant ever moved a port. A seed runs for about 58,000
core cycles with 61 reset pulses on average, each of them a core, link or
combined reset of 100 to 399 ns.

.. list-table::
   :header-rows: 1

   * - item
     - earlier side-by-side runs (verification note)
     - survivors-1
   * - mutated design
     - the mutant check's own netlist, mutant selected
     - the committed RTL with the edit
   * - simulator
     - Verilator
     - the team's simulator, four-state
   * - legal resets
     - 30 seeds of 200 us, no difference
     - 40 seeds of 500 us, no difference
   * - reset pulses of 3 to 62 ns, mutant 0
     - different in 3 of 30 seeds
     - different in 5 of 40 seeds
   * - kept in the repository
     - no
     - yes, ``make check-survivors``

Failing inputs
--------------

With ``SURVIVORS_SHORT_RESETS=1`` every reset pulse lasts 3 to 62 ns,
under the interface's minimum. Mutant 0 then differed at ``link_ro_data``
and ``link_ro_valid`` in seeds 6, 9, 22, 25 and 34, first between 24.0 us
(seed 25) and 407.0 us (seed 9) into the run, and the check failed:

.. code-block:: text

   FAIL survivors: mutant 0 differed at a port in 5 runs, 11 of 40 runs did not complete

The 11 runs that did not complete ended on the configuration decoder's
assertion that every good packet finds room in the command FIFO, which
failed in both tops at once, so the short pulses break an assumption of
the unmutated design too. In an earlier trial of the same stimulus, 30
seeds of 200 us, seeds 6, 22 and 25 differed, as 3 of 30 did in the
earlier runs.

Mutant 20 (``u_stream_out.fb_valid`` never reset), which the top's bench
catches, differed at ``fb_valid`` in all of seeds 1 to 8 with legal
resets. In every seed the first three differences come during the first
reset, while the mutant's ``fb_valid`` is still X, and the others at the
resets of the core domain in traffic, where it stays high until the next
core edge:

.. code-block:: text

   FAIL survivors: mutant 20 differed at a port in 8 runs

The check also failed with the kit's cell models missing (the session
ended with an error and no summary line), and the generator failed when
mutant 31's edits were run on a copy of the RTL in which one of their
lines had changed.

What this does not cover
------------------------

* The stimulus is random, so the check shows no difference in the runs it
  made and is no proof. Mutant 31 stays undecided by the prover.
* The runs are four-state from X. A mutant's unreset register is X until
  its first load, and an ``if`` on an X takes the else branch where
  silicon could take either. Random start values were not run, because
  the readout port's data register has no reset and the two tops then
  differ at ``link_ro_data`` while ``link_ro_valid`` is low.
* ``scan_en`` and ``scan_mode`` are held at 0, so a reset of one domain
  alone with ``scan_mode`` high, which shows mutant 0, is not run. Both
  clocks run at their fixed periods through every reset.
* The check is not in ``make checks``, and it must be run again after any
  change of the RTL, since the edits are matched against it.
