#!/usr/bin/env python3
import random
import sys
import tempfile
import unittest
from pathlib import Path

import figures
import framing
import gen_vectors
import histogram
import lane
from histogram import HistogramModel


def lanes_with(segments=32, **fields):
    lanes = lane.reset_lanes(segments)
    for config in lanes:
        for name, value in fields.items():
            setattr(config, name, value)
    return lanes


# TABLES

class TableTest(unittest.TestCase):
    def test_hand_computed_entries(self):
        self.assertEqual(lane.reset_log_table(32)[1], (182, 176))
        self.assertEqual(lane.reset_exp_table(32)[1], (90, 91))
        self.assertEqual(lane.reset_log_table(32)[26], (3514, 101))
        self.assertEqual(lane.reset_exp_table(32)[27], (3255, 161))

    def test_largest_slope_is_358_at_16_segments(self):
        slopes = [s for S in lane.SEGMENT_CHOICES
                  for table in (lane.reset_log_table(S), lane.reset_exp_table(S)) for _, s in table]
        self.assertEqual(max(slopes), 358)
        self.assertEqual(max(s for _, s in lane.reset_log_table(16)), 358)

    def test_fields_fit_and_tables_close_the_octave(self):
        for segments in lane.SEGMENT_CHOICES:
            for table in (lane.reset_log_table(segments), lane.reset_exp_table(segments)):
                self.assertEqual(len(table), segments)
                self.assertEqual(table[0][0], 0)
                self.assertEqual(sum(table[-1]), 4096)
                for base, slope in table:
                    self.assertTrue(0 <= base <= 4095 and 0 <= slope <= 1023)

    def test_no_rounding_ties(self):
        # A value within reach of x.5 would round differently in another tool.
        for segments in lane.SEGMENT_CHOICES:
            for value in lane.log_table_exact(segments) + lane.exp_table_exact(segments):
                self.assertGreater(abs(value % 1 - 0.5), 1e-6)


# LANE COMBINER

class CombinerTest(unittest.TestCase):
    def test_zero_codes_give_zero_charge(self):
        config = lane.LaneConfig(0)
        result = lane.combine(config, 0, 0)
        self.assertEqual((result.charge, result.saturated), (0, False))
        self.assertEqual(lane.combine(config, 1, 0).charge, 1)

    def test_hand_computed_crossfade(self):
        # log_hg 48570, log_lg 48645, weight 128, floor(-37.5) = -38
        result = lane.combine(lane.LaneConfig(0), 3712, 470)
        self.assertEqual((result.log_hg, result.log_lg, result.blended), (48570, 48645, 48607))
        self.assertEqual(result.charge, 3735)

    def test_hand_computed_small_code(self):
        result = lane.combine(lane.LaneConfig(0), 3, 0)
        self.assertEqual((result.log_hg, result.charge), (6492, 3))

    def test_high_gain_code_gives_its_own_charge(self):
        for segments in lane.SEGMENT_CHOICES:
            config = lane.LaneConfig(0, segments)
            for x in range(1, config.ceiling - 255):
                charge = lane.combine(config, x, 0).charge
                self.assertLessEqual(abs(charge - x), max(2, 0.002 * x), (segments, x))
                if x >= 500:
                    self.assertLessEqual(abs(charge - x), 0.002 * x, (segments, x))

    def test_low_gain_code_gives_eight_times_its_value(self):
        for segments in lane.SEGMENT_CHOICES:
            config = lane.LaneConfig(0, segments)
            for x in range(1, 4095):
                charge = lane.combine(config, 4095, x).charge
                self.assertLessEqual(abs(charge - 8 * x), max(12, 0.016 * x), (segments, x))
                if x >= 64:
                    self.assertLessEqual(abs(charge - 8 * x), 0.016 * x, (segments, x))

    def test_crossfade_lies_between_the_units(self):
        config = lane.LaneConfig(0)
        for gain_lg in (20000, 12288, 0):
            config.gain_lg = gain_lg
            for x in range(config.ceiling - 300, config.ceiling + 10):
                result = lane.combine(config, x, x // 8)
                low, high = sorted((result.log_hg, result.log_lg))
                self.assertTrue(low <= result.blended <= high)
                if x >= config.ceiling:
                    self.assertEqual(result.blended, result.log_lg)
                if x <= config.ceiling - 256:
                    self.assertEqual(result.blended, result.log_hg)

    def test_saturation(self):
        config = lane.LaneConfig(0)
        result = lane.combine(config, 100, 4095)
        self.assertTrue(result.saturated)
        self.assertEqual(result.charge, lane.combine(config, 100, 4094).charge)
        config.gain_hg = 131071
        result = lane.combine(config, 1000, 0)
        self.assertEqual((result.log_hg, result.charge, result.saturated), (131071, 0xFFFFF, True))
        config.gain_hg = -131072
        self.assertEqual(lane.combine(config, 1000, 0).log_hg, 0)

    def test_pedestal_clamps(self):
        config = lane.LaneConfig(0)
        config.write(lane.PED_HG, -100 & 0xFFFFFFFF)
        config.write(lane.PED_LG, 4095)
        result = lane.combine(config, 50, 7)
        self.assertEqual((result.x_hg, result.x_lg), (0, 4095))
        self.assertFalse(result.saturated)


# REGISTERS

class RegisterTest(unittest.TestCase):
    def test_fields_ignore_unused_bits(self):
        config = lane.LaneConfig(2)
        config.write(lane.PED_HG, 0xFFFFFFDB)
        config.write(lane.GAIN_LG, 0xABC40000 | 12345)
        config.write(lane.CEILING, 0xABCD0FA0)
        self.assertEqual((config.ped_hg, config.gain_lg, config.ceiling), (-37, 12345, 4000))
        self.assertEqual(config.read(lane.PED_HG), 0x1FDB)
        self.assertEqual(config.read(lane.GAIN_LG), 12345)

    def test_read_only_and_unused(self):
        config = lane.LaneConfig(2)
        config.write(lane.LANE_INFO, 3)
        self.assertEqual(config.read(lane.LANE_INFO), 2)
        self.assertEqual(config.read(0x009), 0)
        self.assertEqual(config.read(lane.PHASE_OFFSET), 7123)
        self.assertEqual(config.read(lane.GAIN_LG), 12288)
        self.assertEqual(config.read(lane.CEILING), 3840)
        self.assertEqual(config.read(lane.RING_BUCKETS), 1024)

    def test_table_entries(self):
        config = lane.LaneConfig(1, 16)
        config.write(lane.EXP_BASE + 5, 0xFC00F000 | 321 << 16 | 1234)
        self.assertEqual(config.exp[5], (1234, 321))
        self.assertEqual(config.read(lane.EXP_BASE + 5), 321 << 16 | 1234)
        config.write(lane.LOG_HG_BASE + 16, 0x00FF00FF)
        self.assertEqual(config.read(lane.LOG_HG_BASE + 16), 0)
        self.assertEqual(len(config.log_hg), 16)

    def test_ring_length(self):
        config = lane.LaneConfig(0)
        for written, ring in ((0, 1024), (1, 1), (800, 800), (1024, 1024), (1025, 1024), (2047, 1024)):
            config.write(lane.RING_BUCKETS, written)
            self.assertEqual(config.ring, ring)


# TOP REGISTERS

class ControlTest(unittest.TestCase):
    def test_identifier_holds_the_base_and_metal_revisions(self):
        self.assertEqual(histogram.IDENTIFIER, 0x534B4C40)
        self.assertEqual((histogram.IDENTIFIER >> 4) & 0xF, 4)   # base revision of the new base
        self.assertEqual(histogram.IDENTIFIER & 0xF, 0)          # no metal change on that base

    def test_one_write_sets_both_fields(self):
        control = histogram.Control()
        self.assertEqual(control.read(), 0x01)
        control.write(0xFFFFFFFF)
        self.assertEqual((control.enable, control.lane_mask, control.read()), (True, 0xF, 0xF1))
        control.write(0x0000005E)
        self.assertEqual((control.enable, control.lane_mask, control.read()), (False, 0x5, 0x50))
        control.write(0xFFFFFF01)
        self.assertEqual(control.read(), 0x01)

    def test_armed_lanes(self):
        control = histogram.Control()
        self.assertEqual(control.armed_lanes(), [True] * 4)
        control.write(0x51)
        self.assertEqual(control.armed_lanes(), [False, True, False, True])
        self.assertEqual(control.armed_lanes(cleared=False), [False] * 4)
        control.write(0xA0)
        self.assertEqual(control.armed_lanes(), [False] * 4)


# PHASE BINNER

class BinnerTest(unittest.TestCase):
    def test_ring_wrap_example(self):
        lanes = lanes_with(ring_buckets=800)
        buckets = [lane.place(config, 0, 799).bucket for config in lanes]
        self.assertEqual(buckets, [799, 799, 0, 1])

    def test_four_banks_at_every_phase(self):
        lanes = lane.reset_lanes()
        for phase_rf in range(4096):
            banks = {lane.bank_of(lane.place(config, phase_rf, 0).bin) for config in lanes}
            self.assertEqual(len(banks), 4, phase_rf)

    def test_window_edges(self):
        config = lane.LaneConfig(0)
        inside = {b: lane.place(config, 0, b).in_window for b in (0, 63, 64, 1023)}
        self.assertEqual(inside, {0: True, 63: True, 64: False, 1023: False})
        config.ring_buckets, config.window_start = 800, 780
        offsets = {b: lane.place(config, 0, b).window_offset for b in (779, 780, 799, 0, 43, 44)}
        self.assertEqual(offsets, {779: 799, 780: 0, 799: 19, 0: 20, 43: 63, 44: 64})

    def test_window_start_past_the_ring(self):
        config = lane.LaneConfig(0)
        config.ring_buckets, config.window_start = 800, 900
        self.assertFalse(lane.place(config, 0, 10).in_window)

    def test_carry_from_phase_rf(self):
        placement = lane.place(lane.LaneConfig(3), 4095, 5)
        # 4,095 + 10,685 = 14,780 units: 3 buckets and 2,492 units, sub-bin 38
        self.assertEqual((placement.bucket, placement.sub_bin), (8, 38))
        self.assertEqual(placement.bin, 8 << 6 | 38)

    def test_bin_bank_address(self):
        pairs = set()
        for bin_number in range(4096):
            bank, address = lane.bank_of(bin_number), lane.address_of(bin_number)
            self.assertEqual(bank, (bin_number & 63) >> 3)
            self.assertEqual(lane.bin_of(bank, address), bin_number)
            pairs.add((bank, address))
        self.assertEqual(len(pairs), 4096)

    def test_tagged_word(self):
        sample = lane.lane_sample(lane.LaneConfig(0), 3712, 4095, 4095, 61)
        self.assertEqual(sample.word >> 20, 0xC3D)
        self.assertEqual(sample.word & 0xFFFFF, sample.charge)
        sample = lane.lane_sample(lane.LaneConfig(3), 0, 0, 4095, 1023)
        self.assertEqual(sample.word, 1 << 30 | 2 << 20)


# HISTOGRAM

def one_bank_lanes():
    return lanes_with(phase_offset=0)


class HistogramTest(unittest.TestCase):
    def test_rotating_priority_and_start_occupancy(self):
        model = HistogramModel()
        offers = [(5, 1)] * 4
        self.assertEqual(model.step(offers), [True] * 4)
        self.assertEqual(model.step(offers), [True] * 4)
        self.assertEqual(model.step(offers), [False, False, False, True])
        self.assertEqual(model.step(offers), [True, False, False, False])
        self.assertEqual(model.step(offers), [False, True, False, False])
        self.assertEqual(model.accepted, [3, 3, 2, 3])
        self.assertEqual(max(model.peak_occupancy), 7)

    def test_stimulus_alignment(self):
        # Sample 0 is offered in cycle 9, so cycle 11 starts at lane 0.
        stimulus = [([(100, 0)] * 4, 0, 0)] * 3
        result = histogram.run(one_bank_lanes(), stimulus)
        self.assertEqual(result.model.accepted, [3, 2, 2, 2])
        self.assertEqual(result.model.dropped, [0, 1, 1, 1])

    def test_unarmed_samples(self):
        stimulus = [([(100, 0)] * 4, 0, 0)] * 20 + [([(100, 0)] * 4, 0, 500)] * 5
        model = histogram.run(lane.reset_lanes(), stimulus, armed_from=14).model
        self.assertEqual(model.unarmed, [5] * 4)
        self.assertEqual(model.accepted, [15] * 4)

    def test_each_lane_masked_alone(self):
        stimulus = [([(100, 0)] * 4, 0, 0)] * 20
        for masked in range(4):
            model = histogram.run(lane.reset_lanes(), stimulus, lane_masks={0: 1 << masked}).model
            self.assertEqual(model.unarmed, [20 if n == masked else 0 for n in range(4)])
            self.assertEqual(model.accepted, [0 if n == masked else 20 for n in range(4)])
            self.assertEqual(model.dropped, [0] * 4)

    def test_mask_set_and_cleared_in_mid_traffic(self):
        # Samples are offered in cycles 9 to 48, lanes 1 and 3 masked in 20 to 29
        stimulus = [([(100, 0)] * 4, 0, 0)] * 40
        model = histogram.run(lane.reset_lanes(), stimulus, lane_masks={20: 0b1010, 30: 0}).model
        self.assertEqual(model.unarmed, [0, 10, 0, 10])
        self.assertEqual(model.accepted, [40, 30, 40, 30])

    def test_bins_fill_from_the_unmasked_lanes(self):
        rng = random.Random(11)
        stimulus = [([(rng.randrange(4096), rng.randrange(4096)) for _ in range(4)],
                     rng.randrange(4096), rng.randrange(64)) for _ in range(2000)]
        for mask in (0b0001, 0b0100, 0b0110, 0b1111):
            result = histogram.run(lane.reset_lanes(), stimulus, lane_masks={0: mask})
            model = result.model
            in_window = [sum(words[n] >> 30 & 1 for words in result.words) for n in range(4)]
            charges = sum(words[n] & 0xFFFFF for words in result.words for n in range(4)
                          if words[n] >> 30 & 1 and not mask >> n & 1)
            for n in range(4):
                masked = mask >> n & 1
                self.assertEqual(model.unarmed[n], in_window[n] if masked else 0)
                self.assertEqual(model.accepted[n], 0 if masked else in_window[n])
            self.assertEqual(model.dropped, [0] * 4)
            sums, counts = model.histogram()
            self.assertEqual((sum(counts), sum(sums)), (sum(model.accepted), charges))

    def test_drain_issues_at_once_into_an_empty_queue(self):
        model = HistogramModel()
        model.start_drain(4088)
        for _ in range(8):
            model.step()
        self.assertEqual(model.frames[0].last_issue, 7)

    def test_drain_waits_eight_cycles_beside_a_busy_queue(self):
        model = HistogramModel()
        offers = [(4088, 10), None, None, None]
        model.step(offers)
        model.start_drain(4088)
        while model.busy:
            model.step(offers)
        frame = model.frames[0]
        self.assertEqual(frame.last_issue, 1 + 8 + 7 * 9)
        self.assertEqual(frame.counts[0], 8)
        self.assertEqual(sum(model.dropped), 2)

    def test_drain_conserves_every_update(self):
        rng = random.Random(7)
        stimulus = [([(rng.randrange(4096), rng.randrange(4096)) for _ in range(4)],
                     rng.randrange(4096), rng.randrange(64)) for _ in range(3000)]
        result = histogram.run(lane.reset_lanes(), stimulus, commands={700: "drain"})
        model = result.model
        drained_sums, drained_counts = model.drained()
        sums, counts = model.histogram()
        self.assertEqual(len(model.frames), 512)
        self.assertEqual(sum(drained_counts) + sum(counts), sum(model.accepted))
        charges = sum(w & 0xFFFFF for words in result.words for w in words if w >> 30 & 1)
        self.assertEqual(sum(drained_sums) + sum(sums), charges)
        self.assertTrue(0 < sum(drained_counts) < sum(model.accepted))
        self.assertEqual([f.sequence for f in model.frames], list(range(512)))

    def test_clear_and_ignored_command(self):
        stimulus = [([(100, 0)] * 4, 0, 0)] * 50
        model = histogram.run(lane.reset_lanes(), stimulus, commands={30: "clear", 31: "drain"}).model
        self.assertEqual(model.ignored_commands, 1)
        sums, counts = model.histogram()
        self.assertEqual(model.frames, [])
        self.assertTrue(0 < sum(counts) < sum(model.accepted))

    def test_saturating_bank(self):
        bank = histogram.Bank()
        for _ in range(70000):
            bank.apply(histogram.UPDATE, 3, 0xFFFFF)
        self.assertEqual((bank.sums[3], bank.counts[3]), (0xFFFFFFFF, 0xFFFF))
        self.assertEqual(bank.apply(histogram.DRAIN, 3), (0xFFFFFFFF, 0xFFFF))
        self.assertEqual((bank.sums[3], bank.counts[3]), (0, 0))

    def test_fixed_phase_prediction(self):
        lanes = lane.reset_lanes()
        for phase_rf, phase_bucket, drain_first in ((0, 0, 3584), (3000, 62, 3072), (4095, 63, 3968)):
            predicted = figures.fixed_phase_prediction(lanes, phase_rf, phase_bucket, drain_first)
            for turnaround in (0, 40, 200):
                dropped, _ = figures.fixed_phase_run(lanes, phase_rf, phase_bucket, drain_first,
                                                     frame_turnaround=turnaround)
                self.assertEqual(dropped, predicted, (phase_rf, phase_bucket, turnaround))
        self.assertEqual(figures.fixed_phase_prediction(lanes, 0, 0), 4 * (512 - 6))

    def test_uniform_phase_never_drops(self):
        result = figures.measure(figures.uniform_phase, 20000, 1, drains=True)
        self.assertEqual((result["dropped"], result["peak"]), (0, 2))

    def test_queue_chain(self):
        rate = figures.queue_chain_drop_rate()
        self.assertTrue(1e-6 < rate < 1e-4)
        self.assertEqual(figures.queue_chain_drop_rate(lanes=1), 0)


# MASK MARK

def release_20_words(lanes, stimulus):
    return [[lane.lane_sample(lanes[n], codes[n][0], codes[n][1], phase_rf, phase_bucket).word
             for n in range(4)] for codes, phase_rf, phase_bucket in stimulus]


def random_stimulus(seed, length):
    rng = random.Random(seed)
    return [([(rng.randrange(4096), rng.randrange(4096)) for _ in range(4)],
             rng.randrange(4096), rng.randrange(64)) for _ in range(length)]


class MaskMarkTest(unittest.TestCase):
    def test_each_lane_marked_alone(self):
        stimulus = [([(100, 0)] * 4, 0, 0)] * 20
        for masked in range(4):
            words = histogram.run(lane.reset_lanes(), stimulus, lane_masks={0: 1 << masked}).words
            for index, lane_words in enumerate(words):
                marks = [word >> 31 for word in lane_words]
                self.assertEqual(marks, [int(n == masked) for n in range(4)], (masked, index))

    def test_mask_set_and_cleared_in_mid_stream(self):
        # Lanes 1 and 3 unarmed in allocator cycles 20 to 29, so samples 11
        # to 20. Their words take lane_mask of cycles 17 to 26, so the words
        # of samples 8 to 17 are marked.
        stimulus = [([(100, 0)] * 4, 0, 0)] * 40
        result = histogram.run(lane.reset_lanes(), stimulus, lane_masks={20: 0b1010, 30: 0})
        reference = release_20_words(lane.reset_lanes(), stimulus)
        self.assertEqual(result.model.unarmed, [0, 10, 0, 10])
        for n in (1, 3):
            marked = [index for index, words in enumerate(result.words) if words[n] >> 31]
            self.assertEqual((marked[0], marked[-1], len(marked)), (8, 17, 10))
        for index, words in enumerate(result.words):
            mark = 1 << 31 if 8 <= index <= 17 else 0
            self.assertEqual(words, [reference[index][0], reference[index][1] | mark,
                                     reference[index][2], reference[index][3] | mark], index)

    def test_words_before_the_write_are_marked(self):
        # The mask write reaches the allocator in cycle 30, when sample 21
        # is offered. Samples 18 to 20 were offered armed and accepted, yet
        # their words are marked.
        stimulus = [([(100, 0)] * 4, 0, 0)] * 30
        result = histogram.run(lane.reset_lanes(), stimulus, lane_masks={30: 0b0100})
        self.assertEqual(result.model.accepted, [30, 30, 21, 30])
        self.assertEqual(result.model.unarmed, [0, 0, 9, 0])
        marked = [index for index, words in enumerate(result.words) if words[2] >> 31]
        self.assertEqual(marked, list(range(18, 30)))

    def test_mark_keeps_saturation(self):
        stimulus = [([(100, 4095), (100, 0), (100, 4095), (100, 0)], 0, 0)] * 30
        words = histogram.run(lane.reset_lanes(), stimulus, lane_masks={15: 0b0011, 25: 0}).words
        for index, lane_words in enumerate(words):
            masked = 3 <= index <= 12
            self.assertEqual([word >> 31 for word in lane_words], [1, int(masked), 1, 0], index)

    def test_unmasked_lanes_send_release_20_words(self):
        stimulus = random_stimulus(13, 600)
        reference = release_20_words(lane.reset_lanes(), stimulus)
        lane_masks = {0: 0b0001, 100: 0b0110, 230: 0, 231: 0b1000, 400: 0b1111, 500: 0b0101}
        words = histogram.run(lane.reset_lanes(), stimulus, lane_masks=lane_masks).words
        for index, lane_words in enumerate(words):
            mask = histogram.mask_in_force(lane_masks, index + 12)
            for n in range(4):
                if mask >> n & 1:
                    self.assertEqual(lane_words[n], reference[index][n] | 1 << 31, (index, n))
                else:
                    self.assertEqual(lane_words[n], reference[index][n], (index, n))
        self.assertEqual(histogram.run(lane.reset_lanes(), stimulus).words, reference)

    def test_mask_in_force(self):
        lane_masks = {10: 0b0001, 20: 0}
        self.assertEqual([histogram.mask_in_force(lane_masks, c) for c in (0, 9, 10, 19, 20, 99)],
                         [0, 0, 1, 1, 0, 0])
        self.assertEqual(histogram.mask_in_force({}, 50), 0)


# PACKETS AND FRAMES

class FramingTest(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(framing.crc16_ccitt_false(b"123456789"), 0x29B1)
        self.assertEqual(framing.crc8(b"123456789"), 0xF4)
        self.assertEqual(framing.crc32(b"123456789"), 0xCBF43926)

    def test_packet_layout(self):
        words = framing.write_packet(2, 0x105, 0x12345678)
        self.assertEqual(words[:4], [0xC35A, 0x5105, 0x1234, 0x5678])
        self.assertEqual(words[4], framing.crc16_ccitt_false(bytes.fromhex("c35a510512345678")))
        self.assertEqual(framing.read_packet(7, 3)[:2], [0xC35A, 0xB803])

    def test_decoder(self):
        decoder = framing.PacketDecoder()
        good_write = framing.write_packet(1, 0x004, 0x00003000)
        bad_crc = framing.write_packet(0, 0x001, 5)
        bad_crc[-1] ^= 1
        stream = ([0x1111, 0xC35A, 0xC35A] + good_write[1:] + [0xC35A, 0x0123] + bad_crc
                  + framing.read_packet(4, 6))
        packets = decoder.feed_all(stream)
        self.assertEqual(packets, [framing.Packet(1, 1, 4, 0x3000), framing.Packet(2, 4, 6, 0)])
        self.assertEqual(decoder.rejects, 2)
        decoder.feed_all(good_write[:3])
        decoder.core_reset()
        self.assertEqual(decoder.feed_all(good_write[3:]), [])
        self.assertEqual(decoder.rejects, 2)
        decoder.link_reset()
        self.assertEqual(decoder.rejects, 0)

    def test_rejects_wrap(self):
        decoder = framing.PacketDecoder()
        decoder.feed_all([0xC35A, 0x0000] * 65537)
        self.assertEqual(decoder.rejects, 1)

    def test_packets_on_lane_registers(self):
        lanes = lane.reset_lanes()
        for packet in (framing.Packet(1, 4, lane.CEILING, 2000), framing.Packet(1, 2, lane.CEILING, 100),
                       framing.Packet(1, 5, lane.CEILING, 7)):
            framing.apply_packet(lanes, packet)
        self.assertEqual([c.ceiling for c in lanes], [2000, 2000, 100, 2000])
        self.assertEqual(framing.apply_packet(lanes, framing.Packet(2, 4, lane.LANE_INFO)), 0)
        self.assertEqual(framing.apply_packet(lanes, framing.Packet(2, 3, lane.LANE_INFO)), 3)
        self.assertEqual(framing.apply_packet(lanes, framing.Packet(2, 6, lane.CEILING)), 0)

    def test_frame_layout(self):
        frame = framing.drain_frame(5, 64, list(range(8)), list(range(10, 18)))
        words = frame.words()
        self.assertEqual(len(words), 15)
        self.assertEqual(words[0], 0xA5C31005)
        self.assertEqual(words[1] >> 8, 64 << 8 | 12)
        self.assertEqual(words[1] & 0xFF, framing.crc8(bytes.fromhex("a5c3100500400c")))
        self.assertEqual(words[2:5], [0, 1, 11 << 16 | 10])
        self.assertEqual(framing.split_drain_payload(frame.payload), (list(range(8)), list(range(10, 18))))
        response = framing.response_frame(9, 0xB803, 0x534B4C01).words()
        self.assertEqual(response[:1] + response[2:3], [0xA5C32009, 0x534B4C01])
        self.assertEqual(response[1] >> 8, 0xB803 << 8 | 1)

    def test_receiver_resync_and_repeats(self):
        first = framing.drain_frame(0, 0, [1] * 8, [1] * 8).words()
        second = framing.drain_frame(1, 8, [2] * 8, [2] * 8).words()
        damaged = list(second)
        damaged[4] ^= 0x100
        response = framing.response_frame(0, 0xB800, 7).words()
        fake_sync = 0xA5C31000
        stream = [0x12345678, fake_sync] + first + damaged + first + second + [fake_sync] + response
        receiver = framing.FrameReceiver()
        frames = receiver.feed_all(stream)
        self.assertEqual([(f.kind, f.sequence, f.first) for f in frames],
                         [(1, 0, 0), (1, 1, 8), (2, 0, 0xB800)])
        self.assertEqual((receiver.crc_errors, receiver.repeats), (1, 1))


# VECTORS

class VectorTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.segments, _ = lane.segments_from_rtl(gen_vectors.RTL_LANE)
        cls.files = gen_vectors.generate(cls.segments)

    def test_committed_vectors_are_current(self):
        for name, text in self.files.items():
            path = gen_vectors.CASES / name
            self.assertTrue(path.exists(), path)
            self.assertEqual(path.read_text(), text, "%s is stale, run model/gen_vectors.py" % path)

    def test_vector_format(self):
        for name, digits in ((gen_vectors.RESET_VECTORS, 24), (gen_vectors.CALIBRATION_VECTORS, 24),
                             (gen_vectors.CALIBRATION_WRITES, 12)):
            lines = self.files[name].splitlines()
            self.assertTrue(lines[0].startswith("// generated by model/gen_vectors.py"))
            self.assertIn("do not edit", lines[0])
            for line in lines[1:]:
                self.assertEqual(len(line), digits, line)
                int(line, 16)
        lines = self.files[gen_vectors.RESET_VECTORS].splitlines()[1:]
        self.assertGreaterEqual(len(lines), 4 * 2000)
        for start in range(0, len(lines), 4):
            group = [int(line, 16) for line in lines[start:start + 4]]
            self.assertEqual([v >> 92 for v in group], [0, 1, 2, 3])
            self.assertEqual(len({v >> 44 & 0xFFFFFF for v in group}), 1)
            self.assertEqual(group[0] >> 32 & 0xFFF, 0)
            self.assertLess(group[0] >> 44 & 0xFFF, 1024)

    def calibrated(self):
        lanes = lane.reset_lanes(self.segments)
        for line in self.files[gen_vectors.CALIBRATION_WRITES].splitlines()[1:]:
            value = int(line, 16)
            target = value >> 44
            for config in (lanes if target == 4 else [lanes[target]]):
                config.write(value >> 32 & 0xFFF, value & 0xFFFFFFFF)
        return lanes

    def test_calibration_is_not_reset(self):
        lanes = self.calibrated()
        reset = lane.reset_lanes(self.segments)
        for config, initial in zip(lanes, reset):
            self.assertEqual((config.ring, config.window_start), (800, 780))
            for name in ("ped_hg", "ped_lg", "gain_hg", "gain_lg", "ceiling", "phase_offset",
                         "log_hg", "log_lg", "exp"):
                self.assertNotEqual(getattr(config, name), getattr(initial, name), name)
        self.assertEqual([lane.place(c, 0, 799).bucket for c in lanes][2:], [0, 1])

    def test_calibrated_vectors_hold_the_ring_wrap(self):
        lines = self.files[gen_vectors.CALIBRATION_VECTORS].splitlines()[1:]
        found = [int(line, 16) for line in lines if int(line, 16) >> 44 & 0xFFFFFF == 799]
        buckets = {(v >> 92, v >> 20 & 0x3FF) for v in found}
        self.assertTrue({(2, 0), (3, 1)} <= buckets)
        for v in lines:
            self.assertLess(int(v, 16) >> 44 & 0xFFF, 800)

    def test_coverage(self):
        for lanes, seed in ((lane.reset_lanes(self.segments), gen_vectors.SEED_RESET),
                            (self.calibrated(), gen_vectors.SEED_CALIBRATION)):
            report = gen_vectors.coverage(lanes, gen_vectors.vector_groups(lanes, seed))
            for segments, events in report:
                self.assertEqual(set(segments.values()), {self.segments})
                for event in ("in window", "out of window", "low-gain code 4095", "crossfade"):
                    self.assertGreater(events[event], 0, event)
            self.assertGreater(sum(events["ring wrap"] for _, events in report[1:]), 0)
        calibrated = [events for _, events in gen_vectors.coverage(
            self.calibrated(), gen_vectors.vector_groups(self.calibrated(), gen_vectors.SEED_CALIBRATION))]
        for event in ("window wrap", "charge limit", "pedestal clamp", "gain clamp"):
            self.assertGreater(sum(e[event] for e in calibrated), 0, event)

    def test_segments_from_rtl(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "skua_lane.sv"
            self.assertEqual(lane.segments_from_rtl(path)[0], 32)
            path.write_text("module skua_lane #(\n  parameter int LOG_SEGMENTS = 64  // 16, 32 or 64\n);\n")
            self.assertEqual(lane.segments_from_rtl(path)[0], 64)
            for text in ("module skua_lane;\n", "  parameter int LOG_SEGMENTS = 48\n",
                         "  parameter int LOG_SEGMENTS = SIXTEEN\n"):
                path.write_text(text)
                with self.assertRaises(ValueError):
                    lane.segments_from_rtl(path)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("model: %d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() and result.testsRun else 1


if __name__ == "__main__":
    sys.exit(main())
