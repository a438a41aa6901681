top-antenna-2: the kit's antenna deck without its diode credit, on the filled top of release 2.0
=================================================================================================

The sign-off command reads the partition through its abstract, which holds
no antenna values, so it cannot see an antenna on a top net that runs into
or out of a partition copy. Run top-antenna-1 checked the filled top of
release 1.2 with the kit's antenna deck, its diode credit taken off. The
top of release 2.0 is a new layout, so we ran the same check on
``skua_ldm_filled.gds`` of the release build (commit 669f5ba), outside
``make``.

The deck was the kit's ``antenna.drc`` with two edits made at run time and
not committed, as in top-antenna-1: the diode-presence term of each gate
is forced to 0, and each ratio is taken as 0 only where a diode of more
than 0.16 um2 joins the net directly. The run took 1,288 s (21 min) beside
the top's release run and CI.

Result
------

.. code-block:: text

   categories: 31 (Ant.a to Ant.i, the metal and via ratios of every layer)
   items: none

The same edited deck on a layout with a known antenna, an
``sg13g2_inv_1`` whose input joins a 100 x 100 um Metal1 plate and no
diode (``scripts/antenna_bad_layout.py``), reports 14 markers, two on each
cumulative metal ratio from Ant.b_Metal1 to Ant.b_TopMetal2, so the check
is seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - markers
   * - top-antenna-1
     - release 1.2, filled
     - none
   * - top-antenna-2
     - release 2.0, filled
     - none
   * - top-antenna-2
     - the known antenna
     - 14

Not checked: the partition's own GDS alone (its nets are inside the merged
top), and a net protected only by a diode that a higher metal joins, which
is the case the edits are for.
