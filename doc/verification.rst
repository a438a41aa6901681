Skua-LDM verification
=====================

The top-level testbench ``skua_tb`` drives ``skua_ldm`` at its ports and
checks it against its own reading of the Skua-LDM plan and the Skua-LDM
interface note. We wrote it from those two documents, without the RTL, in
two files:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/skua_ref_pkg.sv``
     - lane reference (registers, tables, combiner, phase binner, tagged
       word), the lane spacing at 460 MS/s and the three CRCs
   * - ``tb/skua_tb.sv``
     - clocks and resets, lane driver and stream checker, packet sender
       with its own decoder model, frame receiver, histogram scoreboard,
       sixteen runs

The bench uses no DPI, writes no file and does not reach inside the design.
It reads the reference model's vectors from ``tests/cases`` with
``$readmemh``. The SRAM macros run on the kit's own models and the clock
gates on the kit's ``sg13g2_slgcp_1``.

The benches in ``tb/`` and ``tests/`` were frozen for release 2.0 at commit
0ddf38f, and release 2.1 was checked on a patched copy of them (Release 2.1
below). Release 3.0 took those patches into ``tb/`` and ``tests/`` (commit
8965141) and added its own tests (Release 3.0 below), and release 4.0
changed the link reset checks of all three benches (Release 4.0 below).
The bench in ``tb/`` is therefore the one that the make targets, CI and the
sign-off command run, and the sections below describe it as it stands.

Stimulus and clocks
-------------------

``clk_core`` runs at the period given by ``+period_ns`` (8.00 ns, from the
design description), except in ``spacing_460``, which sets it to 8.70 ns.
``clk_link`` runs at 12.5 ns with a start phase and a
drift of up to 400 ppm, both drawn from ``+seed``, so the crossings see a
different alignment in every run. Each process draws from its own random
stream, and a run repeats exactly in Verilator and in the four-state
simulator.

Both reset pins start high and fall 0.5 ns after time zero, before the
first edge of either clock. A pin that is low from its declaration makes no
falling edge, and in four states the asynchronously reset registers would
then stay unknown until a clock edge reaches them. The main bench passed
that way only because its ``clk_link`` first rose at about 6.3 ns in every
run, before the first check of ``fb_valid`` at 8 ns, and the reset edge
bench failed.

Every core cycle the lane driver gives each lane a code pair and a phase
word. Codes are uniform over 12 bits, with extra weight on 0, 4,095, the
crossfade band below the ceiling and low-gain codes near an eighth of the
high-gain code. The phase word follows one of five modes:

* out of every window (no update offered)
* uniform: ``phase_rf`` uniform, buckets spread over the window, lanes at
  their reset offsets, so the four updates of a cycle meet four banks
* fixed phase and fixed codes
* the reference model's vectors, one group of four entries a cycle
* a sweep of ``phase_rf`` over consecutive values at one bucket, with a
  fixed code pair for each lane (Reset values below)

Checks in every run
-------------------

Stream:

* every ``fb_word<i>`` equals the bench's reference for the sample taken 10
  cycles earlier, all 32 bits, with bit 31 as the saturation or lane i's
  mask in force (Mark of a masked lane below), and bit 30 shows window
  membership whether or not the histogram is armed
* ``fb_valid`` is low while the core is in reset, rises 10 to 16 cycles
  after the release and never falls without a reset, and every word is 0
  while it is low
* after a lane write the bench skips the charge and saturated flag of that
  lane's samples from 12 cycles before the packet until the write is read
  back, and the whole word for a write of PHASE_OFFSET, WINDOW_START or
  RING_BUCKETS, during which no sample is in a window
* a wrong word usually comes back in every cycle, so each lane reports its
  first four mismatching words and counts the rest, and the run goes on to
  the checks after it. The run fails on either.

Mark of a masked lane:

* where a hold leaves the saturated flag unknown, only the mark is checked
* the mask is timed from the ports. A CONTROL write's command enters the
  command FIFO at the link edge after the one that took its last word.
  Counted in ``clk_core`` edges after that push, the core registers hold
  the command at the third, CONTROL takes it at the fourth and
  ``lane_mask`` at the fifth, and the word loaded at the sixth is the first
  under the new mask.
* ENABLE and the mask reach the armed registers at the same edge, so a
  write of both moves every lane that it changes in one cycle and leaves
  the other lanes alone. Every arming change must fall exactly three
  samples after the write's first word under the new mask, where the
  lane's counters place it.
* where a ``clk_core`` edge falls at the very time of the push, the
  pointer is sampled from before it, and the bench also accepts the mark
  one word earlier
* a CONTROL write made with a read outstanding stops the run, because a
  command that waits behind a read in the core registers arrives later
  than the count above
* a CONTROL write in the clear after a core reset only decides whether a
  lane arms when the clear ends, and the in-window samples of a lane that
  it holds back count in UNARMED. Such a write more than 400 cycles after
  the release stops the run.

Reset values:

* at bring-up, after the power-up reset, ID reads 0x534B4C40 and every
  lane's PHASE_OFFSET its reset value

Link ports:

* the bench models the link reset's synchronizer as two ``clk_link`` flops
  that sample ``rst_link_n``. The link domain therefore enters reset at the
  second rising ``clk_link`` edge after the fall, and at once with
  ``scan_mode`` high. Words and readout words taken at the edges before it
  are ordinary transfers. At that edge no word is taken, and the decoder
  model, REJECTS, the link registers, the receiver and the read tickets
  reset.
* ``link_cfg_ready`` and ``link_ro_valid`` are low from that edge on, and
  from three link cycles after a core reset on, until both domains are out
  of reset. ``link_cfg_ready`` then rises within 8 link cycles of the later
  release, and ``link_ro_valid`` stays low until it has.
* outside scan mode both ports change only at rising ``clk_link`` edges.
  After power-up they may be unknown until the second edge.
* a readout word offered and not taken stays offered, unchanged, until it
  is taken, the link domain enters reset or a core reset comes
* a link reset due at the very time of a rising ``clk_link`` edge could
  enter at the second or the third edge, so the bench moves it 0.05 ns
  later and every entry edge is known exactly

Packets and registers:

* the bench's decoder model follows every word that the port takes, so it
  knows which packets are carried out and what REJECTS must count
* every read gets exactly one response frame, in packet order, and each
  value the register model knows is compared as the response arrives
* reads that a reset may have lost are accepted as lost only for that reset

Frames:

* every frame starts with the sync half-word, passes its header check and
  its CRC-32, and has type 1 with length 12 or type 2 with length 1
* drain frames come in bin order from DRAIN_FIRST, with sequence numbers
  that start at 0 after a core reset and count every new frame
* a drain frame sent again after a link reset must carry the same content
  as when it was first taken, and is then discarded
* response frames count from 0 after a reset of either domain

Histogram:

* each bin keeps its offered updates in order, with the cycle of the
  sample. A drained count must lie between the updates taken 40 cycles
  before the drain command's last word and those taken before the frame's
  first word, and the drained sum must be the saturating sum of exactly
  that many first updates. Updates of one cycle to one bin may split in any
  order.
* a run ends by stopping the traffic and draining all 4,096 bins. Every
  offered update must then have come out of exactly one drain, and for each
  lane ACCEPTED + DROPPED equals the in-window samples offered and UNARMED
  equals those seen before arming.
* across a change of the armed state the bench holds the in-window samples
  and places the change by the counter that stops moving: UNARMED for
  arming, ACCEPTED + DROPPED for disarming. All lanes must put it in the
  same cycle, and after a core reset no update may be offered before 512
  cycles have passed.

A run prints ``BENCH PASS`` as its last line, or each mismatch and then
``BENCH FAIL`` and ``$error``. A watchdog ends a run that outlives its
simulated time, and every wait for the design has a bound.

Runs
----

The design description lists twelve runs, as many as the sign-off command
allows a bench. The last column names the rows of the Skua-LDM design
review that a run covers.

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
     - covers
   * - ``+test=workload``
     - 16,000 cycles of the uniform workload, then a full drain. Prints
       ``FIGURE samples_per_cycle``, ``FIGURE drop_ppm`` (dropped over
       offered, from arming), ``FIGURE latency_cycles`` (a sample found at
       the ports, must be 10), ``FIGURE cycles`` and the start and end of
       the workload for the power window.
     - DR-3, the activity for power
   * - ``+test=vectors``
     - every lane and top register and every table entry at its reset value,
       unused addresses and targets 5 and 6 reading 0, the lane spacing
       sweep after power-up, the reset vectors, the calibration writes read
       back, the calibrated vectors. Each word
       is compared with the vector file and with the bench's reference. A
       missing or malformed file fails the run. Then every table entry of
       every lane is written with its own random word, unused bits included,
       each is read back, and 3,000 cycles of the workload run on them.
     - the lane path against the reference model, SR-3, DR-31
   * - ``+test=drain_stall +seed=2``
     - drains under the workload while ``link_ro_ready`` is low at random
       and for stretches of up to 1,550 link cycles. A drain and a clear
       command during the drain are ignored and set STATUS bit 5.
     - DR-2
   * - ``+test=read_drain +seed=3``
     - a full drain under the workload with close to a thousand register reads
       sent during it. STATUS shows the drain, DRAIN_LAST never runs ahead
       of the frames received, and every response lies between frames.
     - SR-1
   * - ``+test=core_reset +seed=4``
     - a non-reset configuration, with the lanes' PHASE_OFFSET values
       swapped in pairs (lane 0 with 3, 1 with 2), then a core reset alone
       in mid-traffic and mid-drain, with a read held on the closed port and
       carried out in the first cycle it reopens. ACCEPTED and DROPPED of
       every lane read 0 before the clear ends. After it every register is
       at reset, ID and every PHASE_OFFSET included, LINK_STATUS bit 0
       reports a cut frame, the lanes' words match the reset reference, no
       update is offered before the 512-cycle clear and no update is
       dropped. The lane spacing sweep follows. CONTROL bit 0 then disarms
       and arms again under traffic.
     - DR-1, DR-3, DR-4, SR-4, DR-31
   * - ``+test=link_reset +seed=5``
     - lanes 0 and 2 swap their reset offsets, then three link resets,
       each during a drain under the workload. The first comes in the middle
       of a frame, and the receiver holds back every word from there on, so
       the word offered must stand until the link domain enters reset. The
       second falls just before the edge that takes a frame's CRC word, so
       that frame is sent again and discarded by its number. The third is
       followed by a second reset while the held frames are sent again.
       STATUS bit 4 and DRAIN_LAST report the cut, the drain resumes from
       DRAIN_LAST, and every bin comes out exactly once.
       After each link reset ID and every lane's PHASE_OFFSET read as
       before it.
     - DR-6, SR-2
   * - ``+test=packets +seed=6``
     - A reset of the core, the link or both comes before each word of a
       write and of a read, and the host sends the rest of the packet after
       it. A link reset falls a link cycle ahead of the word, so that the
       edge that would take it is the one at which the link domain enters
       reset. Then come truncated packets, single-bit errors in each word,
       600 random words, writes to read-only, unused and reserved addresses,
       masks of short registers, target 4, and a write and a read of one
       register back to back. Last, with ``link_ro_ready`` held low, six reads
       fill the response path and three pairs of a lane write and a read of
       another register of that lane queue behind them, so each pair is
       carried out in consecutive core cycles. No register may change unless the decoder
       model carried the packet out, REJECTS must match, and the next good
       packet must work.
     - DR-5
   * - ``+test=fixed_phase +seed=7``
     - a full drain while the phase never moves. Each lane must drop
       exactly 506 updates, the drain must end within 9 cycles an operation
       plus the link time of every frame, and accepted + dropped = offered.
     - DR-7
   * - ``+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8``
     - Both resets start from a random state and last 100 ns, after which
       ID and every PHASE_OFFSET read their reset values. Then both
       come together for 100 ns in mid-traffic, released together and in
       either order. A reset of either or both domains falls at 16 points
       through a write's and a read's crossing and at 12 points through a
       drain frame's. Last, both are released once with ``scan_mode`` high.
     - reset release, crossing flushes
   * - ``+test=saturation +seed=9``
     - GAIN_HG at its maximum under a fixed phase, so every charge saturates.
       After 4,200 cycles the drained sums are 0xFFFFFFFF with counts below
       the limit, after 65,600 more both sum and count saturate.
     - saturating sums and counts
   * - ``+test=full_queue +seed=10``
     - lanes set so that all four meet one bank, then two lanes, then one
       bin. The bench replays the offers through the allocator and a queue
       of 8, and one rotation of lane priority counted from the core reset
       must give every lane's ACCEPTED and DROPPED in all four phases.
       Drained counts equal ACCEPTED.
     - rotating priority, full queues
   * - ``+test=ring +seed=11``
     - RING_BUCKETS = 800 with the window over the turn, the ring-wrap
       example of the plan, a window start past the ring, RING_BUCKETS of
       0, 1,500 and 2,047 acting as 1,024, and a clear command
     - SR-3

The top's configuration (``signoff/skua_ldm.common.toml``) lists four more
runs of ``skua_tb`` as an extra bench, beside the reset edge bench:

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
     - covers
   * - ``+test=mask_mark +seed=12``
     - Every sample lies in every lane's window, so the counters place each
       arming change at its sample. In each lane the mask is set and
       cleared alone, written with ENABLE in all four ways, written while
       ENABLE is clear and moved to the next lane in one write. All four
       lanes are then masked with ENABLE set and clear. The run fails if a
       lane shows no unsaturated marked word or fewer than eight changes of
       its mark at their edge, or if no arming change is checked against
       its write.
     - DR-25
   * - ``+test=mask_reset +seed=13``
     - Each lane in turn is masked before a core reset alone of at least
       100 ns, released between two core edges, and the earliest CONTROL
       write after the reset masks it again. Every output must be 0 while
       ``fb_valid`` is low and the words unmarked until the write takes
       effect. ``fb_valid`` must rise at the 13th ``clk_core`` edge after
       ``rst_core_n`` rises, the command must be pushed six ``clk_link``
       edges after ``link_cfg_ready`` rises and the first marked word must
       follow the rise of ``fb_valid``. ID is read after every reset.
     - DR-27
   * - ``+test=drain_in_clear +seed=14``
     - drain and clear commands in the banks' clear after a core reset
       (Release 3.0 below)
     - DR-29
   * - ``+test=spacing_460 +seed=15``
     - each lane's bin and bucket tag from its own sampling time at
       460 MS/s after a core reset (Release 3.0 below)
     - DR-31

The sign-off command's bench check and a release run take only the twelve
runs of the design description. Its coverage and mutant checks run the
extra benches as well, on the RTL alone.

Reset values
------------

PHASE_OFFSET resets to 0, 3,562, 7,123 and 10,685 in lanes 0 to 3, the
2.174 ns lane spacing at 460 MS/s in 1/4,096 of a 2.5 ns bucket, and ID to
0x534B4C40 (base revision 4 in bits 7:4, metal revision 0 in bits 3:0).
ENABLE resets to 1, so the lanes bin with these offsets as soon as the
clear has ended, before software has written anything. Release 2.0 had
reset the offsets to 0, 3,277, 6,554 and 9,830, the 2.000 ns spacing of a
500 MS/s digitizer, and release 3.0 returned them to the required 460 MS/s
(Release 3.0 below).

The bench reads ID and every lane's PHASE_OFFSET after each kind of reset
and compares them with its register model:

.. list-table::
   :header-rows: 1

   * - reset
     - run
     - lanes before the reset
     - PHASE_OFFSET expected
   * - power-up
     - every run but ``resets``, at bring-up
     - none
     - reset values
   * - power-up from a random state
     - ``resets``
     - none
     - reset values
   * - core reset alone, in a drain
     - ``core_reset``
     - offsets swapped in pairs
     - reset values
   * - each of four link resets alone, in drains
     - ``link_reset``
     - lanes 0 and 2 swapped
     - the values before the reset, since the lanes keep their state

The ``packets`` and ``resets`` runs read ID after their other resets too,
as before.

A read-back shows the register and not where a lane's updates land. The
``vectors`` run after power-up and the ``core_reset`` run after its core
reset therefore also measure the offset that each lane bins with, with no
PHASE_OFFSET write since the reset:

* bins 3,712 to 4,095 are drained first if the scoreboard holds updates
  there
* each lane gets its own code pair (high-gain codes 400, 1,100, 1,800 and
  2,500), so the charge in a bin tells which lane filled it
* ``phase_bucket`` stays at 58 while ``phase_rf`` takes 128 consecutive
  values from a random start ``s``, two whole sub-bins
* after a drain from bin 3,712, the positions of a lane's updates counted
  from that bin add up to 2 (s + offset) + 64, so the offset comes out
  exact to the unit
* each lane must return its 128 updates, and its offset must be the lane
  number times (1,000 / 460) ns / 2.5 ns times 4,096, rounded. The bench
  works this out from the sample rate, not from its register model, and
  reports the difference in sub-bins.

The sweep's drain is at first only recorded. Its bins are compared with the
scoreboard after the offsets have been judged, so that a lane that bins
early or late is reported as such before the bins it missed are. With the
500 MS/s values of release 2.0 in the RTL (fault ``offsets_500`` of Release
3.0 below), the ``vectors`` run reports:

.. code-block:: text

   MISMATCH lane 1 bins 4.5 sub-bins early after power-up: offset 3277.0 units, 3562 for 2.174 ns at 460 MS/s
   MISMATCH lane 2 bins 8.9 sub-bins early after power-up: offset 6554.0 units, 7123 for 4.348 ns at 460 MS/s
   MISMATCH lane 3 bins 13.4 sub-bins early after power-up: offset 9830.0 units, 10685 for 6.522 ns at 460 MS/s

The reset vectors in ``tests/cases``, which ``model/gen_vectors.py`` writes
for the reset configuration, also run with no PHASE_OFFSET write after
power-up. They compare the tagged word, whose bucket shows a wrong offset
only where it moves a lane's carry into the next bucket, so they find such
a fault in some words but cannot tell by how much a lane is off.

Readings of the specification
-----------------------------

Where the plan and the interface note leave a choice, the bench takes the
same one as the reference model note:

* bit 30 is window membership, armed or not
* a window offset still negative after adding the ring length is outside
  the window
* an in-window sample of charge 0 is offered and counts
* the rotation counts every cycle from the first cycle after the core reset
  release, and the bench finds that cycle's phase from the counts

The bench also takes these readings of its own:

* a write's command that waits in the crossing when a link reset comes may
  land or be lost, but only whole
* LINK_STATUS bit 0 must be set when a core reset cuts a drain frame of
  which the receiver holds words. With a drain running and no word of a
  frame taken, either value is accepted.
* outside ``drain_in_clear`` a drain is started only once the histogram is
  armed after a core reset, and STATUS bit 2 is checked during the clear
  that follows the reset only after a clear command made there

Running
-------

The sign-off command's bench check builds the bench once in Verilator and
runs every entry of the design description's plusargs. The make targets run
them in the four-state simulator (the command lines are in ``tools/``):

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
   * - ``make bench``
     - the twelve runs of ``skua_tb``, as the design description lists
       them
   * - ``make bench-edges``
     - the three runs of the reset edge bench, as
       ``signoff/skua_ldm.common.toml`` lists them
   * - ``make bench-bad``
     - each fault of the table under Faults of release 4.0 in a copy of
       ``rtl/``, with the run named for it, which must fail with a mismatch.
       The run is looked up in the design description and then in the extra
       bench of ``skua_tb``. Last comes ``bench-control-fault``.
   * - ``make bench-control``
     - the directed test of CONTROL on ``rtl/``, which CI runs
   * - ``make bench-control-fault``
     - the same test on two copies of ``rtl/``, each with one fault of the
       link reset repair (Faults of release 4.0), each of which must fail
       with a mismatch of the check named for it
   * - ``make bench-control-3.0``
     - the same test on ``rtl/`` of commit 2ed3bf6 (release 3.0), which
       passes only if the DRAIN_FIRST check of group l, the ``clk_link``
       edge check and the FIFO word check all fail there. The ID mismatch
       is not counted.
   * - ``make bench-control-old``
     - the same test on ``rtl/`` of commit ed02528, which passes only if
       check a fails there for all four lanes

Neither CI nor ``make signoff`` runs ``make bench-bad``. No target runs the
extra bench of ``skua_tb`` on ``rtl/`` as it stands. Its runs take part in
the sign-off command's coverage and mutant checks, which CI runs in
Verilator, and ``make bench-bad`` runs ``drain_in_clear`` and
``spacing_460`` in the four-state simulator on faulty copies only.

``make bench-control-old`` was the check of release 2.0 and fails at
release 3.0. The test now compares every ``fb_word`` with the mark, so on
the RTL of ed02528, which has no mark, the masked lanes' words fill the
test's 400 printed mismatches before lane 2 reaches check a, and the target
reports no mismatch of check a for lane 2 (seen on commit 9c18091).

The data files in ``tests/cases`` must be listed as the bench's data.

Synthesis keeps the RTL's register names, arrays included, so the sign-off
command's RTL check pairs every register of both levels with the RTL
without exemption.

Results of release 2.0
----------------------

On the RTL of release 2.0 every run passes, in Verilator and in the
four-state simulator, at both levels (run bench-2.0-1, bench of commit
517c364). Times are the Verilator wall-clock seconds of each run in the
top's bench check, with four jobs at a time on the shared 15-core machine,
which other work loaded as well. The total is the check's own figure of
simulation time. The partition's check ran the same twelve runs in 18.4 s.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - seconds
   * - ``workload``
     - 240 us
     - 0.9
   * - ``vectors``
     - 293 us
     - 1.3
   * - ``drain_stall``
     - 432 us
     - 1.7
   * - ``read_drain``
     - 315 us
     - 1.0
   * - ``core_reset``
     - 239 us
     - 0.7
   * - ``link_reset``
     - 276 us
     - 1.1
   * - ``packets``
     - 234 us
     - 0.7
   * - ``fixed_phase``
     - 325 us
     - 1.4
   * - ``resets``
     - 328 us
     - 1.2
   * - ``saturation``
     - 691 us
     - 3.5
   * - ``full_queue``
     - 413 us
     - 1.5
   * - ``ring``
     - 220 us
     - 0.8
   * - all twelve
     - 4.0 ms
     - 16.0

The workload run gives ``samples_per_cycle`` 4.0000, ``drop_ppm`` 0.0 and
``latency_cycles`` 10. The fixed-phase drain took 206 us against its bound
of 402 us. Both spacing sweeps find the offsets 0, 3,277, 6,554 and 9,830.
In the four-state simulator the twelve runs also passed with each of the
seeds 12 to 23 as well as their own, 156 runs in all.

Each class of check was shown to fail once, on a copy of the RTL with one
fault put in:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first mismatch
   * - crossfade weight limited to 255
     - ``workload``, ``vectors``
     - ``fb_word0`` charge
   * - lane priority never rotates
     - ``full_queue``
     - no rotation gives the lanes' counts
   * - count wraps instead of saturating
     - ``saturation``
     - bin count 63 where 65,599 were offered
   * - header check seeded with 1
     - ``workload``
     - frame header fails its check
   * - REJECTS never counts
     - ``packets``
     - REJECTS reads 0
   * - drain does not clear the bin
     - ``drain_stall``
     - drained sum does not match its updates
   * - port reopens while the core input is low
     - ``core_reset``, ``resets``
     - ``link_cfg_ready`` high in reset
   * - lane 3's LOG_HG entry 19 never loads
     - ``vectors``
     - read of header 9913 returns the entry's reset value
   * - ACCEPTED never reset
     - ``core_reset``
     - ACCEPTED reads 3,406 before the clear ends
   * - a lane write also returns read data
     - ``packets``
     - read of header 8801 returns the CEILING value, PED_HG expected

``make bench-bad`` keeps a set of such faults as a check of the committed
bench. At release 2.0 it held ten, and in run bench-2.0-1 it caught all
ten:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - run
     - first mismatch
   * - ``mask_ignored``
     - LANE_MASK not applied at the armed register
     - ``core_reset``
     - bin 2 drained count 1 outside 0..0
   * - ``mask_reversed``
     - mask bits applied to the lanes in reverse order
     - ``full_queue``
     - no rotation gives the counts of the phase with lanes 2 and 3 masked
   * - ``mask_lane2_lost``
     - lane 2's mask bit lost at the armed register
     - ``core_reset``
     - lane 2's counters put the disarming at 78 of 67 samples
   * - ``mask_not_reset``
     - LANE_MASK without its reset
     - ``core_reset``
     - CONTROL returned 0xA1 after the core reset, 0x01 expected
   * - ``no_read_back``
     - LANE_MASK not read back
     - ``packets``
     - CONTROL returned 0x01, 0xF1 expected
   * - ``old_id``
     - ID of release 1.4, 0x534B4C02
     - ``workload``
     - ID returned 0x534B4C02
   * - ``offsets_460``
     - PHASE_OFFSET reset values of 460 MS/s in all lanes
     - ``vectors``
     - ``fb_word3`` tagged with bucket 515 where 514 was due, in the first
       words after the power-up reset. The spacing sweep then finds lanes 1
       to 3 binning 4.5, 8.9 and 13.4 sub-bins late.
   * - ``offset_460_lane3``
     - the same in lane 3 alone
     - ``workload``
     - ``fb_word3`` tagged with bucket 515 where 514 was due
   * - ``offsets_swapped``
     - lanes 1 and 2 with each other's reset value
     - ``core_reset``
     - ``fb_word1`` tagged with bucket 514 where 513 was due
   * - ``id_base_zero``
     - ID's base revision left at 0, 0x534B4C00
     - ``resets``
     - ID returned 0x534B4C00 after the power-up from a random state

Mutants and coverage
--------------------

In the configuration of release 2.0, the sign-off command's mutant and
coverage checks run the twelve runs at both levels, and at the top the runs
of the reset edge bench below. The partition is checked where it stands in
the top, as ``u_lane0``. Figures of release 2.0 on the RTL of commit fa6cdf0, from runs mutants-2.0-2
(mutants) and control-2.0-1 (coverage):

.. list-table::
   :header-rows: 1

   * - check
     - top
     - partition
   * - mutants caught, at least 26 of 30
     - 25 of 30, 2 more proved equivalent
     - 29 of 30, 3 more proved equivalent and 1 set aside
   * - control mutants caught, at least 14 of 20
     - 19 of 20
     - 20 of 20, 1 more proved equivalent
   * - lines covered, at least 90%
     - 100% of 936
     - 100% of 422
   * - branches covered, at least 90%
     - 100% of 354
     - 100% of 130

No coverage exclusion is needed. The survivors and the reasons why no
legal input shows them are given under Survivors of the gated top below.
The top's figure over all modules is the same run alone and beside other
checks, as CI runs it. On the earlier 2.0 RTL (commit f2a61ac) the check
run beside another check proved survivor 16 equivalent (or set it aside)
in 31 to 35 s of its prover's 42 s CPU limit and caught 26 of 30 (run
mutants-2.0-1). On the RTL of fa6cdf0 that proof missed the limit in both
such runs. The row of ``signoff/pending`` stays while it does.

The record verif-mutants-1 in the runs folder gives the survivors that the
bench answered and the tests that were added for them.

In the configuration of release 3.0 the top's checks run the twelve runs,
the three of the reset edge bench and the four of the extra bench of
``skua_tb``. In run release-3.0 the top's bench passed 16 of 16 items and
its coverage was 100% of lines and branches by the design's own bench; the
mutants are the 'tool:' row above (25 of 30, 19 of 20 in control logic).

The configuration of release 4.0 runs the same benches. In run bench-4.0-1
the top's twelve runs, the three runs of the reset edge bench and the four
extra runs passed, and they covered 943 of 943 lines and 354 of 354
branches. The mutant check caught 25 of 30 over all modules and 19 of 20
in control logic. The survivors, 0, 6, 8, 16 and 31 of the draw as at
release 3.0, are the five mutations of the table under Survivors of the
gated top, where release 2.0's draw numbers them 0, 7, 9, 16 and 31.

Reset edge bench
----------------

A second testbench of the top, ``skua_edges_tb`` in
``tests/skua_edges_tb.sv``, covers the cycles around resets. It is listed as
an extra bench in ``signoff/skua_ldm.common.toml``, so the top's coverage
and mutant checks run its three runs after the twelve of ``skua_tb``. The
bench check and a release run only the twelve. We wrote it from the plan
and the interface note, and it takes the lane reference and the CRCs from
``tb/skua_ref_pkg.sv``. It holds no hierarchical reference into the design,
so it builds on a netlist as well as on the RTL.

The ADC codes and the phase word change in every core cycle, through every
reset, and every port is checked in every cycle:

* while ``fb_valid`` is high each ``fb_word<i>`` equals the reference of
  the sample taken 10 cycles earlier, with bit 31 as the saturation or
  lane i's mask in force, and while it is low each word is 0. Each CONTROL
  write is timed from the ports, as in ``skua_tb``: counted in ``clk_core``
  edges after its command's push, CONTROL takes it at the fourth and
  ``lane_mask`` at the fifth, and the word loaded at the sixth is the first
  under the new mask. Where a ``clk_core`` edge falls at the very time of
  the push, either mask is accepted in the word loaded one edge earlier.
  The core reset clears the mask with the stream.
* ID must read 0x534B4C40
* ``fb_valid`` falls only with a core reset, after the link port has closed
  and at most five link cycles after ``rst_core_n`` falls. It rises at
  exactly the 13th core edge after ``rst_core_n`` rises: two for the
  synchronizer, one that takes the first sample and ten of latency. The
  bench releases the pin at least 0.5 ns away from a core edge, so that the
  count is exact.
* ``link_cfg_ready`` and ``link_ro_valid`` are low from the rising
  ``clk_link`` edge at which the link domain enters reset, which the bench
  models as ``skua_tb`` does, and from the third link edge after
  ``rst_core_n`` falls. The port reopens within eight link edges of the
  later release. Both ports change only at rising ``clk_link`` edges and
  are not judged before the second edge after power-up, and the bench's
  link resets fall away from rising edges.
* a readout word offered and not taken stays unchanged until it is taken,
  the link domain enters reset or a core reset ends the offer. The framer
  and link register models reset at the entry edge.
* every frame passes its header check and CRC-32. A new drain frame
  carries the next sequence number and the next eight bins, and a frame
  sent again after a link reset equals its first copy.

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
   * - ``+test=core_cuts +seed=1``, ``+test=core_cuts +seed=3``
     - a core reset of 100 to 250 ns at each of 16 points of a drain frame
       on the link: the header offered and held back, 1 to 14 words taken,
       the whole frame taken. Each cut is in a new drain under traffic.
       After each release the window sees a burst of 1 to 40 samples well
       before the 512-cycle clear ends. Every lane's ACCEPTED and DROPPED
       must then read 0 and UNARMED the burst, STATUS 0x8 (bits 0 and 2 not
       compared) and 0 after bit 3 is written, CONTROL, DRAIN_FIRST and
       DRAIN_LAST their reset values. LINK_STATUS bit 0 must be set exactly
       when 1 to 14 words of the frame had been taken, and LINK_LAST keeps
       its value. The run reports the marked words compared in each lane
       and fails if a lane has none. A drain of six frames ends the run.
   * - ``+test=link_cuts +seed=2``
     - bins 3,072 to 4,095 are filled by 1,200 to 1,600 cycles of the
       uniform workload, after which ACCEPTED must equal each lane's offered
       updates and DROPPED must be 0. A link reset of 100 to 250 ns then
       falls at each of the same 16 points, each in a drain resumed from
       DRAIN_LAST. At most two frames may follow a reset, STATUS bit 4 must
       be set once the drain ends, DRAIN_LAST and LINK_LAST must name the
       last frame received whole, and every filled bin must leave its bank
       exactly once with its exact sum and count.

On the RTL of commit ffabe80 the three runs pass. Both tests also passed
with seeds 1 to 40, starting in turn from zeros, all ones and a random
state. In the mutant check they took 0.6 s (139 us), 0.4 s (90 us) and
0.6 s (138 us) with no mutant on, against 15.3 s for the twelve runs of
``skua_tb``. Run alone against that check's mutated top, the bench fails on
18 of the 30 mutants drawn over all modules and on 18 of the 20 control
mutants, and passes with no mutant on.

Until release 2.0 the bench drove both reset pins low from their
declaration, which makes no falling edge. In four states the registers with
an asynchronous reset stayed unknown until a clock edge reached them, and
every run failed at the first core cycle (``fb_valid is unknown`` at 8 ns)
while the sign-off command's two-state runs passed. The pins now start high
and fall 0.5 ns after time zero, before either clock's first edge. ``make
bench-edges`` runs the three runs in the four-state simulator, from the
extra bench's entry in ``signoff/skua_ldm.common.toml``, with no random
start. On the 2.0 RTL all three pass there, and both tests pass with seeds
1 to 40 as well. The bench before the change still fails all three under
the same target (run bench-2.0-1). The sign-off command's coverage and
mutant checks run them in Verilator, where they pass in 0.5 s (134 us),
0.4 s (88 us) and 0.6 s (134 us).

Survivors of the gated top
~~~~~~~~~~~~~~~~~~~~~~~~~~

With both benches, the draw on the gated top is the same as with
``skua_tb`` alone, and so are the survivors. On the RTL of release 2.0 the
draw and every verdict are those of the gated top of release 1.2, mutant
for mutant (run mutants-2.0-1). On the RTL of commit fa6cdf0 the
survivors and counts are the same (run mutants-2.0-2), also when the
check ran alone once more on sign-off 1.6d before the release (run
mutants-retry-2) and in the whole runs of release 2.0. No mutant of the
draw lies in the lane mask, its new output register or the changed reset
values, which the faults of ``make bench-bad`` and the directed test of
CONTROL stand in for.

.. list-table::
   :header-rows: 1

   * - check
     - caught
     - bar
   * - mutants over all modules
     - 25 of 30 (2 more proved equivalent), run alone and beside other
       checks
     - 26
   * - control mutants
     - 19 of 20
     - 14

The check over all modules stays one mutant short. No survivor shows at a
port under any input that the interface note allows, so the bench of
release 2.0, which could gain tests, still has none that answers them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 0
     - the framer never discards a drain word found at a frame boundary
       without a frame header
     - Every copy of a frame into the drain crossing starts with its header,
       and the framer returns to word 0 before a frame ends only when the
       port closes. A link reset resets both sides of the crossing with the
       port, and a core reset one link edge after the port has closed, and
       the port reopens only after both sides have left reset. A
       non-header word therefore never heads the crossing at a frame
       boundary. It does after a core reset pulse short enough to close the
       port without resetting the core, which the 100 ns minimum excludes,
       or after a reset of one domain alone with ``scan_mode`` high.
   * - 7
     - lane 1's ``bin_delay`` is never reset
     - The allocator reads ``upd_bin`` only with ``upd_valid``, which
       follows ``sample_valid``. The first valid update comes ten core edges
       after the release, when all five stages hold samples taken after it.
   * - 9
     - lane 1's ``offered_2`` is never reset
     - It copies ``offered_1``, which is reset, so the first core edge in
       reset loads 0. The synchronizer keeps the core in reset for at least
       two edges, and the lane counters are in reset until then.
   * - 16
     - the response crossing's synchronized write pointer is never reset
     - It copies its first stage, which is reset, so the first link edge in
       reset loads 0. Until then the framer cannot take a response: a link
       reset holds it in reset, and a core reset closes the port one link
       edge before it resets the crossing and reopens it only after the
       crossing has left reset.
   * - 31
     - lane 2's ``rd_sum`` is never reset
     - The top loads it only in a cycle in which the lane's ``rd_valid`` is
       set. Both come from the same edge register, and after a reset
       ``rd_valid`` can be set only by an edge that has also reloaded
       ``rd_sum`` from its bank.
   * - 108 (control)
     - the decoder's ``header`` also loads while the port is closed
     - ``header`` is read only with a good packet, and after the port
       reopens the decoder searches for a sync word and loads a new header
       before any packet can be good.

Survivor 31 is also proved. With each bank's half of ``rd_sum`` seen only
in the cycles with that bank's ``rd_valid``, as the top's drained-word
register loads it, the mutated partition equals the unmutated one at every
port in every cycle after a two-cycle reset, with no bound on depth (``make
prove-survivors``, run prove-survivors-1, and again on the RTL of release
2.0 in runs mutants-2.0-1 and mutants-2.0-2). The same proof of survivor 7,
with ``upd_bin`` seen only with ``upd_valid``, ended undecided, so survivor
7 rests on the simulation below. Survivor 9 was tried with the core reset
synchronizer in front of the partition, and no proof was found, while the
partition alone, whose reset may end before a clock edge, is found to
differ at ``cfg_rdata`` (run prove-survivors-2). It rests on the
synchronizer's two edges and on the simulation below.

We also simulated each of the five survivors' mutated tops beside the
unmutated top, with the same stimulus and every port compared at every
edge of both clocks: 30 seeds of 200 us each, with core, link and both
resets of 100 to 400 ns at random points of traffic, drains and reads. No
port differed. With core reset pulses of 3 to 63 ns in their place,
mutant 0 differed in 3 of the 30 seeds (the framer stalls on the leftover
words and no further drain frame comes), and the other four still did not.
The own check ``make check-survivors`` (checks note, Survivors in
lockstep) repeats this from the committed RTL and found no port difference
for any of the five in 40 seeds of 500 us (run survivors-1). On the RTL of
release 2.0, with ``clk_core`` at 8.00 ns, it found none again (runs
mutants-2.0-1 and mutants-2.0-2).

The partition's checks do not run this bench, and need not. They pass with
``skua_tb`` alone (29 of 30 and 20 of 20 mutants at release 2.0, 100% of
lines and branches), and their one survivor, ``stream_word`` bit 14 set
while no sample is valid, does not pass the top's stream register either:
``stream_out`` takes the lanes' words only in a cycle with all four
``stream_valid`` bits set, and 0 otherwise.

Lane mask
---------

Release 1.4 added LANE_MASK to CONTROL (bits 7:4, reset 0 with the core
reset). A lane whose mask bit is set is held unarmed at the top's per-lane
armed register, so its in-window samples count in UNARMED and reach no bin,
while its tagged words and every other lane go on as before. At release
1.4 the checks below were a patch to the locked bench, run on a patched
copy of the sources (run eco-bench-1). From release 2.0 they are part of
the bench.

The bench keeps its reading of the armed state for each lane:

* the register model holds LANE_MASK beside ENABLE, and a CONTROL read
  returns both fields
* the armed state is kept for each lane. A lane is armed when ENABLE is
  set, the clear after the core reset has ended and its mask bit is 0.
* a CONTROL write holds the in-window samples of each lane whose armed
  state it changes, and the lane's own counters place the change as
  before. The lanes that one write changes, in either direction, must all
  change in one cycle.
* a masked lane's in-window samples must count in UNARMED and in no bin,
  and its tagged words are compared in full, with bit 31 set

The mask checks sit in existing runs:

.. list-table::
   :header-rows: 1

   * - run
     - mask checks
   * - every run
     - every CONTROL write is read back with both fields
   * - ``+test=core_reset +seed=4``
     - Lanes 1 and 3 are masked (0xA1) through the traffic, the drain and
       the core reset, and CONTROL reads 0x01 after the reset. Later, each
       under the uniform workload: each lane masked alone (0x11, 0x21,
       0x41, 0x81, each write unmasking one lane and masking the next), all
       four (0xF1, STATUS still armed), ENABLE cleared with all four masked
       (0xF0), lanes 1 and 3 unmasked while disabled (0x50), ENABLE set
       again (0x51) and the mask cleared (0x01). Twice the traffic stops
       and each lane's UNARMED and ACCEPTED + DROPPED must equal the
       bench's counts. The run fails if no in-window word of some lane was
       compared while that lane was masked.
   * - ``+test=read_drain +seed=3``
     - lane 1 masked from before the drain to after it, under traffic
   * - ``+test=packets +seed=6``
     - CONTROL written with 0xFFFFFFF1 and 0xFFFFFF0F reads 0xF1 and 0x01
   * - ``+test=full_queue +seed=10``
     - a phase with lanes 2 and 3 masked on one bank. The allocator replay
       must give the counts of lanes 0 and 1, and the bins of lanes 2 and 3
       must drain empty.
   * - ``+test=ring +seed=11``
     - lane 3 masked through the clear and the last drain
   * - ``+test=mask_mark +seed=12``, ``+test=mask_reset +seed=13``
     - the mark, combined writes of ENABLE and the mask, and the earliest
       write after a core reset (Runs above)
   * - ``skua_edges_tb``, ``+test=core_cuts``
     - a mask of 1 to 15 is written before each of the 16 cut drains, and
       CONTROL must read 0x01 after every core reset

Up to release 1.4 the mask reached the armed register one cycle ahead of
ENABLE, and a write of both fields could move lanes one cycle apart or arm
a lane for one cycle. From release 2.0 both reach the armed registers at
the same ``clk_core`` edge (interface note, Lane mask). The bench of
release 2.0 still stopped on a write that changed both, and it was frozen,
so the combined writes of that release were checked by the directed test
of CONTROL. The bench now follows the rule of release 2.0, and
``mask_mark`` makes such writes.

Directed test of CONTROL
~~~~~~~~~~~~~~~~~~~~~~~~

``skua_control_tb`` in ``tests/skua_control_tb.sv`` drives the top at its
ports and takes the CRCs and addresses from ``tb/skua_ref_pkg.sv``. It
reads and, in groups r and l, forces registers inside the design, and the
sign-off command refuses a design bench that reaches inside the design, so
it is not among the sign-off command's runs and its checks count in no
coverage or mutant figure. ``make bench-control`` runs it in the four-state
simulator, and CI runs that target. The phase word and bucket stay at 0,
so every sample of every lane lies in the window at the reset offsets and
an armed lane offers an update in every cycle. Every ``fb_word`` is
compared in every core cycle with the lane reference, bit 31 as the
saturation or the mask in force, and ID must read 0x534B4C40. After the
histogram first arms, the test keeps the expected armed state of each lane
and compares it in every core cycle with two probes:

* ``lane_hist_armed[i]`` must take a write's new state at exactly the third
  ``clk_core`` edge after the cycle in which ``u_core_regs`` carries out the
  write, for ENABLE and for the mask alike
* ``upd_valid`` of ``u_lane<i>`` must follow that state two edges later

Each lane's mark must move exactly three edges after a write that changes
it, and never otherwise. Every write is read back from CONTROL. For each
lane i in turn:

.. list-table::
   :header-rows: 1

   * - check
     - writes and what must hold
   * - a
     - from ENABLE set with lane i masked, one write clears both. Lane i
       stays unarmed in every cycle, its ACCEPTED + DROPPED do not change
       across the write and its UNARMED grows.
   * - b
     - from ENABLE and the mask clear, one write sets ENABLE and lane i's
       mask bit. Lane i stays unarmed in every cycle and the other three
       arm, with the same counter checks as in a.
   * - c
     - ordinary writes: lane i's mask bit alone, set and cleared, then
       ENABLE alone, cleared and set. At the end 0xFFFFFFF1 and 0xFFFFFF0F
       must read back as 0xF1 and 0x01.
   * - d
     - the other two combined writes, which clear ENABLE and set lane i's
       mask bit, then set ENABLE and clear it. All four lanes change in the
       same cycle.

Then, once for all lanes:

.. list-table::
   :header-rows: 1

   * - group
     - writes and what must hold
   * - s
     - three writes with lanes 0 and 1 saturated, whose bit 31 must stay
       set through the masks
   * - r
     - link resets at the edge of a CONTROL write and in a drain (Release
       3.0 below)
   * - l
     - a link reset at the offer of a DRAIN_FIRST write, with an earlier
       write waiting in command FIFO word 0 (Release 4.0 below)

Through the link resets of both groups the test also checks that the link
domain's resets fall at ``clk_link`` edges, models their arrival, and
checks the words of the three crossing FIFOs (Release 4.0 below).

On the current RTL the test passes with 37 writes over 3,009 checked core
cycles and 1,559 marked words, and groups r and l pass. At release
2.0, on the RTL of commit fa6cdf0, all 34 writes of that test passed
over 2,865 checked core cycles. On the RTL of commit ed02528, which has the
mask timing of release 1.4, check a failed for every lane:
``lane_hist_armed[i]`` was 1 at the second edge after the write,
``upd_valid`` followed, and ACCEPTED + DROPPED grew by one. Checks c and d
failed there as well, because the mask arrived at the second edge, while
check b passed, because the mask arrived first and held the lane unarmed
(run control-2.0-1).

Not checked
-----------

* the exact cycle at which a drain splits a bin's updates under traffic,
  which the bench bounds from both sides
* charges of samples near a table or calibration write, as the interface
  note allows
* scan shifting: ``scan_en`` stays low and ``scan_out`` is not read
* wrap of the 12-bit sequence numbers, the 16-bit REJECTS and the 32-bit
  lane counters
* ``LOG_SEGMENTS`` other than 32, for which the bench's reference is built
* both COMMAND bits in one write, and DRAIN_LAST bit 31 at the start of a
  later drain
* the ``shift`` clocking (40 ns)
* a core reset shorter than 100 ns, and a reset of one domain alone with
  ``scan_mode`` high, for which the specification gives no outcome
* a mask during ``fixed_phase``, ``saturation``, ``drain_stall``,
  ``link_reset`` and ``resets``
* the lane spacing measured to the unit at buckets other than 58 and across
  the ring's turn, which the stream check and the scoreboard cover with the
  reference's offsets, and a sweep after a link reset, which is checked by
  read-back
* a CONTROL write made with a read outstanding or behind a drain or clear
  command held in the clear, since ``skua_tb`` times a write on the
  assumption that no earlier command waits in the core registers. No run
  makes either.
* a CONTROL write at the end of the 512-cycle clear, where ``hist_armed``
  and ``lane_mask`` change at one edge (design review, RV-10)
* the earliest CONTROL write after a reset with the link in reset as well.
  ``mask_reset`` resets the core alone.
* a mask across a link reset. The reset edge bench masks lanes only in
  ``core_cuts``, so ``link_cuts`` writes no mask.
* the mark's timing in the reference model, which was derived from the
  RTL. It is checked only by the agreement of the benches, whose timing of
  the mark matches it, and ``run()`` was never compared with a simulation
  directly.
* with ``scan_mode`` high, a core reset alone leaves the link side of the
  command FIFO running, so a write could reach the mask while ``fb_valid``
  is still low. This test-mode case lies outside the functional rule of
  the design review's DR-27.
* the extra runs of ``skua_tb`` and the reset edge bench on a netlist. The
  sign-off command's gate-level check takes only the twelve runs of the
  design description, and the top's configuration has no target that runs
  the others on the final netlist.
* a link reset that falls at the very time of a rising ``clk_link`` edge,
  which no run makes (Link ports above)

Release 2.1
-----------

Release 2.1 set bit 31 of ``fb_word<i>`` while lane i is masked and read
ID 0x534B4C21, as a change in the top's metal layers on the 2.0 base. The
committed RTL, benches, tests and model then stayed those of release 2.0,
and release 2.1 was checked on a patched copy of the sources. The make
targets of this section serve that release and run at its commit ec37bd1.
The head's sources already hold the patches, so ``make eco-sources``
refuses them there. ``make eco-sources`` copies ``rtl/``, ``tb/``,
``tests/`` and ``model/`` to ``build/eco/src`` and applies the patches of
``eco/`` in this order:

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``rtl.patch``
     - ID in ``core_regs``, and ``lane_mask`` into ``stream_out``, where it
       is ORed into bit 31 of each lane's word inside the word's valid term
   * - ``model.patch``
     - the model's ID and mark, with new unit tests
   * - ``bench.patch``
     - the mark, release 2.0's arming rule, the ID and the runs
       ``mask_mark`` and ``mask_reset`` in ``skua_tb``
   * - ``edges.patch``
     - the mark in the stream model of ``skua_edges_tb``, timed from the
       ports, and the ID
   * - ``control.patch``
     - every word compared in ``skua_control_tb``, the mark's edge, and
       the ID

Each patch is applied with no fuzz. If one fails or needs an offset or
fuzz, ``make eco-sources`` stops and leaves no copy, so nothing runs on a
copy that the patches no longer fit. ``make eco-sources-bad`` shows this on
two disturbed copies, one with a line added at the top of
``rtl/stream_out.sv`` (the hunks there would land at an offset) and one with
the ID changed in ``rtl/core_regs.sv`` (a hunk no longer matches). It passes
only if both are refused. The ECO configuration and its design description
read the patched copy.

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
   * - ``make eco-sources``
     - the patched copy, made anew
   * - ``make eco-sources-bad``
     - the two disturbed copies, which must be refused
   * - ``make eco-model``
     - the patched model's unit tests
   * - ``make eco-bench``
     - the twelve runs of the patched ``skua_tb``, then each extra bench of
       the ECO configuration, in the four-state simulator
   * - ``make eco-bench-bad``
     - each fault of the table under Faults of the mark, with the run named
       for it
   * - ``make eco-bench-netlist``
     - ``mask_mark``, ``mask_reset`` and the edge bench's ``core_cuts`` runs
       on the ECO stage's final netlist
   * - ``make eco-control``
     - the patched directed test of CONTROL

Every target makes the copy again, so two of them must not run at the same
time.

Patches of the benches
~~~~~~~~~~~~~~~~~~~~~~

The patches are now part of ``tb/`` and ``tests/``, so their checks are
described in the sections above (Checks in every run, Runs, Reset edge
bench, Directed test of CONTROL), with the current ID (Reset values) in
place of release 2.1's 0x534B4C21. The bench patch dropped two checks of
the frozen bench, which followed the mask timing of release 1.4: ``top_write``
stopped the run on a CONTROL write that changed ENABLE and LANE_MASK
together, and the arm model took the mask to reach the armed register one
cycle ahead of ENABLE. ``mask_mark`` needs both gone, because it writes
both fields together. The shared package kept release 2.0's ID for the
benches of release 2.0, and the patched benches read 0x534B4C21 from
their own constants.

The sign-off command allows a bench twelve runs. The ECO configuration's
design description therefore kept the twelve runs of release 2.0, and
``mask_mark`` and ``mask_reset`` stood in the ECO configuration as a second
extra bench of the same testbench, after the patched reset edge bench. The
top's configuration still lists them in the same way.
``make eco-bench`` ran all of them on the RTL, with the edge bench's runs
starting from random values in two states, and ``make eco-bench-netlist``
ran the mark's runs on the final netlist (Runs on the final netlist below).

The first version of the edge bench's patch (commit e71808e) took each
write from two signals of ``u_core_regs`` as it executed. The sign-off
rules forbid a bench to reach inside the design, and a netlist lacks those
signals, so commit 7be58e0 replaced it with the timing from the ports.

Model
~~~~~

The patched model read ID 0x534B4C21. ``run()`` marks a masked lane's word
of stimulus i from the ``lane_masks`` value in force at allocator cycle
i + 12. The word is loaded into the output register at the end of cycle
i + 9 with ``lane_mask`` of that cycle, and the same register value reaches
the allocator's armed input three cycles later. The new unit tests mark
each lane alone, set and clear a mask in mid-stream (keys 20 and 30 mark
exactly the words of samples 8 to 17), mark the words of samples that were
offered armed before the write, keep the saturation under the mark, and
check that unmasked lanes send release 2.0's words.

Faults of the mark
~~~~~~~~~~~~~~~~~~

``make eco-bench-bad`` puts each fault into a copy of the patched RTL, and
the run named with it must fail there with a mismatch. A run is looked up
in the design description and then in the extra benches of the same
testbench.

.. list-table::
   :header-rows: 1

   * - fault
     - change in the patched RTL
     - run
   * - ``no_mark``
     - release 2.0's words, with no mark
     - ``mask_mark``
   * - ``mark_late``
     - the mark an edge late, from a register of the mask
     - ``mask_mark``
   * - ``mark_early``
     - the mark an edge early, because the mask register takes the write
       itself. This moves the arming an edge early as well.
     - ``mask_mark``
   * - ``mark_any_lane``
     - every lane marked by any lane's mask
     - ``mask_mark``
   * - ``mark_reversed``
     - the lanes' marks reversed
     - ``mask_mark``
   * - ``old_id``
     - release 2.0's ID, 0x534B4C20
     - ``workload``

A mark outside the word's valid term has no fault here. In functional
mode it shows at no port, because ``lane_mask`` resets with the stream and no write reaches it
while ``fb_valid`` is low, so the mask is 0 whenever ``fb_valid`` is low.
The first set of faults had one (``mark_ungated``), and ``mask_reset``
passed on it for that reason.

Runs on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs the extra benches on the RTL alone, in its
coverage and mutant checks, and leaves them out of a release run. Its
gate-level check takes only the twelve runs of the design description.
``make eco-bench-netlist`` therefore runs ``mask_mark``, ``mask_reset`` and
both ``core_cuts`` runs of the edge bench on the ECO stage's final netlist
(``build/skua_ldm_eco/final/skua_ldm.v``), with the partitions' RTL and the
kit's cell and SRAM models, and with no delays. The ``core_cuts`` runs
start from random values in two states, as in ``make eco-bench``.

At release 2.1 ``make signoff`` ran ``make checks-eco`` after the sign-off
command, and it ended with ``make eco-bench``, ``make eco-bench-bad`` and
``make eco-bench-netlist``. A whole run thus covered every patched run on
the RTL, the faults of the mark and the mark's runs on the final netlist.
From release 3.0 the build runs none of these targets.

Results of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the commit messages named with them. Every
result is on the patched copy with all five patches applied in order,
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - what ran
     - result
     - commit
   * - ``skua_tb``, the twelve runs with ``mask_mark`` and ``mask_reset``
     - all 14 pass in the four-state simulator and in Verilator
     - 2bafbf4
   * - ``mask_mark``
     - 47 CONTROL writes, 17 of them with ENABLE and the mask together.
       Marked words 1,662, 1,557, 1,624 and 1,563 in lanes 0 to 3, and 88
       arming changes found three samples after the mark.
     - 2bafbf4
   * - ``mask_reset``
     - from the rise of ``rst_core_n``, ``fb_valid`` at ``clk_core`` edge
       13 and ``lane_mask`` at edges 22, 23, 21 and 21 in lanes 0 to 3,
       and at 21 to 23 over 18 more seeds. The interface note (Lane mask)
       gives these beside the counts derived from the RTL.
     - 2bafbf4
   * - reset edge bench, the three runs
     - pass in the simulator from a random two-state start and in four
       states, with 635, 603, 624 and 671 marked words in lanes 0 to 3 in
       ``core_cuts +seed=1`` and 760, 596, 680 and 664 in ``+seed=3``. They
       also pass in Verilator, at 0.6 to 1.0 s a run.
     - 7be58e0
   * - ``core_cuts +seed=1`` on the synthesized ECO netlist
     - passes from random starts 1 and 2 and from all ones
     - 7be58e0
   * - reset edge bench on the committed 2.0 RTL
     - all three fail, every run on the ID and both ``core_cuts`` runs on
       unmarked words of masked lanes
     - 7be58e0
   * - reset edge bench with the mark an edge late
     - both ``core_cuts`` runs fail. ``link_cuts`` writes no mask and
       passes.
     - 7be58e0
   * - ``core_cuts +seed=1`` with the mask an edge early and with the lanes
       reversed
     - each fails
     - 7be58e0
   * - directed test of CONTROL
     - passes, 3,009 cycles and 1,559 marked words
     - 59badb1
   * - directed test of CONTROL on the committed 2.0 RTL
     - fails with 1,506 mismatches, bit 31 wrong in 343, 344, 391 and 391
       cycles of lanes 0 to 3, and the ID
     - 59badb1
   * - directed test of CONTROL with the mark an edge late or early, lanes
       reversed, in place of the saturation or XORed with it, and the old
       ID
     - each fails
     - 59badb1
   * - model unit tests
     - 59 pass, and ``gen_vectors.py --check`` finds the lane vectors
       unchanged. Against the committed model 7 of them fail.
     - 524f176
   * - ``make eco-bench-bad``
     - ``no_mark``, ``mark_late`` and ``mark_reversed`` fail ``mask_mark``,
       and ``old_id`` fails ``workload``
     - 2bafbf4

``mark_any_lane`` replaced ``mark_ungated`` in commit 6441268, and
``mark_early`` was added in 4ff1701. In runs eco-2.1-1 and release-2.1
``make eco-bench-bad`` caught all six faults. In run eco-2.1-1 ``make
eco-bench-old`` found the patched bench failing on release 2.0's RTL, in
the ID and in an unmarked word of a masked lane; the release build does
not run that target. ``mark_any_lane`` failed ``mask_mark`` on
this word:

.. code-block:: text

   MISMATCH fb_word1 = c1600996, expected 41600996 with lane 1 not masked (sample of cycle 1162)

Weak points at release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Those that still hold are listed under Not checked above. Two concern the
runs of that release:

* The branch of the mark's check for a ``clk_core`` edge at the very time
  of the push never ran in any seed.
* On the final netlist, ``make eco-bench-netlist`` ran ``core_cuts`` with
  seeds 1 and 3, ``mask_mark`` and ``mask_reset``, all passing, in runs
  eco-2.1-1 and release-2.1, with no delays and the partitions as RTL.
  ``link_cuts`` and the twelve runs of the design description ran there
  only in the sign-off command's gate-level check. Since the edge bench
  masks lanes only in ``core_cuts``, ``link_cuts`` caught only the ID on
  the 2.0 RTL.

Release 3.0
-----------

Release 3.0 lays both levels out anew from the RTL of release 2.1 with
three repairs (plan, Release 3.0). Commit 8965141 took the five patches of
release 2.1 into ``rtl/``, ``model/``, ``tb/`` and ``tests/``. Its RTL is
therefore release 2.1 before the repairs, and every new test was seen to
fail on it. Apart from the new tests, the benches changed in their
constants: the ID of the testbench, the reset edge bench and the CONTROL
test is 0x534B4C30, and ``RESET_OFFSET`` in ``tb/skua_ref_pkg.sv`` holds the
460 MS/s values, with ``lane_spacing()`` at the same rate, so the spacing
sweeps of ``vectors`` and ``core_reset`` take them as right.

.. list-table::
   :header-rows: 1

   * - repair
     - test
     - run by
   * - A drain or clear command during the banks' clear after a core reset
       waits in ``core_regs`` until every bank's ``clear_done`` is set.
     - ``drain_in_clear``
     - the extra bench of ``skua_tb``; ``make bench-bad``
       (``command_no_wait``)
   * - A link reset reaches the core sides of the crossings only through
       ``u_core_xfifo_sync``, the command FIFO's words are reset with the
       core reset request alone (``u_link_storage_sync``), and the drain
       engine takes the frame-taken edge one stage after its synchronizer.
     - group r of the CONTROL test; ``check-xfifo-reset``
     - ``make bench-control`` (CI); ``make bench-bad``
       (``bench-control-fault``); ``make checks``
   * - PHASE_OFFSET resets to 0, 3,562, 7,123 and 10,685 (460 MS/s), and ID
       reads 0x534B4C30.
     - ``spacing_460``; the spacing sweeps and ID reads of the design
       description's runs
     - the extra bench of ``skua_tb``; the bench check; ``make bench-bad``

Drain and clear commands in the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration port opens about five ``clk_link`` cycles after a core
reset, and the banks' clear ends some 512 cycles after it. Before the
repair a drain commanded in that time started at once, each bank replaced
its operations by its own clear, and no drained value came back, so drain
busy stayed set until the next core reset.

``drain_in_clear`` makes five passes with no sample in any window. Each
resets the core alone for 100 ns with both clocks running, then writes
DRAIN_FIRST (for a drain) and COMMAND and reads STATUS:

.. list-table::
   :header-rows: 1

   * - pass
     - command
     - written
   * - 1
     - drain from bin 3,584
     - as soon as the port opens
   * - 2
     - drain from bin 3,584
     - about 300 cycles into the clear
   * - 3
     - drain from bin 0
     - as soon as the port opens
   * - 4
     - clear
     - as soon as the port opens
   * - 5
     - clear
     - about 300 cycles into the clear

Each pass checks:

* the command is taken before the clear ends, or the run reports a bench
  error
* the STATUS read that follows the command shows the engine busy (bit 1
  for a drain, bit 2 for a clear) and bit 5 clear. The read waits behind
  the held command, so it returns only once the command has started.
* a drain's first frame arrives within 1,200 cycles of the release, and
  every bin from DRAIN_FIRST to 4,095 comes out, zero
* STATUS bits 1, 2 and 5 are low at the end of the pass

After the passes STATUS must read 0x09 in bits 5:0, and a workload of 1,000
cycles with a full drain ends the run. Since each pass starts with a core
reset, an engine left busy by a failing pass is freed and the run ends
within its bound.

On the RTL of 8965141 the run fails with seed 14 in both simulators:

.. code-block:: text

   MISMATCH no drain frame 1226 cycles after the core reset, 9423 ns after the drain command of cycle 25 (STATUS 0000000b)

and in the same way for the command of cycle 325 and the drain from bin 0.
The two clear passes pass there as well. On the repaired RTL the run
passes in Verilator and in the four-state simulator (3.6 s, 345 us
simulated).

Lane placement at 460 MS/s
~~~~~~~~~~~~~~~~~~~~~~~~~~

``spacing_460`` runs ``clk_core`` at 8.70 ns, the period of the 460 MS/s
digitizer, whatever ``+period_ns`` gives. ``phase_rf`` is held at a value
from 100 to 300 and ``phase_bucket`` at 5 to 44 from before a core reset
alone, and each lane gets its own code pair (high-gain codes 400, 1,100,
1,800 and 2,500), so the charge in a bin tells which lane filled it.
Nothing is written until the drain. The phase stays for 2,000 cycles
after arming, and a drain from bin 0 follows.

The bench places each sample by its lane's own sampling time, ``phase_rf``
plus i times (1,000 / 460) ns for lane i in 1/4,096 of a 2.5 ns bucket, and
not by its lane model's offsets:

* each lane's samples must all lie in the bin that this time gives
* every ``fb_word`` from the core reset on, outside a hold, must carry the
  bucket that this time gives, through the fixed phase and then a sweep of
  all 4,096 ``phase_rf`` values, which takes each of lanes 1 to 3 across
  its carry into the next bucket. At least 6,096 words a lane must be
  checked.
* ID and every PHASE_OFFSET read their reset values at the end

On the RTL of 8965141 the run fails with seed 15 in both simulators. Lane 1
puts its 2,190 samples in bin 1,398 (bucket 21, sub-bin 54), where its
sampling time, 2.174 ns after lane 0's, gives bin 1,402 (sub-bin 58), and
lanes 2 and 3 land in bins 1,449 and 1,500 for 1,458 and 1,514. In the
stream

.. code-block:: text

   fb_word1 tags bucket 512 for phase_rf 635 in bucket 512, where lane 1's sampling time, 2.174 ns after lane 0's, gives bucket 513

and of 18,728 words a lane checked from the core reset on, 0, 1,140, 2,141
and 3,361 carry a wrong tag in lanes 0 to 3. The run passes on the RTL of
660da6f onward.

Link reset between clk_core edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the repair a link reset cleared ``core_xfifo_rst_n`` at once, at any
point of the ``clk_core`` cycle, while registers on the core reset alone
went on sampling the held command, the lane request and the acknowledge. A
zero-delay simulation clears every register on that reset at one time and
cannot show this, so the CONTROL test models the arrival of the reset. When
``core_xfifo_rst_n`` falls with the core running and a ``clk_core`` edge
less than 1.0 ns away, ``held_valid`` and ``held_header`` of
``u_core_regs``, the drain engine's ``copied`` and ``u_frame_taken.q`` keep
their values until just after that edge, and every other register clears
at once. A fall at an edge is a full period from the next one and is left
alone. Group r also requires every fall of ``core_xfifo_rst_n`` with the
core running to come at a ``clk_core`` edge, and counts exactly five falls.

.. list-table::
   :header-rows: 1

   * - trial
     - what must hold
   * - ``rst_link_n`` low for 100 ns from 0.5, 0.2, 0.9 and 2.5 ns before
       the edge that ends the execute cycle of a CONTROL write of 01, with
       ENABLE set
     - The armed registers stay set, CONTROL reads 01 once the port
       reopens, and every lane offers at least 100 updates in the next 100
       cycles.
   * - ``rst_link_n`` low for 100 ns from 0.5 ns before an edge in a drain
       of six frames, while a frame is copied into the drain FIFO and the
       taken toggle has stood at 1 for two cycles
     - No frame is skipped, STATUS bit 4 reports the cut once the drain
       ends, and DRAIN_LAST names the last frame taken.

The 2.5 ns trial lies outside the window. On the RTL of 8965141 the test
fails, the same way in both simulators:

.. code-block:: text

   core_xfifo_rst_n fell 7.500 ns after a clk_core edge with the core running
   armed registers of lanes 1111 fell after a link reset 0.5 ns before the edge of a write of CONTROL = 01
   CONTROL reads 00000000 after a link reset 0.5 ns before the edge of its write of 01
   drain frame 2 follows frame 0, so frame 1 was lost

With the window set to 0 only the edge check fails there, and the 2.5 ns
trial passes the ENABLE checks, so it is the model that exposes the defect
to the port checks. On the RTL of release 3.0 every fall comes at an edge,
so the model splits none of the five, and the drain trial ends with three
frames taken and DRAIN_LAST 0x80000FE7.

Timing of the crossing reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the core sides now enter reset just after a ``clk_core`` edge, the
clear must reach each of their flops, and through its output every
register that samples it, within the cycle. The own check
``check-xfifo-reset`` times every path from the output flop of
``u_core_xfifo_sync`` through the reset pins that it clears to a
``clk_core`` register outside them, with the clear arcs enabled, in func
at the three corners, aged and fresh.
Registers under the same reset hold their reset value at the next edge and
are left out, and so are clock gates whose registers all lie under it. The
check fails on a negative slack, on fewer than 100 reset pins reached and
on a corner with no such path. ``check-xfifo-reset-bad`` runs it with
``clk_core`` at 3.0 ns and passes only if every corner fails. Both run in
``make checks``, which ``make signoff`` runs after the sign-off command.

.. list-table::
   :header-rows: 1

   * - figure
     - routed 3.0 top before its hold ECO
     - run release-3.0
   * - reset pins cleared
     - 931
     - 931
   * - setup, slow corner, aged
     - +0.284 ns (``u_drain_engine.last_bin``, through the acknowledge)
     - +0.282 ns (``u_drain_engine.last_bin[6]``)
   * - hold, fast corner, aged
     - +0.503 ns
     - +0.504 ns
   * - ``check-xfifo-reset-bad``
     - must fail at every corner at 3.0 ns. At 7.0 ns the slow corner
       already fails, by -1.214 ns.
     - every corner failed at 3.0 ns

Faults of release 3.0
~~~~~~~~~~~~~~~~~~~~~

``make bench-bad`` holds eleven faults of the RTL and the CONTROL test's
fault. On commit 9c18091 it caught all twelve:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - run
     - first mismatch
   * - ``mask_ignored``
     - LANE_MASK not applied at the armed register
     - ``core_reset``
     - bin 2 drained count 1 outside 0..0
   * - ``mask_reversed``
     - mask bits applied to the lanes in reverse order
     - ``full_queue``
     - no rotation gives the counts of the phase with lanes 2 and 3 masked
   * - ``mask_lane2_lost``
     - lane 2's mask bit lost at the armed register
     - ``core_reset``
     - lane 2's counters put the disarming at 78 of 67 samples
   * - ``mask_not_reset``
     - LANE_MASK without its reset
     - ``core_reset``
     - ``fb_word1`` = c160075c, 4160075c expected with lane 1 not masked
   * - ``no_read_back``
     - LANE_MASK not read back
     - ``packets``
     - CONTROL returned 0x01, 0xF1 expected
   * - ``old_id``
     - release 2.1's ID, 0x534B4C21
     - ``workload``
     - ID returned 0x534B4C21
   * - ``offsets_500``
     - PHASE_OFFSET reset values of 500 MS/s in lanes 1 to 3
     - ``vectors``
     - ``fb_word3`` = 20200360, 20300360 expected, in the first words
       after the power-up reset. The spacing sweep then finds lanes 1 to 3
       binning 4.5, 8.9 and 13.4 sub-bins early.
   * - ``offset_500_lane3``
     - the same in lane 3 alone
     - ``spacing_460``
     - ``fb_word3`` = 202001ec, 203001ec expected. Lane 3's samples then
       lie in bin 1,500 for 1,514, and 3,432 of its 19,094 tags are wrong.
   * - ``offsets_swapped``
     - lanes 1 and 2 with each other's reset value
     - ``core_reset``
     - ``fb_word1`` = 20205048, 20105048 expected
   * - ``id_base_zero``
     - ID's base revision left at 0, 0x534B4C00
     - ``resets``
     - ID returned 0x534B4C00 after the power-up from a random state
   * - ``command_no_wait``
     - a drain or clear command carried out at once in the clear
     - ``drain_in_clear``
     - no drain frame 1,226 cycles after the core reset
   * - ``bench-control-fault``
     - a link reset clears the core sides of the crossings at once
     - CONTROL test
     - check r: ``core_xfifo_rst_n`` fell 7.500 ns after a ``clk_core``
       edge with the core running

Results of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the commits named with them. In run
release-3.0 the twelve runs, the reset edge bench and the extra bench
passed at both levels (16 of 16 bench items at the top, 15 of 15 at the
partition), with 100% of lines and branches.

.. list-table::
   :header-rows: 1

   * - what ran
     - result
     - commit
   * - ``drain_in_clear`` on the repaired RTL
     - passes in Verilator and in the four-state simulator
     - 67fb2f8
   * - ``drain_in_clear`` on the RTL of 8965141
     - the three drain passes fail, the clear passes pass
     - 67fb2f8
   * - ``spacing_460`` on the RTL of 660da6f
     - passes
     - f0924a4
   * - ``spacing_460`` on the RTL of 8965141
     - fails on the bins of lanes 1 to 3 and on their tags
     - f0924a4
   * - CONTROL test on the RTL of b5e0141 onward
     - passes, 37 writes over 3,009 core cycles, 1,559 marked words, group
       r whole
     - e7b1f03, 9c18091
   * - CONTROL test on the RTL of 8965141
     - fails in both simulators, on the edge check, ENABLE and a lost frame
     - e7b1f03
   * - the same with the window at 0
     - only the edge check fails
     - e7b1f03
   * - ``make bench-bad``
     - all twelve faults caught
     - 9c18091
   * - ``make bench-control-old``
     - fails, no mismatch of check a for lane 2 on the RTL of ed02528
     - 9c18091
   * - ``check-xfifo-reset`` on the routed top before its hold ECO
     - setup +0.284 ns, hold +0.503 ns, aged
     - be436a5

Weak points
~~~~~~~~~~~

* The arrival model of the CONTROL test splits only the four registers
  named. The lane request (``cfg_*``), ``u_cfg_request``, ``drain_start``
  and ``clear_start`` are not split, so a late arrival there is not
  modelled. On the repaired RTL the model splits no fall, so its checks
  act only where the defect is present.
* The CONTROL test is not a sign-off bench, so the coverage and mutant
  checks do not count its checks. No mutant is answered by group r.
* ``drain_in_clear`` runs no traffic during its passes, so a drain there
  proves only zeros, and a clear in the clear cannot be told from the
  banks' own. Its clear passes pass on the RTL before the repair.
* The fixed phase of ``spacing_460`` does not reach the ranges of
  ``phase_rf`` in which the 460 and 500 MS/s offsets give different
  buckets, so it checks the bins alone. The sweep of the same run and the
  random-phase cycles of the other runs cover the tags.

Release 4.0
-----------

Release 4.0 repairs the link reset (plan, Release 4.0). Release 3.0
cleared the link domain and the link sides of the crossings at once when
``rst_link_n`` fell, while the command FIFO's words went on loading at
``clk_link`` edges, so a fall just before an edge could write a
half-cleared packet over a word that waited for the core. The link reset
now reaches the link domain only through ``u_link_reset_sync``, and a link
reset alone clears no FIFO word. Besides the new ID, 0x534B4C40, the
benches changed as follows, and every new check was seen to fail on the
RTL of release 3.0 (commit 2ed3bf6) or on a faulty copy of the new RTL.

.. list-table::
   :header-rows: 1

   * - repair
     - test
     - run by
   * - The link domain and the link sides of the crossings enter reset
       just after a ``clk_link`` edge, so no packet is written half
       cleared.
     - group l of the CONTROL test, the ``clk_link`` edge check and the
       link side arrival model
     - ``make bench-control`` (CI); ``make bench-control-3.0``;
       ``make bench-bad`` (``link_sync_clear``)
   * - A link reset alone clears no word of the three crossing FIFOs.
     - the FIFO word check of the CONTROL test
     - ``make bench-control`` (CI); ``make bench-control-3.0``;
       ``make bench-bad`` (``fifo_words_xfifo``)
   * - The ports close at the second ``clk_link`` edge after
       ``rst_link_n`` falls, and transfers before it are taken.
     - the link port checks of ``skua_tb`` and of the reset edge bench
     - the sign-off command's bench, coverage and mutant checks;
       ``make bench``; ``make bench-edges``

Link reset at the offer of a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Group l puts a link reset where release 3.0 failed. After a core reset,
six writes of DRAIN_FIRST = 0x008 fill command FIFO words 0 to 5, COMMAND
= 1 takes word 6 and waits in the core for the banks' clear, and writes of
0x010 and 0x018 follow in words 7 and 0. X is the ``clk_core`` edge after
which every bank's ``clear_done`` is set. The core carries out COMMAND at
X+1 and 0x010 at X+4, and it takes word 0 at X+5. A last write of
DRAIN_FIRST = 0xFF8 is timed so that the decoder offers it to the FIFO at
the ``clk_link`` edge 4.65 ns before X+5, and ``rst_link_n`` falls 0.5 ns
before that edge.

The test plans X from the count of core edges that its bring-up measured
and stretches one low phase of ``clk_link`` once, so that an edge falls at
the planned offer. It reports a bench error where X, the take of word 0,
the offer edge or the reset's lead miss the plan by 1 ps or more.

DRAIN_FIRST must then read a value that was written whole: 0x010, 0x018 or
0xFF8. On the current RTL it reads 0x018. The core carries that write out
at X+6, and 0xFF8 is lost in the crossing, whose core side enters reset
just after that edge. The drain that COMMAND started is cut by the same
reset, and STATUS bit 4 and DRAIN_LAST are checked as in group r.

On the RTL of release 3.0 the fall cleared the command FIFO's write pointer
while the decoder still offered its packet, so the offer edge wrote 0xFF8
with its low byte cleared over word 0, and the core carried out 0xF00:

.. code-block:: text

   DRAIN_FIRST reads 00000f00 after a link reset 0.5 ns before the offer of 00000ff8 at 62479.35 ns with 018 waiting in word 0, a value never written whole (010, 018 or ff8)

Link reset edges, arrival and FIFO words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more checks run through all six link resets alone of groups r and l:

* Every fall of ``link_rst_n`` and of ``link_xfifo_rst_n`` with the core
  running must come in the time step of a ``clk_link`` edge. At the end
  each of ``link_rst_n``, ``link_xfifo_rst_n`` and ``core_xfifo_rst_n``
  must have fallen exactly six times.
* A zero-delay simulation clears every register on a reset at one time, so
  the link side has an arrival model like the core side's of group r. When
  ``link_rst_n`` or ``link_xfifo_rst_n`` falls between edges with the link
  running and a ``clk_link`` edge less than 1.0 ns away, the command FIFO's
  write pointer and bits 7:0 of the decoder's data clear at once. The rest
  of the decoder and ``port_open`` keep their values until 0.1 ns after
  that edge. A fall at an edge is left alone.
* From the fall of ``rst_link_n`` until the ports reopen, a word of the
  command, drain or response FIFO may change only at an edge of its write
  clock that writes that word, and only to the data written. The check
  fails if the six resets saw no word written, since it would then have
  judged nothing. On the current RTL it sees three.

On the current RTL every fall comes at an edge, and the model splits none.

The test on release 3.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-control-3.0`` runs the current test on ``rtl/`` of commit
2ed3bf6. There the link arrival model splits three of the six falls, and
each of the three checks fails. The target prints each check's count and
first mismatch:

.. code-block:: text

   1 x MISMATCH check l: DRAIN_FIRST reads 00000f00 after a link reset 0.5 ns before the offer of 00000ff8 at 62479.35 ns with 018 waiting in word 0, a value never written whole (010, 018 or ff8)
   12 x MISMATCH check r: link_rst_n fell 5.150 ns after a clk_link edge with the core running
   21 x MISMATCH check r: u_response_fifo word 0 changed from b801000000c1 to 000000000000 with no write to it, 8.5 ns after rst_link_n fell

The 12 edge mismatches are the falls of ``link_rst_n`` and
``link_xfifo_rst_n`` in the six resets. Of the 21 word changes, 20 are in
the response FIFO and one in the drain FIFO, whose words release 3.0
cleared with the core sides.

Link resets in the sign-off benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``skua_tb`` and the reset edge bench model the link reset's two-stage
synchronizer. They check both ports closed from the edge at which the link
domain enters reset, take transfers at earlier edges as ordinary ones,
allow unknown ports only until the second ``clk_link`` edge after
power-up, and check that the ports change only at rising ``clk_link``
edges (Checks in every run, Reset edge bench). Their link resets are
placed off the rising edges. In ``skua_tb`` the resets in ``packets`` fall
a link cycle earlier than before, so that each still cuts before its word,
and ``link_reset`` holds the receiver in mid-frame and takes a frame's CRC
word at the edge after the fall (Runs).

Both benches were seen to fail on three copies of the RTL. With
``u_link_reset_sync`` cleared by ``rst_link_n`` at once, as in release 3.0,
the ports change between edges. With a third stage they are still open at
the entry edge, and the port monitors report them there. With a single
stage only ``link_reset`` fails, on a readout word withdrawn before the
entry, while ``packets`` and ``resets`` pass. In the reset edge bench
``link_cuts`` fails on all three.

The CONTROL test's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Until commit 2bbf119 both clocks of the CONTROL test started at time 0
from their defaults, before the test had read its plusargs, so a run with
``+link_phase_ns=1.0`` gave the same times as the default 3.1 ns. The
clocks now start once the plusargs are read, so ``+link_phase_ns`` moves
``clk_link`` and ``+period_ns`` sets the first ``clk_core`` half period
too.

Faults of release 4.0
~~~~~~~~~~~~~~~~~~~~~

``make bench-bad`` holds the eleven faults of the RTL in the table under
Faults of release 3.0, two of them moved to the new ID, and then runs
``bench-control-fault``, whose fault of release 3.0 (the core sides
cleared at once) has given way to two faults of the link reset repair.
Each control fault must change exactly two lines of its file, or the
target fails.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - run
     - caught by
   * - ``old_id``
     - release 3.0's ID, 0x534B4C30
     - ``workload``
     - the ID read
   * - ``id_base_zero``
     - ID's base revision left at 0, 0x534B4C00
     - ``resets``
     - the ID read after the power-up from a random state
   * - ``link_sync_clear``
     - ``u_link_reset_sync`` cleared by ``rst_link_n`` at once, as in
       release 3.0 (``reset_control.sv``)
     - CONTROL test
     - check l: DRAIN_FIRST reads 00000f00
   * - ``fifo_words_xfifo``
     - the drain and response FIFOs' words on ``core_xfifo_rst_n`` again
       (``skua_ldm.sv``)
     - CONTROL test
     - check r: ``u_response_fifo`` word 0 changed from b801000000c1 to
       000000000000 with no write to it

Results of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the run or commit named with them.

.. list-table::
   :header-rows: 1

   * - what ran
     - result
     - run or commit
   * - the top's bench: the twelve runs, the reset edge bench and the four
       extra runs
     - 12 of 12, 3 of 3 and 4 of 4 pass, and the sign-off command's bench
       check 16 of 16
     - bench-4.0-1
   * - further seeds of every test, ``resets`` from random values in four
       and two states, both edge tests with seeds 4 to 11
     - 67 of 67 pass
     - bench-4.0-1
   * - the top's coverage
     - 100%, 943 of 943 lines and 354 of 354 branches
     - bench-4.0-1
   * - the top's mutants
     - 25 of 30 caught, 19 of 20 in control logic, survivors 0, 6, 8, 16
       and 31 and control survivor 108 as at release 3.0
     - bench-4.0-1
   * - ``make bench-bad``
     - the eleven faults and both faults of ``bench-control-fault`` caught
     - bench-4.0-1
   * - CONTROL test on the current RTL
     - passes, 37 writes over 3,009 core cycles, 1,559 marked words,
       DRAIN_FIRST 0x018 in group l
     - 38f2945
   * - ``make bench-control-3.0``
     - the DRAIN_FIRST check fails once, the edge check 12 times and the
       word check 21 times, 34 mismatches besides the ID
     - 38f2945
   * - ``make bench-control-fault``
     - ``link_sync_clear`` and ``fifo_words_xfifo`` caught
     - cb482a1
   * - ``skua_tb`` on the current RTL
     - the twelve runs and the four extra runs pass
     - d8b25fd
   * - ``skua_tb`` on the RTL with the link synchronizer cleared at once,
       with a third stage and with a single stage
     - each fails
     - d8b25fd
   * - reset edge bench on the current RTL, and ``link_cuts`` on the same
       three copies
     - the three runs pass, and ``link_cuts`` fails on each copy
     - ecaf5ea

Weak points at release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The word check does not catch release 3.0's defect in the command FIFO
  itself, because the half-cleared packet was put there by a real write at
  a ``clk_link`` edge. Only group l's DRAIN_FIRST check catches it, at the
  one point it was built for.
* The drain FIFO's words are mostly zero when the test's link resets come,
  so clearing them changes little. On release 3.0's RTL one of the 21 word
  changes was in the drain FIFO.
* The link side arrival model never fires on the current RTL. Like the
  core side's, it acts only where the defect is present.
* The configuration port has no check against closing one edge early,
  since a word that the port refuses is simply offered again. Of the
  faulty synchronizers above, only the readout side catches the single
  stage.
* A drain frame whose CRC word was taken after the fall of ``rst_link_n``
  can be sent again. The interface note allows it (Resets), and the
  benches check only that its content equals the first copy.
* As at release 3.0, the CONTROL test counts in no coverage or mutant
  figure, and no mutant is answered by groups r or l.
