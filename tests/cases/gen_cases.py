#!/usr/bin/env python3
"""Writes the testbench's case folders from the reference model."""

import argparse
import itertools
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import prc_model as model

GENERATOR = "tests/cases/gen_cases.py"
ALL_SYMBOLS = 0x3FFF
COUNTER_LIMIT = 0xFFFF
COUNTERS = {
    "layer_sync_errors": 0x010,
    "csi_drops": 0x011,
    "source_drops": 0x012,
    "late_allocations": 0x013,
    "allocation_drops": 0x014,
}


class Case:

    def __init__(self, name, seed, n_prb, out_shift=0, source=0, lanes=8, hold_layer=False, scan_reset=0,
                 hold_layer_at=None):
        self.name = name
        self.random = random.Random(seed)
        self.layer = []
        self.block = model.Block(self.layer, lanes)
        self.events = []
        if scan_reset:
            self.do("scan_reset", scan_reset)
        if hold_layer:
            self.do("layer_hold")
        if hold_layer_at is not None:
            self.do("layer_hold_at", hold_layer_at)
        self.n_prb = n_prb
        self.starts = {}
        self.planned = 0
        self.last_planned = None
        self.configure(n_prb, out_shift, source)

    # events

    def do(self, *event):
        try:
            self.events.append(self.block.feed(event))
        except model.TimingError as error:
            raise SystemExit("%s: event %d %s: %s" % (self.name, len(self.events) + 1, event[:2], error))

    def idle(self, cycles):
        self.do("idle", cycles)

    def wait_beats(self, beats):
        self.do("wait_beats", beats)

    def configure(self, n_prb=None, out_shift=None, source=None, apply=True):
        if n_prb is not None:
            self.do("ring_write", model.ADDRESS_N_PRB, n_prb)
        if out_shift is not None:
            self.do("ring_write", model.ADDRESS_OUT_SHIFT, out_shift)
        if source is not None:
            self.do("ring_write", model.ADDRESS_SOURCE, source)
        if apply:
            self.do("apply")

    def read(self, address, value=None):
        self.do("ring_read", address, value)

    def read_counters(self, settle=600, skip=()):
        self.idle(settle)
        for name, address in sorted(COUNTERS.items(), key=lambda item: item[1]):
            if name not in skip:
                self.read(address)

    def send(self, beats):
        for tlast, data in beats:
            self.do("csi", tlast, data)

    def send_repeated(self, count, tlast, data):
        """One csi_repeat line, which the model takes as count csi beats."""
        for _ in range(count):
            try:
                self.block.feed(("csi", tlast, data))
            except model.TimingError as error:
                raise SystemExit("%s: csi_repeat at event %d: %s" % (self.name, len(self.events) + 1, error))
        self.events.append(("csi_repeat", count, tlast, data))

    # CSI messages

    def report(self, user, payload, length=None):
        self.send(model.csi_message(1, user, payload, length))

    def sounding(self, user, h):
        self.send(model.csi_message(2, user, model.sounding_payload(h)))

    def stream(self, slot, prb_masks, symbol_mask=ALL_SYMBOLS, n_prb=None, amplitude=16384):
        n_prb = self.n_prb if n_prb is None else n_prb
        return mapper_beats(self.random, slot, symbol_mask, prb_masks, n_prb, amplitude)

    def allocate(self, slot, maps, prb_masks, symbol_mask=ALL_SYMBOLS, n_prb=None,
                 amplitude=16384, layer=True, plan=True, beats=None):
        """Append the mapper's beats of a slot (unless layer is False), then
        send its allocation."""
        if beats is None:
            beats = self.stream(slot, prb_masks, symbol_mask, n_prb, amplitude)
        if layer:
            self.layer.extend(beats)
        payload = model.allocation_payload(symbol_mask, maps, prb_masks)
        self.send(model.csi_message(3, slot, payload))
        if plan:
            self.plan(slot, self.n_prb if n_prb is None else n_prb)

    # output plan

    def plan(self, slot, n_prb):
        """Record that slot is output next, after any slots skipped to reach it."""
        if self.last_planned is not None:
            number = (self.last_planned + 1) & 0xFF
            while number != slot:
                self.place(number, n_prb)
                number = (number + 1) & 0xFF
        self.place(slot, n_prb)

    def place(self, slot, n_prb):
        self.starts[slot] = self.planned
        self.planned += model.slot_beats(n_prb)
        self.last_planned = slot

    def symbol_beat(self, slot, symbol, n_prb=None):
        """Beats output before symbol of slot."""
        n_prb = self.n_prb if n_prb is None else n_prb
        return self.starts[slot] + 2 * model.SUBCARRIERS * model.active_prbs(n_prb) * symbol

    # files

    def finish(self, directory, read_counters=True, skip=()):
        if read_counters:
            self.wait_beats(self.planned)
            self.read_counters(skip=skip)
        self.do("end")
        folder = os.path.join(directory, self.name)
        os.makedirs(folder, exist_ok=True)
        write_layer(os.path.join(folder, "layer.hex"), self.layer)
        write_expect(os.path.join(folder, "expect.hex"), self.block.lines)
        write_events(os.path.join(folder, "events.txt"), self.events)
        return self.block


def header_line():
    return "# generated by %s from the reference model; do not edit\n" % GENERATOR


def write_layer(path, beats):
    with open(path, "w") as out:
        out.write(header_line())
        for tuser, tlast, data in beats:
            out.write("%03x %x %032x\n" % (tuser, tlast, data))


def write_expect(path, lines):
    with open(path, "w") as out:
        out.write(header_line())
        previous = None
        repeat = 0

        def flush():
            if previous is None:
                return
            text = "B %03x %x %064x" % previous[1:]
            out.write(text + (" *%d\n" % repeat if repeat > 1 else "\n"))

        for line in lines:
            if line[0] == "M":
                flush()
                previous = None
                repeat = 0
                out.write("M\n")
                continue
            if line == previous:
                repeat += 1
                continue
            flush()
            previous = line
            repeat = 1
        flush()


def event_text(event):
    kind = event[0]
    if kind == "csi":
        return "csi %d %016x" % (event[1], event[2])
    if kind == "csi_repeat":
        return "csi_repeat %d %d %016x" % event[1:]
    if kind == "ring_write":
        return "ring_write %03x %08x" % (event[1], event[2])
    if kind == "ring_read":
        return "ring_read %03x %08x" % (event[1], event[2])
    if kind == "ring_wait":
        return "ring_wait %03x %08x %08x" % event[1:]
    if kind == "expect_cycles_per_re":
        return "expect_cycles_per_re %.2f" % event[1]
    return " ".join([kind] + [str(value) for value in event[1:]])


def write_events(path, events):
    with open(path, "w") as out:
        out.write(header_line())
        for event in events:
            out.write(event_text(event) + "\n")


# stimulus

def random_sample(rng, amplitude):
    return model.pack_complex(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))


def layer_data(rng, mask, amplitude):
    data = 0
    for n in range(4):
        sample = random_sample(rng, amplitude) if (mask >> n) & 1 else rng.getrandbits(32)
        data |= sample << (32 * n)
    return data


def mapper_beats(rng, slot, symbol_mask, prb_masks, n_prb, amplitude=16384):
    """Layer beats of one slot as the modulation mapper sends them."""
    beats = []
    for symbol in range(model.SYMBOLS):
        if not (symbol_mask >> symbol) & 1:
            continue
        symbol_beats = []
        for prb in range(model.active_prbs(n_prb)):
            mask = prb_masks[prb] if prb < len(prb_masks) else 0
            if mask:
                for _ in range(model.SUBCARRIERS):
                    symbol_beats.append([0, 0, layer_data(rng, mask, amplitude)])
        if symbol_beats:
            symbol_beats[-1][1] = 1
        beats.extend(symbol_beats)
    if beats:
        beats[0][0] = (slot << 1) | 1
    return [tuple(beat) for beat in beats]


def report_payload(rng, index=None, group=None, present=(1, 1), strongest=None,
                   wideband=None, single=False):
    """Eleven payload beats of a report with random content."""
    index = rng.randrange(70) if index is None else index
    group = rng.randrange(16) if group is None else group
    if strongest is None:
        strongest = (rng.randrange(8), rng.randrange(8))
    beat0 = group | (index << 8) | (present[0] << 16) | (present[1] << 17)
    beat0 |= (strongest[0] << 24) | (strongest[1] << 27)
    beat0 |= rng.getrandbits(64) & 0xFFFFFFFFC0FC80F0
    payload = [beat0]
    if wideband is None:
        wideband = [[rng.randrange(8) for _ in range(8)] for _ in range(2)]
        if single:
            wideband = [[0] * 8, [0] * 8]
    word = 0
    for layer in range(2):
        for c in range(8):
            word |= wideband[layer][c] << (32 * layer + 3 * c)
    payload.append(word | (rng.getrandbits(64) & 0xFF000000FF000000))
    for _ in range(9):
        payload.append(rng.getrandbits(64))
    return payload


def prb_list(n_prb, pattern):
    return [pattern(prb) for prb in range(n_prb)]


def beam_channel(m1, m2, polarization_phase=0, amplitude=6000, second_pol=1.0):
    h = []
    for p in range(16):
        s, n1, n2 = model.port_position(p)
        angle = -2 * math.pi / 16 * (m1 * n1 + 2 * m2 * n2)
        scale = amplitude * (second_pol if s else 1.0)
        if s:
            angle += 2 * math.pi / 16 * polarization_phase
        h.append((round(scale * math.cos(angle)), round(scale * math.sin(angle))))
    return h


def add_channels(*channels):
    return [(sum(c[p][0] for c in channels), sum(c[p][1] for c in channels)) for p in range(16)]


def received_ratio(h, weights):
    y = sum(complex(*h[p]) * complex(*weights[p]) for p in range(16))
    h_power = sum(abs(complex(*x)) ** 2 for x in h)
    w_power = sum(abs(complex(*x)) ** 2 for x in weights)
    return abs(y) ** 2 / (h_power * w_power) if h_power and w_power else 0.0


# power workloads

POWER_PRB = 40
POWER_WINDOW_CYCLES = 46000


def power_case(name, maps, prb_masks, expect_rate=None):
    case = Case(name, 11, POWER_PRB)
    for user in range(4):
        case.report(user, report_payload(case.random, present=(1, 1)))
    case.allocate(1, maps, prb_masks)
    case.wait_beats(case.symbol_beat(1, 1))
    case.do("window_start")
    case.idle(POWER_WINDOW_CYCLES)
    case.do("window_end")
    if expect_rate is not None:
        case.do("expect_cycles_per_re", expect_rate)
    return case


def case_sustained():
    maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
            model.map_word([(2, 0), (3, 1), (3, 0), (2, 1)])]
    return power_case("sustained", maps, [0xF] * POWER_PRB, 8.0)


def case_idle():
    maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
            model.map_word([(2, 0), (3, 1), (3, 0), (2, 1)])]
    return power_case("idle", maps, [0] * POWER_PRB)


def case_partial():
    maps = [model.map_word([(0, 0), (0, 1), None, None]),
            model.map_word([(2, 0), (2, 1), None, None])]
    return power_case("partial", maps, prb_list(POWER_PRB, lambda prb: 0x3 if prb % 3 == 0 else 0))


# record and stream helpers

def sparse_prbs(n_prb, masks):
    """PRB masks with masks[prb] at the listed PRBs and zero elsewhere."""
    result = [0] * n_prb
    for prb, mask in masks.items():
        result[prb] = mask
    return result


def standard_reports(case, users):
    for user in users:
        case.report(user, report_payload(case.random))


def repeat_pairs(beats, start, count):
    """Make beats start+1, start+3, ... copies of the beat before them."""
    for k in range(start, start + count - 1, 2):
        beats[k + 1] = (beats[k + 1][0], beats[k + 1][1], beats[k][2])


# CSI and records

CSI_PRB = 40
CSI_SYMBOLS = (1 << 2) | (1 << 9)
CSI_MASKS = sparse_prbs(CSI_PRB, {0: 0x1, 1: 0x2, 2: 0x4, 3: 0x8, 5: 0xF,
                                  32: 0x1, 33: 0x2, 34: 0x4, 35: 0x8, 39: 0xF})


def case_csi():
    search_users = 0xF00000
    case = Case("csi", 21, CSI_PRB, out_shift=1, source=search_users)
    rng = case.random

    # reports of every kind
    for user in range(8):
        strongest = (user % 8, (user * 3 + 4) % 8)
        case.report(user, report_payload(rng, strongest=strongest))
    case.report(8, report_payload(rng, present=(1, 0)))
    case.report(9, report_payload(rng, present=(0, 1)))
    case.report(10, report_payload(rng, present=(0, 0)))
    case.report(11, report_payload(rng, single=True, strongest=(6, 1)))
    payload = report_payload(rng, wideband=[[7] * 8, [7] * 8])
    for beat in range(2, 11):
        payload[beat] |= 0x000000FF000000FF
    case.report(12, payload)
    payload = report_payload(rng, wideband=[[1] * 8, [1] * 8])
    for beat in range(2, 11):
        payload[beat] &= ~0x000000FF000000FF
    case.report(13, payload)
    for user in range(14, 20):
        case.report(user, report_payload(rng))
    case.report(19, report_payload(rng, index=69))

    # malformed messages, each one CSI drop, and then soundings that end
    # early and late
    good = report_payload(rng)
    case.send(model.csi_message(0, 1, good))
    case.send(model.csi_message(4, 1, good))
    case.send([(1, model.csi_header(15, 1, 11))])
    case.send(model.csi_message(1, 24, good))
    case.send(model.csi_message(1, 0xFF, good))
    case.send(model.csi_message(1, 2, good[:10], length=10))
    case.send(model.csi_message(1, 2, good + [0], length=12))
    case.send(model.csi_message(1, 3, good[:7]))
    long_report = model.csi_message(1, 3, good + [good[0], good[1]])
    long_report = [(0, data) for _, data in long_report[:-1]] + [long_report[-1]]
    case.send(long_report)
    case.send(model.csi_message(1, 4, [good[0] | (70 << 8)] + good[1:]))
    case.send(model.csi_message(1, 4, [good[0] | (127 << 8)] + good[1:]))
    case.send(model.csi_message(2, 21, model.sounding_payload(beam_channel(1, 1)) + [0], length=9))
    case.send(model.csi_message(3, 9, model.allocation_payload(0, [], [])[:23], length=23))
    case.send([(1, model.csi_header(1, 6))])
    vector = model.sounding_payload(beam_channel(5, 2))
    case.send(model.csi_message(2, 21, vector[:5], length=8))
    long_sounding = model.csi_message(2, 22, vector + vector[:2])
    case.send([(0, data) for _, data in long_sounding[:-1]] + [long_sounding[-1]])

    # source checks at the header
    case.report(20, report_payload(rng))
    case.sounding(5, beam_channel(2, 3))

    # sounded users
    case.sounding(20, beam_channel(3, 1, 2))
    case.sounding(21, beam_channel(12, 6, 5, second_pol=1.5))
    case.sounding(22, add_channels(beam_channel(0, 4), beam_channel(4, 4, 3, amplitude=3000)))
    case.sounding(23, beam_channel(9, 2, 7, amplitude=2000))
    case.idle(4 * model.SEARCH_CYCLES + 500)

    # slots covering every user
    maps_10 = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
               model.map_word([(2, 0), (3, 1), (4, 0), (5, 1)])]
    maps_11 = [model.map_word([(8, 0), (8, 1), (9, 1), (10, 0)]),
               model.map_word([(11, 0), (12, 1), (13, 0), (25, 0)])]
    maps_12 = [model.map_word([(14, 0), (15, 1), (16, 0), (17, 1)]),
               model.map_word([(18, 0), (19, 1), (20, 0)]) | (0x02 << 24)]
    maps_13 = [model.map_word([(22, 0), (22, 1), (23, 0), (5, 0)]),
               model.map_word([(6, 1), (7, 0), (21, 1), (5, 1)])]
    case.allocate(10, maps_10, CSI_MASKS, CSI_SYMBOLS)
    case.allocate(11, maps_11, CSI_MASKS, CSI_SYMBOLS)
    case.allocate(12, maps_12, CSI_MASKS, CSI_SYMBOLS)
    case.allocate(13, maps_13, CSI_MASKS, CSI_SYMBOLS)

    # a report for user 5 while the combiner reads that user for slot 13
    case.report(5, report_payload(rng, strongest=(2, 6)))
    case.allocate(14, maps_13, CSI_MASKS, CSI_SYMBOLS)

    # the source bit of user 7 changes at the start of slot 14, between the
    # header and the last beat of its report
    case.configure(source=search_users | (1 << 7))
    flipped = model.csi_message(1, 7, report_payload(rng))
    case.send(flipped[:6])
    case.wait_beats(case.starts[14] + 200)
    case.send(flipped[6:])

    # user 7 now comes from the beam search
    case.allocate(15, maps_13, CSI_MASKS, CSI_SYMBOLS)
    case.sounding(7, beam_channel(6, 5, 1))
    case.idle(model.SEARCH_CYCLES + 500)
    case.allocate(16, maps_13, CSI_MASKS, CSI_SYMBOLS)

    # every entry of the normalization table that a record can select, with
    # a second sounding of user 20 whose search ends while the second pass
    # reads the store, so that its writes wait for the reads
    channel = beam_channel(11, 5, 1, amplitude=5000)

    def search_during_pass():
        case.sounding(20, channel)
        case.idle(600)

    norm_sweep(case, [0, 1, 2, 3, 4, 5], second_pass=search_during_pass)
    case.idle(model.SEARCH_CYCLES + 500)
    case.allocate((case.last_planned + 1) & 0xFF, [model.map_word([(20, 0), (20, 1), (21, 0), (22, 1)])],
                  [0xF], 1 << 3)

    # ten searches in a row for one user must each free the record slot of
    # the one before, or the report after them finds no slot. Each search
    # meets a pass that starts a little later than the last, so that some
    # of its writes wait for the reads of the pass
    busy = [model.map_word([(0, 0), (1, 1), (2, 0), (3, 1)])] * 9
    for k in range(10):
        case.wait_beats(case.planned)
        case.sounding(22, beam_channel(k, 7 - k % 8, k % 8, amplitude=4000))
        case.idle(300 + 100 * k)
        case.allocate((case.last_planned + 1) & 0xFF, busy, [0xF], 1 << k)
    case.report(0, report_payload(rng))

    # CSI_DROPS to saturation and past it
    case.wait_beats(case.planned)
    case.read_counters()
    stray = model.csi_header(0, 0, 0)
    case.send_repeated(COUNTER_LIMIT - 1 - case.block.counters["csi_drops"], 1, stray)
    case.idle(600)
    case.read(COUNTERS["csi_drops"], COUNTER_LIMIT - 1)
    case.send([(1, stray)])
    case.idle(600)
    case.read(COUNTERS["csi_drops"], COUNTER_LIMIT)
    case.send_repeated(3, 1, stray)
    return case


# normalization table

def norm_index(x_sum):
    """Entry of the normalization table that a sum X selects."""
    t = x_sum.bit_length() - 8
    return ((t & 1) << 7) | ((x_sum >> t) - 128)


def amplitude_sets():
    """For each set of seven wideband amplitudes beside the strongest, the
    sums X that its subband bits can give, as index -> (X, bits)."""
    sets = []
    for amplitudes in itertools.combinations_with_replacement(range(8), 7):
        sums = {0: 256}
        for c, a in enumerate(amplitudes):
            if a:
                grown = {}
                for bits, x_sum in sums.items():
                    grown[bits] = x_sum + (1 << a)
                    grown[bits | (1 << c)] = x_sum + (2 << a)
                sums = grown
        reach = {}
        for bits in sorted(sums):
            reach.setdefault(norm_index(sums[bits]), (sums[bits], bits))
        sets.append((amplitudes, reach, frozenset(reach)))
    return sets


def norm_layers():
    """Wideband amplitudes and up to nine subband choices per layer, so that
    the layers together select every entry of the table that a record can
    reach."""
    sets = amplitude_sets()
    wanted = set()
    for _, _, indices in sets:
        wanted |= indices
    layers = []
    while wanted:
        amplitudes, reach, indices = max(sets, key=lambda item: len(wanted & item[2]))
        chosen = sorted(wanted & indices)[:9]
        wanted -= set(chosen)
        layers.append((amplitudes, [reach[index] for index in chosen]))
    return layers


def norm_report(rng, layers):
    """A report whose two layers carry the amplitudes and subband bits of
    two entries of norm_layers."""
    payload = report_payload(rng, present=(1, 1))
    word1 = payload[1] & ~((0xFFFFFF << 32) | 0xFFFFFF)
    strongest = []
    for layer, (amplitudes, choices) in enumerate(layers):
        top = rng.randrange(8)
        strongest.append(top)
        order = [c for c in range(8) if c != top]
        rng.shuffle(order)
        positions = dict(zip(order, range(7)))
        wideband = [rng.randrange(8) if c == top else amplitudes[positions[c]] for c in range(8)]
        for c in range(8):
            word1 |= wideband[c] << (32 * layer + 3 * c)
        for s in range(9):
            if s < len(choices):
                bits = choices[s][1]
                mask = sum(((bits >> positions[c]) & 1) << c for c in order)
            else:
                mask = rng.getrandbits(8)
            shift = 32 * layer
            payload[2 + s] = (payload[2 + s] & ~(0xFF << shift)) | (mask << shift)
    payload[0] = (payload[0] & ~((0x3F << 24) | (0x3 << 16))) | (0x3 << 16)
    payload[0] |= (strongest[0] << 24) | (strongest[1] << 27)
    payload[1] = word1
    record = model.decode_report(payload)
    for layer, (_, choices) in enumerate(layers):
        for s, (x_sum, _) in enumerate(choices):
            if record_sum(record, layer, s) != x_sum:
                raise SystemExit("norm_report: layer %d subband %d misses X = %d" % (layer, s, x_sum))
    return payload


def record_sum(record, layer, subband):
    """The sum X of one layer and subband of a record."""
    _, _, present, wideband, bits, _ = model.parse_record(record)
    if not present[layer]:
        return 0
    return sum(1 << (a + bits[layer][subband][c]) for c, a in enumerate(wideband[layer]) if a)


def norm_sweep(case, users, second_pass=None):
    """One slot of a single PRB for every four layers of norm_layers, with
    the four in every subband map, so that each pass selects up to 36
    entries of the table and subband 0 is seen at the ports. second_pass
    runs before the records of the second pass are sent."""
    rng = case.random
    layers = norm_layers()
    case.wait_beats(case.planned)
    case.configure(n_prb=1)
    case.n_prb = 1
    slot = (case.last_planned + 1) & 0xFF
    for start in range(0, len(layers), 4):
        if start == 4 and second_pass is not None:
            second_pass()
        group = layers[start:start + 4]
        pair = users[(start // 4) % (len(users) // 2) * 2:][:2]
        entries = []
        for k, user in enumerate(pair):
            chunk = group[2 * k:2 * k + 2]
            if not chunk:
                continue
            while len(chunk) < 2:
                chunk.append((chunk[0][0], []))
            case.report(user, norm_report(rng, chunk))
            entries += [(user, 0), (user, 1)]
        case.allocate(slot, [model.map_word(entries)] * 9, [0xF], 1 << (start // 4 % 14))
        case.wait_beats(case.planned)
        slot = (slot + 1) & 0xFF


# beam search

BEAM_PRB = 40
CHANNEL_BURST = 40
SWITCH_LEAD = 60
SWITCH_PRB = 20


def case_beams():
    sounded = 0xFF
    case = Case("beams", 31, BEAM_PRB, source=sounded)
    rng = case.random
    slope = [(round(6000 * math.cos(math.pi / 4 * n1)), round(6000 * math.sin(math.pi / 4 * n1)))
             for n1 in [model.port_position(p)[1] for p in range(16)]]
    channels = {
        0: slope,
        1: beam_channel(5, 3, 6),
        2: beam_channel(10, 6, 0, amplitude=4000, second_pol=2.0),
        3: add_channels(beam_channel(1, 2), beam_channel(5, 2, 4, amplitude=3000)),
        4: [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(16)],
        5: [(0, 0)] * 16,
        6: beam_channel(7, 0, 0, second_pol=1.0),
        7: beam_channel(3, 1, 3),
    }
    channels[6] = [(0, 0)] * 8 + channels[6][8:]
    for user in range(7):
        case.sounding(user, channels[user])

    # a second sounding for user 7 while its first search runs
    case.sounding(7, [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(16)])
    case.sounding(7, channels[7])
    case.report(8, report_payload(rng))
    case.idle(9 * model.SEARCH_CYCLES + 500)
    check_beams(channels, (0, 1, 2, 3, 6, 7))

    # source checks at the header
    case.sounding(8, beam_channel(4, 4))
    case.report(0, report_payload(rng))

    masks = sparse_prbs(BEAM_PRB, {0: 0x1, 1: 0x2, 2: 0x4, 3: 0x8, 33: 0x1, 34: 0x2, 35: 0x4, 36: 0x8})
    symbols = (1 << 0) | (1 << 5)
    case.allocate(20, [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
                       model.map_word([(2, 0), (3, 0), (6, 0), (7, 0)])], masks, symbols)
    case.allocate(21, [model.map_word([(4, 0), (5, 0), (2, 1), (3, 1)]),
                       model.map_word([(6, 1), (7, 1), (8, 0), (8, 1)])], masks, symbols)

    # new sounding for user 1 during traffic, seen from slot 22 on
    channels[1] = beam_channel(14, 7, 2)
    case.sounding(1, channels[1])
    case.idle(model.SEARCH_CYCLES + 500)
    check_beams(channels, (1,))
    case.allocate(22, [model.map_word([(1, 0), (1, 1), (0, 0), (0, 1)]),
                       model.map_word([(1, 0), (2, 0), (3, 0), (7, 0)])], masks, symbols)

    # user 3 moves to reports while its sounding is open, so its search
    # starts after the switch and ends after the report behind it. The
    # search must be dropped at publish, and slot 23 uses the report
    case.wait_beats(case.starts[21] + 200)
    switched = model.csi_message(2, 3, model.sounding_payload(beam_channel(13, 3, 5)))
    case.send(switched[:-1])
    case.configure(source=sounded & ~(1 << 3))
    case.wait_beats(case.starts[22] + 200)
    case.send(switched[-1:])
    case.report(3, report_payload(rng, strongest=(5, 2)))
    case.idle(model.SEARCH_CYCLES + 500)

    # every replaced vector must free its slot, or the 32 channel slots run
    # out and the intake stops
    for k in range(CHANNEL_BURST):
        case.sounding(5, beam_channel(k % 16, k % 8, k % 4, amplitude=2000 + 100 * k))
    case.allocate(23, [model.map_word([(3, 0), (3, 1), (2, 0), (0, 1)]),
                       model.map_word([(3, 1), (3, 0), (1, 1), (6, 0)])], masks, symbols)

    # the search of user 4 starts in slot 23 with the user still sounded, and
    # the switch to reports takes effect at the start of slot 24, inside the
    # search. The search is dropped at its check, and slot 24 keeps the old
    # record of user 4 while slot 25 uses the report sent after the switch.
    # The last two slots are shorter to save time
    user_maps = [model.map_word([(4, 0), (4, 1), (0, 0), (1, 1)])]
    case.allocate(24, user_maps, masks, symbols, n_prb=SWITCH_PRB)

    # the check is placed exactly only for a search that starts at once, so
    # the searches of the burst must be over first
    case.idle(2 * model.SEARCH_CYCLES)
    spanning = model.csi_message(2, 4, model.sounding_payload(beam_channel(9, 6, 3)))
    case.send(spanning[:-1])
    case.configure(n_prb=SWITCH_PRB, source=sounded & ~(1 << 3) & ~(1 << 4))
    case.n_prb = SWITCH_PRB
    case.wait_beats(case.starts[24] - SWITCH_LEAD)
    case.send(spanning[-1:])
    case.wait_beats(case.starts[24] + 2)
    case.report(4, report_payload(rng, strongest=(1, 6)))
    case.idle(model.SEARCH_CYCLES)
    case.allocate(25, user_maps, masks, symbols)
    return case


def check_beams(channels, users):
    """The chosen weights must collect most of a sounded channel's power,
    and layer 1 must differ from layer 0 on the second polarization."""
    for user in users:
        h = channels[user]
        record = model.beam_search(h)
        layer0 = model.layer_weights(record, 0, 0)
        layer1 = model.layer_weights(record, 1, 0)
        ratio = received_ratio(h, layer0)
        if ratio < 0.8:
            raise SystemExit("beams: user %d collects %.3f of the matched power" % (user, ratio))
        if layer1[:8] != layer0[:8] or layer1 == layer0:
            raise SystemExit("beams: user %d layer 1 does not differ from layer 0 as it should" % user)
        for p in range(8, 16):
            if any(abs(a + b) > 2 for a, b in zip(layer0[p], layer1[p])):
                raise SystemExit("beams: user %d port %d is not negated in layer 1" % (user, p))


# precoding masks and slot changes

MASK_PRB = 24


def case_masks():
    case = Case("masks", 41, MASK_PRB)
    rng = case.random
    case.report(0, report_payload(rng, wideband=[[7, 5, 6, 4, 3, 2, 1, 2], [6, 7, 5, 3, 4, 1, 2, 3]]))
    standard_reports(case, range(1, 6))

    # mask edges and single layers, with the last PRB empty
    pattern = [0xF, 0x0, 0xF, 0xF, 0x0, 0x0, 0xC, 0x0, 0x1, 0x2, 0x4, 0x8,
               0x3, 0xF, 0x0, 0x5, 0xA, 0xF, 0x9, 0x6, 0xE, 0x7, 0xF, 0x0]
    symbols = (1 << 0) | (1 << 1) | (1 << 6) | (1 << 12) | (1 << 13)
    user_maps = [model.map_word([(user, 0), (user, 1), (4, 0), (5, 1)]) for user in range(4)]

    # identical single-layer REs back to back (ports l and l+8 must differ)
    beats = case.stream(0, pattern, symbols)
    offset = 12 * sum(1 for mask in pattern[:8] if mask)
    for k in range(4):
        repeat_pairs(beats, offset + 12 * k, 12)
    case.allocate(0, [user_maps[0]], pattern, symbols, beats=beats)

    # the subband-0 user alternates, and an empty slot lies between two
    # slots of one weight-store half
    case.allocate(1, [user_maps[1]], pattern, symbols)
    case.allocate(2, [user_maps[2]], [0] * MASK_PRB, symbols)
    case.allocate(3, [user_maps[2]], pattern, symbols)

    # an allocation that ends just before the boundary, then one that is late
    case.wait_beats(case.starts[3] + model.slot_beats(MASK_PRB) - 40)
    case.allocate(4, [user_maps[0]], pattern, symbols)
    case.wait_beats(case.starts[4] + model.slot_beats(MASK_PRB))
    case.idle(300)
    case.allocate(5, [user_maps[3]], pattern, (1 << 3) | (1 << 9))
    return case


# backpressure and latency

PRESSURE_PRB = 16


def case_backpressure():
    case = Case("backpressure", 51, PRESSURE_PRB, out_shift=1, hold_layer=True)
    standard_reports(case, range(4))
    maps = [model.map_word([(0, 0), (0, 1), (1, 0), (2, 1)])]

    # every RE of symbols 0 to 2 at four layers, so that the latency is
    # taken on an allocated RE of subband 0
    case.allocate(30, maps, [0xF] * PRESSURE_PRB, 0x7)
    case.idle(model.COMBINE_CYCLES + 500)
    case.do("layer_release")
    case.idle(100)
    case.do("layer_hold")
    case.do("latency", 20)

    # the first RE of slot 31 arrives alone and with a new output shift, so
    # that no later RE covers for the shift it was issued with
    case.do("layer_hold_at", len(case.layer))
    case.wait_beats(case.starts[30] + 4 * 12 * PRESSURE_PRB)
    case.configure(out_shift=2)
    case.allocate(31, [model.map_word([(3, 0), (3, 1), (1, 1), (2, 0)])],
                  [0xF, 0x0, 0x3, 0xC, 0x0, 0xF, 0x1, 0x8, 0xF, 0xF, 0x0, 0x6, 0x9, 0xF, 0x2, 0x4],
                  (1 << 1) | (1 << 2) | (1 << 8) | (1 << 9) | (1 << 13))
    case.wait_beats(case.symbol_beat(31, 1))
    case.do("latency", 20)

    case.do("ant_ready", 60)
    case.do("layer_rate", 70)
    case.allocate(32, maps, [0xF if prb % 4 == 1 else 0x2 for prb in range(PRESSURE_PRB)],
                  (1 << 4) | (1 << 5) | (1 << 13))
    return case


# compute reset

RESET_PRB = 16
SCAN_RESET_CYCLES = 6
CARRIER_MASKS = [0x1, 0x0, 0x0, 0x2, 0x0, 0x0, 0x4, 0x0, 0x0, 0x8, 0x0, 0x0, 0xF]


def case_compute_reset():
    case = Case("compute_reset", 61, RESET_PRB, scan_reset=SCAN_RESET_CYCLES)
    standard_reports(case, range(4))
    maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)])]
    dense = [0xF] * 13 + [0] * 3
    sparse = sparse_prbs(RESET_PRB, {0: 0xF, 7: 0x3, 15: 0xC})
    case.allocate(3, maps, sparse, 0x3)
    case.allocate(4, maps, dense, ALL_SYMBOLS)

    # the allocation one slot ahead is lost with the reset in slot 4
    case.allocate(5, maps, sparse, 0x3)
    case.wait_beats(case.symbol_beat(4, 5))
    case.do("reset_compute", 20)
    case.do("check_first_cycle_layer")
    case.do("check_first_cycle_csi")

    # records went with the reset; the block resynchronizes on slot 6
    standard_reports(case, range(2))
    maps = [model.map_word([(1, 0), (0, 1), None, (0, 0)])]
    case.allocate(6, maps, sparse, 0x7, plan=False)
    case.allocate(7, maps, sparse_prbs(RESET_PRB, {2: 0x9, 3: 0xF}), 0x3000, plan=False)
    post = 2 * model.slot_beats(RESET_PRB)
    case.wait_beats(case.block.total_low(post))
    case.idle(3000)
    case.read_counters()

    # whole carrier, data in symbol 0 only
    # N_PRB 0 acts as 273. The mask pattern repeats every 13 PRBs, so each
    # 16-PRB word of the allocation differs from the others and sets and
    # clears every bit. A second reset in symbol 1 saves the empty symbols
    case.configure(n_prb=0)
    entries = [(0, 0), (0, 1), (1, 0), (1, 1)]
    maps = [model.map_word(entries[s % 4:] + entries[:s % 4]) for s in range(9)]
    masks = [CARRIER_MASKS[prb % len(CARRIER_MASKS)] for prb in range(model.MAX_PRB)]
    case.allocate(8, maps, masks, 0x1, n_prb=0, plan=False)
    symbol_beats = 2 * model.SUBCARRIERS * model.MAX_PRB
    case.wait_beats(case.block.total_low(post + symbol_beats + 200))
    case.do("reset_compute", 20)
    return case


# ring reset

RING_PRB = 20


def case_ring_reset():
    # the layer beats of the slot after both resets must wait for them
    data_symbols = sum(bin(symbols).count("1") for symbols in (0x0421, 0x2110, 0x1842, 0x0603, 0x2001))
    held_beats = 3 * model.SUBCARRIERS * data_symbols
    case = Case("ring_reset", 71, RING_PRB, out_shift=2, scan_reset=SCAN_RESET_CYCLES,
                hold_layer_at=held_beats)
    standard_reports(case, range(4))
    case.send(model.csi_message(5, 0, [0] * 3))
    maps = [model.map_word([(0, 0), (1, 0), (2, 1), (3, 0)])]
    masks = sparse_prbs(RING_PRB, {0: 0xF, 9: 0x5, 19: 0xA})
    case.allocate(40, maps, masks, 0x0421)
    case.allocate(41, maps, masks, 0x2110)

    # ring reset after one apply
    case.wait_beats(case.starts[40] + 400)
    ring_reset_checks(case)

    # ring reset after two applies, with the second configuration kept
    case.allocate(42, maps, masks, 0x1842, n_prb=24)
    case.configure(24, 1, apply=False)
    case.do("apply")
    case.do("apply")
    case.n_prb = 24
    case.allocate(43, maps, masks, 0x0603)
    case.wait_beats(case.starts[42] + 400)
    ring_reset_checks(case)
    case.allocate(44, maps, masks, 0x2001)

    # both resets, the compute reset inside the ring reset, so that the
    # configuration copy is asked for while the ring cannot answer. It comes
    # with the defaults once the ring is out of reset: the report for user 2
    # is taken although user 2 was switched to the beam search before
    case.wait_beats(case.planned)
    case.configure(RING_PRB, source=1 << 2)
    assert len(case.layer) == held_beats
    case.do("reset_both", 4)
    case.do("check_first_cycle_csi")
    case.report(2, report_payload(case.random))
    case.do("ring_wait", model.ADDRESS_APPLY, 1, 0)
    case.do("layer_release")
    case.configure(RING_PRB)
    case.n_prb = RING_PRB
    case.allocate(45, maps, masks, 0x0110, plan=False)
    case.wait_beats(case.block.total_low(model.slot_beats(RING_PRB)))
    case.idle(600)
    return case


def ring_reset_checks(case):
    case.idle(600)
    case.do("reset_ring", 4)
    case.read(COUNTERS["csi_drops"], 1)
    case.read(model.ADDRESS_ID, model.REGISTER_ID)
    case.read(model.ADDRESS_N_PRB, 273)
    case.read(model.ADDRESS_OUT_SHIFT, 0)
    case.read(model.ADDRESS_SOURCE, 0)
    case.read(model.ADDRESS_APPLY, 0)
    case.idle(600)
    case.read(COUNTERS["csi_drops"], 1)


# configuration applies

def case_config():
    case = Case("config", 81, 16)
    standard_reports(case, range(4))

    # register access rules
    case.configure(300, 0xFF, 0xFFFFFFFF, apply=False)
    case.read(model.ADDRESS_N_PRB, 300)
    case.read(model.ADDRESS_OUT_SHIFT, 7)
    case.read(model.ADDRESS_SOURCE, 0xFFFFFF)
    case.do("ring_write", model.ADDRESS_ID, 0)
    case.read(model.ADDRESS_ID, model.REGISTER_ID)
    case.do("ring_write", 0x020, 0x1234)
    case.read(0x020, 0)
    case.read(0x00C, 0)
    case.configure(16, 0, 0)

    maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
            model.map_word([(2, 0), (2, 1), (3, 0), (3, 1)])]
    masks = sparse_prbs(40, {0: 0xF, 5: 0x3, 11: 0xF, 15: 0x1, 23: 0xF, 33: 0xF, 39: 0x8})
    symbols = (1 << 0) | (1 << 13)
    case.allocate(50, maps, masks, symbols, amplitude=32768)

    # each apply lands in the middle of a slot and counts from the next one
    for slot, (n_prb, shift) in ((51, (24, 3)), (52, (12, 7)), (53, (40, 1)), (54, (40, 0))):
        case.allocate(slot, maps, masks, symbols, n_prb=n_prb, amplitude=32768)
        case.wait_beats(case.starts[slot - 1] + 200)
        case.configure(n_prb, shift)
        case.n_prb = n_prb

    # an apply written during the handshake of another waits for it and then
    # takes the registers of its own moment; a third adds nothing
    case.allocate(55, maps, masks, symbols, n_prb=28, amplitude=32768)
    case.wait_beats(case.starts[54] + 200)
    case.do("ring_write", model.ADDRESS_N_PRB, 20)
    case.do("ring_write", model.ADDRESS_APPLY, 0)
    case.do("ring_write", model.ADDRESS_N_PRB, 28)
    case.do("ring_write", model.ADDRESS_OUT_SHIFT, 2)
    case.do("ring_write", model.ADDRESS_APPLY, 0)
    case.do("ring_write", model.ADDRESS_APPLY, 0)
    case.do("ring_wait", model.ADDRESS_APPLY, 1, 0)
    case.n_prb = 28

    # ant_tready falls with twelve REs of slot 56 left, all zero, which the
    # output FIFO takes, so slot 57 starts while they wait. The header of
    # slot 58 proceeds only then, and an apply after it counts from slot 58
    case.allocate(56, maps, masks, (1 << 0) | (1 << 6), n_prb=12, amplitude=32768)
    case.wait_beats(case.starts[55] + 200)
    case.configure(12)
    case.n_prb = 12
    case.allocate(57, maps, masks, symbols, amplitude=32768)
    case.wait_beats(case.starts[57] - 24)
    case.do("ant_ready", 0)
    case.allocate(58, maps, masks, symbols, n_prb=16, amplitude=32768)
    case.configure(16, 5)
    case.do("ant_ready", 100)
    case.n_prb = 16

    # SOURCE applied in slot 58 acts from slot 59: a sounding of user 5 in
    # slot 58 is dropped at its header, and one in slot 59 is searched
    case.allocate(59, maps, masks, symbols, amplitude=32768)
    case.wait_beats(case.starts[58] + 200)
    case.configure(source=1 << 5)
    case.sounding(5, beam_channel(3, 2))
    case.wait_beats(case.starts[59] + 200)
    case.sounding(5, beam_channel(3, 2))
    case.idle(model.SEARCH_CYCLES + 500)

    # an apply while the block is stopped at the boundary after slot 59
    # counts from slot 60, the slot it waits for, which uses the search
    case.wait_beats(case.planned)
    case.idle(500)
    case.configure(12, 0)
    case.n_prb = 12
    case.allocate(60, [model.map_word([(5, 0), (5, 1), (1, 0), (1, 1)]), maps[1]], masks, symbols,
                  amplitude=32768)
    return case


# layer stream alignment

SYNC_PRB = 12
SYNC_SYMBOLS = (1 << 0) | (1 << 3) | (1 << 7) | (1 << 13)
SYNC_MASKS = sparse_prbs(SYNC_PRB, {0: 0xF, 4: 0x3, 8: 0x1, 11: 0x8})


def case_layer_sync():
    case = Case("layer_sync", 91, SYNC_PRB)
    rng = case.random
    standard_reports(case, range(4))
    maps = [model.map_word([(0, 0), (1, 1), (2, 0), (3, 1)])]
    per_symbol = 12 * 4

    def stream(slot):
        return [list(beat) for beat in case.stream(slot, SYNC_MASKS, SYNC_SYMBOLS)]

    def allocate(slot, beats=None, layer=True):
        if beats is not None:
            beats = [tuple(beat) for beat in beats]
        case.allocate(slot, maps, SYNC_MASKS, SYNC_SYMBOLS, layer=layer, beats=beats)

    allocate(60)

    # layer_tlast missing at the end of the second data symbol
    beats = stream(61)
    beats[2 * per_symbol - 1][1] = 0
    allocate(61, beats)

    # layer_tlast early, in the first data symbol
    beats = stream(62)
    beats[10][1] = 1
    allocate(62, beats)

    # five beats lost in the third data symbol
    beats = stream(63)
    del beats[2 * per_symbol + 7:2 * per_symbol + 12]
    allocate(63, beats)

    # no data for slot 64
    allocate(64, layer=False)
    allocate(65)

    # the tail of slot 66 is lost, then the allocation of slot 67 never
    # arrives although its data does; slot 68 comes first
    beats = stream(66)
    allocate(66, beats[:-30])
    case.layer.extend(case.stream(67, SYNC_MASKS, SYNC_SYMBOLS))
    allocate(68)

    # stray beats ahead of slot 69's first beat
    beats = [(0, 0, rng.getrandbits(128)) for _ in range(3)] + case.stream(69, SYNC_MASKS, SYNC_SYMBOLS)
    allocate(69, beats)

    # forty first beats of an old slot in a row ahead of slot 70, more than
    # the buffer keeps flags for, so that its ready must drop in time
    beats = [((60 << 1) | 1, 0, rng.getrandbits(128)) for _ in range(40)] + case.stream(70, SYNC_MASKS, SYNC_SYMBOLS)
    allocate(70, beats)

    # slot 71 loses its last beat, so the first beat of slot 72 meets the
    # last allocated RE of a symbol: it breaks both rules, counts once and
    # is kept
    allocate(71, stream(71)[:-1])
    allocate(72)
    return case


# allocation order

ORDER_PRB = 16


DROP_USER = 20


def case_alloc_order():
    case = Case("alloc_order", 101, ORDER_PRB, source=1 << DROP_USER)
    standard_reports(case, range(4))
    maps = [model.map_word([(0, 0), (1, 0), (2, 0), (3, 0)])]
    masks = sparse_prbs(ORDER_PRB, {1: 0xF, 8: 0x6, 15: 0x9})
    symbols = (1 << 4) | (1 << 11)

    # a second early allocation waits at its header for the swap, and a
    # copy of it and an allocation for an old slot are dropped
    case.allocate(253, maps, masks, symbols)
    case.allocate(254, maps, masks, symbols)
    case.allocate(254, maps, masks, symbols, layer=False, plan=False)
    case.allocate(255, maps, masks, symbols)
    case.allocate(250, maps, masks, symbols, layer=False, plan=False)
    case.allocate(0, maps, masks, symbols)

    # a late allocation stops the block at the boundary
    case.wait_beats(case.planned)
    case.idle(500)
    case.allocate(1, maps, masks, symbols)

    # an allocation three slots ahead, with slots 2 and 3 output as zeros
    case.allocate(4, maps, masks, symbols)
    case.allocate(3, maps, masks, symbols, layer=False, plan=False)
    case.allocate(5, maps, masks, symbols)

    # messages that fail two checks, after slot 5
    case.wait_beats(case.planned)
    drop_pairs(case, DROP_USER, 1, 5)
    return case


def drop_pairs(case, sounded, reported, stale):
    """Messages that each fail two of the intake's checks, in four groups
    with the drop counters read after each. sounded is a user whose source
    bit is 1, reported one whose bit is 0, and stale a slot already output."""
    rng = case.random
    good = report_payload(rng)
    bad_index = [good[0] | (70 << 8)] + good[1:]
    vector = model.sounding_payload(beam_channel(2, 1))
    allocation = model.allocation_payload(0x1, [], [])

    def early(beats, count):
        return beats[:count - 1] + [(1, beats[count - 1][1])]

    def late(beats):
        return [(0, data) for _, data in beats] + [(0, good[1]), (1, good[2])]

    groups = [
        # header checks against the source bit and the slot
        [[(1, model.csi_header(1, sounded))],
         [(1, model.csi_header(2, reported))],
         model.csi_message(2, reported, vector + [0], length=9),
         model.csi_message(1, sounded, good[:10], length=10),
         model.csi_message(2, 24, vector),
         model.csi_message(1, 32 + sounded, good),
         model.csi_message(3, stale, allocation[:23], length=23),
         [(1, model.csi_header(3, stale))]],

        # header checks against each other
        [[(1, model.csi_header(0, 1, 11))],
         model.csi_message(9, 30, good),
         [(1, model.csi_header(1, 27))],
         model.csi_message(1, 2, good[:4], length=12)],

        # header checks against the payload checks
        [model.csi_message(1, sounded, bad_index),
         early(model.csi_message(1, sounded, good), 5),
         late(model.csi_message(1, sounded, good)),
         early(model.csi_message(2, reported, vector), 3),
         early(model.csi_message(3, (stale - 1) & 0xFF, allocation), 7),
         late(model.csi_message(3, stale, allocation))],

        # payload checks against each other
        [model.csi_message(1, reported, bad_index[:1]),
         late(model.csi_message(1, reported, bad_index))],
    ]
    for messages in groups:
        for beats in messages:
            case.send(beats)
        case.idle(model.COUNTER_CYCLES)
        for name in ("csi_drops", "source_drops", "allocation_drops"):
            case.read(COUNTERS[name])


# a full slot at four lanes

def case_slot273():
    case = Case("slot273", 111, 273, lanes=4)
    standard_reports(case, range(4))
    symbols = ALL_SYMBOLS & ~((1 << 0) | (1 << 7))
    maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
            model.map_word([(2, 0), (2, 1), (3, 0), (3, 1)])] * 5
    case.allocate(7, maps, [0xF] * 273, symbols)
    case.wait_beats(1)
    case.do("window_start")
    case.wait_beats(case.planned)
    case.do("window_end")
    case.do("expect_cycles_per_re", math.floor(705000 * 100 / (case.planned // 2)) / 100)
    return case


RUNS = {
    "sustained": case_sustained,
    "idle": case_idle,
    "partial": case_partial,
    "csi": case_csi,
    "beams": case_beams,
    "masks": case_masks,
    "backpressure": case_backpressure,
    "compute_reset": case_compute_reset,
    "ring_reset": case_ring_reset,
    "config": case_config,
    "layer_sync": case_layer_sync,
    "alloc_order": case_alloc_order,
    "slot273": case_slot273,
}

COUNTER_SKIP = {
    "masks": ("late_allocations",),
    "backpressure": ("late_allocations",),
}
FINISHED = ("compute_reset",)


def main():
    parser = argparse.ArgumentParser(description="write the testbench case folders")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    names = arguments.runs or [name for name in RUNS if name != "slot273"]
    for name in names:
        case = RUNS[name]()
        block = case.finish(arguments.out, name not in FINISHED, COUNTER_SKIP.get(name, ()))
        print("%-14s %6d layer beats %7d antenna beats %8d cycles at least" % (
            name, len(case.layer), sum(1 for line in block.lines if line[0] == "B"), least_cycles(case)))


def least_cycles(case):
    """Cycles the block needs for its slots, plus the events' idle time."""
    cycles = sum(slot.re_cycles[-1] for slots in case.block.epochs for slot in slots)
    return cycles + sum(event[1] for event in case.events if event[0] == "idle")


if __name__ == "__main__":
    main()
