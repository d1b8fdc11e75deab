#!/usr/bin/env python3
"""Unit vectors for ldpc_decoder, from the LDPC code and decoder arithmetic of the interface specification.

Writes vectors.txt into the output folder, read by tests/unit/ldpc_decoder_tb.sv. Every line starts with a code:
  1 set active offset name     a case: decode posterior set `set` with start_active `active`
  2 address data               fill word {half, column} of the case's set (256-bit hex)
  3 half second last unsat     one pass_done, in order
  4 half first magnitude       one hist word, in order (224-bit hex)
  5 address data               expected posterior word after the decode
  9                            end of the vectors
"""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from base_matrix import SHIFTS  # noqa: E402

LAYERS = 4
COLUMNS = 64
Z = 32
BITS = COLUMNS * Z
LIMIT = 127
MINIMUM_CLIP = 63


def checked_bit(layer, row, column):
    return Z * column + (row + SHIFTS[layer][column]) % Z


def parity_matrix():
    h = np.zeros((LAYERS * Z, BITS), np.uint8)
    for layer in range(LAYERS):
        for row in range(Z):
            for column in range(COLUMNS):
                h[layer * Z + row, checked_bit(layer, row, column)] = 1
    return h


class CodewordSource:
    """Random codewords from the null space of H over GF(2)."""

    def __init__(self, h):
        reduced = h.copy()
        pivots = []
        row = 0
        for column in range(BITS):
            hits = np.nonzero(reduced[row:, column])[0]
            if len(hits) == 0:
                continue
            pivot = row + hits[0]
            reduced[[row, pivot]] = reduced[[pivot, row]]
            others = np.nonzero(reduced[:, column])[0]
            for other in others:
                if other != row:
                    reduced[other] ^= reduced[row]
            pivots.append(column)
            row += 1
            if row == reduced.shape[0]:
                break
        self.reduced = reduced[:row]
        self.pivots = pivots
        self.free = [c for c in range(BITS) if c not in set(pivots)]
        self.h = h

    def draw(self, rng):
        bits = np.zeros(BITS, np.uint8)
        bits[self.free] = rng.integers(0, 2, len(self.free), dtype=np.uint8)
        for index, pivot in enumerate(self.pivots):
            bits[pivot] = int(self.reduced[index, self.free].astype(np.int64) @ bits[self.free]) & 1
        assert not (self.h.astype(np.int64) @ bits % 2).any()
        return bits


def sat(value):
    return max(-LIMIT, min(LIMIT, value))


def magnitude(entry, column, offset):
    min1, min2, index, _ = entry
    chosen = min2 if column == index else min1
    return max(chosen - offset, 0)


def decode(llrs, offset):
    """Layered offset min-sum, exactly as specified. Returns the pass results, hist words and final P."""
    p = list(llrs)
    stored = [None] * LAYERS
    signs = [None] * LAYERS
    passes = []
    hist = []
    for second in (0, 1):
        unsat = 0
        for layer in range(LAYERS):
            # read phase
            q = [[0] * Z for _ in range(COLUMNS)]
            s = [[0] * Z for _ in range(COLUMNS)]
            rows = [[MINIMUM_CLIP, MINIMUM_CLIP, 0, 0] for _ in range(Z)]
            for column in range(COLUMNS):
                for row in range(Z):
                    if second:
                        mag = magnitude(stored[layer][row], column, offset)
                        negative = stored[layer][row][3] ^ signs[layer][column][row]
                        rold = -mag if negative else mag
                    else:
                        rold = 0
                    value = sat(p[checked_bit(layer, row, column)] - rold)
                    q[column][row] = value
                    m = min(abs(value), MINIMUM_CLIP)
                    s[column][row] = 1 if value < 0 else 0
                    entry = rows[row]
                    if m < entry[0]:
                        entry[1] = entry[0]
                        entry[0] = m
                        entry[2] = column
                    elif m < entry[1]:
                        entry[1] = m
                    entry[3] ^= s[column][row]
            stored[layer] = [tuple(entry) for entry in rows]
            signs[layer] = s

            # add-write phase
            parity = [0] * Z
            for column in range(COLUMNS):
                word = []
                for row in range(Z):
                    mag = magnitude(stored[layer][row], column, offset)
                    negative = stored[layer][row][3] ^ s[column][row]
                    rnew = -mag if negative else mag
                    value = sat(q[column][row] + rnew)
                    p[checked_bit(layer, row, column)] = value
                    parity[row] ^= 1 if value < 0 else 0
                    word.append(abs(value))
                if layer == LAYERS - 1:
                    hist.append((second, column == 0, word))
            unsat += sum(parity)
        last = second == 1 or unsat == 0
        passes.append((second, int(last), unsat))
        if last:
            break
    return passes, hist, p


def detector_llrs(bits, rng, mean, spread):
    """Signed reliabilities like the detector's: magnitude around `mean`, clipped to 63, sign from the bit."""
    soft = np.rint(mean + spread * rng.standard_normal(BITS)).astype(int)
    soft = np.clip(soft, -MINIMUM_CLIP, MINIMUM_CLIP)
    return [int(v) for v in np.where(bits == 1, -soft, soft)]


def words_of(llrs):
    words = []
    for column in range(COLUMNS):
        value = 0
        for lane in range(Z):
            value |= (llrs[Z * column + lane] & 0xFF) << (8 * lane)
        words.append(value)
    return words


def classify(passes):
    if passes[0][2] == 0:
        return "first"
    if passes[-1][2] == 0:
        return "second"
    return "unsatisfied"


def find_codewords(source, rng, offset, kind):
    """Draw noisy codewords, from clean to noisy, until one decodes as `kind`."""
    for _ in range(20):
        for spread in (2.5, 3.0, 3.5, 4.0, 4.5, 5.0):
            llrs = detector_llrs(source.draw(rng), rng, 10.0, spread)
            result = decode(llrs, offset)
            if classify(result[0]) == kind:
                return llrs, result
    raise SystemExit(f"no codeword decodes as {kind} at offset {offset}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/decoder")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    source = CodewordSource(parity_matrix())

    # (half 0 kind, half 1 kind, active, offset); an absent half gets a noisy codeword that must stay untouched
    plan = [
        ("first", None, 1, 1),
        ("first", "first", 3, 1),
        ("second", "first", 3, 1),
        ("first", "unsatisfied", 3, 1),
        (None, "second", 2, 2),
        ("unsatisfied", "second", 3, 0),
        ("second", "second", 3, 2),
        ("unsatisfied", "first", 3, 7),
        ("saturated", "first", 3, 3),
        ("strong", "zero", 3, 1),
    ]

    lines = []
    summary = []
    for number, (kind0, kind1, active, offset) in enumerate(plan):
        given = []
        final = []
        passes = []
        hist = []
        for half, kind in enumerate((kind0, kind1)):
            if kind is None:
                llrs = detector_llrs(source.draw(rng), rng, 10.0, 4.0)
                given.append(words_of(llrs))
                final.append(words_of(llrs))
                continue
            if kind == "saturated":
                # full 8-bit range, -128 included, to drive every saturation
                llrs = [int(v) for v in rng.integers(-128, 128, BITS)]
                result = decode(llrs, offset)
            elif kind == "strong":
                # every |Q| at the clip, so each row keeps its initial minima, and random signs, so that
                # unsatisfied rows pull P back from saturation where the difference shows
                llrs = [63 - 126 * int(bit) for bit in rng.integers(0, 2, BITS)]
                result = decode(llrs, offset)
            elif kind == "zero":
                llrs = [0] * BITS
                result = decode(llrs, offset)
            else:
                llrs, result = find_codewords(source, rng, offset, kind)
            half_passes, half_hist, half_final = result
            given.append(words_of(llrs))
            final.append(words_of(half_final))
            passes += [(half,) + item for item in half_passes]
            hist += [(half,) + item for item in half_hist]
            summary.append(f"case {number} half {half} {kind} offset {offset}: "
                           + ", ".join(f"pass {item[0] + 1} unsat {item[2]}" for item in half_passes))

        lines.append(f"1 {number % 2} {active} {offset} {number}")
        for half in range(2):
            for column in range(COLUMNS):
                lines.append(f"2 {half * COLUMNS + column:02x} {given[half][column]:064x}")
        for half, second, last, unsat in passes:
            lines.append(f"3 {half} {second} {last} {unsat}")
        for half, second, first, word in hist:
            value = 0
            for lane, mag in enumerate(word):
                value |= mag << (7 * lane)
            lines.append(f"4 {half} {int(first)} {value:056x}")
        for half in range(2):
            for column in range(COLUMNS):
                lines.append(f"5 {half * COLUMNS + column:02x} {final[half][column]:064x}")
    lines.append("9")

    (out / "vectors.txt").write_text("\n".join(lines) + "\n")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
