import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nfc_model as model

# Checks that the specified arithmetic fails. Each stays here, with its
# failing case, until the specification is changed.
EXPECTED_MISSES = {}

IDENTITY = [256 * i for i in range(256)]
SETTLED = 288
WINDOW = 512


# HELPERS

def tone(bins, amplitude, count, phase=0.0):
    return [int(round(amplitude * math.sin(2 * math.pi * bins * t / 128 + phase)))
            for t in range(count)]


def run_stream(samples, table, stream=0, release="1.2"):
    chip = model.Chip(release=release)
    chip.enables = 1 << stream
    chip.tables[stream] = list(table)
    outputs = []
    records = []
    for x in samples:
        frame = [0] * model.STREAMS
        frame[stream] = x
        outputs.append(chip.frame_event(frame)[stream])
        if (chip.frame - 1) % model.HOP == stream // 2:
            records.append(chip.last[stream])
    return outputs, records


def amplitude_at(samples, bins):
    """Amplitude of a sinusoid at a frequency given in bins of 128 samples."""
    count = len(samples)
    total = 0
    for n, value in enumerate(samples):
        weight = 0.5 - 0.5 * math.cos(2 * math.pi * n / count)
        total += value * weight * cmath.exp(-2j * math.pi * bins * n / 128)
    return abs(total) * 4 / count


def peak_frequency(samples, low=0.0, high=64.0):
    grid = [low + i / 8 for i in range(int((high - low) * 8) + 1)]
    best = max(grid, key=lambda f: amplitude_at(samples, f))
    low, high = best - 0.125, best + 0.125
    for _ in range(24):
        a = low + 0.382 * (high - low)
        b = low + 0.618 * (high - low)
        if amplitude_at(samples, a) > amplitude_at(samples, b):
            high = b
        else:
            low = a
    return (low + high) / 2


def settled(outputs):
    return outputs[SETTLED:SETTLED + WINDOW]


def compressing_table(target_of_bin16, knee=8):
    """Identity up to the knee, then a straight line through bin 16 at the target."""
    table = []
    slope = (target_of_bin16 - knee) / (16 - knee)
    for i in range(256):
        bins = i / 4
        if bins > knee:
            bins = knee + (bins - knee) * slope
        table.append(int(round(bins * 1024)))
    return table


# IDENTITY TABLE

def test_identity_keeps_tone():
    for bins in (4.624, 16.3):
        outputs, _ = run_stream(tone(bins, 8000, SETTLED + WINDOW), IDENTITY)
        measured = peak_frequency(settled(outputs), bins - 2, bins + 2)
        assert abs(measured - bins) < 0.01, (bins, measured)


def test_centred_tone_keeps_frequency():
    # the estimate of a tone on a bin centre jitters by a hundredth of a bin, so its pair changes
    # from frame to frame; release 1.1's pair rule moves the tone by half a bin
    cases = ((20.0, 6000, 0.7), (36.0, 3000, 0.0), (60.0, 300, 0.0))
    for release in ("1.1", "1.2"):
        errors = []
        for bins, amplitude, phase in cases:
            outputs, _ = run_stream(tone(bins, amplitude, SETTLED + WINDOW, phase), IDENTITY, release=release)
            errors.append(abs(peak_frequency(settled(outputs), bins - 2, bins + 2) - bins))
        if release == "1.2":
            assert max(errors) < 0.002, errors
        else:
            assert max(errors) > 0.4, errors


def test_tones_near_centre_keep_frequency():
    # tones from 0.2 bins below to 0.2 bins above five centres: within 0.02 bins (5 Hz) and with a
    # gain of 1.15 to 1.35 in release 1.2, while release 1.1 moves some by half a bin
    worst = {}
    gains = []
    for release in ("1.1", "1.2"):
        errors = []
        for centre in (8, 20, 36, 50, 60):
            for offset in (-0.2, -0.1, -0.05, -0.02, 0.0, 0.02, 0.05, 0.1, 0.2):
                for amplitude in (300, 3000, 12000):
                    bins = centre + offset
                    outputs, _ = run_stream(tone(bins, amplitude, SETTLED + WINDOW, 0.3), IDENTITY, release=release)
                    measured = peak_frequency(settled(outputs), bins - 2, bins + 2)
                    errors.append(abs(measured - bins))
                    if release == "1.2":
                        gains.append(amplitude_at(settled(outputs), measured) / amplitude)
        worst[release] = max(errors)
    assert worst["1.2"] < 0.02 and worst["1.1"] > 0.4, worst
    assert 1.15 < min(gains) and max(gains) < 1.35, (min(gains), max(gains))


def test_weak_tones_near_centre_keep_frequency():
    # tones of 60 LSB (-55 dBFS) and 80 LSB within 3 Hz of a bin centre at twelve frame alignments,
    # tones of 60 LSB on every even bin centre from 500 to 15,500 Hz at two, and 2,000 Hz at 100 LSB
    # at twelve: each within 20 Hz over 1,024 samples. Release 1.1 moves the four tones of the
    # bench's weak_tones run by more than 20 Hz.
    def error(hz, amplitude, phase, release="1.2"):
        bins = hz / 250
        outputs, _ = run_stream(tone(bins, amplitude, SETTLED + 1024, phase), IDENTITY, release=release)
        return abs(peak_frequency(outputs[SETTLED:SETTLED + 1024], bins - 2, bins + 2) - bins) * 250

    cases = [(hz, 60, 2 * math.pi * a / 12) for hz in (1497, 1502, 2497, 2502, 5497) for a in range(12)]
    cases += [(1497, 80, 2 * math.pi * a / 12) for a in range(12)]
    cases += [(250 * b, 60, phase) for b in range(2, 63, 2) for phase in (0.1, 2.2)]
    cases += [(2000, 100, 2 * math.pi * a / 12) for a in range(12)]
    errors = [(error(hz, amplitude, phase), hz, amplitude, phase) for hz, amplitude, phase in cases]
    assert max(errors)[0] < 20, max(errors)
    before = [error(hz, amplitude, 0.0, "1.1") for hz, amplitude in ((1497, 60), (2502, 60), (5497, 60), (1497, 80))]
    assert max(before) > 20, before


def test_pair_lead_bin():
    # one source bin at 35.99 bins: the pair (35, 36) follows bin 36, the stronger, which advances
    # by the estimate as if alone; at 36.01 bins the pair follows its lower bin; at 35.6 bins bin 36
    # holds 449 against 299 and leads; at 0.99 bins the pair on bin 0 follows bin 1
    R_prev = [1000 * b for b in range(64)]
    cases = ((36 * 1024 - 10, 35, 36), (36 * 1024 + 10, 36, 37), (35 * 1024 + 614, 35, 36), (1014, 0, 1))
    for target, lead, lock in cases:
        for release in ("1.1", "1.2"):
            pair_rule = model.RELEASES[release][1]
            A = [0] * 64
            A[36] = 749
            M, TF, V, L, U, _ = model.remap_frame(A, [0] * 64, [0] * 64, [target] * 256, pair_rule)
            R_new, _ = model.synth_phases(M, TF, V, L, U, R_prev)
            assert V[lead] and V[lock] and L[lock] and not L[lead]
            assert U[lead] == int(pair_rule and M[lock] > M[lead])
            free = lock if U[lead] else lead
            assert R_new[free] == (R_prev[free] + 4 * target) % 65536, (release, target)
            assert R_new[lock] == (R_new[lead] + 0x8000) % 65536

    # a lower bin whose upper bin holds more but is no longer locked to it advances from its own
    # phase: source bin 35 locks the pair (35, 36), and source bin 37 then takes bin 36
    A = [0] * 64
    A[35], A[37] = 749, 3000
    table = [36 * 1024] * 256
    table[35 * 4] = 35 * 1024 + 900
    idx = [0] * 64
    idx[35] = 35 * 4
    M, TF, V, L, U, _ = model.remap_frame(A, idx, [0] * 64, table, True)
    assert V[35] and TF[35] % 1024 == 900 and not L[36] and not U[35], (V[35], TF[35], L[36], U[35])

    # the sums decide, not the fraction: source bin 35 at fr = 512 gives both bins 374 and the
    # lower bin keeps the lead; at fr = 307 it gives 524 and 224, and source bins 37 and 38 add
    # 200 each to bin 36 without winning it, so bin 36 holds 624 and leads
    for fraction, others, lead_above in ((512, 0, 0), (307, 200, 1)):
        A = [0] * 64
        A[35], A[37], A[38] = 749, others, others
        table = [36 * 1024] * 256
        table[35 * 4] = 35 * 1024 + fraction
        idx = [4 * k for k in range(64)]
        M, TF, V, L, U, _ = model.remap_frame(A, idx, [0] * 64, table, True)
        assert L[36] and TF[35] % 1024 == fraction and U[35] == lead_above, (fraction, M[35], M[36], U[35])


def test_weak_bins_keep_tone():
    outputs, _ = run_stream(tone(16.3, 300, SETTLED + WINDOW), IDENTITY)
    measured = peak_frequency(settled(outputs), 14.3, 18.3)
    assert abs(measured - 16.3) < 0.01, measured


def test_floor_makes_no_tones():
    outputs, _ = run_stream(tone(4.624, 8000, SETTLED + WINDOW), IDENTITY)
    samples = settled(outputs)
    spurious = max(amplitude_at(samples, bins) for bins in (0, 16, 32, 48))
    assert spurious < 8, spurious


def test_floor_threshold():
    # magnitudes up to 2 are the rounding floor; 3 is kept
    assert [model.floor_magnitude(a) for a in (0, 1, 2, 3, 4, 65535)] == [0, 0, 0, 3, 4, 65535]
    # a quiet input keeps its strongest bin from an amplitude of 8 up
    for amplitude, kept in ((6, False), (8, True), (10, True)):
        _, records = run_stream(tone(16.3, amplitude, SETTLED + WINDOW), IDENTITY)
        assert (max(max(r["A"]) for r in records[20:]) >= model.FLOOR) == kept, amplitude


def test_low_tone_makes_no_dc():
    # bin 0 is rebuilt with its sign, so a low tone's leakage into it is not rectified into DC;
    # the DC is the mean over whole periods of the tone
    for bins, periods, bound in ((1.0, 4, 0.01), (0.4, 4, 0.1), (0.25, 2, 0.05)):
        count = int(round(periods * 128 / bins))
        outputs, _ = run_stream(tone(bins, 8000, SETTLED + count), IDENTITY)
        samples = outputs[SETTLED:]
        assert abs(sum(samples) / count) < bound * amplitude_at(samples, bins), bins


def test_bin0_sign_only_for_source_bin0():
    # where other source bins feed target bin 0, or bin 0 is half of a locked pair, it keeps its
    # advanced phase, so tables that move energy to the lowest bins keep release 1.0's output
    count = SETTLED + 2048
    cases = (
        ([max(0, 30000 - 200 * i) for i in range(256)], tone(37.0, 8000, count), 98 / 250),
        ([max(0, 256 * i - 2048) for i in range(256)], tone(2.2, 8000, count), 50 / 250),
        ([min(65535, 256 * i + 512) for i in range(256)], [-5000] * count, 0.5),
    )
    for table, samples, target in cases:
        levels = []
        for release in ("1.0", "1.2"):
            outputs, _ = run_stream(samples, table, release=release)
            levels.append(amplitude_at(outputs[SETTLED:], target))
        assert abs(levels[1] - levels[0]) < 0.01 * levels[0], (target, levels)


def test_quiet_noise_is_gated():
    # the floor rule gates broadband input whose bins sit at the floor: white noise keeps its level
    # within 1 dB from 80 LSB RMS up, and loses at most 6 dB at 40 LSB RMS
    count = 2048
    for rms, loss_db in ((160, 1.0), (80, 1.0), (40, 6.0)):
        rng = random.Random(5)
        peak = rms * math.sqrt(3)
        samples = [int(round(rng.uniform(-peak, peak))) for _ in range(count)]
        levels = []
        for release in ("1.2", "1.0"):
            outputs, _ = run_stream(samples, IDENTITY, release=release)
            settled_part = outputs[SETTLED:]
            levels.append(math.sqrt(sum(v * v for v in settled_part) / len(settled_part)))
        assert 20 * math.log10(levels[0] / levels[1]) > -loss_db, (rms, levels)


def test_fades_follow():
    # fades of a tone from and to silence, block by block against the arithmetic without the floor
    # rule (the pair rule kept): blocks above 200 LSB RMS within 3%, while quieter blocks are gated;
    # and against release 1.0
    envelopes = (
        (1152, lambda t: min(1.0, t / 1000)),
        (6400, lambda t: min(1.0, t / 6000)),
        (1920, lambda t: max(0.0, 1 - t / 1500)),
    )
    for count, envelope in envelopes:
        samples = [int(round(envelope(t) * 4000 * math.sin(2 * math.pi * 4.624 * t / 128)))
                   for t in range(count)]
        with_rule, _ = run_stream(samples, IDENTITY)
        without, _ = run_stream(samples, IDENTITY, release=(False, True))
        release10, _ = run_stream(samples, IDENTITY, release="1.0")
        for start in range(0, count, 128):
            a = math.sqrt(sum(v * v for v in with_rule[start:start + 128]) / 128)
            b = math.sqrt(sum(v * v for v in without[start:start + 128]) / 128)
            c = math.sqrt(sum(v * v for v in release10[start:start + 128]) / 128)
            if b > 200:
                assert abs(a - b) < 0.03 * b, (count, start, a, b)
            # against release 1.0, whose pair followed the lower bin: the same 3% from the third
            # block after the memory clear on, and 12% in the first two
            if c > 200:
                assert abs(a - c) < (0.12 if start < 256 else 0.03) * c, (count, start, a, c)


# FRACTIONAL TARGET

def test_fractional_target_is_one_tone():
    for target in (10.5, 10.3):
        outputs, _ = run_stream(tone(16.0, 8000, SETTLED + WINDOW), compressing_table(target))
        samples = settled(outputs)
        measured = peak_frequency(samples, 8, 13)
        assert abs(measured - target) < 0.02, (target, measured)

        # a pair advancing at centre frequencies would leave two peaks
        wanted = amplitude_at(samples, measured)
        for other in (10.0, 11.0):
            if abs(other - target) > 0.4:
                assert amplitude_at(samples, other) < 0.5 * wanted, (target, other)


# INDEX SATURATION

def test_band_edges_stay_local():
    cases = (
        (100 / 250, range(0, 3), 0.0, 4.0, (52, 56, 60)),
        (15900 / 250, range(61, 64), 59.0, 64.0, (1, 4, 8, 12)),
    )
    for bins, sources, low, high, far in cases:
        outputs, records = run_stream(tone(bins, 8000, SETTLED + WINDOW), IDENTITY)
        for record in records[20:]:
            for k in sources:
                target = model.interpolate(IDENTITY, record["idx"][k], record["res"][k]) / 1024
                assert low <= target <= high, (bins, k, target)

        # an index taken modulo 256 would put the tone near bin 56 or below bin 8
        samples = settled(outputs)
        reference = amplitude_at(samples, bins)
        for bins_far in far:
            assert amplitude_at(samples, bins_far) < 0.01 * reference, (bins, bins_far)


def test_low_tone_makes_no_nyquist():
    outputs, _ = run_stream(tone(0.4, 8000, SETTLED + WINDOW), IDENTITY)
    samples = settled(outputs)
    nyquist = amplitude_at(samples, 63.75)
    assert nyquist < 0.01 * amplitude_at(samples, 0.4), nyquist


def test_estimate_above_last_entry():
    assert model.freq_estimate(63, 63 * 4096 + 4000, 0) == (255, 0, 63 * 1024 + 1000)
    assert model.freq_estimate(63, 63 * 4096 + 3000, 0) == (254, 238, 63 * 1024 + 750)
    assert model.freq_estimate(0, 20000, 0) == (0, 0, 5000)
    assert model.freq_estimate(5, 0, 12288) == (0, 0, -3072)
    table = list(IDENTITY)
    table[255] = 40000
    assert model.interpolate(table, 255, 0) == 40000
    assert model.interpolate(table, 254, 128) == (65024 + 40000 + 1) // 2


# ACCUMULATOR

def test_many_to_one_saturates():
    rng = random.Random(13)
    samples = [rng.choice((-32768, 32767)) for _ in range(SETTLED + 256)]
    table = [20 * 1024] * 256
    outputs, records = run_stream(samples, table)

    largest = max(max(record["M"]) for record in records)
    assert largest <= model.ACCUMULATOR_MAX
    assert all(record["mags"][20] == 65535 for record in records[20:])
    assert all(max(record["M"][:20] + record["M"][21:]) == 0 for record in records[20:])

    # a wrapped sum would flip the sign of the clipped tone
    tail = outputs[SETTLED:]
    assert max(tail) == 32767 and min(tail) == -32768
    assert abs(peak_frequency(tail, 18, 22) - 20) < 0.02


def test_accumulator_clamps():
    A = [65535] * 64
    idx = [0] * 64
    res = [0] * 64
    M, TF, V, L, U, _ = model.remap_frame(A, idx, res, [40 * 1024] * 256)
    assert M[40] == model.ACCUMULATOR_MAX
    assert sum(M) == model.ACCUMULATOR_MAX and V[40] == 1 and TF[40] == 40 * 1024


# LATENCY

def test_latency_is_130_frames():
    chip = model.Chip()
    chip.tables[0] = IDENTITY
    rng = random.Random(5)
    start = 136
    outputs = []
    for F in range(start + 200):
        chip.enables = 1 if F == start else 0
        outputs.append(chip.frame_event([rng.randint(-9000, 9000)] + [0] * 15)[0])
    w = chip.last[0]["w"]

    # the frame at event F covers sample times F - 127 to F, and the output of
    # time t is read at event t + 128, which leaves in TDM frame t + 130
    for F, value in enumerate(outputs):
        n = F - start - 1
        expected = model.sat16(w[n]) if 0 <= n < 128 else 0
        assert value == expected, (F, value, expected)
    assert outputs[start + 128] == model.sat16(w[127])


# COMMITTED VECTORS

def read_hex(path, signed=False):
    values = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            values.append(model.wrap16(value) if signed else value)
    return values


def vector_sets():
    """The committed vectors are release 1.0's. NFC_ECO_VECTORS names a folder of release 1.2's
    vectors (the ECO's patched copy)."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sets = [(os.path.join(root, "tests", "cases"), "1.0")]
    if os.environ.get("NFC_ECO_VECTORS"):
        sets.append((os.environ["NFC_ECO_VECTORS"], "1.2"))
    return sets


def test_vectors_match_model():
    for folder, release in vector_sets():
        check_vectors(folder, release)


def check_vectors(folder, release):
    names = sorted(entry[:-len(".cfg.hex")] for entry in os.listdir(folder) if entry.endswith(".cfg.hex"))
    assert names
    for name in names:
        prefix = os.path.join(folder, name)
        frames, enables, iterations = read_hex(prefix + ".cfg.hex")
        chip = model.Chip(iterations, release)
        chip.enables = enables
        for word in read_hex(prefix + ".fill.hex"):
            count = word >> 48
            if count == 0:
                break
            address = (word >> 32) & 0x3FFF
            start = (word >> 16) & 0xFFFF
            step = model.wrap16(word & 0xFFFF)
            chip.segment_fill(address >> 8, address & 0xFF, start, step, count)
        table = read_hex(prefix + ".table.hex")
        assert [v for t in chip.tables for v in t] == table, name

        inputs = read_hex(prefix + ".in.hex", signed=True)
        expected = read_hex(prefix + ".out.hex", signed=True)
        assert len(inputs) == len(expected) == 16 * frames, name
        for F in range(frames):
            out16 = chip.frame_event(inputs[16 * F:16 * F + 16])
            assert out16 == expected[16 * F:16 * F + 16], (name, F)


def run_all():
    failures = 0
    names = sorted(name for name in globals() if name.startswith("test_"))
    for name in names:
        try:
            globals()[name]()
            passed = True
        except AssertionError:
            passed = False
        if name in EXPECTED_MISSES:
            status = "unexpected pass" if passed else "expected miss"
            failures += passed
        else:
            status = "pass" if passed else "FAIL"
            failures += not passed
        print("%-40s %s" % (name, status))
    return failures


# Expected misses must keep failing under pytest too, so they are marked
# strict when pytest is present.
try:
    import pytest
except ImportError:
    pytest = None

if pytest is not None:
    for _name, _reason in EXPECTED_MISSES.items():
        globals()[_name] = pytest.mark.xfail(strict=True, reason=_reason)(globals()[_name])

if __name__ == "__main__":
    sys.exit(1 if run_all() else 0)
