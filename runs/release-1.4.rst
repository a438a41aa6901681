release-1.4: Skua-LDM at commit da6b466
=======================================

Release 1.4 is commit da6b466. It adds LANE_MASK (CONTROL bits 7:4) and
the revision in ID (0x534B4C02) in the metal layers alone, on spare cells
of release 1.3 (interface note, Lane mask; specification, ECO method):

* eco/rtl.patch, eco/model.patch and eco/bench.patch, which make applies to
  a copy of rtl/, model/, tb/ and tests/ under build/eco/src; the committed
  sources and the flow stay as at release 1.3
* the patched RTL resynthesized by the top's own script (``eco-synth``)
* the ECO stage (flow/skua_ldm/eco_metal.tcl with the gate edits of
  eco/lane_mask.tcl), which starts only after both levels' rebuilt base
  layers equal the committed digests, reconnects spares, routes the
  changed nets with every other wire held and splices them in, and the
  final checks, GDS merge and metal fill of the patched top
  (build/skua_ldm_eco)
* the ECO configuration signoff/skua_ldm_eco.toml, with the locked limits
  of its name, a ``[frozen]`` table against the rebuilt 1.3 top keeping
  base layers, pins and outline, and the project's own targets as goals
* ``make checks-eco``: every own check of the top on the patched top, its
  spare list and its base layers against 1.3's

Releases 1.0 to 1.3 stay reproducible from their commits.

Procedure
---------

On a clean checkout of da6b466 with an empty build/, in one script:

#. ``make signoff``: synthesis, layout with the spare stages, fill and
   views of both levels (release 1.3), the patched copy's synthesis, the
   base digest comparison, the ECO stage, fill of the patched top, the
   whole sign-off run of the partition and of the ECO configuration, then
   ``make -k checks-eco check-survivors``
#. ``make handoff`` (the partition and the patched top)
#. ``signoff run signoff/skua_lane.toml --release``
#. ``signoff run signoff/skua_ldm_eco.toml --release``

The rebuilt 1.3 top's own whole run is left out at this commit: its base
is compared with the committed digest before the ECO stage, and the ECO
configuration's frozen check compares the patched top with it. Its last
whole run is that of release-1.3 (SIGNOFF OPEN on the mutants row alone).
The script ran from 22:25 UTC to 00:18 UTC (6,796 s), beside the clean
run of release 1.3 until 23:48. CI (``.ci/run``) passed on a clean
checkout of da6b466 in 770 s with an empty HOME.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - base digests before the ECO stage
     - ``pass base_digest: skua_lane equal to eco/base-1.3-skua_lane.digest:
       76026 components, 16 base layers``, and the same for ``skua_ldm``
       (84,268 components)
     -
   * - ECO stage
     - 42 spares used, 102 nets routed with every other wire held, no
       router marker, ``check eco connections: clean``
     -
   * - ``make signoff``, partition
     - ``SIGNOFF PASS skua_lane: 31 passed; not applicable: rebuilt,
       levels, faults``
     -
   * - ``make signoff``, ECO configuration
     - ``SIGNOFF OPEN skua_ldm_eco (not signed off): 31 passed; open:
       mutants; not applicable: rebuilt, faults``, DRC with density and the
       extra rules in 1,482 s, 25 of 30 mutants as at release 1.3 on the
       pending row
     - 5,210 s for the whole target
   * - ``make signoff``, own checks
     - every own check passed (70 pass lines, no FAIL) and ``signoff:
       every step passed``
     -
   * - ``make handoff``
     - passed, the patched top's views with a manifest of 40 files at
       commit da6b466, model check with no value optimistic (largest
       pessimism 0.054 ns, ``scan_out[3]``)
     - 43 s
   * - release run, partition
     - ``SIGNOFF PASS skua_lane: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 413 s
   * - release run, ECO configuration
     - ``SIGNOFF FAIL skua_ldm_eco (not signed off): 31 passed; failed:
       mutants; not applicable: rebuilt, faults``. A release run allows
       nothing open, so the pending mutants row fails it, as for the top at
       releases 1.2 and 1.3
     - 1,130 s

Frozen check and mask comparison
--------------------------------

The ECO configuration's frozen check, started from the rebuilt 1.3 top's
final DEF: base layers, pins and outline pass, with 0 cells added, removed,
resized or moved and 102 nets rerouted. ``check-base-layers`` compares the
filled GDS of 1.3 and 1.4 layer by layer by geometry: all 16 base layers
equal. The trunk wires of both levels equal the references of release 1.3
(runs/trunks-1.3-*.txt) line for line, 261 and 6 nets.

The build stops before the ECO stage when a base differs. Seen on the
development build with a copy of the top's digest in which one cell
(``ANTENNA_1``) was moved by 2,078.72 um: ``FAIL base_digest: skua_ldm
differs ...: components moved 1``, ``eco: the rebuilt base differs from
release 1.3``, and make stopped at build/skua_ldm_eco/base.ok
(``make eco-layout BASE_TOP_DIGEST=bad.digest``).

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - for
   * - ``sdfrbpq_1``
     - 4
     - ``lane_mask[3:0]``, on the new leaf ``eco_clock_leaf_149``, reset
       from ``control_enable``'s reset tree, in chain 32 after
       ``u_core_regs.response_data[33]`` (874 flops)
   * - ``mux2_1``
     - 5
     - the mask's load on a CONTROL write (4), ID bit 0 (1)
   * - ``and2_1``
     - 10
     - the CONTROL and ID read selects (2), the mask's read-back (4), the
       armed registers (4)
   * - ``or2_1``
     - 5
     - response bits 7:4 (4) and ID bit 1 (1)
   * - ``nor2_1``, ``inv_1``
     - 1, 4
     - the top-register read strobe, the inverted masks
   * - ``buf_8``
     - 9
     - the new clock leaf (1), repeaters on the masks' way to the
       partitions' east edges (8)
   * - ``buf_2``
     - 4
     - 1.3 nets whose pins all stand over 200 um from their new load

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - block power at the workload
     - 91.52 mW
     - 91.58 mW
   * - top's synthesized cells
     - 19,282
     - 19,283
   * - setup, hold (sign-off, aged)
     - +0.852 / +0.061 ns
     - +0.841 / +0.064 ns
   * - bench: throughput, drops, latency
     - 4.0, 0 ppm, 10 cycles
     - 4.0, 0 ppm, 10 cycles (patched bench, 12 runs, 15.2 s)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - IR drop, top
     - 0.132%
     - 0.133%
   * - timed endpoints
     - 37,589
     - 37,613

Own checks on the patched top
-----------------------------

From ``make checks-eco`` in the run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock transition, every pin, corner and mode
     - worst 0.352 ns at the new leaf's buffer ``spare_c07_buf_8_0/A``
       (slow), partition 0.370 ns, limit 0.4 ns
   * - clock trunks and their wires against 1.3
     - 261 and 6 trunk nets on Metal4 or Metal5 at the trunk rule, every
       line equal to runs/trunks-1.3-*.txt
   * - TopMetal2 spacing (TM2.bR)
     - 45,670 shapes, none too close
   * - floorplan figures
     - channels, aspect and utilization within their limits
   * - slack table, fresh and aged, every corner and mode
     - top hold at least +0.064 ns aged (fast), setup +0.841 ns aged
       (slow), the ECO paths among them
   * - flat timing and clock balance, both modes, three corners
     - setup at least +0.761 ns, hold at least +0.059 ns aged and
       +0.080 ns fresh, partition registers within 0.068 ns of the top's
   * - partition views against flat timing
     - 2,202 values, worst optimistic 0.0002 ns
   * - scan shift
     - 8 chains in the partition and 40 at the top shifted, chain 32 now
       874 flops
   * - four-state reset
     - 1,032 samples, no control output unknown
   * - current density
     - worst 22.5% of the kit's limit
   * - timing with the fill estimate
     - setup at least +0.593 ns, hold at least +0.053 ns aged
   * - spare flip-flops
     - 136, 4 of them on the new ungated leaf, 132 tied
   * - base layers of the 1.3 and 1.4 filled GDS
     - 16 layers equal by geometry
   * - survivors' lockstep run
     - no port differed in 11,602,205 core cycles

Left out or unchecked
---------------------

* The rebuilt 1.3 top's own whole run, as said above.
* The mutants bar of the ECO configuration (25 of 30 against 26) stays
  open on the top's 'tool:' row (skua_ldm*), so its release run fails on
  it alone.
* A single CONTROL write that clears ENABLE and a mask bit together arms
  that lane for one cycle (interface note); the bench makes no such write.

Locked files
------------

This release is rebuilt from commit da6b466 against the files locked in its
time, which are its own: the 8 files of tb/, tests/cases/ and the limits
files in signoff/ at that commit. Their SHA-256 checksums are the rows
1.4 of runs/locked-files-1.x.csv (written by scripts/locked_files.py from
git). The head's lock holds the two 2.0 limits fragments and no longer
these files, so ``signoff lock`` on a clean checkout of da6b466 fails where
this record shows a pass. Tried on da6b466 (release 1.4), it reported
``2 of 4 locked files are missing or changed``, the two fragments.
