prove-1: the clock-gated allocator and drain engine against release 1.1
=======================================================================

Each entry of the allocator's eight bank queues and each bin of the drain
engine's two frame buffers is now a ``gated_register``, clocked through the
kit's gating cell and opened by its own write. Both units gained a
``test_enable`` input. We proved each unit equal at its ports to the same
unit at release 1.1 (commit c51965d), from reset and with ``test_enable``
held at 0, with ``make prove`` (tools/prove.mk, commit a9a7d36). The new RTL is
that of commit ffabe80, unchanged up to a9a7d36:

.. list-table::
   :header-rows: 1

   * - file
     - blob
     - changed since the release
   * - ``rtl/xbar_alloc.sv``
     - 68d9e4e
     - yes
   * - ``rtl/drain_engine.sv``
     - fbdc981
     - yes
   * - ``rtl/gated_register.sv``
     - a8a4add
     - no
   * - ``rtl/clock_gate.sv``
     - 60bd14f
     - no
   * - ``rtl/sync_2ff.sv``
     - 48e5b6f
     - no

Method
------

The release's sources are read from its commit into the build folder, where
the unit is renamed and given ``test_enable`` as an input that nothing reads.
The equivalence checker takes RTL only as its first design, and refused the
new unit's RTL as the second, so the new unit is synthesized alone at the
slow corner and its netlist is proved twice:

* against its own RTL, from any power-up and with ``test_enable`` free
* against the release's RTL from reset. Every reset of the unit (``rst_n``,
  and ``xfifo_rst_n`` for the drain engine) is held low for 2 cycles of
  ``clk_core``, and after that every input but ``test_enable`` is free, the
  resets included. Registers need not pair, and the gating cells are
  modelled from the kit's slow Liberty.

The checker's claim, whose certificate its proof checker replayed, is that
the outputs agree at every cycle after the reset. The proof is unbounded,
so it covers any depth. That includes the 19 cycles in which the allocator
fills a queue in two cycles of four lanes, waits out a drain or clear until
its ninth cycle of waiting and issues the 8 entries, and the 23 cycles in
which the drain engine starts a drain, allocates a frame in cycle 2, fills
its 8 bins by cycle 10 and sends words 0 to 12 to a ready FIFO by cycle 23.
No bounded model check was needed as a stand-in.

Result
------

Both units are equal to the release. Each proof job has a wall budget of
600 s, and a job that ends without an answer fails the target. The whole
``make prove``, synthesis included, took 30 s.

.. list-table::
   :header-rows: 1

   * - unit
     - netlist
     - against its own RTL
     - against the release from reset
   * - ``xbar_alloc``
     - 9,984 cells, 2,310 flops, 64 clock gates
     - equal, 2 s
     - equal, 15 s
   * - ``drain_engine``
     - 2,627 cells, 871 flops, 16 clock gates
     - equal, 1 s
     - equal, 5 s

The checker's verdict lines are kept with the tool files
(tools/logs/prove_2026-12-26.txt).

Failing inputs
--------------

``make prove-bad`` builds each unit from a broken copy of its new RTL and
passes only if the proof against the release finds a difference. In the
allocator, entry 6 of bank 3 loads the select of column 3 instead of
column 2. In the drain engine, bin 7 of frame buffer 1 stores bit 0 of its
count inverted, which shows only when a second frame has been filled and
sent to its last word. Both netlists were still equal to their own broken
RTL, and both were found different from the release:

.. code-block:: text

   first difference at op_addr[28], 8 clk_core cycles after the reset (20 frames, 4 of them in reset)
   first difference at fifo_data[16], 35 clk_core cycles after the reset (76 frames, 4 of them in reset)

These took 11 s and 17 s. ``make prove-xbar_alloc`` with the broken copy as
its source failed. So did a trial of the allocator's proof with a 3 s
budget, which ended without an answer, and runs with a missing release
commit or a missing library.

What this does not cover
------------------------

* The asynchronous FIFOs between the clocks, whose storage words are now
  gated registers with ``wr_test_enable``, are not proved here. They rest
  on the locked testbench and the sign-off command's crossings check.
* The top's own boundary registers that now load only with their valid
  (``rd_sum`` and ``rd_count`` with the lane's read valid, the configuration
  buses with the request or read valid) rest on the testbench too.
* ``test_enable`` at 1, in scan shift and while the top holds the reset, is
  not compared with the release.
* The proofs read a netlist of each unit alone, not the top's netlist. They
  do not time the gates' enables, and their guard against pulses on the
  gated clocks is only a best effort. Both are left to timing sign-off.
* ``make prove`` must be run again after any later change of these units.
