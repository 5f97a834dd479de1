#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

import bch
import galois
import ldpc
import receiver as rx
from cases import Scenario, CaseError, SNAPSHOT_SPAN, REGISTER_PERIOD, build, threshold_states, choose_states
from cases import ROUND_SNAPSHOT, ROUND_PAIR, ROUND_REGISTER_HELD, ROUND_REGISTER_DROPPED, ROUND_REGISTER_IDLE, ROUND_CORE
from cases import ROUND_PROBE, ROUND_ALIGNED
from receiver import CUT_VALID, CUT_SOF
from symbols import DEFAULT, ADDRESS_SLICE, ADDRESS_INNER, ADDRESS_OUTER, pack_pair
from writer import write_run

SPACING = 67
FIRST_SOF = 100
ALTERNATE_SPACING = 120


def steady(scenario, start, count, spacing):
    for i in range(count):
        scenario.send(start + i * spacing)
    return start + count * spacing


def workload():
    scenario = Scenario("workload", 1, 6.0)
    scenario.tx.bursts = {5: [(40, 8)], 17: [(100, 12)], 30: [(200, 6)], 41: [(3, 10)]}
    steady(scenario, FIRST_SOF, 48, SPACING)
    return scenario


def spacing68():
    scenario = Scenario("spacing68", 2, 6.3)
    scenario.tx.bursts = {12: [(60, 9)], 36: [(150, 11)]}
    steady(scenario, FIRST_SOF, 44, 68)
    return scenario


def spacing72():
    scenario = Scenario("spacing72", 3, 6.0)
    scenario.tx.bursts = {20: [(0, 8)], 38: [(240, 16)]}
    start = FIRST_SOF
    for count, gap in ((10, 500), (10, 800), (12, 400), (12, 0)):
        start = steady(scenario, start, count, 72) + gap
    return scenario


def backpressure():
    scenario = Scenario("backpressure", 4, 6.0)
    scenario.tx.bursts = {25: [(90, 10)]}
    end = steady(scenario, FIRST_SOF, 44, SPACING)

    # release k of this run is at 417 + 67k; each long stall starts 40 cycles after a
    # release and ends 10 cycles before one, so every drop decision has a clear margin
    def release(k):
        return FIRST_SOF + 63 + 254 + SPACING * k

    scenario.ready(600, 600, probability=0.8)
    scenario.ready(release(12) + 40, release(17) - 10 - release(12) - 40)
    scenario.ready(1700, 400, pattern=[1, 1, 1, 0])
    scenario.ready(release(26) + 40, release(33) - 10 - release(26) - 40)
    scenario.ready(2700, end + 300 - 2700, probability=0.9)
    return scenario


def input_errors():
    scenario = Scenario("input_errors", 5, 6.0)

    # sof inside the 4 edges after reset release, then the first acceptable one
    scenario.send(62, junk=True)
    t = scenario.send(64)

    t = scenario.send(t + SPACING)
    t = scenario.send(t + SPACING)
    t = scenario.send(t + SPACING, cut_beat=1, cut_kind=CUT_VALID)
    t = scenario.send(t + SPACING)
    t = scenario.send(t + SPACING, cut_beat=17, cut_kind=CUT_SOF)

    # early sof right after a frame, next frame accepted inside the ignored one
    t = scenario.send(t + SPACING)
    scenario.send(t + 64, junk=True)
    t = scenario.send(t + SPACING)
    t = scenario.send(t + 70)
    scenario.send(t + 66, junk=True)
    t = scenario.send(t + 130)

    # short sym_valid drop, then sof during the erasure fill
    t = scenario.send(t + SPACING, cut_beat=33, cut_kind=CUT_VALID, low_beats=1)
    scenario.send(t + 50, junk=True)
    t = scenario.send(t + SPACING, cut_beat=63, cut_kind=CUT_SOF)
    t = scenario.send(t + SPACING, cut_beat=62, cut_kind=CUT_VALID)

    # stray beats without sof, and sof without sym_valid
    t = scenario.send(t + SPACING)
    scenario.stray(t + 64, 3)
    t = scenario.send(t + SPACING)
    scenario.stray(t + 65, 1, sof_without_valid=True)
    t = scenario.send(t + SPACING, cut_beat=2, cut_kind=CUT_SOF)
    scenario.send(t + 64, junk=True)
    t = scenario.send(t + SPACING, cut_beat=40, cut_kind=CUT_VALID, low_beats=3)
    scenario.send(t + 43, junk=True)
    scenario.send(t + 63, junk=True)

    cuts = {20: (5, CUT_VALID, None), 26: (31, CUT_SOF, None), 30: (48, CUT_VALID, 2),
            34: (60, CUT_SOF, None), 38: (1, CUT_SOF, None), 41: (12, CUT_VALID, 1)}
    for frame in range(17, 46):
        spacing = SPACING + (frame % 3)
        beat, kind, low = cuts.get(frame, (0, 0, None))
        t = scenario.send(t + spacing, cut_beat=beat, cut_kind=kind, low_beats=low)
        if frame == 22:
            scenario.send(t + 65, junk=True)
    return scenario


# set chosen symbols of codeword k to a fixed value, one more at a time, until its port data
# under the first threshold set differs from that under each of the others
def force_apart(tx, k, lanes, sets, chosen, value, name):
    msb, lsb = tx.codeword(k)
    candidates = [j for j in range(bch.LENGTH) if j % rx.LANES in lanes and chosen(msb[j], lsb[j])]
    random.Random("%s:%d" % (name, k)).shuffle(candidates)
    for count in range(1, len(candidates) + 1):
        tx.forced[k] = {j: value(msb[j]) for j in candidates[:count]}
        symbols = tx.received(k, lanes)
        decoded = [rx.decode_codeword(symbols, thresholds) for thresholds in sets]
        if all(d.words != decoded[0].words for d in decoded[1:]):
            return count
    raise CaseError("%s: no forced symbols set codeword %d apart" % (name, k))


def registers():
    scenario = Scenario("registers", 6, 6.0)
    sof = [FIRST_SOF + SPACING * i for i in range(36)]
    sof += [sof[-1] + SPACING + 900 + SPACING * i for i in range(20)]

    # threshold writes in several phases of a frame, past the startup codewords
    scenario.write(sof[32], ADDRESS_SLICE, 29)
    scenario.write(sof[35] + 9, ADDRESS_INNER, pack_pair((6, 12, 18)))

    # snapshot and write with no traffic
    scenario.snapshot(sof[35] + 400)
    scenario.write(sof[35] + 400 + SNAPSHOT_SPAN, ADDRESS_OUTER, pack_pair((20, 30, 44)))

    scenario.write(sof[38] + 30, ADDRESS_SLICE, 35)
    scenario.write(sof[41] + 60, ADDRESS_INNER, pack_pair((3, 7, 11)))
    scenario.write(sof[44] + 45, ADDRESS_OUTER, pack_pair((22, 34, 42)))
    scenario.write(sof[48] + 5, ADDRESS_SLICE, 32)
    scenario.write(sof[52] + 62, ADDRESS_INNER, pack_pair((4, 8, 12)))

    # inner pairs that alternate from one codeword to the next, each write certain before the
    # next first beat, so that a codeword sliced with a neighbour's entry shows it
    tail = [sof[-1] + 300 + ALTERNATE_SPACING * i for i in range(7)]
    for i, start in enumerate(tail[:-1]):
        pair = (20, 24, 28) if i % 2 == 0 else (4, 8, 12)
        scenario.write(start + rx.FIRST_BEAT_DELAY + 3, ADDRESS_INNER, pack_pair(pair))
    states, changes = threshold_states(scenario)
    sets = []
    for start in tail:
        (before, after), choice = choose_states(start + rx.FIRST_BEAT_DELAY, states, changes)
        if choice == 2:
            raise CaseError("registers: alternating codeword at %d has no certain set" % start)
        sets.append(states[after if choice == 1 else before])
    for i, own in enumerate(sets):
        others = [sets[n] for n in (i - 1, i + 1) if 0 <= n < len(sets)]
        force_apart(scenario.tx, len(sof) + i - rx.STARTUP_FRAMES, range(rx.LANES), [own] + others,
                    lambda msb, lsb: lsb == 1, lambda msb: -16 if msb else 16, "registers:inner")

    for start in sof + tail:
        scenario.send(start)
    return scenario


# error patterns chosen by their decoder outcome
def bch_pattern(rng, weight, outcome, fixed=()):
    while True:
        positions = sorted(set(fixed) | set(rng.sample(range(bch.LENGTH), weight - len(fixed))))
        if len(positions) != weight:
            continue
        error = [0] * bch.LENGTH
        for j in positions:
            error[j] = 1
        case, _, degree = bch.locator(*bch.syndromes(error))
        if outcome == "case_d":
            if case == "d":
                return positions
            continue
        if case == "d" or (outcome == "degree2" and degree != 2):
            continue
        result = bch.decode(error)
        if outcome == "correct" and result.roots == positions:
            return positions
        if outcome in ("roots", "degree2") and result.failed:
            return positions
        if outcome == "wrong" and not result.failed and result.roots != positions:
            return positions


BCH_PLAN = [(1, "correct", (0,)), (2, "correct", ()), (3, "correct", (255,)), (3, "correct", (228, 229)),
            (4, "roots", ()), (4, "case_d", ()), (5, "roots", ()), (6, "roots", ()),
            (4, "wrong", ()), (5, "case_d", ()), (6, "case_d", ()), (5, "degree2", ())]


# parity positions whose syndromes add up to the target (S1, S3, S5)
def parity_solution(target):
    basis = {}
    for j in range(bch.INFO, bch.LENGTH):
        s1, s3, s5 = bch.POSITION_SYNDROMES[j]
        vector, members = s1 | s3 << 9 | s5 << 18, 1 << j
        for bit in reversed(range(3 * 9)):
            if not vector >> bit & 1:
                continue
            if bit not in basis:
                basis[bit] = (vector, members)
                break
            vector ^= basis[bit][0]
            members ^= basis[bit][1]
    vector = target[0] | target[1] << 9 | target[2] << 18
    members = 0
    for bit in reversed(range(3 * 9)):
        if vector >> bit & 1:
            vector ^= basis[bit][0]
            members ^= basis[bit][1]
    return [j for j in range(bch.LENGTH) if members >> j & 1]


# a failed frame whose search flips exactly the given positions: the locator gets its other
# roots at exponents beyond the shortened length, so the search never reaches them
def failing_pattern(flips, outside):
    target = [0, 0, 0]
    for exponent in outside:
        for i, value in enumerate((galois.alpha(exponent), galois.alpha(3 * exponent), galois.alpha(5 * exponent))):
            target[i] ^= value
    positions = sorted(set(flips) ^ set(parity_solution(target)))
    error = [0] * bch.LENGTH
    for j in positions:
        error[j] = 1
    result = bch.decode(error)
    assert result.failed and result.flips == sorted(flips), (flips, outside)
    return positions


# failed frames whose restore depends on the beats that carried flips, around passing ones
FAILING_PLAN = [((83, 84), (300,)), ((), (300,)), ((130,), (280, 450)), ((8, 9, 10), ()),
                ((101, 102), (400,)), ((), (266, 301)), ((0, 228), (260,)), ((33,), (500,)),
                ((5, 200), (350,)), ((120, 124), (270,)), ((60,), ()), ((224, 227), (310,)),
                ((107,), (290,)), ((99, 150), (330,))]


def bch_limits():
    scenario = Scenario("bch_limits", 7, 2.0)
    rng = random.Random("bch_limits:patterns")
    scenario.bch_plan = {}
    scenario.bch_flips = {}
    for k, (weight, outcome, fixed) in enumerate(BCH_PLAN):
        scenario.tx.lsb_errors[k] = bch_pattern(rng, weight, outcome, fixed)
        scenario.bch_plan[k] = outcome
    for k, (flips, outside) in enumerate(FAILING_PLAN, len(BCH_PLAN)):
        if outside:
            scenario.tx.lsb_errors[k] = failing_pattern(flips, outside)
            scenario.bch_plan[k] = "failed_flips"
        else:
            scenario.tx.lsb_errors[k] = list(flips)
            scenario.bch_plan[k] = "correct"
        scenario.bch_flips[k] = list(flips)
    steady(scenario, FIRST_SOF, 32 + len(BCH_PLAN) + len(FAILING_PLAN), SPACING)
    return scenario


def check_bch_plan(scenario, built):
    for record in built["records"]:
        outcome = scenario.bch_plan.get(record.tx_codeword)
        if outcome is None:
            continue
        result = record.decoded[0].bch
        expected = sorted(scenario.tx.lsb_errors[record.tx_codeword])
        if record.tx_codeword in scenario.bch_flips and result.flips != scenario.bch_flips[record.tx_codeword]:
            raise CaseError("bch_limits: codeword %d flips %s" % (record.tx_codeword, result.flips))
        good = {"correct": not result.failed and result.roots == expected,
                "failed_flips": result.failed,
                "roots": result.failed and result.case == "b",
                "degree2": result.failed and result.case == "b" and result.degree == 2,
                "case_d": result.failed and result.case == "d",
                "wrong": not result.failed and result.roots != expected}[outcome]
        if not good:
            raise CaseError("bch_limits: codeword %d is not %s" % (record.tx_codeword, outcome))


# noise at the limit of three min-sum iterations, where a wrong message in any row changes decisions
def ldpc_limits():
    scenario = Scenario("ldpc_limits", 11, 12.0)
    steady(scenario, FIRST_SOF, 32 + 16, SPACING)
    return scenario


# a core reset cycle that splits no codeword on the payload port (pay_ready high)
def quiet_reset(sofs, low, high):
    for cycle in range(low, high):
        if all(s + 63 + 280 <= cycle - 4 or s + 63 + 254 >= cycle + 8 for s in sofs):
            return cycle
    raise CaseError("no quiet reset cycle in %d .. %d" % (low, high))


def reset_core():
    scenario = Scenario("reset_core", 8, 6.0)
    scenario.write(150, ADDRESS_SLICE, 30)
    sofs = [300 + SPACING * i for i in range(15)]
    for start in sofs:
        scenario.send(start)

    # mid-frame reset, sof in the first edges after it, first acceptable sof
    reset = quiet_reset(sofs, sofs[-1] + 5, sofs[-1] + 60)
    scenario.reset_core(reset, 50)
    release = reset + 50
    scenario.send(release + 2, junk=True)
    sofs = [release + 4 + SPACING * i for i in range(16)]
    for start in sofs:
        scenario.send(start)
    scenario.write(sofs[5] + 20, ADDRESS_INNER, pack_pair((5, 9, 14)))

    # reset between frames, a write in its first cycle after, then a snapshot of zeros
    reset = quiet_reset(sofs, sofs[-1] + 90, sofs[-1] + 300)
    scenario.reset_core(reset, 48)
    release = reset + 48
    scenario.write(release, ADDRESS_OUTER, pack_pair((26, 33, 41)))
    scenario.snapshot(release + 100)
    end = steady(scenario, release + 200, 42, SPACING)

    # core resets at beats 16 to 23 of an accepted frame, one beat of the eight that fill a
    # deinterleaver word each, after the port has sent the frames before. Each reset is followed by
    # 14 frames, the first cut by sym_valid low from beat 56 + phase, in its last word. Codeword 8 of
    # the epoch takes lane 3 from that frame and so carries input_error, and codewords 0 to 7 carry
    # startup with lane 3's words as erasures, which needs bank 3 filled anew from the reset.
    host = end + 400
    scenario.send(host)
    for phase in range(8):
        reset = quiet_reset([host], host + 16 + phase, host + 17 + phase)
        scenario.reset_core(reset, 48)
        sofs = [reset + 48 + 4 + SPACING * i for i in range(14)]
        scenario.send(sofs[0], cut_beat=56 + phase, cut_kind=CUT_VALID)
        for start in sofs[1:]:
            scenario.send(start)
        host = sofs[-1]
    return scenario


def reset_reg():
    scenario = Scenario("reset_reg", 9, 6.5)
    scenario.write(150, ADDRESS_SLICE, 29)
    sofs = [300 + SPACING * i for i in range(40)]
    sofs += [sofs[-1] + 1100 + SPACING * i for i in range(12)]
    for start in sofs:
        scenario.send(start)
    scenario.write(sofs[35] + 40, ADDRESS_INNER, pack_pair((5, 10, 15)))

    # snapshot, register reset and a write in its first cycle after, all in an input gap
    gap = sofs[39] + 63
    scenario.snapshot(gap + 300)
    scenario.reset_registers(gap + 300 + SNAPSHOT_SPAN, 8)
    scenario.write(gap + 300 + SNAPSHOT_SPAN + 8 * 10, ADDRESS_SLICE, 35)

    # register reset at minimum length in mid-traffic
    scenario.reset_registers(sofs[45] + 9 - 30, 6)
    return scenario


def reset_both():
    scenario = Scenario("reset_both", 10, 6.0, core_reset=48, register_reset=6)
    scenario.write(300, ADDRESS_SLICE, 28)
    scenario.write(450, ADDRESS_OUTER, pack_pair((26, 34, 42)))
    sofs = [600 + SPACING * i for i in range(18)]
    for start in sofs:
        scenario.send(start)

    # both resets together at minimum length in mid-traffic
    reset = quiet_reset(sofs, sofs[-1] + 5, sofs[-1] + 70)
    scenario.reset_core(reset, 48)
    scenario.reset_registers(reset, 6)
    release = reset + 48
    scenario.snapshot(release + 110)
    sofs = [release + 250 + SPACING * i for i in range(42)]
    for start in sofs:
        scenario.send(start)
    scenario.write(sofs[36] + 3, ADDRESS_SLICE, 34)

    # register domain held in reset across a core reset, so no resend comes and the core slices
    # the first full codewords after it with its own defaults. Their symbols at |y| = b1 of the
    # inner pair make the port data depend on that breakpoint.
    scenario.write(sofs[-1] + 100, ADDRESS_SLICE, 32)
    reset = quiet_reset(sofs, sofs[-1] + 300, sofs[-1] + 600)
    release = reset + 48
    sofs = [release + 4 + SPACING * i for i in range(36)]
    held = sofs[rx.STARTUP_FRAMES + 1] + rx.FIRST_BEAT_DELAY + 100 - (reset - 20)
    scenario.reset_registers(reset - 20, held // REGISTER_PERIOD)
    scenario.reset_core(reset, 48)
    inner = DEFAULT.inner
    for m in (rx.STARTUP_FRAMES, rx.STARTUP_FRAMES + 1):
        force_apart(scenario.tx, scenario.next_tx + m - rx.STARTUP_FRAMES, range(rx.LANES),
                    [DEFAULT, DEFAULT._replace(inner=(inner[0] + 1,) + inner[1:])],
                    lambda msb, lsb: lsb == 1, lambda msb: -inner[0] if msb else inner[0], "reset_both:default")
    for start in sofs:
        scenario.send(start)
    return scenario


# counter clear: sweep rounds are 35 reg_clk cycles apart, and since 350 mod 67 = 15 the copy
# walks through all 67 phases of the frame in 67 rounds
CLEAR_ROUND = 350
CLEAR_PAIR_ROUND = 410
CLEAR_QUIET = 380
CLEAR_STALL_QUIET = 440
CLEAR_RESUME = 100
CLEAR_NEXT = 300
CUT_BEAT = 63
CUT_SYMBOLS = range(rx.LANES * CUT_BEAT, bch.LENGTH)
WEAK_SYMBOLS = 6
HEAVY_FRAMES = 496
HEAVY_SPACING = 77
HEAVY_SHIFT = 11
HEAVY_GROUP = 30
HEAVY_PROBES = 20

# channel LLRs of a codeword in which three min-sum iterations turn 152 hard decisions, two bits a
# node (0 to 3 for -7, -1, 1 and 7, node v in bits 2v + 1 and 2v), found by a local search on
# ldpc.decode; the nodes whose LSB is 0 in the BCH codeword of all-ones information are at 7
HEAVY_LLRS = 0x0d07c454314b4165594d55b933b8240357515555555556555565585535d3bda055455555555555755d45d575a00d2a6d556557d4555e9575555455560c990205


# a codeword whose LSBs under a cut at beat 63 are 1, since the erasures slice to 1, with six weak
# MSBs of the wrong sign and three LSB errors that BCH corrects, or four that make it fail
def clear_codeword(tx, rng, k, failing):
    while True:
        lsb = bch.encode([rng.randrange(2) for _ in range(bch.INFO)])
        if all(lsb[j] for j in CUT_SYMBOLS):
            break
    msb = ldpc.encode([rng.randrange(2) for _ in range(ldpc.INFO)])
    tx.codewords[k] = (msb, lsb)
    inner = [j for j in range(CUT_SYMBOLS[0]) if lsb[j]]
    weak = rng.sample(inner, WEAK_SYMBOLS)
    tx.forced[k] = {j: -2 if msb[j] else 2 for j in weak}
    others = [j for j in range(CUT_SYMBOLS[0]) if j not in weak]
    while True:
        errors = sorted(rng.sample(others, 4 if failing else 3))
        result = bch.decode([int(j in errors) for j in range(bch.LENGTH)])
        if result.failed if failing else result.roots == errors:
            break
    tx.lsb_errors[k] = errors


def heavy_codeword(tx, k):
    lsb = bch.encode([1] * bch.INFO)
    tx.codewords[k] = (ldpc.encode([0] * ldpc.INFO), lsb)
    forced = {}
    for j in range(bch.LENGTH):
        llr = (-7, -1, 1, 7)[HEAVY_LLRS >> (2 * j) & 3]
        if lsb[j]:
            forced[j] = {-7: 16, -1: 2, 1: -2, 7: -16}[llr]
        elif abs(llr) == 7:
            forced[j] = 48 if llr < 0 else -48
        else:
            raise CaseError("counter_clear: weak LLR on an outer symbol")
    tx.forced[k] = forced


def counter_clear():
    scenario = Scenario("counter_clear", 12, 2.0)
    rng = random.Random("counter_clear:codewords")
    frames = []
    rounds = []

    def traffic(start, count, design, cut=True, spacing=SPACING):
        for i in range(count):
            frames.append((start + spacing * i, design, cut))
        return start + spacing * (count - 1)

    def until(start, end):
        return (end - start) // SPACING + 1

    # sustained traffic with the output flowing: each frame is cut at its last beat and followed
    # by an ignored sof, and each codeword has BCH corrections and LDPC corrections
    sweep = FIRST_SOF + 34 * SPACING
    for s in range(67):
        rounds.append((sweep + CLEAR_ROUND * s, ROUND_SNAPSHOT, 1, dict(clear=True, sweep=True)))

    # pairs of writes in the four orders, and snapshots without clear
    orders = [(True, True), (True, False), (False, True), (False, False)]
    tail = sweep + CLEAR_ROUND * 67
    pairs = 0
    for i in range(20):
        cycle = tail + CLEAR_PAIR_ROUND * i
        if i % 5 == 4:
            rounds.append((cycle, ROUND_SNAPSHOT, 3, {}))
            continue
        first, second = orders[pairs % 4]
        rounds.append((cycle, ROUND_PAIR, 4, dict(clear=first, second=second)))
        pairs += 1
    end = tail + CLEAR_PAIR_ROUND * 20
    last = traffic(FIRST_SOF, until(FIRST_SOF, end), "correct")
    quiet = last + CLEAR_QUIET
    rounds.append((quiet, ROUND_SNAPSHOT, 4, dict(clear=True, quiet=True)))

    # sustained traffic with the output stalled: every codeword fails BCH and is dropped
    start = quiet + CLEAR_RESUME
    sweep = start + 63 + rx.RELEASE_DELAY + 3 * SPACING
    for s in range(67):
        rounds.append((sweep + CLEAR_ROUND * s, ROUND_SNAPSHOT, 2, dict(clear=True, sweep=True)))
    last = traffic(start, until(start, sweep + CLEAR_ROUND * 67), "failing")
    stall = start + 300
    scenario.ready(stall, last + 63 + rx.RELEASE_DELAY + 20 - stall)
    quiet = last + CLEAR_STALL_QUIET
    rounds.append((quiet, ROUND_SNAPSHOT, 2, dict(clear=True, quiet=True)))

    # register resets 0 to 2 cycles into a SNAPSHOT write with clear, and one on an idle bus. The
    # held write before the idle reset leaves the request toggle at 1 with the clear bit set, so the
    # toggle falls with that reset.
    start = quiet + CLEAR_RESUME
    steps = [(ROUND_REGISTER_HELD, 0), (ROUND_REGISTER_DROPPED, 0), (ROUND_REGISTER_HELD, 1),
             (ROUND_REGISTER_DROPPED, 1), (ROUND_REGISTER_DROPPED, 2), (ROUND_REGISTER_HELD, 2),
             (ROUND_REGISTER_IDLE, 0)]
    for kind, offset in steps:
        last = traffic(start, 3, "correct")
        cycle = last + CLEAR_QUIET
        rounds.append((cycle, kind, 5, dict(clear=kind != ROUND_REGISTER_IDLE, offset=offset, quiet=True)))
        start = cycle + CLEAR_NEXT

    # core reset inside a frame, during a SNAPSHOT write with clear
    last = traffic(start, 4, "correct", cut=False)
    reset = quiet_reset([frame[0] for frame in frames], last + 10, last + 60)
    rounds.append((reset - 16, ROUND_CORE, 6, dict(clear=True)))
    scenario.reset_core(reset, 48)

    # no clear until LDPC_CORRECTED saturates. 77 cycles are seven LDPC loops, so the codewords
    # of each decoding phase wait alike and end at one cycle after their last beat. Snapshots
    # without clear find that cycle, and the clear at 0xFFFF is placed on it. reg_clk edges fall on
    # every tenth core cycle and meet the codewords of one phase on one parity only, so every
    # 30th frame comes one LDPC loop (11 cycles) late.
    start = reset + 48 + CLEAR_RESUME
    sof = start
    for group in range(0, HEAVY_FRAMES, HEAVY_GROUP):
        last = traffic(sof, min(HEAVY_GROUP, HEAVY_FRAMES - group), "heavy", cut=False, spacing=HEAVY_SPACING)
        sof = last + HEAVY_SPACING + HEAVY_SHIFT
    for probe in range(HEAVY_PROBES):
        rounds.append((start + HEAVY_SPACING * (30 + 18 * probe), ROUND_PROBE, 7, {}))
    rounds.append((start + HEAVY_SPACING * (HEAVY_FRAMES - 30), ROUND_ALIGNED, 7, dict(clear=True)))
    quiet = last + CLEAR_QUIET
    rounds.append((quiet, ROUND_SNAPSHOT, 7, dict(clear=True, quiet=True)))

    # core reset later in the write, then clears that count from the reset
    last = traffic(quiet + CLEAR_NEXT, 4, "correct", cut=False)
    reset = quiet_reset([frame[0] for frame in frames], last + 10, last + 60)
    rounds.append((reset - 26, ROUND_CORE, 6, dict(clear=True)))
    scenario.reset_core(reset, 48)
    start = reset + 48 + CLEAR_RESUME
    last = traffic(start, 12, "correct")
    rounds.append((start + SPACING * 3 + 30, ROUND_SNAPSHOT, 3, {}))
    rounds.append((start + SPACING * 8 + 30, ROUND_SNAPSHOT, 6, dict(clear=True)))
    rounds.append((last + CLEAR_QUIET, ROUND_SNAPSHOT, 6, dict(clear=True, quiet=True)))

    # codewords by the frame that releases them, which is 32 frames after their first lane
    for f, (_, design, _) in enumerate(frames):
        k = f - rx.STARTUP_FRAMES
        if design == "heavy":
            heavy_codeword(scenario.tx, k)
        elif k >= 0:
            clear_codeword(scenario.tx, rng, k, design == "failing")
    heavy = [f - rx.STARTUP_FRAMES for f, frame in enumerate(frames) if frame[1] == "heavy"]
    if rx.decode_codeword(scenario.tx.received(heavy[-1]), DEFAULT).ldpc_count != 152:
        raise CaseError("counter_clear: the heavy codeword does not give 152 LDPC corrections")
    for sof, design, cut in frames:
        if cut:
            scenario.send(sof, cut_beat=CUT_BEAT, cut_kind=CUT_VALID)
            scenario.send(sof + rx.FRAME_BEATS, junk=True)
        else:
            scenario.send(sof)
    for cycle, kind, section, options in rounds:
        scenario.clear_round(cycle, kind, section, **options)
    return scenario


RUNS = {
    "workload": workload,
    "spacing68": spacing68,
    "spacing72": spacing72,
    "backpressure": backpressure,
    "input_errors": input_errors,
    "registers": registers,
    "bch_limits": bch_limits,
    "ldpc_limits": ldpc_limits,
    "reset_core": reset_core,
    "reset_reg": reset_reg,
    "reset_both": reset_both,
    "counter_clear": counter_clear,
}


def summary_lines(run, built):
    lines = ["run %s: %d cycles, %d codewords" % (run, len(built["stimulus"]), len(built["records"]))]
    for record in built["records"]:
        release = record.release
        for which, decoded in enumerate(record.decoded):
            if which == 1 and record.states[0] == record.states[1]:
                continue
            lines.append("  cw %4d idx %3d T %6d state %d choice %d flags %d bch case %s deg %d roots %s fail %d count %d ldpc %3d status %02x" % (
                record.tx_codeword, release.index, release.last, record.states[which], record.choice,
                record.flags, decoded.bch.case, decoded.bch.degree, decoded.bch.roots, decoded.failed,
                decoded.bch_count, decoded.ldpc_count, release.status(decoded.failed)))
    lines.append("  counters " + " ".join("%s=%d" % (n, v) for n, v in zip(rx.COUNTERS, built["counters"])))
    for values in built["snapshots"]:
        lines.append("  snapshot " + " ".join("%s=%d" % (n, v) for n, v in zip(rx.COUNTERS, values)))
    return lines


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--summary", default=None)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    summary = []
    for run in arguments.runs:
        started = time.time()
        try:
            scenario = RUNS[run]()
            built = build(scenario)
            if run == "bch_limits":
                check_bch_plan(scenario, built)
        except CaseError as error:
            print("error: %s" % error)
            return 1
        write_run(os.path.join(arguments.out, run), run, built)
        summary += summary_lines(run, built)
        print("%-13s %5d cycles %3d codewords  %.1f s" % (run, len(built["stimulus"]), len(built["records"]), time.time() - started))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
