#!/usr/bin/env python3
import itertools
import random
import sys
import time

import bch
import galois
import ldpc
from cases import Scenario, build
from symbols import DEFAULT, LEVELS, hard_lsb, msb_llr

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-4s %-34s %s" % ("ok" if passed else "FAIL", name, detail))


def check_field():
    distinct = len(set(galois.EXP[:galois.ORDER]))
    report("field GF(2^9)", distinct == galois.ORDER, "alpha has order %d" % distinct)
    report("bch generator", bch.GENERATOR == 0xD612B79,
           "g = m1 m3 m5 = 0x%X, degree %d" % (bch.GENERATOR, bch.GENERATOR.bit_length() - 1))


def check_bch(rng):
    clean = True
    for _ in range(200):
        word = bch.encode([rng.randrange(2) for _ in range(bch.INFO)])
        noisy = [rng.randrange(2) for _ in range(bch.LENGTH)]
        clean &= bch.syndromes(word) == (0, 0, 0) and bch.syndromes(noisy) == bch.syndromes_horner(noisy)
    report("bch encode and syndromes", clean, "200 codewords have zero syndromes, 4-bit Horner agrees")

    def corrects(positions):
        error = [0] * bch.LENGTH
        for j in positions:
            error[j] = 1
        result = bch.decode(error)
        return not result.failed and result.roots == sorted(positions) and result.count == len(positions)

    singles = [(j,) for j in range(bch.LENGTH)]
    doubles = list(itertools.combinations(range(bch.LENGTH), 2))
    triples = [tuple(rng.sample(range(bch.LENGTH), 3)) for _ in range(20000)]
    triples += [(0, 1, 2), (253, 254, 255), (0, 128, 255), (228, 229, 230)]
    for name, patterns in (("1 error", singles), ("2 errors", doubles), ("3 errors", triples)):
        failures = sum(1 for p in patterns if not corrects(p))
        report("bch corrects " + name, failures == 0, "%d patterns, %d not corrected" % (len(patterns), failures))

    outcomes = {}
    landed = True
    for weight in (4, 5, 6):
        for _ in range(3000):
            error = [0] * bch.LENGTH
            for j in rng.sample(range(bch.LENGTH), weight):
                error[j] = 1
            result = bch.decode(error)
            if not result.failed:
                for j in result.flips:
                    error[j] ^= 1
                landed &= bch.syndromes(error) == (0, 0, 0) and sum(error) >= 7
            key = "case d" if result.case == "d" else "root count" if result.failed else "miscorrected"
            outcomes[(weight, key)] = outcomes.get((weight, key), 0) + 1
    report("bch 4 to 6 errors", landed, "every unflagged result is a codeword at distance 7 or more")
    for weight in (4, 5, 6):
        print("     %d errors, 3000 patterns: %s" % (weight, ", ".join(
            "%s %d" % (key, outcomes.get((weight, key), 0)) for key in ("root count", "case d", "miscorrected"))))


def check_ldpc(rng):
    weights = [sum(1 for l in range(ldpc.LAYERS) if ldpc.SHIFTS[l][c] is not None) for c in range(ldpc.COLUMNS)]
    empty = all(ldpc.SHIFTS[c % 4][c] is None for c in range(ldpc.COLUMNS))
    report("ldpc column weight", weights == [3] * 16 and empty, "weight 3 everywhere, column c empty in layer c mod 4")

    four_cycles = 0
    for c1, c2 in itertools.combinations(range(ldpc.COLUMNS), 2):
        for l1, l2 in itertools.combinations(range(ldpc.LAYERS), 2):
            shifts = [ldpc.SHIFTS[l1][c1], ldpc.SHIFTS[l2][c1], ldpc.SHIFTS[l1][c2], ldpc.SHIFTS[l2][c2]]
            if None not in shifts and (shifts[0] - shifts[1] - shifts[2] + shifts[3]) % ldpc.BLOCK == 0:
                four_cycles += 1
    report("ldpc girth", four_cycles == 0, "no 4-cycle, girth >= 6")

    report("ldpc parity part rank", ldpc.PARITY_INVERSE is not None, "columns 12..15 have full rank 64, rate 3/4")

    once = all(sorted(v for row in ldpc.CHECK_ROWS[16 * l:16 * l + 16] for v in row) ==
               sorted(16 * c + i for c in ldpc.layer_columns(l) for i in range(16)) for l in range(ldpc.LAYERS))
    report("ldpc layers", once, "each layer touches each of its variables once")

    good = True
    for _ in range(200):
        word = ldpc.encode([rng.randrange(2) for _ in range(ldpc.INFO)])
        good &= ldpc.check(word)
    report("ldpc encode", good, "200 codewords satisfy all 64 checks")

    clean = True
    for _ in range(200):
        word = ldpc.encode([rng.randrange(2) for _ in range(ldpc.INFO)])
        result = ldpc.decode([-7 if bit else 7 for bit in word])
        clean &= result.decisions == word and result.corrected == 0
    report("ldpc noiseless decode", clean, "200 codewords at |LLR| 7 decode to themselves")


def check_symbols():
    levels = all(hard_lsb(LEVELS[(m, l)], DEFAULT) == l and (msb_llr(LEVELS[(m, l)], l, DEFAULT) < 0) == m
                 and abs(msb_llr(LEVELS[(m, l)], l, DEFAULT)) == 7 for m in (0, 1) for l in (0, 1))
    report("gray levels", levels, "nominal levels slice to their bits with |LLR| 7 at defaults")


def check_chain():
    scenario = Scenario("noiseless", 11, 0.0)
    for i in range(44):
        scenario.send(100 + 67 * i)
    built = build(scenario)
    total = 0
    clean = 0
    for record in built["records"]:
        if record.tx_codeword < 0:
            continue
        total += 1
        msb, lsb = scenario.tx.codeword(record.tx_codeword)
        decoded = record.decoded[0]
        stream = lsb[:bch.INFO] + msb[:ldpc.INFO]
        payload = sum(bit << i for i, bit in enumerate(stream))
        status = record.release.status(decoded.failed)
        clean += (decoded.payload == payload and not decoded.failed and decoded.bch_count == 0
                  and decoded.ldpc_count == 0 and status & 0x0F == 0)
    report("encode to noiseless decode", total > 0 and clean == total,
           "%d of %d codewords past startup come out clean" % (clean, total))


def main():
    started = time.time()
    rng = random.Random("self check")
    check_field()
    check_symbols()
    check_bch(rng)
    check_ldpc(rng)
    check_chain()
    passed = all(results)
    print("%s: %d checks, %d failed, %.1f s" % ("PASS" if passed else "FAIL", len(results),
                                               results.count(False), time.time() - started))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
