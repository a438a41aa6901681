top-final-6: the gated top on the released pins
===============================================

Run top-final-5 let the placer move the top's pins with the re-placed
column, which moved most east-edge pins from where release 1.1 had them.
The pins are part of the block's interface and are held, so from commit
6a972fa every pin is placed at the floorplan from a list generated from
release 1.1's final DEF (flow/skua_ldm/pins.tcl, by scripts/pin_places.py).
The pins of the final DEF were compared with release 1.1's: all 385 signal
pins are identical in layer, size and place.

With the released pins the tree builder left the top's registers late.
The clock stage estimated the top's registers 0.211 ns after the
partitions' at the slow corner, and the global route 0.409 ns, against
the flat check's bound of 0.20 ns. A limit on skew (``-max_skew 0.10``)
made it worse (0.314 ns at the clock stage), because the builder counts
skew among the top's own sinks. The tree of top-final-5 had put an
inverter pair under every gate. Built of buffers alone, each gate now
drives one buffer and the branch reaches its registers two buffer levels
under the gate, and the balance came back:

.. list-table::
   :header-rows: 1

   * - tree, source
     - top registers (ns)
     - partition registers (ns)
     - partitions later by (ns)
   * - inverters, clock stage estimate
     - 2.567
     - 2.356
     - -0.211
   * - inverters, global route estimate
     - 2.892
     - 2.483
     - -0.409
   * - buffers, clock stage estimate
     - 2.460
     - 2.355
     - -0.104
   * - buffers, sign-off extraction of the routed top
     - 2.485
     - 2.389
     - -0.097

All at the slow corner. On the extraction the gated registers arrive at
2.495 ns and the free ones at 2.452 ns.

The placer also put the gates nearer their registers than in top-final-5:
a median of 10.4 um from the mean place of the registers that each one
clocks, 119 of 124 within 20 um, all 64 queue gates within 20 um, and the
farthest 39.3 um (a drain FIFO word).

The flow inserted 266 hold cells after the tree and 643 on the global
route, and the hold ECO added 138 delay cells on 112 endpoints of flat
timing. Routing finished clean.

Whole sign-off run of the top on this layout: every check passed but
mutants (25 of 30, the same draw and survivors as top-final-5; see the
verification note). Against top-final-5:

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-5
     - top-final-6
   * - cell area, um2
     - 587,416
     - 578,808
   * - wire length, um
     - 2,473,900
     - 2,477,840
   * - block power at the workload, mW
     - 91.86
     - 91.50
   * - the top's own power, mW
     - 16.70
     - 16.34
   * - setup slack, slow, aged, ns
     - +0.445
     - +0.829
   * - hold slack, every corner, ns
     - +0.080
     - +0.051

The worst hold is again on the ADC inputs into a partition (``adc_lg3``
into ``u_lane3`` at the fast corner). The figures were recorded in
runs/signoff.csv for the release's whole run to be compared with.
