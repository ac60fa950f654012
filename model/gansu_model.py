#!/usr/bin/env python3
import argparse
import sys
import unittest
from collections import defaultdict, deque
from dataclasses import dataclass, field
from itertools import permutations

SIZE = 128
PIXELS = SIZE * SIZE
BEATS = PIXELS // 2
STRIPES = 4
EDGES = STRIPES - 1
TILE_ROWS = 32
TILE_COLUMNS = 8
QUEUE_DEPTH = 32
STALE_LIMIT = 3
LINK_STALE_LIMIT = 2
RECORD_ENERGY_LIMIT = 1023
COUNT_LIMIT = 255
TIME_STAMPS = 1024
MINIMUM_WINDOW = 16
STREAM_CYCLES = 2 * BEATS
SWEEP_CYCLES = 4096
WRITE_LATENCY = 14
CLUSTER_ENERGY_BITS = 12
CLUSTER_SUM_BITS = 16

REGISTERS = {"WINDOW": 0x02, "T_JOIN": 0x03, "E_SINGLE": 0x04}
COUNTERS = ("HITS", "CLUSTERS", "FIFO_DROP", "LINK_ERR", "SPLIT", "QUEUE_FULL", "STALE_FULL", "MARKER_IGN")
RECEIVE_COUNTERS = ("FIFO_DROP", "LINK_ERR")


class ModelError(Exception):
    pass


class ModelInputError(ValueError):
    pass


# link words

def hit_word(row, column, time_stamp, energy):
    return (row << 25) | (column << 18) | (time_stamp << 8) | energy


def marker_word(number):
    return (number & 0x3FFF) << 18


def decode_word(word):
    return (word >> 25) & 0x7F, (word >> 18) & 0x7F, (word >> 8) & 0x3FF, word & 0xFF


def pair_beats(beats):
    words = []
    errors = 0
    held = None
    for valid, first, data in beats:
        if not valid:
            continue
        if first:
            if held is not None:
                errors += 1
            held = data & 0xFFFF
        elif held is None:
            errors += 1
        else:
            words.append(held << 16 | (data & 0xFFFF))
            held = None
    return words, errors


# events

@dataclass(frozen=True)
class Word:
    time: int
    word: int


@dataclass(frozen=True)
class Write:
    time: int
    register: object
    value: int


@dataclass(frozen=True)
class Reset:
    time: int
    domain: str


@dataclass(frozen=True)
class Drop:
    time: int
    count: int = 1


@dataclass(frozen=True)
class LinkError:
    time: int
    count: int = 1


def hit(time, row, column, time_stamp, energy):
    return Word(time, hit_word(row, column, time_stamp, energy))


def marker(time, number):
    return Word(time, marker_word(number))


# geometry

def locate(row, column):
    return column >> 5, (row >> 2, (column & 31) >> 2)


def tile_reference(stripe, tile):
    return 4 * tile[0] - 2, 32 * stripe + 4 * tile[1] - 2


def inside(tile):
    return 0 <= tile[0] < TILE_ROWS and 0 <= tile[1] < TILE_COLUMNS


def neighbour_tiles(row, column):
    tile_row = row >> 2
    tile_column = (column & 31) >> 2
    column_step = -1 if column & 3 < 2 else 1
    row_step = -1 if row & 3 < 2 else 1
    candidates = [
        (tile_row, tile_column + column_step),
        (tile_row + row_step, tile_column),
        (tile_row + row_step, tile_column + column_step),
    ]
    return [tile for tile in candidates if inside(tile)]


def edge_side(column):
    stripe = column >> 5
    local = column & 31
    if local >= 30 and stripe < EDGES:
        return stripe, 0
    if local <= 1 and stripe > 0:
        return stripe - 1, 1
    return None


def within_join(time_stamp, entry_time_stamp, tolerance):
    distance = (time_stamp - entry_time_stamp) % TIME_STAMPS
    return min(distance, TIME_STAMPS - distance) <= tolerance


# records, entries and clusters

@dataclass(eq=False)
class Record:
    stripe: int
    tile: tuple
    frame: int
    open_time: int
    energy: int = 0
    row_sum: int = 0
    column_sum: int = 0
    entry: object = None

    def add(self, row, column, energy):
        if self.energy + energy > RECORD_ENERGY_LIMIT:
            self.energy = RECORD_ENERGY_LIMIT
            return
        reference_row, reference_column = tile_reference(self.stripe, self.tile)
        self.energy += energy
        self.row_sum += energy * (row - reference_row)
        self.column_sum += energy * (column - reference_column)

    def name(self):
        return f"stripe {self.stripe} tile {self.tile[0]},{self.tile[1]}"


@dataclass(eq=False)
class Entry:
    edge: int
    index: int
    side: int
    frame: int
    tile_row: int
    time_stamp: int
    registering: Record
    linked: Record = None
    energy: int = 0
    row_sum: int = 0
    column_sum: int = 0
    closing: bool = False

    def reference(self):
        return 4 * self.tile_row - 6, 32 * self.edge + 26

    def adjacent(self, row):
        return 4 * self.tile_row - 2 <= row <= 4 * self.tile_row + 5

    def members(self):
        return [member for member in (self.registering, self.linked) if member is not None]

    def add(self, row, column, energy):
        reference_row, reference_column = self.reference()
        if self.energy + energy > RECORD_ENERGY_LIMIT:
            self.energy = RECORD_ENERGY_LIMIT
            return
        self.energy += energy
        self.row_sum += energy * (row - reference_row)
        self.column_sum += energy * (column - reference_column)

    def name(self):
        return f"edge {self.edge} entry {self.index}"


@dataclass(frozen=True)
class Cluster:
    frame: int
    energy: int
    row_sum: int
    column_sum: int
    reference_row: int
    reference_column: int


def record_cluster(record):
    reference_row, reference_column = tile_reference(record.stripe, record.tile)
    return Cluster(record.frame, record.energy, record.row_sum, record.column_sum, reference_row, reference_column)


def merged_sums(entry):
    energy = entry.energy
    row_sum = entry.row_sum
    column_sum = entry.column_sum
    for member in entry.members():
        row_shift = 4 * (member.tile[0] - entry.tile_row) + 4
        column_shift = 4 if member.stripe == entry.edge + 1 else 0
        energy += member.energy
        row_sum += member.row_sum + member.energy * row_shift
        column_sum += member.column_sum + member.energy * column_shift
    return energy, row_sum, column_sum


def merged_cluster(entry):
    energy, row_sum, column_sum = merged_sums(entry)
    reference_row, reference_column = entry.reference()
    return Cluster(entry.frame, energy, row_sum, column_sum, reference_row, reference_column)


def fits(cluster):
    return (cluster.energy < 1 << CLUSTER_ENERGY_BITS
            and 0 <= cluster.row_sum < 1 << CLUSTER_SUM_BITS
            and 0 <= cluster.column_sum < 1 << CLUSTER_SUM_BITS)


def quotient(total, energy):
    return min(15, (2 * total + energy) // (2 * energy))


def clamp_pixel(value):
    return max(0, min(SIZE - 1, value))


def centroid(cluster):
    row = cluster.reference_row + quotient(cluster.row_sum, cluster.energy)
    column = cluster.reference_column + quotient(cluster.column_sum, cluster.energy)
    return clamp_pixel(row), clamp_pixel(column)


def electron_count(energy, single):
    if 2 * energy < 3 * single:
        return 1
    if 2 * energy < 5 * single:
        return 2
    if 2 * energy < 7 * single:
        return 3
    return 4


# model state and results

@dataclass
class Builder:
    records: dict = field(default_factory=dict)
    stale: defaultdict = field(default_factory=lambda: defaultdict(int))
    queue: deque = field(default_factory=deque)


@dataclass(frozen=True)
class Note:
    time: int
    action: str
    detail: str

    def __str__(self):
        return f"{self.time:9d} {self.action:14s} {self.detail}"


@dataclass
class Decision:
    time: int
    action: str
    place: str
    edge_action: str = None
    notes: list = field(default_factory=list)


@dataclass(frozen=True)
class Deadline:
    kind: str
    time: int
    place: str
    closed: bool


@dataclass
class Frame:
    number: int
    buffer: int
    start: int
    end: int
    counts: list

    def beats(self):
        return [self.counts[2 * k] | self.counts[2 * k + 1] << 8 for k in range(BEATS)]

    def nonzero(self):
        return [(index // SIZE, index % SIZE, count) for index, count in enumerate(self.counts) if count]


@dataclass
class Pending:
    buffer: int
    number: int


@dataclass
class Result:
    frames: list
    aborted: list
    counters: dict
    registers: dict
    buffers: list
    anomalies: list
    trace: list


class Model:
    def __init__(self, window, entries=16, write_latency=WRITE_LATENCY, keep_trace=False, start=0):
        self.reset_window = window
        self.entry_count = entries
        self.write_latency = write_latency
        self.keep_trace = keep_trace
        self.trace = []
        self.step_notes = []
        self.frames = []
        self.aborted = []
        self.anomalies = []
        self.last_time = start
        self.last_word_time = None
        self.reset_configuration()
        self.reset_core(start)

    # resets and registers

    def reset_configuration(self):
        self.window = max(MINIMUM_WINDOW, self.reset_window & 0x3FF)
        self.join_tolerance = 4
        self.single_energy = 64

    def reset_core(self, time):
        self.builders = [Builder() for _ in range(STRIPES)]
        self.entries = [[None] * self.entry_count for _ in range(EDGES)]
        self.frame_bit = 0
        self.frame_current = 0
        self.frame_out = 0
        self.buffers = [[0] * PIXELS, [0] * PIXELS]
        self.open_count = [0, 0]
        self.last_issue = [None, None]
        self.pending = None
        self.stream_end = time
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sweep_end = time + SWEEP_CYCLES
        self.cursor = time
        self.record_closes = {}
        self.entry_closes = [dict() for _ in range(EDGES)]
        self.last_pops = [None] * STRIPES
        self.last_frees = [None] * EDGES
        for frame in [frame for frame in self.frames if frame.end > time]:
            self.frames.remove(frame)
            self.aborted.append(frame)

    def reset(self, time, domain):
        if domain == "rx":
            for name in RECEIVE_COUNTERS:
                self.counters[name] = 0
        elif domain == "core":
            self.reset_core(time)
        elif domain == "chip":
            self.reset_configuration()
            self.reset_core(time)
        else:
            raise ModelInputError(f"unknown reset domain {domain}")
        self.note(time, "reset", domain)

    def write_register(self, time, register, value):
        address = REGISTERS.get(str(register).upper(), register)
        value &= 0x3FF
        if address == REGISTERS["WINDOW"]:
            if any(self.open_count):
                self.anomaly(time, "WINDOW written while records are open")
            self.window = max(MINIMUM_WINDOW, value)
        elif address == REGISTERS["T_JOIN"]:
            self.join_tolerance = value
        elif address == REGISTERS["E_SINGLE"]:
            self.single_energy = value
        else:
            raise ModelInputError(f"register {register} is not modelled")
        self.note(time, "write", f"{register} {value}")

    # event entry

    def apply(self, event):
        self.step_notes = []
        if event.time < self.last_time:
            raise ModelInputError(f"event at {event.time} before {self.last_time}")
        self.last_time = event.time
        self.advance(event.time)
        if isinstance(event, Word):
            return self.take_word(event.time, event.word)
        if isinstance(event, Write):
            self.write_register(event.time, event.register, event.value)
        elif isinstance(event, Reset):
            self.reset(event.time, event.domain)
        elif isinstance(event, Drop):
            self.counters["FIFO_DROP"] += event.count
        elif isinstance(event, LinkError):
            self.counters["LINK_ERR"] += event.count
        else:
            raise ModelInputError(f"unknown event {event!r}")
        return None

    def take_word(self, time, word):
        if time < self.sweep_end:
            raise ModelInputError(f"word taken at {time} during the zero sweep (ends {self.sweep_end})")
        if self.last_word_time is not None and time <= self.last_word_time:
            raise ModelInputError(f"two words taken at or before cycle {time}")
        self.last_word_time = time
        row, column, time_stamp, energy = decode_word(word)
        if energy == 0:
            decision = self.take_marker(time, (word >> 18) & 0x3FFF)
        else:
            decision = self.take_hit(time, row, column, time_stamp, energy)
        self.check_readout(time)
        decision.notes = list(self.step_notes)
        return decision

    def finish(self, until=None):
        if until is None:
            until = self.drain_time()
        self.advance(until)
        return self.result()

    def drain_time(self):
        deadlines = [record.open_time + self.window
                     for builder in self.builders for record in builder.records.values()]
        return max(deadlines + [self.cursor]) + QUEUE_DEPTH * STRIPES

    def result(self):
        counters = {name: value & 0xFFFF for name, value in self.counters.items()}
        registers = {"FRAME_CUR": self.frame_current, "FRAME_OUT": self.frame_out}
        buffers = [list(buffer) for buffer in self.buffers]
        return Result(list(self.frames), list(self.aborted), counters, registers, buffers,
                      list(self.anomalies), list(self.trace))

    # head processing

    def advance(self, until):
        while self.cursor <= until:
            cycle = self.next_head_cycle()
            if cycle is None or cycle > until:
                break
            for stripe in range(STRIPES):
                if self.builders[stripe].queue:
                    self.process_head(stripe, cycle)
            self.check_readout(cycle)
            self.cursor = cycle + 1
        self.cursor = max(self.cursor, until + 1)

    def next_head_cycle(self):
        cycles = []
        for builder in self.builders:
            if not builder.queue:
                continue
            tile, open_time = builder.queue[0]
            if builder.stale[tile] > 0:
                cycles.append(self.cursor)
            else:
                cycles.append(max(self.cursor, open_time + self.window))
        return min(cycles, default=None)

    def process_head(self, stripe, cycle):
        builder = self.builders[stripe]
        tile, open_time = builder.queue[0]
        if builder.stale[tile] > 0:
            builder.queue.popleft()
            builder.stale[tile] -= 1
            self.last_pops[stripe] = cycle
            self.note(cycle, "drop stale", f"stripe {stripe} tile {tile[0]},{tile[1]}")
        elif cycle - open_time >= self.window:
            builder.queue.popleft()
            self.last_pops[stripe] = cycle
            record = self.queued_record(builder, tile, open_time)
            self.close_record(cycle, record, early=False, reason="deadline", timed=True)

    def queued_record(self, builder, tile, open_time):
        record = builder.records.get(tile)
        if record is None or record.open_time != open_time:
            raise ModelError(f"age queue entry {tile} at {open_time} has no open record")
        return record

    # closing and issue

    def close_record(self, time, record, early, reason, timed=False):
        builder = self.builders[record.stripe]
        del builder.records[record.tile]
        self.open_count[record.frame] -= 1
        if early:
            builder.stale[record.tile] += 1
            if builder.stale[record.tile] > STALE_LIMIT:
                raise ModelError(f"stale count overflow in {record.name()} at {time}")
        if timed:
            self.record_closes[(record.stripe, record.tile)] = time
        self.note(time, "close", f"{record.name()} {reason}")
        entry = record.entry
        if entry is None:
            self.issue(time, record_cluster(record), record.name())
        elif not entry.closing:
            self.close_entry(time, entry, record, timed)

    def close_entry(self, time, entry, first, timed):
        entry.closing = True
        for member in entry.members():
            if member is not first:
                self.close_record(time, member, early=True, reason="entry", timed=timed)
        if timed:
            self.entry_closes[entry.edge][entry.tile_row] = time
            self.last_frees[entry.edge] = time
        self.issue(time, merged_cluster(entry), entry.name())
        self.entries[entry.edge][entry.index] = None

    def issue(self, time, cluster, source):
        if not fits(cluster):
            self.anomaly(time, f"cluster from {source} overflows the cluster stream")
            cluster = Cluster(cluster.frame, cluster.energy % (1 << CLUSTER_ENERGY_BITS),
                              cluster.row_sum % (1 << CLUSTER_SUM_BITS),
                              cluster.column_sum % (1 << CLUSTER_SUM_BITS),
                              cluster.reference_row, cluster.reference_column)
        if cluster.energy == 0:
            raise ModelError(f"cluster from {source} has zero energy at {time}")
        row, column = centroid(cluster)
        count = electron_count(cluster.energy, self.single_energy)
        buffer = self.buffers[cluster.frame]
        buffer[row * SIZE + column] = min(COUNT_LIMIT, buffer[row * SIZE + column] + count)
        self.counters["CLUSTERS"] += 1
        self.last_issue[cluster.frame] = time
        self.note(time, "write", f"{source} frame {cluster.frame} energy {cluster.energy} "
                                 f"pixel {row},{column} count {count}")

    # readout

    def readout_busy(self, time):
        return self.pending is not None or time < self.stream_end

    def status(self, time):
        streaming = self.pending is None and self.stream_end - STREAM_CYCLES <= time < self.stream_end
        return {"sweep": time < self.sweep_end, "pending": self.pending is not None, "streaming": streaming}

    def check_readout(self, time):
        if self.pending is None or self.open_count[self.pending.buffer] > 0:
            return
        start = time
        if self.last_issue[self.pending.buffer] is not None:
            start = max(time, self.last_issue[self.pending.buffer] + self.write_latency)
        buffer = self.buffers[self.pending.buffer]
        frame = Frame(self.pending.number, self.pending.buffer, start, start + STREAM_CYCLES, list(buffer))
        buffer[:] = [0] * PIXELS
        self.frames.append(frame)
        self.stream_end = frame.end
        self.pending = None
        self.note(time, "readout", f"frame {frame.number} buffer {'AB'[frame.buffer]} "
                                   f"cycles {frame.start} to {frame.end}")

    def take_marker(self, time, number):
        if self.readout_busy(time):
            self.counters["MARKER_IGN"] += 1
            self.note(time, "marker ignored", f"frame {number}")
            return self.decision(time, "marker ignored", f"frame {number}")
        self.pending = Pending(self.frame_bit, self.frame_current)
        self.frame_bit ^= 1
        self.frame_out = self.frame_current
        self.frame_current = number
        self.note(time, "marker", f"frame {number} frame bit {self.frame_bit}")
        return self.decision(time, "marker", f"frame {number}")

    # dispatch

    def take_hit(self, time, row, column, time_stamp, energy):
        self.counters["HITS"] += 1
        stripe, tile = locate(row, column)
        record = self.joinable(time, stripe, tile, row, column)
        if record is None:
            entry = self.direct_entry(row, column, time_stamp)
            if entry is not None:
                entry.add(row, column, energy)
                self.note(time, "direct", f"{row},{column} into {entry.name()}")
                return self.decision(time, "direct", entry.name())
            record = self.open_record(time, stripe, tile)
            action = "open"
        else:
            action = "join"
        record.add(row, column, energy)
        self.note(time, action, f"{row},{column} {record.name()}")
        edge_action = None
        if edge_side(column) is not None and record.entry is None:
            edge_action = self.edge_step(time, record, row, column, time_stamp)
        return self.decision(time, action, record.name(), edge_action)

    def joinable(self, time, stripe, tile, row, column):
        builder = self.builders[stripe]
        own = builder.records.get(tile)
        if own is not None and own.frame != self.frame_bit:
            self.close_record(time, own, early=True, reason="frame")
            own = None
        if own is not None:
            return own
        for neighbour in neighbour_tiles(row, column):
            record = builder.records.get(neighbour)
            if record is not None and record.frame == self.frame_bit:
                return record
        return None

    def matches(self, entry, side, row, time_stamp):
        return (entry is not None
                and not entry.closing
                and entry.side != side
                and entry.frame == self.frame_bit
                and entry.adjacent(row)
                and within_join(time_stamp, entry.time_stamp, self.join_tolerance))

    def direct_entry(self, row, column, time_stamp):
        place = edge_side(column)
        if place is None:
            return None
        edge, side = place
        for entry in self.entries[edge]:
            if self.matches(entry, side, row, time_stamp):
                return entry
        return None

    def open_record(self, time, stripe, tile):
        builder = self.builders[stripe]
        if len(builder.queue) == QUEUE_DEPTH:
            self.evict(time, stripe)
        record = Record(stripe, tile, self.frame_bit, time)
        builder.records[tile] = record
        builder.queue.append((tile, time))
        self.open_count[self.frame_bit] += 1
        return record

    def evict(self, time, stripe):
        builder = self.builders[stripe]
        tile, open_time = builder.queue.popleft()
        if builder.stale[tile] > 0:
            builder.stale[tile] -= 1
            self.note(time, "drop stale", f"stripe {stripe} tile {tile[0]},{tile[1]} queue full")
            return
        self.counters["QUEUE_FULL"] += 1
        self.close_record(time, self.queued_record(builder, tile, open_time), early=False, reason="queue full")

    def edge_step(self, time, record, row, column, time_stamp):
        edge, side = edge_side(column)
        for entry in self.entries[edge]:
            if self.matches(entry, side, row, time_stamp) and entry.linked is None:
                return self.link(time, entry, record)
        for index, entry in enumerate(self.entries[edge]):
            if entry is None:
                return self.register(time, edge, index, side, record, time_stamp)
        self.counters["SPLIT"] += 1
        self.note(time, "split", f"{record.name()} edge {edge}")
        return "split"

    def link(self, time, entry, record):
        record_stale = self.builders[record.stripe].stale[record.tile]
        registering = entry.registering
        registering_stale = self.builders[registering.stripe].stale[registering.tile]
        if record_stale >= LINK_STALE_LIMIT or registering_stale >= LINK_STALE_LIMIT:
            self.counters["STALE_FULL"] += 1
            self.note(time, "stale full", f"{record.name()} to {entry.name()}")
            return "stale full"
        entry.linked = record
        record.entry = entry
        self.note(time, "link", f"{record.name()} to {entry.name()}")
        return "link"

    def register(self, time, edge, index, side, record, time_stamp):
        entry = Entry(edge, index, side, self.frame_bit, record.tile[0], time_stamp, record)
        self.entries[edge][index] = entry
        record.entry = entry
        self.note(time, "register", f"{record.name()} as {entry.name()}")
        return "register"

    # timing margins

    def record_deadline(self, record):
        if record.entry is not None:
            return self.entry_deadline(record.entry)
        return record.open_time + self.window

    def entry_deadline(self, entry):
        return min(member.open_time + self.window for member in entry.members())

    def deadlines_near(self, time, row, column, guard):
        found = self.record_deadlines(row, column) + self.entry_deadlines(row, column)
        found += self.queue_deadlines(column >> 5) + self.capacity_deadlines(column)
        return [deadline for deadline in found if abs(deadline.time - time) <= guard]

    def record_deadlines(self, row, column):
        found = []
        for stripe, tile in nearby_tiles(row, column):
            place = f"stripe {stripe} tile {tile[0]},{tile[1]}"
            record = self.builders[stripe].records.get(tile)
            if record is not None:
                found.append(Deadline("record", self.record_deadline(record), place, False))
            if (stripe, tile) in self.record_closes:
                found.append(Deadline("record", self.record_closes[(stripe, tile)], place, True))
        return found

    def entry_deadlines(self, row, column):
        found = []
        for edge in nearby_edges(column):
            for entry in self.entries[edge]:
                if entry is not None and abs(4 * entry.tile_row - row) <= 8:
                    found.append(Deadline("entry", self.entry_deadline(entry), entry.name(), False))
            for tile_row, closed in self.entry_closes[edge].items():
                if abs(4 * tile_row - row) <= 8:
                    found.append(Deadline("entry", closed, f"edge {edge} tile row {tile_row}", True))
        return found

    # a nearly full age queue or edge makes QUEUE_FULL and SPLIT depend on the pop or free time
    def queue_deadlines(self, stripe):
        builder = self.builders[stripe]
        if len(builder.queue) < QUEUE_DEPTH - 1:
            return []
        place = f"stripe {stripe} age queue"
        tile, open_time = builder.queue[0]
        found = [Deadline("queue", open_time + self.window, place, False)]
        if self.last_pops[stripe] is not None:
            found.append(Deadline("queue", self.last_pops[stripe], place, True))
        return found

    def capacity_deadlines(self, column):
        place = edge_side(column)
        if place is None:
            return []
        edge = place[0]
        live = [entry for entry in self.entries[edge] if entry is not None]
        if len(live) < self.entry_count - 1:
            return []
        found = [Deadline("entries", self.entry_deadline(entry), entry.name(), False) for entry in live]
        if self.last_frees[edge] is not None:
            found.append(Deadline("entries", self.last_frees[edge], f"edge {edge}", True))
        return found

    def readout_near(self, time, guard):
        if self.pending is None and abs(self.stream_end - time) <= guard:
            return [Deadline("readout", self.stream_end, "readout end", self.stream_end <= time)]
        return []

    def hazards(self, event, guard):
        if not isinstance(event, Word):
            return []
        self.advance(event.time)
        row, column, _, energy = decode_word(event.word)
        if energy == 0:
            return self.readout_near(event.time, guard)
        return self.deadlines_near(event.time, row, column, guard)

    # notes

    def note(self, time, action, detail):
        item = Note(time, action, detail)
        self.step_notes.append(item)
        if self.keep_trace:
            self.trace.append(item)

    def anomaly(self, time, text):
        self.anomalies.append(Note(time, "anomaly", text))
        self.note(time, "anomaly", text)

    def decision(self, time, action, place, edge_action=None):
        return Decision(time, action, place, edge_action, list(self.step_notes))


def nearby_tiles(row, column):
    stripe, (tile_row, tile_column) = locate(row, column)
    places = []
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            tile = (tile_row + row_step, tile_column + column_step)
            if inside(tile):
                places.append((stripe, tile))
            elif 0 <= tile[0] < TILE_ROWS and tile[1] < 0 and stripe > 0:
                places.append((stripe - 1, (tile[0], TILE_COLUMNS - 1)))
            elif 0 <= tile[0] < TILE_ROWS and tile[1] >= TILE_COLUMNS and stripe < EDGES:
                places.append((stripe + 1, (tile[0], 0)))
    return places


def nearby_edges(column):
    stripe = column >> 5
    local = column & 31
    edges = []
    if local < 4 and stripe > 0:
        edges.append(stripe - 1)
    if local >= 28 and stripe < EDGES:
        edges.append(stripe)
    return edges


def run(events, window, entries=16, write_latency=WRITE_LATENCY, keep_trace=False, until=None):
    model = Model(window, entries, write_latency, keep_trace)
    for event in events:
        model.apply(event)
    return model.finish(until)


def timing_hazards(events, guard, window, entries=16, write_latency=WRITE_LATENCY):
    model = Model(window, entries, write_latency)
    found = []
    for index, event in enumerate(events):
        near = model.hazards(event, guard)
        if near:
            found.append((index, event, near))
        model.apply(event)
    return found


# event files

def parse_events(lines):
    events = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        try:
            events.append(parse_event(fields))
        except (ValueError, IndexError) as error:
            raise ModelInputError(f"line {number}: {error}") from None
    return events


def parse_event(fields):
    time = int(fields[0], 0)
    kind = fields[1]
    numbers = [int(text, 0) for text in fields[2:]] if kind not in ("write", "reset") else []
    if kind == "hit":
        return hit(time, *numbers[:4])
    if kind == "marker":
        return marker(time, numbers[0])
    if kind == "word":
        return Word(time, numbers[0])
    if kind == "write":
        register = fields[2] if fields[2].upper() in REGISTERS else int(fields[2], 0)
        return Write(time, register, int(fields[3], 0))
    if kind == "reset":
        return Reset(time, fields[2])
    if kind == "drop":
        return Drop(time, numbers[0] if numbers else 1)
    if kind == "link_error":
        return LinkError(time, numbers[0] if numbers else 1)
    raise ValueError(f"unknown event kind {kind}")


def print_result(result, beats, output):
    for frame in result.frames:
        pixels = frame.nonzero()
        print(f"frame {frame.number} buffer {'AB'[frame.buffer]} start {frame.start} end {frame.end} "
              f"pixels {len(pixels)} electrons {sum(frame.counts)}", file=output)
        if beats:
            for beat in frame.beats():
                print(f"{beat:04x}", file=output)
        else:
            for row, column, count in pixels:
                print(f"  {row:3d} {column:3d} {count:3d}", file=output)
    for frame in result.aborted:
        print(f"aborted frame {frame.number} buffer {'AB'[frame.buffer]} start {frame.start}", file=output)
    for name, value in list(result.counters.items()) + list(result.registers.items()):
        print(f"{name} {value}", file=output)
    for item in result.anomalies:
        print(item, file=output)


def main(arguments):
    parser = argparse.ArgumentParser(description="Gansu-ROC reference model")
    parser.add_argument("events", nargs="?", help="event file, one event a line")
    parser.add_argument("--window", type=int, help="WINDOW value after reset, in core cycles")
    parser.add_argument("--entries", type=int, default=16, help="BM_ENTRIES")
    parser.add_argument("--until", type=int, help="last core cycle to model")
    parser.add_argument("--beats", action="store_true", help="print every frame as 8,192 beats")
    parser.add_argument("--trace", action="store_true", help="print every decision")
    parser.add_argument("--guard", type=int, help="list words within this many cycles of a deadline")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args(arguments)
    if options.self_test:
        program = unittest.main(module=__name__, argv=[sys.argv[0], "-v"], exit=False)
        return 0 if program.result.wasSuccessful() else 1
    if options.events is None or options.window is None:
        parser.error("an event file and --window are required")
    with open(options.events) as handle:
        events = parse_events(handle)
    if options.guard is not None:
        for index, event, near in timing_hazards(events, options.guard, options.window, options.entries):
            print(f"hazard event {index} cycle {event.time}: "
                  + ", ".join(f"{item.kind} {item.place} at {item.time}" for item in near))
    result = run(events, options.window, options.entries, keep_trace=options.trace, until=options.until)
    for item in result.trace:
        print(item)
    print_result(result, options.beats, sys.stdout)
    return 0


# self-test

START = SWEEP_CYCLES


def rounded_centroid(pixels):
    energy = sum(item[2] for item in pixels)
    row = (2 * sum(item[0] * item[2] for item in pixels) + energy) // (2 * energy)
    column = (2 * sum(item[1] * item[2] for item in pixels) + energy) // (2 * energy)
    return row, column


def cluster_events(pixels, start=START, spacing=3, time_stamp=100):
    return [hit(start + spacing * i, row, column, time_stamp, energy)
            for i, (row, column, energy) in enumerate(pixels)]


def frame_after(events, window=100, entries=16):
    last = events[-1].time
    result = run(events + [marker(last + 1, 1)], window, entries)
    return result.frames[0], result


class SelfTest(unittest.TestCase):
    def assert_one_count(self, pixels, window=100):
        frame, result = frame_after(cluster_events(pixels), window)
        self.assertEqual(frame.nonzero(), [(*rounded_centroid(pixels), 1)])
        self.assertEqual(result.counters["CLUSTERS"], 1)
        self.assertEqual(result.counters["SPLIT"], 0)

    def every_order(self, pixels):
        for order in permutations(pixels):
            with self.subTest(order=order):
                self.assert_one_count(list(order))

    def test_single_hit(self):
        frame, result = frame_after([hit(START, 40, 70, 5, 64)])
        self.assertEqual(frame.nonzero(), [(40, 70, 1)])
        self.assertEqual((frame.number, frame.buffer), (0, 0))
        self.assertEqual(frame.start, START + 100 + WRITE_LATENCY)
        self.assertEqual(result.counters["HITS"], 1)
        self.assertEqual(result.registers, {"FRAME_CUR": 1, "FRAME_OUT": 0})

    def test_tile_corner_every_order(self):
        self.every_order([(19, 67, 35), (19, 68, 25), (20, 67, 20), (20, 68, 10)])

    def test_tile_border_line_every_order(self):
        self.every_order([(50, 3, 30), (50, 4, 30), (50, 5, 30)])

    def test_stripe_edge_square_every_order(self):
        self.every_order([(10, 31, 35), (10, 32, 25), (11, 31, 20), (11, 32, 10)])

    def test_stripe_edge_tile_corner_every_order(self):
        self.every_order([(3, 63, 15), (3, 64, 20), (4, 63, 25), (4, 64, 30)])

    def test_stripe_edge_line_every_order(self):
        self.every_order([(70, 94, 10), (70, 95, 30), (70, 96, 35), (70, 97, 15)])
        self.every_order([(71, 94, 10), (71, 95, 30), (71, 96, 35)])
        self.every_order([(72, 95, 10), (72, 96, 30), (72, 97, 35)])

    def test_wide_crossing_cluster_splits(self):
        pixels = [(71, 96, 15), (71, 95, 35), (71, 94, 30), (71, 93, 10)]
        frame, result = frame_after(cluster_events(pixels))
        self.assertEqual(frame.nonzero(), [(71, 93, 1), (71, 95, 1)])
        self.assertEqual(result.counters["SPLIT"], 0)

    def test_record_energy_saturation(self):
        pixels = [(60, 41, 255), (60, 42, 255), (61, 41, 255), (61, 42, 255), (62, 43, 255)]
        frame, result = frame_after(cluster_events(pixels))
        # the fifth hit leaves the sums alone but lifts the energy to 1023, which pulls the centroid up and left
        self.assertEqual(frame.nonzero(), [(60, 41, 4)])

    def test_count_saturation(self):
        events = [hit(START + 40 * i, 90, 100, 0, 250) for i in range(70)]
        frame, result = frame_after(events, window=16)
        self.assertEqual(frame.nonzero(), [(90, 100, COUNT_LIMIT)])
        self.assertEqual(result.counters["CLUSTERS"], 70)

    def test_pileup_levels(self):
        energies = [95, 96, 159, 160, 223, 224]
        events = [hit(START + 3 * i, 8, 8 * i + 1, 0, energy) for i, energy in enumerate(energies)]
        frame, result = frame_after(events)
        self.assertEqual([count for _, _, count in frame.nonzero()], [1, 2, 2, 3, 3, 4])

    def test_marker_with_open_clusters(self):
        events = [
            hit(START, 20, 20, 0, 64),
            marker(START + 50, 5),
            hit(START + 150, 20, 21, 0, 40),
            hit(START + 450, 20, 22, 0, 40),
            marker(START + 600, 6),
            marker(START + 150 + WRITE_LATENCY + STREAM_CYCLES + 10, 7),
        ]
        result = run(events, window=400)
        self.assertEqual([frame.number for frame in result.frames], [0, 5])
        self.assertEqual(result.frames[0].nonzero(), [(20, 20, 1)])
        self.assertEqual(result.frames[0].start, START + 150 + WRITE_LATENCY)
        self.assertEqual(result.frames[1].nonzero(), [(20, 22, 1)])
        self.assertEqual(result.counters["MARKER_IGN"], 1)

    def test_queue_full(self):
        events = [hit(START + 2 * i, 8 * (i % 16) + 1, 8 * (i // 16) + 1, 0, 64) for i in range(33)]
        frame, result = frame_after(events, window=500)
        self.assertEqual(result.counters["QUEUE_FULL"], 1)
        self.assertEqual(sum(frame.counts), 33)

    def test_split_when_entries_full(self):
        pixels = []
        for tile_row in (2, 10, 20):
            pixels += [(4 * tile_row + 1, 31, 40), (4 * tile_row + 1, 32, 40)]
        frame, result = frame_after(cluster_events(pixels), entries=2)
        self.assertEqual(result.counters["SPLIT"], 2)
        self.assertEqual(sum(frame.counts), 4)

    def test_join_tolerance(self):
        events = [hit(START, 30, 63, 100, 50), hit(START + 3, 30, 64, 105, 50)]
        frame, result = frame_after(events)
        self.assertEqual(sum(frame.counts), 2)
        events = [hit(START, 30, 63, 1022, 40), hit(START + 3, 30, 64, 2, 40)]
        frame, result = frame_after(events)
        self.assertEqual(sum(frame.counts), 1)

    def test_stale_full(self):
        events = [
            hit(START - 5, 1, 49, 0, 50),
            hit(START, 40, 31, 0, 50),
            hit(START + 10, 40, 34, 0, 50),
            hit(START + 12, 40, 33, 0, 50),
            marker(START + 20, 1),
            hit(START + 30, 40, 30, 0, 50),
            hit(START + 40, 40, 34, 0, 50),
            hit(START + 42, 40, 33, 0, 50),
        ]
        fillers = [(4 * tile_row + 1, 4 * tile_column + 1) for tile_column in (0, 2, 4) for tile_row in range(0, 32, 2)]
        events += [hit(START + 50 + 2 * i, row, column, 0, 50) for i, (row, column) in enumerate(fillers[:32])]
        events += [hit(START + 130, 40, 30, 0, 50), hit(START + 140, 40, 34, 0, 50), hit(START + 142, 40, 33, 0, 50)]
        model = Model(window=500, start=START - SWEEP_CYCLES - 10)
        for event in events:
            model.apply(event)
        result = model.finish()
        self.assertEqual(result.counters["QUEUE_FULL"], 2)
        self.assertEqual(result.counters["STALE_FULL"], 1)
        self.assertEqual(result.counters["SPLIT"], 0)

    def test_core_reset(self):
        model = Model(window=100)
        model.apply(hit(START, 5, 5, 0, 64))
        model.apply(Reset(START + 10, "core"))
        self.assertEqual(model.counters["HITS"], 0)
        with self.assertRaises(ModelInputError):
            model.apply(hit(START + 20, 5, 5, 0, 64))

    def test_deadline_query(self):
        events = [hit(START, 40, 70, 0, 64), hit(START + 101, 40, 71, 0, 64), hit(START + 160, 40, 72, 0, 64)]
        found = timing_hazards(events, guard=2, window=100)
        self.assertEqual([index for index, _, _ in found], [1])
        self.assertEqual(found[0][2][0].time, START + 100)

    def test_queue_and_readout_query(self):
        model = Model(window=200)
        for i in range(QUEUE_DEPTH):
            model.apply(hit(START + 2 * i, 8 * (i % 16) + 1, 8 * (i // 16) + 1, 0, 64))
        near = model.deadlines_near(START + 201, 121, 25, 3)
        self.assertEqual([(item.kind, item.time) for item in near], [("queue", START + 200)])
        model.apply(marker(START + 300, 1))
        model.finish()
        end = model.frames[0].end
        self.assertEqual([item.time for item in model.readout_near(end - 2, 4)], [end])
        self.assertEqual(model.readout_near(end - 20, 4), [])

    def test_decisions(self):
        model = Model(window=100)
        first = model.apply(hit(START, 12, 63, 7, 30))
        second = model.apply(hit(START + 3, 12, 64, 9, 30))
        third = model.apply(hit(START + 6, 12, 66, 9, 30))
        self.assertEqual((first.action, first.place, first.edge_action), ("open", "stripe 1 tile 3,7", "register"))
        self.assertEqual((second.action, second.place), ("direct", "edge 1 entry 0"))
        self.assertEqual((third.action, third.edge_action), ("open", None))

    def test_beats_and_pairing(self):
        frame, _ = frame_after([hit(START, 0, 1, 0, 64), hit(START + 3, 127, 126, 0, 250)])
        beats = frame.beats()
        self.assertEqual(len(beats), BEATS)
        self.assertEqual(beats[0], 0x0100)
        self.assertEqual(beats[BEATS - 1], 0x0004)
        word = hit_word(3, 4, 5, 6)
        beats = [(1, 1, word >> 16), (0, 0, 0), (1, 0, word & 0xFFFF), (1, 0, 7), (1, 1, 1), (1, 1, word >> 16),
                 (1, 0, word & 0xFFFF)]
        self.assertEqual(pair_beats(beats), ([word, word], 2))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
