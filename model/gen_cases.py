"""Writes the barite_srch test vectors of tests/cases/srch from a seeded stimulus
and the reference model. --check compares the committed files instead."""

import argparse
import bisect
import math
import random
import sys
import time
from pathlib import Path

import barite_model as model

SEED = 0x5EED_0B12
DFE_SAMPLES = 2 * model.SNAP_SAMPLES
CARRIER_AMPLITUDE = 160
FULL_SCALE = (-2048, 2047)

# carriers in snapshot samples; SIM 1 wraps around the end of the ring
CARRIER_FREQ = (1147 << 18, (-1802 << 18) & model.MASK32)
CARRIER_SPAN = ((2048, 14336), (12288, 16384 + 6144))

# impulsive interference, so that the capture front saturates a few times
IMPULSES = ((5000, 2047, -2048), (17001, -2048, 2047), (29000, 2047, 2047))
IMPULSE_LENGTH = 16


def carrier_table(amplitude):
    table = []
    for k in range(1024):
        pair = []
        for value in (amplitude * math.cos(2 * math.pi * k / 1024), amplitude * math.sin(2 * math.pi * k / 1024)):
            # a libm difference must never flip a rounding
            if abs(abs(value) % 1 - 0.5) < 1e-6:
                raise ValueError(f"carrier table entry {k} too close to a rounding step")
            pair.append(model.round_away(value))
        table.append(tuple(pair))
    return table


def base_sequences(rng):
    sequences = []
    for _ in (0, 1):
        bits_i = rng.getrandbits(model.CHIPS)
        bits_q = rng.getrandbits(model.CHIPS)
        sequences.append(([1 - 2 * (bits_i >> c & 1) for c in range(model.CHIPS)],
                          [1 - 2 * (bits_q >> c & 1) for c in range(model.CHIPS)]))
    return sequences


def lane_words(sequences, lanes):
    """Lane l of a channel holds its base sequence advanced by l chips, so each
    lane is one timing hypothesis at chip resolution."""
    words = []
    for r_i, r_q in sequences:
        for lane in range(lanes):
            words += model.ref_words(r_i[lane:] + r_i[:lane], r_q[lane:] + r_q[:lane])
    return words


def dfe_stimulus(rng, sequences):
    table = carrier_table(CARRIER_AMPLITUDE)
    dfe = []
    for n in range(DFE_SAMPLES):
        x_i = sum(rng.getrandbits(9) for _ in range(4)) - 1022
        x_q = sum(rng.getrandbits(9) for _ in range(4)) - 1022

        # the halfband centre tap puts input n at snapshot sample (n + 4) / 2
        t = (n + 4) >> 1
        chip = (t >> 3) % model.CHIPS
        for (r_i, r_q), freq, (first, last) in zip(sequences, CARRIER_FREQ, CARRIER_SPAN):
            if first <= t < last or first <= t + model.SNAP_SAMPLES < last:
                c, s = table[((n + 4) * (model.signed(freq, 32) >> 1) & model.MASK32) >> 22]
                x_i += r_i[chip] * c - r_q[chip] * s
                x_q += r_i[chip] * s + r_q[chip] * c

        for first, i_value, q_value in IMPULSES:
            if first <= n < first + IMPULSE_LENGTH:
                x_i, x_q = i_value, q_value
        dfe.append((max(FULL_SCALE[0], min(FULL_SCALE[1], x_i)), max(FULL_SCALE[0], min(FULL_SCALE[1], x_q))))
    return dfe


def workload_passes(freq):
    """Back-to-back passes sharing the references: overwrite, accumulate, then
    accumulate and scan. Channel 0 finds its carrier at lanes 3 and 4 (and lane
    0 on the ring wrap), channel 1 at lanes 10 and 11."""
    starts = (
        (24, 9 * 1024 + 29, 3 * 1024 + 26, 16383, 7 * 1024 + 31, 12 * 1024 + 24),
        (5 * 1024 + 80, 13 * 1024 + 83, 87, 11 * 1024 + 84, 6 * 1024 + 81, 15 * 1024 + 86),
    )
    offsets = (
        (0, 0x12345, 1 << 19, -(1 << 20), 1 << 22, -0x9876),
        (0, -0x2468, 1 << 20, 1 << 22, -(1 << 19), 0x77),
    )
    shifts = (10, 10, 9, 10, 11, 10)
    passes = []
    for number, shift in enumerate(shifts):
        passes.append(model.Pass(
            start=(starts[0][number], starts[1][number]),
            freq=tuple((freq[channel] + offsets[channel][number]) & model.MASK32 for channel in (0, 1)),
            overwrite=number == 0,
            scan=number == len(shifts) - 1,
            shift=shift,
            base=0,
            tag=0x10 + number,
        ))
    return passes


def offsets_passes(freq, lanes):
    """Window starts through every offset s mod 8, with 7 directly followed by 0
    on both channels. Passes 0 and 5 overwrite, pass 5 with a shift small enough
    to clip the energy, and later passes saturate the accumulated energy."""
    starts = (
        (40, 3 * 1024 + 41, 6 * 1024 + 42, 9 * 1024 + 43, 12 * 1024 + 44,
         15 * 1024 + 45, 2 * 1024 + 46, 5 * 1024 + 47, 5 * 1024 + 48, 16383),
        (4 * 1024 + 79, 4 * 1024 + 80, 10 * 1024 + 75, 1024 + 78, 14 * 1024 + 73,
         7 * 1024 + 76, 12 * 1024 + 74, 3 * 1024 + 77, 0, 8 * 1024 + 79),
    )
    shifts = (8, 8, 8, 8, 8, 5, 8, 8, 8, 8)
    passes = []
    for number, shift in enumerate(shifts):
        passes.append(model.Pass(
            start=(starts[0][number], starts[1][number]),
            freq=((freq[0] + 0x101 * number) & model.MASK32, (freq[1] - 0x33 * number) & model.MASK32),
            overwrite=number in (0, 5),
            scan=True,
            shift=shift,
            base=model.HYPOTHESES - lanes,
            tag=0x40 + number,
        ))
    return passes


def region_energies(result, desc, lanes):
    regions = []
    for channel in (0, 1):
        words = result.pcs[channel][4 * desc.base:4 * (desc.base + lanes)]
        regions.append(sorted(word >> (16 * n) & 0xFFFF for word in words for n in range(4)))
    return regions


def choose_threshold(regions, target, low, high, total_max):
    """Threshold whose record counts all lie in [low, high], nearest the target."""
    best = None
    for threshold in sorted({value for region in regions for value in region}):
        counts = [len(region) - bisect.bisect_right(region, threshold) for region in regions]
        if min(counts) < low or max(counts) > high or sum(counts) > total_max:
            continue
        score = max(abs(math.log((count + 1) / target)) for count in counts)
        if best is None or score < best[0]:
            best = (score, threshold)
    if best is None:
        raise ValueError(f"no threshold gives {low} to {high} records in every scan")
    return best[1]


def build(lanes):
    rng = random.Random(SEED)
    sequences = base_sequences(rng)
    refs = lane_words(sequences, lanes)
    dfe = dfe_stimulus(rng, sequences)
    words = model.capture(dfe)
    samples = model.snapshot_samples(words)
    chips = [[model.ref_chips(refs[8 * (channel * lanes + lane):8 * (channel * lanes + lane + 1)])
              for lane in range(lanes)] for channel in (0, 1)]

    files = {}
    sets = {}
    for name, passes in (("workload", workload_passes(CARRIER_FREQ)), ("offsets", offsets_passes(CARRIER_FREQ, lanes))):
        results = model.run_passes(samples, chips, passes, thresholds=(model.ENERGY_MAX, model.ENERGY_MAX))
        scanned = [(desc, result) for desc, result in zip(passes, results) if desc.scan]
        regions = [region for desc, result in scanned for region in region_energies(result, desc, lanes)]
        if name == "workload":
            threshold = choose_threshold(regions, target=120, low=50, high=300, total_max=600)
        else:
            threshold = choose_threshold(regions, target=30, low=8, high=90, total_max=1900)

        # records at the chosen threshold
        counts = []
        records = []
        for desc, result in zip(passes, results):
            found = [[], []]
            if desc.scan:
                for channel in (0, 1):
                    store = model.Pcs.from_words(result.pcs[channel])
                    found[channel] = store.scan(desc.base, lanes, threshold, channel, desc.tag)
            counts.append(len(found[1]) << 16 | len(found[0]))
            records += found[0] + found[1]
        sets[name] = (passes, threshold, counts, records)
        files[f"{name}_passes.hex"] = ([desc.descriptor() for desc in passes], 32)
        files[f"{name}_threshold.hex"] = ([threshold], 8)
        files[f"{name}_counts.hex"] = (counts, 8)
        files[f"{name}_records.hex"] = (records, 16)

    files["config.hex"] = ([lanes, DFE_SAMPLES, len(sets["workload"][0]), len(sets["offsets"][0])], 8)
    files["dfe.hex"] = ([(x_i & 0xFFF) << 12 | (x_q & 0xFFF) for x_i, x_q in dfe], 6)
    files["snap.hex"] = (words, 32)
    files["refs.hex"] = (refs, 8)
    return files, sets, samples


def summary(sets, samples):
    full_scale = sum(1 for x_i, x_q in samples for value in (x_i, x_q) if value in (-128, 127))
    print(f"snapshot samples at 8-bit full scale: {full_scale} of {2 * len(samples)}")
    for name, (passes, threshold, counts, records) in sets.items():
        per_pass = " ".join(f"{count & 0xFFFF}/{count >> 16}" for count in counts)
        print(f"{name}: {len(passes)} passes, threshold {threshold}, records ch0/ch1 per pass {per_pass}, total {len(records)}")


def main():
    parser = argparse.ArgumentParser(description="Barite-SRCH test vector generator")
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--out", type=Path, default=model.CASES)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args()
    if not 16 <= args.lanes <= 48:
        parser.error("LANES must be 16 to 48")

    began = time.monotonic()
    files, sets, samples = build(args.lanes)
    command = "python3 model/gen_cases.py" + ("" if args.lanes == 32 else f" --lanes {args.lanes}")
    texts = {}
    for name, (values, digits) in files.items():
        texts[name] = "\n".join([f"// {command}"] + [f"{value:0{digits}x}" for value in values]) + "\n"

    if args.check:
        stale = []
        for name, text in texts.items():
            path = args.out / name
            if not path.is_file():
                stale.append(f"{path} is missing")
            elif path.read_text() != text:
                stale.append(f"{path} differs from the model")
        for line in stale:
            print(f"FAIL {line}")
        if stale:
            sys.exit(1)
        print(f"PASS {len(texts)} files in {args.out} match the model")
        return

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(text)
    summary(sets, samples)
    print(f"wrote {len(texts)} files to {args.out} in {time.monotonic() - began:.1f} s")


if __name__ == "__main__":
    main()
