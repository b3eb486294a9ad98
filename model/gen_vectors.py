#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nfc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SAMPLE_RATE = 32000.0


# TABLES AS SEGMENT FILLS (first entry, start, step, count)

IDENTITY = [(0, 0, 256, 256)]
TO_10_5 = [(0, 0, 256, 32), (32, 8192, 80, 224)]      # bin 16 to 10.5
TO_10_3 = [(0, 0, 256, 32), (32, 8211, 73, 224)]      # bin 16 to 10.2998
HALF_ABOVE_12 = [(0, 0, 256, 48), (48, 12288, 128, 208)]
THIRD_ABOVE_6 = [(0, 0, 256, 24), (24, 6144, 85, 232)]
EXPAND = [(0, 0, 300, 256)]                           # clips at 65535 from entry 219
INVERT = [(0, 30000, -200, 256)]                      # clips at 0 from entry 150
MANY_TO_ONE = [(0, 20480, 0, 256)]
MANY_TO_PAIR = [(0, 20992, 0, 256)]                   # bins 20 and 21 at half weight
LAST_ENTRY = [(0, 0, 256, 254), (254, 60000, 0, 1), (255, 50000, 0, 1)]
DOWN_2 = [(0, 0, 0, 8), (8, 256, 256, 248)]            # two bins down, the lowest two to bin 0
UP_HALF = [(0, 512, 256, 256)]                        # half a bin up, clips at 65535
TO_10_0 = [(0, 0, 256, 32), (32, 8192, 64, 224)]      # bin 16 to 10.0
TO_10_85 = [(0, 0, 256, 32), (32, 8192, 91, 224)]     # bin 16 to 10.84
UP_0_78 = [(0, 800, 256, 256)]                        # 0.78 bins up, clips at 65535


# SIGNALS

def tone(hertz, amplitude, phase=0.0):
    step = 2 * math.pi * hertz / SAMPLE_RATE
    return lambda t: amplitude * math.sin(step * t + phase)


def tones(*parts):
    return lambda t: sum(part(t) for part in parts)


def glide(start_hertz, end_hertz, amplitude, frames):
    rate = (end_hertz - start_hertz) / frames
    return lambda t: amplitude * math.sin(
        2 * math.pi * (start_hertz * t + 0.5 * rate * t * t) / SAMPLE_RATE)


def noise(amplitude, seed):
    rng = random.Random(seed)
    cache = {}

    def sample(t):
        if t not in cache:
            cache[t] = rng.uniform(-amplitude, amplitude)
        return cache[t]
    return sample


def binary_noise(seed):
    rng = random.Random(seed)
    cache = {}

    def sample(t):
        if t not in cache:
            cache[t] = rng.choice((-32768, 32767))
        return cache[t]
    return sample


def clicks(period, amplitude):
    return lambda t: amplitude if t % period == 7 else 0


def silence():
    return lambda t: 0


# SCENARIOS (name, frames, enables, streams of (signal, table))

def scenarios(release="1.0"):
    workload = [
        (tone(1156, 8000), IDENTITY),
        (tone(4000, 12000), TO_10_5),
        (tone(4000, 12000), TO_10_3),
        (tones(tone(700, 6000), tone(3100, 6000, 1.0)), HALF_ABOVE_12),
        (noise(4000, 1), IDENTITY),
        (noise(12000, 2), THIRD_ABOVE_6),
        (glide(300, 7000, 9000, 260), HALF_ABOVE_12),
        (tones(tone(2500, 5000), noise(500, 3)), EXPAND),
        (tone(6200, 10000), INVERT),
        (clicks(96, 20000), IDENTITY),
        (tone(4075, 300), IDENTITY),
        (tones(tone(1900, 9000), tone(5300, 7000)), TO_10_5),
        (noise(200, 4), THIRD_ABOVE_6),
        (tone(15900, 8000), IDENTITY),
        (tones(tone(100, 8000), tone(2000, 3000)), IDENTITY),
        (binary_noise(5), MANY_TO_PAIR),
    ]
    r1 = [
        (tone(4000, 8000), TO_10_5),
        (tone(4000, 8000), TO_10_3),
        (tone(4000, 20000, 0.7), TO_10_5),
        (tone(4000, 20000, 2.1), TO_10_3),
        (tone(4000, 2000), TO_10_5),
        (tone(4000, 2000), TO_10_3),
        (tone(4125, 8000), TO_10_5),
        (tone(3875, 8000), TO_10_3),
    ] + [(tone(4000, 8000), TO_10_5)] * 8
    r2 = [(tone(hertz, amplitude), IDENTITY) for hertz, amplitude in (
        (1156, 8000), (1156, 500), (1156, 25000), (1100, 8000),
        (1212.5, 8000), (2063, 8000), (3333, 6000), (4075, 8000),
        (5555, 7000), (7321, 8000), (9009, 6000), (10101, 8000),
        (11872, 5000), (13337, 8000), (14999, 7000), (579, 8000))]
    r5 = []
    for stream in range(16):
        hertz = 100 if stream % 2 == 0 else 15900
        amplitude = (8000, 20000, 2000, 32000)[(stream // 2) % 4]
        table = IDENTITY if stream < 8 else THIRD_ABOVE_6
        r5.append((tone(hertz, amplitude, 0.3 * stream), table))
    r13 = [(binary_noise(10 + stream), MANY_TO_ONE) for stream in range(8)]
    r13 += [(tone(4000, 32767), MANY_TO_ONE), (tone(1000, 32767), MANY_TO_ONE),
            (tones(tone(1000, 16000), tone(9000, 16000)), MANY_TO_ONE),
            (clicks(8, 32767), MANY_TO_ONE), (noise(32767, 20), MANY_TO_ONE),
            (binary_noise(21), IDENTITY), (binary_noise(22), TO_10_5),
            (tone(15900, 32767), MANY_TO_ONE)]
    weak = []
    for stream in range(16):
        table = (IDENTITY, TO_10_5, TO_10_3, HALF_ABOVE_12)[stream % 4]
        floor = (0, 2, 8, 40)[stream // 4]
        signal = tone(4075, 300, 0.4 * stream)
        if floor:
            signal = tones(signal, noise(floor, 30 + stream))
        weak.append((signal, table))
    edge = [(tone(hertz, 12000), table) for hertz in (15950, 15975, 15992.5, 15937.5)
            for table in (IDENTITY, LAST_ENTRY, THIRD_ABOVE_6, INVERT)]
    cases = [
        ("workload", 260, 0xFFFF, workload),
        ("r1_fraction", 200, 0x0FFF, r1),
        ("r2_between_points", 200, 0xFFFF, r2),
        ("r5_band_edges", 200, 0xFFFF, r5),
        ("r13_many_to_one", 160, 0xFFFF, r13),
        ("weak_bins", 200, 0xFFFF, weak),
        ("index_saturation", 160, 0xFFFF, edge),
    ]
    if release != "1.0":
        cases.append(("floor_rule", 200, 0xFFFF, floor_case()))
    if release == "1.2":
        cases.append(("pair_rule", 200, 0xFFFF, pair_case()))
    return cases


def ramp(start_frame, frames, part):
    return lambda t: min(max(t - start_frame, 0) / frames, 1.0) * part(t)


def floor_case():
    """Release 1.1's floor rule at the ports: quiet bins around tones, tones whose strongest
    bins sit just under and just over FLOOR, low tones whose leakage into bin 0 changes sign,
    fades from silence, and silence."""
    return [
        (tone(1156, 8000), IDENTITY),                       # the floor lines' case
        (tone(4075, 300), IDENTITY),                        # weak tone, bins up to about 70
        (tone(4075, 6), IDENTITY),                          # strongest bin 2: silent
        (tone(4075, 12), IDENTITY),                         # strongest bin 4 from event 81: kept
        (tone(2600, 8), IDENTITY),                          # strongest bin 2 or 4 from frame to frame
        (tone(550, 8000), DOWN_2),                          # target bin 0 fed by source bins 1 to 3
        (tones(tone(1156, 8000), noise(3, 40)), IDENTITY),  # floor of noise around a tone
        (noise(5, 41), IDENTITY),                           # noise at the floor
        (tone(250, 8000), IDENTITY),                        # bin 0 leakage changes sign
        (tone(100, 8000), IDENTITY),
        (tones(tone(100, 6000), tone(3000, 6000)), HALF_ABOVE_12),
        (lambda t: 5000.0, IDENTITY),                       # DC keeps its sign
        (lambda t: -5000.0, UP_HALF),                       # bin 0 as the lower half of a locked pair
        (ramp(20, 120, tone(1156, 4000)), IDENTITY),        # fade-in from silence
        (tone(9250, 8000), INVERT),                         # 9,250 Hz to 98 Hz
        (silence(), IDENTITY),
    ]


def pair_case():
    """Release 1.2's pair rule at the ports: tones on bin centres whose pairs change between frames,
    with the lower bin of the pair in each lane of its phase word, tones in the upper quarter of a
    pair, two compressing tables, the top pair, DC and noise through a table that puts every bin in
    the upper quarter of a pair (bin 0 included), noise and a glide across a centre."""
    return [
        (tone(5000, 6000, 0.7), IDENTITY),                  # bin 20.0, pairs (19, 20) and (20, 21)
        (tone(9000, 3000), IDENTITY),                       # bin 36.0
        (tone(15000, 300), IDENTITY),                       # bin 60.0, a weak tone
        (tone(2500, 4000), IDENTITY),                       # bin 10.0, lower bin in lane 1
        (tone(6750, 4000), IDENTITY),                       # bin 27.0, lane 2
        (tone(11250, 4000), IDENTITY),                      # bin 45.0, lane 0
        (tone(5450, 8000), IDENTITY),                       # bin 21.8, upper quarter
        (tone(5712.5, 8000), IDENTITY),                     # bin 22.85
        (tone(5975, 8000), IDENTITY),                       # bin 23.9
        (tone(4000, 8000), TO_10_0),                        # bin 16 to bin 10.0
        (tone(4000, 8000), TO_10_85),                       # bin 16 to 10.84
        (tone(15850, 8000), IDENTITY),                      # bin 63.4, the top pair
        (tones(lambda t: 4000.0, noise(3000, 51)), UP_0_78),  # fr = 800 for every bin
        (tones(tone(3200, 6000), tone(3450, 6000)), IDENTITY),  # bins 12.8 and 13.8
        (noise(2000, 50), IDENTITY),
        (glide(8750, 9250, 6000, 200), IDENTITY),           # across bin 36
    ]


# FILES

def hex16(value):
    return "%04x" % (value & 0xFFFF)


def fill_word(stream, entry, start, step, count):
    address = (stream << 8) | entry
    data = (start << 16) | (step & 0xFFFF)
    return "%016x" % ((count << 48) | (address << 32) | data)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(name, frames, enables, streams, folder, release="1.0"):
    chip = model.Chip(release=release)
    fills = []
    for stream, (_, segments) in enumerate(streams):
        for entry, start, step, count in segments:
            chip.segment_fill(stream, entry, start, step, count)
            fills.append(fill_word(stream, entry, start, step, count))
    fills.append("%016x" % 0)
    chip.enables = enables

    inputs = []
    outputs = []
    magnitudes = set()
    for F in range(frames):
        samples = [model.sat16(int(round(signal(F)))) for signal, _ in streams]
        inputs.extend(hex16(x) for x in samples)
        outputs.extend(hex16(y) for y in chip.frame_event(samples))
        for result in chip.last.values():
            magnitudes.update(result["A_vec"])
    if name == "floor_rule":
        # the case must reach both sides of the threshold: 2 is silent, and 4 is the smallest
        # magnitude kept, since the vectoring CORDIC gives no 3
        for value in (model.FLOOR - 1, model.FLOOR + 1):
            if value not in magnitudes:
                raise SystemExit("floor_rule: no bin of magnitude %d" % value)

    prefix = os.path.join(folder, name)
    write_lines(prefix + ".cfg.hex", ["%08x" % frames, "%08x" % enables, "%08x" % chip.iterations])
    write_lines(prefix + ".table.hex", [hex16(v) for table in chip.tables for v in table])
    write_lines(prefix + ".fill.hex", fills)
    write_lines(prefix + ".in.hex", inputs)
    write_lines(prefix + ".out.hex", outputs)


def main():
    # gen_vectors.py [FOLDER] [--release R]: release 1.0's vectors into tests/cases, or those of
    # release 1.1 (which adds the floor_rule case) or 1.2 (which adds the pair_rule case)
    args = sys.argv[1:]
    release = "1.0"
    if "--release" in args:
        at = args.index("--release")
        release = args[at + 1]
        del args[at:at + 2]
    if release not in model.RELEASES:
        raise SystemExit("gen_vectors: release %s is not one of %s" % (release, ", ".join(model.RELEASES)))
    folder = args[0] if args else os.path.join(ROOT, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for name, frames, enables, streams in scenarios(release):
        generate(name, frames, enables, streams, folder, release)


if __name__ == "__main__":
    main()
