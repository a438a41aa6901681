Runs
====

Every synthesis or layout run whose results we keep gets a row in the table
below, and runs that need more explanation get a record of their own in this
folder. A run is named after its level and stage, with a number (for example
``lane-syn-32`` for the partition synthesized at ``LOG_SEGMENTS`` = 32).

Columns:

* commit: the commit whose RTL, constraints and scripts the run used
* stage reached: the last stage that finished
* WNS, TNS: setup slack in ns at the slow corner, from the run's own timing
  report. Synthesis reports time with ideal clocks and wires by fan-out,
  before any buffering.
* hold: worst hold slack in ns at the fast corner
* overflow: the global router's overflow
* DRC count: the detailed router's violations
* area: cell area in um2, SRAMs included, black boxes left out

A dash marks a figure that the stage does not give. New rows go at the end
of the table.

.. csv-table::
   :header: run, date, commit, stage reached, WNS, TNS, hold, overflow, DRC count, area

   lane-syn-16, 2026-12-25, 66d8e81, synthesis, -1.017, -13.278, -, -, -, 690111
   lane-syn-32, 2026-12-25, 66d8e81, synthesis, -2.485, -268.281, -, -, -, 765814
   lane-syn-64, 2026-12-25, 66d8e81, synthesis, -1.047, -6.709, -, -, -, 914940
   top-syn-1, 2026-12-25, 07f4d5b, synthesis, 1.162, 0.000, -, -, -, 512983
   lane-place-1, 2026-12-25, aadf511, placement, 0.46, 0.00, -, -, -, 860813
   lane-place-2, 2026-12-25, aadf511, placement, 0.59, 0.00, -, -, -, 860822
   top-place-1, 2026-12-25, 11ecbfb, placement, 0.23, 0.00, -, -, -, 638513
   top-place-2, 2026-12-25, c4eaca3, placement, -0.006, -0.006, -, -, -, 639545
   lane-place-3, 2026-12-25, 25710dc, placement, 0.196, 0.00, -, -, -, 860236
   top-place-3, 2026-12-25, 25710dc, placement, 0.037, 0.00, -, -, -, 638983
   lane-final-1, 2026-12-25, 6df957e, final views, 0.66, 0.00, 0.07, 0, 0, 876364
   top-final-1, 2026-12-25, 0d9aa7c, GDS, 0.97, 0.00, 0.05, 0, 0, 672809
   lane-final-2, 2026-12-25, dd6064c, sign-off, 0.700, 0.00, 0.067, 0, 0, 877112
   top-final-2, 2026-12-25, dd6064c, sign-off, 1.187, 0.00, 0.048, 0, 0, 668770
   top-final-3, 2026-12-25, 4915784, sign-off, 1.100, 0.00, 0.048, 0, 0, 673290
   closure-trials, 2026-12-26, afc4e57 to 095cebf, sign-off slack, 1.432, 0.00, 0.017, 0, 0, 670635
   rebuild-1, 2026-12-26, 5f66478, global route, -, -, -, 1, -, -
   rebuild-2, 2026-12-26, 095cebf, sign-off, 1.432, 0.00, 0.017, 0, 0, 670635
   lane-final-3, 2026-12-26, 318296b, sign-off, 0.768, 0.00, 0.087, 0, 0, 874496
   top-final-4, 2026-12-26, 318296b, sign-off, 1.432, 0.00, 0.017, 0, 0, 670635
   top-extra-1, 2026-12-26, 318296b, sign-off drc with the extra rules, -, -, -, -, 0, -
   fill-1, 2026-12-26, 50adcc9 to 0e0efa5, sign-off drc and lvs with fill, -, -, -, -, 0, -
   release-1.1, 2026-12-26, c51965d, sign-off and release runs, 1.432, 0.00, 0.017, 0, 0, 670635
   prove-1, 2026-12-26, a9a7d36, proof of xbar_alloc and drain_engine against c51965d, -, -, -, -, -, -
   current-density-2, 2026-12-26, cb7c2ed on c51965d data, current density check at the sign-off power, -, -, -, -, -, -
   top-syn-2, 2026-12-26, ffabe80, synthesis, -, -, -, -, -, 419312
   top-final-5, 2026-12-26, fef618b, sign-off, 0.445, 0.00, 0.080, 0, 0, 587416
   top-gates-1, 2026-12-26, fef618b with the gates moved, sign-off extraction of the routed top, -, -, -, 1 and 0, 0, -
   top-final-6, 2026-12-26, 6a972fa, sign-off, 0.829, 0.00, 0.051, 0, 0, 578808
   survivors-1, 2026-12-26, ffabe80 RTL, lockstep simulation of the top's five mutant survivors against the unmutated top, -, -, -, -, -, -
   release-1.2-1, 2026-12-26, 2aa9277, own checks (clock transition failed at one pin), 0.829, 0.00, 0.051, 0, 0, 578808
   release-1.2, 2026-12-26, 77c3649, sign-off and release runs, 0.853, 0.00, 0.060, 0, 0, 578830
   mutants-retry-1, 2026-12-26, 1b76f6e, the top's mutant check on sign-off 1.6d (25 of 30 as at release 1.2), -, -, -, -, -, -
   views-1, 2026-12-26, 7015eaf on 77c3649 data, own check of the partition's timing views against flat timing, -, -, -, -, -, -
   top-antenna-1, 2026-12-26, 77c3649, the kit's antenna deck without diode credit on the filled top (no marker), -, -, -, -, -, -
   prove-survivors-1, 2026-12-26, e7d0b3f, proof of the partition with survivor 31 against the unmutated partition, -, -, -, -, -, -
   signoff-1.2-2, 2026-12-26, 14af178, clean make signoff with check-views (files equal release-1.2), 0.853, 0.00, 0.060, 0, 0, 578830
   prove-survivors-2, 2026-12-26, 51ccfff, proof of survivor 9 behind the reset synchronizer (undecided) and on the partition alone (different), -, -, -, -, -, -
   trunk-checks-1, 2026-12-26, 0b288e5, trunk wire comparison and spare list on the development spare layouts (trunks equal 1.2), -, -, -, -, -, -
   base-checks-1, 2026-12-26, 7449fee, base digest and base-layer comparison on release 1.2 and on bad copies, -, -, -, -, -, -
   spares-1, 2026-12-26, d1bb26c, spare stage at both levels (four trials; ties routed with every other wire held), 0.852, 0.00, 0.061, 0, 0, 602395
   eco-bench-1, 2026-12-26, 6a3b45a, patched bench and coverage of the ECO configuration, -, -, -, -, -, -
   eco-mutants-1, 2026-12-26, 6a3b45a, mutants of the patched copy (25 of 30 with the same survivors), -, -, -, -, -, -
   eco-layout-1, 2026-12-26, 025bf5c, ECO stage of the lane mask on the 1.3 development top (five trials), 0.841, 0.00, 0.064, 0, 0, 602395
   release-1.3, 2026-12-26, 4899473, sign-off and release runs with the spares, 0.852, 0.00, 0.061, 0, 0, 602395
   release-1.4, 2026-12-27, da6b466, sign-off and release runs of the partition and the ECO configuration, 0.841, 0.00, 0.064, 0, 0, 602395
   lane-budgets-1, 2026-12-27, 513497f on da6b466 data, flat timing of release 1.4 at 8.00 ns for the partition's port budgets, -, -, -, -, -, -
   sdc-870-1, 2026-12-27, 47b2881, sdc check at both levels with func at 8.70 ns (fails) and at 8.00 ns (passes), -, -, -, -, -, -
   placed-2.0-1, 2026-12-27, d18e862, global route of both levels at 8.00 ns (partition / top), 0.09 / 0.16, 0.00 / 0.00, 0.10 / 0.06, 0 / 0, -, 882261 / 614116
   bench-2.0-1, 2026-12-27, 517c364, bench and coverage of both levels with the four-state bench and edge bench and the bench faults, -, -, -, -, -, -
   mutants-2.0-1, 2026-12-27, 517c364 and 0ddf38f, mutants of both levels (top 25 of 30 alone and 26 of 30 beside other checks) and the survivors' own checks, -, -, -, -, -, -
   control-2.0-1, 2026-12-27, fa6cdf0 and ed02528, directed test of CONTROL (passes on fa6cdf0 and fails check a on ed02528) and bench and coverage of both levels, -, -, -, -, -, -
   mutants-2.0-2, 2026-12-27, fa6cdf0, mutants of both levels (top 25 of 30 alone and twice beside other checks) and the survivors' own checks, -, -, -, -, -, -
   closure-2.0-1, 2026-12-27, fa6cdf0 to e1967d7, sign-off extraction of both routed levels at 8.00 ns (partition / top; hold flat at the fast corner), 0.328 / 0.791, 0.000 / 0.000, 0.088 / 0.050, 0 / 0, 0 / 0, 882047 / 7490544
   mutants-retry-2, 2026-12-27, 41484dc, the top's mutant check again on sign-off 1.6d (25 of 30 with the same five survivors), -, -, -, -, -, -
   release-2.0, 2026-12-27, 669f5ba, sign-off and release runs at 8.00 ns on a clean build (partition / top), 0.345 / 1.053, 0.000 / 0.000, 0.090 / 0.072, 0 / 0, 0 / 0, 882047 / 7487564
   top-antenna-2, 2026-12-27, 669f5ba, the kit's antenna deck without diode credit on the filled top of release 2.0, -, -, -, -, -, -
   eco-2.1-1, 2026-12-27, 945140c, "the ECO stage of release 2.1 on the rebuilt 2.0 base: 12 spares, held routing clean, then frozen, equivalence, RTL and a first whole run of the ECO configuration", 1.053, 0.000, 0.072, 0, 0, -
   eco-mutants-2.1-1, 2026-12-27, 7be58e0, the ECO configuration's mutant check on the patched sources (25 of 30 with release 2.0's five survivors), -, -, -, -, -, -
   release-2.1, 2026-12-27, 35e34bf, "sign-off and release runs of the partition and the ECO configuration on a clean build of 945140c (partition / top)", 0.345 / 1.053, 0.000 / 0.000, 0.090 / 0.072, 0 / 0, 0 / 0, 882047 / -
   lane-final-3.0-1, 2026-12-27, 2988f51, "partition from synthesis to final views on the 3.0 RTL, after the clock stage first stopped on bank 0's sum SRAM tap", 0.17, 0.00, 0.10, 0, 0, -
   top-global-3.0-1, 2026-12-27, 2988f51, "top global route: one gcell edge at capacity beside u_lane2 after repair (574 hold cells), flow stopped", 0.29, -, 0.05, 1, -, -
   top-global-3.0-2, 2026-12-27, 2988f51 with eight-site row gaps, "top global route: the edge moved beside u_lane1 (399 hold cells); the gaps went back to four sites", 0.14, -, 0.06, 1, -, -
   top-final-3.0-1, 2026-12-27, aeac78e, "top from placement to filled GDS with edges at capacity passed", 0.17, 0.00, 0.04, 0, 0, -
   mutants-3.0-1, 2026-12-28, 9c18091, "mutant checks of both levels beside lock, design, bench and coverage (top 25 of 30 with the five survivors of every release since 1.2)", -, -, -, -, -, -
   release-3.0, 2026-12-28, 2ed3bf6, "new layout of both levels, clean build of 9c18091, sign-off and release runs (partition / top)", 0.382 / 0.903, 0.000 / 0.000, 0.090 / 0.052, 0 / 0, 0 / 0, 407659 / 610781
   top-layout-4.0-1, 2026-12-28, 624ecb4, "top layout of the link reset repair to GDS; the hold ECO routed the clock trunk again with 292 vias, hold -0.206 ns into the partitions (fixed in 03b93a9)", 0.27, 0.00, -0.206, 0, 0, -
   bench-4.0-1, 2026-12-28, d8b25fd and ecaf5ea, "the benches of the link reset repair, the CONTROL test on release 3.0's RTL, and bench, coverage and mutants in the sign-off form", -, -, -, -, -, -
   top-antenna-3, 2026-12-28, 7b5659e on 6d199ec data, the kit's antenna deck without diode credit on the filled top of release 4.0 (no marker), -, -, -, -, -, -
   release-4.0, 2026-12-28, 7b5659e, "new top on the 3.0 partition, clean build of 6d199ec, sign-off and release runs (partition / top)", 0.382 / 0.727, 0.000 / 0.000, 0.090 / 0.068, 0 / 0, 0 / 0, 407659 / 615876

Releases
--------

Each release is a commit whose clean build and sign-off have a record of
their own in this folder (``release-<version>``). The date is that of the
release run in the table above, and for release 1.0 that of its commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit, date
     - change
     - verdicts
   * - 1.0
     - 318296b, 2026-12-26
     - closure at the 52% outline (runs closure-trials, lane-final-3 and
       top-final-4), the hand-off target and the integration note
     - ``SIGNOFF PASS`` at both levels in the whole and the release runs
   * - 1.1
     - c51965d, 2026-12-26
     - release 1.0's layouts, rebuilt byte for byte, with metal and Activ
       fill added in the GDS (run fill-1), the kit's extra DRC rules at the
       top (run top-extra-1), current density and the fill's timing
       estimate among the own checks, and timing models of both modes
     - ``SIGNOFF PASS`` at both levels in the whole and the release runs
   * - 1.2
     - 77c3649, 2026-12-26
     - the top rebuilt for size and power, with the registers that hold
       their value behind 124 clock gates and the bank queues written
       through column selects. Every port behaves as before, cycle for
       cycle
     - ``SIGNOFF PASS skua_lane``. The top's whole run is ``SIGNOFF OPEN``
       and its release run fails, on the mutants row alone
   * - 1.3
     - 4899473, 2026-12-26
     - spare cells in the base layers of both levels, 11 clusters of 23
       cells in the partition and 68 at the top, in free sites of release
       1.2's routed layouts, with release 1.2's function
     - ``SIGNOFF PASS skua_lane``. The top's whole run is ``SIGNOFF OPEN``
       and its release run fails, on the mutants row alone
   * - 1.4
     - da6b466, 2026-12-27
     - LANE_MASK in CONTROL bits 7:4, which holds a failed or noisy ADC
       lane unarmed, and ID 0x534B4C02, in the metal layers alone. Patches
       in eco/ changed a copy of the RTL, model and bench, and a scripted
       ECO stage wired the change on 42 spare cells of the rebuilt 1.3 top
       with every other net held. The ECO configuration's frozen check
       kept the 1.3 top's base layers, pins and outline
     - ``SIGNOFF PASS skua_lane``. ``SIGNOFF OPEN skua_ldm_eco`` in the
       whole run, and a failed release run, on the mutants row alone
   * - 2.0
     - 669f5ba, 2026-12-27
     - release 1.4's spectrometer for a 500 MS/s digitizer, with
       ``clk_core`` at 8.00 ns on new base layers of both levels.
       ``PHASE_OFFSET`` resets for 2.000 ns lane spacing, ID reads
       0x534B4C20, and LANE_MASK is part of the RTL and takes effect with
       ENABLE (run control-2.0-1). Timing closed at 8.00 ns (run
       closure-2.0-1), and the 2.0 base digests and trunk references were
       committed for later metal-only changes
     - ``SIGNOFF PASS skua_lane`` in its release run. ``SIGNOFF OPEN
       skua_ldm`` in the whole run, and a failed release run (31 checks
       passed), on the mutants row alone, whose reason starts with
       'tool:'
   * - 2.1
     - 35e34bf, 2026-12-27
     - bit 31 of a masked lane's ``fb_word`` and ID 0x534B4C21, in the
       top's metal layers alone on 12 spare cells of the rebuilt 2.0 top,
       from patches in eco/ (runs eco-2.1-1 and release-2.1). Base layers,
       pins, outline and every trunk wire equal release 2.0's
     - ``SIGNOFF PASS skua_lane`` in its whole and release runs.
       ``SIGNOFF OPEN skua_ldm_eco`` on the mutants row alone (whole run
       after the record), and a failed release run on that row alone
   * - 3.0
     - 2ed3bf6, 2026-12-28
     - both levels laid out anew from the RTL of 2.1 with three repairs
       (a drain or clear command in the clear after a core reset, a link
       reset on the core side of the crossings, the 460 MS/s reset
       offsets), ID 0x534B4C30 (run release-3.0)
     - ``SIGNOFF PASS skua_lane`` in its whole and release runs.
       ``SIGNOFF OPEN skua_ldm`` on the mutants row alone (whole run after
       the record), and a failed release run on that row alone
   * - 4.0
     - 7b5659e, 2026-12-28
     - the top laid out anew on the partition of 3.0 with the repair of
       the link reset in ``clk_link`` (the link domain reset through a
       synchronizer, no FIFO word cleared by a link reset alone), ID
       0x534B4C40 (run release-4.0)
     - ``SIGNOFF PASS skua_lane`` in its whole and release runs.
       ``SIGNOFF OPEN skua_ldm`` on the mutants row alone, and a failed
       release run on that row alone

A release run allows nothing open, so the top's pending mutants row fails
it from release 1.2 on. Release 2.0's first whole runs failed only their
record checks, because runs/signoff.csv still held release 1.4's figures
at 8.70 ns. The figures were recorded at 8.00 ns in commit 669f5ba, which
changes runs/signoff.csv alone, before the release runs. Pictures of
release 2.0's final layouts and of the top's clock tree are
skua_ldm_final_2.0.png, skua_lane_final_2.0.png and skua_ldm_clock_2.0.png
in this folder.

The RTL was frozen at commit 3934ed9. It changed after at ffabe80, for the
top's size and power (Skua-LDM plan, Size), and at fa6cdf0, so that the
lane mask takes effect with ENABLE (Skua-LDM interface note, Lane mask).
No RTL was changed for timing, and a later RTL change needs a reason from
a report, a review or a failing test. Release 2.1, the mark of a masked
lane's feedback words in the top's metal layers on the 2.0 base, is made
as patches in eco/ (Skua-LDM plan, Release 2.1), so rtl/ stays release
2.0's. Release 2.1's whole run of the ECO configuration failed only its
record check, as runs/signoff.csv had no row for it; commit 35e34bf
records the rows before the release runs. The picture of release 2.1's
top is skua_ldm_final_2.1.png, and its locked files are in
locked-files-2.1.csv.

Release 3.0 takes the patches of eco/ into rtl/, model/, tb/ and tests/,
so the release 2.1 ECO flow runs only at commit ec37bd1. At 3.0 the lock
holds the five limits files alone, and the testbench, the reset edge bench
and the vectors are the project's own. The top's first whole run of 3.0
failed its crossing check on the order of two entries and its record
check; the order was mended in b7ac6fd and the figures recorded in
2ed3bf6 before the later runs. The pictures of release 3.0's final layouts
are skua_ldm_final_3.0.png and skua_lane_final_3.0.png. Release 4.0 keeps
that partition and lays the top out anew (skua_ldm_final_4.0.png); the
working build's first top layout of 4.0 is recorded as run
top-layout-4.0-1, and the record rows of the new top were taken from the
working build's run of the same layout, equal to the release build's.

Every release is rebuilt from its commit. A 1.x release is judged against
the files locked in its time, its own tb/, vectors and limits files, which
locked-files-1.x.csv lists with their checksums. A 1.x checkout fails the
head's lock, which holds the 2.0 files (locked-files-2.0.csv).
