Run eco-mutants-2.1-1: the mutant check of the ECO configuration
=================================================================

We ran ``signoff run signoff/skua_ldm_eco.toml --only
lock,design,bench,coverage,mutants`` on the patched sources of commit
7be58e0 (``make eco-sources``: all five patches of eco/ applied), with the
configuration's extra benches (the patched reset edge bench and the
patched testbench's runs ``mask_mark`` and ``mask_reset``) counted, as the
sign-off command counts them outside a release run::

    PASS  coverage     3 of 3 items passed, 142 s
    PASS  bench        16 of 16 items passed, 148 s
    FAIL  mutants      1 of 2 items passed, 483 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The survivors are the five of release 2.0 (runs mutants-2.0-2 and
mutants-retry-2), none of them in logic that the patches change:

.. csv-table::
   :header: mutant, change

   0, "``readout_framer.sv:72``, ``port_open && position == 4'd0`` stuck at 0 in ``discard_drain``"
   7, "``skua_lane.sv:137``, ``u_lane1.bin_delay`` never reset"
   9, "``lane_counters.sv:20``, ``u_lane1.u_lane_counters.offered_2`` never reset"
   16, "``sync_2ff.sv:13``, ``u_response_fifo.u_write_pointer_sync.q`` never reset"
   31, "``skua_lane.sv:259``, ``u_lane2.rd_sum`` never reset"

Mutants 25 and 28 were proved equivalent and replaced. In control logic 19
of 20 were caught, the survivor being 108 (``port_open`` stuck at 1 in
the configuration decoder), as at release 2.0. The top's pending row now
covers the ECO configuration (``skua_ldm*:mutants:all``) and names this
run. The own checks that stand in for the survivors (``check-survivors``,
``prove-survivors``) run on the 2.0 RTL, whose modules holding the
survivors the patches leave unchanged. They were not rerun on the patched
copy.
