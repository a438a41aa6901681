current-density-2: the current density check at the sign-off power
===================================================================

The current density check of release 1.1 fed both supply grids with the
timing engine's power at the slow corner, 73.13 mW for the block. The
sign-off run's power check gives 115.94 mW for the block with the same
workload activity, at the typical corner. The README and the release record
state the worst use, 14.5% of the kit's limit and 36% of our 20-year
estimate, on the lower figure.

Part of the gap is the corner. At the typical corner the timing engine
gives 14.94 mW for the partition, against 12.38 mW at the slow corner. The
rest lies almost entirely in the scan flops (``sg13g2_sdfrbpq_1`` and
``_2``), which the two analyses count differently at the same corner and
activity. We ran the check's load step once more at the typical corner,
outside the check, and summed the power of each instance (mW):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - timing engine, slow
     - timing engine, typical
     - sign-off, typical
   * - partition
     - scan flops
     - 5.45
     - 6.51
     - 10.33
   * - partition
     - every other cell and SRAM
     - 6.93
     - 8.44
     - 8.46
   * - top's own
     - scan flops
     - 12.31
     - 15.26
     - 27.07
   * - top's own
     - every other cell and SRAM
     - 11.28
     - 13.69
     - 13.71

We did not find out why the flops differ.

Change
------

Commit cb7c2ed adds a step between the load runs and the grid solves.
``current_density.py scale`` reads the ``power_mw`` figure of each level's
sign-off ``report.json`` and takes, for each level, the larger of that
figure and the timing engine's. The sign-off run counts each partition copy
in the top at the partition's own figure, so the top's own cells compare
with 115.94 - 4 x 18.79 = 40.78 mW. Every instance of a level is scaled by
one factor, which keeps the engine's spread over the cells, and the copies
in the top draw the partition's scaled power. The step fails when a report
is missing or cannot be read, when its power check did not pass, when the
two reports are of different tests, modes or corners, and when the top's
report lists another partition report among its inputs. The step and the
report name the figure used and the factor:

.. code-block:: text

   pass current_density_power: grids fed at 18.789 mW a partition and 115.939 mW for the block
     (test=workload, func), factors 1.517 partition and 1.729 top own cells
   The top's own cells and SRAMs take the sign-off figure: timing engine 23.595 mW at
     slow_1p08V_125C, sign-off 40.784 mW at typ_1p20V_25C, factor 1.729

Rerun
-----

The check ran on the release 1.1 data (commit c51965d) with the scripts of
cb7c2ed, in 4.5 min. During this work build/ was being rebuilt from newer
sources and its top DEF no longer matched the release. The check therefore
read copies of the release files, each checked against the sha256 that the
sign-off reports list among their inputs (the top's DEF 809ceb24, the
partition's DEF, abstract and slow view). The sign-off reports, activity
and slow parasitics were copied from build/signoff/, which had not changed
since the release run. Nothing was written into build/.

.. code-block:: text

   pass current_density: worst 25.0% of the limit, skua_ldm grid Metal1 wire at (3503.67 1300.32) VDD;
     skua_lane grid 12.7% (Metal1), skua_lane clock 11.3% (Via1), skua_lane signal 1.2% (Via1),
     skua_ldm grid 25.0% (Metal1), skua_ldm clock 12.2% (Via1), skua_ldm signal 1.4% (Via1);
     grids at the sign-off power x1.517 (partition), sign-off power x1.729 (top own cells)

Worst use of the kit's limit, and of our 20-year estimate at 40% of it:

.. list-table::
   :header-rows: 1

   * - class
     - release-1.1
     - rerun at the sign-off power
     - of the 20-year estimate, before and after
   * - top supply grid (Metal1 rail, east edge)
     - 14.5%
     - 25.0%
     - 36% to 62.5%
   * - partition supply grid (Metal1 rail)
     - 8.4%
     - 12.7%
     - 21% to 31.7%
   * - clock nets (top, Via1 on the clock root)
     - 12.2%
     - 12.2%
     - 30.5%
   * - signal nets (top)
     - 1.4%
     - 1.4%
     - 3.5%
   * - supply current on each net, partition and top
     - 11.47 and 67.71 mA
     - 17.40 and 107.35 mA
     -
   * - largest strap end of the top
     - 1.48 mA, 2.3%
     - 2.28 mA, 3.6%
     -

The worst Metal1 rail of each level rises by exactly its level's factor.
The clock and signal figures are unchanged, as they do not depend on the
power.

As a cross-check, outside the check, we fed the grids with the sign-off
run's own power of every instance (its ``power/instances.tsv``, typical
corner) instead of the scaled engine power. That gives 17.2% on the top's
grid and 10.4% on the partition's, both on the same Metal1 rails, so the
scaled figures are the higher ones there and on every other layer but
three. Those came out at most 0.04 points higher with the sign-off spread
(the partition's TopMetal1 0.33% against 0.32%, the top's TopMetal2 3.58%
against 3.56% and TopVia2 4.32% against 4.28%).

Seen to fail
------------

``make check-current-density`` with ``CHECK_TOP_REPORT`` set to a file that
does not exist failed at the new step, and the grid solves and the report
failed after it for want of its output:

.. code-block:: text

   FAIL current_density: sign-off report .../signoff/skua_ldm/no_report.json is missing
   FAIL current_density_grid: instance power .../current_density/skua_lane.grid_power.tsv is missing or empty
   FAIL current_density: power scale .../current_density/power_scale.tsv is missing

The step alone also failed on a partition report cut short after 5,000
bytes (``JSONDecodeError``), on a top report without ``power_mw``
(``KeyError``), and with the top's report given as the partition's (``was
run on another partition report``).

Not checked
-----------

* The sign-off command reports power at the typical corner only. Its figure
  is applied at 1.08 V, which gives 11% more current than at 1.2 V, but no
  slow-corner power from the sign-off analysis was compared.
* The sign-off power leaves glitches out, as its report notes.
* Why the two analyses differ on the scan flops.
* RMS and peak limits, and the shift mode, as before.
* The README and the release 1.1 record still state 14.5% and 36%.
