release-1.2: Skua-LDM at commit 77c3649
=======================================

Release 1.2 is commit 77c3649. It rebuilds the top for size and power after
the RTL freeze, for the reason given in the specification (Size: release
1.1's top took 30,088 cells against 14,000 planned and 40.78 mW of the
block's 115.94 mW). Every port behaves as before, cycle for cycle, and the
partition is that of release 1.1:

* the top's RTL (commit ffabe80): 124 clock gates in front of the
  registers that hold their value, and bank queues written through column
  selects
* the top's layout: a delay cell on each phase input (fef618b), the pins
  of release 1.1 and a tree of buffers (6a972fa, run top-final-6), and an
  ECO that sizes the clock root to drive the trunk (77c3649)
* ``make prove`` (the changed units against release 1.1), the slack of the
  ports into the partitions, the gated registers' clock balance, a second
  testbench of the top, the survivors' lockstep check, current density at
  the sign-off power, the power by unit, and pictures

Releases 1.0 (318296b) and 1.1 (c51965d) stay reproducible from their
commits, as their records describe.

Procedure
---------

On a clean checkout of 77c3649 with an empty build/, in one script:

#. ``make signoff``: synthesis, layout, fill and views of both levels, the
   whole sign-off run of each, then every own check (``make -k checks``)
#. ``make handoff``
#. ``make prove``
#. ``make power-by-unit``
#. ``signoff run signoff/skua_lane.toml --release``
#. ``signoff run signoff/skua_ldm.toml --release``

CI (``.ci/run``, which runs ``make ci``) passed on a clean checkout of
2aa9277 in 540 s and of the documents' commit 8b74187 in 498 s, with the
top's mutants check open on the pending row.

A first attempt (run release-1.2-1) on commit 2aa9277 stopped at the own checks: the clock
transition check found one pin over its limit, the trunk's first tap at
0.441 ns at the slow corner, because the tree builder had sized the
``clk_core`` root at ``sg13g2_buf_8``. The ECO stage of 77c3649 sizes it at
``sg13g2_buf_16`` (0.264 ns), and the script was started again on the new
commit. The first attempt's sign-off runs gave the same verdicts as the
second's (partition PASS, top OPEN on mutants).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff``, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, drc with density and the extra rules in
       1,139 s
     - 3,846 s for the whole target
   * - ``make signoff``, top
     - ``SIGNOFF OPEN skua_ldm (not signed off): 30 passed; open: mutants;
       not applicable: frozen, rebuilt, faults``, drc with density and the
       extra rules in 1,145 s, record 21 of 21
     -
   * - ``make signoff``, own checks
     - ``signoff: every step passed``: clock transition, clock trunks,
       TopMetal2 spacing, floorplan figures, slack table with the ports
       into the partitions, flat timing, scan shift (8 and 40 chains),
       four-state reset, current density, fill timing, survivors
     -
   * - ``make handoff``
     - 40 files in the manifest; model check: no value optimistic over
       0.020 ns, largest 0.054 ns pessimistic (``scan_out[3]``, func, slow)
     - 41 s
   * - ``make prove``
     - both units equal to release 1.1 (below)
     - 25 s
   * - ``make power-by-unit``
     - 16.353 mW in 27,980 instances, equal to the report's 91.508 -
       75.154 mW
     - 4 s
   * - release run, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, record 21 of 21
     - 367 s
   * - release run, top
     - ``SIGNOFF FAIL skua_ldm (not signed off): 30 passed; failed: mutants;
       not applicable: frozen, rebuilt, faults``: mutants 25 of 30 (the
       open row does not count at a release), record 21 of 21, drc with
       density in 1,090 s
     - 1,096 s

The whole script took 5,379 s (13:28 to 14:58 UTC), all on one
commit.

The lane's and the top's whole runs judge density and keep the kit's extra
DRC rules. The top's only open item is the mutants bar, on the pending list
with a 'tool:' reason; the release bars allow nothing open, so the top's
release run fails on it alone.

The partition
-------------

Rebuilt from the same commit's sources, the partition's files equal
release 1.1's (sha-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1 and 1.2
   * - synthesized netlist
     - 4623270993af5610
   * - final DEF
     - a8352fc4d974ede3
   * - final netlist
     - 5cf37a48e8753ae5
   * - LEF
     - c826869ad062b6b8
   * - timing views, slow, typical, fast
     - 5f4e8c332d9c1b17, fe0ffccb12e9f990, 6b9b1b29b1d811f2
   * - clock arrival files, slow, typical, fast
     - 84fc93f4e14c8357, 196c59fedd22fb47, 95ebfe9dfe627dbe
   * - filled GDS (signed off)
     - 9c60318af53636da

The unfilled GDS differs only in the dates of its library and structure
records: with those zeroed, both hash to 437d281f5849314d over 3,138,468
records.

Power and cells
---------------

From the sign-off run's power by instance at the workload's activity
(typical corner), split by ``make power-by-unit``
(runs/release-1.2-power-by-unit.csv beside runs/release-1.1-power-by-unit.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - block power, mW
     - 115.94
     - 91.51
     - at most 102
   * - the top's own logic, mW
     - 40.78
     - 16.35
     -
   * - the top's registers, mW
     - 27.07
     - 8.88
     -
   * - ``clk_core`` tree, mW
     - 7.53
     - 2.86
     -
   * - the top's synthesized cells
     - 30,088
     - 19,282
     - at most 26,000
   * - the top's placed cells, without fill
     - 38,912
     - 27,980
     -

The table by kind is in the specification (Size).

Equivalence
-----------

``make prove`` synthesizes each changed unit of one clock, the allocator
(9,984 cells, 2,310 registers, 64 gates) and the drain engine (2,627
cells, 871 registers, 16 gates), proves each netlist equal to its own RTL,
and then proves it equal at its ports to the released RTL read from commit
c51965d, from a reset held for two cycles, with every register free and
``test_enable`` held at 0. Both proofs passed with a checked certificate
that covers every cycle after the reset, with no depth bound (allocator 14
s, drain engine 4 s, run prove-1 for the method and its failing inputs).
The three FIFOs between the clocks and the top's boundary registers are not
in the proof. They rest on the locked testbench, the second testbench, the
sign-off crossings check and the flat timing.

Own checks
----------

Every own check in ``make checks`` passed:

.. code-block:: text

   pass clock_slew: skua_ldm func slow: 8383 pins, worst 0.264 ns at clkbuf_leaf_0_clk_core/A, 0 over 0.4 ns
   pass clock_trunks: skua_ldm: 6 trunk nets of 1089 tree nets, 0 unrouted, 0 wires below Metal4 or narrow
   pass tm2_spacing: skua_ldm: 45670 TopMetal2 shapes, 41533 parts wider than 5.0 um, 0 spaced under 5.0 um over more than 50.0 um
   pass floorplan_figures: channels, aspect and utilization within their limits
   pass slack_table: skua_ldm func fast: setup 2.721 fresh, 2.646 aged; hold 0.070 fresh, 0.061 aged
   pass flat_timing: func slow: aged setup 0.761, hold 0.210; fresh setup 1.068, hold 0.339; partitions' registers later by -0.053 ns
   pass flat_timing: func fast: aged setup 2.554, hold 0.057; fresh setup 2.642, hold 0.086; partitions' registers later by 0.072 ns
   pass scan skua_ldm: SCAN PASS: 40 chains
   pass reset_x: reset_x: 1032 samples, 0 with a control output unknown
   pass current_density: worst 22.5% of the limit, skua_ldm grid Metal1 wire at (3467.70 1300.32) VDD;
     skua_lane grid 12.7%, skua_lane clock 11.3%, skua_ldm clock 12.1%, signals 1.4% and 1.2%;
     grids at the sign-off power x1.517 (partition), x1.531 (top own cells)
   pass fill_timing: with the fill estimate, aged setup 0.593, aged hold 0.054, fresh setup 0.954,
     fresh hold 0.072 ns; largest clock arrival change 0.124 ns, levels' mean arrivals within 0.089 ns
   pass survivors: 5 mutants, 40 seeds each, 500 us a seed with legal resets, no port differed in 11,602,205 core cycles

(lines shortened). The slack table is runs/release-1.2-slack.csv. Hold
from the phase inputs into the partitions is +0.381 ns aged and +0.390 ns
fresh at the fast corner, and from the ADC inputs +0.061 and +0.070 ns.
In flat timing the top's gated registers arrive at 2.341 ns and its free
ones at 2.298 ns at the slow corner. The current density's worst use is
56% of our own estimate for 20 years at 125 C (40% of the kit's limits).
``make handoff`` wrote 40 files; its model check found no value optimistic
over 0.020 ns, and 8 of 24 groups pessimistic by more, at most 0.054 ns
(``scan_out[3]``, func, slow).

Not checked or failed
---------------------

* The top's mutants bar: 25 of 30 caught against 26, so the top's whole
  run is SIGNOFF OPEN and its release run fails on this item. The pending
  row starts with 'tool:' (see the README and the verification note), and
  ``check-survivors`` stands in.
* Test patterns beyond the scan shift, dynamic drop, RMS and peak current
  limits, and the partition's own models against its flat timing were not
  run, as before.
* The fill's timing effect is our own estimate.

Locked files
------------

This release is rebuilt from commit 77c3649 against the files locked in its
time, which are its own: the 7 files of tb/, tests/cases/ and the limits
files in signoff/ at that commit. Their SHA-256 checksums are the rows
1.2 of runs/locked-files-1.x.csv (written by scripts/locked_files.py from
git). The head's lock holds the two 2.0 limits fragments and no longer
these files, so ``signoff lock`` on a clean checkout of 77c3649 fails where
this record shows a pass. Tried on da6b466 (release 1.4), it reported
``2 of 4 locked files are missing or changed``, the two fragments.
