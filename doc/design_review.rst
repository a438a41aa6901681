Design review
=============

The plan was reviewed twice before the RTL was written, each time by
readers who had only the requirements and the plan and who worked concrete
cases through it. Every fault they could show is listed here with the fix
that the plan took and the test or run that covers it. Rows DR-1 to DR-9
come from the first review, rows SR-1 to SR-4 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The core reset is held for 1 us while the link runs, and
       ``link_cfg_ready`` stays high, so a read is taken by a decoder that
       is in reset.
     - high
     - ``link_cfg_ready`` and ``link_ro_valid`` are low while either
       domain is in reset, the core reset reaching ``clk_link`` through a
       synchronizer.
     - bench run ``test=core_reset``
   * - DR-2
     - A drain runs during the workload. The banks give bins faster than the
       link's 0.46 bins a core cycle, the crossing FIFO fills, and bins that
       were read and cleared are lost.
     - medium
     - The drain engine issues a frame's drains only into a free frame
       buffer, so every drain in flight has room.
     - bench run ``test=drain_stall``
   * - DR-3
     - Updates refused during the 512-cycle clear after reset count as
       drops, about 2,000 a reset, which puts short workload runs over the
       drop limit.
     - medium
     - The histogram arms when every bank has cleared and the enable bit is
       set. Earlier updates count as unarmed.
     - bench runs ``test=workload`` and ``test=core_reset``
   * - DR-4
     - Every lane resets to one phase offset, so the four samples of a cycle
       land in one bank, 75% are dropped, and lanes 2 and 3 are tagged up to
       3 buckets early.
     - medium
     - ``lane_id`` selects the reset offset (0, 3,562, 7,123 and 10,685).
       The offset holds whole buckets and a fraction. STATUS bit 3 records
       a core reset.
     - bench run ``test=core_reset`` (no configuration after reset)
   * - DR-5
     - The core reset comes after word 2 of a write. The host sends words 3
       and 4, and the decoder takes word 3 as a header and writes at random.
     - medium
     - Packets carry a sync word, a checked header and a CRC-16. The decoder
       drops words until a header passes, acts only on a good CRC, counts
       rejects and restarts its search after either reset.
     - bench run ``test=packets``
   * - DR-6
     - A link reset during a drain at bin 1,000. The framer restarts while
       the drain goes on, and the receiver loses frame alignment.
     - medium
     - Frames start with a sync word and a header check, so a receiver finds
       the next one. A link reset stops the drain at a frame boundary and
       STATUS and DRAIN_LAST report the cut and the last bin delivered.
     - bench run ``test=link_reset``
   * - DR-7
     - ``phase_rf`` is held constant in the window. Four banks get an update
       every cycle, their queues never empty, and a drain that waits for an
       empty queue never ends.
     - medium
     - A drain or clear operation issues after waiting 8 cycles. The
       delayed update waits in the queue, and any overflow is counted as a
       drop.
     - bench run ``test=fixed_phase``
   * - DR-8
     - With a 0.5 ns SRAM clock advance the SRAM address hold fails by
       0.27 ns slow and 0.08 ns fast, and by 0.56 ns aged, on 544 to 672
       pins.
     - medium
     - The SRAM clock is advanced about 1.0 ns at the slow corner, tapped
       from the bank registers' leaf region, with 0.1 ns of hold margin and
       delay cells where still short.
     - run lane-final-3: hold at every SRAM input, slow and fast, fresh
       and aged, at least 0.24 ns with advances of 1.14 to 1.19 ns
   * - DR-9
     - An 8 um VDD strap and a 2.2 um VSS strap 2 um apart on TopMetal2. The
       plan's rule needed both lines wide.
     - medium
     - The rule reads as the kit's TM2.bR: either line wider than 5 um and
       side by side for over 50 um keeps 5 um apart, in straps and rings.
     - the project's TopMetal2 spacing check on the merged GDS of the top
       (run checks-4), seen to fail on a drawn bad layout (run checks-1)
   * - SR-1
     - A register read during a drain takes the last entry of a crossing
       FIFO that drain credits counted on, so a cleared bin is lost, or the
       response lands inside a drain frame whose length is fixed.
     - high
     - Read responses have their own crossing FIFO, served by the framer
       only between drain frames of 8 bins. Drain credits count the drain
       path alone.
     - bench run ``test=read_drain``
   * - SR-2
     - A link reset flushes the crossing FIFO while bins 100 to 115 wait in
       it already cleared, so the host resumes at bin 100 and reads later
       data under a good CRC.
     - high
     - Drained frames stay in the core domain until the link reports their
       CRC word taken, and after a link reset they are sent again with their
       own sequence numbers, which lets the receiver drop repeats.
     - bench run ``test=link_reset``
   * - SR-3
     - With a ring of 800 buckets, ``phase_bucket`` = 799 and
       ``phase_rf`` = 0, lanes 2 and 3 are tagged 800 and 801.
     - medium
     - RING_BUCKETS (reset 1,024) wraps the lane bucket and the window
       offset.
     - bench run ``test=ring``, and the calibrated vectors of the reference
       model
   * - SR-4
     - The core reset falls just after a ``clk_link`` edge. The core is in
       reset at once but ``link_cfg_ready`` stays high for two more edges,
       so words are taken and flushed.
     - medium
     - The core reset first closes the configuration port in ``clk_link``
       and asserts inside the core only after that, or at once while the
       link is in reset. The 100 ns minimum reset length covers it.
     - bench run ``test=core_reset``

Release 1.2
-----------

The plan's section on the power and area recovery of the top was reviewed
once more by a reader who had the requirements and the plan, and its
findings DR-10 to DR-13 were fixed in the plan. The specification's new
queue storage, clock gates and power estimate were then read by one fresh
reviewer who had only the requirements, the plan and the specification and
the kit's Liberty. Rows RR-1 to RR-12 are that reviewer's findings. The
runs named in the last column are recorded in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - A clock gate per queue entry hung below a frozen leaf level clocks
       1,856 of the top's 5,220 ``clk_core`` registers about 0.59 ns late,
       and the flat check's 0.20 ns bound on the levels' mean arrivals
       fails.
     - high
     - Only the trunks stay fixed. The top's tree below them is rebuilt
       with the gates, each gate driving a branch of its own.
     - clock transition check and flat timing balance on the re-laid top
       (release-1.2)
   * - DR-11
     - The plan listed the entries' resets as waste. Every flip-flop of
       the kit has a reset pin, and an entry's address reaches ``op_addr``
       from cycle 1, so dropping them saves nothing and breaks equivalence.
     - medium
     - The resets stay.
     - sequential equivalence of ``xbar_alloc`` with release 1.1 from
       reset (prove-1)
   * - DR-12
     - The top's sign-off hold of +0.017 ns (fast, ``phase_rf`` into a
       partition) rests on the balance of the two trees, which the rebuilt
       tree moves, and the hold ECO does not repair paths into the
       partitions.
     - medium
     - A delay cell on each phase input, between its port buffer and its
       fan-out, built by the placement stage and kept from repair.
     - sign-off hold at every corner, fresh and aged, slack table
       (release-1.2)
   * - DR-13
     - The power target rested on a cell count, and gating alone saves
       about 7 mW.
     - medium
     - The target is taken from the power by instance of the release 1.1
       report (102 mW for the block).
     - sign-off power of the re-laid top and the power by unit and kind
       before and after (release-1.2)
   * - RR-1
     - The builder balances each gate's clock pin, not its registers, so
       the gated registers land a gate and a buffer (0.5 to 0.6 ns at the
       slow corner) late and the top's mean moves about 0.45 ns.
     - high
     - The builder balances the registers below the gates, once the
       tree is built of buffers alone (run top-final-6). In release 1.2
       the gated registers' mean arrival is 0.043 ns after the free
       ones' at the slow corner, and flat timing puts the partitions
       0.053 ns before and 0.072 ns after the top at the slow and fast
       corners. The flat timing check now prints the gated and free
       means.
     - flat timing check (release-1.2)
   * - RR-2
     - The estimate counted nine tenths of the held registers' 19.5 mW,
       but their clock pins draw only about 9.9 mW, so the block could
       land near 102 mW rather than 97 mW.
     - high
     - The specification's estimate now counts only the clock pins' energy
       from Liberty as certain. The measured figure decides: the top's own
       power fell from 40.78 to 16.35 mW and the block's to 91.51 mW.
     - sign-off power of the re-laid top (release-1.2)
   * - RR-3
     - A power report that gives unannotated clock nets the full clock
       activity would credit no gating at all.
     - medium
     - The sign-off command simulates the final netlist on the workload,
       so every gated clock net carries its own activity.
     - power by unit of the re-laid top (release-1.2)
   * - RR-4
     - One buffer under each gate driving 29 to 48 clock pins breaks the
       fanout limit of 8.
     - medium
     - The floorplan note was unclear. Each gate drives one cell, and the
       branch below it fans out at eight pins a cell at most.
     - sign-off electrical check (fanout) and clock transition check
       (release-1.2)
   * - RR-5
     - The gate's enable must settle before the gate's clock edge, which
       comes 0.46 to 0.61 ns ahead of the registers', on the path from the
       partitions' update outputs that was already the top's longest.
     - medium
     - Timed by the sign-off command as a clock gating check. No gate
       enable is among the worst paths: the top's worst setup in release
       1.2 is +0.853 ns, on a phase input into a partition.
     - sign-off setup slack at the slow corner, aged (release-1.2)
   * - RR-6
     - The command FIFO's gated words on ``clk_link`` need a deeper branch
       than the link tree's 0.52 ns, which moves the link registers apart.
     - low
     - The builder balances ``clk_link`` with its gated branch as for
       ``clk_core``.
     - sign-off clocks check and hold on ``clk_link`` (release-1.2)
   * - RR-7
     - The ADC inputs enter the same partition registers as the phase word
       with 0 ns minimum input delay, and rest on the same balance.
     - medium
     - The slack table now gives the hold from the phase and the ADC
       inputs at every corner and mode, and fails if the phase inputs'
       falls under 0.05 ns. The ADC inputs keep +0.061 ns aged at the fast
       corner in release 1.2 and get no delay cell.
     - slack table of the ports into the partitions (release-1.2)
   * - RR-8
     - Only a bounded proof of ``xbar_alloc`` was planned, and the boundary
       groups hold values between loads that the partitions see at their
       inputs.
     - medium
     - ``xbar_alloc`` and ``drain_engine`` are proved equal to release 1.1
       after reset with no depth bound. The boundary groups and the FIFOs
       rest on the locked testbench and the crossings check.
     - prove-1, bench, sign-off crossings check
   * - RR-9
     - A stuck enable of a boundary gate (for example ``rd_sum`` of one
       bank loading every cycle) changes no port, so only a scan capture
       could find it, and none is run.
     - medium
     - Not fixed. Test patterns are still open.
     - none
   * - RR-10
     - Mutants that force a boundary enable to 1 or drop a reset term of a
       test enable change no port, and the locked bench cannot gain tests.
     - low
     - Survivors are listed with their reason in the verification note.
       The top's bar stays open (25 of 30): the one survivor that the
       sign-off command proved equivalent at release 1.1 is no longer
       decided within its prover's limit, and the own lockstep check
       stands in.
     - sign-off mutants check, check-survivors (release-1.2)
   * - RR-11
     - The core side of the crossings asserts its reset from the link
       domain and now reaches the gates' test enables. A frame buffer gate
       opened by a link reset would spoil held frames.
     - low
     - The specification names each group's reset. The frame buffers open
       on the core reset only.
     - sign-off crossings check, bench run ``test=link_reset``
   * - RR-12
     - The expected figures did not name their run, and a queue writes
       half an entry a cycle on the workload, not one.
     - low
     - Figures corrected and named.
     - none

Releases 1.3 and 1.4
--------------------

The plan's section on spare cells and the metal-only change was reviewed
by a reader who had the requirements and the plan, and its findings DR-14
to DR-18 were fixed in the plan. The specification's spare plan, ECO
method and lane mask were then read by one fresh reviewer who had only the
requirements, the plan and the specification. Rows SR-20 to SR-39 are that
reviewer's findings. The runs named in the last column are recorded in the
runs folder.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A 1.4 build that rebuilt the 1.3 base from history and checked the
       ECO against that same rebuild would pass a drifted base. With rtl/
       and tb/ moved to 1.4, the 1.3 top could no longer be signed off.
     - high
     - rtl/, tb/, tests/ and the flow stay as at 1.3. The change is a patch
       in eco/ applied to a copy, the ECO a script with its own sign-off
       configuration. A digest of each level's base is committed at 1.3,
       and the 1.4 build stops on any difference.
     - the 1.4 ``make signoff`` from a clean checkout with the digest
       compared before the ECO stage (seen to fail on a changed base, run
       base-checks-1), and the ECO configuration's whole run (release-1.4)
   * - DR-15
     - A spare flip-flop on a gated leaf loses its writes, and one on a
       ``clk_link`` leaf cannot hold a core-domain bit.
     - medium
     - Spare flip-flops have tied clocks. The ECO joins a used one to an
       ungated ``clk_core`` leaf with room, at the top a new leaf of a
       spare buffer on the ungated tree, since every top leaf has 8 loads.
     - the spare list with each clock path (``runs/spare-flops-1.3-*.csv``),
       the patched bench's CONTROL writes in mid-traffic (eco-bench-1) and
       the ECO configuration's gate simulation (release-1.4)
   * - DR-16
     - A used spare flip-flop's scan hops need hold in shift mode, and the
       mix had no delay cell.
     - medium
     - Every cluster holds two delay cells and two small buffers. A used
       flip-flop joins its chain after a flop of the same leaf or of a
       sibling leaf.
     - the ECO configuration's shift-mode hold at every corner, fresh and
       aged, and the scan shift check through every chain of the patched
       top (release-1.4)
   * - DR-17
     - A spare area of 2% of the partition's logic overruns its 52%
       utilization target.
     - medium
     - The partition's spare area is derived from its headroom: 11
       clusters, 3,812 um2, routed at 51.98%. Most spares go to the top.
     - floorplan figures of the 1.3 partition (release-1.3)
   * - DR-18
     - Routing the ties or the ECO nets on a routed layout lets the
       router move neighbours, clock trunks among them.
     - medium
     - Ties and ECO nets are routed with every other net held as special
       wiring and spliced in. Every trunk net is compared wire for wire
       with the previous release.
     - the trunk wire comparison, trunk report and flat clock balance at
       1.3 and 1.4 (release-1.3, release-1.4)
   * - SR-20
     - The top's cluster groups added up to 76 against the 68 placed.
     - medium
     - The specification's table was wrong: 4, not 8, clusters stand at
       each of the decoder and the drain engine. 48 + 4 + 4 + 4 + 8 = 68.
     - the spare stage's log (68 clusters, 1,564 cells) in release-1.3
   * - SR-21
     - 16 partition clusters put the routed partition at 52.08%, over its
       52% target.
     - medium
     - 11 clusters (3,812 um2), routed at 51.98%.
     - floorplan figures of the 1.3 partition (release-1.3)
   * - SR-22
     - A used spare flip-flop left with its scan enable tied low breaks
       its chain in shift mode.
     - high
     - The ECO joins its scan enable to a net with room in the
       ``scan_en`` tree of the neighbouring flops' polarity.
     - scan shift through every chain of the patched top (release-1.4)
   * - SR-23
     - The interface note did not say which bit masks which lane.
     - medium
     - Bit 4 + i masks lane i, named by instance, ``lane_id``, inputs and
       stream word.
     - patched bench, each lane masked alone (eco-bench-1)
   * - SR-24
     - No ordering was given for a mask write against updates in flight.
     - medium
     - New row in the interface note's ordering table. Each in-window
       sample counts once in ACCEPTED, DROPPED or UNARMED.
     - patched bench, mask set and cleared in mid-traffic (eco-bench-1)
   * - SR-25
     - The change needs four per-lane armed registers, which the 1.3
       specification did not name.
     - high
     - Named: ``lane_hist_armed[0]`` to ``[3]``, one beside each
       partition's east edge in the 1.3 netlist.
     - the ECO stage finds them by name (release-1.4)
   * - SR-26
     - Rebuilding whole cones from a new synthesis on 2-input spares could
       take hundreds of gates, and no spare budget was shown.
     - high
     - The patch is the smallest set of edits at the points where the
       cones differ, 42 spares, listed in the specification, and the stage
       stops when a kind runs out.
     - the ECO stage's edit list (release-1.4) and the ECO equivalence
       check
   * - SR-27
     - The ECO's verification listed equivalence and the base layers only.
     - medium
     - The specification lists every check of the top's own sign-off and
       every own check on the patched top.
     - release-1.4
   * - SR-28
     - A leaf near its transition limit, or with little hold, could take
       the new flop.
     - medium
     - The flops take a new leaf of a spare ``buf_8``. Its transition and
       the hold of every path through it are measured.
     - clock transition check and flat hold on the patched top
       (release-1.4)
   * - SR-29
     - Choosing the reset by the leaf's registers could put the mask on
       another reset than CONTROL's.
     - low
     - The reset comes from the reset tree of ``control_enable``.
     - patched bench, core reset with lanes 1 and 3 masked, CONTROL reads
       0x01 after it (eco-bench-1), and the ECO configuration's
       equivalence check, which compares resets; a link reset with the
       mask set is not run
   * - SR-30
     - The edge clusters stand in the band where the partitions' pin
       wires turn.
     - medium
     - Kept. Their ties routed with no marker, and so did the 1.4 edits.
     - router markers of the spare and ECO stages (release-1.3,
       release-1.4)
   * - SR-31
     - The metal-only method needs the 1.3 layout to repeat exactly.
     - medium
     - Every layout stage runs at a fixed thread count, the digest is
       compared before the ECO, and the released DEF and GDS are kept
       with the hand-off manifest. The 1.3 top up to its hold ECO was
       found equal to release 1.2's by content.
     - release-1.3 and release-1.4 from clean checkouts
   * - SR-32
     - The method's limits were not listed, and a partition or
       ``clk_link`` change was not described.
     - low
     - Limits listed in the specification.
     - none
   * - SR-33
     - Parts of the plan looked shaped by the lane mask.
     - low
     - The reason for the metal-only path and the general basis of each
       cluster group are stated.
     - none
   * - SR-34
     - The ID's low byte was called the metal revision while 1.2 and 1.3
       both read 0x01.
     - low
     - Defined as the metal revision of the 1.3 base.
     - patched bench, ID read (eco-bench-1)
   * - SR-35
     - After a core reset the mask clears while the histogram re-arms by
       itself.
     - low
     - Stated in the interface note, with what software does.
     - patched bench, core reset with the mask set and CONTROL read back
       after it (eco-bench-1)
   * - SR-36
     - "Every bin still fills" is false under a fixed phase.
     - low
     - Wording corrected.
     - none
   * - SR-37
     - The tied spare flip-flops are unclocked registers.
     - medium
     - Stated in the specification. They hold 0 with their reset held.
     - the sign-off timing and equivalence checks of both levels
       (release-1.3)
   * - SR-38
     - A 150 um repeater distance would use up the column's ``buf_8``.
     - low
     - 400 um. The four mask nets take 8 repeaters.
     - the ECO configuration's electrical check (release-1.4)
   * - SR-39
     - A reconnected spare could keep a floating input, or a tie an
       overload.
     - low
     - The ECO stage fails on a floating input and on any changed net over
       8 loads.
     - the ECO stage's connection check (release-1.4)

Release 2.0
-----------

The plan's section on release 2.0 (the 125 MHz grade on new base layers)
was reviewed by a reader who had the requirements and the plan, and its
findings DR-19 to DR-23 were fixed in the plan. The specification's and
interface note's 2.0 changes were then read by one fresh reviewer who had
only the requirements, the plan and the specification. Rows SR-40 to SR-56
are that reviewer's findings, with the specification's fixes made before
any layout run at 8.00 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - ``PHASE_OFFSET`` keeps its 460 MS/s reset values, so at 500 MS/s
       lanes 1 to 3 bin 4.5, 8.9 and 13.4 sub-bins late from reset, and the
       histogram arms by itself.
     - high
     - Reset values 0, 3,277, 6,554 and 9,830, ID 0x534B4C20, in RTL,
       model, regenerated vectors, bench and interface note.
     - bench at 8.00 ns: every lane's ``PHASE_OFFSET`` and the ID read back
       after power-up, the core reset and each link reset, the spacing
       sweep after power-up and the core reset, ``test=vectors`` with the
       model's reset vectors, the workload's 0 ppm; ``make bench-bad``
       with the 460 MS/s values, one lane's value, two lanes swapped and
       the ID's base revision at 0, all caught (run bench-2.0-1)
   * - DR-20
     - A configuration that leaves out the 8.00 ns fragment, or lists it
       after the specification's file, binds 8.70 ns, and an SDC at 8.70 ns
       passes.
     - medium
     - One include list per level, fragment first; design descriptions at
       8.00 ns.
     - run sdc-870-1 (an SDC at 8.70 ns fails the sdc check at both
       levels on period and target); ``scripts/check_grade.py`` in CI,
       seen to fail on three spoiled copies; run release-2.0, whose first
       whole runs failed the record check on release 1.4's figures
       (``period_ns: 8, recorded as 8.7``), whose figures were recorded at
       8.00 ns in 669f5ba, and whose release runs of both levels then
       passed the record check
   * - DR-21
     - The 2.0 lock makes a clean checkout of a 1.x release fail the lock
       check where its record shows a pass.
     - medium
     - A 1.x release is rebuilt from its commit against its own locked
       files, listed with checksums.
     - runs/locked-files-1.x.csv (scripts/locked_files.py) and the
       Locked files section of each 1.x release record; lock tried on
       da6b466 (fails on the two 2.0 fragments); the release list (Runs,
       Releases); run release-2.0, whose Locked files section lists the
       ten files of the 2.0 lock at 669f5ba (runs/locked-files-2.0.csv),
       with ``signoff lock`` finding 0 of 10 missing or changed
   * - DR-22
     - Decap placed before routing takes the free sites that spares and
       the top's hold ECO need, or moves after routing and breaks M1.b.
     - medium
     - Spares placed with the cells and fixed before the tree; decap after
       hold repair in at most half of each region's free sites.
     - run placed-2.0-1: spare lists (a free load of its own within 200 um
       for each of 22 and 128 flip-flops; 1.4's layouts fail), the decap
       share check (49.5% and 49.1% largest, fails at 70%); run
       closure-2.0-1: DRC of both levels with the decap in place passes
       (drc 3 of 3 at each level, M1.b and the extra rules included), and
       the top's hold ECO put 120 delay cells into free sites beside the
       decap, no decap cell moved and two other cells moved up to 3.84 um;
       run release-2.0 on a clean build: DRC with the decap passes at both
       levels in the whole runs and the partition's release run, and the
       top's hold ECO put 247 delay cells beside the decap, none removed,
       no decap cell moved and four other cells moved up to 1.44 um
       (``scripts/eco_room.py``, runs/eco-room-2.0.csv)
   * - DR-23
     - One-period bounds written as 8.70 ns would allow 8.3 ns paths at
       8.00 ns, and the documents' reset and port times are worked at
       8.70 ns.
     - low
     - Bounds taken from the clock's period in the SDC; times recomputed
       at 8.00 ns.
     - run sdc-870-1 (reset pins', ``lane_id``'s and the crossing bounds
       read 8.000 ns at 8.00 and 8.700 ns at 8.70); the reset edge bench
       four-state at 8.00 ns, three runs and seeds 1 to 40 of both tests
       (``make bench-edges``, run bench-2.0-1; the old bench fails)
   * - SR-40
     - Nothing fails if the judged ``clk_core`` period is 8.70 ns.
     - medium
     - Own check of the include order and the periods.
     - ``scripts/check_grade.py --self-test`` in CI; run sdc-870-1
   * - SR-41
     - The specification gives neither the +0.20 ns target nor the
       estimates at 8.00 ns, nor that the SRAM read needs the clock's
       advance.
     - medium
     - Timing table in the specification's Release 2.0 section; clock to
       DOUT against 7.74 ns in Histogram bank.
     - run placed-2.0-1 (path classes against +0.20 ns; SRAM advance
       1.003 to 1.086 ns, read +0.934 to +1.247 ns at global route)
   * - SR-42
     - The phase inputs' setup target and their hold delay cells pull
       against each other.
     - medium
     - Stated: the gain comes from the phase budget or the clock's arrival,
       not from the hold cells.
     - run placed-2.0-1 (top phase inputs +0.107 ns, partition +0.178 ns
       at global route, with the changes each calls for); run
       release-2.0, where a phase input is the top's worst setup path at
       +1.053 ns (``phase_bucket[3]`` into ``u_lane0``), the partition's
       worst path is +0.345 ns on ``cfg_rdata[4]``, flat setup is
       +0.863 ns, and the top's delay cells still deliver 0.319 ns against
       the 0.20 ns phase minimum
   * - SR-43
     - One free leaf load could serve both flip-flops of a cluster.
     - medium
     - A free load of its own for every spare flip-flop within 200 um,
       with the leaves timed against 0.4 ns.
     - spare lists of run placed-2.0-1 (leaf transitions at most
       0.197 ns on a placement estimate)
   * - SR-44
     - Bins, banks and addresses still gave the 460 MS/s spacing of 8.35
       sub-bins.
     - medium
     - 12.8 sub-bins, 819 or 820 units against a bank's 512.
     - model sweep of every ``phase_rf`` in the review; bench spacing
       sweep (run bench-2.0-1)
   * - SR-45
     - The partition has about 4,100 um2 to 52% for timing repair at
       8.00 ns.
     - medium
     - 52% without spares and below 52.5% with them, stated.
     - run placed-2.0-1 (52.2% with spares at global route); run
       release-2.0 after closure at 8.00 ns (routed 51.97% without the
       spares and 52.2% with them)
   * - SR-46
     - 12 core cycles are 96 ns, under the 100 ns minimum reset.
     - low
     - 12.5 cycles; a reset counted in core cycles lasts 13.
     - none (document fix)
   * - SR-47
     - The port closes within four link cycles in the worst case, not
       three.
     - low
     - Four cycles, 50 ns.
     - bench run ``test=core_reset`` (port closing around resets)
   * - SR-48
     - The one-period bounds are named differently in the documents.
     - low
     - Named once with their 8.00 ns values; the reset pins' 8.00 ns in
       the port table.
     - run sdc-870-1
   * - SR-49
     - Under the base and metal split the 1.x IDs read as base 0.
     - low
     - Stated that they predate the split.
     - none (document fix)
   * - SR-50
     - Release 2.0 keeps the mask's cycle ahead of ENABLE without saying
       so, and the re-mask window after a core reset is not given.
     - low
     - Kept at first so that every port behaved as at 1.4; window of 512
       cycles (4.1 us) stated. Later changed: the mask now takes effect in
       the same cycle as ENABLE (commit fa6cdf0, see CR-4).
     - run control-2.0-1 (the directed test of combined writes passes on
       the 2.0 RTL and fails on release 1.4's); the locked bench makes no
       combined write
   * - SR-51
     - A 2.0 part on a 460 MS/s digitizer bins lanes early after each
       reset.
     - low
     - 2.0 serves 500 MS/s only; the software sequence for 460 MS/s is
       given.
     - none (document fix)
   * - SR-52
     - Release 1.x statements read as current (no decap, the 1.1 size
       table, every leaf at 8, spares into routed layouts).
     - low
     - Marked as releases 1.1 and 1.3.
     - none (document fix)
   * - SR-53
     - Clock to DOUT aged is 7.66 ns, stated as 7.6 ns.
     - low
     - 7.3 to 7.7 ns.
     - run placed-2.0-1 (SRAM read slack with each SRAM's advance)
   * - SR-54
     - RING_BUCKETS of 1 or 2 tags samples outside the ring. This
       predates 2.0.
     - low
     - Stated as not supported in the interface note; no RTL change.
     - model sweep of N = 1 to 5 (fails at 1 and 2 only)
   * - SR-55
     - Figures loose at 125 MHz: a share-of-period budget loses half the
       0.70 ns, the power goal of 110.9 mW is given as 110 mW.
     - low
     - Stated in the specification; the partition's budgets in ns.
     - run lane-budgets-1
   * - SR-56
     - The requirements give no 2.0 targets; aging, IR drop and the decap
       region at 125 MHz are not derived.
     - low
     - The specification's Release 2.0 section is the amendment; aging is
       the grade's flat 6%; IR drop scaled; the decap region is 48 um
       square (floorplan note).
     - run placed-2.0-1 (decap regions); run release-2.0 (static IR drop
       0.097% in the partition against 1.2% and 0.145% at the top against
       0.8%; current density at most 20.0% of the kit's limits, top grid on
       Metal1, with the partition's grid at 15.5%)

The closure review of release 2.0 read the requirements, the plan (above
all its section Release 2.0: the 125 MHz grade on new base layers), the
constraints note and the closure commits on main from ed02528 to 1866b96,
with the constraints, sign-off configuration, flow files and scripts that
they change, the runs placed-2.0-1, lane-budgets-1 and control-2.0-1, and
the headers of a sign-off extraction of the partition in the build area.
It did not read the specification, the integration and verification notes,
the directed test of CONTROL, the tools' make include or the model, and no
report or log lies behind the figures that the commit messages give, since
none has a run record. Nothing was run for the review. Rows CR-1 to CR-10
are its findings, worked from those sources.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The partition's phase minimum of 0.20 ns rests on 0.343 ns taken on
       global routes, where the flat reference lies about a quarter of the
       levels' clock gap after the partitions' mean, because 5,224 of
       about 21,000 registers are the top's. At placed-2.0-1 the top's
       registers were 0.457 ns late at the slow corner (bound 0.20 ns), and
       the gap of the measured routes is not recorded. Closing the gap to
       the far side of the bound takes up to a quarter of the gap plus
       0.20 ns from the figure, about 0.16 ns at that gap, which is more
       than the 0.143 ns kept. The root buffer that the top's hold ECO
       replaces after routing moves the tree again. The partition's phase
       hold cells are gone and the top's hold ECO does not repair paths
       into the partitions, so such a miss first shows in the flat check
       at sign-off.
     - high
     - Measured again on the routed layouts of both levels after the
       top's hold ECO, on their sign-off extractions: 0.287 ns at the fast
       corner, aged, with the levels' trees 0.065 to 0.095 ns apart, so the
       0.20 ns minimum keeps 0.087 ns. ``make check-phase-minimum`` now runs
       in ``make checks`` and fails under 0.20 ns; flat hold over all paths
       is at least 0.050 ns at every corner.
     - run closure-2.0-1; release-2.0
   * - CR-2
     - The figure comes from the kindest hold case. With ``FRESH=1`` the
       capture clock is derated 1.05 late, while the hold checks carry the
       SDC's 1.11, which moves the partitions' mean later by 0.03 of the
       top's insertion to the partition's clock pin. The flat capture clock
       also carries the late share of that insertion (0.08 of it, aged),
       which the partition's own analysis, clocked from its pin, cannot
       see. With about 0.36 ns of insertion to the pin (lane-budgets-1)
       that is some 0.04 ns at the slow corner. ``port_figures.tcl`` reads
       the func SDC alone, so the minimum in shift (b0531f9) has no
       measurement, and the phase entry of ``signoff/skua_lane.toml`` now
       binds in shift with a 6.25 ns maximum where the general entry asks
       for 20 ns.
     - medium
     - The check takes the SDC's aged derates as well as fresh ones, at
       the fast and slow corners, in func and shift (the aged figure is the
       smaller, 0.287 against 0.293 ns). The phase word has its own shift
       entry, minimum 0.20 and maximum 20 ns (a231cc5).
     - run closure-2.0-1 (eight cases, the same in both modes)
   * - CR-3
     - The figure cannot be checked or repeated from the repository. No
       run record holds it, and the constraints note (Partition ports)
       still gives no phase minimum. The one combining step,
       ``scripts/budgets/combine.py``, adds the 8.70 ns maximum budgets
       and keeps the largest figure over bits and copies, which for a
       minimum is the kindest. ``port_figures.tcl`` prints a pass whatever
       it reads and writes a leaf without an early arrival as an empty
       field, which the combining step counts as untimed and lets pass.
       The partition's session with a 0 minimum needs an SDC other than
       the committed one, which now carries 0.20 ns.
     - medium
     - ``scripts/budgets/min_delays.py`` keeps the smallest figure and
       fails on an untimed or missing leaf and under the SDC's minimum
       (seen to fail with a 0.35 ns minimum, a truncated table and untimed
       leaves); the partition's session reads a copy of its SDC with every
       minimum at 0; the figures and method are in the constraints note
       (Minimum input delay of the phase word).
     - run closure-2.0-1
   * - CR-4
     - Commit fa6cdf0 changes when LANE_MASK takes effect, against the
       plan's rule for release 2.0 that every port behaves cycle for cycle
       as at release 1.4 apart from ``PHASE_OFFSET`` and ID, and against
       the fix of SR-50. A write that sets only a lane's mask bit now
       disarms the lane at the third ``clk_core`` edge after the write
       instead of the second (check c of control-2.0-1), so the lane sends
       one more cycle of updates and counts that cycle's samples as
       accepted or dropped instead of UNARMED. The locked bench makes no
       combined write and cannot tell the two timings apart.
     - medium
     - Kept: the release's work asks for the mask and ENABLE to take
       effect in the same cycle. The specification (Release 2.0, Function)
       and the interface note (Lane mask) now say that a write of the mask
       alone takes effect one cycle later than at release 1.4, and the
       locked bench, which makes no combined write, passes both ways. The
       plan's list of what is held is not ours to change, so the
       difference stands in the specification.
     - run control-2.0-1 (the directed test), bench and coverage of both levels at 100%
   * - CR-5
     - The top's global route now gives Metal2 and Metal4 all their tracks
       (9c67746), so the overflow check passes on the same gcell edges
       beside the partitions' east edges that it found one or two tracks
       over, with no track held back for pin access on Metal2 (the comment
       above the settings still says that Metal2 keeps room). The global
       route's estimates then assume routes that the detailed router may
       have to detour, and the statement that the router closed every run
       without a marker rests on release 1.x.
     - medium
     - The top's detailed route ends with 0 violations after the route
       and after the hold ECO, and DRC of the filled top passes; the
       partition's pins are spread five tracks apart, which removed the
       crowding beside its south-east corner that had driven the setting
       (a0b66a8).
     - run closure-2.0-1; release-2.0
   * - CR-6
     - The fitted wire capacitances (21ff927) come from the partition
       alone, where Metal5 runs beside the partition grid's straps and the
       SRAMs block Metal1 to Metal4, and ``set_layer_parasitics`` applies
       them at the top too. There Metal2 and Metal4 carry the column's
       north and south runs and are now estimated 30% and 32% below the
       platform's values (0.119 and 0.113 fF/um against 0.169 and 0.166),
       so the top's repair and its +0.20 ns target at the global route are
       judged on wires that may read short. Sign-off extracts afresh and
       nothing passes there on the fit, but a miss shows only after
       routing. The fit has no term for vias and Metal1 and records no
       residual. The scales of 1.12 and 0.88 on capacitance alone are right
       for setup and hold, because the sign-off extraction writes one
       nominal set with ``C_UNIT`` 1.12 PF at the slow corner and 0.88 PF
       at the fast one and leaves resistance unscaled.
     - medium
     - The top has a fit of its own to its routed extraction (8b21590):
       Metal2 0.222 and Metal4 0.177 fF/um, about twice the partition's.
       Single nets in the column still differ from it by up to a factor of
       two, so the hold ECO repairs slew and load once more on the
       sign-off extraction (57fbede). The fits' median ratio of extracted
       to fitted capacitance is 0.99 on the partition.
     - run closure-2.0-1 (the top's 74 transition misses gone; electrical passes at both levels)
   * - CR-7
     - The east strip moves the SRAM row 48 um west, but the floorplan note
       (SRAM row) still puts the row one halo from the east edge with about
       660 um of logic west of it, and the SRAM taps, advances and read and
       input hold slacks that it gives predate the move. The output
       registers are drawn to their pins after the chains are stitched, so
       their scan neighbours can lie some 250 um away. The faster
       ``buf_4`` outputs also shorten the paths into the top's boundary
       registers, where flat hold was -0.215 ns at placed-2.0-1. The east
       outputs reach +0.139 ns at the global route (``rd_count[15]``),
       under the +0.20 ns target.
     - low
     - The floorplan note (SRAM row, Pins) is updated; the SRAM taps and
       advances of the final partition are in the run record. Flat hold
       after the top's hold ECO is at least 0.050 ns over all paths.
     - run closure-2.0-1
   * - CR-8
     - The partition's setup repair aims at 0.30 ns, but the hold repair
       that follows it at the tree and at the global route is given no
       setup margin, so it can spend setup slack below 0.30 ns on the
       estimate.
     - low
     - Not changed: the sign-off figures after both repairs stand at
       +0.328 ns of setup and +0.088 ns of hold in the partition.
     - run closure-2.0-1
   * - CR-9
     - The spare fallback (2c48cf7) checks the new leaf for its fanout and
       distance alone. Its clock transition with up to 200 um more wire
       and its arrival against the logic that the spare will join are not
       checked, and ``ungated_leaves`` descends through inverters, so a
       leaf behind an odd number of them would qualify.
     - low
     - Not changed: both levels' trees are built of buffers alone (no
       inverter in the partition's buffer list, ``-no_inverters`` at the
       top), so no leaf lies behind an inverter. ``check-spare-flops`` on
       the final layouts times every leaf with its spare load against
       0.4 ns.
     - check-spare-flops in make signoff (worst leaf transition 0.226 and 0.282 ns in the first whole run at 8.00 ns); release-2.0
   * - CR-10
     - ``scripts/eco_room.py`` (1866b96) fails only when the ECO adds no
       cell. Cells that the legalizer moved after routing (25, up to
       32.8 um, at its first use) and removed cells are only printed, so a
       moved clock buffer or phase delay cell, which would shift the
       figures of CR-1, passes. Its first use has no run record.
     - low
     - The script fails on a removed cell and on a moved clock tree
       cell, phase delay cell or spare, the ECO's own move of the clock
       root allowed by name (57fbede; seen to fail on that move without the
       allowance).
     - run closure-2.0-1

Release 2.1
-----------

The plan of release 2.1, the mark of a masked lane's feedback words made
in the top's metal layers on the 2.0 base, was reviewed before the ECO
stage. Rows DR-24 to DR-28 are the review's findings, with the fix taken
for each and the test or run that covers it. Run release-2.1 is the clean
build of commit 945140c with its release runs (runs, release-2.1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - The reset edge bench (``tests/skua_edges_tb.sv``, locked at 2.0)
       compares every ``fb_word`` with a model that has no mark, while its
       drains mask lanes, so the ECO configuration's bench fails.
     - high
     - The patches of eco/ include the edge bench, which expects bit 31
       wherever saturation or a mask in force sets it.
     - the ECO configuration's coverage and mutant checks, which run its
       extra benches (the patched edge bench among them) on the RTL
       outside a release run; ``make eco-bench`` on the RTL and ``make
       eco-bench-netlist`` (``core_cuts`` on the final netlist), all
       passing in run release-2.1, where the whole run's coverage and
       mutant checks built the patched edge bench
   * - DR-25
     - The locked testbench fails on any CONTROL write that changes both
       ENABLE and LANE_MASK, and its arm model keeps release 1.4's skew of
       one cycle between them.
     - high
     - The patched bench replaces that guard and arm model with release
       2.0's rule, and keeps every other check.
     - run ``mask_mark`` (the combined writes) on the RTL in the ECO
       configuration's coverage and mutant checks and in ``make
       eco-bench``, and on the final netlist in ``make eco-bench-netlist``,
       with the sign-off equivalence and RTL checks tying the netlist to
       the patched RTL, all passing in run release-2.1 (5,943 registers
       proved at both checks)
   * - DR-26
     - A flip-flop copy of the mask, meant to cure a long net's
       transition, would not cure it and would move the mark an edge
       later.
     - medium
     - The mark is combinational from ``lane_mask``. Long nets go through
       spare buffers, and a spare flip-flop is used only for a measured
       setup miss.
     - the ECO configuration's electrical check (transition 0.8 ns) and
       setup on the ``fb_word*[31]`` paths, fresh and aged, in run
       release-2.1 (transition 0.537 ns at worst on the changed nets, aged
       setup +2.477 ns into the ``fb_word*[31]`` registers and +5.525 ns
       from ``lane_mask`` at the slow corner, no spare flip-flop used); the
       bench fault with the mark an edge late,
       which run ``mask_mark`` must catch
   * - DR-27
     - A mask write landing while ``fb_valid`` is low after a core reset
       has no stated outcome. In functional mode it cannot occur, as
       ``fb_valid`` rises about 104 ns after the reset and the earliest
       write reaches ``lane_mask`` at about 150 ns. With ``scan_mode`` high
       it can occur (test mode), because a core reset alone then leaves the
       link side of the command FIFO running.
     - low
     - The bench masks a lane before a core reset and makes the earliest
       write after it, with its first marked word. The specification
       states that the mask cannot change while ``fb_valid`` is low, and
       the interface note (Lane mask) gives the counts from the RTL, with
       ``fb_valid`` at the 13th ``clk_core`` edge after the release and
       ``lane_mask`` at the 20th at the earliest (over 157 ns). The figures
       measured in run ``mask_reset`` are given there as well.
     - run ``mask_reset`` of the patched bench on the RTL (``make
       eco-bench``, and the ECO configuration's coverage and mutant checks)
       and on the final netlist (``make eco-bench-netlist``), passing in
       run release-2.1
   * - DR-28
     - The free sites that the half-site decap leaves are no resource of
       a metal-only change, and a hold repair by the flow's hold step
       would add cells and fail the base comparison.
     - low
     - Release 2.1 places no cell. Repairs use the clusters' delay cells
       and buffers.
     - the frozen check (base layers, pins and outline) and the
       base-layer comparison of the filled GDS, in run release-2.1
       (frozen: 0 changes each; 16 base layers equal by geometry; no cell
       placed or moved by the ECO)

Review of the release 2.1 patches and ECO
-----------------------------------------

One reviewer who had not worked on the change read the patches of eco/,
the ECO script with its library, the spare list script, the ECO and bench
make rules, the ECO configuration and the own checks around them, against
the requirements, the plan's Release 2.1 section with its review, the
interface note and the specification. The reviewer ran the patched
``mask_mark``, the three edge bench runs, the model's tests, a fault with
the mark an edge early and a static timing session on the ECO layout, and
no layout or sign-off run. The reviewer found the RTL change, the cycle
rule (RTL, model, both benches, the CONTROL test and the interface note's
edge counts), the counts after a core reset, the gate edits and the
patches' strict application sound. Rows RV-1 to RV-11 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - The ID's spare inverter stood beside ``response_data[0]``, 164 um
       from the driver of ``_06536_``, whose transition rose from 0.344 to
       0.731 ns at the slow corner. The mark check measured only nets
       named ``eco_*``, which left out every tapped net.
     - medium
     - The inverter takes the spare beside the driver (30 um). The mark
       check measures every net that the edit stage lists (worst
       0.537 ns, on ``lane_mask[2]``).
     - commit 0c3c663, run eco-2.1-1 and ``check-mark-paths`` in run
       release-2.1 (0.537 ns at worst; the sign-off electrical check's
       worst stays 0.620 ns, a net of the 2.0 top)
   * - RV-2
     - The first whole run of the ECO configuration read a patched copy
       made before the edge bench's last patch.
     - medium
     - That run is not a release figure. ``make signoff`` makes the copy
       before the ECO stage and the sign-off runs. A stamp that ties the
       copy to the patches was not added.
     - run release-2.1, a clean build whose ``make signoff`` made the copy
       from all five patches
   * - RV-3
     - The sign-off command runs extra benches on the RTL alone and not in
       a release run, so the runs of the mark and the edge bench never ran
       on a netlist, while DR-24, DR-25 and DR-27 said they did.
     - medium
     - The rows are corrected. ``make eco-bench-netlist`` runs
       ``mask_mark``, ``mask_reset`` and ``core_cuts`` on the final
       netlist, in ``checks-eco``.
     - runs eco-2.1-1 and release-2.1 (all four runs pass)
   * - RV-4
     - The pending row of the top's mutants named ``skua_ldm`` alone, which
       does not cover the ECO configuration.
     - medium
     - The row covers ``skua_ldm*`` and names run eco-mutants-2.1-1 (25 of
       30, release 2.0's survivors).
     - run eco-mutants-2.1-1
   * - RV-5
     - The patched benches, their faults and the equivalence fault were
       in no target that ``make signoff`` or CI runs, and no fault moved
       the mark an edge early.
     - low
     - ``checks-eco`` runs ``eco-bench``, ``eco-bench-bad`` and
       ``eco-bench-netlist``; fault ``mark_early`` added. CI runs the
       patched model, the CONTROL test and the ECO configuration's bench.
       ``eco-equiv-bad`` stays outside both.
     - run eco-2.1-1 (``mark_early`` caught by ``mask_mark``)
   * - RV-6
     - The mark check's bad case passed on any failure, a missing
       extraction included.
     - low
     - Each session must fail for want of the mask's paths. It still
       reads the ECO run's extraction beside the 2.0 layout, since a 2.1
       build makes no extraction of the 2.0 top.
     - run eco-2.1-1
   * - RV-7
     - The ECO's final stage reported paths through release 1.4's net
       names.
     - low
     - It reads the nets that the edit stage listed.
     - commit 0c3c663
   * - RV-8
     - The edits name nets of the 2.0 netlist without checking them, so a
       rebuilt base with other names would be caught only by the
       equivalence check after routing.
     - low
     - Every named net is checked at its pin before the edits
       (``eco_expect``).
     - commit 0c3c663
   * - RV-9
     - No bench masks a lane across a link reset or cuts a CONTROL write
       in its crossing.
     - low
     - Open. A link reset leaves the mask by design (RTL), and no test
       shows it. Group r of the CONTROL test (release 3.0) cuts a CONTROL
       write with a link reset at the edge where the core registers carry
       it out, but the write is of ENABLE alone with ENABLE already set and
       no lane masked, so neither case of the row is tested.
     - none (open)
   * - RV-10
     - The testbench fails any CONTROL write more than 400 cycles after a
       reset, so a write at the end of the 512-cycle clear, where
       ``hist_armed`` and ``lane_mask`` change at one edge, is not tested.
     - low
     - Open. Run ``drain_in_clear`` (release 3.0) writes COMMAND in the
       clear, not CONTROL, and the testbench still stops on a CONTROL write
       made in the clear more than 400 cycles after the release.
     - none (open)
   * - RV-11
     - The verification note, the interface note's ID row, the
       specification's mask rule and one bound of the interface note were
       out of date or loose.
     - low
     - Corrected (the rule in functional mode, ID 0x534B4C21, at least
       seven ``clk_core`` edges, 56 ns).
     - commits b0127d3, d6d4258 and 632b54c

Release 3.0
-----------

Release 3.0 repairs three faults of release 2.1. Each is shown by a test
that fails on the RTL of release 2.1 as taken into ``rtl/`` (commit
8965141) and passes on the repaired RTL. Rows DR-29 to DR-31 give them
with the fix and the test or target that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-29
     - A drain or clear command written during the banks' clear after a
       core reset (the port opens about five ``clk_link`` cycles after the
       release, the clear ends some 512 cycles after it) starts at once.
       Each bank replaces its operations by its own clear, so no drained
       value comes back, drain busy stays set and later commands are
       ignored until the next core reset. A clear in that window is
       dropped the same way.
     - high
     - ``core_regs`` holds a COMMAND write that sets bit 0 or 1 until every
       lane's ``clear_done`` is set, then carries it out. Later packets
       wait behind it.
     - bench run ``test=drain_in_clear +seed=14`` (the top configuration's
       extra bench); ``make bench-bad`` fault ``command_no_wait``
   * - DR-30
     - A link reset clears the core sides of the crossings at once, at any
       point of the ``clk_core`` cycle, while registers on the core reset
       alone go on sampling the held command, the lane request and the
       acknowledge as the clear reaches each flop. A CONTROL write can load
       ENABLE from cleared data, a lane can take a half-cleared request,
       and a drain frame can be sent twice while the next is lost.
     - high
     - A link reset reaches the core sides only through the ``clk_core``
       synchronizer ``u_core_xfifo_sync``, so ``core_xfifo_rst_n`` falls
       just after an edge. The command FIFO's words are reset with the core
       reset request alone (``u_link_storage_sync``), and the drain engine
       takes the frame-taken edge one stage after its synchronizer.
     - ``make bench-control`` (group r of the CONTROL test, four-state, in
       CI); ``make bench-bad`` (``bench-control-fault``);
       ``check-xfifo-reset`` in ``make checks``, release figures in run
       release-3.0
   * - DR-31
     - ``PHASE_OFFSET`` resets to 0, 3,277, 6,554 and 9,830, the 2.000 ns
       lane spacing of a 500 MS/s digitizer, against the required
       460 MS/s. After every core reset lanes 1 to 3 bin 4.5, 8.9 and 13.4
       sub-bins early and are tagged a bucket low over part of the phase
       range until software writes the offsets.
     - high
     - Reset values 0, 3,562, 7,123 and 10,685 by ``lane_id`` (2.174 ns),
       and ID 0x534B4C30, in the RTL, the model, the reset vectors and the
       benches.
     - bench run ``test=spacing_460 +seed=15`` (the top configuration's
       extra bench) and the spacing sweeps of ``test=vectors`` and
       ``test=core_reset``; ``make bench-bad`` faults ``offsets_500``,
       ``offset_500_lane3``, ``offsets_swapped``, ``id_base_zero`` and
       ``old_id``
