release-1.0: Skua-LDM at commit 318296b
=======================================

Release 1.0 is commit 318296b. It carries the closure at the 52% outline
(runs closure-trials, lane-final-3, top-final-4), the hand-off target and
the integration note. The later commits on top of it change documents and
run records only.

Procedure
---------

On a clean checkout of 318296b with an empty build/, in one script:

#. ``make signoff``: synthesis, layout and views of both levels, the whole
   sign-off run of each, then every own check (``make -k checks``)
#. ``make handoff``: the hand-off views of both levels into build/handoff/
#. ``signoff run signoff/skua_lane.toml --release``
#. ``signoff run signoff/skua_ldm.toml --release``

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff``, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
     - 1,863 s for the whole target
   * - ``make signoff``, top
     - ``SIGNOFF PASS skua_ldm: 31 passed; not applicable: frozen,
       rebuilt, faults``
     -
   * - ``make signoff``, own checks
     - ``signoff: every step passed``: clock transition, clock trunks,
       TopMetal2 spacing, floorplan figures, slack table, flat timing,
       scan shift (8 and 40 chains), four-state reset (run checks-4)
     -
   * - ``make handoff``
     - 34 files in the manifest, commit 318296b; the top's timing model
       within 0.023 ns of flat timing at its ports, over the 0.020 ns
       tolerance in 41 slow-corner hold values, all pessimistic
     - 31 s
   * - release run, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, record 21 of 21
     - 317 s
   * - release run, top
     - ``SIGNOFF PASS skua_ldm: 31 passed; not applicable: frozen,
       rebuilt, faults``
     - 496 s

The whole script took 2,707 s. Both release runs passed the release bars
with nothing on the pending list, which is empty.

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - partition (lane-final-3)
     - top (top-final-4)
   * - die
     - 3,009.60 x 570.78 um, 1,717,819 um2
     - 3,530.40 x 2,396.52 um, 8,460,674 um2
   * - setup, slow corner, aged
     - +0.768 ns
     - +1.432 ns
   * - hold, aged
     - +0.087 ns
     - +0.017 ns
   * - static IR drop
     - 0.059%
     - 0.164%
   * - power, workload activity
     - 18.79 mW
     - 115.9 mW, the four partitions included
   * - clock slew at typical, clock skew
     - 124.7 ps, 0.180 ns
     - 103.7 ps, 0.140 ns
   * - wire length
     - 1.639 m
     - 2.852 m
   * - cells synthesized, placed without fill
     - 13,757, 19,401
     - 30,088, 38,912
   * - mutants caught
     - 29 of 30
     - 26 of 30

Excerpts of the sign-off reports
--------------------------------

Partition, release run::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 40 pin shapes on TopMetal1; VSS over its 40 pin shapes on TopMetal1
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Top, release run::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 78 points of power.sources; VSS at the 80 points of power.sources
    PASS  slack        48 of 48 items passed
            note: timed by the project's Liberty views as given, not flat: skua_lane
    SIGNOFF PASS skua_ldm: 31 passed; not applicable: frozen, rebuilt, faults

Before the release
------------------

Two earlier clean rebuilds did not pass (rows rebuild-1 and rebuild-2 of
the runs table):

* rebuild-1, commit 5f66478: the top's repaired global route overflowed
  one gcell edge by one track beside the partitions, after the top had
  been synthesized with the RTL's array register names. Fixed by routing
  the repaired design by congestion alone (run closure-trials).
* rebuild-2, commit 095cebf: both levels built, and every own check passed
  but the top's scan shift. Sign-off failed on the figures recorded from
  the earlier outline (record), on the top's supply points, which still
  lay at the old die's east edge (ir), and at the top on the partition's
  verdict (levels). The scan shift failed because a recording run of the
  sign-off command was started in the same build while the check still
  read the partition's netlist from it. The supply points were moved
  (ead27a7) and the figures recorded from whole runs (318296b).

Checks after the release
------------------------

Two runs of the kit's KLayout decks on the released top GDS (merged with
the partitions and SRAMs), outside the sign-off command and the make
targets:

.. list-table::
   :header-rows: 1

   * - deck
     - result
     - time
   * - the kit's antenna deck, run with the diode credit taken off every
       gate, so that a gate counts as unprotected unless a diode joins it
       directly
     - no marker in any Ant rule
     - 18 min
   * - the kit's density deck (``run_drc.py --density_only``)
     - fails every minimum density rule: global Activ, Metal1 to Metal5
       (35%), TopMetal1 and TopMetal2 (25%), and the 800 um windows of
       Metal1 to Metal5 (18 to 40 windows a layer under 25%). The block
       holds no metal or Activ fill.
     - 25 min

The density failures are open: the block is delivered without fill (see
the integration note).

Not checked
-----------

* The kit's extra DRC rules: the release runs leave them out at this size,
  and ``[decks] extra_rules = false`` at the top.
* Shift-mode timing models and the reset and scan ports in the top model's
  check (see the integration note).
* Dynamic drop and current density.

Locked files
------------

This release is rebuilt from commit 318296b against the files locked in its
time, which are its own: the 7 files of tb/, tests/cases/ and the limits
files in signoff/ at that commit. Their SHA-256 checksums are the rows
1.0 of runs/locked-files-1.x.csv (written by scripts/locked_files.py from
git). The head's lock holds the two 2.0 limits fragments and no longer
these files, so ``signoff lock`` on a clean checkout of 318296b fails where
this record shows a pass. Tried on da6b466 (release 1.4), it reported
``2 of 4 locked files are missing or changed``, the two fragments.
