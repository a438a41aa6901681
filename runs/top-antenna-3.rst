top-antenna-3: the kit's antenna deck without its diode credit, on the filled top of release 4.0
=================================================================================================

The same check as runs top-antenna-1 and top-antenna-2, on the top of
release 4.0: the kit's ``antenna.drc`` with the two edits of those runs
made at run time and not committed (each gate's diode term forced to 0,
each ratio taken as 0 only where a diode of more than 0.16 um2 joins the
net directly), on ``skua_ldm_filled.gds`` of the working build, whose file
equals the clean release build's byte for byte (MD5
1bb4ee4ee1b6eada945a2402aaf80f29). The run took 2,233 s beside the
sign-off runs.

.. code-block:: text

   categories: 31 (Ant.a to Ant.i, the metal and via ratios of every layer)
   items: none

The deck's failing case is that of top-antenna-2 (14 markers on a known
antenna); it was not run again.
