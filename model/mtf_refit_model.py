#!/usr/bin/env python3
# ==========================================================================
# mtf_refit_model.py  --  cycle-exact reference model of mtf_refit
# ==========================================================================

import argparse
import os
import sys
from collections import defaultdict
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
UNDEFINED = "undefined"
NEVER = 1 << 60

LANE_OFFSETS = {2: (0, 2), 3: (0, 1, 2)}
IDENTITY = 0x4D544631
OKAY = 0
SLVERR = 2

# Register map
REGISTERS = {
    0x00: "ID",
    0x04: "STATUS",
    0x08: "SEED_DROP",
    0x0C: "OWN_DROP",
    0x10: "NBR_DROP",
    0x14: "CROSSINGS",
    0x18: "TRACKS",
    0x1C: "NONE",
}

# Access time bounds in clk cycles, from presentation to response. A table
# write takes effect, and a table read samples its word, somewhere inside.
FAST_ACCESS = 18
CORE_ACCESS = 40
ABANDON_LIMIT = 8
PRELOAD_WRITE = 12
PRELOAD_READ = 24

# Stub words are read well clear of their writes; closer than this is an error.
STUB_GUARD = 12


class ModelError(Exception):
    pass


# --------------------------------------------------------------------------
# Arithmetic and word formats
# --------------------------------------------------------------------------

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def stub_word(phi, bend, quality, spare=0):
    return (phi & 0xFFF) | ((bend & 0x3FF) << 12) | ((quality & 0xF) << 22) | ((spare & 0x3F) << 26)


def stored_stub(word):
    return (word & 0x3FFFFFF) | 0x80000000


def stub_phi(word):
    return word & 0xFFF


def stub_bend(word):
    return sign_extend(word >> 12, 10)


def stub_quality(word):
    return (word >> 22) & 0xF


def stub_chamber(word):
    return (word >> 9) & 0x7


def table_fields(word):
    return [sign_extend(word >> shift, 16) for shift in (0, 16, 32, 48)]


def table_word(first, second, third, fourth):
    return (first & 0xFFFF) | ((second & 0xFFFF) << 16) | ((third & 0xFFFF) << 32) | ((fourth & 0xFFFF) << 48)


def table_address(bank, word, half):
    return 0x8000 | (bank << 11) | (word << 3) | (half << 2)


# --------------------------------------------------------------------------
# Refit lane arithmetic
# --------------------------------------------------------------------------

@dataclass
class LaneState:
    x: int
    a: int
    k: int
    hits: int = 0


def seed_state(stored, neighbor=False):
    bend = stub_bend(stored)
    return LaneState(x=stub_phi(stored) + (4096 if neighbor else 0), a=bend, k=bend * 16)


def curvature_bin(k):
    return ((k >> 8) & 0xFF) ^ 0x80


def gain_address(state):
    return (state.hits << 5) | (curvature_bin(state.k) >> 3)


def predicted_chambers(state):
    chamber = (state.x + state.a) >> 9
    return clamp(chamber, 0, 7), clamp(chamber - 8, 0, 7)


def propagate(state, coefficient):
    cxa, cxk, cak, ckk = table_fields(coefficient)
    x1 = sat16(state.x + state.a + ((cxa * state.a) >> 8) + ((cxk * state.k) >> 8))
    a1 = sat16(state.a + ((cak * state.k) >> 8))
    k1 = sat16(state.k + ((ckk * state.k) >> 8))
    return x1, a1, k1


def select_stub(x1, a1, own_word, neighbor_word, window):
    halves = (own_word & MASK32, own_word >> 32, neighbor_word & MASK32, neighbor_word >> 32)
    best = None
    for index, half in enumerate(halves):
        if not half >> 31:
            continue
        position = stub_phi(half) + (4096 if index >= 2 else 0)
        residual_x = position - x1
        if abs(residual_x) > window:
            continue
        if best is None or abs(residual_x) < abs(best[1]):
            best = (index, residual_x, stub_bend(half) - a1)
    return best


def refit_step(state, step, coefficient, gain, own_word, neighbor_word):
    x1, a1, k1 = propagate(state, coefficient)
    gx, ga, gk, _ = table_fields(gain)
    window = (gain >> 48) & 0xFFFF
    if step == 4:
        x2 = sat16(x1 + ((gx * k1) >> 8))
        a2 = sat16(a1 + ((ga * k1) >> 8))
        k2 = sat16(k1 + ((gk * k1) >> 8))
        return LaneState(x2, a2, k2, state.hits), None
    chosen = select_stub(x1, a1, own_word, neighbor_word, window)
    if chosen is None:
        return LaneState(x1, a1, k1, state.hits), None
    index, residual_x, residual_a = chosen
    rxs = sat16(residual_x)
    ras = sat16(residual_a)
    x2 = sat16(x1 + ((gx * rxs) >> 8))
    a2 = sat16(a1 + ((ga * ras) >> 8))
    k2 = sat16(k1 + ((gk * rxs) >> 8))
    station = 4 - step
    hits = state.hits | (1 << (station - 1))
    return LaneState(x2, a2, k2, hits), index


def track_word(state, rank, slot, quality):
    return ((state.x & 0xFFFF) | ((state.k & 0xFFFF) << 16) | ((state.a & 0xFFFF) << 32)
            | (state.hits << 48) | (rank << 51) | (slot << 56) | (quality << 60))


# --------------------------------------------------------------------------
# Seed ranking and issue window
# --------------------------------------------------------------------------

SEED_WINDOW = (52, 76)


def rank_order(own_words, neighbor_words):
    """Stored station 4 stubs of a crossing as (index, stub, neighbor), in rank order."""
    seeds = []
    for base, words, neighbor in ((0, own_words, False), (16, neighbor_words, True)):
        for chamber, word in enumerate(words):
            for half in range(2):
                stub = (word >> (32 * half)) & MASK32
                if stub >> 31:
                    seeds.append((base + 2 * chamber + half, stub, neighbor))
    seeds.sort(key=lambda seed: (-stub_quality(seed[1]), seed[0]))
    return seeds


def entry_opportunities(strobe, reset_end, offsets):
    """Entry opportunities (cycle, lane) of a crossing's seed window, earliest first."""
    opportunities = []
    for entry in range(strobe + SEED_WINDOW[0], strobe + SEED_WINDOW[1] + 1):
        for lane, offset in enumerate(offsets):
            if ((entry - reset_end - 1) % 4 + offset) % 4 == 0:
                opportunities.append((entry, lane))
    return opportunities


# --------------------------------------------------------------------------
# Pair unit arithmetic
# --------------------------------------------------------------------------

PAIRS = [(first, second) for first in range(7) for second in range(first + 1, 7)]


@dataclass
class Track:
    cycle: int
    d0: int
    phi0: int
    quality: int


def seven_best(tracks):
    order = sorted(tracks, key=lambda track: (-abs(track.d0), track.cycle))
    return order[:7]


def vertex_fit(first, second):
    numerator = (second.d0 - first.d0) * 256
    denominator = first.phi0 - second.phi0
    if denominator == 0:
        radius = 0
        parallel = 1
    else:
        radius = sat16(divide_toward_zero(numerator, denominator))
        parallel = 0
    position = sat16(first.d0 + ((first.phi0 * radius) >> 8))
    return radius, position, parallel


def vertex_word(radius, position, first_index, second_index, slot, parallel, quality):
    return ((radius & 0xFFFF) | ((position & 0xFFFF) << 16) | (first_index << 32) | (second_index << 35)
            | (slot << 38) | (parallel << 42) | (quality << 43))


# --------------------------------------------------------------------------
# Stimulus and operations
# --------------------------------------------------------------------------

class Stimulus:
    def __init__(self, cycles):
        self.cycles = cycles
        self.rst_n = bytearray([1]) * cycles
        self.axi_rst_n = bytearray([1]) * cycles
        self.stub_xing = bytearray(cycles)
        self.stub_valid = bytearray(cycles)
        self.stub_data = [0] * cycles
        self.xchg_xing = bytearray(cycles)
        self.xchg_valid = bytearray(cycles)
        self.xchg_data = [0] * cycles

    def line(self, cycle):
        value = self.axi_rst_n[cycle]
        value = (value << 1) | self.rst_n[cycle]
        value = (value << 1) | self.stub_xing[cycle]
        value = (value << 4) | self.stub_valid[cycle]
        value = (value << 128) | self.stub_data[cycle]
        value = (value << 1) | self.xchg_xing[cycle]
        value = (value << 4) | self.xchg_valid[cycle]
        value = (value << 128) | self.xchg_data[cycle]
        return f"{value:067x}"

    @classmethod
    def from_lines(cls, values):
        stimulus = cls(len(values))
        for cycle, value in enumerate(values):
            stimulus.xchg_data[cycle] = value & ((1 << 128) - 1)
            stimulus.xchg_valid[cycle] = (value >> 128) & 0xF
            stimulus.xchg_xing[cycle] = (value >> 132) & 1
            stimulus.stub_data[cycle] = (value >> 133) & ((1 << 128) - 1)
            stimulus.stub_valid[cycle] = (value >> 261) & 0xF
            stimulus.stub_xing[cycle] = (value >> 265) & 1
            stimulus.rst_n[cycle] = (value >> 266) & 1
            stimulus.axi_rst_n[cycle] = (value >> 267) & 1
        return stimulus


@dataclass
class Operation:
    kind: int
    earliest: int
    address: int
    data: int = 0
    strobe: int = 0xF
    response: int = OKAY
    present: int = 0
    complete: int = 0
    note: str = ""
    exact: bool = False

    def line(self):
        value = (self.kind << 120) | (self.earliest << 96) | (self.address << 80) | ((self.data & MASK32) << 48)
        value |= (self.strobe << 44) | (self.response << 40)
        return f"{value:032x}"

    @classmethod
    def from_line(cls, value):
        return cls(kind=value >> 120, earliest=(value >> 96) & 0xFFFFFF, address=(value >> 80) & 0xFFFF,
                   data=(value >> 48) & MASK32, strobe=(value >> 44) & 0xF, response=(value >> 40) & 3)


def even_ceiling(cycle):
    return cycle + (cycle & 1)


def preload_deadline(operations):
    total = sum(PRELOAD_WRITE if op.kind == 1 else PRELOAD_READ
                for op in operations if op.earliest == 0 and op.kind in (1, 2))
    return even_ceiling(total + 20) if total else 0


def low_intervals(levels, start_low):
    intervals = []
    falling = -8 if start_low else None
    for cycle, level in enumerate(levels):
        if level == 0 and falling is None:
            falling = cycle
        elif level == 1 and falling is not None:
            intervals.append((falling, cycle))
            falling = None
    if falling is not None:
        intervals.append((falling, len(levels)))
    return intervals


# --------------------------------------------------------------------------
# Table banks
# --------------------------------------------------------------------------

class TableBanks:
    """Table words as seen by lanes (in time) and by the slave (in order)."""

    def __init__(self, default=None):
        self.events = defaultdict(list)
        self.view = {}
        self.default = default
        self.lane_words = set()
        self.defaulted = set()

    def schedule(self, bank, word, value, first, last, certain):
        self.events[(bank, word)].append((first, last, value, certain))
        previous = self.view.get((bank, word), {UNDEFINED})
        self.view[(bank, word)] = {value} if certain else previous | {value}

    def _resolve(self, key, values, where):
        if UNDEFINED in values and self.default is not None:
            self.defaulted.add(key)
            values = (values - {UNDEFINED}) | {self.default(*key)}
        if len(values) != 1 or UNDEFINED in values:
            raise ModelError(f"{where}: table bank {key[0]} word {key[1]} is not defined ({len(values)} values)")
        return next(iter(values))

    def lane_read(self, bank, word, cycle):
        key = (bank, word)
        self.lane_words.add(key)
        values = {UNDEFINED}
        for first, last, value, certain in self.events[key]:
            if last < cycle and certain:
                values = {value}
            elif first <= cycle:
                values = values | {value}
        return self._resolve(key, values, f"lane read in macro cycle {cycle}")

    def slave_read(self, bank, word):
        key = (bank, word)
        return self._resolve(key, self.view.get(key, {UNDEFINED}), "slave read")


# --------------------------------------------------------------------------
# Stub banks with word-valid bits
# --------------------------------------------------------------------------

class StubBank:
    def __init__(self, name):
        self.name = name
        self.words = [0] * 128
        self.valid = [False] * 128
        self.touched = [-NEVER] * 128

    def clear(self, cycle):
        self.valid = [False] * 128
        self.touched = [cycle] * 128

    def open_slot(self, slot, cycle):
        for chamber in range(8):
            self.valid[slot * 8 + chamber] = False
            self.touched[slot * 8 + chamber] = cycle

    def write(self, slot, stub, cycle):
        address = slot * 8 + stub_chamber(stub)
        stored = stored_stub(stub)
        if not self.valid[address]:
            self.words[address] = stored
            self.valid[address] = True
        elif self.words[address] >> 32 == 0:
            self.words[address] |= stored << 32
        else:
            return False
        self.touched[address] = cycle
        return True

    def read(self, slot, chamber, cycle):
        address = slot * 8 + chamber
        if cycle - self.touched[address] < STUB_GUARD:
            raise ModelError(f"{self.name} word {address} read in cycle {cycle} too close to its write")
        return self.words[address] if self.valid[address] else 0


# --------------------------------------------------------------------------
# Status counters
# --------------------------------------------------------------------------

SATURATING = ("SEED_DROP", "OWN_DROP", "NBR_DROP")


class StatusCounters:
    """Counter changes with the cycle range in which each can land."""

    def __init__(self):
        self.epochs = [(2, [])]
        self.resets = []

    def event(self, name, first, last, amount=1):
        self.epochs[-1][1].append((name, first, last, amount))

    def reset(self, start, end):
        self.resets.append((start - 1, end + 1))
        self.epochs.append((end + 2, []))

    def value(self, name, first, last):
        for start, end in self.resets:
            if first <= end and last >= start:
                raise ModelError(f"{name} read in cycles {first} to {last} overlaps a core reset")
        epoch = None
        for start, events in self.epochs:
            if start <= first:
                epoch = events
        total = 0
        for event_name, event_first, event_last, amount in epoch:
            if event_name != name:
                continue
            if event_first <= last and event_last >= first:
                raise ModelError(f"{name} changes while it is read in cycles {first} to {last}")
            if event_last < first:
                total += amount
        if name in SATURATING:
            return min(total, 0xFFFF)
        if name == "RUNNING":
            return min(total, 1)
        return total & 0xFFFF

    def final(self, name):
        events = self.epochs[-1][1]
        total = sum(amount for event_name, _, _, amount in events if event_name == name)
        return min(total, 0xFFFF) if name in SATURATING else total & 0xFFFF


# --------------------------------------------------------------------------
# Crossings and neighbor window
# --------------------------------------------------------------------------

@dataclass
class Crossing:
    strobe: int
    number: int
    slot: int
    neighbor_strobe: int = None
    tracks: list = field(default_factory=list)


@dataclass
class Candidate:
    crossing: Crossing
    lane: int
    entry: int
    state: LaneState
    quality: int
    rank: int


@dataclass
class Result:
    tracks: list
    vertices: list
    exchange: list
    operations: list
    lane_words: set
    defaulted: set
    counters: dict
    statistics: dict


# --------------------------------------------------------------------------
# The block
# --------------------------------------------------------------------------

class RefitModel:
    def __init__(self, stimulus, operations, lanes=2, preload_deadline=0, default_table=None):
        if lanes not in LANE_OFFSETS:
            raise ModelError(f"LANES = {lanes} is not 2 or 3")
        self.stimulus = stimulus
        self.operations = operations
        self.lanes = lanes
        self.offsets = LANE_OFFSETS[lanes]
        self.preload_deadline = preload_deadline
        self.discovery = default_table is not None
        self.tables = TableBanks(default_table)
        self.counters = StatusCounters()
        self.core_resets = low_intervals(stimulus.rst_n, True)
        self.axi_resets = low_intervals(stimulus.axi_rst_n, True)
        self.register_reads = []
        self.tracks = []
        self.vertices = []
        self.exchange = []
        self.statistics = defaultdict(int)

    # ----------------------------------------------------------------------
    # Checks on the stimulus
    # ----------------------------------------------------------------------

    def check_stimulus(self):
        stimulus = self.stimulus
        for falling, rising in self.core_resets[1:]:
            if rising - falling < 2:
                raise ModelError(f"rst_n low for {rising - falling} cycles at {falling}")
            # Own words next to a reset edge have no single outcome.
            for cycle in range(max(falling - 1, 0), min(rising, stimulus.cycles)):
                if stimulus.stub_valid[cycle] or stimulus.stub_xing[cycle]:
                    raise ModelError(f"own stub activity in cycle {cycle} next to the core reset at {falling}")
        for falling, rising in self.axi_resets[1:]:
            if falling & 1 or rising & 1:
                raise ModelError(f"axi_rst_n changes between axi_clk edges at {falling}")
            if rising - falling < 4:
                raise ModelError(f"axi_rst_n low for {rising - falling} cycles at {falling}")
        if self.core_resets[0][1] != 0 or self.axi_resets[0][1] != 0:
            raise ModelError("stream cycle 0 must be the first cycle with both resets high")

    # ----------------------------------------------------------------------
    # AXI4-Lite slave: access windows, staging register, responses
    # ----------------------------------------------------------------------

    def _core_extension(self, present, complete, duration):
        changed = True
        while changed:
            changed = False
            for falling, rising in self.core_resets[1:]:
                if falling <= complete and rising >= present and rising + duration > complete:
                    complete = rising + duration
                    changed = True
        return complete

    def plan_operations(self):
        staging = 0
        previous_present = -2
        previous_complete = 0
        resets = [reset for reset in self.axi_resets[1:]]
        applied = 0
        preload = [op for op in self.operations if op.earliest == 0 and op.kind in (1, 2)]
        minimum = sum(PRELOAD_WRITE if op.kind == 1 else PRELOAD_READ for op in preload)
        if preload and self.preload_deadline < minimum:
            raise ModelError(f"preload deadline {self.preload_deadline} below {minimum}")
        in_preload = True
        for number, op in enumerate(self.operations):
            where = f"operation {number} ({op.note or hex(op.address)})"
            if op.kind not in (1, 2, 3, 4, 5):
                raise ModelError(f"{where}: kind {op.kind}")
            earliest = even_ceiling(op.earliest)
            is_preload = op.earliest == 0 and op.kind in (1, 2)
            if is_preload and not in_preload:
                raise ModelError(f"{where}: preload operations must come first")
            in_preload = in_preload and is_preload
            address = op.address & 0xFFFC
            table = 0x8000 <= address <= 0xBFFF
            is_write = op.kind in (1, 4)
            half = (address >> 2) & 1
            full = op.strobe == 0xF
            needs_core = table and full and (not is_write or half == 1)
            duration = CORE_ACCESS if needs_core else FAST_ACCESS
            present = max(earliest, previous_present + 2)
            if op.exact and previous_complete > earliest:
                raise ModelError(f"{where}: the previous access may still run at cycle {earliest}")
            if is_preload:
                complete = self.preload_deadline
            else:
                complete = self._core_extension(present, max(earliest, previous_complete) + duration, duration)

            # AXI resets before and during the access
            while applied < len(resets) and resets[applied][0] < present:
                falling, rising = resets[applied]
                if rising > present:
                    raise ModelError(f"{where}: presented during the AXI reset at {falling}")
                staging = 0
                applied += 1
            abandoned = False
            if applied < len(resets) and resets[applied][0] <= complete:
                falling, rising = resets[applied]
                if op.kind not in (4, 5):
                    raise ModelError(f"{where}: AXI reset at {falling} before its response")
                if previous_complete > earliest or falling - present > ABANDON_LIMIT:
                    raise ModelError(f"{where}: AXI reset at {falling} is not surely before its response")
                abandoned = True
                complete = falling
            if op.kind in (4, 5) and not abandoned:
                raise ModelError(f"{where}: kind {op.kind} with no AXI reset to abandon it")

            # Register map
            response = OKAY
            data = 0
            if address < 0x20:
                if is_write:
                    response = SLVERR
                else:
                    name = REGISTERS[address]
                    if name == "ID":
                        data = IDENTITY
                    elif name != "NONE":
                        self.register_reads.append((op, name, present, complete))
            elif table:
                bank = (address >> 11) & 7
                word = (address >> 3) & 0xFF
                if is_write and not full:
                    response = SLVERR
                elif is_write and half == 0:
                    staging = op.data & MASK32
                elif is_write:
                    value = ((op.data & MASK32) << 32) | staging
                    self.tables.schedule(bank, word, value, present, NEVER if abandoned else complete, not abandoned)
                elif op.kind == 2:
                    data = (self.tables.slave_read(bank, word) >> (32 * half)) & MASK32
            else:
                response = SLVERR
            if abandoned:
                staging = 0
                applied += 1

            op.present = present
            op.complete = complete
            if op.kind in (1, 3):
                op.response = response
            elif op.kind == 2:
                op.response = response
                op.data = data
            else:
                op.response = 0
            if op.kind == 3:
                op.data = 0
            previous_present = present
            previous_complete = complete

    def finish_register_reads(self):
        for op, name, present, complete in self.register_reads:
            if op.kind != 2:
                continue
            if name == "STATUS":
                op.data = self.counters.value("RUNNING", present, complete) | (self.lanes << 4)
            else:
                op.data = self.counters.value(name, present, complete)

    # ----------------------------------------------------------------------
    # Core state
    # ----------------------------------------------------------------------

    def clear_core(self, cycle):
        self.own_banks = {station: StubBank(f"stub_own {station}") for station in range(1, 5)}
        self.neighbor_banks = {station: StubBank(f"stub_nbr {station}") for station in range(1, 5)}
        for bank in list(self.own_banks.values()) + list(self.neighbor_banks.values()):
            bank.clear(cycle)
        self.crossing_count = 0
        self.latest = None
        self.neighbor_slot = None
        self.neighbor_last = -1
        self.exchange_open = False
        self.running = False
        self.events = defaultdict(list)
        self.track_cycles = set()

    def phase(self, cycle):
        return (cycle - self.reset_end - 1) % 4

    def schedule(self, cycle, order, action, payload):
        self.events[cycle].append((order, action, payload))

    def enter_reset(self, cycle):
        for order, action, payload in self.events.get(cycle, []):
            if action in ("track", "vertex"):
                raise ModelError(f"{action} due in cycle {cycle}, the first cycle of a core reset")
        rising = next(rising for falling, rising in self.core_resets if falling == cycle - 1)
        self.counters.reset(cycle, rising)
        self.statistics["core resets"] += 1
        self.clear_core(cycle)

    # ----------------------------------------------------------------------
    # Crossing timer, own stubs, exchange output
    # ----------------------------------------------------------------------

    def own_inputs(self, cycle):
        stimulus = self.stimulus
        if stimulus.stub_xing[cycle]:
            if self.latest is not None and cycle != self.latest.strobe + 25:
                raise ModelError(f"irregular strobe in cycle {cycle}")
            crossing = Crossing(strobe=cycle, number=self.crossing_count, slot=self.crossing_count % 16)
            self.crossing_count += 1
            self.latest = crossing
            for bank in list(self.own_banks.values()) + list(self.neighbor_banks.values()):
                bank.open_slot(crossing.slot, cycle)
            self.counters.event("CROSSINGS", cycle + 1, cycle + 5)
            if not self.running:
                self.counters.event("RUNNING", cycle + 1, cycle + 5)
            self.running = True
            self.exchange_open = True
            self.schedule(cycle + SEED_WINDOW[0] - 1, 1, "rank", crossing)
            self.schedule(cycle + SEED_WINDOW[1] + 54, 4, "pairs", crossing)
            self.statistics["crossings"] += 1
        elif self.latest is not None and cycle == self.latest.strobe + 25:
            raise ModelError(f"missing strobe in cycle {cycle}")

        if self.exchange_open and (stimulus.stub_valid[cycle] or stimulus.stub_xing[cycle]):
            if cycle + 2 < stimulus.cycles:
                self.exchange.append((cycle + 2, stimulus.stub_xing[cycle], stimulus.stub_valid[cycle]))

        for station in range(1, 5):
            if not (stimulus.stub_valid[cycle] >> (station - 1)) & 1:
                continue
            if self.latest is None:
                self.statistics["own stubs before a crossing"] += 1
                continue
            stub = (stimulus.stub_data[cycle] >> (32 * (station - 1))) & MASK32
            if self.own_banks[station].write(self.latest.slot, stub, cycle):
                self.statistics["own stubs stored"] += 1
            else:
                self.counters.event("OWN_DROP", cycle + 1, cycle + 10)
                self.statistics["own stubs dropped"] += 1

    # ----------------------------------------------------------------------
    # Neighbor window
    # ----------------------------------------------------------------------

    def neighbor_inputs(self, cycle):
        stimulus = self.stimulus
        if stimulus.xchg_xing[cycle]:
            latest = self.latest
            if latest is not None and 0 <= cycle - latest.strobe <= 8 and latest.neighbor_strobe is None:
                latest.neighbor_strobe = cycle
                self.neighbor_slot = latest.slot
                self.neighbor_last = cycle + 24
                self.statistics["neighbor crossings"] += 1
            else:
                self.statistics["neighbor strobes rejected"] += 1
        for station in range(1, 5):
            if not (stimulus.xchg_valid[cycle] >> (station - 1)) & 1:
                continue
            stub = (stimulus.xchg_data[cycle] >> (32 * (station - 1))) & MASK32
            if cycle <= self.neighbor_last and self.neighbor_banks[station].write(self.neighbor_slot, stub, cycle):
                self.statistics["neighbor stubs stored"] += 1
            else:
                self.counters.event("NBR_DROP", cycle + 1, cycle + 10)
                self.statistics["neighbor stubs dropped"] += 1

    # ----------------------------------------------------------------------
    # Seed ranking and issue window
    # ----------------------------------------------------------------------

    def rank_seeds(self, cycle, crossing):
        own_words = [self.own_banks[4].read(crossing.slot, chamber, cycle) for chamber in range(8)]
        neighbor_words = [self.neighbor_banks[4].read(crossing.slot, chamber, cycle) for chamber in range(8)]
        seeds = rank_order(own_words, neighbor_words)
        opportunities = entry_opportunities(crossing.strobe, self.reset_end, self.offsets)
        for rank, (index, stub, neighbor) in enumerate(seeds):
            if rank >= len(opportunities):
                break
            entry, lane = opportunities[rank]
            candidate = Candidate(crossing, lane, entry, seed_state(stub, neighbor), stub_quality(stub), rank)
            self.schedule(entry + 3, 0, "step", (candidate, 1))
            if neighbor:
                self.statistics["neighbor seeds issued"] += 1
        dropped = len(seeds) - len(opportunities)
        if dropped > 0:
            self.counters.event("SEED_DROP", crossing.strobe + SEED_WINDOW[0], crossing.strobe + SEED_WINDOW[1] + 18,
                                dropped)
            self.statistics["seeds dropped"] += dropped
        self.statistics["seeds"] += len(seeds)
        self.statistics["neighbor seeds"] += sum(1 for seed in seeds if seed[2])

    # ----------------------------------------------------------------------
    # Refit lanes: the 13-cycle step loop
    # ----------------------------------------------------------------------

    def lane_step(self, cycle, candidate, step):
        register_cycle = cycle - 3
        lane_step = (self.phase(register_cycle) + self.offsets[candidate.lane]) % 4 + 1
        if lane_step != step:
            raise ModelError(f"lane {candidate.lane} serves step {lane_step}, candidate needs {step}")
        state = candidate.state
        coefficient = self.tables.lane_read(step - 1, curvature_bin(state.k), cycle)
        gain = self.tables.lane_read(4 + step - 1, gain_address(state), cycle)
        own_word = neighbor_word = 0
        if step <= 3:
            station = 4 - step
            own_chamber, neighbor_chamber = predicted_chambers(state)
            own_word = self.own_banks[station].read(candidate.crossing.slot, own_chamber, cycle)
            neighbor_word = self.neighbor_banks[station].read(candidate.crossing.slot, neighbor_chamber, cycle)
        candidate.state, chosen = refit_step(state, step, coefficient, gain, own_word, neighbor_word)
        if chosen is not None:
            self.statistics["hits"] += 1
            if chosen >= 2:
                self.statistics["neighbor hits"] += 1
        if step < 4:
            self.schedule(cycle + 13, 0, "step", (candidate, step + 1))
        else:
            self.schedule(candidate.entry + 53, 3, "track", candidate)

    def emit_track(self, cycle, candidate):
        if cycle in self.track_cycles:
            raise ModelError(f"two tracks in cycle {cycle}")
        self.track_cycles.add(cycle)
        state = candidate.state
        word = track_word(state, candidate.rank, candidate.crossing.slot, candidate.quality)
        self.tracks.append((cycle, word))
        self.counters.event("TRACKS", cycle - 12, cycle + 4)
        candidate.crossing.tracks.append(Track(cycle, state.x, state.a, candidate.quality))

    # ----------------------------------------------------------------------
    # Pair unit
    # ----------------------------------------------------------------------

    def fit_pairs(self, cycle, crossing):
        best = seven_best(crossing.tracks)
        for number, (first, second) in enumerate(PAIRS):
            if second >= len(best):
                continue
            radius, position, parallel = vertex_fit(best[first], best[second])
            quality = best[first].quality + best[second].quality
            word = vertex_word(radius, position, first, second, crossing.slot, parallel, quality)
            self.schedule(crossing.strobe + 154 + number, 3, "vertex", word)
            if parallel:
                self.statistics["parallel pairs"] += 1

    # ----------------------------------------------------------------------
    # Cycle loop
    # ----------------------------------------------------------------------

    def run(self):
        self.check_stimulus()
        self.plan_operations()
        stimulus = self.stimulus
        self.reset_end = 0
        self.clear_core(0)
        in_reset = True
        for cycle in range(stimulus.cycles):
            previous = stimulus.rst_n[cycle - 1] if cycle > 0 else 0
            if previous == 0:
                if not in_reset:
                    self.enter_reset(cycle)
                in_reset = True
                if stimulus.rst_n[cycle]:
                    self.reset_end = cycle
                continue
            in_reset = False
            self.own_inputs(cycle)
            self.neighbor_inputs(cycle)
            for order, action, payload in sorted(self.events.pop(cycle, []), key=lambda event: event[0]):
                if action == "step":
                    self.lane_step(cycle, *payload)
                elif action == "rank":
                    self.rank_seeds(cycle, payload)
                elif action == "track":
                    self.emit_track(cycle, payload)
                elif action == "vertex":
                    self.vertices.append((cycle, payload))
                elif action == "pairs":
                    self.fit_pairs(cycle, payload)
        for cycle, events in self.events.items():
            for order, action, payload in events:
                if action in ("track", "vertex"):
                    raise ModelError(f"{action} due in cycle {cycle}, after the end of the case")
        self.finish_register_reads()
        counters = {name: self.counters.final(name) for name in
                    ("SEED_DROP", "OWN_DROP", "NBR_DROP", "CROSSINGS", "TRACKS")}
        self.statistics["tracks"] = len(self.tracks)
        self.statistics["vertices"] = len(self.vertices)
        return Result(self.tracks, self.vertices, self.exchange, self.operations, self.tables.lane_words,
                      self.tables.defaulted, counters, dict(self.statistics))


# --------------------------------------------------------------------------
# Case folders
# --------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_expected(path):
    entries = []
    for value in read_hex(path):
        if value == (1 << 96) - 1:
            break
        entries.append((value >> 64, value & MASK64))
    return entries


def check_case(folder, lanes):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    stimulus = Stimulus.from_lines(read_hex(os.path.join(folder, "stim.hex")))
    if stimulus.cycles != meta[0]:
        raise ModelError(f"stim.hex has {stimulus.cycles} lines, meta.hex says {meta[0]}")
    expected_operations = []
    for value in read_hex(os.path.join(folder, "axi.hex")):
        if value >> 120 == 0:
            break
        expected_operations.append(Operation.from_line(value))
    operations = [Operation(op.kind, op.earliest, op.address, op.data if op.kind in (1, 4) else 0, op.strobe)
                  for op in expected_operations]
    result = RefitModel(stimulus, operations, lanes, meta[3]).run()
    failures = []
    if result.tracks != read_expected(os.path.join(folder, "trk.hex")):
        failures.append("tracks")
    if result.vertices != read_expected(os.path.join(folder, "vtx.hex")):
        failures.append("vertices")
    exchange = [(cycle, (xing << 4) | valid) for cycle, xing, valid in result.exchange]
    if exchange != read_expected(os.path.join(folder, "xchg.hex")):
        failures.append("exchange")
    for number, (mine, theirs) in enumerate(zip(result.operations, expected_operations)):
        if mine.line() != theirs.line():
            failures.append(f"operation {number}")
    return result, failures


def main():
    parser = argparse.ArgumentParser(description="Recompute a case folder and compare it.")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()
    status = 0
    for folder in arguments.folders:
        try:
            result, failures = check_case(folder, arguments.lanes)
        except ModelError as error:
            print(f"{folder}: model error: {error}")
            status = 1
            continue
        verdict = "FAIL " + ", ".join(failures) if failures else "ok"
        print(f"{folder}: {len(result.tracks)} tracks, {len(result.vertices)} vertices, "
              f"{len(result.operations)} operations: {verdict}")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
