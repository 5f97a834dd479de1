#!/usr/bin/env python3
import argparse
import os
import random
import sys

import bch
import ldpc
from galois import multiply, EXP
from make_cases import RUNS
from cases import build
from symbols import hard_lsb, msb_llr

CASE_NUMBER = {"a": 0, "b": 1, "c": 2, "d": 3}


def bits_hex(bits):
    return "%064x" % sum(bit << j for j, bit in enumerate(bits))


def bch_line(sliced, result):
    flips = [1 if j in result.flips else 0 for j in range(bch.LENGTH)]
    fields = [bits_hex(sliced)] + ["%03x" % s for s in result.syndromes]
    fields += ["%x" % CASE_NUMBER[result.case]] + ["%03x" % c for c in result.locator]
    fields += ["%x" % result.degree, "%02x" % len(result.roots), "%x" % int(result.failed), "%x" % result.count, bits_hex(flips)]
    return "_".join(fields)


def ldpc_line(channel, result):
    packed = sum((x & 0xF) << (4 * v) for v, x in enumerate(channel))
    return "%0256x_%s_%03x" % (packed, bits_hex(result.decisions), result.corrected)


def horner_lines(bits):
    lines = []
    s1 = s3 = s5 = 0
    for beat in range(bch.LENGTH // 4):
        for bit in bits[4 * beat:4 * beat + 4]:
            s1 = multiply(s1, EXP[1]) ^ bit
            s3 = multiply(s3, EXP[3]) ^ bit
            s5 = multiply(s5, EXP[5]) ^ bit
        lines.append("%02x_%x_%03x_%03x_%03x" % (beat, sum(b << k for k, b in enumerate(bits[4 * beat:4 * beat + 4])), s1, s3, s5))
    return lines


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(here, "..", "build", "model", "vectors"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    bch_lines = []
    ldpc_lines = []
    horner = []
    trace_lines = []
    reslice_lines = []
    seen = set()
    thresholds_seen = []

    for run in RUNS:
        built = build(RUNS[run]())
        for record in built["records"]:
            for decoded in record.decoded:
                key = (tuple(decoded.sliced), tuple(decoded.llrs))
                if key in seen:
                    continue
                seen.add(key)
                bch_lines.append(bch_line(decoded.sliced, decoded.bch))
                ldpc_lines.append(ldpc_line(decoded.llrs, decoded.ldpc))
        for state in built["states"]:
            if state not in thresholds_seen:
                thresholds_seen.append(state)

    # random patterns of 0 to 6 errors on random codewords
    rng = random.Random("unit vectors")
    for weight in range(7):
        for _ in range(100):
            word = bch.encode([rng.randrange(2) for _ in range(bch.INFO)])
            for j in rng.sample(range(bch.LENGTH), weight):
                word[j] ^= 1
            bch_lines.append(bch_line(word, bch.decode(word)))
            if len(horner) < 64 * 16:
                horner += horner_lines(word)

    # posteriors after every layer pass for a few noisy codewords
    for _ in range(8):
        word = ldpc.encode([rng.randrange(2) for _ in range(ldpc.INFO)])
        channel = [(-rng.choice((1, 3, 5, 7)) if bit else rng.choice((1, 3, 5, 7))) for bit in word]
        for v in rng.sample(range(ldpc.LENGTH), 10):
            channel[v] = -channel[v]
        trace = []
        ldpc.decode(channel, trace)
        packed = sum((x & 0xF) << (4 * v) for v, x in enumerate(channel))
        trace_lines.append("%0256x" % packed)
        for posteriors in trace:
            trace_lines.append("%0512x" % sum((p & 0xFF) << (8 * v) for v, p in enumerate(posteriors)))

    for index, thresholds in enumerate(thresholds_seen):
        for y in range(-64, 64):
            reslice_lines.append("%x_%02x_%02x_%02x_%02x_%02x_%02x_%02x_%02x_%x_%x_%x" % (
                index, thresholds.slice, thresholds.inner[0], thresholds.inner[1], thresholds.inner[2],
                thresholds.outer[0], thresholds.outer[1], thresholds.outer[2], y & 0x7F, hard_lsb(y, thresholds),
                msb_llr(y, 0, thresholds) & 0xF, msb_llr(y, 1, thresholds) & 0xF))

    notes = {
        "bch.hex": ["sliced bits (bit j = position j) _ S1 _ S3 _ S5 _ case (0 a, 1 b, 2 c, 3 d) _ L0 _ L1 _ L2 _ L3 _ degree _ roots _ fail _ count _ flips (bit j)"],
        "bch_horner.hex": ["beat _ 4 bits (bit k = position 4 beat + k) _ S1 _ S3 _ S5 after the beat, 64 lines a codeword"],
        "ldpc.hex": ["channel LLRs (v at bits 4v+3..4v) _ decisions (bit v) _ corrected count"],
        "ldpc_trace.hex": ["per codeword: one line of channel LLRs (4 bits each), then 12 lines of posteriors after each layer pass (8 bits each, two's complement)"],
        "reslice.hex": ["set _ T_lsb _ inner b1 _ b2 _ b3 _ outer b1 _ b2 _ b3 _ y (7 bits) _ hard lsb _ LLR (4 bits) with corrected lsb 0 _ with corrected lsb 1"],
    }
    contents = {"bch.hex": bch_lines, "bch_horner.hex": horner, "ldpc.hex": ldpc_lines,
                "ldpc_trace.hex": trace_lines, "reslice.hex": reslice_lines}
    for name, lines in contents.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("// generated by make -C model vectors, do not edit\n")
            handle.write("".join("// %s\n" % note for note in notes[name]))
            handle.write("\n".join(lines) + "\n")
        print("%-15s %5d lines" % (name, len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
