"""Checks the reference model against floating point."""

import argparse
import itertools
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ice_model as ice  # noqa: E402
import gen_cases as cases  # noqa: E402

BREAKS = ("moments", "gain", "packet", "equalizer")
TRIANGLE = 0


def apply_break(name):
    """Deliberate faults, each of which one check must catch."""
    if name == "moments":
        ice.KM = ice.KM[:2] + (ice.KM[3],) + ice.KM[3:]
    elif name == "gain":
        ice.STREAM_GAIN = {nss: 256 for nss in ice.STREAM_GAIN}
    elif name == "packet":
        ice.ZERO_H_FILLS = ()
    elif name == "equalizer":
        ice.RECIP = ice.RECIP // 2


# MAPPER MOMENTS


def exact_moments(mod, t):
    """Mean and variance of the normalized point for independent bits with E[2b-1] = t."""
    bits = ice.point_bits(mod)
    mean = 0j
    power = 0.0
    for pattern in itertools.product((0, 1), repeat=bits):
        probability = np.prod([(1 + t[i] * (2 * b - 1)) / 2 for i, b in enumerate(pattern)])
        point = cases.constellation_point(mod, list(pattern))
        mean += probability * point
        power += probability * abs(point) ** 2
    return mean, power - abs(mean) ** 2


def bitwise_variance(mod, t):
    """The bit-wise variance estimate of the normalized point, in floating point."""
    if mod == 0:
        return 1 - t[0] ** 2
    bits = ice.AXIS_BITS[mod]
    energy = 2 * (4 ** bits - 1) / 3
    axes = (t[:bits], t[bits:2 * bits])
    return sum(4 ** (bits - 1 - i) * (1 - axis[i] ** 2) for axis in axes for i in range(bits)) / energy


def check_moments(rng):
    failures = []
    for mod in range(7):
        bits = ice.point_bits(mod)
        worst_mean = worst_variance = worst_formula = 0.0
        trials = 300 if bits < 10 else 60
        for _ in range(trials):
            llrs = rng.integers(-32, 32, size=bits)
            if rng.random() < 0.5:
                llrs = np.sign(llrs + 0.5).astype(int) * rng.integers(20, 33, size=bits)
                llrs = np.clip(llrs, -32, 31)
            t = [ice.soft_bit(int(llr), False) for llr in llrs]
            x_i, x_q, v = ice.map_point(mod, t)
            mean, variance = exact_moments(mod, [value / 512 for value in t])
            worst_mean = max(worst_mean, abs(complex(x_i, x_q) / 1024 - mean))
            worst_variance = max(worst_variance, abs(v / 128 - variance))
            estimate = bitwise_variance(mod, [value / 512 for value in t])
            worst_formula = max(worst_formula, abs(v / 128 - estimate))

        # The variance is exact for one bit an axis. Above that it is the bit-wise
        # estimate, which can be far from the exact value when the sign bit is unsure.
        mean_ok = worst_mean <= 2 / 1024
        variance_ok = worst_formula <= 1 / 128
        if ice.AXIS_BITS[mod] == 1:
            variance_ok = variance_ok and worst_variance <= 1 / 128
        print(f"  {ice.MOD_NAMES[mod]:9s} mean {worst_mean * 1024:5.2f} LSB from exact, variance"
              f" {worst_formula * 128:5.2f} LSB from the bit-wise estimate and"
              f" {worst_variance * 128:6.2f} LSB from exact")
        if not (mean_ok and variance_ok):
            failures.append(f"moments of {ice.MOD_NAMES[mod]}")
    return failures


# TRAINING


def flat_channel(rng, nss, streams=None):
    gains = np.round(rng.normal(size=(4, 4, 2)) * 0.35 * 4096).astype(np.int64)
    gains[:, (streams or nss):] = 0
    h = (gains[..., 0] + 1j * gains[..., 1]) / 4096
    return gains, np.broadcast_to(h, (ice.SLOTS, 4, 4)).copy()


def trained(nss, h, old_h=None, config_nss=None):
    case = cases.Case(11)
    case.setup(config_nss or nss, 0, TRIANGLE, 4, [TRIANGLE])
    if old_h is not None:
        case.model.h[:] = old_h
    case.training(h, config_nss or nss, 0.0, cases.ltf_sequence(case.rng))
    return case.model.h


def interior(margin=3):
    return np.array([slot for slot in range(ice.SLOTS)
                     if any(first + margin <= slot <= last - margin for first, last in ice.FULL_SEGMENTS)])


def lms_prediction(gains, nss):
    """Sequential corrections of the P-matrix columns, in floating point."""
    step = ice.rs(128 * round(256 / nss), 8) / 128
    remaining = np.eye(nss)
    for n in range(cases.LTF_SYMBOLS[nss]):
        column = cases.P_MATRIX[:nss, n]
        remaining = remaining @ (np.eye(nss) - step * np.outer(column, column))
    h = gains[:, :nss, 0] + 1j * gains[:, :nss, 1]
    estimate = h - h @ remaining
    return np.stack([estimate.real, estimate.imag], axis=-1)


def check_training(rng):
    failures = []
    for nss in (1, 2, 3, 4):
        gains, h = flat_channel(rng, nss)
        estimate = trained(nss, h)

        # Three streams have no orthogonal pattern of four real symbols, so each
        # symbol spreads the edge error three tones further in.
        if nss == 3:
            estimate = estimate[interior(12)][:, :, :nss]
            target = lms_prediction(gains, nss)
            label = "the sequential estimate"
        else:
            estimate = estimate[interior()][:, :, :nss]
            target = gains[:, :nss]
            label = "the channel"
        error = int(np.abs(estimate - target).max())
        print(f"  NSS {nss}: {cases.LTF_SYMBOLS[nss]} symbols, largest error against {label} {error} LSB")
        if error > 3:
            failures.append(f"training at NSS {nss}")

    # Three streams trained as four, with stream 3 absent, give the channel itself.
    gains, h = flat_channel(rng, 4, streams=3)
    error = int(np.abs(trained(3, h, config_nss=4)[interior()] - gains).max())
    print(f"  NSS 3 trained as 4 streams: largest error against the channel {error} LSB")
    if error > 3:
        failures.append("training of three streams as four")
    return failures


def check_packet(rng):
    gains, h = flat_channel(rng, 4)
    leftover = np.zeros((ice.SLOTS, 4, 4, 2), np.int64)
    leftover[:, :, :, 0] = np.where(np.arange(ice.SLOTS) % 2, -4096, 4096)[:, None, None]
    clean = trained(4, h)
    dirty = trained(4, h, old_h=leftover)
    occupied = np.concatenate([ice.DATA_SLOT, ice.PILOT_SLOT])
    difference = int(np.abs(dirty[occupied] - clean[occupied]).max())
    error = int(np.abs(dirty[interior()] - gains).max())
    print(f"  leftover H of +-1: largest change against a clean start {difference} LSB,"
          f" error against the channel {error} LSB")
    return [] if difference == 0 and error <= 3 else ["packet fill"]


# EQUALIZER


def check_equalizer(rng):
    failures = []
    for nss, mod in ((1, 4), (4, 2)):
        case = cases.Case(12)
        sigma2 = 3e-5
        case.setup(nss, mod, TRIANGLE, 1, [TRIANGLE])
        h = cases.make_channel(case.rng, [0, 2, 5], [1, 0.4, 0.2], scale=0.5 if nss == 4 else 0.7)
        case.training(h, nss, sigma2, cases.ltf_sequence(case.rng))
        symbol = cases.data_symbol(case.rng, nss, mod)
        case.send_symbol(cases.receive(case.rng, h, symbol.x, sigma2))

        pilots = cases.beats_of(cases.known_llrs(symbol.pilot_values()), pilot=True)
        case.send_fill(pilots + [cases.end_beat(ice.FILL_PILOT, 0)])
        sure = np.where(symbol.bits > 0, 31, -32).reshape(-1).tolist()
        case.send_fill(pilots + cases.beats_of(sure) + [cases.end_beat(ice.FILL_DATA, 1)])

        # one stream needs no cancellation, so its first pass is checked too
        passes = case.model.pass_log[-2:] if nss == 1 else case.model.pass_log[-1:]
        # Tones within 3 of a segment end are left out, because the smoother has no
        # taps beyond the end and trains them low.
        inside = np.array([cases.interior_slot(slot) for slot in ice.EQ_SLOTS])
        truth = symbol.x[ice.EQ_SLOTS, :nss][inside]
        for entry in passes:
            z = output_symbols(case.model.eq_beats[entry["first_beat"]:][:entry["beats"]], nss)
            rms = float(np.sqrt((np.abs(z[inside] - truth) ** 2).mean()))
            print(f"  NSS {nss} {ice.MOD_NAMES[mod]} {ice.FILL_NAMES[entry['type']]} pass:"
                  f" rms error {rms:.4f}")
            if rms > 0.03:
                failures.append(f"equalizer at NSS {nss}, {ice.FILL_NAMES[entry['type']]} pass")
    return failures


def output_symbols(beats, nss):
    per_tone = (nss + 1) // 2
    z = np.zeros((len(beats) // per_tone, nss), complex)
    for index, (_, data) in enumerate(beats):
        for half in range(2):
            s = 2 * (index % per_tone) + half
            if s < nss:
                word = data >> (32 * half)
                z[index // per_tone, s] = complex(ice.signed(word, 12), ice.signed(word >> 12, 12)) / 1024
    return z


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="fault", choices=BREAKS,
                        help="inject a fault that one of the checks must report")
    arguments = parser.parse_args()
    if arguments.fault:
        apply_break(arguments.fault)
        print(f"fault injected: {arguments.fault}")

    rng = np.random.default_rng(2024)
    failures = []
    for title, check in (("mapper moments", check_moments),
                         ("training reproduces a flat channel", check_training),
                         ("packet fill discards the old H", check_packet),
                         ("equalizer output at high SNR", check_equalizer)):
        print(title)
        failures += check(rng)

    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
