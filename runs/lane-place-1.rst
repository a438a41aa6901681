lane-place-1: partition size from the first synthesis
=====================================================

The first layout of the lane partition used the planned strip, a core of
2,990.40 x 551.88 um (146 rows), with the netlist of lane-syn-32 and the
partition's functional constraints. It was run again at commit aadf511 with
only the core size changed back to these values, and gave the same figures.

Placement met timing, but the partition was too full. Utilization reached
52.2% at placement, so the 15 to 20% that the clock tree and timing repair
add later would have ended at 55.6 to 56.8% on the routed partition, against
the target of 52%. The floorplan check failed on it:

.. code-block:: text

   FAIL utilization            placed 52.2%, routed 55.6% to 56.8% after growth, target 52% +- 3
   check-floorplan: 5 of 6 targets met

.. list-table::
   :header-rows: 1

   * - stage
     - cell area (um2)
     - utilization
   * - synthesized netlist
     - 287,650
     - 46.4%
   * - after the scan swap
     - 345,072
     - 49.9%
   * - after timing-driven global placement
     - 374,828
     - 51.7%
   * - placed
     - 382,550
     - 52.2%

The scan swap added 57,400 um2 (3,956 flops from 49 to 63.5 um2), and
repair during placement another 37,500 um2, mostly buffer trees for
``scan_en`` and for the configuration write data, which drives up to 96
register inputs.

We sized the core from these figures for 52% routed at 17.5% growth, which
asks for 1.784 mm2, and widened the strip rather than only making it
taller, so that the top stays about 1.5 times as wide as tall. Setup slack
was +0.46 ns with TNS 0.
