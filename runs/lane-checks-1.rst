lane-checks-1: the placement checks on bad inputs
=================================================

Each check that stops the placement stage was run once on an input broken on
purpose, in a scratch copy of the flow at commit aadf511 with the DEF of
lane-place-2. Every run ended with exit 1 before global placement:

.. list-table::
   :header-rows: 1

   * - broken input
     - message
   * - a false path to ``upd_bin_typo``
     - ``port 'upd_bin_typo' not found``, check constraints match: 1 finding
   * - ``clear_done`` left out of the output delays
     - ``There are 3957 unconstrained endpoints. clear_done``
   * - bank 0's count SRAM moved 300 um west
     - ``u_bank0.u_counts.u_macro overlaps u_bank0.u_sums.u_macro``
   * - ``VDDARRAY!`` taken off the global connections
     - ``u_bank0.u_counts.u_macro/VDDARRAY! is unconnected``, and the three
       others
   * - the SRAM grid without its Metal4 to Metal5 vias
     - ``check_power_grid -net VDD: PSM-0069``, with each SRAM's supply pins
       cut off from the grid

Before stitching, the 3,956 scan data pins are open by design. The check
leaves only those out, and it holds every endpoint again once the chains
are in.

The floorplan check was run on the DEF of lane-place-2 with bank 1's count
SRAM mirrored and ``adc_hg[0]`` moved to the east edge:

.. code-block:: text

   FAIL macro_row              u_bank1.u_counts.u_macro is MX
   FAIL pin_sides              adc_hg[0] is not on the west edge
   check-floorplan: 4 of 6 targets met

It exits 1 on a failed target, and also when the DEF is missing or a check
stops with an error. The single-clock rule of the scan chains was not shown
failing, because the partition has one clock.
