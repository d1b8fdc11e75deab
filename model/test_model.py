"""Self-tests of the reference model. Run with pytest, or as a script where pytest is not installed."""
import glob
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from base_matrix import SHIFTS  # noqa: E402
from channel import Encoder, channel  # noqa: E402
from vmg_model import (BITS, CHECK_BITS, COLUMNS, LAYERS, RECORD_FIELDS, WINDOW, Z, Decoded,  # noqa: E402
                       DetectorState, Settings, decode, detect, detect_stream, expected_levels, fill_record,
                       grade, histogram, pack_beats, pack_record, row_minima, syndrome, unpack_beats,
                       unpack_record)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TARGET = (8, 14, 6, -2)

_encoder = []


def encoder():
    if not _encoder:
        _encoder.append(Encoder())
    return _encoder[0]


def noisy_codeword(seed, sigma=4.0):
    rng = np.random.default_rng(seed)
    bits = encoder().codeword(rng)
    return bits, channel(bits, sigma, rng, history=tuple(rng.integers(0, 2, 3)))


def check_codeword(bits):
    assert not syndrome(bits).any(), f"{int(syndrome(bits).sum())} checks fail"


# Straightforward scalar versions, written apart from the model

def scalar_detect(samples, taps, window=WINDOW, growth=None):
    pm = [0] * 8
    h = [[0] * window for _ in range(8)]
    r = [[63] * window for _ in range(8)]
    out = []
    stream = list(samples) + [None] * (window + 2)
    for k, y in enumerate(stream):
        new_pm, new_h, new_r = [0] * 8, [None] * 8, [None] * 8
        for s in range(8):
            metric = []
            for d in range(2):
                p = 2 * (s % 4) + d
                if y is None:
                    bm = 0
                else:
                    a = [1 - 2 * (s >> 2), 1 - 2 * ((s >> 1) & 1), 1 - 2 * (s & 1), 1 - 2 * d]
                    e = sum(taps[i] * a[i] for i in range(4) if k - i >= 0)
                    bm = min(abs(y - e), 63)
                metric.append(pm[p] + bm)
            d = 1 if metric[1] < metric[0] else 0
            w, l = 2 * (s % 4) + d, 2 * (s % 4) + 1 - d
            delta = min(abs(metric[1] - metric[0]), 63)
            new_pm[s] = metric[d]
            new_h[s] = [d] + h[w][:-1]
            new_r[s] = [delta] + [min(r[w][j], delta) if h[w][j] != h[l][j] else r[w][j] for j in range(window - 1)]
        low = min(new_pm)
        pm = [m - low for m in new_pm]
        if growth is not None:
            growth.append(low)
        h, r = new_h, new_r
        if k >= window + 2:
            out.append(-r[0][-1] if h[0][-1] else r[0][-1])
    return np.array(out[:BITS])


def scalar_decode(llrs, offset):
    p = [int(x) for x in llrs]
    r_old = {}
    unsat = []

    def sat(x):
        return max(-127, min(127, x))

    for pass_index in range(2):
        count = 0
        for layer in range(LAYERS):
            for row in range(Z):
                bits = [32 * c + (row + SHIFTS[layer][c]) % 32 for c in range(COLUMNS)]
                q = [sat(p[v] - r_old.get((layer, row, c), 0)) for c, v in enumerate(bits)]
                min1, min2, index, sign = 63, 63, 0, 0
                for c in range(COLUMNS):
                    m = min(abs(q[c]), 63)
                    if m < min1:
                        min1, min2, index = m, min1, c
                    elif m < min2:
                        min2 = m
                    sign ^= int(q[c] < 0)
                parity = 0
                for c, v in enumerate(bits):
                    magnitude = max((min2 if c == index else min1) - offset, 0)
                    r_new = -magnitude if sign ^ int(q[c] < 0) else magnitude
                    p[v] = sat(q[c] + r_new)
                    r_old[(layer, row, c)] = r_new
                    parity ^= int(p[v] < 0)
                count += parity
        unsat.append(count)
        if count == 0:
            break
    return unsat, np.array(p)


# Code

def test_codewords_satisfy_checks():
    rng = np.random.default_rng(1)
    for _ in range(8):
        check_codeword(encoder().codeword(rng))
    assert encoder().rank == 125


def test_flipped_bit_fails_checks():
    bits = encoder().codeword(np.random.default_rng(2))
    bits[777] ^= 1
    assert syndrome(bits).sum() == LAYERS


def test_every_layer_checks_every_bit_once():
    for layer in range(LAYERS):
        assert sorted(CHECK_BITS[layer].ravel().tolist()) == list(range(BITS))


# Detector

def test_detector_matches_scalar_version():
    for seed, sigma in ((3, 3.0), (4, 9.0)):
        _, samples = noisy_codeword(seed, sigma)
        assert np.array_equal(detect(samples, TARGET), scalar_detect(samples, TARGET))


def test_detector_ignores_neighbours():
    rng = np.random.default_rng(5)
    _, samples = noisy_codeword(6)
    _, before = noisy_codeword(7, 8.0)
    _, after = noisy_codeword(8, 8.0)
    alone = detect(samples, TARGET)

    streams = [
        ([("codeword", before, TARGET), ("codeword", samples, TARGET), ("codeword", after, (12, 21, 9, -3))], 1),
        ([("idle", 5), ("codeword", samples, TARGET)], 0),
        ([("codeword", rng.integers(-32, 32, BITS), (31, -32, 31, -32)), ("codeword", samples, TARGET),
          ("idle", 3), ("codeword", after, TARGET)], 1),
    ]
    for segments, position in streams:
        for start in (None, DetectorState.random(rng)):
            assert np.array_equal(detect_stream(segments, state=start)[position], alone)

    # the codeword before is also unchanged by what follows it
    first = detect_stream([("codeword", before, TARGET)])[0]
    assert np.array_equal(detect_stream(streams[0][0])[0], first)


def test_detector_saturation():
    levels = expected_levels((31, -32, 31, -32))
    assert levels.max() == 126 and levels.min() == -126
    for samples in (np.full(BITS, -32), np.full(BITS, 31), np.where(np.arange(BITS) % 3, 31, -32)):
        for taps in ((31, -32, 31, -32), TARGET):
            llrs = detect(samples, taps)
            assert llrs.max() <= 63 and llrs.min() >= -63
            assert np.array_equal(llrs, scalar_detect(samples, taps))


def test_detector_wraps_path_metrics():
    # large branch metrics for long enough that every path metric wraps several times
    rng = np.random.default_rng(9)
    samples = rng.integers(-32, 32, BITS)
    taps = (31, -32, 31, -32)
    growth = []
    assert np.array_equal(detect(samples, taps), scalar_detect(samples, taps, growth=growth))
    assert sum(growth) > 10 * 1024


# Decoder

def test_decoder_matches_scalar_version():
    for seed, sigma, offset in ((10, 4.8, 1), (11, 7.0, 0), (12, 5.0, 7)):
        _, samples = noisy_codeword(seed, sigma)
        llrs = detect(samples, TARGET)
        decoded = decode(llrs, offset)
        unsat, posterior = scalar_decode(llrs, offset)
        assert decoded.unsat == unsat
        assert np.array_equal(decoded.posterior, posterior)


def test_min_search_tie_rule():
    m = np.array([[9, 3, 5, 3, 7],
                  [63, 63, 63, 63, 63],
                  [4, 4, 4, 4, 4],
                  [8, 6, 2, 2, 1]])
    min1, min2, index = row_minima(m)
    assert min1.tolist() == [3, 63, 4, 1]
    assert min2.tolist() == [3, 63, 4, 2]
    assert index.tolist() == [1, 0, 0, 4]


def test_decoder_saturation():
    for value in (63, -63):
        decoded = decode(np.full(BITS, value), 0)
        assert decoded.unsat == [0]
        assert np.array_equal(decoded.posterior, np.full(BITS, 127 if value > 0 else -127))

    # all-zero input: every message has magnitude 0, and P = 0 counts as a 0 bit
    decoded = decode(np.zeros(BITS, dtype=np.int64), 1)
    assert decoded.unsat == [0] and not decoded.posterior.any()


def test_second_pass_only_when_unsatisfied():
    for seed in range(13, 17):
        _, samples = noisy_codeword(seed, 5.0)
        decoded = decode(detect(samples, TARGET), 1)
        assert decoded.second_pass == (decoded.unsat[0] != 0)
        assert len(decoded.unsat) == 1 + decoded.second_pass


# Grade and record

def test_histogram_bins_sum_to_2048():
    rng = np.random.default_rng(17)
    magnitudes = rng.integers(0, 128, BITS)
    for edges in ((8, 24, 48), (0, 0, 0), (127, 127, 127), (1, 64, 127), (0, 127, 127)):
        bins = histogram(magnitudes, edges)
        assert sum(bins) == BITS
    assert histogram(np.arange(128).repeat(16), (8, 24, 48)) == [128, 256, 384, 1280]
    try:
        histogram(magnitudes, (24, 8, 48))
    except ValueError:
        pass
    else:
        raise AssertionError("edges out of order were accepted")


def test_grade_thresholds_are_strict():
    settings = Settings(edges=(8, 24, 48), marginal=64, rewrite=256)
    posterior = np.full(BITS, 100)
    posterior[:256] = 7
    assert grade(Decoded([0], False, posterior), settings)["grade"] == 1
    posterior[256] = 7
    assert grade(Decoded([0], False, posterior), settings)["grade"] == 2

    posterior = np.full(BITS, 100)
    posterior[:64] = 23
    assert grade(Decoded([0], False, posterior), settings)["grade"] == 0
    posterior[64] = -23
    assert grade(Decoded([0], False, posterior), settings)["grade"] == 1

    fields = grade(Decoded([5, 1], True, np.full(BITS, 127)), settings)
    assert (fields["grade"], fields["second_pass"], fields["unsat_first"], fields["unsat_final"]) == (2, 1, 5, 1)


def test_second_pass_marginal():
    plain = Settings()
    marked = Settings(second_pass_marginal=1)
    clean = np.full(BITS, 127)
    assert grade(Decoded([3, 0], True, clean), plain)["grade"] == 0
    assert grade(Decoded([3, 0], True, clean), marked)["grade"] == 1
    assert grade(Decoded([0], False, clean), marked)["grade"] == 0
    assert grade(Decoded([5, 1], True, clean), marked)["grade"] == 2
    posterior = np.full(BITS, 127)
    posterior[:257] = 7
    assert grade(Decoded([3, 0], True, posterior), marked)["grade"] == 2
    posterior[256] = 100
    assert grade(Decoded([3, 0], True, posterior), plain)["grade"] == 1
    assert grade(Decoded([3, 0], True, posterior), marked)["grade"] == 1


def test_record_packing_round_trip():
    rng = np.random.default_rng(18)
    for _ in range(100):
        fields = {name: int(rng.integers(0, 1 << width)) for name, _, width in RECORD_FIELDS}
        assert unpack_record(pack_record(fields)) == fields
    assert sum(width for _, _, width in RECORD_FIELDS) == 96

    fields = {name: 0 for name, _, _ in RECORD_FIELDS}
    fields.update(grade=2, bin3=2048, generation=127)
    assert pack_record(fields) == (2 | 2048 << 61 | 127 << 89)
    filled = fill_record(pack_record(fields), half=1, track=17, sequence=65537, generation=129)
    assert unpack_record(filled)["sequence"] == 1 and unpack_record(filled)["generation"] == 1
    assert unpack_record(filled)["track"] == 17 and unpack_record(filled)["half"] == 1


def test_settings_registers():
    assert Settings().registers() == [0x3E060E08, 0x1, 0x00301808, 0x01000040]
    settings = Settings((-32, 31, 0, -1), 7, (0, 127, 64), 4095, 0)
    assert Settings.from_registers(settings.registers()) == settings
    settings = Settings(marginal=96, rewrite=32, second_pass_marginal=1)
    assert settings.registers()[3] == 0x80200060
    assert Settings.from_registers(settings.registers()) == settings


def test_beat_packing_round_trip():
    rng = np.random.default_rng(19)
    samples = rng.integers(-32, 32, BITS)
    beats = pack_beats(samples)
    assert len(beats) == 256 and max(beats) < 1 << 48
    assert np.array_equal(unpack_beats(beats), samples)
    assert pack_beats(np.arange(BITS) % 8 - 4)[0] == sum(((j - 4) & 63) << (6 * j) for j in range(8))


# Generated cases

def read_hex(path):
    with open(path) as data:
        return [int(line, 16) for line in data if line.strip() and not line.startswith("//")]


def test_cases_match_model():
    from make_cases import SETTINGS
    from vmg_model import grade_codeword

    names = sorted(os.path.basename(p)[:-len("_samples.hex")] for p in glob.glob(os.path.join(CASES, "*_samples.hex")))
    assert names, "no cases in tests/cases"
    with open(os.path.join(CASES, "settings.hex")) as data:
        window = int(data.readline().split()[-1])
    words = read_hex(os.path.join(CASES, "settings.hex"))
    assert [Settings.from_registers(words[4 * s:4 * s + 4]) for s in range(len(words) // 4)] == SETTINGS
    for name in names:
        beats = read_hex(os.path.join(CASES, f"{name}_samples.hex"))
        meta = read_hex(os.path.join(CASES, f"{name}_meta.hex"))
        expect = read_hex(os.path.join(CASES, f"{name}_expect.hex"))
        count = len(meta)
        assert len(beats) == 256 * count and len(expect) == len(SETTINGS) * count
        assert [n for n, value in enumerate(meta) if value & 0x80] == [count - 1]
        for n in (0, count - 1):
            samples = unpack_beats(beats[256 * n:256 * n + 256])
            for s, settings in enumerate(SETTINGS):
                assert grade_codeword(samples, settings, window)[0] == expect[len(SETTINGS) * n + s], (name, n, s)


def test_rewrite_case_is_bin0_alone():
    from dataclasses import replace

    from make_cases import SETTINGS
    from vmg_model import grade_codeword

    with open(os.path.join(CASES, "settings.hex")) as data:
        window = int(data.readline().split()[-1])
    beats = read_hex(os.path.join(CASES, "rewrite_samples.hex"))
    assert len(beats) == 2 * 256
    extreme = SETTINGS[2]
    for n in range(2):
        samples = unpack_beats(beats[256 * n:256 * n + 256])
        for settings in (extreme, replace(extreme, second_pass_marginal=1)):
            fields = unpack_record(grade_codeword(samples, settings, window)[0])
            assert fields["second_pass"] == 1 and fields["unsat_final"] == 0, (n, fields)
            assert fields["bin0"] > settings.rewrite and fields["bin0"] + fields["bin1"] > settings.marginal, (n, fields)
            assert fields["grade"] == 2, (n, fields)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
