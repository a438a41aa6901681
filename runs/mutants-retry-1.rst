mutants-retry-1: the top's mutant check again, on sign-off 1.6d
================================================================

The top's whole run of release 1.2 ends ``SIGNOFF OPEN`` on one item, the
mutant bar over all modules (25 of 30 caught against 26), which stands in
``signoff/pending`` with a 'tool:' reason. The sign-off command's closing
notes were corrected after our release, so we ran the check again on the
design of commit 1b76f6e (RTL of release 1.2, commit 77c3649), first as
configured and then with ``patience = 3`` added in a scratch configuration
that includes ``signoff/skua_ldm.toml`` and was not committed:

.. code-block:: text

   signoff run signoff/skua_ldm.toml --only mutants --out OUT

Both runs used sign-off 1.6d, the version of the release run, and drew the
same 30 mutants as the release.

Result
------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 308 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - run
     - caught, all
     - caught, control
     - prover CPU limits in the proof commands
     - wall time
   * - release-1.2 (whole run)
     - 25 of 30, 2 equivalent
     - 19 of 20
     - 20 s and 42 s
     - in the whole run
   * - as configured
     - 25 of 30, 2 equivalent
     - 19 of 20
     - 20 s (52 proofs) and 42 s (10 proofs)
     - 5 min 9 s
   * - ``patience = 3``
     - 25 of 30, 2 equivalent
     - 19 of 20
     - 20 s (52 proofs) and 42 s (10 proofs)
     - 5 min 4 s

Survivor 31 (``u_lane2.rd_sum`` without its reset) is the one that the
check proved equivalent at release 1.1. Its first proof left an empty log
at the 20 s limit. Its second, a property-directed reachability run, had
reached frame 11 after 23 s of its own time, still undecided, when the
42 s limit ended the command. The ``patience`` setting, documented to multiply every tool's
time-out, left both limits as they were. The row in ``signoff/pending``
therefore stays, with its 'tool:' reason, and the lockstep check
``make check-survivors`` (run survivors-1) still stands in.

Not changed
-----------

No design, bench or configuration file was changed for these runs.
