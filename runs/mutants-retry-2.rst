mutants-retry-2: the top's mutant check again, on the RTL of release 2.0
========================================================================

The top's whole run ends ``SIGNOFF OPEN`` on one item, the mutant bar over
all modules, which stands in ``signoff/pending`` with a 'tool:' reason
(runs mutants-2.0-1 and mutants-2.0-2). We ran the check once more, alone,
on commit 41484dc (the RTL of fa6cdf0, the locked bench), on sign-off
1.6d, the version of the release run, at the start of release 2.0's
session:

.. code-block:: text

   signoff run signoff/skua_ldm.toml --only mutants --out OUT -j 4

The layout stages of the release run ran beside it (load average 2 to 8
on 15 cores).

Result
------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 687 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 0 (all): rtl/readout_framer.sv:72: 'port_open && position == 4'd0' stuck at 0 ...
           note: survivor 7 (all): rtl/skua_lane.sv:137: u_lane1.bin_delay is never reset
           note: survivor 9 (all): rtl/lane_counters.sv:20: u_lane1.u_lane_counters.offered_2 is never reset
           note: survivor 16 (all): rtl/sync_2ff.sv:13: u_response_fifo.u_write_pointer_sync.q is never reset
           note: survivor 31 (all): rtl/skua_lane.sv:259: u_lane2.rd_sum is never reset
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 108 (control): rtl/config_decoder.sv:91: u_reset_control.port_open stuck at 1 ...

The same 25 of 30 and the same five survivors as in run mutants-2.0-2, so
the pending row stays as it is. The design was not changed.
