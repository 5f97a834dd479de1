import random

import bch
import ldpc
from receiver import FRAME_BEATS, LANES, BANK_DELAY
from symbols import LEVELS, soft_value

INTERLEAVE_STEP = 8


class Transmitter:
    def __init__(self, seed, sigma):
        self.seed = seed
        self.sigma = sigma
        self.codewords = {}
        self.lsb_errors = {}
        self.bursts = {}

    def codeword(self, k):
        if k not in self.codewords:
            rng = random.Random("%s:codeword:%d" % (self.seed, k))
            lsb = bch.encode([rng.randrange(2) for _ in range(bch.INFO)])
            msb = ldpc.encode([rng.randrange(2) for _ in range(ldpc.INFO)])
            self.codewords[k] = (msb, lsb)
        return self.codewords[k]

    # codeword k lane b is sent in frame k + 8b
    def frame(self, f):
        rng = random.Random("%s:frame:%d" % (self.seed, f))
        beats = []
        for beat in range(FRAME_BEATS):
            symbols = []
            for lane in range(LANES):
                k = f - INTERLEAVE_STEP * lane
                j = LANES * beat + lane
                msb, lsb = self.codeword(k)
                bit = lsb[j] ^ (j in self.lsb_errors.get(k, ()))
                symbols.append(soft_value(msb[j], bit, rng.gauss(0.0, self.sigma)))
            beats.append(symbols)

        # bursts on consecutive symbols in time order
        for start, length in self.bursts.get(f, ()):
            for index in range(start, min(start + length, FRAME_BEATS * LANES)):
                level = rng.choice(list(LEVELS))
                beats[index // LANES][index % LANES] = soft_value(level[0], level[1], rng.gauss(0.0, self.sigma))
        return beats


def junk_frame(rng, sigma=6.0):
    beats = []
    for _ in range(FRAME_BEATS):
        symbols = []
        for _ in range(LANES):
            level = rng.choice(list(LEVELS))
            symbols.append(soft_value(level[0], level[1], rng.gauss(0.0, sigma)))
        beats.append(symbols)
    return beats


assert BANK_DELAY == [INTERLEAVE_STEP * (LANES - b) for b in range(LANES)]
