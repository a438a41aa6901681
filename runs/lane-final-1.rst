lane-final-1: partition from placement to GDS and views
=======================================================

The lane partition was taken from the placed DEF of lane-place-3 through
the clock tree, routing, the final checks, the GDS merge and its three
timing views, at commit 6df957e, with ``make final-lane views-lane`` on
eight threads. It was run twice more in a fresh clone, once from the
netlist and once from the placed DEF, and both wrote the same final DEF
byte for byte.

Stages
------

Setup slack is at the slow corner, hold the worst of the slow and fast
corners, both with the derates of the constraints. The clock tree stage
times on wires estimated from placement, the route stage on global routes,
the final stage on extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
     - run time
   * - placed (lane-place-3)
     - +0.20
     - 0
     - -
     - -
     - -
     - 48.2%
     - 4 s
   * - clock tree and repair
     - +0.45
     - 0
     - +0.10
     - -
     - -
     - 49.0%
     - 8 s
   * - routed
     - +0.68
     - 0
     - +0.10
     - 0
     - 0
     - 49.1%
     - 3 s
   * - final, extracted
     - +0.66
     - 0
     - +0.07
     - -
     - 0
     - 49.1%
     - 2 s
   * - sign-off timing
     - +0.762
     - 0
     - +0.081
     - -
     - -
     - -
     - -

Two gcell edges ended one track over their adjusted capacity after the
repair on global routes, with free tracks left, so nothing overflowed the
layers' real capacity. The detailed router reached zero markers in its third
pass, and bridged 42 antenna nets. The GDS merge took 2 s, and each view
1 to 2 s.

Clock tree
----------

The tree has 792 buffers on eight levels, and four more under the SRAMs.
Its builder estimated, at placement, 1.61 to 1.75 ns of latency and 147 ps
of skew at the slow corner. The worst slew at any clock pin on the routed
partition, without derates:

.. list-table::
   :header-rows: 1

   * - corner
     - worst clock slew (ns)
   * - slow
     - 0.219
   * - typical
     - 0.145
   * - fast
     - 0.097

The typical corner ends 5 ps inside sign-off's 150 ps, so a later change to
the tree must be checked there first.

SRAM clock advance
------------------

The tap of each SRAM was chosen at the clock tree stage, on placement
estimates. Advance is the mean clock arrival at the registers that take
the SRAM's read data, less the arrival at its clock pins, at the slow
corner without derates, from the final stage:

.. code-block:: text

   sram clock u_bank0.u_counts.u_macro: advance 0.896 ns
   sram clock u_bank0.u_sums.u_macro: advance 1.291 ns
   sram clock u_bank1.u_counts.u_macro: advance 0.897 ns
   sram clock u_bank1.u_sums.u_macro: advance 0.903 ns

Worst hold slack into the SRAMs' input pins (ns), on extracted wires.
Aged is the constraints' late cell derate of 1.11, fresh the same without
the 6% of aging (1.05):

.. list-table::
   :header-rows: 1

   * - SRAM
     - slow, aged
     - slow, fresh
     - fast, aged
     - fast, fresh
   * - ``u_bank0.u_counts``
     - 0.41
     - 0.42
     - 0.17
     - 0.17
   * - ``u_bank0.u_sums``
     - 0.61
     - 0.62
     - 0.25
     - 0.25
   * - ``u_bank1.u_counts``
     - 0.38
     - 0.39
     - 0.13
     - 0.14
   * - ``u_bank1.u_sums``
     - 0.35
     - 0.36
     - 0.15
     - 0.15

Every pin keeps more than the 0.1 ns margin, so no delay cell was needed at
an SRAM pin. The read path gains the advance: setup from the read data into
``read_sum`` and ``read_count`` keeps 1.53 to 1.93 ns at the slow corner
(aged), where lane-place-2 had +0.66 ns with ideal clocks. The advance costs
the SRAMs' input paths, whose worst setup slack is 3.54 ns. An advance of
about 0.9 ns is therefore enough, and we keep the taps as they are. Bank 0's
sums SRAM sits on the root net and gets 1.29 ns, because the tree nets near
it with room for another load arrive too late.

Sign-off
--------

Two whole sign-off runs on this layout took 23 and 21 minutes on eight
cores, most of it in the kit's extra DRC rules. In the second, 27 checks
passed, drc and lvs among them. The only open item was the reset's input
delay of 2.5 ns against the port entry for every port, which asked for
4.35 ns, and commit 58ff1f3 has since given ``rst_core_n`` an entry of its
own. The record check had nothing to compare with until that run wrote
``runs/signoff.csv``. No partition row is left in the pending list, and a
third whole run at commit c49032d ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func, slow
     - +0.762 ns
   * - hold slack, func, slow / typical / fast
     - +0.301 / +0.161 / +0.081 ns
   * - hold slack, shift, fast
     - +0.081 ns
   * - clock latency, slow
     - 1.944 ns
   * - clock skew
     - 0.233 ns
   * - port skew
     - 0.142 ns
   * - clock slew, typical
     - 139.8 ps
   * - static drop
     - 0.063% (0.755 mV)
   * - power
     - 18.9 mW

Not checked
-----------

* The advance was set on placement estimates and not tuned after routing,
  and bank 0's sums SRAM hangs on the root net, so much of its clock path
  is not shared with its registers. Its read path has 1.93 ns to spare, so
  we left it.
* The hold margin of 0.1 ns is applied to every endpoint, not only at the
  SRAM pins. It cost 152 hold buffers at the tree and 36 on global routes.
* No ECO stage was needed, so ``flow/skua_lane/eco.tcl`` does not exist.
* The partition's views were not yet read by the top.
