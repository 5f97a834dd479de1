import random

import receiver as rx
from channel import Transmitter, junk_frame, INTERLEAVE_STEP
from receiver import Cycle, FRAME_BEATS, LANES, LATENCY, WORDS, CUT_NONE, CUT_VALID, CUT_SOF
from symbols import DEFAULT, apply_write

OP_END = 0
OP_WRITE = 1
OP_REGISTER_RESET = 2
OP_SNAPSHOT = 3
OP_CLEAR = 4

# data of an OP_CLEAR line: [3:0] round kind, [4] clear bit of the (first) SNAPSHOT write, [5] clear
# bit of the second write of a pair, [11:8] register reset offset in reg_clk cycles, [23:16]
# section, [24] sweep round, [25] quiet round (no counter event near any copy)
ROUND_SNAPSHOT = 0
ROUND_PAIR = 1
ROUND_REGISTER_HELD = 2
ROUND_REGISTER_DROPPED = 3
ROUND_REGISTER_IDLE = 4
ROUND_CORE = 5
ROUND_PROBE = 6
ROUND_ALIGNED = 7

REGISTER_PERIOD = 10
WRITE_SETTLE = 100
RESEND_SETTLE = 150
CORE_RESET_SETTLE = 200
SNAPSHOT_QUIET = 80
SNAPSHOT_SPAN = 400
RESET_MARGIN_BEFORE = 4
RESET_MARGIN_AFTER = 8
BUBBLE = 1


class CaseError(Exception):
    pass


# soft values set by hand on top of the noisy channel, keyed by codeword and symbol
class Channel(Transmitter):
    def __init__(self, seed, sigma):
        super().__init__(seed, sigma)
        self.forced = {}

    def frame(self, f):
        beats = super().frame(f)
        for lane in range(LANES):
            for j, y in self.forced.get(f - INTERLEAVE_STEP * lane, {}).items():
                if j % LANES == lane:
                    beats[j // LANES][lane] = y
        return beats

    def received(self, k, lanes=range(LANES)):
        symbols = [0] * (FRAME_BEATS * LANES)
        for lane in lanes:
            beats = self.frame(k + INTERLEAVE_STEP * lane)
            for beat in range(FRAME_BEATS):
                symbols[LANES * beat + lane] = beats[beat][lane]
        return symbols


class Operation:
    def __init__(self, cycle, kind, address=0, data=0):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.certain = 0
        self.state = None


class Scenario:
    def __init__(self, name, seed, sigma, core_reset=60, register_reset=8):
        self.name = name
        self.rng = random.Random("%s:scenario" % seed)
        self.tx = Channel(seed, sigma)
        self.cells = []
        self.operations = []
        self.next_tx = 0
        self.intended = {}
        self.core_resets = []
        self.reset_core(0, core_reset)
        self.reset_registers(0, register_reset)

    # stimulus building
    def cell(self, c):
        while len(self.cells) <= c:
            self.cells.append([1, 1, 0, 0, 0])
        return self.cells[c]

    def drive(self, c, valid, sof, data):
        cell = self.cell(c)
        cell[2] = sof
        cell[3] = valid
        cell[4] = data

    def random_data(self):
        return self.rng.getrandbits(28)

    def reset_core(self, start, length):
        for c in range(start, start + length):
            self.cell(c)[0] = 0
        self.core_resets.append((start, start + length))

    def ready(self, start, length, pattern=None, probability=None):
        for c in range(start, start + length):
            if pattern is not None:
                value = pattern[(c - start) % len(pattern)]
            elif probability is not None:
                value = 1 if self.rng.random() < probability else 0
            else:
                value = 0
            self.cell(c)[1] = value

    def send(self, start, cut_beat=0, cut_kind=CUT_NONE, low_beats=None, junk=False):
        if junk:
            beats = junk_frame(self.rng)
            self.intended[start] = None
        else:
            beats = self.tx.frame(self.next_tx)
            self.intended[start] = self.next_tx
            self.next_tx += 1
        for beat in range(FRAME_BEATS):
            c = start + beat
            if cut_kind == CUT_SOF and beat >= cut_beat:
                break
            if cut_kind == CUT_VALID and beat >= cut_beat:
                end = FRAME_BEATS if low_beats is None else cut_beat + low_beats
                self.drive(c, 0 if beat < end else 1, 0, self.random_data())
                continue
            self.drive(c, 1, 1 if beat == 0 else 0, rx.pack_beat(beats[beat]))
        if cut_kind == CUT_SOF:
            self.send(start + cut_beat, junk=True)
        return start

    def stray(self, start, length, sof_without_valid=False):
        for c in range(start, start + length):
            if sof_without_valid:
                self.drive(c, 0, 1, self.random_data())
            else:
                self.drive(c, 1, 0, self.random_data())

    def write(self, cycle, address, data):
        self.operations.append(Operation(cycle, OP_WRITE, address, data))

    def reset_registers(self, cycle, length):
        self.operations.append(Operation(cycle, OP_REGISTER_RESET, 0, length))

    def snapshot(self, cycle):
        self.operations.append(Operation(cycle, OP_SNAPSHOT))

    def clear_round(self, cycle, kind, section, clear=False, second=False, offset=0, sweep=False, quiet=False):
        data = kind | clear << 4 | second << 5 | offset << 8 | section << 16 | sweep << 24 | quiet << 25
        self.operations.append(Operation(cycle, OP_CLEAR, 0, data))


class Record:
    def __init__(self, release, tx_codeword):
        self.release = release
        self.tx_codeword = tx_codeword
        self.states = None
        self.choice = 0
        self.decoded = None
        self.flags = 0


def ready_function(cells):
    def ready(c):
        return cells[c][1] if c < len(cells) else 1
    return ready


def threshold_states(scenario):
    states = [DEFAULT]
    changes = []
    for operation in sorted(scenario.operations, key=lambda o: o.cycle):
        if operation.kind == OP_WRITE:
            new = apply_write(states[-1], operation.address, operation.data)
            certain = operation.cycle + WRITE_SETTLE
        elif operation.kind == OP_REGISTER_RESET:
            new = DEFAULT
            certain = operation.cycle + REGISTER_PERIOD * operation.data + RESEND_SETTLE
        else:
            continue
        for start, end in scenario.core_resets:
            if start <= certain and operation.cycle <= end:
                certain = max(certain, end + CORE_RESET_SETTLE)
        states.append(new)
        operation.certain = certain
        operation.state = len(states) - 1
        changes.append(operation)
    return states, changes


def choose_states(first_beat, states, changes):
    prior = [o for o in changes if o.cycle <= first_beat]
    if not prior:
        return (0, 0), 0
    last = prior[-1]
    if len(prior) >= 2 and first_beat <= prior[-2].certain:
        raise CaseError("codeword at %d sits in two threshold windows" % first_beat)
    before, after = last.state - 1, last.state
    if states[before] == states[after]:
        return (after, after), 0
    if first_beat <= last.certain:
        return (before, after), 2
    return (before, after), 1


def build(scenario):
    stimulus = [Cycle(*cell) for cell in scenario.cells]
    epochs, events = rx.parse_input(stimulus)

    # intended outcome against the receiver rules
    accepted = {}
    for epoch_index, epoch in enumerate(epochs):
        for frame in epoch.frames:
            accepted[frame.sof] = (epoch_index, frame.index)
    for sof, tx in scenario.intended.items():
        if (tx is None) == (sof in accepted):
            raise CaseError("%s: frame at %d not handled as intended" % (scenario.name, sof))
    tx_frame = {}
    for sof, key in accepted.items():
        tx_frame[key] = scenario.intended.get(sof)
    for epoch_index, epoch in enumerate(epochs):
        frames = [tx_frame[(epoch_index, m)] for m in range(len(epoch.frames))]
        if any(b - a != 1 for a, b in zip(frames, frames[1:])):
            raise CaseError("%s: transmitter frames not consecutive" % scenario.name)

    # a snapshot holds the register port for about 30 reg_clk cycles
    ordered = sorted(scenario.operations, key=lambda o: o.cycle)
    for first, second in zip(ordered, ordered[1:]):
        if first.kind == OP_SNAPSHOT and second.cycle < first.cycle + SNAPSHOT_SPAN:
            raise CaseError("%s: op at %d within %d cycles of the snapshot at %d"
                            % (scenario.name, second.cycle, SNAPSHOT_SPAN, first.cycle))

    releases = rx.releases_of(epochs)
    states, changes = threshold_states(scenario)

    # output timing, ideal and with bubbles after stalls
    ready = ready_function(scenario.cells)
    for epoch_index in range(len(epochs)):
        group = [r for r in releases if r.epoch == epoch_index]
        ideal = rx.schedule_output(group, ready)
        slow = rx.schedule_output(group, ready, BUBBLE)
        for release in group:
            if release.lost:
                continue
            if ideal[release.index][0] != slow[release.index][0]:
                raise CaseError("%s: drop of codeword %d depends on output bubbles" % (scenario.name, release.index))
            release.dropped = ideal[release.index][0]
            if not release.dropped:
                release.first_transfer = ideal[release.index][1]
                release.last_transfer = ideal[release.index][2]
                release.last_transfer_late = slow[release.index][2]
                first, last = slow[release.index][1], slow[release.index][2]
                release.latency_checked = (first == release.release and last == release.last + LATENCY
                                           and all(ready(c) for c in range(release.release - 4, last + 1)))

    # resets must not split a codeword on the port
    for release in releases:
        end = epochs[release.epoch].end
        if end is None:
            continue
        if release.lost and release.release < end + RESET_MARGIN_AFTER:
            raise CaseError("%s: codeword released %d too close after reset %d" % (scenario.name, release.release, end))
        if not release.lost and not release.dropped and release.last_transfer_late > end - RESET_MARGIN_BEFORE:
            raise CaseError("%s: codeword ending %d too close before reset %d" % (scenario.name, release.last_transfer_late, end))
    for start, end in scenario.core_resets:
        for release in releases:
            if start <= release.first_beat <= end + CORE_RESET_SETTLE and any(release.symbols):
                raise CaseError("%s: codeword with data inside reset settling" % scenario.name)

    # decoding for the candidate threshold sets
    records = []
    cache = {}
    for release in releases:
        key = (release.epoch, release.index)
        record = Record(release, tx_frame[key] - rx.STARTUP_FRAMES)
        record.states, record.choice = choose_states(release.first_beat, states, changes)
        record.decoded = []
        for state in record.states:
            thresholds = states[state]
            if (key, thresholds) not in cache:
                cache[(key, thresholds)] = rx.decode_codeword(release.symbols, thresholds)
            record.decoded.append(cache[(key, thresholds)])
        if record.choice == 2 and (release.dropped or release.lost):
            raise CaseError("%s: dropped or lost codeword with uncertain thresholds" % scenario.name)
        record.flags = release.dropped | release.lost << 1 | release.latency_checked << 2
        records.append(record)

    # stimulus length covers every output and counter event
    end = len(scenario.cells)
    for release in releases:
        end = max(end, release.last + 250)
        if release.last_transfer is not None:
            end = max(end, release.last_transfer_late + 10)
    for operation in scenario.operations:
        end = max(end, operation.cycle + 200)
    end += 40
    scenario.cell(end - 1)
    stimulus = [Cycle(*cell) for cell in scenario.cells]

    counters = counter_values(epochs[-1], [r for r in records if r.release.epoch == len(epochs) - 1], None)
    snapshots = []
    for operation in sorted(scenario.operations, key=lambda o: o.cycle):
        if operation.kind != OP_SNAPSHOT:
            continue
        epoch_index = max(i for i, e in enumerate(epochs) if e.release <= operation.cycle)
        epoch = epochs[epoch_index]
        snapshots.append(counter_values(epoch, [r for r in records if r.release.epoch == epoch_index], operation.cycle))

    return {
        "scenario": scenario,
        "stimulus": stimulus,
        "events": events,
        "epochs": epochs,
        "tx_frame": tx_frame,
        "records": records,
        "states": states,
        "operations": sorted(scenario.operations, key=lambda o: o.cycle),
        "counters": counters,
        "snapshots": snapshots,
    }


def counter_values(epoch, records, at):
    totals = dict.fromkeys(rx.COUNTERS, 0)

    def add(name, start, end, amount=1):
        if at is not None:
            if start <= at + SNAPSHOT_QUIET and end >= at - 5 and amount:
                raise CaseError("counter %s changes near snapshot at %d" % (name, at))
            if end > at:
                return
        totals[name] += amount

    for frame in epoch.frames:
        add("accepted", frame.sof, frame.sof + 4)
        if frame.cut_kind != CUT_NONE:
            add("cut", frame.cut_cycle, frame.cut_cycle + 4)
    for c in epoch.ignored:
        add("ignored", c, c + 4)
    for record in records:
        release = record.release
        decoded = record.decoded[1 if record.choice == 1 else 0]
        add("bch_corrected", release.last + 11, release.last + 90, decoded.bch_count)
        add("bch_failed", release.last + 11, release.last + 90, int(decoded.failed))
        add("ldpc_corrected", release.last + 93, release.last + 242, decoded.ldpc_count)
        if release.lost:
            continue
        if release.dropped:
            add("dropped", release.release, release.release + 2)
        else:
            add("sent", release.last_transfer, release.last_transfer_late + 4)
    return [min(totals[name], 0xFFFF) for name in rx.COUNTERS]
