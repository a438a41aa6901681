Skua-LDM reference model
========================

The reference model gives the expected behaviour of Skua-LDM for any
stimulus. We wrote it from the Skua-LDM plan and the Skua-LDM interface
alone, in Python 3.11 with the standard library, and it produces the lane
test vectors. It is kept in ``model/``:

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``lane.py``
     - lane registers and tables, lane combiner, phase binner, tagged word
   * - ``histogram.py``
     - crossbar, allocator, bank queues, drain and clear, banks, cycle by
       cycle
   * - ``framing.py``
     - configuration packets and their decoder, readout frames and a
       receiver, with their CRCs
   * - ``gen_vectors.py``
     - lane vectors and calibration writes in ``tests/cases``
   * - ``figures.py``
     - accuracy, drop rates and drain drops
   * - ``test_model.py``
     - self-test of the model

``python3 model/test_model.py`` runs the self-test. It checks hand-computed
cases from the specification (table entries, a crossfade with a negative
blend, the ring-wrap example, the tagged word layout, the allocator's
rotation), invariants of the model, the CRC check values, and that the
committed vectors are what the generator writes today.

Lane path
---------

The lane path is bit-exact. ``lane_sample`` returns the charge, the flags,
the bucket, the bin and the tagged word of one sample, and ``LaneConfig``
holds one lane's registers with the interface's write and read rules.
Unused bits of a write are dropped, read-only and unused addresses ignore
writes, and table entries at or above ``LOG_SEGMENTS`` read 0. The table
size is an argument of the model.

With the reset tables the charge follows the code as the plan says only
above a few hundred counts, because the antilog truncates. Below that the
error stays within two counts on the high-gain side and twelve on the
low-gain side:

.. list-table::
   :header-rows: 1

   * - LOG_SEGMENTS
     - high gain, error
     - within 0.2% from code
     - low gain, error against 8x
     - within 0.2% from code
   * - 16
     - -2 to +1
     - 496
     - -12 to +8
     - 62
   * - 32
     - -2 to 0
     - 500
     - -12 to +4
     - 63
   * - 64
     - -2 to 0
     - 500
     - -12 to 0
     - 63

These figures come from ``python3 model/figures.py accuracy``, over every
high-gain code below the handover (low-gain code 0) and every low-gain code
below 4,095 with the high-gain code at 4,095.

Histogram
---------

``HistogramModel.step`` runs one core cycle of the top's crossbar, allocator
and queues. Each queue first issues one operation from its contents at the
start of the cycle. A waiting drain or clear goes first when that queue is
empty or when the operation has waited 8 cycles. The allocator then takes
the offered updates from lane ``(cycle + 1) mod 4`` on, against the
occupancy at the start of the cycle. Banks apply operations in issue order
with saturating sums and counts, so a drained value holds exactly the
updates issued to its bank before the drain.

``histogram.run`` drives the lane path and the histogram from a list of
per-cycle stimulus, four code pairs and the phase word a cycle. It returns
the tagged words, the lane counters (accepted, dropped, unarmed), the
drained frames and the histogram left in the banks.

The drain walk is one legal schedule, because the specification leaves its
pacing to the design:

* one frame at a time, its 8 operations placed in the bank's waiting slot
  one after another, the next in the cycle after the last one issued
* a frame starts only with one of the two buffers free, and a buffer stays
  held from the frame's start until 7 cycles after its last issue (return
  to the engine) plus 40 cycles (copy, link and the taken toggle)
* a clear walks the same way without buffers

The cycle of each drain operation therefore differs from the RTL's. The
totals do not, so a bench compares the sum of drained and remaining counts
and sums with the accepted updates, not the content of single frames.
Without a drain or clear the histogram left in the banks is exact bin by
bin, because it depends only on which updates were accepted. The
drops of a fixed-phase drain (below) do not depend on the schedule.

Link formats
------------

``framing.py`` encodes and decodes both link formats. The packet decoder
follows the interface's search rules and keeps REJECTS. A core reset drops a
partial packet, and a link reset also clears REJECTS. The frame receiver
finds frames by the sync half-word and the header check, drops a frame with
a bad CRC-32 and searches again from the word after its sync, and drops a
drain frame whose sequence number is not ahead of the last one it took.
Because the core restarts its numbers at 0, the receiver must be told of a
core reset (``core_reset``), which STATUS bit 3 shows.

Test vectors
------------

``python3 model/gen_vectors.py`` writes the three files below, and
``python3 model/gen_vectors.py --check`` compares them with what the model
gives now and fails on any difference. The seeds are fixed, so two runs give
the same files. ``LOG_SEGMENTS`` comes from the ``parameter int LOG_SEGMENTS
= NN`` line of ``rtl/skua_lane.sv``. It is 32 when that file is absent, and
the generator stops with an error when the file has no such line, more than
one, or a value other than 16, 32 or 64. Each file starts with a comment line
naming the generator and the ``LOG_SEGMENTS`` it was made for.

.. list-table::
   :header-rows: 1

   * - file
     - entries
     - content
   * - ``lane_vectors_reset.hex``
     - 8,000 of 96 bits
     - 2,000 cycles of stimulus, four lanes each, at reset configuration
   * - ``lane_config_cal.hex``
     - 103 of 48 bits
     - register writes, in order, for the calibrated configuration
   * - ``lane_vectors_cal.hex``
     - 8,000 of 96 bits
     - 2,000 cycles of stimulus under the calibrated configuration

.. list-table::
   :header-rows: 1

   * - bits
     - vector field
     - bits
     - write field
   * - 95:92
     - lane
     - 47:44
     - target (0 to 3 one lane, 4 all lanes)
   * - 91:80
     - ``adc_hg``
     - 43:32
     - register address
   * - 79:68
     - ``adc_lg``
     - 31:0
     - data
   * - 67:56
     - ``phase_rf``
     -
     -
   * - 55:44
     - ``phase_bucket``, zero-extended
     -
     -
   * - 43:32
     - 0
     -
     -
   * - 31:0
     - expected tagged word
     -
     -

Vectors come in groups of four, lanes 0 to 3, which share one phase word and
form one cycle of stimulus. Every ``phase_bucket`` is below the ring length.
About 70% of the code pairs are directed, and the rest are random, either
independent or near the nominal gain ratio. The directed pairs cover, in
every lane:

* zero codes, full scale, and ``adc_lg`` at 4,095
* the first and last code of every segment of both log tables in every
  octave, and code pairs across every antilog segment boundary
* every high-gain code from 258 below the ceiling to 2 above it
* both ends of each pedestal clamp, and the codes where a gain offset starts
  to clamp or the charge reaches its limit
* buckets just inside and outside both window edges and the turn boundary,
  and ``phase_rf`` at each lane's carry into the bucket and near 4,095

The calibrated configuration sets the ring to 800 buckets and the window to
start at bucket 780 in all lanes, so the window wraps across the turn
boundary. The phase offsets keep the plan's ring-wrap example (lanes 2 and 3
tagged 0 and 1 at ``phase_bucket`` 799 and ``phase_rf`` 0) and bring lane 1
to the largest offset.

.. list-table::
   :header-rows: 1

   * - lane
     - PED_HG
     - PED_LG
     - GAIN_HG
     - GAIN_LG
     - CEILING
     - PHASE_OFFSET
   * - 0
     - -37
     - 5
     - 100
     - 12,345
     - 4,000
     - 1,234
   * - 1
     - 20
     - -300
     - -20,000
     - 12,000
     - 200
     - 16,383
   * - 2
     - 3
     - -2
     - 40,000
     - -5,000
     - 4,095
     - 7,000
   * - 3
     - 15
     - 20
     - -300
     - 100,000
     - 1,000
     - 12,200

Six entries of each table in each lane are changed, one entry of each table
in lane 1 to base 4,095 and slope 1,023. One antilog entry is written to all
lanes and then again to lanes 1 and 3. Half of the writes carry ones in
unused bits, the ring length is first written as 1,500, and three writes
must be ignored (LANE_INFO, ACCEPTED, and the log entry just past the table).

Allocator figures
-----------------

We drive the histogram model from the phase binner or from random bins, with
the histogram armed from the first cycle. The drop rate is in ppm of the offered updates, which are the
armed in-window samples.

.. list-table::
   :header-rows: 1

   * - workload
     - drain
     - offered
     - dropped
     - ppm
     - largest queue
   * - uniform phase
     - none
     - 4,000,000
     - 0
     - 0
     - 1
   * - uniform phase
     - back to back
     - 4,000,000
     - 0
     - 0
     - 2
   * - independent uniform bins
     - none
     - 4,000,000
     - 52
     - 13.0
     - 7
   * - independent uniform bins
     - back to back
     - 4,000,000
     - 58
     - 14.5
     - 8

These come from ``python3 model/figures.py throughput``, 1,000,000 cycles
with seed 0x5C0A. In the uniform-phase workload ``phase_rf`` is uniform each
cycle, ``phase_bucket`` uniform from 0 to 60 so that all four lanes stay in
the window, and the lanes keep their reset offsets. The same command checks
that the four lanes fall in four banks at all 4,096 values of ``phase_rf``,
so a queue never gets more than one update a cycle. For independent uniform
bins the stationary occupancy of one queue, with binomial arrivals (4 lanes,
probability 1/8), gives 11.27 ppm, which the simulated 13.0 ppm (52 drops)
agrees with.

With a phase that never moves, each busy bank keeps one update standing in
its queue. Every drain operation to that bank then waits the full 8 cycles
and leaves one more update standing, and from the seventh such operation on
each costs one drop. A bank drained d times gives max(0, d - 6) drops, so a
full drain (512 operations a bank) costs 506 drops for each lane in the
window, whatever its ``phase_rf``:

.. list-table::
   :header-rows: 1

   * - lanes in the window
     - drops, drain from bin 0
   * - 4
     - 2,024
   * - 3
     - 1,518
   * - 2
     - 1,012
   * - 1
     - 506
   * - 0
     - 0

``python3 model/figures.py fixed-phase`` runs the cycle model for 32
phases across the window edge and for six values of DRAIN_FIRST, and fails
if any run differs from this rule. The rule covers only phases where the
lanes in the window use different banks, which holds for every phase at the
reset offsets.

Choices the specification leaves open
-------------------------------------

The RTL and the testbench must make the same choices as the model:

* Cycle 0 is the first cycle after the core reset, in which the first sample
  is in the west input register, so ``fb_valid`` rises in cycle 10. The
  allocator's rotation starts at lane (c + 1) mod 4 in cycle c, and a
  sample taken in cycle i is offered in cycle i + 9.
* Arming is decided in the cycle of the offer. A sample that would be
  offered before arming is counted as unarmed.
* Bit 30 of the tagged word is window membership, whether or not the
  histogram is armed.
* The saturated flag uses the raw ``adc_lg`` code and the charge before the
  limit, so a charge of exactly 0xFFFFF does not set it.
* An in-window sample of charge 0 is offered and adds one to its count.
* A window start at or above the ring length leaves the window offset
  negative after the single correction, and such a sample is out of the
  window. The window offset uses the lane bucket before its top bit is
  dropped.
* A drain or clear that has waited 8 cycles issues in the next cycle, its
  ninth beside the queue.
* After a header or CRC failure the packet decoder searches from the word
  after the failing one and never looks again at earlier words of that
  packet.
