release-2.1: Skua-LDM at commit 35e34bf
=======================================

Release 2.1 is commit 35e34bf: release 2.0 with bit 31 of a masked lane's
``fb_word`` set and ID 0x534B4C21, made in the top's metal layers alone on
spare cells of the 2.0 top (specification, Release 2.1; interface note,
Lane mask). Against release 2.0 it adds:

* the patches of eco/ to the RTL, the model, the testbench, the reset edge
  bench and the CONTROL test, which ``make eco-sources`` applies to a copy,
  with the patched benches' runs, faults and netlist runs
* the ECO configuration ``skua_ldm_eco`` (the locked 2.0 fragment, then
  its locked limits, equal to the top's), with a frozen check of base
  layers, pins and outline against the rebuilt 2.0 top
* the ECO stage (eco/fb_mark.tcl) on the rebuilt 2.0 top, after both bases
  are compared with ``eco/base-2.0-*.digest``: twelve spares, the changed nets
  routed with every other wire held, and the fill drawn again

rtl/, model/, tb/, tests/ and the layout flow stay as at release 2.0, so
``make signoff`` rebuilds the 2.0 base. Release 2.0 stays reproducible
from commit 669f5ba against its own locked files (runs/locked-files-2.0.csv).

Procedure
---------

On a clean clone with an empty build/, beside the lock that ``signoff
lock`` compares, in one script:

#. on commit 6441268, the layout stages of both levels up to the top's
   final stage (the 2.0 base), 13:42 to 14:02 UTC
#. the clone fast-forwarded to 945140c, which changes no input of those
   stages (every stage found its signature current), and ``make signoff``
   from 14:41 to 15:56 UTC: both bases compared with their digests, the
   patched sources, the patched top's synthesis, the ECO stage, the whole
   sign-off runs of the partition and of ``skua_ldm_eco``, and ``make -k
   checks-eco``
#. ``signoff run signoff/skua_ldm_eco.toml --record --only
   bench,size,placement,routing,power,slack,constrained,exceptions --out
   build/record/skua_ldm_eco``, since runs/signoff.csv had no row for the
   ECO configuration (15:33 to 15:35). The rows were committed as 35e34bf.
   The partition's record check passed on its rows of release 2.0.
#. ``signoff run signoff/skua_lane.toml --release`` and ``signoff run
   signoff/skua_ldm_eco.toml --release``, each with its own ``--out``,
   side by side from 15:35
#. ``make handoff`` (15:52 to 15:53), and again on a checkout of 35e34bf
   at 16:22, whose manifest names that commit (the same 40 files and
   model check)
#. a whole run of ``skua_ldm_eco`` with the recorded rows, ``signoff run
   signoff/skua_ldm_eco.toml --out build/whole/skua_ldm_eco``, 16:00 to
   16:21 UTC

The release runs and the hand-off ran on 945140c with the recorded rows of
35e34bf in runs/signoff.csv. Between 945140c and 35e34bf the build reads
no changed file: the other commits change documents, run records, the
tools README, and ``tools/eco.mk`` by a target (``eco-bench-old``) that no
step of the build runs. CI (``.ci/run``) passed on a clean checkout of
f10a2c1 in 669 s with an empty HOME.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base digests before the ECO stage
     - ``pass base_digest: skua_lane equal to eco/base-2.0-skua_lane.digest: 85000 components, 16 base layers``;
       the same for ``skua_ldm`` (89,423 components)
   * - ECO stage
     - 344 spares shut in by the held wires and passed over, 12 spares
       used, 35 nets changed and routed with 28,436 nets held, 0
       violations after one round; fill drawn in 391 s
   * - partition, whole run
     - ``SIGNOFF PASS skua_lane: 30 passed``
   * - top's ECO configuration, whole run
     - ``SIGNOFF FAIL skua_ldm_eco: 30 passed; failed: record; open:
       mutants`` (no row for ``skua_ldm_eco`` before step 3); frozen,
       equivalence and RTL checks pass (5,943 registers each), DRC with
       density and the extra rules, LVS and antenna clean
   * - own checks (``checks-eco``)
     - 101 pass lines and no FAIL: clock transition, trunks, TopMetal2
       spacing, floorplan figures, slack table, flat timing, views, scan (8
       and 40 chains), four-state reset, current density, fill timing,
       survivors, phase minimum, trunk wires against release 2.0, mark
       paths, spare flip-flops, base layers of 2.0 and 2.1; the patched
       benches (17 runs), all six faults caught, and four runs on the final
       netlist
   * - ``make signoff``
     - ``signoff: FAIL``, on the ECO configuration's record item alone
   * - partition, release run
     - ``SIGNOFF PASS skua_lane: 30 passed``
   * - top's ECO configuration, release run
     - ``SIGNOFF FAIL skua_ldm_eco: 31 passed; failed: mutants`` (15:35 to
       15:58 UTC), on the 'tool:' pending row alone, as a release run
       allows nothing open
   * - top's ECO configuration, whole run after the record
     - ``SIGNOFF OPEN skua_ldm_eco (not signed off): 31 passed; open:
       mutants``
   * - hand-off
     - 40 files; model check of both modes at three corners: 0 values
       optimistic, 4 of 24 groups over 0.020 ns pessimistic, largest
       0.023 ns (``clock_to_output_max`` at ``scan_out[26]``, func slow)

Figures
-------

.. csv-table::
   :header: figure, partition, top
   :widths: 40, 30, 30

   "sign-off setup, slow, aged", +0.345 ns, +1.053 ns
   "sign-off hold, aged, worst corner", +0.090 ns, +0.072 ns (fast)
   "flat setup, slow, aged", "", +0.860 ns
   "flat hold, fast, aged / fresh", "", +0.029 / +0.069 ns
   "fill estimate, setup aged; hold aged / fresh", "", "+0.741 ns; +0.056 / +0.097 ns"
   "partitions' registers later than the top's (slow, typical, fast)", "", "0.156, 0.163, 0.161 ns"
   "phase word delivered after the partition's clock, fast, aged / fresh", "", "0.319 / 0.325 ns (minimum 0.20 ns)"
   "``fb_word*[31]`` setup into the registers, slow, aged", "", +2.477 ns
   "``fb_word*[31]`` hold, fast, aged", "", +0.389 ns
   "setup from ``lane_mask``, slow, aged", "", +5.525 ns
   "worst transition of the 25 changed nets", "", "0.537 ns (``lane_mask[2]``, slow)"
   "power, workload", 20.58 mW, 100.14 mW (block)
   "IR drop, VDD", 0.097%, 0.145%
   "current density, worst", "15.5% (grid)", "20.0% (grid, Metal1)"
   "worst data transition / capacitance", "0.588 ns / 11.9 fF", "0.620 ns / 84.1 fF (``lane_mask[2]``)"
   synthesized cells, "13,824", "19,404"
   "bench: samples a cycle, drops, latency", "", "4, 0 ppm, 10 cycles"
   "mutants (all / control)", "29 of 30 / 20 of 20", "25 of 30 / 19 of 20"

The trunk wires of both levels equal ``runs/trunks-2.0-*.txt`` line by line
(249 and 8 nets), and the 16 base layers of the 2.0 and 2.1 filled GDS are
equal by geometry (100 s). The spare lists of the final layouts show 22 of
22 partition and 126 of 126 top flip-flops with a free load of their own,
none of them used (``runs/spare-flops-2.1-*.csv``). The ECO's spares are listed
in runs/eco-edits-2.1.tsv. The tables of this record were copied from the
release build: runs/release-2.1-slack.csv, runs/release-2.1-slack-ports.csv
and runs/release-2.1-mark-paths.csv.

Open
----

The top's mutants stay at 25 of 30 against 26 with release 2.0's five
survivors, on the 'tool:' pending row, which now covers the ECO
configuration (run eco-mutants-2.1-1 and both runs of this record). The
top is therefore OPEN and its release run fails on that row alone. The
benches' gaps found by the review (RV-9, RV-10) stay open. The
antenna deck without diode credit (run top-antenna-2) was not run on the
2.1 top.
