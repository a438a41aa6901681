top-extra-1: the kit's extra DRC rules on the released top
==========================================================

The top's configuration has left the kit's extra DRC rules out since its
first whole run, on the expectation that they would take well over an hour
at this size. We ran them once on the GDS of release 1.0 (commit 318296b,
layout top-final-4), with the drc check alone of the sign-off command, from the top's
configuration with ``[decks] extra_rules = true`` (signoff/skua_ldm_extra.toml
at commit d5eb185):

.. code-block:: text

   signoff run signoff/skua_ldm_extra.toml --only drc --out DIR

The run started at 04:34 and took 16 min (956 s for the check,
44 min of processor time), against 8 min for the drc check of the top's
whole run without the extra rules (top-final-4).

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 956 s
           note: black boxes, not checked inside: skua_lane (passed in build/signoff/skua_lane/report.json)
           note: density was not checked

The deck ran 862 rules of the kit and found no marker. The extra rules ran
in six sessions, the longest 494 s: 292 rules in all, among them the well
and implant rules (NW, PWB, NBL, pSD, nSDB), the device rules that the
block does not use (bipolar, resistor, MIM, pad and seal ring rules), the
fill rules (AFil, GFil, M1Fil to M5Fil, TM1Fil, TM2Fil), the slot rules
(Slt) of every metal, and latch-up (LU). Each gave 0 errors.

The partition is a black box in this run. Its own whole run includes the
extra rules, since its configuration does not leave them out, and passed
them in lane-final-3.

What this does not cover
------------------------

The GDS of release 1.0 holds no fill, so the fill rules had nothing to
judge here. Since the extra rules cost only 8 min more than the main deck,
the top's configuration now keeps them in its whole run, which runs them on
the filled top of release 1.1, and skua_ldm_extra.toml was removed.
