Skua-LDM plan
=============

Skua-LDM is the fine-bucket satellite-charge spectrometer of a beam-pickup
digitizer. Four interleaved ADC lanes, 460 MS/s together, each give one
high-gain and one low-gain 12-bit sample per 115 MHz core cycle. We turn each
pair into a 20-bit charge, tag it with its RF bucket, stream the four tagged
charges east at a fixed latency of 10 cycles, and add them into a
4,096-bin charge and count histogram, which is drained over an 80 MHz link.
The block is built in IHP SG13G2 for a 20-year life. Releases 1.0 to 1.4
were timed at 115 MHz, and release 2.0 is the same spectrometer timed at
125 MHz on new base layers (Release 2.0 below). Release 2.1 marks a masked
lane's words, in the metal layers of the 2.0 top (Release 2.1 below).
Release 3.0 lays both levels out anew with three repairs (Release 3.0
below).

The ports, registers, packets and frames are in the Skua-LDM interface
note, and the floorplan with its sizes and margins in the Skua-LDM
floorplan note. This note gives the arithmetic, the units, the pipeline and
the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - content
   * - top
     - ``skua_ldm``
     - crossbar and allocator with the bank queues, drain engine, readout
       framer, configuration decoder, clock crossings, reset control,
       stream output registers
   * - partition, hardened once, placed four times
     - ``skua_lane`` (``u_lane0`` to ``u_lane3``)
     - lane configuration, lane combiner, phase binner, two histogram banks

The partition has one parameter, ``LOG_SEGMENTS`` (16, 32 or 64, default
32), and no override at its instances. Its lane number comes from the tie-off
input ``lane_id``.

Size
----

We planned about 15,000 cells for the partition and 14,000 for the top's
own logic, 74,000 for the block. Synthesis and the final layouts of
release 1.1 gave:

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - run
     - placed
     - run
   * - partition, each of four
     - 15,000
     - 13,757
     - lane-final-2
     - 19,401
     - lane-final-3
   * - top, own logic
     - 14,000
     - 30,088
     - top-syn-1
     - 38,912
     - top-final-4
   * - block
     - 74,000
     - 85,116
     -
     - 116,516
     -

The top's own logic is about twice the plan, and the crossbar and
allocator are most of it. In the synthesis behind top-final-3, which gives
the same 30,088 cells as top-syn-1, its 2,310 registers and the 14,446
cells that feed only them make up 16,756 cells. The 64 bank-queue entries
hold 1,856 of those registers (a 9-bit address and a 20-bit charge each).
Any of the four lanes can write any entry, so every entry bit has a
four-way write port. The function stays as specified.

The placed figures count the component instances of the final layouts that
are standard cells. Clock trees, repair buffers, tie cells and the 1,957
antenna diodes are counted. The 16 SRAMs and the fill cells are not, and
the layouts of releases 1.0 to 1.4 hold no tap or decap cells. With the fill (56,529 cells in each
partition and 54,474 in the top) and the SRAMs, the block has 397,122
instances. Synthesis of both levels in the runs behind lane-final-3 and
top-final-4 gave the same 13,757 and 30,088 cells as the runs named in the
table.

Power and size of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 met every limit, but the top's own logic took 30,088 cells
against 14,000 planned and about 40.8 mW of the block's 115.9 mW at the
workload's activity (typical corner, power by instance in the sign-off
command's report of run release-1.1). Most of it was registers that hold
their value through the workload yet took a clock edge every cycle, and
the bank queues' write selects. The top was therefore changed after the
RTL freeze for size and power alone, with every port's behaviour kept
cycle for cycle. The partition was not changed.

Baseline, the top's own power by kind from that report (the table by unit
is in runs/release-1.1-power-by-unit.csv):

.. list-table::
   :header-rows: 1

   * - part of the top
     - registers
     - power (mW)
   * - all registers
     - 5,935
     - 27.1
   * - bank queue entries
     - 1,856
     - 8.0
   * - drain engine frame buffers (``bin_sum``, ``bin_count``)
     - 768
     - 3.5
   * - storage of the drain, command and response FIFOs
     - 1,104
     - 4.6
   * - drained words from the banks (``rd_sum``, ``rd_count``)
     - 384
     - 1.9
   * - configuration buses to the partitions
     - 300
     - 1.5
   * - ``clk_core`` clock tree
     -
     - 7.5

The registers that hold their value, 4,412 of them and about 19.5 mW, now
sit behind 124 clock gates (see Clocks and resets), and each bank's queue
writes through four column selects in place of eight entry selects with a
hold path each. We expect:

* cells: the hold path of 3,728 registers and half of the queue's write
  selects go, which synthesis puts at 19,282 cells (from 30,088) and
  419,312 um2 of cell area (from 512,983), with the 124 gates included
* power: on the workload the eight queues write four entries a cycle
  between them, half an entry a queue, and the other groups load only
  during drains, reads and configuration. From the typical Liberty a scan
  flip-flop's clock pin takes 20.5 fJ a cycle (2.4 uW at 115 MHz), so
  gating removes at least the 9.9 mW that the 4,412 registers' clock pins
  draw, less about 0.3 mW for the gates. The clock pin energy does not
  explain the other 9.6 mW that the report gives these registers, and the
  gated branches of the leaf tree stop too, but we count on neither in
  advance. That gives a block of at most 106 mW
  from the clock pins alone and about 97 mW if most of the rest goes,
  against the target of 102 mW.

Measured on the layout of release 1.2 (run release-1.2), from the same
report at the same workload activity:

.. list-table::
   :header-rows: 1

   * - part of the top
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - bank queue entries
     - 8.01
     - 0.88
   * - drain engine frame buffers
     - 3.50
     - 0.13
   * - FIFO storage
     - 4.64
     - 0.23
   * - drained words from the banks
     - 1.89
     - 0.07
   * - configuration buses
     - 1.46
     - 0.01
   * - the 124 clock gates
     -
     - 0.24
   * - other registers
     - 7.57
     - 7.58
   * - ``clk_core`` clock tree
     - 7.53
     - 2.86
   * - ``clk_link`` clock tree
     - 0.84
     - 0.38
   * - repair and port buffers
     - 4.35
     - 3.09
   * - other logic
     - 0.99
     - 0.90
   * - the top's own logic
     - 40.78
     - 16.35
   * - block
     - 115.94
     - 91.51

Synthesis gave 19,282 cells (run top-syn-2). The release run's figures are
in its record.

Lane combiner
-------------

All quantities are integers. ``S`` is ``LOG_SEGMENTS`` and ``s`` = log2(S).
``>>`` is an arithmetic shift (floor), and ``clamp(v, lo, hi)`` limits v to
[lo, hi].

Pedestal. Each code gets its pedestal correction, a 13-bit two's complement
register:

* ``x_hg = clamp(adc_hg + PED_HG, 0, 4095)``
* ``x_lg = clamp(adc_lg + PED_LG, 0, 4095)``

Log units. The same unit, with its own table, serves both codes. For x = 0
the unit takes x as 1.

* ``e`` = position of the leading one of x (0 to 11)
* ``m = (x << (11 - e)) & 0x7FF``, the 11-bit fraction below the leading one
* ``R = 11 - s``, ``k = m >> R``, ``r = m & (2^R - 1)``
* ``L = 4096 e + base[k] + ((slope[k] * r) >> R)``, 16 bits

Calibration adds the 18-bit two's complement gain offsets in the log
domain:

* ``Lh = clamp(L_hg + GAIN_HG, 0, 131071)``
* ``Ll = clamp(L_lg + GAIN_LG, 0, 131071)``

Crossfade. Below the high-gain ceiling the high-gain value is used. Over the
256 codes up to the ceiling it hands over linearly to the low-gain value:

* ``w = clamp(CEILING - x_hg, 0, 256)``
* ``Lx = Ll + ((w * (Lh - Ll)) >> 8)``, 17 bits

Antilog:

* ``n = Lx >> 12`` (0 to 31), ``g = Lx & 0xFFF``
* ``R' = 12 - s``, ``k = g >> R'``, ``r = g & (2^R' - 1)``
* ``M = 4096 + base[k] + ((slope[k] * r) >> R')``, with the EXP table
* ``charge = min((M << n) >> 12, 0xFFFFF)``

A sample with ``x_hg = 0`` and ``x_lg = 0`` has charge 0. The saturated flag
is set when ``adc_lg`` is 4,095 or the charge before the limit exceeds
0xFFFFF.

Tables. Each entry holds a 12-bit base and a 10-bit slope. Their reset
values give an ideal log2 and 2^x, with ``rnd(v) = floor(v + 0.5)``:

* log, both units: ``base[k] = rnd(4096 log2(1 + k/S))``,
  ``slope[k] = rnd(4096 log2(1 + (k+1)/S)) - base[k]``
* antilog: ``base[k] = rnd(4096 * 2^(k/S)) - 4096``,
  ``slope[k] = rnd(4096 * 2^((k+1)/S)) - 4096 - base[k]``

The largest reset slope is 358 at S = 16, so 10 bits hold every S. With the
reset calibration a high-gain code x gives a charge close to x, and a
low-gain code one close to eight times its value, which is the nominal gain
ratio that GAIN_LG's reset value of 3 octaves (12,288) stands for. The floor
in the antilog keeps the error within 0.2% only from a high-gain code of
about 500 and a low-gain code of about 63 upward. Below that the charge is up
to 2 counts low (high gain), or 12 counts low to 8 counts high (low gain),
as the reference model's accuracy table shows.

Each table entry and each calibration register is a register behind its
own clock gate, which its write opens for one cycle.

Phase binner
------------

``phase_rf`` and ``phase_bucket`` give lane 0's sample time. A lane adds its
14-bit interleave offset, in 1/4,096 bucket, to place its own sample:

* ``t = phase_rf + PHASE_OFFSET`` (15 bits), ``sub_bin = (t >> 6) & 63``
* ``b = phase_bucket + (t >> 12)``, ``N`` = RING_BUCKETS (1,024 for 0 or
  over 1,024)
* lane bucket ``q = b - N`` if ``b >= N``, else ``b``. The tag carries
  ``q & 0x3FF``.
* window offset ``d = q - WINDOW_START``, plus ``N`` if negative
* in window when ``d`` is not negative and ``d < 64``, with
  ``bin = {d[5:0], sub_bin}``. A window start at or above N leaves ``d``
  negative, so no sample is in the window.

The offsets' reset values, 0, 3,562, 7,123 and 10,685, are the 2.174 ns
lane spacing of the 460 MS/s digitizer in 1/4,096 of a 2.5 ns bucket
(3,561.7 units a lane, rounded). ENABLE resets to 1, so the histogram arms
by itself after reset with these offsets. The wrap at ``N`` keeps a
ring that is not 1,024 buckets long correct at the turn boundary: with
N = 800, ``phase_bucket`` = 799 and ``phase_rf`` = 0, lanes 2 and 3 are
tagged 0 and 1. The detector must give ``phase_bucket`` below N, since a
larger value is reduced only once.

Bins, banks and addresses
-------------------------

.. list-table::
   :header-rows: 1

   * - field
     - bits of bin
   * - bank (0 to 7)
     - bin[5:3], that is sub_bin[5:3]
   * - partition
     - bank[2:1]
   * - bank in partition
     - bank[0]
   * - address (0 to 511)
     - {bin[11:6], bin[2:0]}

At the reset offsets the lanes lie 3,562 units (about 55.7 sub-bins)
apart. The bank follows the phase within the bucket, where the four samples
of a cycle lie at least 534 units apart (lane 3 from lane 2, and lane 1
from lane 0), more than a bank's 512. They therefore fall in four different
banks at every one of the 4,096 values of ``phase_rf``, and the sustained
uniform-phase workload never puts two updates in one bank in a cycle.

Crossbar and allocator
----------------------

Each lane offers at most one update a cycle, {bin, charge}, from its east
output register. Each of the 8 banks has an 8-entry queue in the top. In
each cycle:

1. Each queue with an issuable operation issues one (see Drain and clear).
2. The allocator takes the offered updates in lane order starting at lane
   ``(c + 1) mod 4``, where c counts cycles from 0 in the cycle in which the
   first sample after the core reset is in the west input register. An
   update is
   accepted when its bank's queue had fewer than 8 entries at the start of
   the cycle, less the updates already accepted for it in this cycle. A slot
   freed by this cycle's issue is free from the next cycle.
3. Each lane gets its grant bit one cycle after it offered, and counts the
   update as accepted or dropped.

A queue issues its operations in the order they were accepted. A queued
operation reaches its bank's first register (B0) three cycles after it
issues, and a drained value is back at the drain engine ten cycles after the
operation left its waiting slot.

Queue storage. Each bank's queue is a ring of 8 entries of 29 bits (a
9-bit address and a 20-bit charge) with a write pointer, a read pointer and
a count. The entries form four columns, entry e in column e mod 4. The
lanes accepted into one bank in one cycle have ranks 0 to 3 in the cycle's
lane order and write the entries from the write pointer on, one each, so
each column takes at most one of them. Each bank therefore has one
four-way select a column, which picks the lane whose target entry lies in
that column, and both entries of the column take their data from it.

Each entry is a register behind its own clock gate (``sg13g2_slgcp_1``),
opened by the entry's write, so an entry takes a clock edge only in the
cycle in which it is written and has no hold path. The entries keep their
asynchronous reset. An entry's address reaches ``op_addr`` in idle cycles,
so the reset value is visible at the allocator's outputs from the first
cycle. A queue is read through one 8-way select on the read pointer.

Drain and clear
---------------

A drain or clear operation waits beside its bank's queue. It issues in the
first cycle in which the queue is empty at the start of the cycle, or in
its ninth cycle of waiting, ahead of any queued update. A queued update then
waits one cycle more, so under a phase that never moves every such
operation can cost one dropped update, which is counted. The reference
model gives 506 drops for each lane in the window for a whole drain under a
fixed phase: the first six operations of a bank fill its queue to 7 entries,
and every later one costs one update.

The drain engine walks the bins from DRAIN_FIRST (a multiple of 8) to
4,095 in frames of 8 bins. The 8 bins of a frame are addresses 8j to 8j+7
of one bank. Drained values return from the bank in issue order.

The engine keeps two frame buffers of 8 bins. It issues a frame's drains
only into a free buffer, so every drain in flight has room, and fills the
buffer as the values return. Each bin of a buffer is a 48-bit register
behind its own clock gate, opened in the cycle in which that bin is
filled. A full buffer is copied word by word into the
drain crossing FIFO. The buffer stays held until the link domain reports,
through a synchronized toggle, that the frame's CRC word was taken. After a
link reset the engine flushes its side of the FIFO, sends every held frame
again in order with its own sequence number, stops issuing new frames,
and ends the drain with STATUS bit 4 set. DRAIN_LAST then names the last
bin of the last frame that the link reported taken.

A clear walks all 4,096 bins with clear operations in the same way and
returns nothing.

After a core reset every bank writes 0 to its 512 words on its own, one a
cycle, and reports done. The top arms the histogram when all eight banks
have reported done and CONTROL bit 0 is set. Clearing CONTROL bit 0 disarms
it. A drain or clear command that arrives earlier is held in the core
registers until all eight have reported done (interface note, Ordering
where requests meet).

Histogram bank
--------------

Each bank is a two-port 512x32 SRAM of sums and a two-port 512x16 SRAM of
counts, read on port A and written on port B, with the same address and
timing. An operation takes these cycles in the bank:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - B0
     - operation registered at the partition's east edge
   * - B1
     - operation registered beside the bank, address compared against the
       three operations ahead of it
   * - B2
     - read on port A
   * - B3
     - DOUT registered in a flop at the SRAM pin
   * - B4
     - select the forwarded or read value, saturating add (or 0 for drain and
       clear), result registered
   * - B5
     - result written on port B; a drain also returns the old value

Clock to DOUT at the slow corner is 6.6 to 6.9 ns, 7.3 to 7.7 ns with the
11% late derate, against 7.74 ns of the 8.00 ns period less the
uncertainty, so the read lives on the SRAM clock's advance over the
register side (floorplan note) and no logic stands between DOUT and its flop. A read of an
address that one of the three operations ahead of it will write has not seen
that write, including a write on port B in the same cycle, for which the
macro has no conflict handling. The bank then uses the newest of those
results. This window of three is the one-cycle accumulate loop: the result
register feeds back through a select into the adder.

Lane pipeline and latency
-------------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - 0
     - partition, west edge
     - input registers for the lane and the phase word
   * - 1
     - partition
     - pedestal add, leading-one detect and normalize, phase offset add
   * - 2
     - partition
     - log segment select, sub-bin, bucket wrap
   * - 3
     - partition
     - slope times residual, add base and exponent, window offset
   * - 4
     - partition
     - gain offsets, crossfade weight, difference of the two logs
   * - 5
     - partition
     - weight times difference, crossfade blend
   * - 6
     - partition
     - antilog segment select
   * - 7
     - partition
     - antilog interpolation
   * - 8
     - partition
     - shift and saturate, stream word and update formed
   * - 9
     - partition, east edge
     - output registers
   * - 10
     - top, east edge
     - ``stream_out`` registers

The plan uses 10 of the 11 cycles allowed and keeps one spare. Stages 1 to
8 are placed progressively eastward across the 3 mm partition.

Clocks and resets
-----------------

``clk_core`` (8.00 ns) and ``clk_link`` (12.5 ns) are asynchronous. In
``shift`` both run at 40 ns. Crossings are three asynchronous FIFOs with
Gray pointers and two-stage synchronizers: configuration commands into
``clk_core`` (8 entries), drain words into ``clk_link`` (16 entries) and
read responses into ``clk_link`` (4 entries). The drain FIFO's core side
counts only drain words.

Core reset sequence. ``rst_core_n`` is first sampled in ``clk_link`` by a
two-stage synchronizer, whose output closes ``link_cfg_ready`` and
``link_ro_valid`` at a ``clk_link`` edge. At the next edge an acknowledge
flop sets, and the core reset, both sides of every crossing with every
FIFO word, and the framer's frame in progress are reset at once, without
waiting for a clock. While ``rst_link_n`` is low the core reset
asserts directly. The core reset request is the acknowledge while
``rst_core_n`` is still low, so release starts as soon as the pin rises: the
core reset synchronizer lets go after two ``clk_core`` edges and the core
sides of the crossings two edges later, and the command FIFO's words leave
reset after two ``clk_link`` edges (``u_link_storage_sync``). The
core-running flag then passes back through two ``clk_link`` stages and the
port reopens at the next edge, provided the command FIFO's words have left
reset.

Worst-case times, each with one synchronizer stage resolving late. The
release of ``rst_core_n`` takes four ``clk_core`` edges and three
``clk_link`` edges (32 ns and 37.5 ns, and one period of each more with the
late stages). After ``rst_link_n`` rises the core's four edges overlap the
link side's, so that time does not follow the core period.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - port closed after ``rst_core_n`` falls
     - 50 ns (37.5 ns without the late stage)
   * - core logic in reset after ``rst_core_n`` falls
     - 62.5 ns
   * - port open after the later release
     - 90.0 ns (69.5 ns without)
   * - port open after ``rst_link_n`` rises
     - 75 ns

A core reset pulse shorter than about 62.5 ns can close the port without
resetting the core, so the 100 ns minimum covers the worst case with 37.5 ns
to spare.

Link reset. ``rst_link_n`` is asynchronous to both clocks and reaches each
of them only as data, through a two-stage synchronizer of that clock. In
``clk_link``, ``u_link_reset_sync`` asserts the reset of the link domain and
of the link sides of the crossings just after the second ``clk_link`` edge
after ``rst_link_n`` falls (the third with a synchronizer stage resolving
late), so every register it clears is cleared before the next edge. Both
ports close at that edge, and words taken at the edges before it are taken.
In ``clk_core``, ``u_core_xfifo_sync`` asserts the reset of the core sides
(``core_xfifo_rst_n``) just after the second ``clk_core`` edge (third). No
register outside either reset samples a half-cleared value: the command
FIFO's words, which the core side reads until its own reset, are reset with
the core reset request, and the drain and response FIFOs' words, which the
link side reads, with the core reset, so a link reset alone clears no FIFO
word. Either side's Gray pointer jumps to 0 when it clears, which the other
side's synchronizer can take as any mixture of the two values. The link
side clears at least one ``clk_link`` period after the fall, so its mixture
reaches the core's registers no sooner than the fourth ``clk_core`` edge,
and the core side clears after the second ``clk_core`` edge, so its mixture
reaches the link's registers no sooner than the third ``clk_link`` edge.
Each side is in reset by then, since a stage resolves late only when the
fall lies at an edge of its own clock. Both resets are released two edges of
their clock after ``rst_link_n`` rises. The drain engine flushes its FIFO
side and holds its frames for sending again. It takes the edge of the
frame-taken toggle one stage after the toggle's synchronizer, at the fourth
``clk_core`` edge after the toggle changes, so the toggle's restart at a
link reset meets a detector that the synchronized reset has already cleared.
After power-up the link domain is unknown until the second ``clk_link``
edge, so both clocks must run during the reset; with both pins low the core
reset request asserts at once.

The synchronized core reset fans out to the four partitions, and is timed
for recovery and removal, so every copy leaves reset in the same cycle.
``scan_mode`` bypasses the reset synchronizers, and clock gates take
``scan_en`` on their test enable.

Clock gates. Registers that are written together and hold their value
otherwise sit behind a clock gate of their own, the kit's
``sg13g2_slgcp_1``, whose enable is the group's write. Its latch takes the
enable while the clock is low, so the enable must settle before the rising
edge at the gate. The test enable of every gate is ``scan_en`` or its
group's reset, so in scan shift every gated register shifts on every edge.
The gates are also open while the reset of their own registers is
asserted, because a two-state simulator would otherwise load a register
whose reset was held low from power-up only on a clock edge that the gate
lets through. A link reset alone opens no gate, so the frame buffers keep
their held frames, which are sent again after it.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - registers each
     - clock and reset
     - enable
   * - bank queue entries
     - 64
     - 29
     - ``clk_core``, core reset
     - the entry's write
   * - drain engine frame buffer bins
     - 16
     - 48
     - ``clk_core``, core reset
     - the bin's fill
   * - drain FIFO words
     - 16
     - 33
     - ``clk_core``, core reset
     - the write to that word
   * - response FIFO words
     - 4
     - 48
     - ``clk_core``, core reset
     - the write to that word
   * - command FIFO words
     - 8
     - 48
     - ``clk_link``, core reset request through ``u_link_storage_sync``
     - the write to that word
   * - drained word from a bank (``rd_sum``, ``rd_count``)
     - 8
     - 48
     - ``clk_core``, core reset
     - the bank's read valid from the partition
   * - configuration request to a partition (``lane_cfg_addr``,
       ``lane_cfg_wdata``)
     - 4
     - 43
     - ``clk_core``, core reset
     - the lane's request valid
   * - configuration read data from a partition (``cfg_rdata``)
     - 4
     - 32
     - ``clk_core``, core reset
     - the lane's read valid

The boundary registers of the last three groups are read only in the cycle
after they load, together with the valid that loaded them. A partition
takes the request address and data only with its request valid, and the
core registers and the drain engine read the read data and drained words
only with their valid, so the values they hold between loads are never
seen at a port.

A read that is waiting in the command or response FIFO, or held in the
core registers, when a reset of either domain comes is lost with it, and
gets no response frame. A write waiting or held there is either carried out
whole or lost whole.

Partition ports
---------------

Every east-edge port of ``skua_lane`` is registered inside the partition at
its edge. On the top's side the operation, configuration and drained-value
ports are registered within about 150 um of the edge. The update and stream
ports are not registered again: the allocator's grant register and the
``stream_out`` registers take that place, since the grant must return one
cycle after the offer and the stream latency is 10 cycles. Vectors
for the two banks hold bank 0 in their low half.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - east, middle
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - east
     - synchronized core reset, active low
   * - ``lane_id``
     - in
     - 2
     - east
     - lane number, tied off in the top
   * - ``adc_hg``, ``adc_lg``
     - in
     - 12 each
     - west
     - the lane's codes
   * - ``phase_rf``, ``phase_bucket``
     - in
     - 12, 10
     - west
     - the phase word
   * - ``stream_word``, ``stream_valid``
     - out
     - 32, 1
     - east
     - tagged word, cycle 9
   * - ``upd_valid``, ``upd_bin``, ``upd_charge``
     - out
     - 1, 12, 20
     - east
     - update offered, cycle 9
   * - ``upd_grant``
     - in
     - 1
     - east
     - the update offered one cycle earlier was accepted
   * - ``hist_armed``
     - in
     - 1
     - east
     - the histogram is armed
   * - ``clear_done``
     - out
     - 1
     - east
     - both banks have finished the clear after reset
   * - ``op_valid``, ``op_kind``, ``op_addr``, ``op_charge``
     - in
     - 2, 4, 18, 40
     - east
     - one operation for each bank. Kind 0 update, 1 drain, 2 clear. A bank
       drops every operation offered before its ``clear_done``, because its
       own clear owns the pipeline. The top offers none then: updates need
       the armed flag and drain and clear commands wait in the core
       registers, both until every ``clear_done`` is set
   * - ``rd_valid``, ``rd_sum``, ``rd_count``
     - out
     - 2, 64, 32
     - east
     - drained values, in issue order for each bank, at the sixth
       ``clk_core`` edge after the edge that takes the drain on ``op_valid``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 11, 32
     - east
     - register access for this lane, one cycle each
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - east
     - read data, two cycles after a read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - east
     - scan chains of the partition

Spare cells and metal-only changes
----------------------------------

Release 1.2 held no spare cell, so any change after masks are made would
need every mask again. The block serves in the tunnel for twenty years,
and the changes most likely to be asked of it there are small: a gate in a
lane's configuration or counters, a register bit at the top, a different
decode or read-back, a per-lane bit at a partition's east edge. Release 1.3
therefore adds spare cells to the base layers of both levels, with the
function of release 1.2 kept port for port. Its base masks are made before
any such change is known, so a later change must keep them. Release 1.4
makes the first one, the lane mask of the Skua-LDM interface note, in the
metal layers alone.

.. list-table::
   :header-rows: 1

   * - release
     - base layers (wells, implants, Activ, GatPoly, Cont)
     - metal layers (Metal1 up, vias)
     - function
   * - 1.3
     - release 1.2's cells in the same places at both levels, spares in
       free sites
     - release 1.2's wires, and new wires for the spares' ties only
     - release 1.2's
   * - 1.4
     - those of 1.3, unchanged
     - the lane mask and the revision, wired on spares of the top
     - release 1.3's, with LANE_MASK and ID 0x534B4C02
   * - 2.0
     - new at both levels, spares placed with the other cells
     - new
     - release 1.4's at 125 MHz, with PHASE_OFFSET reset to a 2.000 ns
       spacing and ID 0x534B4C20
   * - 2.1
     - those of 2.0, unchanged
     - the mark of a masked lane and the revision, wired on spares of the
       top
     - release 2.0's, with bit 31 of a masked lane's word set and ID
       0x534B4C21
   * - 3.0
     - new at both levels, spares placed with the other cells
     - new
     - release 2.1's with the repairs of Release 3.0 and ID 0x534B4C30
   * - 4.0
     - the partition's of 3.0, new at the top
     - the partition's of 3.0, new at the top
     - release 3.0's with the repair of Release 4.0 and ID 0x534B4C40

Spare plan
~~~~~~~~~~

Spares stand in clusters of 23 cells. The mix builds small logic and
registers, and it is the same at both levels, so that one mapping script
serves both:

.. list-table::
   :header-rows: 1

   * - cells
     - kind
     - for
   * - 2
     - ``sg13g2_sdfrbpq_1``
     - a register bit, the scan flop with asynchronous reset that both
       levels use (reset to 0; a bit that resets to 1 is stored inverted,
       as synthesis does)
   * - 2, 2, 2, 1, 1, 1
     - ``mux2_1``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``,
       ``xor2_1``
     - enables, decodes, read-back and compare logic
   * - 2
     - ``inv_1``
     - polarity
   * - 2
     - ``buf_2``
     - local fan-out
   * - 1
     - ``buf_8``
     - a repeater for a net across the top's east column, and a new clock
       leaf for spare flip-flops
   * - 2
     - ``dlygate4sd3_1``
     - hold repair, of a scan hop in shift mode among others
   * - 5
     - ``tielo``
     - every input tied low, at most eight inputs to a tie cell (the
       cells' fanout limit)

A cluster covers 346.6 um2. Every output is left open. A spare
flip-flop's clock, reset, data, scan input and scan enable are all tied
low, so that it holds 0 from power-up (its reset is held) and loads no
clock tree. The sign-off command and the own checks see these flops as
constant registers without a clock. An ECO that uses one joins:

* its clock to an ungated ``clk_core`` leaf with room under the fanout of
  8 and the 0.4 ns clock transition limit. At release 1.3 every leaf of the
  top already drove 8 registers, so at the top a spare ``buf_8`` became a new leaf,
  fed from the nearest net of the ungated tree with room. A leaf below a
  clock gate is never used, because a bit there loads only when the gate
  opens, and a ``clk_link`` leaf cannot hold a core-domain bit.
* its reset to a net with room in the reset tree of the register whose
  reset it must share (for LANE_MASK, that of ``control_enable``, the core
  reset).
* its scan enable to a net with room in the ``scan_en`` tree, of the same
  polarity as the neighbouring flops'.
* its scan input and output into a chain, after a flop of the same leaf
  or, on a new leaf, of a leaf fed from the same tree net. Synchronizer
  stages are never neighbours. Chains stay under 1,000 flops (the longest
  has 870).

runs/spare-flops-1.3-skua_ldm.csv and runs/spare-flops-1.3-skua_lane.csv
list every spare flip-flop with its tie and the nearest ungated leaf, and
that leaf's path to the root. The partition has one ungated leaf with
room, 700 um from the nearest spare, so an ECO there would take a new leaf
too.

Clusters are placed on a regular grid over each level's standard-cell
rows, with more of them beside the logic that changes most:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - beside the logic
     - clusters
     - cells
     - area (um2)
   * - partition
     - 4 x 2 over the rows below the SRAM halo
     - 2 at the lane configuration, 1 at the counters
     - 11
     - 253
     - 3,812
   * - top
     - 3 x 16 over the east column, 4 in the west strip
     - 4 at the configuration decoder and top registers, 4 at the drain
       engine and framer, 2 at each partition's east edge by its boundary
       registers
     - 68
     - 1,564
     - 23,565

The partition's outline is fixed, and its routed utilization was 51.76%
against the target of 52%. Its spare area is derived from the headroom to
that target, 4,128 um2 of cells on the core of 1,689,660 um2, and stays
well under the 52.5% that the plan allows. The 11 clusters take 3,812 um2
and put the routed partition at 51.98%. Most of the spares go to the top,
which has no utilization target. With each partition placed four times,
the block holds 112 clusters.

Each spare holds its inputs low and toggles nothing, so it adds leakage
only, under 0.1 mW for the block at the typical corner.

Inserting the spares
~~~~~~~~~~~~~~~~~~~~

At release 1.3 spares went into each level's routed layout (the partition's after routing,
the top's after its hold ECO), with every existing cell in place. A
cluster's cells take the free sites nearest its point, in rows within six
of it. A site is free where no cell stands and no wire of Metal1 or Metal2
passes over it (with 0.24 um to spare), so that the new pins are reachable
without moving a wire. Fill cells under a spare give way, and the rows are
filled again. The tie nets are then routed in a scratch session that turns
every other net into special wiring, so that the router cannot move it,
and only the new wiring is spliced into the layout. The sign-off
configuration of each level compares the final layout with its routed
layout before the spares (``[frozen]``, keeping placement, pins and
outline). An own check compares every clock trunk net wire for wire with
release 1.2 (Skua-LDM checks, Trunk wires and spare flip-flops).

The spares' tie wires change the coupling of their neighbours, and so the
partition's timing views, by up to a picosecond. The top's layout up to its
hold ECO is therefore built on the partition's views of its routed layout
before the spares, which equal release 1.2's, and only the top's spare
stage, its final stage and sign-off read the views of release 1.3.

At release 1.3 a digest of each level's base layers is committed
(eco/base-1.3-skua_lane.digest and eco/base-1.3-skua_ldm.digest): every
cell's name, master, place and orientation, and a hash by geometry of each
base layer of the filled GDS (Skua-LDM checks, Base layers). Every layout
stage runs at a fixed thread count, so that the base repeats exactly, and
the released DEF and GDS are kept with the hand-off manifest.

ECO method
~~~~~~~~~~

A change after release 1.3 is made as an ECO. rtl/, tb/, tests/, model/
and the flow stay as released, so ``make signoff`` rebuilds the released
base. The change stands as patches in eco/, which make applies to a copy
under build/eco/src. The steps, as release 1.4 took them:

#. The patched RTL is synthesized by the top's own synthesis script, and
   register names match those of release 1.3. The changed and new
   registers' cones in that netlist are compared with those of 1.3, and
   the difference is written as the smallest set of gate edits at the
   points where the two differ, on spare kinds (eco/lane_mask.tcl at
   release 1.4). A new
   gate is the nearest free spare of its kind to the cells it joins, and
   the stage stops when no spare of a kind is left.
#. The rebuilt 1.3 base is compared with its committed digest, and the
   build stops on any difference.
#. A scripted stage applies the edits to the rebuilt 1.3 top: spares are
   reconnected, no cell is placed, moved or resized, a spare's inputs
   either join the patch or stay on their tie, and nets longer than the
   repeater distance (400 um) go through spare ``buf_8`` repeaters. The
   stage stops on a floating input or a net over 8 loads. The changed nets
   are routed with every other net held and spliced in, and the metal
   fill is drawn again.
#. The ECO configuration (signoff/skua_ldm_eco.toml at release 1.4, with
   the top's locked limits) proves the patched netlist equivalent to the resynthesized
   patched RTL and to the patched RTL, and its ``[frozen]`` table keeps base
   layers, pins and outline against the 1.3 top. It runs every check of
   the top's own sign-off, with the patched bench, and every own check runs
   on the patched top: clock transition, trunks and their wire comparison
   with 1.3, TopMetal2 spacing, floorplan figures, the slack table, flat
   timing and balance, scan shift through every chain, four-state reset,
   current density, fill timing and the model's check. An own check
   compares the base layers of the 1.3 and 1.4 filled GDS layer by layer.

The lane mask of release 1.4 takes 42 spares of the top: 4 flip-flops,
5 ``mux2_1``, 10 ``and2_1``, 5 ``or2_1``, 1 ``nor2_1``, 4 ``inv_1``,
9 ``buf_8`` (8 repeaters on the masks' way to the partitions' east edges
and a new clock leaf) and 4 ``buf_2``. A net of release 1.3 whose pins all
stand more than 200 um from a new load reaches it through a ``buf_2``
beside its driver, so that a small gate of the old logic does not drive a
long new wire (the first trial left one such net at 1.12 ns of
transition). The CONTROL write enable, the CONTROL and ID
selects and the top-read strobe were all found as nets of 1.3, so no
decode is rebuilt. The four armed registers ``lane_hist_armed[0]`` to
``[3]`` of release 1.3, one beside each partition's east edge, take the
mask through an AND gate each.

A metal-only change has limits, and a request is screened against them
first. No cell can be added, so there is no new clock gate, synchronizer,
port or antenna diode, at most two flip-flops a cluster, and a long net
must find spare repeaters on its way. A change inside the partition must
be made in all four placements alike, and it needs new partition views and
the top's timing again. A ``clk_link`` register needs a ``clk_link`` leaf.
Where part of a change cannot be wired on the spares in metal alone, it is
not forced into the base: it stays open, with what was missing.

Release 2.0
-----------

Release 2.0 is the spectrometer of release 1.4 with ``clk_core`` at
8.00 ns in ``func`` and every other limit as before:
throughput 4 samples a cycle, drops under 0.1%, the stream latency of 10
cycles, the I/O delays in ns (the ADC's and the detector's output timing
does not shrink with their rate), ``clk_link`` at 80 MHz, shift at 25 MHz,
the uncertainties of 260 and 50 ps, corners, derates, outline and
utilization. Its limits are each level's 2.0 limits file, included ahead of
the specification's, so the 8.00 ns clock binds and the 8.70 ns one is met
through it. The block's power goal scales to 110 mW (102 mW times
125/115 is 110.9 mW, rounded down), since the power is nearly all dynamic.
The aging derate is the grade's 6% (constraints note), which takes no clock rate, and
static IR drop grows with the current, to about 0.064% in the partition
and 0.145% at the top from release 1.4's figures, against 1.2% and 0.8%.

Function. The lane mask and the revision of release 1.4 are part of the RTL,
the model and the bench. Ports, registers and the stream latency are those
of release 1.4, cycle for cycle, except for two reset values and the lane
mask's timing. ``PHASE_OFFSET`` reset to 0, 3,277, 6,554 and 9,830 (a 2.000
ns spacing), and ID read 0x534B4C20. LANE_MASK now reaches the lanes' armed
registers in the same cycle as ENABLE, one cycle later than at release 1.4,
so that one CONTROL write that clears ENABLE and a lane's mask bit together
no longer arms that lane for a cycle (interface note, Lane mask). A write of
the mask alone therefore takes effect one cycle later than at release 1.4,
and the lane sends one more cycle of updates. The low byte of ID holds the
base revision in bits 7:4 and the metal revision in bits 3:0, so a later
metal-only change on the 2.0 base reads 0x534B4C21. Times given in core
periods are worked at 8.00 ns: the reset reopening above, and the bounds of
one core period in the constraints (the reset pins' assertion and
``lane_id``, 8.00 ns, and the configuration port's ``link_cfg_ready`` after
``rst_link_n``, 2.4 ns, which is the period less its 5.6 ns budget; Skua-LDM
constraints note).

Timing. Every setup path with a fixed budget in ns loses 0.70 ns against
release 1.4 (a budget given as a share of the period loses half that).
We take at least +0.20 ns of aged setup at the slow corner as the target
at every level, flat and in the fill's estimate, with every hold as
before:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.4 at 8.70 ns
     - estimate at 8.00 ns
     - target
     - release 2.0
   * - partition, port paths under its own budgets
     - +0.768 ns
     - about +0.07 ns
     - +0.20 ns
     - +0.345 ns
   * - top, a phase input through its hold delay cells
     - +0.841 ns
     - about +0.14 ns
     - +0.20 ns
     - +1.053 ns
   * - flat timing across the levels
     - +0.761 ns
     - about +0.06 ns
     - +0.20 ns
     - +0.863 ns
   * - fill timing estimate, flat
     - +0.593 ns
     - about -0.11 ns
     - +0.20 ns
     - +0.743 ns

The last column comes from run release-2.0, after the closure changes of
the floorplan and constraints notes.

The partition's estimate holds under its 1.4 budgets. Its budgets derived
again at 8.00 ns from flat timing give the top's side at least 0.2 ns at the
west edge (Skua-LDM constraints note), and under them release 1.4's
partition already reads -0.078 ns alone (``phase_rf``), -0.031 ns
(``cfg_rdata``) and -0.007 ns (``rst_core_n``), while flat timing through
the same pins keeps +0.132 ns or more (run lane-budgets-1). The new
partition layout must close those three groups.

The phase inputs' setup cannot be taken from their hold delay cells, which
hold their fast-corner hold at least 0.05 ns, so that gain comes from the
partition's phase budget or the clock's arrival. The partition keeps 52%
utilization without spares and below 52.5% with them, so timing repair at
8.00 ns has about 4,100 um2 of cell area left to 52% on the fixed outline
of release 1.3; the first synthesis and placement at 8.00 ns measure it.

Base layers. Both levels get new base layers, so the spares do not have to
fit around a finished layout:

* The spare clusters of the spare plan above are placed with the other
  cells and fixed before the clock tree.
* The clock tree leaves ungated leaves of a cluster's domain with a free
  load for every spare flip-flop within 200 um of it, so that the two
  flip-flops of one cluster do not count on the same free load, and the
  leaves still meet the 0.4 ns clock transition with that load added. At
  release 1.3 every ungated leaf of the top drove 8 loads, so the lane
  mask needed a new leaf.
* Decap cells go into the rows after hold repair and before detailed
  routing, so that the router sees their Metal1. In any region they take
  at most half of the free sites, so that the top's post-route hold ECO
  and later changes still find room. They go first around the SRAM row,
  the clock tree's root buffers and the bank queues. Utilization counts
  cells without fill and decap.

The floorplan note gives the order of the stages and the amounts.

Later changes. A change on the 2.0 base follows the ECO method above, with
the 2.0 layouts in place of release 1.3's: the patch stands in eco/, the
rebuilt base is compared with the 2.0 digests (eco/base-2.0-skua_lane.digest
and eco/base-2.0-skua_ldm.digest, committed with the release) before the
ECO stage, and the change's own configuration keeps the base layers, pins
and outline of the 2.0 top in its ``[frozen]`` table.

Releases 1.0 to 1.4 are rebuilt from their own commits. Each is judged
against the files locked in its time (its own tb/, vectors and limits
files, listed with their checksums in its release record and in
runs/locked-files-1.x.csv), since the head's
lock holds the 2.0 fragments and no longer the ECO configuration's limits.

Release 2.1
-----------

Release 2.1 is a metal-only change of the top on the 2.0 base. While lane
i is masked (LANE_MASK, CONTROL bits 7:4), bit 31 of ``fb_word<i>`` is 1,
as it already is for a saturated charge, so that the feedback serializer
can leave the lane's words out. Bits 30:0, ``fb_valid`` and the histogram
path are those of release 2.0, and a lane that is not masked sends exactly
the words of release 2.0. The mark joins bit 31 inside the word's valid
term, so every output stays 0 while ``fb_valid`` is low. In functional
mode (``scan_mode`` low) the mask cannot change during that time after a
core reset, because the earliest CONTROL write reaches it several cycles
after ``fb_valid`` rises. ID reads
0x534B4C21 (base revision 2, metal revision 1). The rule of the mark, with
its edges after a CONTROL write and the counts after a core reset, is
given in the interface note (Lane mask).

The change is made as an ECO by the method above, in the top's metal
layers alone, on spare cells of the 2.0 top. The base layers of both
levels, the partition, the constraints, the clock trees, the latency of 10
cycles and the throughput of 4 samples a cycle are held. The ECO
configuration (signoff/skua_ldm_eco.toml) keeps the base layers, pins and
outline of the rebuilt 2.0 top in its ``[frozen]`` table.

The mark is taken combinationally from the mask's register beside
``hist_armed``, so it changes at the same edge as the armed registers. A
flip-flop copy of the mask would move it an edge later and would not cure
a long net's transition, so long nets go through spare buffers, and a
spare flip-flop is used only for a measured setup miss. No cell is
placed, because a cell in the free sites that the half-site decap leaves
would change the base layers. For the same reason a hold miss is repaired
with the clusters' delay cells and buffers, not by the flow's hold repair,
which adds cells.

Release 3.0
-----------

Release 3.0 lays both levels out anew, base layers included, from the RTL
of release 2.1 with three repairs:

* A drain or clear command waits in the core registers until every bank
  has finished its clear after a core reset (Drain and clear).
* A link reset reaches the core sides of the crossings only through a
  ``clk_core`` synchronizer, and the command FIFO's words are reset with
  the core reset request (Clocks and resets).
* ``PHASE_OFFSET`` resets to the lane spacing of the 460 MS/s digitizer
  (Phase binner).

ID reads 0x534B4C30 (base revision 3, metal revision 0). Timing stays
closed at 8.00 ns, which meets the required 8.70 ns. Later changes on this
base follow the metal-only ECO method above, with the 3.0 layouts in place
of release 1.3's.

Release 4.0
-----------

Release 4.0 lays the top out anew from the RTL of release 3.0 with one
repair, and keeps the partition of release 3.0. Release 3.0 cleared the
link domain and the link sides of the crossings at once when
``rst_link_n`` fell, flop by flop at the reset net's own arrival times,
while the command FIFO's words, which that reset leaves, kept loading at
``clk_link`` edges. A fall just before an edge could write a half-cleared
packet over a waiting word. A link reset now reaches the link domain too
only through a synchronizer, and no FIFO word is cleared by a link reset
alone (Clocks and resets). ID reads 0x534B4C40 (base revision 4, metal
revision 0). Timing stays closed at 8.00 ns. Later changes on this base
follow the metal-only ECO method above, with the 4.0 layouts in place of
release 1.3's.
