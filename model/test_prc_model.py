import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prc_model as m


def channel_of_beam(m1, m2, polarization_phase, amplitude=8000):
    h = []
    for p in range(16):
        s, n1, n2 = m.port_position(p)
        angle = -2 * math.pi / 16 * (m1 * n1 + 2 * m2 * n2)
        if s:
            angle += 2 * math.pi / 16 * polarization_phase
        h.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return h


def received_ratio(h, weights):
    y = sum(complex(*h[p]) * complex(*weights[p]) for p in range(16))
    h_norm = sum(abs(complex(*x)) ** 2 for x in h)
    w_norm = sum(abs(complex(*x)) ** 2 for x in weights)
    return abs(y) ** 2 / (h_norm * w_norm)


class Arithmetic(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(m.COS[8], -32768)
        for k in range(1, 8):
            self.assertEqual(m.COS[k + 8], -m.COS[k])
        self.assertEqual(m.SIN[4], 32767)
        self.assertEqual(m.SIN[0], 0)
        self.assertEqual(m.SIN[12], -32768)

    def test_rnd_ties_away_from_zero(self):
        self.assertEqual(m.rnd(3, 1), 2)
        self.assertEqual(m.rnd(-3, 1), -2)
        self.assertEqual(m.rnd(5, 2), 1)
        self.assertEqual(m.rnd(6, 2), 2)
        self.assertEqual(m.rnd(-6, 2), -2)
        self.assertEqual(m.rnd(-5, 2), -1)

    def test_sat16(self):
        self.assertEqual(m.sat16(40000), 32767)
        self.assertEqual(m.sat16(-40000), -32768)
        self.assertEqual(m.sat16(-5), -5)

    def test_norm_table(self):
        for q in range(2):
            for mantissa in range(128, 256):
                exact = 65536 * math.sqrt(32 / (mantissa * 2 ** q))
                self.assertEqual(m.NT[q][mantissa], math.floor(exact + 0.5))
        self.assertEqual(m.normalization(256), m.NT[1][128])
        self.assertEqual(m.normalization(2048), m.NT[0][128] >> 2)

    def test_combinations(self):
        seen = set()
        for index in range(70):
            beams = m.combination_beams(index)
            self.assertEqual(beams, sorted(set(beams)))
            self.assertEqual(m.combination_index(beams), index)
            seen.add(tuple(beams))
        self.assertEqual(len(seen), 70)


class Report(unittest.TestCase):

    def test_strongest_forcing(self):
        payload = [0] * 11
        payload[0] = 5 | (3 << 8) | (1 << 16) | (1 << 17) | (2 << 24) | (6 << 27)
        payload[1] = 0x00249249 | (0x00249249 << 32)
        for s in range(9):
            payload[2 + s] = 0xFFFFFF00 | (0xFFFFFF00 << 32)
        words = m.decode_report(payload)
        group, beams, present, wideband, bits, codes = m.parse_record(words)
        self.assertEqual(group, 5)
        self.assertEqual(beams, [0, 2, 3, 4])
        self.assertEqual(present, [1, 1])
        self.assertEqual(wideband[0][2], 7)
        self.assertEqual(wideband[1][6], 7)
        self.assertEqual(wideband[0][6], 1)
        for s in range(9):
            self.assertEqual((bits[0][s][2], codes[0][s][2]), (1, 0))
            self.assertEqual((bits[1][s][6], codes[1][s][6]), (1, 0))
            self.assertEqual(codes[0][s][6], 7)

    def test_bad_index(self):
        payload = [0] * 11
        payload[0] = 70 << 8
        self.assertIsNone(m.decode_report(payload))
        payload[0] = 69 << 8
        self.assertIsNotNone(m.decode_report(payload))


class BeamSearch(unittest.TestCase):

    def test_single_beams(self):
        random.seed(3)
        for _ in range(20):
            h = channel_of_beam(random.randrange(16), random.randrange(8), random.randrange(16))
            record = m.beam_search(h)
            self.assertGreaterEqual(received_ratio(h, m.layer_weights(record, 0, 0)), 0.8)

    def test_phase_slope(self):
        h = [(round(8000 * math.cos(math.pi / 4 * (p % 4))),
              round(8000 * math.sin(math.pi / 4 * (p % 4)))) for p in range(16)]
        record = m.beam_search(h)
        self.assertGreaterEqual(received_ratio(h, m.layer_weights(record, 0, 3)), 0.8)
        self.assertLess(received_ratio(h, m.layer_weights(record, 1, 3)), 0.1)

    def test_layer_one_codes(self):
        h = channel_of_beam(3, 5, 4)
        group, beams, present, wideband, bits, codes = m.parse_record(m.beam_search(h))
        self.assertEqual(codes[1][0][:4], codes[0][0][:4])
        self.assertEqual(codes[1][0][4:], [(c + 4) % 8 for c in codes[0][0][4:]])

    def test_zero_vector(self):
        words = m.beam_search([(0, 0)] * 16)
        group, beams, present, wideband, bits, codes = m.parse_record(words)
        self.assertEqual((group, beams), (0, [0, 1, 2, 3]))
        self.assertEqual(wideband[0], [0] * 8)
        self.assertEqual(m.layer_weights(words, 0, 0), [(0, 0)] * 16)

    def test_phase_sectors(self):
        self.assertEqual(m.phase_code((100, 0)), 0)
        self.assertEqual(m.phase_code((-100, 0)), 4)
        self.assertEqual(m.phase_code((0, 100)), 2)
        self.assertEqual(m.phase_code((0, -100)), 6)
        self.assertEqual(m.phase_code((100, 100)), 1)
        self.assertEqual(m.phase_code((-100, 100)), 3)
        self.assertEqual(m.phase_code((-100, -100)), 5)
        self.assertEqual(m.phase_code((100, -100)), 7)


class Combiner(unittest.TestCase):

    def test_single_coefficient(self):
        payload = [0] * 11
        payload[0] = (1 << 16)
        words = m.decode_report(payload)
        weights = m.layer_weights(words, 0, 0)
        expected = m.sat16(m.rnd(32767 * m.normalization(256), 16))
        self.assertEqual(weights[0], (expected, 0))
        self.assertEqual(weights[8], (0, 0))
        self.assertAlmostEqual(sum(abs(complex(*w)) ** 2 for w in weights) / 32768 ** 2,
                               1.0, delta=0.01)

    def test_unit_power(self):
        random.seed(5)
        for _ in range(20):
            payload = [random.getrandbits(64) for _ in range(11)]
            payload[0] = (payload[0] & ~(0x7F << 8)) | (random.randrange(70) << 8) | (3 << 16)
            words = m.decode_report(payload)
            for l in range(2):
                for s in (0, 8):
                    total = sum(abs(complex(*w)) ** 2 for w in m.layer_weights(words, l, s))
                    self.assertAlmostEqual(total / 32768 ** 2, 1.0, delta=0.02)

    def test_map_rules(self):
        payload = [0] * 11
        payload[0] = (1 << 16)
        record = m.decode_report(payload)
        maps = [0] * 9
        maps[0] = 0x80 | 3 | ((0x80 | 0x40 | 3) << 8) | ((0x80 | 30) << 16) | (3 << 24)
        words = m.combine_weights(maps, {3: record})
        self.assertEqual(len(words), 72)
        self.assertNotEqual(words[0], 0)
        self.assertEqual(words[2:8], [0] * 6)
        self.assertEqual(words[8:], [0] * 64)


class Precode(unittest.TestCase):

    def test_single_layer(self):
        weights = [[(0, 0)] * 16 for _ in range(4)]
        weights[1][0] = (16384, 0)
        weights[1][8] = (8192, 8192)
        words = m.weight_words(weights)
        beat = m.pack_complex(16384, -16384) << 32
        beats = m.precode(beat | 0x7FFF7FFF, 0b0010, words, 0)
        self.assertEqual(m.unpack_complex(beats[0]), (8192, -8192))
        self.assertEqual(m.unpack_complex(beats[1]), (8192, 0))
        beats = m.precode(beat, 0b0010, words, 1)
        self.assertEqual(m.unpack_complex(beats[0]), (4096, -4096))

    def test_saturation(self):
        weights = [[(32767, 0)] * 16 for _ in range(4)]
        words = m.weight_words(weights)
        beat = 0
        for n in range(4):
            beat |= m.pack_complex(32767, -32768) << (32 * n)
        beats = m.precode(beat, 0xF, words, 0)
        self.assertEqual(m.unpack_complex(beats[0]), (32767, -32768))



def single_user_report():
    payload = [0] * 11
    payload[0] = (1 << 16) | (1 << 17)
    return payload


def stream(slot, symbol_mask, prb_masks, n_prb, value=0x1000):
    beats = []
    for symbol in range(14):
        if not (symbol_mask >> symbol) & 1:
            continue
        symbol_beats = []
        for prb in range(n_prb):
            if prb_masks[prb]:
                for _ in range(12):
                    symbol_beats.append([0, 0, m.pack_complex(value, 0) * 0x1000000010000000100000001])
        if symbol_beats:
            symbol_beats[-1][1] = 1
        beats.extend(symbol_beats)
    if beats:
        beats[0][0] = (slot << 1) | 1
    return [tuple(beat) for beat in beats]


class BlockRun:
    """Small driver: one user with a single-coefficient record."""

    def __init__(self, n_prb=2, out_shift=0, source=0):
        self.layer = []
        self.block = m.Block(self.layer)
        self.n_prb = n_prb
        for address, value in ((m.ADDRESS_N_PRB, n_prb), (m.ADDRESS_OUT_SHIFT, out_shift),
                               (m.ADDRESS_SOURCE, source)):
            self.block.feed(("ring_write", address, value))
        self.block.feed(("apply",))
        self.csi(m.csi_message(1, 0, single_user_report()))

    def csi(self, beats):
        for tlast, data in beats:
            self.block.feed(("csi", tlast, data))

    def allocate(self, slot, prb_masks, symbol_mask=0x1, layer=True, beats=None):
        if layer:
            self.layer.extend(beats if beats is not None else stream(slot, symbol_mask, prb_masks, self.n_prb))
        maps = [m.map_word([(0, 0), (0, 0), (0, 0), (0, 0)])]
        self.csi(m.csi_message(3, slot, m.allocation_payload(symbol_mask, maps, prb_masks)))

    def beats(self):
        self.block.finish()
        return [line for line in self.block.lines if line[0] == "B"]

    def allocated(self):
        return [i // 2 for i, line in enumerate(self.beats()) if line[3] and i % 2 == 0]


class BlockModel(unittest.TestCase):

    def test_walk_markers(self):
        run = BlockRun()
        run.allocate(5, [0x1, 0x0])
        beats = run.beats()
        self.assertEqual(len(beats), 2 * 14 * 2 * 12)
        self.assertEqual(beats[0][1], (5 << 1) | 1)
        self.assertTrue(all(line[1] == 0 for line in beats[1:]))
        self.assertEqual([i for i, line in enumerate(beats) if line[2]], [48 * k + 47 for k in range(14)])
        self.assertEqual(run.allocated(), list(range(12)))

    def test_precoded_value(self):
        run = BlockRun(out_shift=1)
        run.allocate(5, [0x1, 0x0])
        record = m.decode_report(single_user_report())
        weights = m.combine_weights([m.map_word([(0, 0)] * 4)] + [0] * 8, {0: record})
        expected = m.precode(run.layer[0][2], 0x1, weights[:8], 1)
        beats = run.beats()
        self.assertEqual([beats[0][3], beats[1][3]], expected)

    def test_later_slot_head(self):
        run = BlockRun()
        run.allocate(5, [0x1, 0x0], layer=False)
        run.layer.extend(stream(6, 0x1, [0x1, 0x0], 2))
        run.allocate(6, [0x1, 0x0], layer=False)
        self.assertEqual(run.allocated(), [336 + k for k in range(12)])
        self.assertEqual(run.block.counters["layer_sync_errors"], 1)

    def test_stray_and_old_beats_dropped(self):
        run = BlockRun()
        run.layer.append((0, 0, 0x5))
        run.layer.extend(stream(4, 0x1, [0x1, 0x0], 2))
        run.allocate(5, [0x1, 0x0])
        self.assertEqual(run.allocated(), list(range(12)))
        self.assertEqual(run.block.counters["layer_sync_errors"], 2)

    def test_tlast_mismatch(self):
        run = BlockRun()
        beats = stream(5, 0x3, [0x1, 0x0], 2)
        beats[5] = (beats[5][0], 1, beats[5][2])
        run.allocate(5, [0x1, 0x0], symbol_mask=0x3, beats=beats)
        self.assertEqual(run.allocated(), list(range(5)))
        self.assertEqual(run.block.counters["layer_sync_errors"], 1)

    def test_lost_beats_keep_next_slot(self):
        run = BlockRun()
        beats = stream(5, 0x3, [0x1, 0x0], 2)[:-3]
        run.allocate(5, [0x1, 0x0], symbol_mask=0x3, beats=beats)
        run.allocate(6, [0x1, 0x0])
        self.assertEqual(run.allocated(), list(range(12)) + list(range(24, 33)) + [336 + k for k in range(12)])
        self.assertEqual(run.block.counters["layer_sync_errors"], 1)

    def test_zero_slots_before_a_later_allocation(self):
        run = BlockRun()
        run.allocate(5, [0x1, 0x0])
        run.allocate(8, [0x1, 0x0])
        starts = [line[1] >> 1 for line in run.beats() if line[1] & 1]
        self.assertEqual(starts, [5, 6, 7, 8])

    def test_allocation_drops(self):
        run = BlockRun()
        run.allocate(5, [0x1, 0x0])
        run.allocate(6, [0x1, 0x0])
        run.allocate(6, [0x1, 0x0], layer=False)
        run.allocate(2, [0x1, 0x0], layer=False)
        run.allocate(7, [0x1, 0x0])
        self.assertEqual(run.block.counters["allocation_drops"], 2)
        starts = [line[1] >> 1 for line in run.beats() if line[1] & 1]
        self.assertEqual(starts, [5, 6, 7])

    def test_malformed_messages(self):
        run = BlockRun()
        good = single_user_report()
        run.csi(m.csi_message(1, 0, good[:5]))
        run.csi([(0, beat) for _, beat in m.csi_message(1, 0, good)] + [(1, 0)])
        run.csi(m.csi_message(1, 24, good))
        run.csi(m.csi_message(7, 0, good))
        run.csi(m.csi_message(1, 0, [good[0] | (70 << 8)] + good[1:]))
        self.assertEqual(run.block.counters["csi_drops"], 5)

    def test_source_at_header(self):
        run = BlockRun(source=0x2)
        run.csi(m.csi_message(1, 1, single_user_report()))
        run.csi(m.csi_message(2, 0, m.sounding_payload([(0, 0)] * 16)))
        self.assertEqual(run.block.counters["source_drops"], 2)
        self.assertNotIn(1, run.block.records)

    def test_drop_order(self):
        good = single_user_report()
        vector = m.sounding_payload([(0, 0)] * 16)
        allocation = m.allocation_payload(0x1, [m.map_word([(0, 0)] * 4)], [0x1, 0x0])

        def cut(beats, count):
            return beats[:count - 1] + [(1, beats[count - 1][1])]

        def longer(beats):
            return [(0, data) for _, data in beats] + [(0, 0), (1, 0)]

        # user 1 is sounded and user 2 takes reports; slot 6 was the last accepted
        pairs = [
            ("type and header tlast", [(1, m.csi_header(0, 1, 11))], "csi_drops"),
            ("type and user", m.csi_message(5, 30, good), "csi_drops"),
            ("user and length", m.csi_message(1, 24, good, length=10), "csi_drops"),
            ("user and header tlast", [(1, m.csi_header(2, 24))], "csi_drops"),
            ("user and source", m.csi_message(2, 24, vector), "csi_drops"),
            ("length and early tlast", m.csi_message(1, 2, good[:4], length=12), "csi_drops"),
            ("length and source", m.csi_message(2, 2, vector + [0], length=9), "csi_drops"),
            ("length and order", m.csi_message(3, 6, allocation[:23], length=23), "csi_drops"),
            ("header tlast and source, report", [(1, m.csi_header(1, 1))], "csi_drops"),
            ("header tlast and source, sounding", [(1, m.csi_header(2, 2))], "csi_drops"),
            ("header tlast and order", [(1, m.csi_header(3, 4))], "csi_drops"),
            ("early tlast and index", m.csi_message(1, 2, [good[0] | (70 << 8)]), "csi_drops"),
            ("missing tlast and index", longer(m.csi_message(1, 2, [good[0] | (99 << 8)] + good[1:])),
             "csi_drops"),
            ("early tlast and source", cut(m.csi_message(1, 1, good), 6), "source_drops"),
            ("missing tlast and source", longer(m.csi_message(2, 2, vector)), "source_drops"),
            ("index and source", m.csi_message(1, 1, [good[0] | (70 << 8)] + good[1:]), "source_drops"),
            ("early tlast and order", cut(m.csi_message(3, 6, allocation), 9), "allocation_drops"),
            ("missing tlast and order", longer(m.csi_message(3, 5, allocation)), "allocation_drops"),
        ]
        for name, beats, counter in pairs:
            with self.subTest(name):
                run = BlockRun(source=0x2)
                run.allocate(5, [0x1, 0x0])
                run.allocate(6, [0x1, 0x0])
                before = dict(run.block.counters)
                run.csi(beats)
                run.csi(m.csi_message(1, 2, good))
                counts = dict((key, run.block.counters[key] - before[key]) for key in before)
                self.assertEqual(counts, dict((key, int(key == counter)) for key in before))
                self.assertIn(2, run.block.records)

    def search_across_switch(self, lead):
        run = BlockRun(n_prb=16, source=0x2)
        run.allocate(5, [0x1] + [0] * 15)
        run.allocate(6, [0x1] + [0] * 15)
        sounding = m.csi_message(2, 1, m.sounding_payload([(1000, -1000)] * 16))
        run.csi(sounding[:-1])
        run.block.feed(("ring_write", m.ADDRESS_SOURCE, 0))
        run.block.feed(("apply",))
        run.block.feed(("wait_beats", m.slot_beats(16) - lead))
        run.csi(sounding[-1:])
        return run

    def test_search_checked_after_switch(self):
        run = self.search_across_switch(60)
        search = run.block.search_queue[1]
        self.assertEqual((search["start_bit"], search["check_bit"]), (1, 0))
        run.block.feed(("idle", m.SEARCH_CYCLES))
        self.assertEqual(run.block.counters["source_drops"], 1)
        self.assertNotIn(1, run.block.records)

    def test_search_switch_open(self):
        run = self.search_across_switch(200)
        self.assertIsNone(run.block.search_queue[1]["check_bit"])
        with self.assertRaises(m.TimingError):
            run.block.feed(("idle", m.SEARCH_CYCLES))

    def test_search_needs_steady_output(self):
        run = self.search_across_switch(60)
        with self.assertRaises(m.TimingError):
            run.block.feed(("ant_ready", 50))

    def test_apply_waits_for_a_search_that_reads_the_shadow(self):
        run = BlockRun(source=0x2)
        run.csi(m.csi_message(2, 1, m.sounding_payload([(1000, -1000)] * 16)))
        self.assertTrue(run.block.search_queue[1]["shadow"])
        with self.assertRaises(m.TimingError):
            run.block.feed(("apply",))

    def test_report_meets_a_search_that_publishes(self):
        run = BlockRun(n_prb=16, source=0x2)
        run.allocate(5, [0x1] + [0] * 15)
        run.allocate(6, [0x1] + [0] * 15)
        run.csi(m.csi_message(2, 1, m.sounding_payload([(1000, -1000)] * 16)))
        self.assertEqual(run.block.search_queue[1]["check_bit"], 1)
        run.block.feed(("ring_write", m.ADDRESS_SOURCE, 0))
        run.block.feed(("apply",))
        run.block.feed(("wait_beats", m.slot_beats(16) + 2))
        with self.assertRaises(m.TimingError):
            run.csi(m.csi_message(1, 1, single_user_report()))

    def test_repeated_soundings_wait_for_two_searches(self):
        run = BlockRun(source=0x2)
        for amplitude in range(1000, 11000, 1000):
            run.csi(m.csi_message(2, 1, m.sounding_payload([(amplitude, 0)] * 16)))
        run.block.feed(("idle", 2 * m.SEARCH_CYCLES))
        self.assertEqual(run.block.search_queue, {})
        self.assertEqual(run.block.records[1], m.beam_search([(10000, 0)] * 16))

    def test_apply_at_next_slot(self):
        run = BlockRun(n_prb=16)
        run.allocate(5, [0x1] + [0] * 15)
        run.allocate(6, [0x1] + [0] * 15)
        run.block.feed(("ring_write", m.ADDRESS_OUT_SHIFT, 3))
        run.block.feed(("apply",))
        run.allocate(7, [0x1] + [0] * 15)
        run.block.finish()
        self.assertEqual([slot.config.out_shift for slot in run.block.slots], [0, 3, 3])

    def test_apply_while_stopped(self):
        run = BlockRun(n_prb=16)
        run.allocate(5, [0x1] + [0] * 15)
        run.block.feed(("wait_beats", m.slot_beats(16)))
        run.block.feed(("idle", 500))
        run.block.feed(("ring_write", m.ADDRESS_N_PRB, 12))
        run.block.feed(("apply",))
        run.n_prb = 12
        run.allocate(6, [0x1] + [0] * 11)
        run.block.finish()
        self.assertEqual([slot.n_prb for slot in run.block.slots], [16, 12])
        self.assertEqual(run.block.counters["late_allocations"], 2)

    def test_source_from_next_slot(self):
        run = BlockRun(n_prb=16)
        run.allocate(5, [0x1] + [0] * 15)
        run.block.feed(("wait_beats", 200))
        run.block.feed(("ring_write", m.ADDRESS_SOURCE, 1 << 5))
        run.block.feed(("apply",))
        run.csi(m.csi_message(2, 5, m.sounding_payload([(0, 0)] * 16)))
        self.assertEqual(run.block.counters["source_drops"], 1)
        run.allocate(6, [0x1] + [0] * 15)
        run.block.feed(("wait_beats", m.slot_beats(16) + 200))
        run.csi(m.csi_message(2, 5, m.sounding_payload([(0, 0)] * 16)))
        self.assertEqual(run.block.counters["source_drops"], 1)

    def test_pass_does_not_wait_for_a_search(self):
        run = BlockRun(n_prb=16, source=0x8)
        run.allocate(5, [0x1] + [0] * 15)
        run.block.feed(("wait_beats", 200))
        channel = [(8000, 0)] * 16
        run.csi(m.csi_message(2, 3, m.sounding_payload(channel)))
        maps = [m.map_word([(3, 0), None, None, None])]
        payload = m.allocation_payload(0x1, maps, [0x1] + [0] * 15)
        try:
            run.csi(m.csi_message(3, 6, payload))
        except m.TimingError:
            return
        self.assertEqual(run.block.waiting.weights[:2], [0, 0])

    def test_apply_near_boundary_is_rejected(self):
        run = BlockRun()
        run.allocate(5, [0x1, 0x0])
        run.allocate(6, [0x1, 0x0])
        run.block.feed(("wait_beats", 600))
        with self.assertRaises(m.TimingError):
            run.block.feed(("apply",))

    def test_compute_reset(self):
        run = BlockRun(n_prb=16)
        run.allocate(5, [0xF] * 16, symbol_mask=0x3FFF)
        run.allocate(6, [0x1] + [0] * 15)
        run.block.feed(("wait_beats", 400))
        run.block.feed(("reset_compute", 20))
        self.assertEqual(run.block.records, {})
        run.allocate(7, [0x1] + [0] * 15)
        run.block.finish()
        lines = run.block.lines
        mark = lines.index(("M",))
        self.assertEqual(lines[mark + 1][1], (7 << 1) | 1)
        self.assertEqual(run.block.counters["layer_sync_errors"], 2)

    def test_copy_after_both_resets_has_defaults(self):
        run = BlockRun(source=0x2)
        run.block.feed(("reset_both", 4))
        run.csi(m.csi_message(1, 1, single_user_report()))
        self.assertIn(1, run.block.records)
        self.assertEqual(run.block.counters["source_drops"], 0)
        self.assertEqual(run.block.shadow.n_prb, m.MAX_PRB)

    def test_ring_registers(self):
        block = m.Block([])
        block.feed(("ring_write", m.ADDRESS_N_PRB, 300))
        block.feed(("ring_write", m.ADDRESS_ID, 0))
        self.assertEqual(block.ring_value(m.ADDRESS_N_PRB), 300)
        self.assertEqual(m.active_prbs(300), 273)
        self.assertEqual(m.active_prbs(0), 273)
        self.assertEqual(block.ring_value(m.ADDRESS_ID), m.REGISTER_ID)
        self.assertEqual(block.ring_value(0x00C), 0)
        block.feed(("reset_ring", 4))
        self.assertEqual(block.ring_value(m.ADDRESS_N_PRB), 273)


if __name__ == "__main__":
    unittest.main()
