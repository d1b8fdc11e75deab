#!/usr/bin/env python3
"""Unit vectors for sova_detector and llr_packer, from the detector arithmetic of the interface specification."""
import argparse
import pathlib
import random

STATES = 8
METRIC_MODULUS = 1024
DEFAULT_TAPS = (8, 14, 6, -2)
CODEWORD_BITS = 2048


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Detector:
    def __init__(self, window):
        self.window = window
        self.reset()

    def reset(self):
        self.metric = [0] * STATES
        self.survivor = [[0] * self.window for _ in range(STATES)]
        self.reliability = [[63] * self.window for _ in range(STATES)]
        # a sample after the reset or an idle step counts as bit 0, with or without in_first
        self.position = 0
        # unbounded metrics, to see that the modulo compare never disagrees with the true one
        self.true_metric = [0] * STATES

    def branch_metric(self, sample, taps, state, older):
        bits = ((state >> 2) & 1, (state >> 1) & 1, state & 1, older)
        estimate = 0
        for i in range(4):
            if i <= self.step_position:
                estimate += taps[i] * (1 - 2 * bits[i])
        return min(abs(sample - estimate), 63)

    def step(self, valid, first, sample, taps):
        if valid:
            if first:
                self.position = 0
            self.step_position = self.position
            self.position = min(self.position + 1, 3)
        else:
            self.position = 0

        metric = [0] * STATES
        true_metric = [0] * STATES
        survivor = [None] * STATES
        reliability = [None] * STATES
        for s in range(STATES):
            low = 2 * (s % 4)
            candidates = []
            true_candidates = []
            for d in (0, 1):
                bm = self.branch_metric(sample, taps, s, d) if valid else 0
                candidates.append((self.metric[low + d] + bm) % METRIC_MODULUS)
                true_candidates.append(self.true_metric[low + d] + bm)
            difference = signed(candidates[1] - candidates[0], 10)
            d = 1 if difference < 0 else 0
            assert (true_candidates[1] < true_candidates[0]) == bool(d), "modulo compare disagrees"
            delta = min(abs(difference), 63)
            metric[s] = candidates[d]
            true_metric[s] = true_candidates[d]

            winner = low + d
            loser = low + 1 - d
            h = [d]
            r = [delta]
            for j in range(1, self.window):
                h.append(self.survivor[winner][j - 1])
                if self.survivor[winner][j - 1] != self.survivor[loser][j - 1]:
                    r.append(min(self.reliability[winner][j - 1], delta))
                else:
                    r.append(self.reliability[winner][j - 1])
            survivor[s] = h
            reliability[s] = r

        self.metric = metric
        base = min(true_metric)
        self.true_metric = [m - base for m in true_metric]
        self.survivor = survivor
        self.reliability = reliability

        last = self.window - 1
        magnitude = self.reliability[0][last]
        return -magnitude if self.survivor[0][last] else magnitude


class Packer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.next_index = 0
        self.lanes = [0] * 32

    def step(self, valid, first, llr):
        if not valid:
            return None
        index = 0 if first else self.next_index
        self.next_index = (index + 1) % CODEWORD_BITS
        self.lanes[index % 32] = llr & 0xFF
        if index % 32 != 31:
            return None
        column = index // 32
        data = 0
        for j in reversed(range(32)):
            data = (data << 8) | self.lanes[j]
        return column, int(column == 63), data


def clip(value, low, high):
    return max(low, min(high, value))


class Stream:
    """Cycle list of (reset, valid, first, sample, taps), built scenario by scenario."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.codewords = 0
        self.taps = DEFAULT_TAPS

    def idle(self, count):
        for _ in range(count):
            self.cycles.append((0, 0, 0, self.rng.randrange(-32, 32), self.taps))

    def reset(self, count):
        # inputs during reset are junk and must be ignored
        for _ in range(count):
            self.cycles.append((1, self.rng.randrange(2), self.rng.randrange(2), self.rng.randrange(-32, 32), self.taps))

    def codeword(self, samples, taps, gaps=0.0):
        ordinal = self.codewords
        self.codewords += 1
        self.taps = taps
        for k, sample in enumerate(samples):
            while k > 0 and self.rng.random() < gaps:
                self.cycles.append((0, 0, self.rng.randrange(2), self.rng.randrange(-32, 32), taps))
            self.cycles.append((0, 1, int(k == 0), sample, taps))
        return ordinal


def channel_samples(rng, taps, length, sigma):
    bits = [rng.randrange(2) for _ in range(length)]
    samples = []
    for k in range(length):
        estimate = 0
        for i in range(4):
            if k - i >= 0:
                estimate += taps[i] * (1 - 2 * bits[k - i])
        samples.append(clip(round(estimate + rng.gauss(0.0, sigma)), -32, 31))
    return samples


def random_taps(rng):
    pick = rng.random()
    if pick < 0.2:
        return tuple(rng.choice((-32, 31)) for _ in range(4))
    if pick < 0.4:
        return DEFAULT_TAPS
    return tuple(rng.randrange(-32, 32) for _ in range(4))


def build_stream(rng, window, random_cycles):
    stream = Stream(rng)
    same = []
    channel_a = (8, 14, 6, -2)
    channel_b = (10, 12, 4, -1)
    channel_c = (6, 16, 9, -3)
    common = channel_samples(rng, channel_a, CODEWORD_BITS, 3.0)
    flush = window + 40

    # idle from reset, then the common codeword between two different predecessors
    stream.idle(40)
    first = stream.codeword(common, channel_a)
    stream.codeword(channel_samples(rng, channel_b, CODEWORD_BITS, 4.0), channel_b)
    same.append((first, stream.codeword(common, channel_a)))
    stream.codeword(channel_samples(rng, channel_c, CODEWORD_BITS, 6.0), channel_c)
    stream.idle(flush)

    # noisier predecessor of extreme samples, the common codeword, then flush
    stream.codeword([rng.choice((-32, 31)) for _ in range(300)], (31, -32, 31, -32))
    same.append((first, stream.codeword(common, channel_a)))
    stream.idle(flush)

    # reset with a codeword in flight, then a codeword in the first cycle after it
    stream.codeword(channel_samples(rng, channel_b, 500, 3.0), channel_b)
    stream.reset(3)
    stream.codeword(channel_samples(rng, channel_c, 700, 5.0), channel_c)
    stream.reset(1)
    stream.codeword(channel_samples(rng, channel_a, 1200, 3.0), channel_a)
    stream.idle(flush)

    # short codewords, random taps and samples, idle gaps and stray first flags
    while len(stream.cycles) < random_cycles:
        length = rng.choice((1, 2, 3, 4, rng.randrange(5, 120), rng.randrange(120, 400)))
        taps = random_taps(rng)
        if rng.random() < 0.5:
            samples = channel_samples(rng, taps, length, rng.choice((1.0, 4.0, 12.0)))
        else:
            samples = [rng.randrange(-32, 32) for _ in range(length)]
        stream.codeword(samples, taps, gaps=rng.choice((0.0, 0.0, 0.05)))
        if rng.random() < 0.3:
            stream.idle(rng.randrange(1, 2 * window))
        if rng.random() < 0.02:
            stream.reset(rng.randrange(1, 3))
    stream.idle(flush)
    return stream.cycles, same


def reference(cycles, window, latency):
    detector = Detector(window)
    expected = [None] * len(cycles)
    issued = []
    for n, (reset, valid, first, sample, taps) in enumerate(cycles):
        if reset:
            detector.reset()
            issued = []
            continue
        issued.append(n)
        llr = detector.step(valid, first, sample, taps)
        # after this step the detector emits bit n - window - 2, counted in steps since the reset
        if len(issued) > window + 2:
            expected[issued[-window - 3]] = llr

    # the packer sees the detector's output delayed by its latency, and loses what a reset catches in flight
    packer = Packer()
    words = []
    for cycle in range(len(cycles) + latency):
        if cycle < len(cycles) and cycles[cycle][0]:
            packer.reset()
            continue
        line = cycle - latency
        if line < 0:
            continue
        reset, valid, first, _, _ = cycles[line]
        dropped = any(cycles[r][0] for r in range(line, min(cycle, len(cycles))))
        if reset or dropped or not valid:
            continue
        word = packer.step(valid, first, expected[line])
        if word:
            words.append(word)
    return expected, words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", type=int, default=16)
    parser.add_argument("--latency", type=int, help="detector latency in cycles (default: window + 8)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=30000, help="length of the stream")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    latency = args.latency if args.latency is not None else args.window + 8

    rng = random.Random(args.seed)
    cycles, same = build_stream(rng, args.window, args.cycles)
    expected, words = reference(cycles, args.window, latency)

    codewords = []
    for (reset, valid, first, _, _), llr in zip(cycles, expected):
        if valid and not reset:
            if first:
                codewords.append([])
            codewords[-1].append(llr)
    for a, b in same:
        assert codewords[a] == codewords[b], f"codewords {a} and {b} differ"

    # settings: window and latency; stimulus: a line a cycle with the expected LLR of that cycle's bit;
    # words: the packed words in order; same: pairs of codeword ordinals whose LLRs must be equal
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "settings.txt", "w") as out:
        out.write(f"{args.window} {latency}\n")
    with open(args.out / "stimulus.txt", "w") as out:
        for (reset, valid, first, sample, taps), llr in zip(cycles, expected):
            packed_taps = 0
            for i in reversed(range(4)):
                packed_taps = (packed_taps << 6) | (taps[i] & 0x3F)
            known = int(llr is not None)
            out.write(f"{reset:x} {valid:x} {first:x} {sample & 0x3F:02x} {packed_taps:06x} "
                      f"{(llr or 0) & 0xFF:02x} {known:x}\n")
    with open(args.out / "words.txt", "w") as out:
        for column, last, data in words:
            out.write(f"{column:02x} {last:x} {data:064x}\n")
    with open(args.out / "same.txt", "w") as out:
        for a, b in same:
            out.write(f"{a} {b}\n")
    print(f"{len(cycles)} cycles, {sum(c[1] for c in cycles)} samples, {len(words)} words, "
          f"window {args.window}, latency {latency}")


if __name__ == "__main__":
    main()
