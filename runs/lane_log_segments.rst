Partition size against LOG_SEGMENTS
===================================

The plan puts the partition at about 15,000 cells. ``LOG_SEGMENTS`` sets the
number of entries in each of the three tables of ``skua_lane``, and every
entry is a 22-bit register behind its own clock gate, so the parameter sets
most of the partition's size. We synthesized the partition at 16, 32 and 64
to find the value nearest the plan. The parameter was overridden for
synthesis only, and the RTL was not changed.

Runs ``lane-syn-16``, ``lane-syn-32`` and ``lane-syn-64`` used commit
66d8e81 and the partition's functional constraints, at the slow corner
(``slow_1p08V_125C``), each with ``make synth-lane LOG_SEGMENTS=N``.

Results
-------

.. list-table::
   :header-rows: 1

   * - LOG_SEGMENTS
     - cells
     - logic cells
     - registers
     - clock gates
     - cell area (um2)
     - area with SRAMs (um2)
   * - 16
     - 10,223
     - 9,950
     - 2,903
     - 56
     - 211,847
     - 690,111
   * - 32
     - 13,766
     - 13,285
     - 3,956
     - 104
     - 287,551
     - 765,814
   * - 64
     - 20,653
     - 19,854
     - 6,065
     - 200
     - 436,676
     - 914,940

Cells count every instance of the netlist, the four SRAMs included. Logic
cells leave out buffers and tie cells. Every doubling of the tables adds
3 x 22 x S/2 flops with their gates and read multiplexers, about 3,500 cells
from 16 to 32 and 6,900 from 32 to 64.

The counts file of ``lane-syn-32`` reads::

    cells 13766
    logic_cells 13285
    buffers 479
    ties 2
    inverters 1883
    registers 3956
    clock_gates 104
    macros 4
    area 765814.4
    cell_area 287550.9

We keep ``LOG_SEGMENTS`` = 32. It gives 13,766 cells, 1,234 below the plan,
where 16 falls 4,777 short and 64 is 5,653 over. It is already the default
of ``skua_lane``, so nothing changes in the RTL.

Timing
------

.. list-table::
   :header-rows: 1

   * - LOG_SEGMENTS
     - slack by the layout estimate (ns)
     - WNS, timing report (ns)
     - TNS, timing report (ns)
   * - 16
     - 0.15
     - -1.017
     - -13.278
   * - 32
     - 0.16
     - -2.485
     - -268.281
   * - 64
     - 0.12
     - -1.047
     - -6.709

Synthesis estimates the layout's wires, clock tree and buffers, and by that
estimate the 8.70 ns clock is met at every size. Its timing report takes
ideal clocks and leaves wide nets unbuffered, which the layout will buffer,
so it shows misses that the estimate does not.

At 32 almost all of the report's TNS is one net. The test enable of the 104
table clock gates is ``scan_en | ~rst_n`` in ``lane_config``, and
``rst_core_n`` also reaches all 3,957 flops, so the unbuffered net arrives at
the gates' setup check 2.5 ns late. With the 4.35 ns budget of the east-edge
input, the reset tree and the gate enable have about 3 ns, which buffering
in the layout should give. The path must be checked again after the clock
tree is built.

By the estimate, the latest path at 32 is the bank's accumulate loop (from
the forward match through the select and the saturating add into
``result_sum``), with 0.16 ns to spare.

Equivalence
-----------

Each netlist was proved equal to the RTL at its own ``LOG_SEGMENTS``, with
``scan_en`` held at 0 and the scan outputs left out. It took 3 s at 16, 4 s
at 32 and 8 s at 64. A copy of the 32 netlist with one NAND2 changed to a
NOR2 was found different at ``stream_word[22]`` after 23 s, and the check
failed. The excerpts of the synthesis and equivalence logs are kept with the
tool files.

Not checked
-----------

* Hold, placement and routing: these runs stop at synthesis.
* The layout adds clock-tree, repair and scan cells to these counts.
* The top with the partition as a black box (``top-syn-1``) has 30,092
  cells and 5,935 registers, about twice the plan's 14,000 cells for the
  top's own logic. The crossbar and allocator's bank queues hold 2,310 of
  those registers.
