"""Known values of the reference model. Runs under pytest or as a script."""

import math
import sys

import barite_model as model


def test_halfband_dc_gain_and_rounding():
    assert sum(model.HALFBAND) == 512
    assert model.halfband([1600] * 40)[-1] == 100
    assert model.halfband([2047] * 40)[-1] == 127
    assert model.halfband([-2048] * 40)[-1] == -128


def test_halfband_taps():
    # an input of 2048 at n = 1 meets the even taps, each rounded to (h + 2) >> 2
    assert model.halfband([0, 2048] + [0] * 14) == [1, -6, 38, 38, -6, 1, 0, 0]


def test_halfband_overshoot_saturates():
    out = model.halfband([0] * 16 + [-2048] * 8 + [0] * 16)
    assert -128 in out
    assert model.sat(-133, 8) == -128 and model.sat(133, 8) == 127


def test_word_packing():
    samples = [(-1, 2), (127, -128)] + [(0, 0)] * 6
    word = model.pack_word(samples)
    assert word & 0xFFFFFFFF == 0x807F02FF
    assert model.unpack_word(word) == samples


def test_nco_table():
    assert model.NCO_COS[0] == 127 and model.NCO_SIN[0] == 0
    assert model.NCO_SIN[16] == 127 and model.NCO_COS[16] == 0
    assert model.NCO_COS[8] == model.NCO_SIN[8] == 90
    for k in range(1, 64):
        assert model.NCO_COS[k] == model.NCO_COS[64 - k]
        assert model.NCO_SIN[k] == -model.NCO_SIN[64 - k]
        assert model.NCO_COS[(k + 16) % 64] == -model.NCO_SIN[k]
        for value in (127 * math.cos(2 * math.pi * k / 64), 127 * math.sin(2 * math.pi * k / 64)):
            assert abs(abs(value) % 1 - 0.5) > 1e-3


def test_mixer():
    assert model.mix(100, -50, 0) == (99, -50)
    assert model.mix(100, -50, 1 << 30) == (-50, -100)


def test_replay_window_wraps():
    samples = [(0, 0)] * model.SNAP_SAMPLES
    samples[5] = (64, 0)
    assert model.replay(samples, 5, 0)[0] == (7, 0)
    decimated = model.replay(samples, model.SNAP_SAMPLES - 3, 0)
    assert decimated[0] == (0, 0) and decimated[1] == (7, 0)


def test_reference_words():
    r_i = [1] * model.CHIPS
    r_q = [1] * model.CHIPS
    r_i[0] = -1
    r_q[127] = -1
    words = model.ref_words(r_i, r_q)
    assert words == [1, 0, 0, 0, 0, 0, 0, 0x80000000]
    assert model.ref_chips(words) == (r_i, r_q)


def test_self_correlation_peak():
    r_i = [1 if (c * 37) % 11 < 5 else -1 for c in range(model.CHIPS)]
    r_q = [1 if (c * 53) % 7 < 3 else -1 for c in range(model.CHIPS)]
    rotated = (r_i[1:] + r_i[:1], r_q[1:] + r_q[:1])
    decimated = [(20 * r_i[m % 128], 20 * r_q[m % 128]) for m in range(model.DECIMATED)]
    dumps = model.correlate(decimated, [(r_i, r_q), rotated])
    assert dumps[0] == [(5120, 0)] * model.BINS
    assert all(a_i * a_i + a_q * a_q < 5120 * 5120 for a_i, a_q in dumps[1])
    assert model.energy(5120, 0, 10) == 25600
    assert model.energy(5120, 0, 8) == model.ENERGY_MAX


def test_pcs_accumulate_and_scan():
    store = model.Pcs()
    try:
        store.drain([[(1, 0)] * model.BINS], 7, 0, overwrite=False)
        raise AssertionError("accumulate onto an unwritten store was accepted")
    except ValueError:
        pass
    store.drain([[(200, 0)] * model.BINS, [(0, 3)] * model.BINS], 7, 0, overwrite=True)
    store.drain([[(200, 0)] * model.BINS, [(0, 3)] * model.BINS], 7, 0, overwrite=False)
    assert store.energies[7] == [model.ENERGY_MAX] * model.BINS
    assert store.energies[8] == [18] * model.BINS
    assert store.words()[4 * 8 + 1] == 0x0012001200120012
    records = store.scan(7, 2, 17, channel=1, tag=0xA5, stamp=(1 << 29) + 3)
    assert len(records) == 2 * model.BINS
    fields = model.record_fields(records[model.BINS + 2])
    assert fields == {"energy": 18, "bin": 2, "hypothesis": 8, "channel": 1, "tag": 0xA5, "stamp": 3}


def test_threshold_registers():
    thresholds = model.Thresholds()
    thresholds.write_threshold(0xABCD1234)
    assert thresholds.pair() == (0x1234, 0x1234)
    thresholds.write_threshold1(0x0000BEEF, strobe=0b0010)
    assert thresholds.pair() == (0x1234, 0xBE34)
    # byte for byte: the unstrobed byte of THRESHOLD1 keeps its own value
    thresholds.write_threshold(0x000055AA, strobe=0b0001)
    assert thresholds.pair() == (0x12AA, 0xBEAA)
    thresholds.write_threshold(0xFFFF0000, strobe=0b1100)
    assert thresholds.pair() == (0x12AA, 0xBEAA)
    thresholds.write_threshold1(0x00007FFF)
    assert thresholds.pair() == (0x12AA, 0x7FFF)


def test_scan_per_channel_threshold():
    # channel 0 sees twice the energy of channel 1 in every bin
    samples = [(8, 0)] * model.SNAP_SAMPLES
    chips = [[([1] * model.CHIPS, [1] * model.CHIPS)], [([1] * 64 + [-1] * 64, [1] * model.CHIPS)]]
    decimated = model.replay(samples, 0, 0)
    energies = [model.energy(*model.correlate(decimated, chips[channel])[0][0], 8) for channel in (0, 1)]
    assert energies == [6272, 3136]
    desc = model.Pass(start=(0, 0), freq=(0, 0), overwrite=True, scan=True, shift=8, base=5, tag=0x33)
    middle = (energies[0] + energies[1]) // 2
    counts = []
    for thresholds in ((energies[1] - 1, middle), (middle, energies[1] - 1), (energies[0], energies[0])):
        result = model.run_passes(samples, chips, [desc], thresholds)[0]
        counts.append([len(result.records[channel]) for channel in (0, 1)])
        for channel in (0, 1):
            for value in result.records[channel]:
                fields = model.record_fields(value)
                assert fields["channel"] == channel and fields["energy"] > thresholds[channel]
    assert counts == [[model.BINS, 0], [model.BINS, model.BINS], [0, 0]]

    # each pass's scan takes its own pair
    results = model.run_passes(samples, chips, [desc, desc], [(middle, middle), (0, 0)])
    assert [len(result.records[1]) for result in results] == [0, model.BINS]
    try:
        model.run_passes(samples, chips, [desc, desc], [(0, 0)])
        raise AssertionError("one threshold pair for two passes was accepted")
    except ValueError:
        pass


def test_pass_descriptor():
    desc = model.Pass(start=(16383, 5), freq=(0xDEADBEEF, 1), enable=2, overwrite=True,
                      shift=31, base=32, tag=0x81)
    assert desc.ctrl == 0x008181F6
    assert model.Pass.from_descriptor(desc.descriptor()) == desc


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    sys.exit(1 if failed else 0)
