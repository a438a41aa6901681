checks-2: own checks on the sign-off runs' parasitics
=====================================================

``make checks`` (scripts at commit 5726dfb) ran on both routed levels with
the netlists and parasitics that the sign-off command wrote:

* partition: the final DEF of checks-1, with the ``final.v`` and the three
  corners' SPEF of the partition's whole sign-off run
* top: the final DEF and GDS that the layout flow wrote at commit 5c9c5ca,
  with the ``final.v`` and SPEF of a sign-off run of the top limited to
  slack and electrical checks
* the partition's final LEF and its three corner views at the top

The parasitics are sign-off's own: one extraction, with the capacitance
scaled for the slow and fast corners. All eight checks ran in 49 s at three
threads. Six pass, and two fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew
     - pass; worst 0.332 ns (partition) and 0.363 ns (top), both at the slow
       corner, no pin over 0.4 ns
   * - clock trunks
     - FAIL; partition 150 wires on 9 nets as in checks-1, top 2 wires at
       the ``clk_core`` pin
   * - TopMetal2 spacing
     - pass; 3,825 merged shapes, none wider than 5 um
   * - floorplan figures
     - pass; 3,697.92 x 2,396.52 um, aspect 1.543, channels 30.24 um,
       partition utilization 49.1%
   * - slack table
     - pass; least margins setup 0.510 ns (partition, slow, aged) and hold
       0.002 ns (top, shift, fast, aged)
   * - flat timing
     - FAIL; hold -0.068 ns at the fast corner in both modes
   * - scan chains
     - pass; 8 and 40 chains
   * - reset from X
     - pass; 1,032 samples

Slack table, in ns:

.. csv-table::
   :file: checks-2-slack.csv
   :header-rows: 1

Flat timing. Setup holds at every corner (0.306 ns at the slow corner in
func). Hold fails at the fast corner on the stream outputs ``fb_word3``,
launched by ``u_stream_out`` at the top. Linked flat, the mean clock arrival
behind the output budgets is taken over the partitions' registers too, and
their clock arrives later than the top's stream registers, so the output's
hold check tightens by the difference. The top's own run, which sees only
its own registers, passes the same paths. Either the top's tree must bring
its east-column registers closer to the partitions' arrival, or the budgets
must count from the top's own registers explicitly::

  FAIL flat_timing: func fast: setup WNS 2.782 TNS 0.000, hold WNS -0.068 TNS -1.529
  Startpoint: u_stream_out.fb_word3[23]$_DFF_PP0_
  Endpoint: fb_word3[23] (output port clocked by clk_core)

Clock trunks. The top's trunk is now double width on Metal4 and Metal5 except
12.8 um of 0.20 um Metal4 and a 0.64 um Metal5 stub at the clock pin on the
east edge. The partition is unchanged since checks-1.

Not run: ``make signoff`` as a whole, since it rebuilds both levels in the
shared build folder, and the checks on the top's whole sign-off run, which
had not been started.
