#!/usr/bin/env python3
# ======================================================================
# vsd_model.py: bit-exact reference model of the decoder
# ======================================================================

import os
import sys
from dataclasses import dataclass, field

# ======================================================================
# Sizes and fields
# ======================================================================

STATES      = 1024
GROUPS      = 256
LANES       = 4
ENTRIES     = 256
BEATS       = 256
BINS        = 32
TOP         = 0xFFFF
STEP_MAX    = 510
FRAME_MASK  = 0x1FF
START_WORD  = 0x7F


def network_record(senone, self_penalty, forward, initial=False, final=False):
    return (senone & 0x3FF) | (self_penalty & 0xFF) << 10 | (forward & 0xFF) << 18 \
        | int(initial) << 26 | int(final) << 27


def fanout_entry(target, penalty, word, last=False, record_only=False):
    return (target & 0x3FF) | (penalty & 0xFF) << 10 | (word & 0x7F) << 18 \
        | int(last) << 25 | int(record_only) << 26


def record(frame, word, score):
    return (frame & FRAME_MASK) << 23 | (word & 0x7F) << 16 | (score & 0xFFFF)


@dataclass(frozen=True)
class State:
    senone:       int
    self_penalty: int
    forward:      int
    initial:      bool
    final:        bool

    @classmethod
    def decode(cls, value):
        return cls(value & 0x3FF, (value >> 10) & 0xFF, (value >> 18) & 0xFF,
                   bool(value >> 26 & 1), bool(value >> 27 & 1))


@dataclass(frozen=True)
class Entry:
    target:      int
    penalty:     int
    word:        int
    last:        bool
    record_only: bool

    @classmethod
    def decode(cls, value):
        return cls(value & 0x3FF, (value >> 10) & 0xFF, (value >> 18) & 0x7F,
                   bool(value >> 25 & 1), bool(value >> 26 & 1))


# ======================================================================
# Arithmetic
# ======================================================================

def sub(x, cost):
    return 0 if x == 0 else max(1, x - cost)


def rebase(x, offset):
    return 0 if x == 0 else min(TOP, x + offset)


def senone_costs(beats):
    return [(beat >> (8 * k)) & 0xFF for beat in beats for k in range(LANES)]


# ======================================================================
# Settings
# ======================================================================

@dataclass
class Settings:
    beam:       int = 0x400
    max_active: int = 256
    bin_shift:  int = 6
    start_list: int = 0

    @classmethod
    def from_registers(cls, beam, prune, start_list):
        return cls(beam & 0xFFFF, prune & 0x1FF, (prune >> 16) & 0xF, start_list & 0xFF)

    def registers(self):
        return self.beam, self.max_active | self.bin_shift << 16, self.start_list

    @property
    def limit(self):
        return min(GROUPS, max(1, self.max_active))

    @property
    def floor(self):
        return max(1, TOP - STEP_MAX - self.beam)

    def bin(self, score):
        return min(BINS - 1, (TOP - score) >> self.bin_shift)


# ======================================================================
# Pruning
# ======================================================================

@dataclass
class Pruning:
    kept:       list
    best_group: int  = -1
    bb:         int  = -1
    edge:       int  = -1
    cut:        int  = -1
    counts:     list = field(default_factory=lambda: [0] * BINS)
    bins:       dict = field(default_factory=dict)


def prune(group_best, best, settings):
    live = [g for g in range(GROUPS) if group_best[g]]
    if not live:
        return Pruning(kept=[])

    # Bin histogram
    result = Pruning(kept=[])
    for g in live:
        result.bins[g] = settings.bin(group_best[g])
        result.counts[result.bins[g]] += 1
    result.best_group = min(g for g in live if group_best[g] == best)
    result.bb = settings.bin(best)
    result.edge = min(BINS - 1, result.bb + (settings.beam >> settings.bin_shift))

    # Cut bin
    limit = settings.limit
    running = 0
    for index in range(result.edge + 1):
        running += result.counts[index]
        if running > limit:
            result.cut = index
            break

    if result.cut < 0:
        result.kept = [g for g in live if result.bins[g] <= result.edge]
        return result

    # Admission inside the cut bin
    kept = [g for g in live if result.bins[g] < result.cut]
    room = limit - len(kept)
    order = [g for g in live if result.bins[g] == result.cut]
    if result.best_group in order:
        order.remove(result.best_group)
        order.insert(0, result.best_group)
    result.kept = sorted(kept + order[:room])
    return result


# ======================================================================
# Decoder
# ======================================================================

@dataclass
class Slot:
    entry:  int
    target: int
    score:  int
    value:  int


@dataclass
class Frame:
    frame:      int
    records:    list
    slots:      list
    requested:  list
    active:     list
    best:       int
    pruning:    Pruning
    word_end:   int
    token_next: list
    own_values: list

    @property
    def kept(self):
        return self.pruning.kept


class Decoder:

    def __init__(self, network, fanout, settings):
        assert len(network) == STATES and len(fanout) == ENTRIES
        self.states = [State.decode(value) for value in network]
        self.entries = [Entry.decode(value) for value in fanout]
        self.settings = settings
        self.token = [0] * STATES
        self.active = [False] * GROUPS
        self.offset = 0
        self.frame = 0

    def cur(self, state):
        if not self.active[state >> 2]:
            return 0
        return rebase(self.token[state], self.offset)

    def exit(self, score, index, state, costs, floor, token_next, records, slots):
        # The record takes the word id of the first entry even when that entry
        # is record only. A list without a last entry would be read for ever,
        # so the model stops after one full turn of the table.
        records.append((state, record(self.frame, self.entries[index].word, score)))
        for _ in range(ENTRIES):
            entry = self.entries[index]
            if not entry.record_only:
                entry_score = sub(score, entry.penalty)
                new = sub(entry_score, costs[self.states[entry.target].senone])
                value = new if new >= floor else 0
                token_next[entry.target] = max(token_next[entry.target], value)
                slots.append(Slot(index, entry.target, entry_score, value))
            if entry.last:
                return
            index = (index + 1) % ENTRIES
        raise ValueError("fan-out list at %d has no last entry" % index)

    def step(self, beats):
        assert len(beats) == BEATS
        costs = senone_costs(beats)
        floor = self.settings.floor
        token_next = [0] * STATES
        own_values = [0] * STATES
        records = []
        slots = []

        # Start exit
        if self.frame == 0:
            self.exit(TOP, self.settings.start_list, -1, costs, floor, token_next, records, slots)

        # Group update and word exits
        requested = [g for g in range(GROUPS) if self.active[g] or (g > 0 and self.active[g - 1])]
        for g in requested:
            for lane in range(LANES):
                s = LANES * g + lane
                state = self.states[s]
                current = self.cur(s)
                stay = sub(current, state.self_penalty)
                # Only the word-initial bit of state s removes the forward arc.
                # A network that breaks the loader rule is decoded by the same
                # formula and is reported by check_network.
                enter = 0
                if s > 0 and not state.initial:
                    enter = sub(self.cur(s - 1), self.states[s - 1].forward)
                new = sub(max(stay, enter), costs[state.senone])
                value = new if new >= floor else 0
                own_values[s] = value
                token_next[s] = max(token_next[s], value)
                if state.final and current:
                    self.exit(current, state.forward, s, costs, floor, token_next, records, slots)

        # best(t) is taken before pruning. The best group always survives, so
        # it is also the best kept score.
        group_best = [max(token_next[LANES * g:LANES * g + LANES]) for g in range(GROUPS)]
        active = [g for g in range(GROUPS) if group_best[g]]
        best = max(group_best)
        pruning = prune(group_best, best, self.settings)

        # Records are in ascending state order after the start exit, so the
        # first record with the top score is the one sent.
        word_end = record(self.frame, 0, 0)
        if records:
            top = max(value & 0xFFFF for _, value in records)
            word_end = next(value for _, value in records if value & 0xFFFF == top)

        result = Frame(self.frame, records, slots, requested, active, best, pruning,
                       word_end, token_next, own_values)

        # Frame end
        self.token = token_next
        self.active = [False] * GROUPS
        for g in pruning.kept:
            self.active[g] = True
        self.offset = TOP - best if best else 0
        self.frame += 1
        return result


def decode(network, fanout, settings, frames):
    decoder = Decoder(network, fanout, settings)
    return [decoder.step(beats) for beats in frames]


def check_network(network):
    states = [State.decode(value) for value in network]
    problems = []
    if not states[0].initial:
        problems.append("state 0 is not word-initial")
    for s in range(1, STATES):
        if states[s - 1].final and not states[s].initial:
            problems.append("state %d follows a word-final state but is not word-initial" % s)
    return problems


# ======================================================================
# Self-check
# ======================================================================

def blank_beats(cost=0):
    value = cost * 0x01010101
    return [value] * BEATS


def set_cost(beats, senone, cost):
    word = senone >> 2
    shift = 8 * (senone & 3)
    beats[word] = (beats[word] & ~(0xFF << shift)) | cost << shift


def frame_beats(default, costs):
    beats = blank_beats(default)
    for senone, cost in costs.items():
        set_cost(beats, senone, cost)
    return beats


def blank_tables():
    network = [network_record(0, 0, 0, initial=True, final=True)] * STATES
    fanout = [fanout_entry(0, 0, 0, last=True, record_only=True)] * ENTRIES
    return network, fanout


class Checker:

    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, name, got, want):
        self.count += 1
        if got != want:
            self.failures += 1
            print("FAIL %s: got %s, expected %s" % (name, got, want))


def check_arithmetic(checker):
    checker.expect("sub saturates at 1", sub(3, 200), 1)
    checker.expect("sub of exactly 1", sub(201, 200), 1)
    checker.expect("sub keeps no token", sub(0, 5), 0)
    checker.expect("sub ordinary", sub(65000, 255), 64745)
    checker.expect("rebase saturates", rebase(65530, 10), TOP)
    checker.expect("rebase keeps no token", rebase(0, 40), 0)
    checker.expect("floor of BEAM 0x400", Settings(beam=0x400).floor, 64001)
    checker.expect("floor of BEAM 0xFFFF", Settings(beam=0xFFFF).floor, 1)
    checker.expect("limit of 0", Settings(max_active=0).limit, 1)
    checker.expect("limit of 511", Settings(max_active=511).limit, 256)


def check_word_boundary(checker):
    # States 0-1 form word 5 entered from the start list (word 9). State 1
    # exits in frame 2 to state 4, which pays only its own frame-2 cost.
    network, fanout = blank_tables()
    network[0] = network_record(0, 3, 4, initial=True)
    network[1] = network_record(1, 2, 1, final=True)
    network[2] = network_record(2, 0, 0, initial=True)
    network[3] = network_record(3, 0, 0)
    network[4] = network_record(4, 6, 0, initial=True)
    fanout[0] = fanout_entry(0, 10, 9, last=True)
    fanout[1] = fanout_entry(4, 20, 5, last=True)
    frames = [frame_beats(200, {0: 30}),
              frame_beats(200, {0: 12, 1: 8}),
              frame_beats(200, {0: 100, 1: 50, 4: 5})]
    result = decode(network, fanout, Settings(beam=0x400, max_active=256, bin_shift=6), frames)

    checker.expect("boundary frame 0 token", result[0].token_next[0], 65495)
    checker.expect("boundary frame 0 word end", result[0].word_end, record(0, 9, TOP))
    checker.expect("boundary frame 0 requested", result[0].requested, [])
    checker.expect("boundary frame 1 tokens", result[1].token_next[0:2], [65520, 65523])
    checker.expect("boundary frame 1 requested", result[1].requested, [0, 1])
    checker.expect("boundary frame 1 word end", result[1].word_end, record(1, 0, 0))
    checker.expect("boundary frame 2 tokens", result[2].token_next[0:5],
                   [65429, 65483, 0, 0, 65510])
    checker.expect("boundary frame 2 records", [value for _, value in result[2].records],
                   [record(2, 5, TOP)])
    checker.expect("boundary frame 2 slot", (result[2].slots[0].score, result[2].slots[0].value),
                   (65515, 65510))
    checker.expect("boundary frame 2 best", result[2].best, 65510)
    checker.expect("boundary frame 2 kept", result[2].kept, [0, 1])


def check_limit_one(checker):
    # Groups 0 and 2 both land in bin 0. The best is group 2, so it must be
    # the one kept even though group 0 comes first in index order.
    network, fanout = blank_tables()
    network[0] = network_record(7, 0, 0, initial=True)
    network[8] = network_record(7, 0, 0, initial=True)
    fanout[40] = fanout_entry(0, 10, 3)
    fanout[41] = fanout_entry(8, 5, 3, last=True)
    frames = [frame_beats(200, {7: 20}), frame_beats(200, {7: 20})]
    settings = Settings(beam=0x400, max_active=1, bin_shift=6, start_list=40)
    result = decode(network, fanout, settings, frames)

    checker.expect("limit one tokens", (result[0].token_next[0], result[0].token_next[8]),
                   (65505, 65510))
    checker.expect("limit one cut bin", result[0].pruning.cut, 0)
    checker.expect("limit one kept", result[0].kept, [2])
    checker.expect("limit one next requested", result[1].requested, [2, 3])


def check_merge(checker):
    # State 4 holds its own token and receives two slots from the exit of
    # state 1 in frame 2. The larger slot value wins the merge.
    network, fanout = blank_tables()
    network[0] = network_record(0, 1, 1, initial=True)
    network[1] = network_record(1, 1, 2, final=True)
    network[2] = network_record(2, 0, 0, initial=True)
    network[4] = network_record(4, 40, 0, initial=True)
    fanout[0] = fanout_entry(0, 0, 1)
    fanout[1] = fanout_entry(4, 0, 1, last=True)
    fanout[2] = fanout_entry(4, 30, 2)
    fanout[3] = fanout_entry(4, 10, 2, last=True)
    frames = [frame_beats(200, {0: 0, 4: 0}),
              frame_beats(200, {0: 10, 1: 0, 4: 0}),
              frame_beats(200, {4: 5})]
    result = decode(network, fanout, Settings(beam=0x400, max_active=256, bin_shift=6), frames)

    checker.expect("merge frame 1 tokens", (result[1].token_next[0], result[1].token_next[1],
                                            result[1].token_next[4]), (65524, 65534, 65495))
    checker.expect("merge frame 2 records", [value for _, value in result[2].records],
                   [record(2, 2, TOP)])
    checker.expect("merge frame 2 slots", [(slot.score, slot.value) for slot in result[2].slots],
                   [(65505, 65500), (65525, 65520)])
    checker.expect("merge frame 2 state 4", result[2].token_next[4], 65520)


def check_pruning(checker):
    group_best = [0] * GROUPS
    group_best[3] = 65500
    group_best[4] = 65460
    group_best[5] = 65400
    group_best[6] = 65300
    group_best[10] = TOP
    settings = Settings(beam=0x80, max_active=3, bin_shift=6)
    result = prune(group_best, TOP, settings)
    checker.expect("pruning bins", (result.bb, result.edge, result.cut), (0, 2, 2))
    checker.expect("pruning limit", result.kept, [3, 4, 10])

    settings.max_active = 256
    checker.expect("pruning beam", prune(group_best, TOP, settings).kept, [3, 4, 5, 10])

    # Bin 31 holds every group from 124 below the previous best when the
    # shift is 2, and is inside the beam only when the edge reaches it.
    group_best = [0] * GROUPS
    group_best[0] = 64000
    group_best[1] = 65435
    group_best[2] = 65420
    settings = Settings(beam=0x0C, max_active=256, bin_shift=2)
    result = prune(group_best, 65435, settings)
    checker.expect("bin 31 edge reached", (result.bb, result.edge, result.kept), (25, 28, [1, 2]))
    settings.beam = 0x18
    result = prune(group_best, 65435, settings)
    checker.expect("bin 31 inside", (result.edge, result.kept), (31, [0, 1, 2]))


def self_check():
    checker = Checker()
    check_arithmetic(checker)
    check_word_boundary(checker)
    check_limit_one(checker)
    check_merge(checker)
    check_pruning(checker)
    if checker.failures:
        print("self-check FAILED: %d of %d expectations" % (checker.failures, checker.count))
        return 1
    print("self-check passed: %d expectations" % checker.count)
    return 0


# ======================================================================
# Case folders
# ======================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def check_case(folder):
    def load(name):
        return read_hex(os.path.join(folder, name))

    beam, prune_register, start_list, count = load("settings.hex")
    scores = load("scores.hex")
    frames = [scores[BEATS * t:BEATS * (t + 1)] for t in range(count)]
    settings = Settings.from_registers(beam, prune_register, start_list)
    result = decode(load("network.hex"), load("fanout.hex"), settings, frames)

    records = [value for frame in result for _, value in frame.records]
    failures = 0
    for name, got in (("word_end.hex", [frame.word_end for frame in result]),
                      ("backptr.hex", [len(records)] + records),
                      ("frames.hex", [len(frame.slots) << 16 | len(frame.requested)
                                      for frame in result])):
        want = load(name)
        if got != want:
            failures += 1
            print("FAIL %s: %s differs from the model" % (folder, name))
    return failures


if __name__ == "__main__":
    if sys.argv[1:] == ["--check"]:
        sys.exit(self_check())
    if len(sys.argv) > 2 and sys.argv[1] == "--case":
        sys.exit(1 if sum(check_case(folder) for folder in sys.argv[2:]) else 0)
    print("usage: vsd_model.py --check | --case FOLDER...")
    sys.exit(2)
