top-antenna-1: the kit's antenna deck without its diode credit, on the filled top of release 1.2
=================================================================================================

The sign-off command reads the partition through its abstract, which holds
no antenna values, so it cannot see an antenna on a top net that runs into
or out of a partition copy. The layout places a diode beside every
partition input and beside every top gate that a partition drives
(floorplan note). At release 1.0 we ran the kit's antenna deck on the
merged GDS with the diode credit taken off every gate, so that a gate
counts as unprotected unless a diode joins it directly, and it found no
marker (run release-1.0). The top has been placed and routed again since,
so we repeated that run on the filled top of release 1.2 (commit 77c3649,
``skua_ldm_filled.gds`` of the clean release build), outside ``make``.

The deck was the kit's ``antenna.drc`` with two edits made at run time and
not committed: the diode-presence term of each gate is forced to 0, and
each ratio is taken as 0 only where a diode of more than 0.16 um2 joins the
net directly. The run took 15 min 6 s.

Result
------

.. code-block:: text

   categories: Ant.a to Ant.i (metal and via ratios of every layer)
   items: none

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - markers
   * - release-1.0
     - release 1.0, before fill
     - none
   * - top-antenna-1
     - release 1.2, filled
     - none

Not checked
-----------

The edited deck was not run on a layout with a known antenna, so we have
not seen it report one. The partition's own GDS was not run alone; its
nets are inside the merged top.
