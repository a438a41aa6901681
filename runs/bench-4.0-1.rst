bench-4.0-1: the benches of the link reset repair
=================================================

The runs below were made on the working tree of commits d8b25fd and
ecaf5ea (the testbench and the reset edge bench) with the RTL of 624ecb4
and 7eab77f, and the CONTROL test of 9493533 to cb482a1.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench`` (12 runs of the top's testbench)
     - 12 of 12 pass
   * - ``make bench-edges`` (``core_cuts`` seeds 1 and 3, ``link_cuts``
       seed 2)
     - 3 of 3 pass
   * - the extra runs ``mask_mark``, ``mask_reset``, ``drain_in_clear``,
       ``spacing_460`` (seeds 12 to 15)
     - 4 of 4 pass
   * - further seeds: every test, ``resets`` four-state and two-state from
       random values, both edge tests with seeds 4 to 11
     - 67 of 67 pass
   * - ``make bench-bad``
     - 11 of 11 faults caught, and both faults of ``bench-control-fault``
   * - ``make bench-control``
     - pass; DRAIN_FIRST reads 00000018 after the link reset of group l
       (018 carried out, ff8 lost)
   * - ``make bench-control-3.0`` (the test on the RTL of 2ed3bf6)
     - passes, since the test fails there with 34 mismatches besides the
       ID
   * - ``signoff run signoff/skua_ldm.toml --only
       lock,design,bench,coverage,mutants``
     - bench 16 of 16, coverage 100% of lines (943 of 943) and branches
       (354 of 354), mutants 25 of 30 and 19 of 20 in control logic with
       the survivors of release 3.0 (0, 6, 8, 16, 31; control survivor
       108); SIGNOFF PARTIAL, open on the mutants row

On release 3.0's RTL the CONTROL test fails with::

  MISMATCH check l: DRAIN_FIRST reads 00000f00 after a link reset 0.5 ns before the offer of 00000ff8 at 62479.35 ns with 018 waiting in word 0, a value never written whole (010, 018 or ff8)
  MISMATCH check r: link_rst_n fell 5.150 ns after a clk_link edge with the core running   (12 times)
  MISMATCH check r: u_response_fifo word 0 changed from b801000000c1 to 000000000000 with no write to it, 8.5 ns after rst_link_n fell   (21 times)

Three copies of the RTL with the link reset entering at the wrong time
were run through the sign-off bench and the edge bench: cleared at once
(as at release 3.0), with a third synchronizer stage, and with a single
stage. The first two are caught by the port monitors (ports changing
between ``clk_link`` edges, a port high while a domain is in reset, a late
reopening, a register mismatch in ``packets``). The single stage is caught
only by ``link_reset`` (an untaken readout word withdrawn before the entry
edge); ``packets`` and ``resets`` pass on it, since the configuration port
may fall early for a full command FIFO and has no check of its own there.

Not run: a link reset that falls exactly at a ``clk_link`` edge, since the
benches place their falls 0.05 ns off an edge to keep the edge count exact.
