from collections import namedtuple

import bch
import ldpc
from symbols import hard_lsb, msb_llr, to_signed

FRAME_BEATS = 64
LANES = 4
MIN_SPACING = 67
ACCEPT_AFTER_RESET = 4
STARTUP_FRAMES = 32
BANK_DELAY = [32, 24, 16, 8]
FIRST_BEAT_DELAY = 9
RELEASE_DELAY = 254
LATENCY = 280
WORDS = 27
STREAM_BITS = WORDS * 16

OUTCOME_ACCEPTED = 1
OUTCOME_IGNORED = 2
OUTCOME_NOT_COUNTED = 3
OUTCOME_CUTTING = 4

CUT_NONE = 0
CUT_VALID = 1
CUT_SOF = 2

# counter order of the register map, 0x08 to 0x0F
COUNTERS = ["accepted", "cut", "ignored", "bch_corrected", "bch_failed", "ldpc_corrected", "dropped", "sent"]

Cycle = namedtuple("Cycle", "rst_n ready sof valid data")
SofEvent = namedtuple("SofEvent", "cycle outcome cut_beat cut_kind frame")


def pack_cycle(cycle):
    return cycle.rst_n << 31 | cycle.ready << 30 | cycle.sof << 29 | cycle.valid << 28 | cycle.data


def unpack_beat(data):
    return [to_signed(data >> (7 * lane)) for lane in range(LANES)]


def pack_beat(symbols):
    return sum((y & 0x7F) << (7 * lane) for lane, y in enumerate(symbols))


class Frame:
    def __init__(self, sof, index):
        self.sof = sof
        self.index = index
        self.last = sof + FRAME_BEATS - 1
        self.beats = [[0] * LANES for _ in range(FRAME_BEATS)]
        self.cut_beat = 0
        self.cut_kind = CUT_NONE
        self.cut_cycle = None
        self.event = None
        self.event_position = None


class Epoch:
    def __init__(self, reset, release):
        self.reset = reset
        self.release = release
        self.end = None
        self.frames = []
        self.ignored = []


def parse_input(stimulus):
    epochs = []
    events = []
    epoch = None
    in_reset = False
    reset_start = None
    last_accept = None
    frame = None

    for c, cycle in enumerate(stimulus):
        sof = cycle.sof and cycle.valid

        # core reset
        if not cycle.rst_n:
            if not in_reset:
                reset_start = c
                if epoch is not None:
                    epoch.end = c
            in_reset = True
            frame = None
            if sof:
                events.append(SofEvent(c, OUTCOME_NOT_COUNTED, 0, CUT_NONE, None))
            continue
        if in_reset:
            in_reset = False
            epoch = Epoch(reset_start, c)
            epochs.append(epoch)
            last_accept = None
        if epoch is None:
            raise ValueError("stimulus must start in core reset")

        # beats 1 to 63 of an accepted frame
        if frame is not None and c <= frame.last:
            beat = c - frame.sof
            if frame.cut_kind == CUT_NONE:
                if not cycle.valid or cycle.sof:
                    frame.cut_beat = beat
                    frame.cut_kind = CUT_VALID if not cycle.valid else CUT_SOF
                    frame.cut_cycle = c
                    frame.event = frame.event._replace(cut_beat=beat, cut_kind=frame.cut_kind)
                    events[frame.event_position] = frame.event
                    if sof:
                        events.append(SofEvent(c, OUTCOME_CUTTING, 0, CUT_NONE, None))
                else:
                    frame.beats[beat] = unpack_beat(cycle.data)
            elif sof:
                events.append(SofEvent(c, OUTCOME_NOT_COUNTED, 0, CUT_NONE, None))
            continue
        frame = None

        # frame start
        if not sof:
            continue
        if c < epoch.release + ACCEPT_AFTER_RESET:
            events.append(SofEvent(c, OUTCOME_NOT_COUNTED, 0, CUT_NONE, None))
        elif last_accept is None or c - last_accept >= MIN_SPACING:
            frame = Frame(c, len(epoch.frames))
            frame.beats[0] = unpack_beat(cycle.data)
            frame.event = SofEvent(c, OUTCOME_ACCEPTED, 0, CUT_NONE, (len(epochs) - 1, frame.index))
            frame.event_position = len(events)
            events.append(frame.event)
            epoch.frames.append(frame)
            last_accept = c
        else:
            events.append(SofEvent(c, OUTCOME_IGNORED, 0, CUT_NONE, None))
            epoch.ignored.append(c)
    return epochs, events


class Release:
    def __init__(self, epoch_index, epoch, index):
        frame = epoch.frames[index]
        self.epoch = epoch_index
        self.index = index
        self.sof = frame.sof
        self.last = frame.last
        self.first_beat = frame.sof + FIRST_BEAT_DELAY
        self.release = frame.last + RELEASE_DELAY
        self.symbols = [0] * bch.LENGTH
        self.startup = False
        self.input_error = False
        for lane in range(LANES):
            source = index - BANK_DELAY[lane]
            if source < 0:
                self.startup = True
                continue
            written = epoch.frames[source]
            self.input_error |= written.cut_kind != CUT_NONE
            for beat in range(FRAME_BEATS):
                self.symbols[LANES * beat + lane] = written.beats[beat][lane]
        self.lost = epoch.end is not None and self.release >= epoch.end
        self.dropped = False
        self.first_transfer = None
        self.last_transfer = None
        self.latency_checked = False

    def status(self, failed):
        return (self.index % 16) << 4 | self.startup << 2 | self.input_error << 1 | int(failed)


Decoded = namedtuple("Decoded", "sliced bch corrected llrs ldpc failed bch_count ldpc_count payload words")


def decode_codeword(symbols, thresholds):
    sliced = [hard_lsb(y, thresholds) for y in symbols]
    result = bch.decode(sliced)
    corrected = list(sliced)
    for j in result.flips:
        corrected[j] ^= 1
    llrs = [msb_llr(y, lsb, thresholds) for y, lsb in zip(symbols, corrected)]
    decoded = ldpc.decode(llrs)
    information = sliced if result.failed else corrected
    stream = information[:bch.INFO] + decoded.decisions[:ldpc.INFO]
    stream += [0] * (STREAM_BITS - len(stream))
    payload = sum(bit << i for i, bit in enumerate(stream))
    words = [(payload >> (16 * w)) & 0xFFFF for w in range(WORDS)]
    return Decoded(sliced, result, corrected, llrs, decoded, result.failed, result.count,
                   decoded.corrected, payload, words)


def releases_of(epochs):
    releases = []
    for epoch_index, epoch in enumerate(epochs):
        for index in range(len(epoch.frames)):
            releases.append(Release(epoch_index, epoch, index))
    return releases


def schedule_output(releases, ready, bubble=0):
    # releases of one epoch in order; ready(c) gives pay_ready at edge c
    result = {}
    pending = [r for r in releases if not r.lost]
    if not pending:
        return result
    held = []
    cycle = pending[0].release
    position = 0
    stalled = 0
    while position < len(pending) or held:
        while position < len(pending) and pending[position].release == cycle:
            release = pending[position]
            if len(held) >= 2:
                result[release.index] = (True, None, None)
            else:
                held.append([release, 0, None])
            position += 1
        if held and held[0][0].release <= cycle:
            if ready(cycle) and stalled == 0:
                entry = held[0]
                if entry[1] == 0:
                    entry[2] = cycle
                entry[1] += 1
                if entry[1] == WORDS:
                    result[entry[0].index] = (False, entry[2], cycle)
                    held.pop(0)
            elif not ready(cycle):
                stalled = bubble
            else:
                stalled -= 1
        cycle += 1
    return result
