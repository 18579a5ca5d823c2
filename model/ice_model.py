"""Bit-exact transaction-level model of the ICE block."""

import math
from collections import deque

import numpy as np

# ARITHMETIC


def rs(a, n):
    if isinstance(n, np.ndarray):
        return (a + (np.int64(1) << (n - 1))) >> n
    if n == 0:
        return a
    return (a + (1 << (n - 1))) >> n


def sat(a, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    if isinstance(a, np.ndarray):
        return np.clip(a, low, high)
    return min(max(a, low), high)


def usat(a, w):
    high = (1 << w) - 1
    if isinstance(a, np.ndarray):
        return np.clip(a, 0, high)
    return min(max(a, 0), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def floor_log2(a):
    """floor(log2 a) of a non-negative int64 array, 0 where a is 0."""
    m = np.zeros(a.shape, np.int64)
    for bit in range(1, 63):
        m += (a >> bit) > 0
    return m


# TONE PLAN

SLOTS = 1024
STREAMS = 4
ANTENNAS = 4
PILOT_K = (-468, -400, -334, -266, -226, -158, -92, -24,
           24, 92, 158, 226, 266, 334, 400, 468)
OCCUPIED_K = tuple(k for k in range(-500, 501) if abs(k) >= 3)
DATA_K = tuple(k for k in OCCUPIED_K if k not in PILOT_K)
DATA_TONES = len(DATA_K)
PILOTS = len(PILOT_K)
X_WORDS = DATA_TONES + PILOTS


def slot_of_k(k):
    return k + 512


DATA_SLOT = np.array([slot_of_k(k) for k in DATA_K], np.int64)
PILOT_SLOT = np.array([slot_of_k(k) for k in PILOT_K], np.int64)

# soft-symbol index of every slot: d for data tones, 980 + p for pilots, -1 elsewhere
X_INDEX = np.full(SLOTS, -1, np.int64)
X_INDEX[DATA_SLOT] = np.arange(DATA_TONES)
X_INDEX[PILOT_SLOT] = DATA_TONES + np.arange(PILOTS)


def mapper_tone(q):
    return 20 * (q % 49) + q // 49


EQ_SLOTS = DATA_SLOT[[mapper_tone(q) for q in range(DATA_TONES)]]

FULL_SEGMENTS = ((slot_of_k(-500), slot_of_k(-3)), (slot_of_k(3), slot_of_k(500)))
PILOT_SEGMENTS = tuple((slot_of_k(k) - 3, slot_of_k(k) + 3) for k in PILOT_K)
FLUSH_SLOTS = 3


def segment_slots(segments):
    return np.concatenate([np.arange(first, last + 1) for first, last in segments])


def pass_slots(segments):
    """Issued slots of an update pass: visited tones plus flush slots."""
    return sum(last - first + 1 + FLUSH_SLOTS for first, last in segments)


# SOFT-SYMBOL MAPPER

MOD_NAMES = ("BPSK", "QPSK", "16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM")
AXIS_BITS = (1, 1, 2, 3, 4, 5, 6)
KM = (65536, 46341, 20724, 10112, 5026, 2510, 1254)
KV = (4194304, 2097152, 419430, 99864, 24672, 6150, 1536)
TANH = tuple(max(-511, min(511, math.floor(512 * math.tanh(llr / 8) + 0.5)))
             for llr in range(-32, 32))


def point_bits(mod, known=False):
    if known or mod == 0:
        return 1
    return 2 * AXIS_BITS[mod]


def soft_bit(llr, known):
    if known:
        return 512 if llr >= 0 else -512
    return TANH[llr + 32]


def axis_moments(t):
    """Mean (scale 2^9, unnormalized) and bit-wise variance of one axis."""
    bits = len(t)
    products = [512]
    if bits > 1:
        products.append(t[1])
    if bits > 2:
        products.append(rs(t[1] * t[2], 9))
    if bits > 3:
        products.append(rs(products[2] * t[3], 9))
    if bits > 4:
        products.append(rs(products[2] * rs(t[3] * t[4], 9), 9))
    if bits > 5:
        products.append(rs(products[4] * t[5], 9))
    m = sum((-1) ** i * (1 << (bits - 1 - i)) * products[i] for i in range(bits))
    mean = rs(t[0] * m, 9)
    variance = sum((1 << 2 * (bits - 1 - i)) * (512 - rs(t[i] * t[i], 9)) for i in range(bits))
    return mean, variance


def map_point(mod, t, known=False):
    """Soft bits of one constellation point to (x_I, x_Q, v)."""
    if known or mod == 0:
        mod = 0
        mean_i, variance_i = axis_moments(t[:1])
        mean_q, variance_q = 0, 0
    else:
        bits = AXIS_BITS[mod]
        mean_i, variance_i = axis_moments(t[:bits])
        mean_q, variance_q = axis_moments(t[bits:2 * bits])
    x_i = sat(rs(mean_i * KM[mod], 15), 12)
    x_q = sat(rs(mean_q * KM[mod], 15), 12)
    v = usat(rs((variance_i + variance_q) * KV[mod], 24), 8)
    return x_i, x_q, v


def cleared_buffer():
    x = np.zeros((X_WORDS, STREAMS, 3), np.int64)
    x[:, :, 2] = 128
    return x


# LLR TAG

FILL_DATA, FILL_PILOT, FILL_TRAINING, FILL_PACKET = 0, 1, 2, 3
FILL_NAMES = ("data", "pilot", "training", "packet")


def data_tag(count, known=False, pilot=False):
    return (known << 6) | (pilot << 5) | count


def end_tag(fill_type, symbol_end):
    return 0x80 | (fill_type << 5) | (symbol_end << 4)


def pack_llrs(llrs):
    word = 0
    for i, llr in enumerate(llrs):
        word |= (llr & 63) << (6 * i)
    return word


class Fill:
    def __init__(self, fill_type, symbol_end, x, nss, mod, beats):
        self.type = fill_type
        self.symbol_end = symbol_end
        self.x = x
        self.nss = nss
        self.mod = mod
        self.beats = beats


class Mapper:
    """Gathers LLR beats into soft-symbol tones of one fill at a time."""

    def __init__(self):
        self._open_fill()

    def _open_fill(self):
        self.open = False
        self.x = cleared_buffer()
        self.data_llrs = []
        self.pilot_llrs = []
        self.q = 0
        self.p = 0
        self.pilot_kind = False
        self.known = None
        self.beats = 0

    def beat(self, tag, data, nss, mod):
        if not self.open:
            self.open = True
            self.nss = nss
            self.mod = mod
        self.beats += 1

        if tag & 0x80:
            fill = Fill((tag >> 5) & 3, (tag >> 4) & 1, self.x, self.nss, self.mod, self.beats)
            self._open_fill()
            return fill

        count = min(tag & 0x1F, 16)
        llrs = [signed(data >> (6 * i), 6) for i in range(count)]

        # A switch between pilot and data beats drops the partly gathered tone
        # and gathers it again from its first stream, because both kinds share
        # one gather buffer.
        pilot = bool(tag & 0x20)
        if count and pilot != self.pilot_kind:
            self.pilot_kind = pilot
            self.data_llrs = []
            self.pilot_llrs = []

        if pilot:
            for llr in llrs:
                self.pilot_llrs.append(llr)
                if len(self.pilot_llrs) == self.nss:
                    self._write_pilot()
            return None

        # The known bit is taken from the fill's first data beat, so that a
        # point never changes its bit count halfway through.
        if self.known is None:
            self.known = bool(tag & 0x40)
        group = self.nss * point_bits(self.mod, self.known)
        for llr in llrs:
            self.data_llrs.append(llr)
            if len(self.data_llrs) == group:
                self._write_point()
        return None

    def _write_pilot(self):
        if self.p < PILOTS:
            word = self.x[DATA_TONES + self.p]
            for s, llr in enumerate(self.pilot_llrs):
                word[s] = map_point(0, [soft_bit(llr, True)], True)
        self.pilot_llrs = []
        self.p += 1

    def _write_point(self):
        if self.q < DATA_TONES:
            bits = point_bits(self.mod, self.known)
            word = self.x[mapper_tone(self.q)]
            for s in range(self.nss):
                llrs = self.data_llrs[s * bits:(s + 1) * bits]
                t = [soft_bit(llr, self.known) for llr in llrs]
                word[s] = map_point(self.mod, t, self.known)
        self.data_llrs = []
        self.q += 1


# CHANNEL UPDATE

STREAM_GAIN = {1: 256, 2: 128, 3: 85, 4: 64}
ZERO_H_FILLS = (FILL_PACKET,)


def products_a(h, x):
    """A = H x per (tone, antenna, stream), and the residual e per (tone, antenna)."""
    hi, hq = h[..., 0], h[..., 1]
    xi, xq = x[:, None, :, 0], x[:, None, :, 1]
    ai = sat(rs(hi * xi - hq * xq, 10), 18)
    aq = sat(rs(hi * xq + hq * xi, 10), 18)
    return ai, aq


def residual(y, ai, aq):
    ei = sat(y[..., 0] - ai.sum(axis=2), 18)
    eq = sat(y[..., 1] - aq.sum(axis=2), 18)
    return ei, eq


def update_pass(h, y, x, segments, nss, taps, shift, zero_h):
    """Runs one update pass in place on h, the (slot, antenna, stream, I/Q) array."""
    slots = segment_slots(segments)
    xt = x[X_INDEX[slots]]
    h0 = np.zeros_like(h[slots]) if zero_h else h[slots]

    ai, aq = products_a(h0, xt)
    ei, eq = residual(y[slots], ai, aq)

    # correction e conj(x) w
    xi, xq, v = xt[:, None, :, 0], xt[:, None, :, 1], xt[:, :, 2]
    ui = sat(rs(ei[:, :, None] * xi + eq[:, :, None] * xq, 10), 18)
    uq = sat(rs(eq[:, :, None] * xi - ei[:, :, None] * xq, 10), 18)
    weight = np.where(v < 128, 128 - v, 0)
    wg = rs(weight * STREAM_GAIN[nss], 8)[:, None, :]
    c = np.stack([rs(ui * wg, 7), rs(uq * wg, 7)], axis=-1)

    # smoother across tones, zero off the visited set
    spread = np.zeros((SLOTS + 6,) + c.shape[1:], np.int64)
    spread[slots + 3] = c
    f = sum(taps[j + 3] * spread[slots + 3 + j] for j in range(-3, 4))
    h[slots] = sat(h0 + sat(rs(f, 14 + shift), 18), 16)


# EQUALIZATION

RECIP = np.array([math.floor(65536 / (1 + (i + 0.5) / 64) + 0.5) for i in range(64)], np.int64)
LOG = np.array([0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15], np.int64)


def lg(a):
    """16 log2(a) by leading one and a 16-entry table, for a > 0."""
    m = floor_log2(a)
    f = ((a << 4) >> m) & 15
    return 16 * m + LOG[f]


def pack_stream(z_i, z_q, sinr):
    return (int(sinr) << 24) | ((int(z_q) & 0xFFF) << 12) | (int(z_i) & 0xFFF)


def equalize_pass(h, y, x, nss, sigma2):
    """Returns the list of (eq_last, eq_data) beats of one equalization pass."""
    slots = EQ_SLOTS
    xt = x[X_INDEX[slots]]
    hs = h[slots]
    hi, hq = hs[..., 0], hs[..., 1]

    ai, aq = products_a(hs, xt)
    ei, eq = residual(y[slots], ai, aq)

    # matched filter after cancelling the other streams
    gi = sat(ei[:, :, None] + ai, 18)
    gq = sat(eq[:, :, None] + aq, 18)
    zi_sum = rs(hi * gi + hq * gq, 12).sum(axis=1)
    zq_sum = rs(hi * gq - hq * gi, 12).sum(axis=1)
    norm = rs(hi * hi + hq * hq, 12).sum(axis=1)

    # normalization by the reciprocal of the norm
    live = norm > 0
    m = floor_log2(norm)
    index = ((norm << (23 - m)) >> 17) & 63
    recip = RECIP[index]
    z_i = np.where(live, sat(rs(zi_sum * recip, 6 + m), 12), 0)
    z_q = np.where(live, sat(rs(zq_sum * recip, 6 + m), 12), 0)

    # SINR
    active = np.arange(STREAMS) < nss
    load = np.where(active, xt[:, :, 2] * norm, 0)
    interference = rs(load.sum(axis=1, keepdims=True) - load, 9)
    denominator = sigma2 + interference
    safe_norm = np.where(live, norm, 1)
    safe_denominator = np.where(denominator > 0, denominator, 1)
    sinr = usat(lg(safe_norm) - lg(safe_denominator) + 64, 8)
    sinr = np.where(denominator == 0, 255, sinr)
    sinr = np.where(live, sinr, 0)

    beats = []
    for tone in range(len(slots)):
        for j in range((nss + 1) // 2):
            word = 0
            for half in range(2):
                s = 2 * j + half
                if s < nss:
                    word |= pack_stream(z_i[tone, s], z_q[tone, s], sinr[tone, s]) << (32 * half)
            beats.append([0, word])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


# REGISTERS

REG_ID = 0x000
REG_CTRL = 0x004
REG_CONFIG = 0x008
REG_NOISE = 0x00C
REG_STATUS = 0x010
REG_H_INDEX = 0x020
REG_H_DATA = (0x024, 0x028, 0x02C, 0x030)
REG_COEF = 0x800
ID_VALUE = 0x1CE001


def config_word(nss, mod, coef_set):
    return ((nss - 1) & 3) | ((mod & 7) << 4) | ((coef_set & 0x7F) << 8)


def coef_address(macro, coef_set, half):
    return REG_COEF | (macro << 10) | (coef_set << 3) | (half << 2)


def coef_words(taps, shift):
    """The two 64-bit words of a coefficient set: taps 0 to 3, then taps 4 to 6 and the shift."""
    fields = [tap & 0xFFFF for tap in taps] + [shift & 0xF]
    low = sum(fields[i] << (16 * i) for i in range(4))
    high = sum(fields[4 + i] << (16 * i) for i in range(4))
    return low, high


def pack_h_word(h_word):
    """(stream, I/Q) array of one H word to its 128-bit value."""
    value = 0
    for s in range(STREAMS):
        value |= (int(h_word[s, 0]) & 0xFFFF) << (32 * s)
        value |= (int(h_word[s, 1]) & 0xFFFF) << (32 * s + 16)
    return value


def pack_tone(tone):
    value = 0
    for r in range(ANTENNAS):
        value |= (int(tone[r, 0]) & 0xFFFF) << (32 * r)
        value |= (int(tone[r, 1]) & 0xFFFF) << (32 * r + 16)
    return value


def unpack_tone(value):
    tone = np.zeros((ANTENNAS, 2), np.int64)
    for r in range(ANTENNAS):
        tone[r, 0] = signed(value >> (32 * r), 16)
        tone[r, 1] = signed(value >> (32 * r + 16), 16)
    return tone


# BLOCK


class IceModel:
    """Ports and registers at transaction level: outputs depend only on the order of tones and fills."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.h = np.zeros((SLOTS, ANTENNAS, STREAMS, 2), np.int64)
        self.coef = [[0] * 128 for _ in range(2)]
        self.ctrl = 0
        self.config = 0
        self.noise = 0
        self.h_index = 0
        self.h_latch = 0
        self.coef_hold = 0
        self.tone_fill = None
        self.tone_slot = 0
        self.dropped_tones = 0
        self.symbols = deque()
        self.fills = deque()
        self.mapper = Mapper()
        self.eq_beats = []
        self.pass_log = []

    # configuration fields
    def nss(self):
        return (self.config & 3) + 1

    def mod(self):
        return min((self.config >> 4) & 7, 6)

    def coef_set(self):
        return (self.config >> 8) & 0x7F

    def taps(self, coef_set):
        low = self.coef[0][coef_set]
        high = self.coef[1][coef_set]
        taps = [signed(low >> (16 * i), 16) for i in range(4)]
        taps += [signed(high >> (16 * i), 16) for i in range(3)]
        return taps, (high >> 48) & 0xF

    # APB
    def apb_write(self, address, data):
        address &= 0xFFC
        if address == REG_CTRL:
            self.ctrl = data & 1
            self._run()
        elif address == REG_CONFIG:
            self.config = data & 0x7F73
        elif address == REG_NOISE:
            self.noise = data & 0xFFFF
        elif address == REG_H_INDEX:
            self.h_index = data & 0xFFF
        elif address >= REG_COEF:
            macro, coef_set, half = (address >> 10) & 1, (address >> 3) & 0x7F, (address >> 2) & 1
            if half:
                self.coef[macro][coef_set] = ((data & 0xFFFFFFFF) << 32) | self.coef_hold
            else:
                self.coef_hold = data & 0xFFFFFFFF

    def apb_read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return (ID_VALUE << 8) | self.lanes
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_CONFIG:
            return self.config
        if address == REG_NOISE:
            return self.noise
        if address == REG_STATUS:
            return int(bool(self.fills))
        if address == REG_H_INDEX:
            return self.h_index
        if address in REG_H_DATA:
            if address == REG_H_DATA[0]:
                self.h_latch = self.h_word(self.h_index)
            s = REG_H_DATA.index(address)
            return (self.h_latch >> (32 * s)) & 0xFFFFFFFF
        if address >= REG_COEF:
            word = self.coef[(address >> 10) & 1][(address >> 3) & 0x7F]
            return (word >> (32 * ((address >> 2) & 1))) & 0xFFFFFFFF
        return 0

    def h_word(self, word):
        return pack_h_word(self.h[word >> 2, word & 3])

    # tone port
    def tone(self, first, data):
        if first:
            self.tone_fill = np.zeros((SLOTS, ANTENNAS, 2), np.int64)
            self.tone_slot = 0
        elif self.tone_fill is None:
            self.dropped_tones += 1
            return
        self.tone_fill[self.tone_slot] = unpack_tone(data)
        self.tone_slot += 1
        if self.tone_slot == SLOTS:
            self.symbols.append(self.tone_fill)
            self.tone_fill = None
            self._run()

    # LLR port
    def llr(self, tag, data):
        fill = self.mapper.beat(tag, data, self.nss(), self.mod())
        if fill is not None:
            self.fills.append(fill)
            self._run()

    # sequencer
    def _run(self):
        while self.ctrl and self.fills and self.symbols:
            fill = self.fills.popleft()
            y = self.symbols[0]
            nss = self.nss()
            taps, shift = self.taps(self.coef_set())
            first_beat = len(self.eq_beats)

            if fill.type == FILL_PILOT:
                update_pass(self.h, y, fill.x, PILOT_SEGMENTS, nss, taps, shift, False)
            else:
                update_pass(self.h, y, fill.x, FULL_SEGMENTS, nss, taps, shift,
                            fill.type in ZERO_H_FILLS)
            if fill.type in (FILL_DATA, FILL_PILOT):
                self.eq_beats += equalize_pass(self.h, y, fill.x, nss, self.noise)

            self.pass_log.append({"type": fill.type, "nss": nss, "first_beat": first_beat,
                                  "beats": len(self.eq_beats) - first_beat, "fill": fill})
            if fill.symbol_end:
                self.symbols.popleft()


# CYCLE FIGURES

FULL_PASS_SLOTS = pass_slots(FULL_SEGMENTS)
PILOT_PASS_SLOTS = pass_slots(PILOT_SEGMENTS)
EQ_PASS_TONES = DATA_TONES
PIPELINE_FILL = 64
ITERATION_GOAL = 36720


def issue_cycles(slots, lanes):
    return -(-16 * slots // lanes)


def cycle_figures(pipeline_fill=PIPELINE_FILL):
    rows = []
    for lanes in range(2, 7):
        full = issue_cycles(FULL_PASS_SLOTS, lanes)
        pilot = issue_cycles(PILOT_PASS_SLOTS, lanes)
        equalize = issue_cycles(EQ_PASS_TONES, lanes)
        iteration = full + equalize + pipeline_fill
        rows.append({"lanes": lanes, "full": full, "pilot": pilot, "equalize": equalize,
                     "iteration": iteration, "product": iteration * lanes})
    return rows


def print_cycle_figures():
    print(f"full update {FULL_PASS_SLOTS} slots, pilot update {PILOT_PASS_SLOTS} slots, "
          f"equalization {EQ_PASS_TONES} tones, pipeline fill {PIPELINE_FILL}")
    print("lanes  full  pilot  equalize  iteration  x lanes  goal")
    for row in cycle_figures():
        verdict = "met" if row["product"] <= ITERATION_GOAL else "MISSED"
        print(f"{row['lanes']:5d} {row['full']:5d} {row['pilot']:6d} {row['equalize']:9d} "
              f"{row['iteration']:10d} {row['product']:8d}  {verdict}")


if __name__ == "__main__":
    print_cycle_figures()
