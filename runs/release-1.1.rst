release-1.1: Skua-LDM at commit c51965d
=======================================

Release 1.1 is commit c51965d. It keeps the RTL (frozen at 3934ed9) and
the layouts of release 1.0 (318296b, runs lane-final-3 and top-final-4),
which it rebuilds to the same DEF, netlists, partition LEF and timing views
byte for byte, and adds:

* metal and Activ fill in the GDS of both levels (run fill-1), with
  density judged by both sign-off configurations
* the kit's extra DRC rules in the top's whole run (run top-extra-1)
* the current density check and the fill's timing estimate among the own
  checks
* hand-off timing models of both modes, and the top model's check at every
  port of both modes

Release 1.0 stays reproducible from its own commit, as runs/release-1.0.rst
describes.

Procedure
---------

On a clean checkout of c51965d with an empty build/, in one script:

#. ``make signoff``: synthesis, layout, fill and views of both levels, the
   whole sign-off run of each, then every own check (``make -k checks``)
#. ``make handoff``: the hand-off views of both levels into build/handoff/
#. ``signoff run signoff/skua_lane.toml --release``
#. ``signoff run signoff/skua_ldm.toml --release``

CI (``.ci/run``, which runs ``make ci``) passed on a clean checkout of the
same commit in 469 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff``, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, drc with density and the extra rules
       in 1,152 s
     - 3,900 s for the whole target
   * - ``make signoff``, top
     - ``SIGNOFF PASS skua_ldm: 31 passed; not applicable: frozen,
       rebuilt, faults``, drc with density and the extra rules in 1,389 s
     -
   * - ``make signoff``, own checks
     - ``signoff: every step passed``: clock transition, clock trunks,
       TopMetal2 spacing, floorplan figures, slack table, flat timing,
       scan shift (8 and 40 chains), four-state reset, current density,
       fill timing
     -
   * - ``make handoff``
     - 40 files in the manifest, timing models of both modes at three
       corners for each level; model check: 8 of 24 groups over 0.020 ns,
       no value optimistic, largest 0.054 ns (``scan_out[14]``, func,
       slow)
     - 51 s
   * - release run, partition
     - ``SIGNOFF PASS skua_lane: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, record 21 of 21
     - 317 s
   * - release run, top
     - ``SIGNOFF PASS skua_ldm: 31 passed; not applicable: frozen,
       rebuilt, faults``, record 21 of 21, drc with density in 1,208 s
     - 1,216 s

The whole script took 5,484 s (07:11 to 08:43 UTC). Both release runs passed the release bars
with nothing on the pending list, which is empty. The release runs leave
the extra rules out at this size, and judge density.

The layout stages took seconds each. The fill took 234 s on the partition
and 386 s on the top. The drc check of each whole run is now its longest
check: the partition's grew from 313 s to 1,152 s with the fill, density
and extra rules, the top's from 488 s to 1,389 s.

Figures
-------

The sign-off figures are those of release 1.0, since the databases are the
same (the record check passed at both levels): setup +0.768 ns partition and
+1.432 ns top, hold +0.087 and +0.017 ns, static drop 0.059% and 0.164%,
power 18.79 mW a partition and 115.9 mW for the block.

Density, from the kit's deck inside the sign-off drc check:

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - partition
     - top
   * - Activ
     - 35 to 55%
     - 37.29%
     - 38.08%
   * - GatPoly
     - 15% or more
     - 22.79%
     - 21.79%
   * - Metal1
     - 35 to 60%
     - 51.72%
     - 52.13%
   * - Metal2
     - 35 to 60%
     - 42.79%
     - 41.80%
   * - Metal3
     - 35 to 60%
     - 42.09%
     - 41.26%
   * - Metal4
     - 35 to 60%
     - 48.58%
     - 46.81%
   * - Metal5
     - 35 to 60%
     - 38.50%
     - 41.22%
   * - TopMetal1
     - 25 to 70%
     - 46.45%
     - 46.27%
   * - TopMetal2
     - 25 to 70%
     - 35.08%
     - 48.97%

Current density (``check-current-density``), worst use of the kit's DC
limits at the slow corner with the workload's power:

.. code-block:: text

   pass current_density: worst 14.5% of the limit, skua_ldm grid Metal1 wire at (3503.67 1300.32) VDD;
     skua_lane grid 8.4% (Metal1), skua_lane clock 11.3% (Via1), skua_lane signal 1.2% (Via1),
     skua_ldm grid 14.5% (Metal1), skua_ldm clock 12.2% (Via1), skua_ldm signal 1.4% (Via1)

The supply currents are 11.47 mA a partition and 67.71 mA for the block on
each net at 1.08 V. The kit's limits hold for 11 years at 105 C (SG13G2
Process Specification, section 2.15 and Attachment A), and the kit gives
no derating, so the check judges them as given. Our own Black's equation
estimate for 20 years at 125 C is 40% of them, against which the worst use
is 36%.

Fill timing (``check-fill-timing``), estimates with the fill as grounded
metal, flat, aged:

.. code-block:: text

   pass fill_timing: with the fill estimate, aged setup 0.593, aged hold 0.023, fresh setup 1.028,
     fresh hold 0.059 ns; largest clock arrival change 0.150 ns (estimate, fill as grounded metal)

The integration note (section Fill) has the table by mode and corner.

Checks seen to fail
-------------------

The new checks were each shown to fail on a bad input before the run (the
checks note lists the current density and fill timing cases, and fill-1 the
fill script's). The model check of the hand-off failed on the ``func``
model given as the ``shift`` one (its library name is checked), on the same
model renamed, with 44 values timed on one side only (``scan_in`` setup and
reset removal), on a table entry made untimed, and on a table cut short. A
value lowered by 0.3 ns is listed as optimistic and counted in the verdict
line, but does not stop ``make handoff``.

Not checked
-----------

* The fill's effect on timing is an estimate from our own extraction; the
  sign-off extraction reads the database without fill.
* GatPoly is not filled (its density passes without fill).
* The kit's extra DRC rules ran in the whole runs, not in the release runs,
  which leave them out at this size.
* RMS and peak current limits, current density in the shift mode, dynamic
  drop, test patterns beyond the scan shift, and the partition's own timing
  models against its flat timing.

Pictures
--------

runs/skua_ldm_fill.png shows the filled top GDS of this run and
runs/skua_ldm_fill_detail.png a window of it (x 650 to 890 um, y 500 to
660 um): the TopMetal2 straps (dark), the channel above the south partition
with Activ fill (green) between metal fill, an SRAM halo with Activ fill
(lower left), and the SRAM to its right with only TopMetal1 (pink) and
TopMetal2 (grey) fill over it. Both were drawn by scripts/gds_image.py:

.. code-block:: text

   $PYTHON_EXE scripts/gds_image.py build/skua_ldm/final/skua_ldm_filled.gds --out runs/skua_ldm_fill.png --width 1000
   $PYTHON_EXE scripts/gds_image.py build/skua_ldm/final/skua_ldm_filled.gds --out runs/skua_ldm_fill_detail.png \
       --width 1200 --window 650 500 890 660

Locked files
------------

This release is rebuilt from commit c51965d against the files locked in its
time, which are its own: the 7 files of tb/, tests/cases/ and the limits
files in signoff/ at that commit. Their SHA-256 checksums are the rows
1.1 of runs/locked-files-1.x.csv (written by scripts/locked_files.py from
git). The head's lock holds the two 2.0 limits fragments and no longer
these files, so ``signoff lock`` on a clean checkout of c51965d fails where
this record shows a pass. Tried on da6b466 (release 1.4), it reported
``2 of 4 locked files are missing or changed``, the two fragments.
