top-final-2 and top-final-3: the top on the partition's second views
=====================================================================

After lane-final-2 the top was rebuilt on the partition's new views with
``make final-top`` (top-final-2, at commit dd6064c and the reset port entry)
and signed off whole. Two checks failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer3247/A 0.8059 ns (at most 0.8)
   FAIL  rtl          6 of 7 items passed
         fail pending/*: nothing fails under the pending row skua_ldm:rtl: remove the row

The rtl check had passed once the units whose register arrays synthesis
renames (the queues, the frame buffers, the drain FIFO and the framer) were
listed as paired by the random runs, so its row was removed.

The project's flat timing check then read -0.106 ns of hold at the fast
corner, on paths from the top's reset synchronizer into the partitions and
on port paths, while the top passed hold on the partitions' views. The views
are written without derates, so the partitions' own clock paths are not
derated early there as they are flat. We raised the top's hold margin from
0.05 to 0.15 ns (commit 4915784). Raising the slew margin from 20 to 30%
instead, which we tried first for the one slew miss, overflowed the top's
global route on two gcell edges and was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-1
     - top-final-2
     - top-final-3
   * - sign-off setup slack (ns)
     - +0.883
     - +1.187
     - +1.100
   * - sign-off hold slack (ns)
     - +0.034
     - +0.048
     - +0.048
   * - slew misses
     - 0
     - 1 (0.806 ns)
     - 0
   * - flat hold, fast corner (ns)
     - -0.068
     - -0.106
     - -0.049
   * - verdict
     - OPEN (rtl)
     - FAIL (electrical, rtl row)
     - PASS

The last line of the whole run of top-final-3::

    SIGNOFF PASS skua_ldm: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat hold is still short by 0.049 ns at the fast corner (run checks-3),
and stays a listed miss.
