release-1.3: Skua-LDM at commit 4899473
=======================================

Release 1.3 is commit 4899473. It puts spare cells into the base layers of
both levels, so that a later change can be made in the metal layers alone
(specification, Spare cells and metal-only changes). The function is that
of release 1.2, port for port:

* the spare stage of each level (flow/lib/spares.tcl,
  flow/skua_lane/spares.tcl, flow/skua_ldm/spares.tcl): clusters of 23
  cells in free sites of the routed layout, every cell of release 1.2 in
  place, and the tie nets routed in a scratch session that holds every
  other wire (flow/lib/route_held.tcl) and spliced in
  (scripts/splice_nets.py)
* the partition's views of its routed layout before the spares, on which
  the top's layout up to its hold ECO is built, so that it repeats release
  1.2
* a ``[frozen]`` table in each level's sign-off configuration, started
  from its routed layout before the spares
* own checks: the trunk wires against release 1.2 (``check-trunk-wires``),
  the spare flip-flop list (``check-spare-flops``) and the base digest
  (``check-base-digest``, against eco/base-1.3-*.digest)

Releases 1.0 (318296b), 1.1 (c51965d) and 1.2 (77c3649) stay reproducible
from their commits, as their records describe.

Procedure
---------

On a clean checkout of 4899473 with an empty build/, in one script:

#. ``make signoff``: synthesis, layout with the spare stages, fill and
   views of both levels, the whole sign-off run of each, then every own
   check (``make -k checks``)
#. ``make handoff``
#. ``signoff run signoff/skua_lane.toml --release``
#. ``signoff run signoff/skua_ldm.toml --release``

The script ran from 22:00 to 23:48 UTC (6,478 s) beside the development
build's ECO trials and, from 22:25, the clean run of release 1.4, so its
wall times are longer than the machine needs alone. CI (``.ci/run``)
passed on a clean checkout of da6b466, which holds this commit, in 770 s
with an empty HOME.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff``, partition
     - ``SIGNOFF PASS skua_lane: 31 passed; not applicable: rebuilt,
       levels, faults``, DRC with density and the extra rules in 1,429 s
     - 4,591 s for the whole target
   * - ``make signoff``, top
     - ``SIGNOFF OPEN skua_ldm (not signed off): 31 passed; open: mutants;
       not applicable: rebuilt, faults``, 25 of 30 mutants caught as at
       release 1.2, on the pending row
     -
   * - ``make signoff``, own checks
     - every check passed; ``signoff: every step passed``
     -
   * - ``make handoff``
     - passed, manifest of 40 files at commit 4899473, model check with
       none of 1,532 values a group optimistic (largest pessimism
       0.054 ns, ``scan_out[3]``)
     - 48 s
   * - release run, partition
     - ``SIGNOFF PASS skua_lane: 31 passed; not applicable: rebuilt,
       levels, faults``
     - 525 s
   * - release run, top
     - ``SIGNOFF FAIL skua_ldm (not signed off): 31 passed; failed:
       mutants; not applicable: rebuilt, faults``. A release run allows
       nothing open, so the pending mutants row fails it, as at release 1.2
     - 1,314 s

Frozen checks
-------------

.. list-table::
   :header-rows: 1

   * - level
     - start
     - kept
     - figures
   * - partition
     - build/skua_lane/route/skua_lane_routed.def
     - placement, pins, outline: pass
     - 253 cells added, none removed, resized or moved, 55 nets rerouted
       (the ties)
   * - top
     - build/skua_ldm/eco/skua_ldm_eco.def
     - placement, pins, outline: pass
     - 1,564 cells added (the spares; fill cells are not counted), none
       removed, resized or moved, 340 nets rerouted (the ties)

The top's DEFs up to its hold ECO (floorplan, placement, clock tree,
routing, hold ECO) equal release 1.2's line for line below the header, and
every trunk net of both levels equals release 1.2's wire for wire (261 and
6 nets). The release's final DEFs, filled GDS and partition views equal
those of the development build by checksum, and both levels' base
layers equal the committed digests (84,268 and 76,026 components, 16
layers each).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - block power at the workload
     - 91.51 mW
     - 91.52 mW (partition 18.79 mW each)
   * - top's synthesized cells
     - 19,282
     - 19,282
   * - spare clusters, cells, area
     - none
     - partition 11, 253, 3,812 um2; top 68, 1,564, 23,565 um2
   * - partition utilization, routed
     - 51.76%
     - 51.98%
   * - top cell area, spares included
     - 578,830 um2
     - 602,395 um2
   * - setup, hold (sign-off, aged)
     - +0.768 / +0.087 ns partition, +0.853 / +0.060 ns top
     - +0.768 / +0.086 ns partition, +0.852 / +0.061 ns top
   * - flat timing, aged
     - setup +0.761 ns, hold +0.057 ns
     - setup +0.761 ns, hold +0.059 ns
   * - clock pin transition, worst
     - 0.370 ns partition, 0.264 ns top
     - 0.370 ns partition, 0.264 ns top
   * - IR drop
     - 0.059% partition, 0.132% top
     - 0.059% partition, 0.132% top
   * - current density, worst
     - 22.5% of the limit
     - 22.5% of the limit
   * - timing with the fill estimate, aged
     - setup +0.593 ns, hold +0.054 ns
     - setup +0.593 ns, hold +0.055 ns

Spare flip-flops: 22 in the partition and 136 at the top, all with their
clock, reset, data and scan pins tied (runs/spare-flops-1.3-skua_lane.csv
and -skua_ldm.csv). The partition has one ungated leaf with room, 700 um
from the nearest spare, and the top none, so an ECO gives its spare
flip-flops a new leaf of a spare ``buf_8``, as release 1.4 does.

Left out or unchecked
---------------------

* The top's mutants bar (25 of 30 against 26) stays open on its 'tool:'
  row, so the top's release run fails on it alone.
* ``make prove`` and ``make power-by-unit`` were not run again: the RTL
  is release 1.2's.
* The spares' own behaviour is not simulated beyond the sign-off
  command's gate simulation of the netlist, in which they hold 0.

Locked files
------------

This release is rebuilt from commit 4899473 against the files locked in its
time, which are its own: the 8 files of tb/, tests/cases/ and the limits
files in signoff/ at that commit. Their SHA-256 checksums are the rows
1.3 of runs/locked-files-1.x.csv (written by scripts/locked_files.py from
git). The head's lock holds the two 2.0 limits fragments and no longer
these files, so ``signoff lock`` on a clean checkout of 4899473 fails where
this record shows a pass. Tried on da6b466 (release 1.4), it reported
``2 of 4 locked files are missing or changed``, the two fragments.
