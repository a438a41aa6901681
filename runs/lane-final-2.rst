lane-final-2: every clock net above the last buffer level on the trunk rule
==========================================================================

The project's clock trunk check failed on lane-final-1 (run checks-2). Nine
leaf nets of the partition's tree (``clknet_leaf_*``) clock registers and
also drive buffers of the next level, so they lie above the last buffer
level, but the clock stage gave the wide rule only to nets whose loads are
all buffers. They were routed at 0.20 um, 150 wires of them, 29 on Metal2
and Metal3.

The clock stage now takes a net that drives any tree buffer as trunk
(commit dd6064c). The partition was rebuilt from the clock tree on with
``make final-lane views-lane`` at eight threads, and signed off again with
``signoff run signoff/skua_lane.toml --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-1
     - lane-final-2
   * - trunk nets on the wide rule
     - 247
     - 256
   * - trunk wires below Metal4 or narrow
     - 150
     - 0
   * - sign-off setup slack (ns)
     - +0.762
     - +0.700
   * - sign-off hold slack (ns)
     - +0.081
     - +0.067
   * - detailed router markers
     - 0
     - 0
   * - sign-off verdict
     - PASS after the reset port entry
     - PASS, 28 checks

The last line of the sign-off run::

    SIGNOFF PASS skua_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The DRC decks took 1,182 s of the 22-minute run. The top was rebuilt on the
new views with ``make final-top`` and routed without overflow.
