"""Bit-exact reference model of the prc precoder."""

import math

# number formats

COS = [32767, 30274, 23170, 12540, 0, -12540, -23170, -30274,
       -32768, -30274, -23170, -12540, 0, 12540, 23170, 30274]
SIN = [COS[(k - 4) % 16] for k in range(16)]

AMPLITUDE = [32768, 23170, 16384, 11585, 8192, 5793, 4096, 2896, 2048]

PHASE_THRESHOLD = 27146

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def rnd(x, k):
    magnitude = (abs(x) + (1 << (k - 1))) >> k
    return -magnitude if x < 0 else magnitude


def sat16(x):
    return max(-32768, min(32767, x))


RND = rnd
SAT16 = sat16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(i, q):
    return (i & MASK16) | ((q & MASK16) << 16)


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def slot_after(a, b):
    """True when slot a is after slot b (8-bit wrap)."""
    return 0 < signed(a - b, 8)


# normalization table

def norm_table(parity, mantissa):
    """NT(q, m) = round(65536 * sqrt(32 / (m * 2**q))), ties up, exact."""
    scale = mantissa << parity
    limit = math.isqrt((1 << 39) // scale)
    return (limit + 1) // 2


NT = [{m: norm_table(q, m) for m in range(128, 256)} for q in range(2)]


def normalization(x_sum):
    if x_sum <= 0:
        return 0
    t = x_sum.bit_length() - 8
    return NT[t % 2][x_sum >> t] >> (t // 2)


# beam combinations

def binomial(n, k):
    return math.comb(n, k) if n >= k else 0


def combination_beams(index):
    """Beams j0 < j1 < j2 < j3 named by a combination index 0..69."""
    beams = [0, 0, 0, 0]
    rest = index
    upper = 8
    for b in range(3, -1, -1):
        j = upper - 1
        while binomial(j, b + 1) > rest:
            j -= 1
        beams[b] = j
        rest -= binomial(j, b + 1)
        upper = j
    return beams


def combination_index(beams):
    return sum(binomial(j, b + 1) for b, j in enumerate(beams))


def group_beam(group, j):
    q1 = group & 3
    q2 = group >> 2
    return 4 * (j % 4) + q1, 4 * (j // 4) + q2


def port_position(port):
    i = port % 8
    return port // 8, i % 4, i // 4


# coefficient record

RECORD_WORDS = 11


def record_word0(group, beams, present0, present1):
    word = group & 0xF
    for b, j in enumerate(beams):
        word |= (j & 7) << (4 + 3 * b)
    word |= int(bool(present0)) << 16
    word |= int(bool(present1)) << 17
    return word


def parse_record(words):
    """Record words to (group, beams, present[2], wideband[2][8],
    subband_bits[2][9][8], codes[2][9][8])."""
    word0 = words[0]
    group = field(word0, 0, 4)
    beams = [field(word0, 4 + 3 * b, 3) for b in range(4)]
    present = [field(word0, 16, 1), field(word0, 17, 1)]
    wideband = [[field(words[1], 32 * l + 3 * c, 3) for c in range(8)]
                for l in range(2)]
    bits = [[[0] * 8 for _ in range(9)] for _ in range(2)]
    codes = [[[0] * 8 for _ in range(9)] for _ in range(2)]
    for s in range(9):
        for l in range(2):
            half = field(words[2 + s], 32 * l, 32)
            for c in range(8):
                bits[l][s][c] = field(half, c, 1)
                codes[l][s][c] = field(half, 8 + 3 * c, 3)
    return group, beams, present, wideband, bits, codes


def build_record(group, beams, present, wideband, bits, codes):
    words = [record_word0(group, beams, present[0], present[1])]
    word1 = 0
    for l in range(2):
        for c in range(8):
            word1 |= (wideband[l][c] & 7) << (32 * l + 3 * c)
    words.append(word1)
    for s in range(9):
        word = 0
        for l in range(2):
            half = 0
            for c in range(8):
                half |= (bits[l][s][c] & 1) << c
                half |= (codes[l][s][c] & 7) << (8 + 3 * c)
            word |= half << (32 * l)
        words.append(word)
    return words


# report decoder

def decode_report(payload):
    """Eleven report payload beats to record words 0..10, or None when the
    combination index is 70 or more. A layer that is not present keeps the
    report's fields without the strongest-coefficient forcing."""
    beat0 = payload[0]
    index = field(beat0, 8, 7)
    if index >= 70:
        return None
    group = field(beat0, 0, 4)
    present = [field(beat0, 16, 1), field(beat0, 17, 1)]
    strongest = [field(beat0, 24, 3), field(beat0, 27, 3)]
    wideband = [[field(payload[1], 32 * l + 3 * c, 3) for c in range(8)]
                for l in range(2)]
    bits = [[[field(payload[2 + s], 32 * l + c, 1) for c in range(8)]
             for s in range(9)] for l in range(2)]
    codes = [[[field(payload[2 + s], 32 * l + 8 + 3 * c, 3) for c in range(8)]
              for s in range(9)] for l in range(2)]
    for l in range(2):
        if present[l]:
            c = strongest[l]
            wideband[l][c] = 7
            for s in range(9):
                bits[l][s][c] = 1
                codes[l][s][c] = 0
    return build_record(group, combination_beams(index), present,
                        wideband, bits, codes)


# beam search

def beam_coefficients(h):
    """Per beam (m1, m2) and polarization, the 20-bit coefficient (cI, cQ)."""
    table = {}
    for m1 in range(16):
        for m2 in range(8):
            pair = []
            for s in range(2):
                sum_i = 0
                sum_q = 0
                for i in range(8):
                    hi, hq = h[8 * s + i]
                    f = (m1 * (i % 4) + 2 * m2 * (i // 4)) % 16
                    vi, vq = COS[f], SIN[f]
                    sum_i += hi * vi - hq * vq
                    sum_q += hi * vq + hq * vi
                pair.append((sum_i >> 16, (-sum_q) >> 16))
            table[(m1, m2)] = pair
    return table


def power(c):
    return c[0] * c[0] + c[1] * c[1]


def phase_code(z):
    zi, zq = z
    if abs(zq) * 65536 < abs(zi) * PHASE_THRESHOLD:
        return 0 if zi >= 0 else 4
    if abs(zi) * 65536 < abs(zq) * PHASE_THRESHOLD:
        return 2 if zq >= 0 else 6
    if zi >= 0:
        return 1 if zq >= 0 else 7
    return 3 if zq >= 0 else 5


def search_choice(h):
    """Group, beams and the eight coefficients chosen by the beam search."""
    table = beam_coefficients(h)
    best_group = 0
    best_sum = -1
    best_beams = None
    for group in range(16):
        powers = []
        for j in range(8):
            pair = table[group_beam(group, j)]
            powers.append((power(pair[0]) + power(pair[1]), j))
        ranked = sorted(powers, key=lambda item: (-item[0], item[1]))[:4]
        total = sum(p for p, _ in ranked)
        if total > best_sum:
            best_sum = total
            best_group = group
            best_beams = sorted(j for _, j in ranked)
    coefficients = []
    for c in range(8):
        j = best_beams[c % 4]
        coefficients.append(table[group_beam(best_group, j)][c // 4])
    return best_group, best_beams, coefficients


def beam_search(h):
    """Sixteen channel values (I, Q) to record words 0..10."""
    group, beams, coefficients = search_choice(h)
    powers = [power(c) for c in coefficients]
    strongest = 0
    for c in range(8):
        if powers[c] > powers[strongest]:
            strongest = c
    top = powers[strongest]
    ref_i, ref_q = coefficients[strongest]
    amplitudes = []
    codes = []
    for c in range(8):
        e = 0
        for candidate in range(8):
            if powers[c] << candidate <= top:
                e = candidate
        amplitude = 7 - e
        amplitudes.append(amplitude)
        ci, cq = coefficients[c]
        z = (ci * ref_i + cq * ref_q, cq * ref_i - ci * ref_q)
        codes.append(phase_code(z) if amplitude else 0)
    codes1 = codes[:4] + [(code + 4) % 8 for code in codes[4:]]
    wideband = [amplitudes, list(amplitudes)]
    bits = [[[1] * 8 for _ in range(9)] for _ in range(2)]
    phase = [[list(codes) for _ in range(9)], [list(codes1) for _ in range(9)]]
    return build_record(group, beams, [1, 1], wideband, bits, phase)


# combiner

def layer_weights(record, user_layer, subband):
    """Sixteen weights (I, Q) of one user layer in one subband."""
    group, beams, present, wideband, bits, codes = parse_record(record)
    if not present[user_layer]:
        return [(0, 0)] * 16
    exponents = []
    x_sum = 0
    for c in range(8):
        a = wideband[user_layer][c]
        if a == 0:
            exponents.append(None)
            continue
        e = (7 - a) + (1 - bits[user_layer][subband][c])
        exponents.append(e)
        x_sum += 1 << (8 - e)
    scale = normalization(x_sum)
    weights = []
    for p in range(16):
        s_p, n1, n2 = port_position(p)
        sum_i = 0
        sum_q = 0
        for b in range(4):
            c = 4 * s_p + b
            e = exponents[c]
            if e is None:
                continue
            m1, m2 = group_beam(group, beams[b])
            f = (m1 * n1 + 2 * m2 * n2 + 2 * codes[user_layer][subband][c]) % 16
            sum_i += AMPLITUDE[e] * COS[f]
            sum_q += AMPLITUDE[e] * SIN[f]
        r_i = rnd(sum_i, 15)
        r_q = rnd(sum_q, 15)
        weights.append((sat16(rnd(r_i * scale, 16)), sat16(rnd(r_q * scale, 16))))
    return weights


def map_entry(map_word, n):
    entry = field(map_word, 8 * n, 8)
    return field(entry, 7, 1), field(entry, 6, 1), field(entry, 0, 5)


def subband_weights(map_word, records_by_user, subband):
    """weights[n][p] of one subband for the four layer positions."""
    result = []
    for n in range(4):
        valid, user_layer, user = map_entry(map_word, n)
        record = records_by_user.get(user) if valid and user <= 23 else None
        if record is None:
            result.append([(0, 0)] * 16)
        else:
            result.append(layer_weights(record, user_layer, subband))
    return result


def weight_words(weights):
    """weights[n][p] to the eight weight-store words of a subband, in
    address order (layer position, port div 8)."""
    words = []
    for n in range(4):
        for half in range(2):
            word = 0
            for q in range(8):
                word |= pack_complex(*weights[n][8 * half + q]) << (32 * q)
            words.append(word)
    return words


def words_weights(words):
    return [[unpack_complex(words[2 * n + p // 8] >> (32 * (p % 8)))
             for p in range(16)] for n in range(4)]


def combine_weights(map_words, records_by_user):
    """Nine subband maps and a dict user -> record words to the 72
    weight-store words of one half, at index subband*8 + layer*2 + port div 8."""
    words = []
    for s in range(9):
        words.extend(weight_words(subband_weights(map_words[s], records_by_user, s)))
    return words


# precoding

def precode_weights(samples, mask, weights, out_shift):
    beats = [0, 0]
    for p in range(16):
        acc_i = 0
        acc_q = 0
        for n in range(4):
            if not (mask >> n) & 1:
                continue
            xi, xq = samples[n]
            wi, wq = weights[n][p]
            acc_i += wi * xi - wq * xq
            acc_q += wi * xq + wq * xi
        yi = sat16(rnd(acc_i, 15 + out_shift))
        yq = sat16(rnd(acc_q, 15 + out_shift))
        beats[p // 8] |= pack_complex(yi, yq) << (32 * (p % 8))
    return beats


def precode(layer_beat, mask, weights, out_shift):
    """One RE: 128-bit layer beat, 4-bit mask and the eight weight-store
    words of its subband to the two 256-bit antenna beats."""
    samples = [unpack_complex(layer_beat >> (32 * n)) for n in range(4)]
    return precode_weights(samples, mask, words_weights(weights), out_shift)


# block model

REGISTER_ID = 0x50524301
ADDRESS_ID = 0x000
ADDRESS_N_PRB = 0x004
ADDRESS_OUT_SHIFT = 0x005
ADDRESS_SOURCE = 0x006
ADDRESS_APPLY = 0x008
COUNTER_ADDRESSES = {
    0x010: "layer_sync_errors",
    0x011: "csi_drops",
    0x012: "source_drops",
    0x013: "late_allocations",
    0x014: "allocation_drops",
}
COUNTER_NAMES = list(COUNTER_ADDRESSES.values())

PAYLOAD_LENGTH = {1: 11, 2: 8, 3: 24}

SYMBOLS = 14
SUBCARRIERS = 12
MAX_PRB = 273

# Timing bounds used only to reject event orders whose outcome depends on
# the block's exact timing; they are upper bounds with margin, not figures
# of the design.
ZERO_RE_CYCLES = 3
COMBINE_CYCLES = 3000
SEARCH_CYCLES = 3000
COUNTER_CYCLES = 400
APPLY_CYCLES = 1200
HEADER_WAIT_BEATS = 24
PROGRESS_CYCLES = 16
LAYER_BUFFER_SLACK = 1100
RESET_SLACK_BEATS = 4
EVENT_CYCLES = {
    "csi": 8, "ring_write": 300, "ring_read": 300, "ring_wait": 3000,
    "apply": 3000, "ant_ready": 1, "layer_rate": 1, "layer_hold": 1,
    "layer_release": 1, "window_start": 1, "window_end": 1,
    "expect_cycles_per_re": 0, "check_first_cycle_layer": 0,
    "check_first_cycle_csi": 0, "scan_reset": 0, "end": 0,
}
UNBOUNDED = 1 << 40

# Unlike the bounds above, this is a figure of the design: the cycles from
# the csi_tlast of a sounding to the source check of its beam search, when no
# search runs or waits. Contention on the record writes only makes it later.
SEARCH_CHECK_CYCLES = 1452


class TimingError(Exception):
    """The outcome of the event order depends on timing the model does not fix."""


def active_prbs(raw):
    raw &= 0x1FF
    return MAX_PRB if raw == 0 or raw > MAX_PRB else raw


def slot_beats(n_prb):
    return 2 * SYMBOLS * SUBCARRIERS * active_prbs(n_prb)


class Config:

    def __init__(self, n_prb=MAX_PRB, out_shift=0, source=0):
        self.n_prb = n_prb & 0x1FF
        self.out_shift = out_shift & 7
        self.source = source & 0xFFFFFF

    def copy(self):
        return Config(self.n_prb, self.out_shift, self.source)


class Allocation:

    def __init__(self, slot, payload):
        self.slot = slot
        self.symbol_mask = field(payload[0], 0, 14)
        self.maps = []
        for beat in range(1, 6):
            self.maps.append(field(payload[beat], 0, 32))
            self.maps.append(field(payload[beat], 32, 32))
        self.maps = self.maps[:9]
        self.prb_masks = []
        for beat in range(6, 24):
            for k in range(16):
                self.prb_masks.append(field(payload[beat], 4 * k, 4))
        self.weights = None

    def users(self):
        result = set()
        for s in range(9):
            for n in range(4):
                valid, _, user = map_entry(self.maps[s], n)
                if valid and user <= 23:
                    result.add(user)
        return result


class Slot:

    def __init__(self, number, allocation, config, first_beat):
        self.number = number
        self.allocation = allocation
        self.config = config
        self.first_beat = first_beat
        self.n_prb = active_prbs(config.n_prb)
        self.beat_count = slot_beats(config.n_prb)
        self.re_cycles = []
        self.re_layer_position = []

    @property
    def end_beat(self):
        return self.first_beat + self.beat_count


def allocation_payload(symbol_mask, maps, prb_masks):
    """Twenty-four payload beats of a slot allocation."""
    payload = [symbol_mask & 0x3FFF]
    maps = list(maps) + [0] * (10 - len(maps))
    for beat in range(5):
        payload.append((maps[2 * beat] & MASK32) | ((maps[2 * beat + 1] & MASK32) << 32))
    masks = list(prb_masks) + [0] * (288 - len(prb_masks))
    for beat in range(18):
        word = 0
        for k in range(16):
            word |= (masks[16 * beat + k] & 0xF) << (4 * k)
        payload.append(word)
    return payload


def csi_header(kind, identifier, length=None):
    if length is None:
        length = PAYLOAD_LENGTH.get(kind, 0)
    return ((kind & 0xF) << 60) | ((identifier & 0xFF) << 52) | ((length & 0xFF) << 44)


def csi_message(kind, identifier, payload, length=None):
    """Beats (tlast, data) of one CSI message."""
    beats = [csi_header(kind, identifier, length)] + list(payload)
    return [(int(i == len(beats) - 1), beat) for i, beat in enumerate(beats)]


def map_word(entries):
    """Subband map from four entries (user, user layer) or None."""
    word = 0
    for n, entry in enumerate(entries):
        if entry is None:
            continue
        user, user_layer = entry
        word |= (0x80 | ((user_layer & 1) << 6) | (user & 0x1F)) << (8 * n)
    return word


def sounding_payload(h):
    payload = []
    for k in range(8):
        payload.append(pack_complex(*h[2 * k]) | (pack_complex(*h[2 * k + 1]) << 32))
    return payload


def sounding_channel(payload):
    h = []
    for beat in payload:
        h.append(unpack_complex(beat))
        h.append(unpack_complex(beat >> 32))
    return h


class Block:
    """Ordered-event model of prc.

    layer_beats holds the layer stream as (tuser, tlast, data) in order.
    Events are fed in the order of the testbench's control thread. The
    expected antenna stream collects in lines, as ('B', tuser, tlast, data)
    and ('M',).

    The model follows the block's position in the antenna stream only as far
    as wait_beats and allocation headers fix it, and raises TimingError where
    an outcome would depend on timing that the events leave open."""

    def __init__(self, layer_beats, lanes=8):
        self.layer = layer_beats
        self.lane_time = 4 * -(-16 // lanes)
        self.registers = Config()
        self.held = Config()
        self.lines = []
        self.resolved = []
        self.epochs = []
        self.now = 0
        self.base_low = 0
        self.base_high = 0
        self.layer_position = 0
        self.counter_time = -UNBOUNDED
        self.ant_ready = 100
        self.layer_rate = 100
        self.layer_held = False
        self._reset_compute_state()

    def _reset_compute_state(self):
        self.shadow = self.held.copy()
        self.records = {}
        self.soundings = {}
        self.search_queue = {}
        self.search_deadline = 0
        self.waiting = None
        self.last_accepted = None
        self.slots = []
        self.epochs.append(self.slots)
        self.counters = dict((name, 0) for name in COUNTER_NAMES)
        self.layer_events = []
        self.stops = set()
        self.possible_stops = set()
        self.late_uncertain = False
        self.low = 0
        self.high_anchor = 0
        self.elapsed = 0
        self.certain = 0
        self.intake = "header"
        self.message = None

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.counter_time = self.now

    # output position

    def _materialized_end(self):
        return self.slots[-1].end_beat if self.slots else 0

    def _pending(self):
        """Slots that can start without further CSI, as (number, allocation)."""
        if self.waiting is None:
            return []
        if not self.slots:
            return [(self.waiting.slot, self.waiting)]
        result = []
        number = (self.slots[-1].number + 1) & 0xFF
        while number != self.waiting.slot:
            result.append((number, None))
            number = (number + 1) & 0xFF
        result.append((number, self.waiting))
        return result

    def _producible_end(self):
        return self._materialized_end() + len(self._pending()) * slot_beats(self.shadow.n_prb)

    def _slot_of_count(self, count):
        """Slot of the last of count beats."""
        for slot in self.slots:
            if slot.first_beat < count <= slot.end_beat:
                return slot
        return None

    def _cycles_before(self, slot, beat):
        re = (beat - slot.first_beat) // 2
        return slot.re_cycles[re - 1] if re > 0 else 0

    def _reach(self, beat, cycles):
        """Beats the block can have output, from beat on, within cycles."""
        for slot in self.slots:
            if beat >= slot.end_beat:
                continue
            start = self._cycles_before(slot, max(beat, slot.first_beat))
            limit = start + cycles
            total = slot.re_cycles[-1]
            if total > limit:
                lo, hi = 0, len(slot.re_cycles) - 1
                while lo < hi:
                    mid = (lo + hi) // 2
                    if slot.re_cycles[mid] > limit:
                        hi = mid
                    else:
                        lo = mid + 1
                return slot.first_beat + 2 * lo + 2
            cycles -= total - start
            beat = slot.end_beat
        return min(self._producible_end(), beat + max(cycles, 0))

    def _high(self):
        return max(self.low, self._reach(self.high_anchor, self.elapsed))

    def _cycles_to_end(self, beat):
        cycles = 0
        for slot in self.slots:
            if beat >= slot.end_beat:
                continue
            cycles += slot.re_cycles[-1] - self._cycles_before(slot, max(beat, slot.first_beat))
        return cycles + max(self._producible_end() - max(beat, self._materialized_end()), 0)

    def _advance(self, cycles, least=1):
        self.elapsed += cycles
        self.now += least
        if least >= PROGRESS_CYCLES and self._progress_guaranteed():
            self._progress(least // PROGRESS_CYCLES)
        if self.slots and self._high() >= self._producible_end():
            self.possible_stops.add(len(self.slots) + len(self._pending()))
        self._check_stopped()
        if not self._progress_guaranteed() and any(search["progress"] for search in self.search_queue.values()):
            raise TimingError("the output may slow down before the source check of a beam search")
        self._settle_searches()

    def _progress_guaranteed(self):
        return self.ant_ready == 100 and self.layer_rate >= 50 and not self.layer_held

    def _progress(self, beats):
        """Move low on by beats within the slot being output, up to the next
        layer sync event, since drops there take an unknown time."""
        slot = self._slot_of_count(self.low + 1)
        if slot is None:
            return
        limit = min(self.low + beats, slot.end_beat)
        for beat in self.layer_events:
            if self.low <= beat < limit:
                limit = beat
        if limit > self.low:
            self.low = limit
            self.high_anchor = max(self.high_anchor, self.low)
            self.certain = max(self.certain, self.slots.index(slot) + 1)

    def _check_stopped(self):
        if self.slots and self.low >= self._materialized_end() and not self._pending():
            self._stop_certain()

    def _sync(self, low, high, certain):
        self.low = max(self.low, low, 0)
        self.high_anchor = max(high, self.low)
        self.elapsed = 0
        self.certain = max(self.certain, certain)

    def _materialize_to(self, beat):
        while self._materialized_end() < beat:
            if not self._pending():
                raise TimingError("the block cannot output beat %d: no allocation" % beat)
            self._start_next_slot()

    def _start_next_slot(self):
        number, allocation = self._pending()[0]
        if allocation is not None:
            self.waiting = None
        slot = Slot(number, allocation, self.shadow.copy(), self._materialized_end())
        self.lines.extend(self._walk(slot))
        self.slots.append(slot)

    def _current_configs(self):
        """Configurations of every slot that the block can be in now."""
        high = self._high()
        configs = [self.slots[self.certain - 1].config if self.certain else self.shadow]
        for slot in self.slots[self.certain:]:
            if slot.first_beat <= high:
                configs.append(slot.config)
        if high >= self._materialized_end() and self._pending():
            configs.append(self.shadow)
        return configs

    def _source_bit(self, user):
        bits = set((config.source >> user) & 1 for config in self._current_configs())
        if len(bits) > 1:
            raise TimingError("source bit of user %d changes near this point" % user)
        return bits.pop()

    # layer stream

    def _head(self, slot):
        if self.layer_position >= len(self.layer):
            raise TimingError("layer stream ends inside slot %d" % slot.number)
        return self.layer[self.layer_position]

    def _skip_to_first(self):
        while self.layer_position < len(self.layer) and not self.layer[self.layer_position][0] & 1:
            self.layer_position += 1

    def _drop_to_first(self):
        self.layer_position += 1
        self._skip_to_first()

    def _sync_error(self, beat_index):
        self._count("layer_sync_errors")
        self.layer_events.append(beat_index)

    def _head_check(self, slot, beat_index):
        """Alignment at the first allocated RE; False when the slot turns to zeros."""
        while True:
            head = self._head(slot)
            if not head[0] & 1:
                self._sync_error(beat_index)
                self._drop_to_first()
                continue
            distance = signed(field(head[0], 1, 8) - slot.number, 8)
            if distance < 0:
                self._sync_error(beat_index)
                self._drop_to_first()
                continue
            if distance > 0:
                self._sync_error(beat_index)
                return False
            return True

    def _walk(self, slot):
        allocation = slot.allocation
        config = slot.config
        n_prb = slot.n_prb
        lines = []
        cycles = 0
        since_allocated = self.lane_time
        zero_rest = allocation is None
        started = False
        weights = {}
        last_allocated = [None] * SYMBOLS
        if allocation is not None:
            for symbol in range(SYMBOLS):
                if (allocation.symbol_mask >> symbol) & 1:
                    for prb in range(n_prb):
                        if allocation.prb_masks[prb]:
                            last_allocated[symbol] = prb
        for symbol in range(SYMBOLS):
            symbol_on = allocation is not None and (allocation.symbol_mask >> symbol) & 1
            for prb in range(n_prb):
                mask = allocation.prb_masks[prb] if symbol_on else 0
                for subcarrier in range(SUBCARRIERS):
                    beat_index = slot.first_beat + len(lines)
                    first = symbol == 0 and prb == 0 and subcarrier == 0
                    last = prb == n_prb - 1 and subcarrier == SUBCARRIERS - 1
                    data = None
                    if mask and not zero_rest:
                        if not started:
                            started = True
                            zero_rest = not self._head_check(slot, beat_index)
                        elif self._head(slot)[0] & 1:
                            self._sync_error(beat_index)
                            zero_rest = True
                    if mask and not zero_rest:
                        _, layer_tlast, layer_data = self.layer[self.layer_position]
                        self.layer_position += 1
                        subband = prb // 32
                        if subband not in weights:
                            weights[subband] = words_weights(allocation.weights[8 * subband:8 * subband + 8])
                        last_of_symbol = prb == last_allocated[symbol] and subcarrier == SUBCARRIERS - 1
                        if bool(layer_tlast) != last_of_symbol:
                            self._sync_error(beat_index)
                            zero_rest = True
                            self._skip_to_first()
                        else:
                            samples = [unpack_complex(layer_data >> (32 * n)) for n in range(4)]
                            data = precode_weights(samples, mask, weights[subband], config.out_shift)
                    if data is None:
                        cycles += ZERO_RE_CYCLES
                        since_allocated += ZERO_RE_CYCLES
                        data = (0, 0)
                    else:
                        cycles += max(ZERO_RE_CYCLES, self.lane_time - since_allocated)
                        since_allocated = 0
                    slot.re_cycles.append(cycles)
                    slot.re_layer_position.append(self.layer_position)
                    lines.append(("B", (slot.number << 1) | 1 if first else 0, 0, data[0]))
                    lines.append(("B", 0, int(last), data[1]))
        return lines

    # beam searches

    def _settle_searches(self, force=False):
        if not self.search_queue or (not force and self.now < self.search_deadline):
            return
        for user in sorted(self.search_queue):
            search = self.search_queue[user]
            bit = search["check_bit"]
            if bit is None:
                bit = self._source_bit(user)
                if bit != search["start_bit"]:
                    raise TimingError("source bit of user %d changes during its beam search" % user)
            if bit:
                self.records[user] = beam_search(self.soundings[user])
            else:
                self._count("source_drops")
        self.search_queue = {}

    def _queue_search(self, user):
        search = {"start_bit": self._source_bit(user), "check_bit": None,
                  "progress": False, "shadow": False}
        if not self.search_queue:
            search.update(self._search_check())
            search["check_bit"] = self._check_bit(search["configs"], user)

        # a new vector for a queued user replaces the queued one, so at most
        # one search runs and one waits for each queued user
        if user in self.search_queue:
            self.search_deadline = max(self.search_deadline,
                                       self.now + (len(self.search_queue) + 1) * SEARCH_CYCLES)
        else:
            self.search_deadline = max(self.search_deadline, self.now) + SEARCH_CYCLES
        self.search_queue[user] = search

    def _search_check(self):
        """Configurations that the source check of a search starting now can
        meet, SEARCH_CHECK_CYCLES from now."""
        low = self.low
        progress = False
        slot = self._slot_of_count(low + 1)
        if slot is not None and self._progress_guaranteed():
            limit = min(low + SEARCH_CHECK_CYCLES // PROGRESS_CYCLES, slot.end_beat)
            for beat in self.layer_events:
                if low <= beat < limit:
                    limit = beat
            progress = limit > low
            low = limit
        high = max(low, self._reach(self.high_anchor, self.elapsed + SEARCH_CYCLES))

        # the block starts a slot before the slot's first beat leaves, so once
        # every beat before it has left, a slot that cannot stop has started
        certain = self.certain
        current = self._slot_of_count(low)
        if current is not None:
            certain = max(certain, self.slots.index(current) + 1)
            if low == current.end_beat and self._starts_without_stop(certain):
                certain += 1
        if certain > len(self.slots):
            return {"configs": [self.shadow], "progress": progress, "shadow": True}
        configs = [self.slots[certain - 1].config if certain else self.shadow]
        configs += [slot.config for slot in self.slots[certain:] if slot.first_beat <= high]
        shadow = not certain
        if high >= self._materialized_end() and self._pending():
            configs.append(self.shadow)
            shadow = True
        return {"configs": configs, "progress": progress, "shadow": shadow}

    def _starts_without_stop(self, index):
        """True when slot index surely starts as soon as the one before it
        has been issued."""
        if index >= len(self.slots) and not self._pending():
            return False
        return not self.late_uncertain and index not in self.stops and index not in self.possible_stops

    @staticmethod
    def _check_bit(configs, user):
        bits = set((config.source >> user) & 1 for config in configs)
        return bits.pop() if len(bits) == 1 else None

    # CSI intake

    def _csi(self, tlast, data):
        if self.intake == "discard":
            if tlast:
                self.intake = "header"
            return
        if self.intake == "header":
            self._csi_header(tlast, data)
            return
        message = self.message
        message["payload"].append(data)
        count = len(message["payload"])
        if count < message["length"]:
            if tlast:
                self._count("csi_drops")
                self.intake = "header"
            return
        if not tlast:
            self._count("csi_drops")
            self.intake = "discard"
            return
        self.intake = "header"
        self._finish_message(message)

    def _csi_header(self, tlast, data):
        kind = field(data, 60, 4)
        identifier = field(data, 52, 8)
        length = field(data, 44, 8)

        # every allocation header waits for the swap, even one that is then dropped
        if kind == 3 and self.waiting is not None:
            self._wait_for_swap()

        # checks in the order of the interface's table; the first that fails counts
        if (kind not in PAYLOAD_LENGTH or (kind in (1, 2) and identifier > 23)
                or length != PAYLOAD_LENGTH[kind] or tlast):
            self._count("csi_drops")
            self.intake = "header" if tlast else "discard"
            return
        if kind in (1, 2) and self._source_bit(identifier) != kind - 1:
            self._count("source_drops")
            self.intake = "discard"
            return
        if kind == 3 and self.last_accepted is not None and not slot_after(identifier, self.last_accepted):
            self._count("allocation_drops")
            self.intake = "discard"
            return
        self.message = {"kind": kind, "id": identifier, "length": length, "payload": []}
        self.intake = "payload"

    def _wait_for_swap(self):
        high = self._high()
        while self._pending():
            self._start_next_slot()
        start = self.slots[-1].first_beat
        self._sync(start - HEADER_WAIT_BEATS, max(high, start + HEADER_WAIT_BEATS), len(self.slots))

    def _finish_message(self, message):
        kind = message["kind"]
        payload = message["payload"]
        user = message["id"]
        if kind == 1:
            record = decode_report(payload)
            if record is None:
                self._count("csi_drops")
            elif self._source_bit(user):
                self._count("source_drops")
            elif self.search_queue.get(user, {}).get("check_bit"):
                raise TimingError("report for user %d while its beam search may publish" % user)
            else:
                self.records[user] = record
        elif kind == 2:
            self.soundings[user] = sounding_channel(payload)
            self._queue_search(user)
        else:
            self._commit_allocation(Allocation(message["id"], payload))

    def _commit_allocation(self, allocation):
        searching = allocation.users() & set(self.search_queue)
        if searching:
            raise TimingError("allocation for slot %d reads users %s while their beam search may run"
                              % (allocation.slot, sorted(searching)))
        allocation.weights = combine_weights(allocation.maps, self.records)
        if not self.slots or self.low >= self._materialized_end():
            self.high_anchor = self._materialized_end()
            self.elapsed = 0
        if self.slots:
            high = self._high()
            if high >= self._materialized_end() or self._cycles_to_end(high) < COMBINE_CYCLES:
                if self.low >= self._materialized_end():
                    self._stop_certain()
                else:
                    self.late_uncertain = True
            elif self.possible_stops - self.stops:
                self.late_uncertain = True
        self.waiting = allocation
        self.last_accepted = allocation.slot

    def _stop_certain(self):
        boundary = len(self.slots)
        if boundary not in self.stops:
            self.stops.add(boundary)
            self._count("late_allocations")

    # configuration

    def _apply(self):
        if any(search["shadow"] for search in self.search_queue.values()):
            raise TimingError("apply while a beam search may check the source bit of a slot not yet started")
        self.held = self.registers.copy()
        if self._pending():
            high = self._high()
            end = self._materialized_end()
            if high >= end or self._reach(high, APPLY_CYCLES) >= end:
                raise TimingError("apply too close to the start of slot %d" % self._pending()[0][0])
        self.shadow = self.held.copy()

    def _ring_write(self, address, data):
        if address == ADDRESS_N_PRB:
            self.registers.n_prb = data & 0x1FF
        elif address == ADDRESS_OUT_SHIFT:
            self.registers.out_shift = data & 7
        elif address == ADDRESS_SOURCE:
            self.registers.source = data & 0xFFFFFF
        elif address == ADDRESS_APPLY:
            self._apply()

    def ring_value(self, address):
        if address == ADDRESS_ID:
            return REGISTER_ID
        if address == ADDRESS_N_PRB:
            return self.registers.n_prb
        if address == ADDRESS_OUT_SHIFT:
            return self.registers.out_shift
        if address == ADDRESS_SOURCE:
            return self.registers.source
        if address in COUNTER_ADDRESSES:
            return self._counter_value(COUNTER_ADDRESSES[address])
        return 0

    def _counter_value(self, name):
        if self.now - self.counter_time < COUNTER_CYCLES:
            raise TimingError("counter read too soon after a counted event")
        if name == "late_allocations" and (self.late_uncertain or self.possible_stops - self.stops):
            raise TimingError("late allocations depend on timing here")
        if name == "layer_sync_errors":
            high = self._high()
            if high >= self._materialized_end() and self._pending():
                raise TimingError("layer sync count depends on slots not yet output")
            if any(self.low <= beat <= high + 64 for beat in self.layer_events):
                raise TimingError("layer sync event near this point")
        return self.counters[name]

    # resets

    def _layer_index_at(self, count):
        slot = self._slot_of_count(count)
        if slot is None:
            return 0
        return slot.re_layer_position[(count - slot.first_beat - 1) // 2]

    def _reset_compute(self):
        high = self._high()
        if self._pending() and high + 64 >= self._materialized_end():
            raise TimingError("compute reset too close to the next slot")
        first = self._layer_index_at(self.low)
        last = self._layer_index_at(min(high, self._materialized_end()))
        for index in range(first, min(last + LAYER_BUFFER_SLACK, len(self.layer))):
            if self.layer[index][0] & 1:
                raise TimingError("compute reset near the first layer beat of a slot")
        self.layer_position = first
        self.base_low += self.low
        self.base_high += min(high, self._materialized_end()) + RESET_SLACK_BEATS
        self.lines.append(("M",))
        self._reset_compute_state()
        self.counter_time = self.now

    def _reset_ring(self):
        self.registers = Config()
        self.held = Config()

    # events

    def feed(self, event):
        """Process one event; returns it, with the value filled in for a
        ring_read."""
        kind = event[0]
        resolved = event
        if kind == "csi":
            self._advance(EVENT_CYCLES[kind])
            self._csi(event[1], event[2])
        elif kind == "idle":
            self._advance(event[1], event[1])
        elif kind == "wait_beats":
            target = event[1] - self.base_high
            most = event[1] - self.base_low
            self._materialize_to(target)
            if most > self._producible_end():
                raise TimingError("wait_beats %d can wait forever" % event[1])
            certain = sum(1 for slot in self.slots if slot.first_beat < target)
            self._sync(target, most + HEADER_WAIT_BEATS, certain)
            self._check_stopped()
            self.now += 1
        elif kind == "ring_write":
            self._advance(EVENT_CYCLES[kind], 20)
            self._ring_write(event[1], event[2])
        elif kind == "ring_read":
            self._advance(EVENT_CYCLES[kind], 20)
            value = self.ring_value(event[1])
            if len(event) > 2 and event[2] is not None and event[2] != value:
                raise ValueError("ring_read %03x expects %08x, the model gives %08x" % (event[1], event[2], value))
            resolved = ("ring_read", event[1], value)
        elif kind == "apply":
            self._apply()
            self._advance(EVENT_CYCLES[kind], 40)
        elif kind == "reset_compute":
            self._reset_compute()
            self._advance(event[1] + 4, event[1])
        elif kind == "reset_ring":
            self._reset_ring()
            self._advance(12 * event[1] + 24, 11 * event[1])
        elif kind == "reset_both":
            self._reset_ring()
            self._reset_compute()
            self._advance(24 * event[1] + 48, 22 * event[1])
        elif kind == "latency":
            self._advance(UNBOUNDED, 64)
        elif kind == "ant_ready":
            self.ant_ready = event[1]
            self._advance(1, 0)
        elif kind == "layer_rate":
            self.layer_rate = event[1]
            self._advance(1, 0)
        elif kind in ("layer_hold", "layer_hold_at", "layer_release"):
            self.layer_held = kind != "layer_release"
            self._advance(1, 0)
        elif kind == "end":
            self.finish()
        else:
            self._advance(EVENT_CYCLES[kind], 0)
        self.resolved.append(resolved)
        return resolved

    def finish(self):
        self.now += UNBOUNDED
        self._settle_searches(force=True)
        while self._pending():
            self._start_next_slot()
        if self.slots:
            self._stop_certain()

    def counter_values(self):
        return dict(self.counters)

    def post_reset_target(self, beats):
        """wait_beats argument that proves beats output since the last reset."""
        return self.base_high + beats

    def total_low(self, beats):
        """wait_beats argument that is surely reached once beats have been
        output since the last reset."""
        return self.base_low + beats


def run_block(events, layer_beats, lanes=8):
    """Expected antenna lines, resolved events and final counters of a run.

    Events are tuples named as the testbench's commands, with integers:
    ("csi", tlast, data), ("idle", cycles), ("wait_beats", beats),
    ("ring_write", address, data), ("ring_read", address) whose value the
    model fills in, ("apply",), ("reset_compute", cycles),
    ("reset_ring", cycles), ("reset_both", ring_cycles), ("latency", cycles), ("ant_ready", percent),
    ("layer_rate", percent), ("layer_hold",), ("layer_hold_at", beat),
    ("layer_release",), ("scan_reset", ring_cycles), which only the
    power-up sees, and ("end",). The configuration before the first allocation is given by
    ring writes and an apply, as on the ring."""
    block = Block(layer_beats, lanes)
    for event in events:
        block.feed(event)
    if not events or events[-1][0] != "end":
        block.finish()
    return block.lines, block.resolved, block.counter_values()
