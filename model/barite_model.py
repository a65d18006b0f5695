"""Bit-exact reference model of barite_srch, from the DFE samples to the peak
records. Run with --dump DIR to write every intermediate value of a case set."""

import argparse
import math
from dataclasses import dataclass, field
from operator import mul
from pathlib import Path

HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
SNAP_WORDS = 2048
SNAP_SAMPLES = 8 * SNAP_WORDS
DECIMATED = SNAP_SAMPLES // 8
CHIPS = 128
BINS = DECIMATED // CHIPS
HYPOTHESES = 64
PCS_WORDS = HYPOTHESES * BINS // 4
ENERGY_MAX = 0xFFFF
ACCUMULATOR_BITS = 18
MASK32 = 0xFFFFFFFF
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "srch"


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# capture front

def halfband(x):
    history = [0] * (len(HALFBAND) - 1) + list(x)
    out = []
    for m in range(len(x) // 2):
        newest = 2 * m + len(HALFBAND)
        acc = sum(h * history[newest - k] for k, h in enumerate(HALFBAND) if h)
        out.append(sat((acc + 4096) >> 13, 8))
    return out


def pack_word(samples):
    word = 0
    for k, (x_i, x_q) in enumerate(samples):
        word |= ((x_i & 0xFF) | (x_q & 0xFF) << 8) << (16 * k)
    return word


def unpack_word(word):
    return [(signed(word >> (16 * k), 8), signed(word >> (16 * k + 8), 8)) for k in range(8)]


def capture(dfe):
    """Capture words of a DFE stream of (i, q) pairs that starts at the cap reset."""
    y_i = halfband([x_i for x_i, _ in dfe])
    y_q = halfband([x_q for _, x_q in dfe])
    pairs = list(zip(y_i, y_q))
    return [pack_word(pairs[8 * w:8 * w + 8]) for w in range(len(pairs) // 8)]


def snapshot_samples(words):
    if len(words) != SNAP_WORDS:
        raise ValueError(f"snapshot needs {SNAP_WORDS} words, got {len(words)}")
    return [sample for word in words for sample in unpack_word(word)]


# replay channel

NCO_COS = tuple(round_away(127 * math.cos(2 * math.pi * k / 64)) for k in range(64))
NCO_SIN = tuple(round_away(127 * math.sin(2 * math.pi * k / 64)) for k in range(64))


def mix(x_i, x_q, phase):
    c = NCO_COS[phase >> 26]
    s = NCO_SIN[phase >> 26]
    return (x_i * c + x_q * s) >> 7, (x_q * c - x_i * s) >> 7


def replay(samples, start, freq):
    """Decimated samples (d_i, d_q) of one pass of one channel."""
    out = []
    phase = 0
    position = start
    for _ in range(DECIMATED):
        sum_i = 0
        sum_q = 0
        for _ in range(8):
            u_i, u_q = mix(*samples[position], phase)
            sum_i += u_i
            sum_q += u_q
            phase = (phase + freq) & MASK32
            position = (position + 1) & (SNAP_SAMPLES - 1)
        out.append((sum_i >> 3, sum_q >> 3))
    return out


# correlator

def ref_chips(words):
    """Chips (r_i, r_q), each +1 or -1, from the eight REF_DATA words of a lane."""
    bits_i = sum(words[k] << (32 * k) for k in range(4))
    bits_q = sum(words[4 + k] << (32 * k) for k in range(4))
    r_i = [-1 if bits_i >> c & 1 else 1 for c in range(CHIPS)]
    r_q = [-1 if bits_q >> c & 1 else 1 for c in range(CHIPS)]
    return r_i, r_q


def ref_words(r_i, r_q):
    bits_i = sum(1 << c for c in range(CHIPS) if r_i[c] < 0)
    bits_q = sum(1 << c for c in range(CHIPS) if r_q[c] < 0)
    return [bits_i >> (32 * k) & MASK32 for k in range(4)] + [bits_q >> (32 * k) & MASK32 for k in range(4)]


def correlate(decimated, chips):
    """Dump values dumps[lane][bin] = (A_I, A_Q) for the lanes' chips."""
    limit = 1 << (ACCUMULATOR_BITS - 1)
    segments = []
    for b in range(BINS):
        block = decimated[b * CHIPS:(b + 1) * CHIPS]
        segments.append(([d for d, _ in block], [d for _, d in block]))
    dumps = []
    for r_i, r_q in chips:
        lane = []
        for d_i, d_q in segments:
            a_i = sum(map(mul, d_i, r_i)) + sum(map(mul, d_q, r_q))
            a_q = sum(map(mul, d_q, r_i)) - sum(map(mul, d_i, r_q))
            assert -limit <= a_i < limit and -limit <= a_q < limit
            lane.append((a_i, a_q))
        dumps.append(lane)
    return dumps


# energy unit and partial-correlation store

def energy(a_i, a_q, shift):
    return min((a_i * a_i + a_q * a_q) >> shift, ENERGY_MAX)


def record(value, timing_bin, hypothesis, channel, tag, stamp=0):
    return (value | timing_bin << 16 | hypothesis << 20 | channel << 26 | tag << 27
            | (stamp & ((1 << 29) - 1)) << 35)


def record_fields(value):
    return {
        "energy": value & 0xFFFF,
        "bin": value >> 16 & 0xF,
        "hypothesis": value >> 20 & 0x3F,
        "channel": value >> 26 & 1,
        "tag": value >> 27 & 0xFF,
        "stamp": value >> 35,
    }


class Pcs:
    """Partial-correlation store of one channel. None marks an energy never
    written, because the SRAM is not reset."""

    def __init__(self):
        self.energies = [[None] * BINS for _ in range(HYPOTHESES)]

    @classmethod
    def from_words(cls, words):
        store = cls()
        for address, word in enumerate(words):
            if word is not None:
                store.energies[address >> 2][4 * (address & 3):4 * (address & 3) + 4] = [
                    word >> (16 * n) & 0xFFFF for n in range(4)]
        return store

    def drain(self, dumps, base, shift, overwrite):
        for lane, bins in enumerate(dumps):
            row = self.energies[base + lane]
            for timing_bin, (a_i, a_q) in enumerate(bins):
                value = energy(a_i, a_q, shift)
                if not overwrite:
                    if row[timing_bin] is None:
                        raise ValueError(f"hypothesis {base + lane} bin {timing_bin} accumulated before it was written")
                    value = min(row[timing_bin] + value, ENERGY_MAX)
                row[timing_bin] = value

    def words(self):
        out = []
        for row in self.energies:
            for k in range(4):
                group = row[4 * k:4 * k + 4]
                out.append(None if None in group else sum(e << (16 * n) for n, e in enumerate(group)))
        return out

    def scan(self, base, lanes, threshold, channel, tag, stamp=0):
        records = []
        for hypothesis in range(base, base + lanes):
            for timing_bin, value in enumerate(self.energies[hypothesis]):
                if value is None:
                    raise ValueError(f"scan of hypothesis {hypothesis} bin {timing_bin}, never written")
                if value > threshold:
                    records.append(record(value, timing_bin, hypothesis, channel, tag, stamp))
        return records


# peak thresholds

THRESHOLD_BITS = 16


class Thresholds:
    """THRESHOLD and THRESHOLD1, the peak thresholds of channels 0 and 1. A
    THRESHOLD write sets the strobed bytes of both, so firmware that writes
    only THRESHOLD gives both channels one threshold."""

    def __init__(self):
        self.values = [0, 0]

    def _write(self, channels, data, strobe):
        for n in range(THRESHOLD_BITS // 8):
            if strobe >> n & 1:
                mask = 0xFF << (8 * n)
                for channel in channels:
                    self.values[channel] = self.values[channel] & ~mask | data & mask

    def write_threshold(self, data, strobe=0xF):
        self._write((0, 1), data, strobe)

    def write_threshold1(self, data, strobe=0xF):
        self._write((1,), data, strobe)

    def pair(self):
        return tuple(self.values)


def pass_thresholds(thresholds, count):
    """One (channel 0, channel 1) pair for each of count passes, from one pair
    for all of them or a list of pairs, each the values its scan takes."""
    if len(thresholds) == 2 and all(isinstance(value, int) for value in thresholds):
        thresholds = [tuple(thresholds)] * count
    if len(thresholds) != count:
        raise ValueError(f"{len(thresholds)} threshold pairs for {count} passes")
    for pair in thresholds:
        if len(pair) != 2 or not all(0 <= value <= ENERGY_MAX for value in pair):
            raise ValueError(f"threshold pair {pair} out of range")
    return [tuple(pair) for pair in thresholds]


# pass descriptors

@dataclass(frozen=True)
class Pass:
    start: tuple
    freq: tuple
    enable: int = 3
    overwrite: bool = False
    scan: bool = False
    shift: int = 0
    base: int = 0
    tag: int = 0

    def __post_init__(self):
        for channel in (0, 1):
            if not 0 <= self.start[channel] < SNAP_SAMPLES or not 0 <= self.freq[channel] <= MASK32:
                raise ValueError(f"channel {channel} start or frequency out of range")
        if not (1 <= self.enable <= 3 and 0 <= self.shift < 32 and 0 <= self.base < HYPOTHESES and 0 <= self.tag < 256):
            raise ValueError("pass control field out of range")

    @property
    def ctrl(self):
        return (self.enable | int(self.overwrite) << 2 | int(self.scan) << 3 | self.shift << 4
                | self.base << 10 | self.tag << 16)

    def descriptor(self):
        return (self.start[0] | self.freq[0] << 16 | self.start[1] << 48 | self.freq[1] << 64
                | self.ctrl << 96)

    @classmethod
    def from_descriptor(cls, value):
        ctrl = value >> 96 & MASK32
        return cls(
            start=(value & 0x3FFF, value >> 48 & 0x3FFF),
            freq=(value >> 16 & MASK32, value >> 64 & MASK32),
            enable=ctrl & 3,
            overwrite=bool(ctrl >> 2 & 1),
            scan=bool(ctrl >> 3 & 1),
            shift=ctrl >> 4 & 0x1F,
            base=ctrl >> 10 & 0x3F,
            tag=ctrl >> 16 & 0xFF,
        )


@dataclass
class PassResult:
    decimated: list = field(default_factory=lambda: [None, None])
    dumps: list = field(default_factory=lambda: [None, None])
    pcs: list = field(default_factory=lambda: [None, None])
    records: list = field(default_factory=lambda: [[], []])


def run_passes(samples, chips, passes, thresholds, stores=None):
    """Runs passes over the snapshot samples. chips[channel][lane] holds (r_i, r_q).
    thresholds gives (THRESHOLD, THRESHOLD1) for every pass, or one pair for each.
    Each result's pcs entry is the channel's 256 PCS words after that pass."""
    lanes = len(chips[0])
    stores = stores or (Pcs(), Pcs())
    results = []
    for desc, threshold in zip(passes, pass_thresholds(thresholds, len(passes))):
        if desc.base + lanes > HYPOTHESES:
            raise ValueError(f"pass tag {desc.tag}: base {desc.base} + {lanes} lanes exceeds {HYPOTHESES}")
        result = PassResult()
        for channel in (0, 1):
            if not desc.enable >> channel & 1:
                continue
            decimated = replay(samples, desc.start[channel], desc.freq[channel])
            dumps = correlate(decimated, chips[channel])
            stores[channel].drain(dumps, desc.base, desc.shift, desc.overwrite)
            result.decimated[channel] = decimated
            result.dumps[channel] = dumps
            result.pcs[channel] = stores[channel].words()
            if desc.scan:
                result.records[channel] = stores[channel].scan(desc.base, lanes, threshold[channel], channel,
                                                               desc.tag)
        results.append(result)
    return results


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits, header):
    lines = [f"// {header}"]
    lines += ["x" * digits if value is None else f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def load_cases(directory):
    directory = Path(directory)
    lanes, samples, _, _ = read_hex(directory / "config.hex")
    dfe = [(signed(value >> 12, 12), signed(value, 12)) for value in read_hex(directory / "dfe.hex")]
    if len(dfe) != samples:
        raise ValueError(f"dfe.hex holds {len(dfe)} samples, config.hex says {samples}")
    words = read_hex(directory / "refs.hex")
    chips = [[ref_chips(words[8 * (channel * lanes + lane):8 * (channel * lanes + lane + 1)]) for lane in range(lanes)]
             for channel in (0, 1)]
    sets = {}
    for name in ("workload", "offsets"):
        passes = [Pass.from_descriptor(value) for value in read_hex(directory / f"{name}_passes.hex")]
        # each case set gives both channels one threshold, as THRESHOLD alone does
        threshold = read_hex(directory / f"{name}_threshold.hex")[0]
        sets[name] = (passes, (threshold, threshold))
    return dfe, chips, sets


def dump(cases, out):
    out.mkdir(parents=True, exist_ok=True)
    dfe, chips, sets = load_cases(cases)
    words = capture(dfe)
    header = f"barite_model.py --dump from {cases}"
    write_hex(out / "capture.hex", words, 32, header)
    samples = snapshot_samples(words[:SNAP_WORDS])

    for name, (passes, thresholds) in sets.items():
        results = run_passes(samples, chips, passes, thresholds)
        for number, (desc, result) in enumerate(zip(passes, results)):
            for channel in (0, 1):
                if result.decimated[channel] is None:
                    continue
                stem = out / f"{name}_p{number}_ch{channel}"
                lines = [f"{m} {d_i} {d_q}" for m, (d_i, d_q) in enumerate(result.decimated[channel])]
                Path(f"{stem}_decimated.txt").write_text("\n".join(lines) + "\n")
                lines = [f"{desc.base + lane} {b} {a_i} {a_q}"
                         for lane, bins in enumerate(result.dumps[channel])
                         for b, (a_i, a_q) in enumerate(bins)]
                Path(f"{stem}_dumps.txt").write_text("\n".join(lines) + "\n")
                write_hex(f"{stem}_pcs.hex", result.pcs[channel], 16, header)
                write_hex(f"{stem}_records.hex", result.records[channel], 16, header)
    print(f"dumped {cases} into {out}")


def main():
    parser = argparse.ArgumentParser(description="Barite-SRCH reference model")
    parser.add_argument("--dump", type=Path, required=True, help="output folder (under build/)")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder with the stimulus")
    args = parser.parse_args()
    dump(args.cases, args.dump)


if __name__ == "__main__":
    main()
