"""Writes the testbench cases into tests/cases from the reference model."""

import argparse
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ice_model as ice  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
PACKAGE = os.path.join(ROOT, "rtl", "ice_pkg.sv")


def package_lanes():
    with open(PACKAGE) as handle:
        match = re.search(r"^\s*parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read(), re.MULTILINE)
    if not match:
        sys.exit(f"no LANES parameter in {PACKAGE}")
    return int(match.group(1))


LANES = package_lanes()

P_MATRIX = np.array([[1, -1, 1, 1],
                     [1, 1, -1, 1],
                     [1, 1, 1, -1],
                     [-1, 1, 1, 1]])
LTF_SYMBOLS = {1: 1, 2: 2, 3: 4, 4: 4}
CODEWORD_BITS = 1944
SYMBOL_CYCLES = 18360
DECODER_CYCLES = 2000
KNOWN_HIGH = 31
KNOWN_LOW = -32

# workload iterations per data symbol, before the schedule check
WORKLOAD_ITERATIONS = {2: 1, 3: 1, 4: 2, 5: 2, 6: 3}

# COEFFICIENT SETS (taps in Q1.14, shift)
COEF_SETS = {
    0: ([1024, 2048, 3072, 4096, 3072, 2048, 1024], 0),
    3: ([0, 512, 3584, 6656, 4096, 1536, 0], 0),
    5: ([-700, 1300, 4300, 6300, 4400, 1500, -716], 0),
    9: ([1000, 3600, 7000, 8400, 7400, 4000, 1368], 1),
    64: ([12000, 14000, 16000, 16383, 16000, 14000, 12000], 0),
    77: ([2048, 4096, 6144, 8192, 6144, 4096, 2048], 1),
    127: ([0, 0, 0, 16384, 0, 0, 0], 0),
}


# SIGNALS


def gray_axis(bits):
    """802.11 Gray mapping of one axis, bits b0 first, unnormalized."""
    count = len(bits)
    m = 1
    for i in range(count - 2, -1, -1):
        m = (1 << (count - 1 - i)) - (2 * bits[i + 1] - 1) * m
    return (2 * bits[0] - 1) * m


def constellation_point(mod, bits):
    if mod == 0:
        return complex(gray_axis(bits[:1]), 0)
    axis = ice.AXIS_BITS[mod]
    energy = 2 * (4 ** axis - 1) / 3
    return complex(gray_axis(bits[:axis]), gray_axis(bits[axis:])) / math.sqrt(energy)


def make_channel(rng, delays, powers, scale=0.5):
    """Frequency response (slot, antenna, stream) of a tapped delay line channel."""
    powers = np.array(powers, float) / sum(powers)
    k = np.arange(ice.SLOTS) - 512
    h = np.zeros((ice.SLOTS, ice.ANTENNAS, ice.STREAMS), complex)
    for delay, power in zip(delays, powers):
        gains = (rng.normal(size=(ice.ANTENNAS, ice.STREAMS))
                 + 1j * rng.normal(size=(ice.ANTENNAS, ice.STREAMS))) * math.sqrt(power / 2)
        h += gains[None] * np.exp(-2j * math.pi * k * delay / ice.SLOTS)[:, None, None]
    return h * scale


def receive(rng, h, x, sigma2):
    """Quantized received tones (slot, antenna, I/Q) for symbols x (slot, stream)."""
    y = np.einsum("krs,ks->kr", h, x)
    y += (rng.normal(size=y.shape) + 1j * rng.normal(size=y.shape)) * math.sqrt(sigma2 / 2)
    tone = np.stack([np.round(y.real * 4096), np.round(y.imag * 4096)], axis=-1)
    return np.clip(tone, -32768, 32767).astype(np.int64)


def decoder_llrs(rng, bits, weak=0.005, wrong=0.0005):
    """LLRs (scale 2^2, 6 bits) of decoded bits: mostly sure, a few weak or wrong."""
    bits = np.asarray(bits)
    sign = 2 * bits - 1
    real = sign * 7.0 + rng.normal(size=bits.shape)
    draw = rng.random(size=bits.shape)
    real = np.where(draw < weak, sign * 1.0 + rng.normal(size=bits.shape) * 1.5, real)
    real = np.where(draw > 1 - wrong, -real, real)
    return np.clip(np.round(real * 4), -32, 31).astype(int)


def known_llrs(values):
    return [KNOWN_HIGH if value > 0 else KNOWN_LOW for value in values]


class Symbol:
    """Transmitted symbols of one OFDM symbol and the data bits behind them."""

    def __init__(self, nss):
        self.nss = nss
        self.x = np.zeros((ice.SLOTS, ice.STREAMS), complex)
        self.bits = None

    def pilot_values(self):
        return [self.x[ice.PILOT_SLOT[p], s].real for p in range(ice.PILOTS) for s in range(self.nss)]

    def known_data_values(self):
        slots = ice.DATA_SLOT[[ice.mapper_tone(q) for q in range(ice.DATA_TONES)]]
        return [self.x[slot, s].real for slot in slots for s in range(self.nss)]


def training_symbol(nss, index, sequence):
    symbol = Symbol(nss)
    occupied = np.concatenate([ice.DATA_SLOT, ice.PILOT_SLOT])
    for s in range(nss):
        symbol.x[occupied, s] = P_MATRIX[s, index] * sequence[occupied]
    return symbol


def data_symbol(rng, nss, mod):
    symbol = Symbol(nss)
    bits_per_point = ice.point_bits(mod)
    symbol.bits = rng.integers(0, 2, size=(ice.DATA_TONES, nss, bits_per_point))
    for q in range(ice.DATA_TONES):
        slot = ice.DATA_SLOT[ice.mapper_tone(q)]
        for s in range(nss):
            symbol.x[slot, s] = constellation_point(mod, list(symbol.bits[q, s]))
    symbol.x[ice.PILOT_SLOT, :nss] = rng.choice([-1.0, 1.0], size=(ice.PILOTS, nss))
    return symbol


# BEATS


def beats_of(llrs, pilot=False, known=False, rng=None, short_every=0):
    """Packs LLRs into beats of up to 16. With short_every, some beats carry fewer."""
    beats = []
    position = 0
    while position < len(llrs):
        count = 16
        if short_every and rng.integers(short_every) == 0:
            count = int(rng.integers(0, 16))
        chunk = llrs[position:position + count]
        data = ice.pack_llrs(chunk)
        if rng is not None and len(chunk) < 16:
            junk = int.from_bytes(rng.bytes(12), "little")
            data |= junk & ~((1 << (6 * len(chunk))) - 1)
        beats.append((ice.data_tag(len(chunk), known or pilot, pilot), data))
        position += len(chunk)
    return beats


def end_beat(fill_type, symbol_end):
    return (ice.end_tag(fill_type, symbol_end), 0)


# CASE


class Case:
    def __init__(self, seed, symbol_rate=False):
        self.rng = np.random.default_rng(seed)
        self.model = ice.IceModel(LANES)
        self.symbol_rate = symbol_rate
        self.apb = []
        self.tones = []
        self.llr = []
        self.fills = []
        self.hcheck = []  # H words, read from the model when the files are written
        self.notes = []

    # set-up
    def write(self, address, data):
        self.apb.append((address, data))
        self.model.apb_write(address, data)

    def setup(self, nss, mod, coef_set, noise, coef_sets):
        self.write(ice.REG_NOISE, noise)
        self.write(ice.REG_CONFIG, ice.config_word(nss, mod, coef_set))
        for number in coef_sets:
            taps, shift = COEF_SETS[number]
            low, high = ice.coef_words(taps, shift)
            for macro, word in enumerate((low, high)):
                self.write(ice.coef_address(macro, number, 0), word & 0xFFFFFFFF)
                self.write(ice.coef_address(macro, number, 1), word >> 32)
        self.write(ice.REG_CTRL, 1)

    # traffic
    def send_symbol(self, y):
        for slot in range(ice.SLOTS):
            data = ice.pack_tone(y[slot])
            first = int(slot == 0)
            self.tones.append((first, data))
            self.model.tone(first, data)

    def send_fill(self, beats, gate=0, config=None, late=False):
        """With late, CONFIG is written once the fill's first beat has moved, and the bench
        run that replays the case makes the write at that point itself."""
        reconfigure = config is not None
        if reconfigure and not late:
            self.model.apb_write(ice.REG_CONFIG, config)
        for number, (tag, data) in enumerate(beats):
            if reconfigure and late and number == 1:
                self.model.apb_write(ice.REG_CONFIG, config)
            self.llr.append((tag, data))
            self.model.llr(tag, data)
        self.fills.append((int(reconfigure), self.model.config, len(beats), gate))
        return self.model.pass_log[-1] if self.model.pass_log else None

    def check_h(self, slot, antenna):
        assert ice.X_INDEX[slot] >= 0, f"slot {slot} is never written"
        self.hcheck.append(4 * slot + antenna)

    # common sequences
    def training(self, h, nss, sigma2, sequence):
        for n in range(LTF_SYMBOLS[nss]):
            symbol = training_symbol(nss, n % 4, sequence)
            self.send_symbol(receive(self.rng, h, symbol.x, sigma2))
            beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
            beats += beats_of(known_llrs(symbol.known_data_values()), known=True)
            fill_type = ice.FILL_PACKET if n == 0 else ice.FILL_TRAINING
            beats.append(end_beat(fill_type, 1))
            self.send_fill(beats)

    def data_llr_beats(self, symbol, points=ice.DATA_TONES, short_every=0):
        llrs = decoder_llrs(self.rng, symbol.bits[:points]).reshape(-1).tolist()
        rng = self.rng if short_every else None
        return beats_of(llrs, rng=rng, short_every=short_every)

    def data_symbol(self, h, nss, mod, sigma2, points=ice.DATA_TONES, config=None,
                    short_every=0, iterations=2):
        """One iteration is a data fill of pilot beats alone. More start with a pilot fill,
        and each data fill is gated on the first codeword of the previous fill's output."""
        symbol = data_symbol(self.rng, nss, mod)
        self.send_symbol(receive(self.rng, h, symbol.x, sigma2))

        pilot_beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
        if iterations == 1:
            self.send_fill(pilot_beats + [end_beat(ice.FILL_DATA, 1)], config=config)
            return symbol
        entry = self.send_fill(pilot_beats + [end_beat(ice.FILL_PILOT, 0)], config=config)

        bits = nss * ice.point_bits(mod)
        codeword_tones = -(-CODEWORD_BITS // bits)
        codeword_beats = codeword_tones * ((nss + 1) // 2)
        for number in range(1, iterations):
            beats = list(pilot_beats)
            beats += self.data_llr_beats(symbol, points, short_every)
            beats.append(end_beat(ice.FILL_DATA, int(number == iterations - 1)))
            entry = self.send_fill(beats, gate=entry["first_beat"] + codeword_beats)
        return symbol

    # output
    def write_files(self, directory):
        os.makedirs(directory, exist_ok=True)
        eq = self.model.eq_beats
        tables = {
            "tones.hex": (33, [(first << 128) | data for first, data in self.tones]),
            "llr.hex": (26, [(tag << 96) | data for tag, data in self.llr]),
            "fills.hex": (16, [(reconfigure << 63) | (config << 32) | (beats << 16) | gate
                               for reconfigure, config, beats, gate in self.fills]),
            "eq.hex": (17, [(last << 64) | data for last, data in eq]),
            "apb.hex": (16, [(address << 32) | data for address, data in self.apb]),
            "hcheck.hex": (35, [(word << 128) | self.model.h_word(word) for word in self.hcheck]),
        }
        counts = [len(tables[name][1]) for name in
                  ("tones.hex", "llr.hex", "fills.hex", "eq.hex", "apb.hex", "hcheck.hex")]
        tables["counts.hex"] = (8, counts)
        for name, (digits, lines) in tables.items():
            with open(os.path.join(directory, name), "w") as handle:
                if not lines:
                    handle.write("0\n")
                for value in lines:
                    handle.write(f"{value:0{digits}x}\n")


# CYCLE ESTIMATE


def estimate_cycles(case, lanes=None):
    """Rough duration of a case at no back-pressure, for sizing only. Also gives the least
    margin between a symbol's last pass and the next symbol's tones at the symbol rate."""
    lanes = lanes or LANES
    pclk_ratio = 5000 / 740
    start = int(len(case.apb) * 4 * pclk_ratio)
    update_drain = 40
    eq_latency = 30
    symbol_ready = []
    symbol_release = []
    fill_end = start
    passes_end = start
    x_release = [start, start]
    eq_times = []
    symbol_index = 0
    slack = None

    def symbol_done(index):
        while len(symbol_ready) <= index:
            n = len(symbol_ready)
            begin = start if n == 0 else symbol_ready[-1]
            if case.symbol_rate:
                begin = max(begin, start + n * SYMBOL_CYCLES)
            if n >= 2:
                begin = max(begin, symbol_release[n - 2])
            symbol_ready.append(begin + ice.SLOTS)
        return symbol_ready[index]

    for number, (reconfigure, config, beats, gate) in enumerate(case.fills):
        entry = case.model.pass_log[number]
        begin = max(fill_end, x_release[number % 2] + 256)
        if gate:
            begin = max(begin, eq_times[gate - 1] + DECODER_CYCLES)
        if reconfigure:
            begin = max(begin, passes_end + int(12 * pclk_ratio) + 32)
        fill_end = begin + beats

        begin = max(fill_end, symbol_done(symbol_index), passes_end)
        if entry["type"] == ice.FILL_PILOT:
            begin += ice.issue_cycles(ice.PILOT_PASS_SLOTS, lanes) + update_drain
        else:
            begin += ice.issue_cycles(ice.FULL_PASS_SLOTS, lanes) + update_drain
        if entry["beats"]:
            issue = ice.issue_cycles(ice.EQ_PASS_TONES, lanes)
            eq_times += [begin + eq_latency + issue * (b + 1) // entry["beats"]
                         for b in range(entry["beats"])]
            begin += issue + eq_latency
        passes_end = begin
        x_release[number % 2] = passes_end
        if entry["fill"].symbol_end:
            symbol_release.append(passes_end)
            symbol_index += 1
            if case.symbol_rate:
                margin = symbol_done(symbol_index) - passes_end
                slack = margin if slack is None else min(slack, margin)
    return passes_end + int(len(case.hcheck) * 20 * pclk_ratio), slack


# CASES


def ltf_sequence(rng):
    return rng.choice([-1.0, 1.0], size=ice.SLOTS)


def case_workload():
    iterations = WORKLOAD_ITERATIONS[LANES]
    case = workload(iterations)
    if iterations > 2 and estimate_cycles(case)[1] < 0:
        iterations = 2
        case = workload(iterations)
    plural = "s" if iterations > 1 else ""
    case.notes.append(f"{iterations} iteration{plural} per data symbol at {LANES} lanes, "
                      f"about {estimate_cycles(case)[1]} cycles of margin a symbol")
    return case


def workload(iterations):
    case = Case(1, symbol_rate=True)
    nss, mod, sigma2 = 4, 6, 2.5e-4
    case.setup(nss, mod, 5, round(sigma2 * 4096), [5])
    h = make_channel(case.rng, [0, 2, 5, 9], [1, 0.5, 0.25, 0.12])
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    for _ in range(3):
        case.data_symbol(h, nss, mod, sigma2, iterations=iterations)
    for slot, antenna in ((12, 0), (300, 1), (509, 2), (700, 3), (1011, 0)):
        case.check_h(slot, antenna)
    return case


def case_stalls():
    case = Case(2)
    nss, sigma2 = 3, 1e-3
    case.setup(nss, 2, 0, round(sigma2 * 4096), [0])
    h = make_channel(case.rng, [0, 3, 7], [1, 0.4, 0.2])
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    case.data_symbol(h, nss, 2, sigma2, short_every=8)
    case.data_symbol(h, nss, 3, sigma2, config=ice.config_word(nss, 3, 0), short_every=8)
    for slot, antenna in ((20, 1), (488, 3), (536, 0), (980, 2)):
        case.check_h(slot, antenna)
    return case


def mods_phases():
    combos = [(nss, mod) for nss in range(1, 5) for mod in range(7) if (nss, mod) != (1, 0)]
    ranked = sorted(combos, key=lambda combo: -combo[0] * ice.point_bits(combo[1]))
    window = 24
    offsets = {combo: window * rank for rank, combo in enumerate(ranked)}
    return combos, offsets, window


def case_mods():
    case = Case(3)
    sigma2 = 1e-3
    case.setup(1, 0, 3, round(sigma2 * 4096), [3])
    h = make_channel(case.rng, [0, 4, 8], [1, 0.3, 0.1])

    # BPSK on one stream, every beat full so that beat 25 holds points 400 to 415
    symbol = data_symbol(case.rng, 1, 0)
    case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
    beats = beats_of(known_llrs(symbol.pilot_values() + [1.0]), pilot=True)
    extra = decoder_llrs(case.rng, case.rng.integers(0, 2, size=10)).tolist()
    llrs = decoder_llrs(case.rng, symbol.bits).reshape(-1).tolist() + extra
    beats += beats_of(llrs)
    beats.append(end_beat(ice.FILL_PACKET, 1))
    case.send_fill(beats)
    case.check_h(int(ice.DATA_SLOT[ice.mapper_tone(407)]), 0)

    # every other modulation and stream count, each on its own window of points
    combos, offsets, window = mods_phases()
    for number, (nss, mod) in enumerate(combos):
        symbol = data_symbol(case.rng, nss, mod)
        case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
        offset = offsets[(nss, mod)]
        llrs = [0] * (offset * nss * ice.point_bits(mod))
        llrs += decoder_llrs(case.rng, symbol.bits[offset:offset + window]).reshape(-1).tolist()
        if number % 5 == 2:
            llrs += [7] * (nss * ice.point_bits(mod) - 1)
        pilot_beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
        beats = beats_of(llrs, rng=case.rng, short_every=6 if number % 3 == 1 else 0)
        if number % 7 == 3:
            beats.insert(len(beats) // 2, (ice.data_tag(0), 0))

        # pilots in the middle of the data, once where a point is half gathered and once
        # where a tone has its first stream and not its last
        if number == 5:
            middle = len(beats) // 2
            while middle * 16 % (nss * ice.point_bits(mod)) == 0:
                middle += 1
            beats[middle:middle] = pilot_beats
        elif number == 15:
            middle = (offset + window // 2) * nss * ice.point_bits(mod) // 16
            while middle * 16 % (nss * ice.point_bits(mod)) < ice.point_bits(mod):
                middle += 1
            beats[middle:middle] = pilot_beats
        else:
            beats = pilot_beats + beats
        beats.append(end_beat(ice.FILL_TRAINING, 1))
        case.send_fill(beats, config=ice.config_word(nss, mod, 3))
        q = offset + int(case.rng.integers(window))
        case.check_h(int(ice.DATA_SLOT[ice.mapper_tone(q)]), int(case.rng.integers(4)))
        if number == 15:
            case.check_h(int(ice.DATA_SLOT[ice.mapper_tone(offset + window - 1)]), 1)
    return case


def case_straddle():
    case = Case(4)
    nss, sigma2 = 4, 2.5e-4
    case.setup(nss, 7, 9, round(sigma2 * 4096), [9])
    h = make_channel(case.rng, [0, 1, 4, 6], [1, 0.6, 0.3, 0.1])
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    codewords = 24
    points = codewords * CODEWORD_BITS // (nss * ice.point_bits(6))
    case.data_symbol(h, nss, 6, sigma2, points=points)
    for q in range(points - 2, ice.DATA_TONES):
        slot = int(ice.DATA_SLOT[ice.mapper_tone(q)])
        case.check_h(slot, q % 4)
    case.check_h(int(ice.DATA_SLOT[ice.mapper_tone(points)]) + 1, 2)
    case.notes.append(f"data fill ends after point {points - 1}")
    return case


def case_pilots():
    case = Case(5)
    nss, sigma2 = 4, 1e-4
    case.setup(nss, 4, 0, round(sigma2 * 4096), [0])

    # flat channel on the 2^-12 grid, trained without noise
    gains = case.rng.normal(size=(4, 4, 2)) * 0.35
    flat = np.round(gains * 4096).astype(np.int64)
    h = np.broadcast_to((flat[..., 0] + 1j * flat[..., 1]) / 4096, (ice.SLOTS, 4, 4)).copy()
    case.training(h, nss, 0.0, ltf_sequence(case.rng))
    interior = [slot for slot in range(ice.SLOTS) if interior_slot(slot)]
    error = max(int(np.abs(case.model.h[slot] - flat).max()) for slot in interior)
    case.notes.append(f"training error on interior tones: {error} LSB")
    assert error <= 2, error

    # one data symbol on a slightly moved channel, pilots only
    drift = case.rng.normal(size=(4, 4)) * 0.03 + 1j * case.rng.normal(size=(4, 4)) * 0.03
    symbol = data_symbol(case.rng, nss, 4)
    case.send_symbol(receive(case.rng, h + drift[None], symbol.x, sigma2))
    before = case.model.h.copy()
    beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
    case.send_fill(beats + [end_beat(ice.FILL_PILOT, 1)])

    away = [slot for slot in interior if min(abs(slot - p) for p in ice.PILOT_SLOT) > 3]
    assert all((case.model.h[slot] == before[slot]).all() for slot in away)
    for slot in case.rng.choice(away, size=10, replace=False):
        case.check_h(int(slot), int(case.rng.integers(4)))
    for p, slot in enumerate(ice.PILOT_SLOT):
        case.check_h(int(slot) + (p % 7) - 3, p % 4)
    return case


def interior_slot(slot):
    return any(first + 3 <= slot <= last - 3 for first, last in ice.FULL_SEGMENTS)


def case_replay(seed, mod, coef_set, sigma2):
    """Clean traffic after the resets: a packet fill and one data symbol on one stream."""
    case = Case(seed)
    nss = 1
    case.setup(nss, mod, coef_set, round(sigma2 * 4096), [coef_set])
    h = make_channel(case.rng, [0, 2, 6], [1, 0.4, 0.2], scale=0.7)
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    case.data_symbol(h, nss, mod, sigma2)
    for slot, antenna in ((24, 0), (536, 1), (700, 2), (1012, 3)):
        case.check_h(slot, antenna)
    return case


def case_cfg_hold():
    """Training and one data symbol on two streams. The bench resets the APB side before the
    data symbol's fills and writes no register after it, so these fills must run on the
    settings written at the start."""
    case = Case(10)
    nss, mod, sigma2 = 2, 2, 4e-3
    case.setup(nss, mod, 3, round(sigma2 * 4096), [3])
    h = make_channel(case.rng, [0, 2, 5], [1, 0.5, 0.2], scale=0.7)
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    case.data_symbol(h, nss, mod, sigma2)
    for slot, antenna in ((30, 0), (520, 2), (990, 3)):
        case.check_h(slot, antenna)
    return case


def case_apb():
    case = Case(8)
    nss, sigma2 = 2, 5e-4
    case.setup(nss, 1, 0, round(sigma2 * 4096), [0, 77, 127])
    h = make_channel(case.rng, [0, 3], [1, 0.5], scale=0.7)
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    case.data_symbol(h, nss, 1, sigma2, config=ice.config_word(nss, 1, 77))
    edges = [12, 13, 508, 509, 515, 516, 1011, 1012]
    pilots = [int(ice.PILOT_SLOT[p]) for p in (0, 7, 8, 15)]
    for number, slot in enumerate(edges + pilots):
        case.check_h(slot, number % 4)
    return case


def case_limits():
    """Arithmetic at its limits: a strong channel, a smoother gain near 6 and a noise of
    one LSB, so that the smoothed correction, the new H and the SINR all saturate."""
    case = Case(9)
    nss, sigma2 = 1, 1 / 4096
    case.setup(nss, 2, 64, 1, [64])

    # two antennas near full scale, of both signs on I and Q
    h = np.zeros((ice.SLOTS, ice.ANTENNAS, ice.STREAMS), complex)
    h[:, 0, 0] = 7.5 - 7.25j
    h[:, 1, 0] = -7.0 + 6.5j
    h[:, 2, 0] = 0.3 + 0.1j
    h[:, 3, 0] = -0.2 + 0.25j
    case.training(h, nss, 0.0, ltf_sequence(case.rng))
    assert case.model.h[ice.DATA_SLOT[100], 0, 0].tolist() == [32767, -32768]
    assert case.model.h[ice.DATA_SLOT[100], 1, 0].tolist() == [-32768, 32767]

    # a data fill of known symbols, in beats whose count field lies above 16
    symbol = training_symbol(nss, 0, ltf_sequence(case.rng))
    case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
    beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
    for number, (tag, data) in enumerate(beats_of(known_llrs(symbol.known_data_values()), known=True)):
        if tag & 0x1F == 16 and number % 3 == 0:
            tag |= 16 + int(case.rng.integers(1, 16))
        beats.append((tag, data))
    case.send_fill(beats + [end_beat(ice.FILL_DATA, 1)])
    saturated = sum(beat[1] >> 24 & 0xFF == 255 for beat in case.model.eq_beats)
    case.notes.append(f"{saturated} of {len(case.model.eq_beats)} output beats at SINR 255")
    assert saturated > 0

    for slot, antenna in ((12, 0), (13, 1), (300, 0), (300, 1), (509, 2), (700, 1), (1011, 0)):
        case.check_h(slot, antenna)
    return case


def case_tone_phase():
    """A packet symbol and a data symbol whose only fill has pilots. The bench sends the tones
    of both symbols before either fill, in the pattern of each of its trials."""
    case = Case(13)
    nss, mod, sigma2 = 1, 4, 1e-3
    case.setup(nss, mod, 3, round(sigma2 * 4096), [3])
    h = make_channel(case.rng, [0, 3, 5], [1, 0.5, 0.2], scale=0.7)
    case.training(h, nss, sigma2, ltf_sequence(case.rng))
    symbol = data_symbol(case.rng, nss, mod)
    case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
    beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
    case.send_fill(beats + [end_beat(ice.FILL_PILOT, 1)])
    for slot, antenna in ((12, 0), (300, 1), (int(ice.PILOT_SLOT[5]) + 2, 2), (700, 3), (1012, 0)):
        case.check_h(slot, antenna)
    return case


def case_cfg_fill():
    """A data symbol n with one data fill, then symbol n+1 with a pilot fill and a data fill
    whose first beat is full. CONFIG gets a new MOD, the same NSS, once that first beat has
    moved, so the fill keeps the old MOD, and symbol n+2's data fill takes the new one."""
    case = Case(14)
    nss, mod, new_mod, coef_set, sigma2 = 1, 2, 4, 0, 1e-3
    case.setup(nss, mod, coef_set, round(sigma2 * 4096), [coef_set])
    h = make_channel(case.rng, [0, 2, 4], [1, 0.5, 0.25], scale=0.7)
    case.training(h, nss, sigma2, ltf_sequence(case.rng))

    # symbol n
    symbol = data_symbol(case.rng, nss, mod)
    case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
    pilot_beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
    case.send_fill(pilot_beats + case.data_llr_beats(symbol) + [end_beat(ice.FILL_DATA, 1)])

    # symbol n+1: a pilot fill, then the data fill that the CONFIG write splits
    symbol = data_symbol(case.rng, nss, mod)
    pilot_beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
    case.send_fill(pilot_beats + [end_beat(ice.FILL_PILOT, 0)])
    case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
    beats = case.data_llr_beats(symbol) + pilot_beats + [end_beat(ice.FILL_DATA, 1)]
    assert beats[0][0] == ice.data_tag(16), beats[0][0]
    split = case.send_fill(beats, config=ice.config_word(nss, new_mod, coef_set), late=True)

    # symbol n+2 at the new MOD
    symbol = data_symbol(case.rng, nss, new_mod)
    case.send_symbol(receive(case.rng, h, symbol.x, sigma2))
    pilot_beats = beats_of(known_llrs(symbol.pilot_values()), pilot=True)
    last = case.send_fill(pilot_beats + case.data_llr_beats(symbol) + [end_beat(ice.FILL_DATA, 1)])
    assert split["fill"].beats == len(beats)
    assert (split["fill"].mod, last["fill"].mod) == (mod, new_mod)

    for slot, antenna in ((14, 0), (260, 1), (516, 2), (760, 3), (1010, 0)):
        case.check_h(slot, antenna)
    return case


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "mods": case_mods,
    "straddle": case_straddle,
    "pilots": case_pilots,
    "core_reset": lambda: case_replay(6, 5, 3, 1e-3),
    "apb_reset": lambda: case_replay(7, 4, 0, 4e-3),
    "cfg_hold": case_cfg_hold,
    "apb": case_apb,
    "limits": case_limits,
    "decode": lambda: case_replay(11, 2, 9, 2e-3),
    "tone_phase": case_tone_phase,
    "cfg_fill": case_cfg_fill,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders")
    arguments = parser.parse_args()

    for name in arguments.names or CASES:
        case = CASES[name]()
        case.write_files(os.path.join(arguments.out, name))
        passes = len(case.model.pass_log)
        print(f"{name:11s} tones {len(case.tones):6d}  llr {len(case.llr):6d}  fills {len(case.fills):3d}"
              f"  passes {passes:3d}  eq {len(case.model.eq_beats):6d}  hcheck {len(case.hcheck):3d}"
              f"  about {estimate_cycles(case)[0]:7d} cycles at {LANES} lanes")
        for note in case.notes:
            print(f"{'':11s} {note}")


if __name__ == "__main__":
    main()
