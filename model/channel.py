"""Random codewords through the equalized read channel, as 6-bit samples."""
import numpy as np

from vmg_model import BITS, parity_matrix

TARGET = (8, 14, 6, -2)


class Encoder:
    """Draws random codewords from the null space of the parity-check matrix over GF(2)."""

    def __init__(self):
        h = parity_matrix()
        pivots = []
        row = 0
        for column in range(BITS):
            candidates = np.nonzero(h[row:, column])[0]
            if candidates.size == 0:
                continue
            pick = row + candidates[0]
            h[[row, pick]] = h[[pick, row]]
            others = np.nonzero(h[:, column])[0]
            others = others[others != row]
            h[others] ^= h[row]
            pivots.append(column)
            row += 1
            if row == h.shape[0]:
                break
        self.rank = row
        self.pivots = np.array(pivots)
        self.free = np.setdiff1d(np.arange(BITS), self.pivots)
        self.reduced = h[:row]

    def codeword(self, rng):
        bits = np.zeros(BITS, dtype=np.uint8)
        bits[self.free] = rng.integers(0, 2, self.free.size)
        bits[self.pivots] = self.reduced[:, self.free].astype(np.int64) @ bits[self.free] % 2
        return bits


def channel(bits, sigma, rng, history=(0, 0, 0), target=TARGET, gain=1.0):
    """Samples of one codeword. history holds the three bits sent before it, the latest first."""
    a = 1 - 2 * np.concatenate([np.array(history[::-1], dtype=np.int64), bits.astype(np.int64)])
    clean = np.zeros(BITS)
    for i, tap in enumerate(target):
        clean += tap * a[3 - i:3 - i + BITS]
    noisy = gain * clean + rng.normal(0.0, sigma, BITS)
    return np.clip(np.rint(noisy), -32, 31).astype(np.int64)
