fill-1: metal and Activ fill of both levels
===========================================

The GDS of release 1.0 held no fill, and the kit's density deck failed
every minimum density rule on it. This run record covers the trials of the
fill stage (``scripts/fill.py``, ``make fill-lane fill-top``) on the final
layouts of release 1.0 (lane-final-3, top-final-4), which the fill leaves
unchanged. Each trial was judged by the kit's density deck
(``run_drc.py --density_only``) and then by the drc and lvs checks of the
sign-off command with density on (``--only drc,lvs``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - fill tiles placed by KLayout's ``fill_region`` over the whole free
       region of each layer at once
     - stopped by hand after 34 min on Metal2 of the partition, with
       Activ and Metal1 come out empty
   * - 2
     - free region taken box by box where it is rectangular, the rest in
       passes of falling tile size; Activ outside every cell outline
     - partition in 4 min. Density deck: every rule passes but TM2.c
       (24.5%). Sign-off drc with the extra rules: 576 filler spacing
       markers (M2Fil.b 63, M3Fil.b 20, M4Fil.b 16, M5Fil.b 1, TM1Fil.b
       476), where tiles of two passes met
   * - 3
     - one tile of each close pair dropped, TopMetal1 keep-out beside a
       Metal5 trunk widened to 1.3 um
     - sign-off drc: TM2.c alone (998 s); lvs passes (434 s). The top:
       density deck passes (334 s), the kit's filler tables find nothing
       (512 s)
   * - 4
     - TopMetal1 and TopMetal2 fill over the SRAMs, which draw nothing
       above Metal4
     - partition TopMetal2 35.1%, TopMetal1 46.4%. Sign-off drc with
       density and the extra rules passes (1,124 s), lvs passes (335 s)

Trial 3 left the partition's TopMetal2 at 24.5%, against the kit's 25%.
The partition draws no TopMetal2 of its own, and the top's straps cross its
four copies at y offsets 1.02 um apart (the partition pitch is 601.02 um
and the strap pitch 30 um), so 19 bands of 7.06 um plus 3 um of spacing
on each side must stay free of partition fill. Two rows of tiles fit the
16.94 um between bands, and with the SRAMs also kept out that is the most
there is. A floorplan with the partition pitch at a multiple of 30 um would
have narrowed the bands to 4 um, but needs a new top layout. Fill over the
SRAMs on the top two layers, three metal layers above their own, was the
smaller change.

Trial 4 went into release 1.1 (run release-1.1), whose whole sign-off
runs judge density, drc and lvs with the fill in.

Keep-outs
---------

The clock trunks keep fill 1.0 um away on their own layer and the layers
next to them. The stage's log gives the bound behind the figure:

.. code-block:: text

   trunk Metal4: 1522 wires, 17.62 mm, fill kept 1.00 um away on Metal3 Metal4 Metal5
   trunk Metal4: eps = CPERSQDIST x HEIGHT = 34.7 aF/um, fill at 1.00 um adds at most 2 eps t / d = 0.0312 fF/um,
     against 0.0936 fF/um to ground (w 0.40 um: w CPERSQDIST + 2 EDGECAPACITANCE) and 0.0743 fF/um for one wire at 0.21 um

The script fails on a missing top DEF, on a layout without trunk wires,
on a partition run without the top's DEF, and when a block draws a layer
on which fill is to pass over it (each seen once).

What was not done
-----------------

GatPoly is not filled: the cells and fill cells give 22.8% (partition) and
21.8% (top) against the minimum of 15%. The Activ margin of the partition
is thin (37.3% against 35%), limited by the SRAM halos, the only place
without cells.
