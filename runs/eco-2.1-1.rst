Run eco-2.1-1: the ECO stage of release 2.1 on the rebuilt 2.0 base
=====================================================================

We ran the ECO stage of release 2.1 (``make eco-layout`` with
``ECO_PATCH=eco/fb_mark.tcl``) on a build of both levels whose base layers
equal eco/base-2.0-skua_lane.digest and eco/base-2.0-skua_ldm.digest, then
the sign-off command on the patched top in parts and whole. The commits are
3d9cae9 to 945140c.

Base check
----------

The stage compares both rebuilt bases with the committed digests before it
edits anything::

    pass base_digest: skua_lane equal to eco/base-2.0-skua_lane.digest: 85000 components, 16 base layers
    pass base_digest: skua_ldm equal to eco/base-2.0-skua_ldm.digest: 89423 components, 16 base layers

Named against release 1.3's digest of the top (``BASE_TOP_DIGEST``), the
same build stopped before the edits, as it must::

    FAIL base_digest: skua_ldm differs from eco/base-1.3-skua_ldm.digest: components moved 14612, with another master 12877, added 52605, removed 47450; layers differing: Activ 1/0, Activ.filler 1/22, Cont 6/0, GatPoly 5/0, NWell 31/0, pSD 14/0
    eco: the rebuilt base differs from its digests

Spares shut in by the held wires
--------------------------------

The first edits took the nearest spare ``mux2_1`` beside each AND ahead of
``fb_word<i>[31]``. The held routing then stopped with DRT-0073 (no access
point) on three of the four mux outputs, and again on two, one and one
more after each was passed over by name. AND and OR spares fared no
better (four of nine). On the router's own terms the pins were shut in by
fixed metal. In the 2.0 routing, other nets' Metal2 runs over the spares'
unused outputs. For example ``net1016`` covers the only Metal2 track over
the output of ``spare_c24_or2_1_0`` from y = 1269.66 to 1281.84 um, and
those wires are held in a metal-only change.

scripts/spare_access.py now lists every spare whose output pin has no free
Metal2 stretch of 0.5 um clear of other nets' Metal1, Via1 and Metal2 by
0.3 um. On the 2.0 top it finds 344 of 1,224 spares shut in (all 136
``buf_2``, 38 ``mux2_1``, 34 delay cells, 33 inverters, 30 flip-flops, 23
XOR, 20 AND, 19 OR, 7 NOR, 2 NAND and 2 ``buf_8``). It agrees with the
router on all 11 spares that the router refused and on the 5 that it
routed. The edit stage passes over the listed spares, and the held routing
then passed in one round (36 nets, 0 violations, 3 s). The script fails on
a layout without routing (``FAIL spare access: no routed wire``).

Edits
-----

Twelve spares were used (eco/fb_mark.tcl, from build/skua_ldm_eco/edit/eco_edits.tsv):

.. csv-table::
   :header: net, spare, place (um), role

   ``eco_mask_0`` to ``_3``, "``buf_8`` of clusters c12, c13, c09, c10", beside the ``lane_mask`` registers, drives the mask towards the output registers
   ``eco_mask_0_r1``, ``spare_c18_buf_8_0``, "3123.12, 973.35", "repeater, lane 0 (767 um)"
   ``eco_mask_1_r1``, ``spare_c22_buf_8_0``, "3298.32, 1113.21", "repeater, lane 1 (893 um)"
   ``eco_mark_0`` to ``_3``, "``mux2_1`` of clusters c22, c26, c54, c10", beside each AND ahead of ``fb_word<i>[31]``, passes the valid term while the lane is masked
   ``eco_id_read``, ``spare_c09_inv_1_1``, "3155.76, 527.31", "inverse of ``_06536_``, beside its driver ``_19845_``"
   ``eco_resp_d0``, ``spare_c12_or2_1_0``, "3148.08, 674.73", ORs the ID read into ``response_data[0]``

Each mux gives ``valid & (saturated | mask)``: the AND ahead of the
register already gives ``valid & saturated``. We checked the four mark
edits and the ID edit by simulating the 2.0 netlist's cones from free
register values against the resynthesized patched top before routing
(scratch scripts, not kept).

ID edit
-------

The first ID edit ORed ``_06418_`` into bit 0. That net equalled the
required term in our simulation of the cones (12 sets of 65,536 vectors
with every header value), but the sign-off equivalence and RTL checks
found ``response_data[0]`` different (run signoff_eco_try)::

    FAIL  equiv        5 of 6 items passed, 126 s
            fail registers: 1 of 5943 registers' next states differ from the synthesised netlist: u_core_regs.response_data[0]

``_06418_`` also reads ``drain_first[7]`` and ``last_bin[10]``, which the
patched logic does not. We did not find the distinguishing state. The
inverse of ``_06536_`` reads exactly the registers of the patched logic,
and with it both checks pass (run signoff_eco_try2)::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  rtl          6 of 6 items passed, 81 s
    PASS  frozen       3 of 3 items passed, 84 s

The same run passed structure, routing, parasitics, corners, slack (setup
+1.053 ns, hold +0.072 ns), clocks and electrical.

The inverter first stood beside ``response_data[0]``, 164 um from the
driver of ``_06536_``, which raised that net's transition from 0.344 to
0.731 ns at the slow corner (found by the review, finding RV-1). It now
takes the spare beside the driver, 30 um away (commit 0c3c663), and every
net that the edits name is checked at its pin before the edits, so that a
base with other names stops the stage.
With lane 0's valid term named wrongly in a scratch copy of the edits
(``net2595`` for ``_13553_``), the edit stage stopped before any edit::

    Error: eco_metal.tcl, 27 eco: _26978_/A is not on net2595

Mark paths
----------

``make check-mark-paths`` on the layout of commit 0c3c663 with the
extraction of run signoff_eco_try3 (build/checks_try, not kept), which
also passed frozen, equivalence, RTL, electrical and slack (setup
+1.053 ns, hold +0.072 ns):

.. csv-table::
   :header: mode, corner, "setup into the registers, aged", "hold, aged", "from lane_mask, aged", worst transition of the 25 changed nets

   func, slow, +2.477 ns, +1.065 ns, +5.525 ns, "0.537 ns (``lane_mask[2]``)"
   func, typical, +4.496 ns, +0.624 ns, +6.418 ns, 0.321 ns
   func, fast, +5.615 ns, +0.389 ns, +6.922 ns, 0.190 ns

The paths from the ``lane_mask`` registers keep over 5.5 ns of aged setup,
so no spare flip-flop is needed (none was used). On the 2.0 top every
session fails for want of the mask's paths, as it must (``no max path from
lane_mask in func at slow``).

First whole run
---------------

The first whole run of the ECO configuration (build/signoff/skua_ldm_eco,
on the layout of commit 4af3b8c) passed 30 checks, DRC with density and
the extra rules (1,635 s), LVS, antenna, IR, power (100.14 mW) and gate
simulation included. It failed two:

* mutants, because the reset edge bench of that time read the design's
  internal signals and did not build for the mutant check. Commit 7be58e0
  times each CONTROL write from the ports, and run eco-mutants-2.1-1
  then gives 25 of 30 with release 2.0's survivors.
* record, since runs/signoff.csv had no row for ``skua_ldm_eco``; the
  release run records one.

Benches on the final netlist
----------------------------

``make eco-bench-netlist`` on the layout of commit 0c3c663 passed
``core_cuts`` seeds 1 and 3, ``mask_mark`` and ``mask_reset``, and
``make eco-bench-bad`` caught all six faults, ``mark_early`` by
``mask_mark``::

    eco-bench-bad: fault mark_early caught by mask_mark: MISMATCH fb_word0 = c2f00ab0, expected 42f00ab0 with lane 0 not masked (sample of cycle 1161)

``make eco-bench-old`` (commit d97cc6e's tools) ran the patched
testbench's ``mask_mark`` and ``workload`` on release 2.0's RTL, and both
failed, as they must::

    eco-bench-old: run 1 fails on release 2.0's RTL: MISMATCH read of header b800 returned 534b4c20, expected 534b4c21
    eco-bench-old: mask_mark: MISMATCH fb_word0 = 41500000, expected c1500000 with lane 0 masked (sample of cycle 1162)
