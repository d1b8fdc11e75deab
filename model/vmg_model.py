"""Bit-exact reference model of the grader: detector, layered decoder, grade and record."""
from dataclasses import dataclass, field

import numpy as np

from base_matrix import SHIFTS

BITS = 2048
CHECKS = 128
LAYERS = 4
COLUMNS = 64
Z = 32
BEATS = 256
SAMPLES_PER_BEAT = 8
WINDOW = 16
STATES = 8

PM_MASK = 1023
DELTA_MAX = 63
P_MAX = 127


# Settings

@dataclass(frozen=True)
class Settings:
    taps: tuple = (8, 14, 6, -2)
    offset: int = 1
    edges: tuple = (8, 24, 48)
    marginal: int = 64
    rewrite: int = 256
    second_pass_marginal: int = 0

    def registers(self):
        """Register words in the order TAPS, OFFSET, BINS, THRESH."""
        taps = 0
        for i, tap in enumerate(self.taps):
            taps |= (tap & 63) << (8 * i)
        bins = 0
        for i, edge in enumerate(self.edges):
            bins |= (edge & 127) << (8 * i)
        thresh = (self.marginal & 0xFFF) | ((self.rewrite & 0xFFF) << 16) | ((self.second_pass_marginal & 1) << 31)
        return [taps, self.offset & 7, bins, thresh]

    @staticmethod
    def from_registers(words):
        taps = tuple(signed((words[0] >> (8 * i)) & 63, 6) for i in range(4))
        edges = tuple((words[2] >> (8 * i)) & 127 for i in range(3))
        return Settings(taps, words[1] & 7, edges, words[3] & 0xFFF, (words[3] >> 16) & 0xFFF, (words[3] >> 31) & 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Code

def check_bits():
    """check_bits()[L][r, c] is the bit that row r of layer L checks in block column c."""
    rows = np.arange(Z)[:, None]
    columns = np.arange(COLUMNS)[None, :]
    result = []
    for layer in range(LAYERS):
        shifts = np.array(SHIFTS[layer])[None, :]
        result.append(Z * columns + (rows + shifts) % Z)
    return result


CHECK_BITS = check_bits()


def parity_matrix():
    h = np.zeros((CHECKS, BITS), dtype=np.uint8)
    for layer in range(LAYERS):
        for r in range(Z):
            h[Z * layer + r, CHECK_BITS[layer][r]] = 1
    return h


def syndrome(bits):
    return parity_matrix().astype(np.int64) @ np.asarray(bits, dtype=np.int64) % 2


# Detector

def expected_levels(taps):
    """levels[t][s, d]: target value of branch p_d -> s with t earlier codeword bits known (t = 3 for all)."""
    levels = np.zeros((4, STATES, 2), dtype=np.int64)
    for s in range(STATES):
        for d in range(2):
            bits = [s >> 2, (s >> 1) & 1, s & 1, d]
            for known in range(4):
                e = 0
                for i in range(known + 1):
                    e += taps[i] * (1 - 2 * bits[i])
                levels[known, s, d] = e
    return levels


PREDECESSOR = np.array([2 * (s % 4) for s in range(STATES)])


@dataclass
class DetectorState:
    window: int = WINDOW
    pm: np.ndarray = None
    h: np.ndarray = None
    r: np.ndarray = None
    position: int = -1
    tags: list = field(default_factory=list)

    def __post_init__(self):
        if self.pm is None:
            self.pm = np.zeros(STATES, dtype=np.int64)
        if self.h is None:
            self.h = np.zeros((STATES, self.window), dtype=np.int64)
        if self.r is None:
            self.r = np.full((STATES, self.window), DELTA_MAX, dtype=np.int64)
        if not self.tags:
            self.tags = [None] * (self.window + 2)

    @staticmethod
    def random(rng, window=WINDOW):
        state = DetectorState(window)
        state.pm = rng.integers(0, 1024, STATES)
        state.h = rng.integers(0, 2, (STATES, window))
        state.r = rng.integers(0, 64, (STATES, window))
        return state


def detector_step(state, sample, levels, tag=None, first=False):
    """One step. sample None is an idle step. Returns (tag, llr) of the bit that leaves the window."""
    if sample is None:
        bm = np.zeros((STATES, 2), dtype=np.int64)
        state.position = -1
    else:
        state.position = 0 if first else state.position + 1
        known = min(state.position, 3)
        bm = np.minimum(np.abs(sample - levels[known]), 63)

    p0 = PREDECESSOR
    m0 = (state.pm[p0] + bm[:, 0]) & PM_MASK
    m1 = (state.pm[p0 + 1] + bm[:, 1]) & PM_MASK
    difference = (m1 - m0) & PM_MASK
    difference = np.where(difference >= 512, difference - 1024, difference)
    decision = (difference < 0).astype(np.int64)
    delta = np.minimum(np.abs(difference), DELTA_MAX)

    winner = p0 + decision
    loser = p0 + 1 - decision
    h = np.empty_like(state.h)
    r = np.empty_like(state.r)
    h[:, 0] = decision
    r[:, 0] = delta
    h[:, 1:] = state.h[winner, :-1]
    differs = state.h[winner, :-1] != state.h[loser, :-1]
    r[:, 1:] = np.where(differs, np.minimum(state.r[winner, :-1], delta[:, None]), state.r[winner, :-1])
    state.pm = np.where(decision == 1, m1, m0)
    state.h = h
    state.r = r

    # output from state 0, bit k-W-2
    state.tags.append(tag)
    out_tag = state.tags.pop(0)
    last = state.window - 1
    llr = -int(r[0, last]) if h[0, last] else int(r[0, last])
    return out_tag, llr


def detect_stream(segments, window=WINDOW, state=None):
    """Run the detector on a stream of segments and return the LLRs of every codeword segment.

    A segment is ("codeword", samples, taps) or ("idle", steps). The stream is always followed by enough idle
    steps to flush the last codeword.
    """
    if state is None:
        state = DetectorState(window)
    outputs = []
    stream = list(segments) + [("idle", window + 2)]
    for segment in stream:
        if segment[0] == "codeword":
            samples, taps = segment[1], segment[2]
            levels = expected_levels(taps)
            index = len(outputs)
            outputs.append(np.zeros(BITS, dtype=np.int64))
            for k, sample in enumerate(samples):
                tag, llr = detector_step(state, int(sample), levels, (index, k), first=(k == 0))
                if tag is not None:
                    outputs[tag[0]][tag[1]] = llr
        else:
            for _ in range(segment[1]):
                tag, llr = detector_step(state, None, None)
                if tag is not None:
                    outputs[tag[0]][tag[1]] = llr
    return outputs


def detect(samples, taps, window=WINDOW):
    """LLRs of one codeword, detected after a reset and flushed by idle steps."""
    return detect_stream([("codeword", samples, taps)], window)[0]


# Decoder

def sat(x):
    return np.clip(x, -P_MAX, P_MAX)


@dataclass
class Decoded:
    unsat: list
    second_pass: bool
    posterior: np.ndarray

    @property
    def magnitudes(self):
        return np.abs(self.posterior)


def row_minima(m):
    """Two smallest magnitudes per row and the column of the first, scanning columns in order."""
    rows = m.shape[0]
    min1 = np.full(rows, 63, dtype=np.int64)
    min2 = np.full(rows, 63, dtype=np.int64)
    index = np.zeros(rows, dtype=np.int64)
    for c in range(m.shape[1]):
        below1 = m[:, c] < min1
        below2 = ~below1 & (m[:, c] < min2)
        min2 = np.where(below1, min1, np.where(below2, m[:, c], min2))
        min1 = np.where(below1, m[:, c], min1)
        index = np.where(below1, c, index)
    return min1, min2, index


def decode(llrs, offset):
    p = np.array(llrs, dtype=np.int64).copy()
    r_old = [np.zeros((Z, COLUMNS), dtype=np.int64) for _ in range(LAYERS)]
    unsat = []

    for pass_index in range(2):
        count = 0
        for layer in range(LAYERS):
            bits = CHECK_BITS[layer]

            # read phase
            q = sat(p[bits] - r_old[layer])
            m = np.minimum(np.abs(q), 63)
            s = (q < 0).astype(np.int64)
            min1, min2, index = row_minima(m)
            sign = np.bitwise_xor.reduce(s, axis=1)

            # add-write phase
            columns = np.arange(COLUMNS)[None, :]
            chosen = np.where(columns == index[:, None], min2[:, None], min1[:, None])
            magnitude = np.maximum(chosen - offset, 0)
            r_new = np.where((sign[:, None] ^ s) == 1, -magnitude, magnitude)
            written = sat(q + r_new)
            p[bits] = written
            r_old[layer] = r_new

            row_signs = np.bitwise_xor.reduce((written < 0).astype(np.int64), axis=1)
            count += int(row_signs.sum())
        unsat.append(count)
        if count == 0:
            break
    return Decoded(unsat, len(unsat) == 2, p)


# Grade and record

GOOD, MARGINAL, REWRITE = 0, 1, 2

RECORD_FIELDS = [
    ("grade", 0, 2),
    ("second_pass", 2, 1),
    ("half", 3, 1),
    ("track", 4, 5),
    ("unsat_first", 9, 8),
    ("unsat_final", 17, 8),
    ("bin0", 25, 12),
    ("bin1", 37, 12),
    ("bin2", 49, 12),
    ("bin3", 61, 12),
    ("sequence", 73, 16),
    ("generation", 89, 7),
]


def histogram(magnitudes, edges):
    magnitudes = np.asarray(magnitudes)
    e1, e2, e3 = edges

    # The bins overlap or leave gaps when the edges are out of order, and the record has no defined value then.
    if not e1 <= e2 <= e3:
        raise ValueError(f"bin edges {edges} are not in order")
    return [int(np.sum(magnitudes < e1)),
            int(np.sum((magnitudes >= e1) & (magnitudes < e2))),
            int(np.sum((magnitudes >= e2) & (magnitudes < e3))),
            int(np.sum(magnitudes >= e3))]


def grade(decoded, settings):
    """Record fields of a decoded codeword, with half, track, sequence and generation 0."""
    bins = histogram(decoded.magnitudes, settings.edges)
    unsat_final = decoded.unsat[-1]
    if unsat_final != 0 or bins[0] > settings.rewrite:
        value = REWRITE
    elif bins[0] + bins[1] > settings.marginal or (settings.second_pass_marginal and decoded.second_pass):
        value = MARGINAL
    else:
        value = GOOD
    return {
        "grade": value,
        "second_pass": int(decoded.second_pass),
        "half": 0,
        "track": 0,
        "unsat_first": decoded.unsat[0],
        "unsat_final": unsat_final,
        "bin0": bins[0],
        "bin1": bins[1],
        "bin2": bins[2],
        "bin3": bins[3],
        "sequence": 0,
        "generation": 0,
    }


def pack_record(fields):
    word = 0
    for name, lsb, width in RECORD_FIELDS:
        value = fields[name]
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack_record(word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in RECORD_FIELDS}


def fill_record(word, half, track, sequence, generation):
    """Add the fields that the bench knows to a record from grade()."""
    fields = unpack_record(word)
    fields.update(half=half, track=track, sequence=sequence % 65536, generation=generation % 128)
    return pack_record(fields)


def grade_codeword(samples, settings, window=WINDOW):
    """Expected record of one codeword, with half, track, sequence and generation 0."""
    llrs = detect(samples, settings.taps, window)
    decoded = decode(llrs, settings.offset)
    return pack_record(grade(decoded, settings)), decoded


# Sample packing

def pack_beats(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(BEATS, SAMPLES_PER_BEAT)
    beats = []
    for beat in samples:
        word = 0
        for j, sample in enumerate(beat):
            word |= (int(sample) & 63) << (6 * j)
        beats.append(word)
    return beats


def unpack_beats(beats):
    samples = []
    for word in beats:
        for j in range(SAMPLES_PER_BEAT):
            samples.append(signed(word >> (6 * j), 6))
    return np.array(samples, dtype=np.int64)
