Skua-LDM interface
==================

Skua-LDM is seen from outside through three groups of ports: the ADC lanes
and phase word on the west edge, the tagged charge stream to the feedback
serializer, and the link on the east edge. This note gives every port,
register, packet and frame, and the outcome wherever two requests meet on
one address or resource. The arithmetic of the lane path is in the Skua-LDM plan, which this note
refers to by section.

Ports of the top
----------------

All budgets count from the mean clock arrival at the registers, in mode
``func``. In mode ``shift`` both clocks run at 25 MHz and every port has a
10 ns budget each way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``adc_hg0`` .. ``adc_hg3``
     - in
     - 12
     - clk_core
     - 3.5 ns
     - high-gain code of lane 0 to 3, unsigned
   * - ``adc_lg0`` .. ``adc_lg3``
     - in
     - 12
     - clk_core
     - 3.5 ns
     - low-gain code of lane 0 to 3, unsigned
   * - ``phase_rf``
     - in
     - 12
     - clk_core
     - 4.7 ns
     - RF phase of lane 0's sample in its bucket, 1/4,096 bucket units
   * - ``phase_bucket``
     - in
     - 10
     - clk_core
     - 4.7 ns
     - bucket number of lane 0's sample
   * - ``fb_word0`` .. ``fb_word3``
     - out
     - 32
     - clk_core
     - 4.3 ns
     - tagged charge word of lane 0 to 3
   * - ``fb_valid``
     - out
     - 1
     - clk_core
     - 4.3 ns
     - the four words carry samples
   * - ``link_ro_data``
     - out
     - 32
     - clk_link
     - 5.6 ns
     - readout frame word
   * - ``link_ro_valid``
     - out
     - 1
     - clk_link
     - 5.6 ns
     - readout word offered
   * - ``link_ro_ready``
     - in
     - 1
     - clk_link
     - 5.6 ns
     - readout word taken
   * - ``link_cfg_data``
     - in
     - 16
     - clk_link
     - 5.6 ns
     - configuration packet word
   * - ``link_cfg_valid``
     - in
     - 1
     - clk_link
     - 5.6 ns
     - configuration word offered
   * - ``link_cfg_ready``
     - out
     - 1
     - clk_link
     - 5.6 ns
     - configuration word taken
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 115 MHz sample clock from the ADC, timed at 8.00 ns
   * - ``clk_link``
     - in
     - 1
     -
     -
     - 80 MHz link clock, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     -
     - max delay 8.00 ns (one ``clk_core`` period)
     - core domain reset, active low, asynchronous
   * - ``rst_link_n``
     - in
     - 1
     -
     - max delay 8.00 ns (one ``clk_core`` period)
     - link domain reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - both
     - 10 ns (shift)
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - static
     - test mode: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 40
     - both
     - 10 ns (shift)
     - chain inputs
   * - ``scan_out``
     - out
     - 40
     - both
     - 10 ns (shift)
     - chain outputs, no functional data

A transfer takes place on a rising ``clk_link`` edge where valid and ready
are both high. A sender may raise valid at any time and must hold the word
until it is taken. Skua-LDM raises ``link_ro_valid`` only with a word that
it will hold until taken, except that a reset of either domain ends the
offer (see Resets).

Scan chains 0 to 7 belong to lane 0, 8 to 15 to lane 1, 16 to 23 to lane 2
and 24 to 31 to lane 3. Chains 32 to 37 hold the top's ``clk_core``
registers and chains 38 and 39 its ``clk_link`` registers. No chain holds
registers of both clocks and none is longer than 1,000 flops.

Normal operation
----------------

Every core cycle each lane takes one sample pair and the shared phase word,
and 10 cycles later the four tagged words leave on ``fb_word0`` to
``fb_word3``. Latency is counted in ``clk_core`` edges from the edge that
loads the west input register to the edge that loads the east output
register. It is exactly 10, for every sample, with or without traffic on
the link.

The tagged word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - saturated: the low-gain code was 4,095 or the charge saturated at
       0xFFFFF. From release 2.1 it is also 1 while the lane is masked
       (see Lane mask)
   * - 30
     - in window: the lane bucket lies in the configured window, armed or
       not
   * - 29:20
     - the lane's bucket number
   * - 19:0
     - charge

``fb_valid`` is low while the core domain is in reset and for the 10
cycles after, until the first sample taken after the reset reaches the
output register. Outputs are 0 while ``fb_valid`` is low.

A sample whose lane bucket lies in the configured 64-bucket window is
offered to the histogram once the histogram is armed. Bin, bank and address
follow from the sample (the plan, section Phase binner). A sample in the window
before arming is counted as unarmed in its lane and is not histogrammed.

Each offered update either is taken by its bank's queue or is dropped,
and its lane counts it as accepted or dropped. Each accepted update adds
the charge to its bin's 32-bit sum and one to its 16-bit count. Both
saturate at their maximum and stay there until cleared.

The histogram is drained over the link on command, and each drained bin is
cleared in the same bank operation that reads it.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more updates to one bin in one cycle
     - all are applied. The saturating sum of non-negative charges does not
       depend on the order.
   * - more updates to one bank in one cycle than its queue has free slots
     - slots go to the lanes in rotating priority, starting from lane
       ``(cycle + 1) mod 4`` (the plan, section Crossbar and allocator). The
       others are dropped and counted.
   * - an update and a drain of one bin
     - the drained value holds every update issued to the bank before the
       drain operation issues. Updates still in the queue then are applied
       after the clear and appear in the next drain.
   * - an update and a clear of one bin
     - as for a drain: updates issued before the clear are lost with it.
   * - a drain or clear command while a commanded drain or clear runs
       (STATUS bit 1 or 2 set)
     - ignored, and STATUS bit 5 is set
   * - a drain or clear command during the banks' clear after a core reset
     - held in the core registers until all eight banks have cleared, then
       carried out. STATUS bit 5 is not set. Later packets wait behind it,
       and ``link_cfg_ready`` falls while the command FIFO is full. A drain
       then runs from DRAIN_FIRST to bin 4,095 and ends normally
   * - one COMMAND write with both bits set while idle
     - starts a drain. The clear is dropped and STATUS bit 5 is not set
   * - a table or calibration write while samples use it
     - the write takes effect at one ``clk_core`` edge. A sample uses, at
       each pipeline stage, the value that the register holds in that
       stage's cycle, so samples within four cycles of the edge may combine
       old and new values. The bench does not check charges of samples
       taken between the packet's last word and the write's read back.
   * - a register read during a drain
     - the response waits until the drain frame in progress on the link
       has ended, and is sent ahead of the next drain frame, so at most two
       drain frames end between the read's last packet word and its
       response. It never
       delays a drained bin past its frame, and no drained bin is lost.
   * - a reset of either domain in mid-packet
     - the packet is discarded. The decoder searches for a header again,
       and the next whole packet with a good CRC is carried out.
   * - a reset of either domain in mid-frame
     - see Resets
   * - a write and a read of one register in the order of packets
     - carried out in packet order, so the read returns the written value
   * - a LANE_MASK write while the lane's updates flow (release 1.4)
     - the mask takes effect at one ``clk_core`` edge of the lane's armed
       register. Updates offered before it are applied, those queued
       included, and every later in-window sample of a masked lane counts
       in UNARMED. Each in-window sample counts exactly once in ACCEPTED,
       DROPPED or UNARMED. The bench checks only that sum for samples taken
       between the packet's last word and the write's read back.

Configuration packets
---------------------

Configuration travels in packets of 16-bit words on ``link_cfg_data``.

.. list-table::
   :header-rows: 1

   * - word
     - write
     - read
   * - 0
     - sync, 0xC35A
     - sync, 0xC35A
   * - 1
     - header {op, target, address}
     - header {op, target, address}
   * - 2
     - data[31:16]
     - CRC-16
   * - 3
     - data[15:0]
     -
   * - 4
     - CRC-16
     -

The header holds op in bits 15:14 (01 write, 10 read), target in bits 13:11
(0 to 3 one lane, 4 all lanes, 7 the top) and the register's word address in
bits 10:0. The CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR) over the bytes of every earlier word of
the packet, sync included, most significant byte first.

The decoder drops words until it sees the sync word. The word after sync
must be a header with op 01 or 10. If it is the sync word itself, it starts
a new packet; any other word fails the header, which is counted in REJECTS,
and the search starts again with the next word. A packet is carried out only
when its CRC-16 matches. A mismatch is counted in REJECTS and the search
starts again with the next word. Reads of target 4 act on lane 0. Targets 5
and 6 are reserved: writes are ignored and reads return 0. A write to a
read-only register or an unused address is ignored, and a read of an unused
address returns 0.

Every read is answered by a response frame. Responses leave in packet order.
Packets are carried out one at a time in packet order, whatever their
target, so a response frame leaves after every earlier write has taken
effect.

Readout frames
--------------

Frames travel in 32-bit words on ``link_ro_data``.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - {sync 0xA5C3 [31:16], type [15:12], sequence [11:0]}
   * - 1
     - {first [31:16], length [15:8], header check [7:0]}
   * - 2 .. length+1
     - payload
   * - length+2
     - CRC-32

The header check is CRC-8 (polynomial 0x07, initial value 0, no reflection)
over the seven bytes of words 0 and 1 before it, most significant byte first.
The CRC-32 is that of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value and final XOR 0xFFFFFFFF, as zlib computes it) over the bytes of words
0 to length+1, each word most significant byte first. A receiver that loses
alignment finds the next frame by a word whose top half is 0xA5C3 and whose
header check matches.

.. list-table::
   :header-rows: 1

   * - type
     - frame
     - first
     - length
     - payload
   * - 1
     - drain
     - first bin, a multiple of 8
     - 12
     - for bins 2i and 2i+1 of the frame (i = 0 to 3): sum(2i), sum(2i+1),
       {count(2i+1), count(2i)}
   * - 2
     - read response
     - the request's header word
     - 1
     - the register's value

Drain frames are numbered by a 12-bit sequence counter of the core domain,
which starts at 0 after a core reset and counts every new drain frame. A
frame sent again after a link reset keeps its number, so a receiver must
discard a drain frame whose number it has already taken. Response frames are
numbered by their own 12-bit counter of the link domain, which starts at 0
after a reset of either domain.

Registers
---------

Registers are 32 bits wide, and unused bits read as 0.

Top registers (target 7), core domain:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x534B4C40
     - block identifier. Bits 7:4 hold the base revision and bits 3:0 the
       metal revision (0x534B4C01 up to release 1.3, 0x534B4C02 at 1.4,
       0x534B4C20 at 2.0, 0x534B4C21 at 2.1, 0x534B4C30 at 3.0)
   * - 0x001
     - CONTROL
     - RW
     - 0x1
     - bit 0: histogram enable (ENABLE). From release 1.4, bits 7:4:
       LANE_MASK, one bit a lane, reset 0 (see Lane mask)
   * - 0x002
     - COMMAND
     - WO
     -
     - bit 0: start a drain, bit 1: start a clear. Reads 0
   * - 0x003
     - STATUS
     - RO, W1C
     - 0x8
     - bit 0 armed, bit 1 drain busy (until the link has taken the CRC word
       of the drain's last frame), bit 2 clear busy (RO); bit 3 core
       reset seen, bit 4 drain cut by a link reset, bit 5 command ignored
       (write 1 to clear)
   * - 0x004
     - DRAIN_FIRST
     - RW
     - 0x0
     - bits 11:3: first frame of the next drain
   * - 0x005
     - DRAIN_LAST
     - RO
     - 0x0
     - bit 31: a frame was delivered; bits 11:0: last bin of the last drain
       frame delivered. A new drain keeps the old value until its own first
       frame is delivered, and only a core reset clears it

Lane mask
~~~~~~~~~

From release 1.4, CONTROL bit 4 + i masks lane i (``u_lane<i>``, whose
``lane_id`` is i, with inputs ``adc_hg<i>`` and ``adc_lg<i>`` and stream
word ``fb_word<i>``). A masked lane is held unarmed: the top's armed
register beside that partition's east edge (``lane_hist_armed[i]``) then
takes 0 in place of ``hist_armed``, so the lane sends no update and counts
its in-window samples in UNARMED, as every lane does while the histogram
is disabled. Up to release 2.0 its tagged stream to the feedback
serializer is unchanged, and from release 2.1 its words carry a mark in
bit 31 (see Lane mask).
The bank mapping is unchanged too, so drains and clears are as before and
the masked lane's samples are simply left out. With a fixed phase each
lane fills its own sub-bins, which then stay empty while that lane is
masked.

A write to CONTROL writes ENABLE and LANE_MASK together, and a read returns
both. From release 2.0 the mask leaves CONTROL through a register beside
``hist_armed``, so both fields reach the armed registers at the same
``clk_core`` edge (see Ordering where requests meet). One write that changes
both fields moves all the lanes it changes in the same cycle, and a write
that clears ENABLE and a lane's mask bit together leaves that lane unarmed
throughout. At release 1.4 the mask arrived one cycle ahead of ENABLE,
which passed ``hist_armed`` first, so a write of the mask alone now takes
effect one cycle later than it did then. Such a write then armed the lane for one
cycle and added its samples of that cycle, so software cleared ENABLE in
one write and the mask bit in the next.

LANE_MASK resets to 0 with the core reset, while the histogram re-arms by
itself when the clear after reset ends. Software that keeps a lane masked
therefore writes CONTROL again when STATUS bit 3 shows a core reset.
Releases 1.0 to 1.3 read bits 7:4 as 0 and ignore them on a write. At
release 1.4 the mask was made in the metal layers alone, on spare cells of
release 1.3, and ID read 0x534B4C02. From release 2.0 it is part of the
base's logic (Skua-LDM plan, Release 2.0). The 1.x values of ID predate the
split of its low byte into base and metal revisions, so they read as base
revision 0. After a core reset the histogram re-arms when the clear ends,
512 cycles (4.5 us at 115 MHz) after the core leaves reset, so a lane that
must stay masked is masked again within that time or its updates in
between are added.

From release 2.1, bit 31 of ``fb_word<i>`` is 1 while lane i is masked,
so that the feedback serializer can leave the lane's words out. A
saturated charge sets the bit as before.
Bits 30:0, ``fb_valid``, the latency of 10 cycles and the histogram path
are those of release 2.0, and a lane that is not masked sends exactly the
words of release 2.0. The mark follows LANE_MASK alone, so a lane held
unarmed by a clear ENABLE is not marked. It is taken from ``lane_mask``,
the register beside ``hist_armed``, and joins bit 31 ahead of the output
register inside the word's valid term, so every output stays 0 while
``fb_valid`` is low. At release 2.1 it is made in the top's metal layers
alone, on spare cells of the 2.0 top (Skua-LDM plan, Release 2.1).

We count ``clk_core`` edges from the edge at which CONTROL takes the write
(edge 0). ENABLE and the mask both reach ``lane_hist_armed`` at edge 2, and
the mark changes at that same edge:

.. list-table::
   :header-rows: 1

   * - edge
     - effect of a mask write on lane i
   * - 0
     - CONTROL takes the write
   * - 1
     - ``lane_mask[i]`` takes the new mask. ``fb_word<i>`` loads its last
       word under the old mask, which is the last marked word when the
       mask is cleared
   * - 2
     - ``fb_word<i>`` loads its first word under the new mask, which is
       the first marked word when the mask is set. ``lane_hist_armed[i]``
       takes the new mask
   * - 3
     - the lane's own armed register takes it
   * - 4
     - the lane's ``upd_valid`` follows. The first update is withheld
       (mask set) or offered (mask cleared, with ENABLE set)

The word loaded at edge 2 holds the sample that the west input register
took at edge -8, so the mark reaches samples taken up to 8 cycles before
the write. The lane decides whether to offer a sample in its cycle 8, from
its own armed register, so the first sample that the mask holds back or
lets through is the one taken at edge -5. The mark therefore leads the
histogram by three samples, those taken at edges -8, -7 and -6. With the
mask set their words are marked while their updates are still offered,
and with the mask cleared their words are unmarked while they still count
in UNARMED.

The mask cannot change while ``fb_valid`` is low after a core reset.
``lane_mask`` resets to 0 with the core, and the earliest CONTROL write
after the reset arrives well after the stream restarts. Counted from the
rise of ``rst_core_n`` with ``clk_link`` running, the RTL gives these
earliest edges:

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - edge
     - time, periods of 8.00 and 12.5 ns
   * - the core logic leaves its reset synchronizer
     - ``clk_core``
     - 2
     -
   * - ``fb_valid`` rises with the first sample's word
     - ``clk_core``
     - 13
     - 96 to 104 ns
   * - ``link_cfg_ready`` rises
     - ``clk_link``
     - 5
     -
   * - the five words of a CONTROL write are taken
     - ``clk_link``
     - 6 to 10
     -
   * - the decoder pushes the command into the command FIFO
     - ``clk_link``
     - 11
     - over 125 ns
   * - the write pointer has crossed the FIFO's two-stage synchronizer
     - ``clk_core``
     - 2nd after the push
     -
   * - the core registers hold the command
     - ``clk_core``
     - 3rd after the push
     -
   * - CONTROL takes the write (edge 0 above)
     - ``clk_core``
     - 4th after the push, 19 or later
     -
   * - ``lane_mask`` takes it
     - ``clk_core``
     - 5th after the push, 20 or later
     - over 157 ns

The mask thus changes at least seven ``clk_core`` edges (56 ns at 8.00 ns)
after ``fb_valid`` rises, and its first marked word follows one edge later. A
reset of the link as well, or a later packet, only delays the write. A
lane masked before a core reset therefore sends its first words after the
reset unmarked, until the write that masks it again takes effect. These
counts are derived from the RTL. The bench of release 2.1 measures them
in its run ``mask_reset``, which masks a lane before a core reset and
makes the earliest write after it.

In that run (seed 13, patched bench of commit 2bafbf4) the core was reset
alone four times with ``clk_link`` running, and edges are counted from the
rise of ``rst_core_n``:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_core`` edge
     - time after the rise of ``rst_core_n``
   * - ``fb_valid`` rises
     - 13
     - 99.5 to 101.9 ns
   * - ``lane_mask`` takes the mask
     - 21 to 23
     -
   * - the first marked word is loaded
     - 22 to 24
     - 173.5 to 187.5 ns

Over 18 more seeds ``lane_mask`` took the mask at edge 21 to 23, within
the bound of edge 20 or later given above. These edges, and the rule that
the mask cannot change while ``fb_valid`` is low, hold in functional mode
(``scan_mode`` low).

Top registers (target 7), link domain. The decoder reads and writes them
itself, in packet order, and a read's value travels with its response. The
port accepts no packet while either domain is in reset. They keep their
values through a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x040
     - LINK_STATUS
     - W1C
     - 0x0
     - bit 0: a core reset cut a drain frame of which at least one word
       had been taken
   * - 0x041
     - REJECTS
     - RO
     - 0x0
     - packets rejected by the decoder, 16 bits, wrapping
   * - 0x042
     - LINK_LAST
     - RO
     - 0x0
     - bit 31: a drain frame was sent whole; bits 11:0: last bin of the last
       drain frame whose CRC word was taken

Lane registers (targets 0 to 3, or 4 for a write to all lanes):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - LANE_INFO
     - RO
     - lane number
     - bits 1:0: ``lane_id``
   * - 0x001
     - PED_HG
     - RW
     - 0
     - bits 12:0: high-gain pedestal correction, two's complement
   * - 0x002
     - PED_LG
     - RW
     - 0
     - bits 12:0: low-gain pedestal correction, two's complement
   * - 0x003
     - GAIN_HG
     - RW
     - 0
     - bits 17:0: high-gain log offset, two's complement, 1/4,096 octave
   * - 0x004
     - GAIN_LG
     - RW
     - 12,288
     - bits 17:0: low-gain log offset, two's complement, 1/4,096 octave
   * - 0x005
     - CEILING
     - RW
     - 3,840
     - bits 11:0: high-gain crossfade ceiling
   * - 0x006
     - PHASE_OFFSET
     - RW
     - 0, 3,562, 7,123 or 10,685 by ``lane_id``
     - bits 13:0: interleave offset, 1/4,096 bucket
   * - 0x007
     - WINDOW_START
     - RW
     - 0
     - bits 9:0: first bucket of the window
   * - 0x008
     - RING_BUCKETS
     - RW
     - 1,024
     - bits 10:0: buckets in a turn. 0 and values over 1,024 act as 1,024.
       1 to 3 are not supported, since ``phase_bucket`` plus the lane's
       carry (up to 4) can then reach 2N and is reduced only once
   * - 0x010
     - ACCEPTED
     - RO
     - 0
     - updates taken by a queue, 32 bits, wrapping
   * - 0x011
     - DROPPED
     - RO
     - 0
     - updates refused by the allocator, 32 bits, wrapping
   * - 0x012
     - UNARMED
     - RO
     - 0
     - in-window samples before arming, 32 bits, wrapping
   * - 0x100 + k
     - LOG_HG[k]
     - RW
     - ideal log2
     - high-gain log table entry k: base in bits 11:0, slope in bits 25:16
   * - 0x200 + k
     - LOG_LG[k]
     - RW
     - ideal log2
     - low-gain log table entry k, as LOG_HG
   * - 0x300 + k
     - EXP[k]
     - RW
     - ideal 2^x
     - antilog table entry k, as LOG_HG

Table entries exist for k from 0 to ``LOG_SEGMENTS`` - 1. Higher addresses
in a table's range read 0 and ignore writes. The reset values are in the plan
(the plan, section Lane combiner).

Resets
------

Each domain has its own reset input, asynchronous to both clocks. The core
reset asserts the core domain without waiting for a clock. The link reset
enters each clock through a synchronizer, so the link domain enters reset
at the second ``clk_link`` edge after ``rst_link_n`` falls (the third with
a synchronizer stage resolving late), and after power-up the link outputs
are known from that edge. Release is synchronized inside the block. The
minimum length of either reset is
100 ns, which is 8 ``clk_link`` cycles and 11.5 to 12.5 ``clk_core``
cycles (a reset counted in core cycles lasts 13), and both clocks
must run during it. It covers the two-stage synchronizers each way, the
closing of the configuration port, and the flush of both sides of every
crossing FIFO. These times hold with ``clk_core`` at 8.00 to 8.70 ns and
``clk_link`` at 12.5 ns.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_core_n`` low, ``rst_link_n`` high
     - ``link_cfg_ready`` falls at a ``clk_link`` edge within four
       ``clk_link`` cycles (50 ns with a synchronizer stage resolving late), before the core logic enters reset, so no word
       is taken by a port whose logic is in reset. The core domain then
       resets. The stream stops (``fb_valid`` low), the histogram, lane
       counters, tables, queues, drain and crossing FIFOs are cleared, and
       STATUS bit 3 is set. A drain frame in progress on the link is cut
       without its CRC word, ``link_ro_valid`` falls, and LINK_STATUS bit 0
       is set. The decoder drops any partial packet, which REJECTS does not
       count.
   * - ``rst_link_n`` low, ``rst_core_n`` high
     - ``link_cfg_ready`` and ``link_ro_valid`` fall at the second
       ``clk_link`` edge after the fall (25 ns at most, 37.5 ns with a
       synchronizer stage resolving late). Words taken at the edges before
       it are taken, and a word taken at that edge is lost with its packet.
       At that edge the decoder, framer, REJECTS and the link sides of the
       FIFOs are reset, and the core sides are flushed at a ``clk_core``
       edge within three ``clk_core`` cycles of the fall. A configuration
       write that has reached the block by then is carried out whole or
       lost whole, and a drain frame whose CRC word was taken after the
       fall may come again. The histogram keeps running. A drain stops
       issuing bank operations at the next frame boundary, every drained
       frame whose CRC word had not been taken is sent again with its own
       number after the reset, the drain then ends, and STATUS bit 4 is set.
       DRAIN_LAST gives the last bin delivered, from which a new drain can
       resume.
   * - both low
     - both domains reset as above
   * - after release
     - ``link_cfg_ready`` rises only when both domains have left reset, at
       most 8 ``clk_link`` cycles after the later release, and a packet
       whose first word is taken in the first cycle of ``link_cfg_ready``
       is carried out. ``link_ro_valid`` stays low until then.
   * - after a core reset
     - every bank clears its 512 words, taking 512 cycles, and the
       histogram arms once all eight banks have cleared and CONTROL bit 0
       is set. With CONTROL bit 0 set, the first sample offered is the one
       taken in cycle 508 (cycle 0 holds the first sample in the west input
       register).

``link_ro_valid`` and ``link_cfg_ready`` are low while either domain is in
reset and until both have left it.

With ``scan_mode`` high, the reset inputs reach the registers directly
without their synchronizers, and the outcome of a reset of one domain alone
is free, so a tester resets both together.
