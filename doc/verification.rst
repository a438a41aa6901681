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
       word) and the three CRCs
   * - ``tb/skua_tb.sv``
     - clocks and resets, lane driver and stream checker, packet sender
       with its own decoder model, frame receiver, histogram scoreboard,
       the twelve runs

The bench uses no DPI, writes no file and does not reach inside the design.
It reads the reference model's vectors from ``tests/cases`` with
``$readmemh``. The SRAM macros run on the kit's own models and the clock
gates on the kit's ``sg13g2_slgcp_1``.

Stimulus and clocks
-------------------

``clk_core`` runs at the period given by ``+period_ns`` (8.7 ns). ``clk_link``
runs at 12.5 ns with a start phase and a drift of up to 400 ppm, both drawn
from ``+seed``, so the crossings see a different alignment in every run.
Each process draws from its own random stream, and a run repeats exactly in
Verilator and in the four-state simulator.

Every core cycle the lane driver gives each lane a code pair and a phase
word. Codes are uniform over 12 bits, with extra weight on 0, 4,095, the
crossfade band below the ceiling and low-gain codes near an eighth of the
high-gain code. The phase word follows one of four modes:

* out of every window (no update offered)
* uniform: ``phase_rf`` uniform, buckets spread over the window, lanes at
  their reset offsets, so the four updates of a cycle meet four banks
* fixed phase and fixed codes
* the reference model's vectors, one group of four entries a cycle

Checks in every run
-------------------

Stream:

* every ``fb_word`` equals the bench's reference for the sample taken 10
  cycles earlier, all 32 bits, and bit 30 shows window membership whether
  or not the histogram is armed
* ``fb_valid`` is low while the core is in reset, rises 10 to 16 cycles
  after the release and never falls without a reset, and every word is 0
  while it is low
* after a lane write the bench skips the charge and saturated flag of that
  lane's samples from 12 cycles before the packet until the write is read
  back, and the whole word for a write of PHASE_OFFSET, WINDOW_START or
  RING_BUCKETS, during which no sample is in a window

Link ports:

* ``link_cfg_ready`` and ``link_ro_valid`` are low from a link reset on, and
  from three link cycles after a core reset on, until both domains are out
  of reset. ``link_cfg_ready`` then rises within 8 link cycles of the later
  release, and ``link_ro_valid`` stays low until it has.
* a readout word offered and not taken stays offered, unchanged, until it
  is taken or a reset comes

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

The last column names the rows of the Skua-LDM design review that a run
covers.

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
       unused addresses and targets 5 and 6 reading 0, the reset vectors,
       the calibration writes read back, the calibrated vectors. Each word
       is compared with the vector file and with the bench's reference. A
       missing or malformed file fails the run. Then every table entry of
       every lane is written with its own random word, unused bits included,
       each is read back, and 3,000 cycles of the workload run on them.
     - the lane path against the reference model, SR-3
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
     - a non-reset configuration, then a core reset alone in mid-traffic and
       mid-drain, with a read held on the closed port and carried out in the
       first cycle it reopens. ACCEPTED and DROPPED of every lane read 0
       before the clear ends. After it every register is at reset,
       LINK_STATUS bit 0 reports a cut frame, the lanes' words match the
       reset reference, no update is offered before the 512-cycle clear and
       no update is dropped. CONTROL bit 0 then disarms and arms again
       under traffic.
     - DR-1, DR-3, DR-4, SR-4
   * - ``+test=link_reset +seed=5``
     - a link reset in the middle of a frame, one just after a frame's CRC
       word, and one followed by a second while the held frames are sent
       again, each during a drain under the workload. STATUS bit 4 and
       DRAIN_LAST report the cut, the drain resumes from DRAIN_LAST, and
       every bin comes out exactly once.
     - DR-6, SR-2
   * - ``+test=packets +seed=6``
     - A reset of the core, the link or both comes before each word of a
       write and of a read, and the host sends the rest of the packet after
       it. Then come truncated packets, single-bit errors in each word, 600
       random words, writes to read-only, unused and reserved addresses,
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
     - Both resets start from a random state and last 100 ns. Then both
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
* a drain is started only once the histogram is armed after a core reset,
  and STATUS bit 2 is not checked during the clear that follows the reset

Running
-------

The sign-off command's bench check builds the bench once in Verilator and
runs every entry of the design description's plusargs. ``make bench`` runs
the same entries in the four-state simulator (the command lines are in
``tools/``). The data files in ``tests/cases`` must be listed as the bench's
data.

Results
-------

On the RTL as of this note every run passes, in Verilator and in the
four-state simulator. Times are the Verilator wall-clock seconds of each run
in the sign-off command's bench check on commit a74ac58, with three runs at
a time on the shared 15-core machine at a load average of about 9. The
total is the check's own figure of simulation time.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - seconds
   * - ``workload``
     - 253 us
     - 0.8
   * - ``vectors``
     - 292 us
     - 0.9
   * - ``drain_stall``
     - 439 us
     - 1.5
   * - ``read_drain``
     - 319 us
     - 1.0
   * - ``core_reset``
     - 177 us
     - 0.5
   * - ``link_reset``
     - 282 us
     - 0.9
   * - ``packets``
     - 234 us
     - 0.8
   * - ``fixed_phase``
     - 327 us
     - 0.9
   * - ``resets``
     - 340 us
     - 1.1
   * - ``saturation``
     - 743 us
     - 2.2
   * - ``full_queue``
     - 350 us
     - 1.0
   * - ``ring``
     - 231 us
     - 0.8
   * - all twelve
     - 4.0 ms
     - 12.2

The workload run gives ``samples_per_cycle`` 4.0000, ``drop_ppm`` 0.0 and
``latency_cycles`` 10. The fixed-phase drain took 207 us against its bound
of 427 us. All twelve runs also passed with seeds 2 to 23 in place of their
own.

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

Mutants and coverage
--------------------

The sign-off command's mutant and coverage checks run the twelve runs at
both levels, and at the top the runs of the reset edge bench below. The
partition is checked where it stands in the top, as ``u_lane0``. Figures
of commit a74ac58:

.. list-table::
   :header-rows: 1

   * - check
     - top
     - partition
   * - mutants caught, at least 26 of 30
     - 26 of 30
     - 29 of 30
   * - control mutants caught, at least 14 of 20
     - 20 of 20
     - 20 of 20
   * - lines covered, at least 90%
     - 100% of 969
     - 100% of 422
   * - branches covered, at least 90%
     - 100% of 363
     - 100% of 130

No coverage exclusion is needed. The survivors show at no port under any
input that the specification allows:

* the framer's discard of drain words found at a frame boundary without a
  frame header. They reach it only when the port closes while the drain
  crossing keeps its words, after a core reset shorter than 100 ns or a
  reset of one domain with ``scan_mode`` high.
* a lost reset of lane 1's ``bin_delay``, of lane 1's ``offered_2`` and of
  the response crossing's synchronized write pointer. Each copies a reset
  register at the first clock edge of the reset, and until then the
  counters are held, no update is offered and the port is closed.
* in the partition, ``stream_word`` bit 14 set while no sample is valid,
  which the top's stream register does not pass

The record verif-mutants-1 in the runs folder gives the survivors that the
bench answered and the tests that were added for them.

Reset edge bench
----------------

A second testbench of the top, ``skua_edges_tb`` in
``tests/skua_edges_tb.sv``, covers the cycles around resets. It is listed as
an extra bench in ``signoff/skua_ldm.common.toml``, so the top's coverage
and mutant checks run its three runs after the twelve of ``skua_tb``. The
bench check and a release run only ``skua_tb``. We wrote it from the plan
and the interface note, and it takes the lane reference and the CRCs from
``tb/skua_ref_pkg.sv``.

The ADC codes and the phase word change in every core cycle, through every
reset, and every port is checked in every cycle:

* while ``fb_valid`` is high each ``fb_word`` equals the reference of the
  sample taken 10 cycles earlier, and while it is low each word is 0
* ``fb_valid`` falls only with a core reset, after the link port has closed
  and at most five link cycles after ``rst_core_n`` falls. It rises at
  exactly the 13th core edge after ``rst_core_n`` rises: two for the
  synchronizer, one that takes the first sample and ten of latency. The
  bench releases the pin at least 0.5 ns away from a core edge, so that the
  count is exact.
* ``link_cfg_ready`` and ``link_ro_valid`` are low from a link reset on and
  from the third link edge after ``rst_core_n`` falls, and the port reopens
  within eight link edges of the later release
* a readout word offered and not taken stays unchanged until it is taken
  or a reset ends the offer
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
       its value. A drain of six frames ends the run.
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

Survivors of the gated top
~~~~~~~~~~~~~~~~~~~~~~~~~~

With both benches, the draw on the gated top is the same as with
``skua_tb`` alone, and so are the survivors:

.. list-table::
   :header-rows: 1

   * - check
     - caught
     - bar
   * - mutants over all modules
     - 25 of 30 (2 more proved equivalent)
     - 26
   * - control mutants
     - 19 of 20
     - 14

The check over all modules stays one mutant short. No survivor shows at a
port under any input that the interface note allows, so no test can
answer them:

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
prove-survivors``, run prove-survivors-1). The same proof of survivor 7,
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
for any of the five in 40 seeds of 500 us (run survivors-1).

The partition's checks do not run this bench, and need not. They pass with
``skua_tb`` alone (29 of 30 and 20 of 20 mutants, 100% of lines and
branches), and their one survivor, ``stream_word`` bit 14 set while no
sample is valid, does not pass the top's stream register either.

Lane mask bench of release 1.4
------------------------------

Release 1.4 adds LANE_MASK to CONTROL (bits 7:4, reset 0 with the core
reset) and raises the ID to 0x534B4C02. A lane whose mask bit is set is
held unarmed at the top's per-lane armed register, so its in-window
samples count in UNARMED and reach no bin, while its tagged words and
every other lane go on as before. The RTL, the testbench and the model
stay locked at release 1.3. ``make eco-sources`` copies ``rtl/``, ``tb/``,
``tests/`` and ``model/`` to ``build/eco/src`` and applies the patches of
``eco/`` to the copy, and ``designs/skua_ldm_eco.json`` and
``signoff/skua_ldm_eco.toml`` name only that copy. The copy must be made
before the ECO configuration is run.

The bench patch keeps every check and run of the locked bench and changes
its reading of the armed state:

* the register model holds LANE_MASK beside ENABLE, a CONTROL read returns
  both fields, and the ID is 0x534B4C02, which the reset edge bench takes
  from the same package
* the armed state is kept for each lane. A lane is armed when ENABLE is
  set, the clear after the core reset has ended and its mask bit is 0.
* a CONTROL write holds the in-window samples of each lane whose armed
  state it changes, and the lane's own counters place the change as
  before. The lanes that one write changes, in either direction, must all
  change in one cycle.
* a masked lane's in-window samples must count in UNARMED and in no bin,
  and its tagged words are compared in full as every lane's are

The added checks sit in existing runs, so the bench still has twelve
runs:

.. list-table::
   :header-rows: 1

   * - run
     - added checks
   * - every run
     - ID reads 0x534B4C02 at bring-up, and every CONTROL write is read
       back with both fields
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
   * - ``skua_edges_tb``, ``+test=core_cuts``
     - a mask of 1 to 15 is written before each of the 16 cut drains, and
       CONTROL must read 0x01 after every core reset

A mask bit reaches the lane's armed register one cycle before ENABLE does,
because ENABLE passes the top's ``hist_armed`` register first. A write that
changes both fields can therefore move lanes one cycle apart, or arm a lane
for one cycle when it clears the lane's mask bit and ENABLE together. The
interface note gives no outcome for such a write, and the bench stops with
a mismatch on one rather than guess, so no run writes both fields at once.

Running the patched copy
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-sources``
     - fresh copy and patches. It fails, and leaves no copy, if a patch
       fails or needs an offset or fuzz.
   * - ``make eco-model``
     - the patched model's own tests, with cases for ID, CONTROL and
       masked lanes
   * - ``make eco-bench``
     - the twelve runs of the patched bench and the three of the patched
       reset edge bench, in the four-state simulator. The edge bench finds
       ``fb_valid`` unknown in its first cycle in four states, on the
       locked sources too, so its runs start two-state from random values.
   * - ``make eco-synth``
     - the patched RTL through the top's synthesis rule into
       ``build/skua_ldm_eco/synth``
   * - ``make eco-equiv``
     - that netlist against the patched RTL, by the top's equivalence rule
   * - ``make eco-equiv-bad``
     - passes only if the unpatched top's netlist fails against the
       patched RTL
   * - ``make eco-sources-bad``
     - passes only if the patches are refused on a copy with one line added
       at the top of ``rtl/core_regs.sv`` and on one with its ID changed
   * - ``make eco-bench-bad``
     - passes only if each fault below makes its run fail with a mismatch

.. list-table::
   :header-rows: 1

   * - fault in the patched RTL
     - run
     - first mismatch
   * - mask not applied at the armed register
     - ``core_reset``
     - bin 0 drained count 1 outside 0..0
   * - mask bits applied to the lanes in reverse order
     - ``full_queue``
     - no rotation gives the counts of the phase with lanes 2 and 3 masked
   * - lane 2's mask bit lost at the armed register
     - ``core_reset``
     - lane 2's counters put the disarming at 74 of 63 samples
   * - LANE_MASK not reset
     - ``core_reset``
     - CONTROL returned 0xA1 after the core reset, 0x01 expected
   * - LANE_MASK not read back
     - ``packets``
     - CONTROL returned 0x01, 0xF1 expected
   * - ID left at 0x534B4C01
     - ``workload``
     - ID returned 0x534B4C01

Results of the patched bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the ECO configuration on the patches of commit 6a3b45a, with
``-j 4``, after ``make eco-sources``:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - eco-bench-1
     - ``signoff run signoff/skua_ldm_eco.toml --only
       lock,design,bench,coverage``
     - pass. All twelve runs pass, in 18.3 s of simulation. Coverage is
       100% of 934 lines and 354 branches. ``samples_per_cycle`` is 4,
       ``drop_ppm`` 0 and ``latency_cycles`` 10, as before.
   * - eco-mutants-1
     - ``signoff run signoff/skua_ldm_eco.toml --only mutants``
     - fail, 25 of 30 caught (2 more proved equivalent) against 26, and 19
       of 20 control mutants
   * - eco-locked-1
     - ``signoff run signoff/skua_ldm.toml --only lock,design,bench``
     - pass on the unpatched sources, in 16.6 s of simulation

The draw of eco-mutants-1 holds no mutant in the changed logic, and its
survivors are those of the gated top above, by number and change (0, 7,
9, 16 and 31, and control mutant 108). The faults of ``make
eco-bench-bad`` stand in for the changed logic. The run ends in a failure
where the top's ends open, because the row in ``signoff/pending`` is
keyed to the configuration ``skua_ldm`` and not to ``skua_ldm_eco``.

The added checks lengthen the runs that hold them. The sign-off command
ran them in these simulated times:

.. list-table::
   :header-rows: 1

   * - run
     - locked bench
     - patched bench
   * - ``core_reset``
     - 177 us
     - 225 us
   * - ``full_queue``
     - 350 us
     - 422 us
   * - ``read_drain``, ``packets``, ``ring``
     - 785 us
     - 791 us
   * - all twelve
     - 3.99 ms
     - 4.11 ms

In the four-state simulator ``make eco-bench`` passes all twelve runs and
the three of the edge bench, ``make eco-model`` passes 53 tests and ``make
eco-bench-bad`` catches all six faults. The run ``core_reset`` compared
2,238 to 4,574 in-window words of each lane while it was masked. ``make
eco-synth`` gives 19,283 cells with 5,939 registers, four more than the
top's netlist, and ``make eco-equiv`` proves that netlist equal to the
patched RTL in 70 s. ``make eco-equiv-bad`` fails the unpatched top's
netlist against the patched RTL, undecided (exit 2).

Not checked in the patched bench:

* a CONTROL write that changes ENABLE and LANE_MASK together
* a mask during ``fixed_phase``, ``saturation``, ``drain_stall``,
  ``link_reset`` and ``resets``, whose checks are unchanged
* gate-level simulation of the resynthesized netlist, and every check of
  the routed ECO, which belong to the layout ECO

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
