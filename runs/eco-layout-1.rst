eco-layout-1: the lane mask on the spares of the 1.3 top
=========================================================

The ECO stage (flow/skua_ldm/eco_metal.tcl with eco/lane_mask.tcl) was
tried on the development build of release 1.3, commits 4ec348e to 025bf5c,
each trial judged by the held routing, the ECO stage's final checks and
then the ECO configuration's sign-off checks without DRC and mutants.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - result
   * - 1
     - the spare flip-flops on the nearest ungated leaf with room
     - stopped: every one of the top's 149 ungated ``clk_core`` leaves
       drives 8 registers
   * - 2
     - a spare ``buf_8`` as a new leaf, fed from the nearest tree net
       with room; scan hop after a flop of a sibling leaf
     - stopped: the feed net chosen drove buffers, not leaves, so no
       sibling leaf held a flop
   * - 3
     - scan hop after the nearest flop of any ungated leaf, no
       synchronizer stage
     - routed with no marker; hold -0.007 ns (layout tool, slow and fast
       corners) from the mask flops into their chain successors, because
       the new leaf sat one buffer level above the others
   * - 4
     - the feed is a net that drives leaf buffers, so that the new leaf
       sits as deep as the others
     - hold on every ECO path at least +0.197 ns, worst of the top
       +0.07 ns as at 1.3; the sign-off command's electrical check failed
       on one net: ``_19416_`` (a ``nand3_1`` of 1.3) drove 286 um to a
       spare ``or2_1`` at 1.122 ns of transition against 0.8 ns
   * - 5
     - a 1.3 net whose pins all stand over 200 um from a new load reaches
       it through a spare ``buf_2`` beside its driver
     - 42 spares used, 102 nets routed with every other wire held, no
       router marker and no antenna finding; the ECO configuration's
       checks (28 groups, DRC and mutants aside) passed

Result of trial 5
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 4 ``sdfrbpq_1``, 5 ``mux2_1``, 10 ``and2_1``, 5 ``or2_1``,
       1 ``nor2_1``, 4 ``inv_1``, 9 ``buf_8``, 4 ``buf_2``
   * - new clock leaf
     - ``eco_clock_leaf_149`` of ``spare_c07_buf_8_0``, 4 sinks, worst
       clock pin transition 0.352 ns at the buffer's input (slow)
   * - scan
     - the four mask flops follow ``u_core_regs.response_data[33]`` in its
       chain; scan check passes on all 40 chains
   * - equivalence and RTL checks against the patched RTL
     - pass
   * - frozen (base layers, pins, outline against the 1.3 top)
     - pass
   * - base layers of the filled GDS against 1.3, layer by layer
     - 16 layers equal by geometry
   * - trunk wires against 1.3
     - every line equal at both levels
   * - setup, hold (sign-off, aged)
     - +0.841 ns, +0.064 ns
   * - flat timing, aged
     - setup at least +0.761 ns, hold at least +0.059 ns
   * - block power
     - 91.58 mW (91.52 mW for the 1.3 top on the same build)

The own checks of the top (``make checks-eco``) passed on this build in
10 min. The ECO configuration's DRC and LVS were run apart, and its whole
run was left to release-1.4.
