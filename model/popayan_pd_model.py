#!/usr/bin/env python3

import argparse
import itertools
import sys
from collections import deque

# SIZES
LANES = 4
ENGINES = 6
BATCHES = 512
SEQ_MODULUS = 1 << 15
COUNT_MODULUS = 256
CREDITS = 8
DEFAULT_SKID_DEPTH = 8
ALL_ENGINES = (1 << ENGINES) - 1

# A triangle may still sit in the two-entry lane buffer or in one of the two
# coverage stages when a configuration copy lands, so the last four accepted
# on each lane can use either configuration.
LANE_WINDOW = 4

# REGISTER MAP
TILE_MAP0 = 0x00
TILE_SIZE = 0x08
ENGINE_ENABLE = 0x09
ERROR = 0x0A
STATUS = 0x0B
ID = 0x0F
ID_VALUE = 0x50440101
ERROR_RELEASE = 0x1
ERROR_REUSE = 0x2
ERROR_CLOSE_HELD = 0x4


class ModelError(Exception):
    pass


class StimulusError(Exception):
    pass


class ModelLimit(Exception):
    pass


# RECORDS

def make_handle(seq, batch, last, vertices=(0, 0, 0)):
    handle = seq & 0x7FFF
    handle |= (1 if last else 0) << 15
    handle |= (batch & 0x1FF) << 16
    handle |= (vertices[0] & 0x1FFF) << 25
    handle |= (vertices[1] & 0x1FFF) << 38
    handle |= (vertices[2] & 0x1FFF) << 51
    return handle


def split_handle(handle):
    return {
        "seq": handle & 0x7FFF,
        "last": bool((handle >> 15) & 1),
        "batch": (handle >> 16) & 0x1FF,
        "vertices": ((handle >> 25) & 0x1FFF, (handle >> 38) & 0x1FFF, (handle >> 51) & 0x1FFF),
    }


def make_lane_data(box, handle):
    x_min, x_max, y_min, y_max = box
    data = x_min & 0x3FF
    data |= (x_max & 0x3FF) << 10
    data |= (y_min & 0x3FF) << 20
    data |= (y_max & 0x3FF) << 30
    data |= (handle & ((1 << 64) - 1)) << 40
    return data


def split_lane_data(data):
    box = (data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF, (data >> 30) & 0x3FF)
    return box, (data >> 40) & ((1 << 64) - 1)


# COVERAGE

def reset_tile_map():
    return tuple(tuple((8 * row + column) % 6 for column in range(8)) for row in range(8))


def residues(low, high, tile_size):
    first = low >> tile_size
    last = high >> tile_size
    if last - first >= 7:
        return range(8)
    return [(first + step) % 8 for step in range(last - first + 1)]


def mask(box, tile_size, tile_map, enables):
    x_min, x_max, y_min, y_max = box
    if x_max < x_min or y_max < y_min:
        return 0
    result = 0
    for row in residues(y_min, y_max, tile_size):
        for column in residues(x_min, x_max, tile_size):
            engine = tile_map[row][column]
            if engine < ENGINES:
                result |= 1 << engine
    return result & enables


def tile_planes(tile_map):
    planes = [0] * ENGINES
    for row in range(8):
        for column in range(8):
            engine = tile_map[row][column]
            if engine < ENGINES:
                planes[engine] |= 1 << (8 * row + column)
    return planes


def mask_from_planes(box, tile_size, planes, enables):
    x_min, x_max, y_min, y_max = box
    if x_max < x_min or y_max < y_min:
        return 0
    area = 0
    for row in residues(y_min, y_max, tile_size):
        for column in residues(x_min, x_max, tile_size):
            area |= 1 << (8 * row + column)
    result = 0
    for engine, plane in enumerate(planes):
        if plane & area:
            result |= 1 << engine
    return result & enables


def map_row_word(row):
    word = 0
    for column, engine in enumerate(row):
        word |= (engine & 0x7) << (3 * column)
    return word


def map_row_from_word(word):
    return tuple((word >> (3 * column)) & 0x7 for column in range(8))


def engines_of(mask_value):
    return [engine for engine in range(ENGINES) if mask_value >> engine & 1]


def seq_after(new, old):
    return 0 < (new - old) % SEQ_MODULUS < SEQ_MODULUS // 2


class Config:
    __slots__ = ("tile_size", "tile_map", "enables")

    def __init__(self, tile_size=0, tile_map=None, enables=ALL_ENGINES):
        self.tile_size = tile_size
        self.tile_map = tile_map if tile_map is not None else reset_tile_map()
        self.enables = enables

    def key(self):
        return (self.tile_size, self.tile_map, self.enables)

    def __eq__(self, other):
        return self.key() == other.key()

    def __hash__(self):
        return hash(self.key())

    def mix(self, other):
        # Every combination of old and new value per shadow field
        fields = []
        for name in self.__slots__:
            values = {getattr(self, name), getattr(other, name)}
            fields.append(sorted(values, key=repr))
        return {Config(*combination) for combination in itertools.product(*fields)}


# TRIANGLES AND BATCHES

class Triangle:

    def __init__(self, lane, handle, box, configs):
        fields = split_handle(handle)
        self.lane = lane
        self.handle = handle
        self.box = box
        self.seq = fields["seq"]
        self.batch = fields["batch"]
        self.last = fields["last"]
        self.configs = set(configs)
        self.options = set()
        self.delivered = 0
        self.excluded = 0
        self.released = 0
        self.index = None
        self.generation = None

    def refresh_options(self):
        options = {mask(self.box, c.tile_size, c.tile_map, c.enables) for c in self.configs}
        self.options = {m for m in options if m & self.delivered == self.delivered and not m & self.excluded}
        if not self.options:
            raise ModelError(f"seq {self.seq}: records at engines {engines_of(self.delivered)} "
                             f"and none at {engines_of(self.excluded)} fit no mask of its box")

    def possible(self):
        result = 0
        for option in self.options:
            result |= option
        return result

    def certain(self):
        result = ALL_ENGINES
        for option in self.options:
            result &= option
        return result

    def open_at(self, engine):
        # Counts toward the engine until its record is delivered and released
        bit = 1 << engine
        return bool(self.possible() & bit) and not (self.released & bit)


class Generation:

    def __init__(self, batch):
        self.batch = batch
        self.triangles = []
        self.closed = False
        self.returned = False
        self.poisoned = False
        self.pending = 0
        self.due = False
        self.merged_into = None
        self.optional = False

    def possible(self):
        result = 0
        for triangle in self.triangles:
            result |= triangle.possible()
        return result

    def sums(self):
        totals = [0] * ENGINES
        for triangle in self.triangles:
            for engine in engines_of(triangle.certain()):
                totals[engine] += 1
        return [total % COUNT_MODULUS for total in totals]

    def incomplete(self):
        result = 0
        for triangle in self.triangles:
            for engine in range(ENGINES):
                if triangle.open_at(engine):
                    result |= 1 << engine
        return result


# BLOCK

class PopayanModel:

    def __init__(self, skid_depth=DEFAULT_SKID_DEPTH):
        if not 4 <= skid_depth <= 10:
            raise ValueError("SKID_DEPTH must be within 4 to 10")
        self.max_count = skid_depth + 238
        self.cfg_in_reset = False
        self.rclk_in_reset = False
        self.access = None
        self._reset_cfg_registers()
        self.shadows = {self.cfg_config()}
        self._reset_rclk_state()
        self.copy_taken = True

    # RESETS

    def _reset_cfg_registers(self):
        self.cfg_tile_map = [list(row) for row in reset_tile_map()]
        self.cfg_tile_size = 0
        self.cfg_enables = ALL_ENGINES

    def _reset_rclk_state(self):
        self.expected = 0
        self.index = 0
        self.fixed_upto = -1
        self.waiting = {}
        self.lane_last = [None] * LANES
        self.lane_recent = [deque(maxlen=LANE_WINDOW) for _ in range(LANES)]
        self.settled = False
        self.open = None
        self.live = {}
        self.latest = {}
        self.streams = [[] for _ in range(ENGINES)]
        self.held = [deque() for _ in range(ENGINES)]
        self.credits = [CREDITS] * ENGINES
        self.zero_events = []
        self.returns = []
        self.error_set = 0
        self.error_either = 0
        self.deferred_release_error = []
        self.reuse_either = []
        self.poisoned = set()

    def assert_rclk_reset(self):
        self.rclk_in_reset = True
        self._reset_rclk_state()
        self.copy_taken = False
        if self.access is not None:
            self.access["window"] = []

    def release_rclk_reset(self):
        self.rclk_in_reset = False
        self._try_first_copy()

    def assert_cfg_reset(self):
        self.cfg_in_reset = True
        if self.access is not None:
            self._abandon_access()
        self._reset_cfg_registers()

    def release_cfg_reset(self):
        self.cfg_in_reset = False
        self._try_first_copy()

    def reset(self):
        self.assert_rclk_reset()
        self.assert_cfg_reset()
        self.release_cfg_reset()
        self.release_rclk_reset()

    def _try_first_copy(self):
        # After rst_n the datapath takes a fresh copy before any lane accepts
        if not self.copy_taken and not self.rclk_in_reset and not self.cfg_in_reset:
            self.shadows = {self.cfg_config()}
            self.copy_taken = True

    @property
    def ready(self):
        return self.copy_taken and not self.rclk_in_reset

    def mark_settled(self):
        self.settled = True

    # REGISTER PORT

    def cfg_config(self):
        return Config(self.cfg_tile_size, tuple(tuple(row) for row in self.cfg_tile_map), self.cfg_enables)

    def access_begin(self, write, address, data=0):
        if self.access is not None:
            raise StimulusError("register access started before the previous one ended")
        address &= 0x3F
        data &= 0xFFFFFFFF
        if self.cfg_in_reset:
            raise StimulusError("register access started while cfg_rst_n is asserted")
        if write:
            if TILE_MAP0 <= address < TILE_MAP0 + 8:
                self.cfg_tile_map[address - TILE_MAP0] = list(map_row_from_word(data))
            elif address == TILE_SIZE:
                self.cfg_tile_size = data & 0x3
            elif address == ENGINE_ENABLE:
                self.cfg_enables = data & ALL_ENGINES
        window = []
        for recent in self.lane_recent:
            window.extend(recent)
        self.access = {"write": write, "address": address, "window": window}
        if write:
            # The copy may land in any cycle until the acknowledge.
            self._widen(window, self.cfg_config())

    def _abandon_access(self):
        # cfg_rst_n ends the access unacknowledged, and the datapath keeps the old or the new value
        # of the register that it wrote.
        access = self.access
        self.access = None
        if access["write"]:
            new = self.cfg_config()
            self.shadows = {mixed for shadow in self.shadows for mixed in shadow.mix(new)}

    def access_end(self):
        if self.access is None:
            raise StimulusError("register access ended without a start")
        if self.cfg_in_reset or self.rclk_in_reset:
            raise StimulusError("a register access cannot complete while either domain is in reset")
        access = self.access
        self.access = None
        if access["write"]:
            self._copy(access["window"])
            return 0, 0
        return self._read_value(access["address"])

    def write(self, address, data):
        self.access_begin(True, address, data)
        return self.access_end()

    def read(self, address):
        self.access_begin(False, address)
        return self.access_end()

    def _read_value(self, address):
        if TILE_MAP0 <= address < TILE_MAP0 + 8:
            return map_row_word(self.cfg_tile_map[address - TILE_MAP0]), 0xFFFFFFFF
        if address == TILE_SIZE:
            return self.cfg_tile_size, 0xFFFFFFFF
        if address == ENGINE_ENABLE:
            return self.cfg_enables, 0xFFFFFFFF
        if address == ERROR:
            value, care = self.expected_error()
            return value, care | 0xFFFFFFFC
        if address == STATUS:
            # Ready also waits for the macro clear, which the model does not time
            return int(self.ready), 0xFFFFFFFF if self.settled else 0xFFFFFFFE
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def _copy(self, window):
        new = self.cfg_config()
        old = self.shadows
        self.shadows = {new}
        if old == {new}:
            return
        self._widen(window, new)

    def _widen(self, window, new):
        for triangle in window:
            if triangle.index is not None and triangle.index <= self.fixed_upto:
                continue
            widened = set()
            for config in triangle.configs:
                widened |= config.mix(new)
            self._change(triangle, lambda t=triangle, w=widened: t.configs.update(w))

    # LANES AND ADMISSION

    def lane(self, lane, data):
        if not self.ready:
            raise StimulusError(f"lane {lane} accepted a triangle while ready is low")
        box, handle = split_lane_data(data)
        configs = set(self.shadows)
        if self.access is not None and self.access["write"]:
            new = self.cfg_config()
            configs = {mixed for config in configs for mixed in config.mix(new)}
        triangle = Triangle(lane, handle, box, configs)
        if self.lane_last[lane] is not None and not seq_after(triangle.seq, self.lane_last[lane]):
            raise StimulusError(f"lane {lane}: seq {triangle.seq} does not follow {self.lane_last[lane]}")
        if triangle.seq in self.waiting or not seq_after(triangle.seq, (self.expected - 1) % SEQ_MODULUS):
            raise StimulusError(f"seq {triangle.seq} is used twice")
        self.settled = True
        self.lane_last[lane] = triangle.seq
        self.lane_recent[lane].append(triangle)
        if self.access is not None:
            self.access["window"].append(triangle)
        self.waiting[triangle.seq] = triangle
        self._admit()
        return triangle

    def _admit(self):
        while self.expected in self.waiting:
            triangle = self.waiting.pop(self.expected)
            self.expected = (self.expected + 1) % SEQ_MODULUS
            triangle.index = self.index
            self.index += 1
            triangle.refresh_options()
            self._join(triangle)

    def _join(self, triangle):
        generation = self.open
        if generation is None:
            for lingering in [g for g in self.live.get(triangle.batch, []) if g.optional]:
                self._retire(lingering)
            generation = Generation(triangle.batch)
            self.live.setdefault(triangle.batch, []).append(generation)
            self.latest[triangle.batch] = generation
            self.open = generation
            if triangle.batch in self.poisoned:
                generation.poisoned = True
        elif generation.batch != triangle.batch:
            raise StimulusError(f"seq {triangle.seq} changes the batch from {generation.batch} "
                                f"to {triangle.batch} without a last")
        triangle.generation = generation
        generation.triangles.append(triangle)
        for engine in engines_of(triangle.possible()):
            self.streams[engine].append(triangle)
        if triangle.last:
            self._close(generation)

    def _close(self, generation):
        self.open = None
        earlier = [g for g in self.live[generation.batch] if g is not generation and g.closed]
        if earlier and generation.possible() == 0 and not generation.poisoned \
                and not any(g.poisoned for g in earlier):
            self._close_empty_onto(generation, earlier)
            return
        if earlier:
            # The batch came back before its return, so the pending masks merge
            if any(not g.due for g in earlier):
                self.error_set |= ERROR_REUSE
            else:
                self.error_either |= ERROR_REUSE
            self._poison(generation.batch)
        generation.closed = True
        generation.pending = generation.possible()
        self._update(generation)

    def _close_empty_onto(self, generation, earlier):
        # An empty close ORs nothing into the pending field of the earlier use. Its counts stay exact,
        # and the one return comes from the op that clears that field.
        generation.closed = True
        if any(not g.due for g in earlier):
            self.error_set |= ERROR_REUSE
            generation.merged_into = earlier[0]
            self.live[generation.batch].remove(generation)
            self.latest[generation.batch] = earlier[-1]
            return
        # The earlier use may still be on its way out. If its field is clear when the close arrives,
        # the close returns on its own and flags nothing; otherwise it flags reuse and merges.
        generation.optional = True
        generation.due = True
        self.reuse_either.append(generation)

    def _poison(self, batch):
        self.poisoned.add(batch)
        for generation in self.live.get(batch, []):
            generation.poisoned = True

    # ENGINE PORTS

    def record(self, engine, handle):
        if self.rclk_in_reset:
            raise ModelError(f"engine {engine}: record sent during reset")
        if self.credits[engine] == 0:
            raise ModelError(f"engine {engine}: record sent without a credit")
        seq = handle & 0x7FFF
        stream = self.streams[engine]
        position = None
        for number, triangle in enumerate(stream):
            if triangle.seq == seq:
                position = number
                break
            if triangle.certain() >> engine & 1:
                raise ModelError(f"engine {engine}: record of seq {seq} arrived before seq {triangle.seq}")
        if position is None:
            raise ModelError(f"engine {engine}: record of seq {seq} was not expected")
        skipped = stream[:position]
        triangle = stream[position]
        del stream[:position + 1]
        for other in skipped:
            self._change(other, lambda t=other: setattr(t, "excluded", t.excluded | 1 << engine))
        if triangle.handle != handle:
            raise ModelError(f"engine {engine}: handle {handle:#018x} differs from {triangle.handle:#018x}")
        self._change(triangle, lambda t=triangle: setattr(t, "delivered", t.delivered | 1 << engine))
        self.fixed_upto = max(self.fixed_upto, triangle.index)
        self.credits[engine] -= 1
        self.held[engine].append(triangle)
        return triangle

    def credit(self, engine):
        if self.rclk_in_reset:
            return
        if self.credits[engine] == CREDITS:
            raise StimulusError(f"engine {engine} returned more credits than it was given")
        self.credits[engine] += 1

    def release(self, engine, batch):
        if self.rclk_in_reset:
            return None
        held = self.held[engine]
        if held and held[0].batch == batch:
            triangle = held.popleft()
            self._change(triangle, lambda t=triangle: setattr(t, "released", t.released | 1 << engine))
            return triangle
        self._stray_release(engine, batch)
        return None

    def _stray_release(self, engine, batch):
        # Counts stay one low for good, so the batch number is poisoned
        live = self.live.get(batch)
        latest = live[-1] if live else None
        if latest is None:
            self.error_set |= ERROR_RELEASE
        else:
            if any(t.possible() != t.certain() for t in latest.triangles):
                raise ModelLimit(f"stray release of batch {batch} while masks of the batch are unresolved")
            if latest.possible() >> engine & 1:
                self.deferred_release_error.append((latest, engine))
            else:
                self.error_either |= ERROR_RELEASE
        self._poison(batch)

    # COUNTS, ZERO EVENTS AND RETURNS

    def _change(self, triangle, action):
        action()
        triangle.refresh_options()
        generation = triangle.generation
        if generation is None:
            return
        if (generation.merged_into is not None or generation.optional) and triangle.possible():
            raise ModelLimit(f"seq {triangle.seq}: the empty close of batch {generation.batch} onto a pending "
                             f"use may have touched engines {engines_of(triangle.possible())}")
        for engine in range(ENGINES):
            stream = self.streams[engine]
            bit = 1 << engine
            wanted = (triangle.possible() & bit) and not (triangle.delivered & bit) and not (triangle.excluded & bit)
            present = triangle in stream
            if wanted and not present:
                place = 0
                while place < len(stream) and stream[place].index < triangle.index:
                    place += 1
                stream.insert(place, triangle)
            elif present and not wanted:
                stream.remove(triangle)
        self._update(generation)

    def _update(self, generation):
        if not generation.closed or generation.returned or generation.merged_into is not None:
            return
        incomplete = generation.incomplete()
        for engine in engines_of(generation.pending & ~incomplete):
            self.zero_events.append((engine, generation.batch))
        generation.pending = incomplete
        generation.due = incomplete == 0
        for engine in range(ENGINES):
            outstanding = sum(1 for t in generation.triangles if t.delivered >> engine & 1
                              and not t.released >> engine & 1)
            if outstanding > self.max_count:
                raise StimulusError(f"engine {engine} holds {outstanding} records of batch {generation.batch}")

    def ret(self, batch):
        if self.rclk_in_reset:
            raise ModelError(f"batch {batch} returned during reset")
        candidates = [g for g in self.live.get(batch, []) if g.closed]
        if not candidates:
            if batch in self.poisoned:
                return None
            raise ModelError(f"batch {batch} returned while not closed or already returned")
        generation = candidates[0]
        if generation.poisoned:
            for other in candidates:
                self._retire(other)
            self.returns.append(batch)
            return generation
        if not generation.due:
            for triangle in generation.triangles:
                undelivered = triangle.possible() & ~triangle.certain() & ~triangle.delivered
                if undelivered:
                    self._change(triangle, lambda t=triangle, u=undelivered: setattr(t, "excluded", t.excluded | u))
        if not generation.due:
            missing = []
            for engine in engines_of(generation.pending):
                seqs = [t.seq for t in generation.triangles if t.open_at(engine)]
                missing.append(f"engine {engine} seq {seqs}")
            raise ModelError(f"batch {batch} returned before release of " + ", ".join(missing))
        self._retire(generation)
        last_index = generation.triangles[-1].index
        self.fixed_upto = max(self.fixed_upto, last_index)
        self.returns.append(batch)
        return generation

    def _retire(self, generation):
        generation.returned = True
        self.live[generation.batch].remove(generation)

    # VIEWS

    def expected_records(self, engine):
        return [(t.handle, bool(t.certain() >> engine & 1)) for t in self.streams[engine]]

    def due_returns(self):
        return [g.batch for live in self.live.values() for g in live if g.due and not g.poisoned and not g.optional]

    def open_batch(self):
        if self.open is None:
            return None
        return self.open.batch, self.open.sums(), self.open.possible()

    def pending_mask(self, batch):
        for generation in self.live.get(batch, []):
            if generation.closed:
                return generation.pending
        return 0

    def count(self, engine, batch):
        # Flushed issues minus releases, for the newest use of the batch
        generation = self.latest.get(batch)
        if generation is not None:
            if generation.poisoned:
                return None, False
            bit = 1 << engine
            issued = sum(1 for t in generation.triangles if t.certain() & bit)
            released = sum(1 for t in generation.triangles if t.released & bit)
            final = generation.closed and all(t.possible() & bit == t.certain() & bit
                                               for t in generation.triangles)
            flushed = issued if generation.closed else 0
            return (flushed - released) % COUNT_MODULUS, final
        return 0, True

    def expected_error(self):
        value = self.error_set
        either = self.error_either
        for generation, engine in self.deferred_release_error:
            done = generation.closed and not any(t.certain() >> engine & 1 and not t.released >> engine & 1
                                                 for t in generation.triangles)
            if done:
                value |= ERROR_RELEASE
            else:
                either |= ERROR_RELEASE
        for generation in self.reuse_either:
            if not generation.returned:
                either |= ERROR_REUSE
        either &= ~value
        return value, 0x3 & ~either

    def finish(self):
        problems = []
        if self.waiting:
            problems.append(f"seq {sorted(self.waiting)} never admitted, seq {self.expected} is missing")
        for generation in [g for live in self.live.values() for g in live]:
            if generation.closed and not generation.poisoned:
                for triangle in generation.triangles:
                    undelivered = triangle.possible() & ~triangle.certain() & ~triangle.delivered
                    if undelivered:
                        self._change(triangle, lambda t=triangle, u=undelivered:
                                     setattr(t, "excluded", t.excluded | u))
        for engine in range(ENGINES):
            for triangle in self.streams[engine]:
                if triangle.certain() >> engine & 1:
                    problems.append(f"engine {engine}: record of seq {triangle.seq} never arrived")
        for batch in self.due_returns():
            problems.append(f"batch {batch} was never returned")
        return problems


# CLOSE HELD
# ERROR[2] is predicted by the bench's rules as must be 1, must be 0 or undecided. A transfer logged
# at edge n counts from edge n + 1, where the bench sees it.
FLUSH_ENTRIES = 4
ZERO_CREDITS = 32
CALM_CYCLES = 12
COPY_SLACK = 3
LATENCY_MAX = 10
RESIDENCE = 64
NEVER = 1 << 40


class Close:
    __slots__ = ("seq", "batch", "first_sent", "accepted", "returned", "possible", "done", "touched", "calm", "need")

    def __init__(self, seq, batch, first_sent, touched):
        self.seq = seq
        self.batch = batch
        self.first_sent = first_sent
        self.accepted = None
        self.returned = None
        self.possible = None
        self.done = False
        self.touched = touched
        self.calm = None
        self.need = None


class CloseHeld:

    def __init__(self):
        self.reads = 0
        self.undecided = 0
        self.access_request = None
        self.done_request = None
        self.done_ack = None
        self.last_write = -NEVER
        self.reset(0)

    def reset(self, edge):
        self.closes = []
        self.batch_touch = {}
        self.batch_first_sent = {}
        self.batch_closed = set()
        self.accepted_upto = -1
        self.top_seq = -1
        self.last_release = [None] * ENGINES
        self.forced_until = [-NEVER] * ENGINES
        self.calm_count = [0] * ENGINES
        self.calm_past = [deque([0] * 8, maxlen=8) for _ in range(ENGINES)]
        self.pending = []
        self.releases = []
        self.watch = []
        self.hold_possible_last = -NEVER
        self.hold_from = edge
        self.error_ack = edge
        self.held = []

    def unwrap(self, seq):
        if self.top_seq < 0:
            return seq
        return self.top_seq + ((seq - self.top_seq + SEQ_MODULUS // 2) % SEQ_MODULUS) - SEQ_MODULUS // 2

    # EVENTS

    def write_begun(self, edge):
        self.last_write = edge - 1

    def transfer(self, edge, triangle, watched):
        seq = self.unwrap(triangle.seq)
        self.top_seq = max(self.top_seq, seq)
        touched = 0
        for config in triangle.configs:
            touched |= mask(triangle.box, config.tile_size, config.tile_map, config.enables)
        certain = triangle.certain() if triangle.options else None
        self.pending.append((edge + 1, seq, triangle.batch, triangle.last, touched, watched, certain))

    def record(self, edge, engine, handle):
        seq = self.unwrap(handle & 0x7FFF)
        self.accepted_upto = max(self.accepted_upto, seq)
        for entry in self.watch:
            if entry["seq"] == seq:
                entry["got"] |= 1 << engine

    def ret(self, edge, batch):
        for close in self.closes:
            if close.batch == batch and close.returned is None:
                close.returned = edge
                self.accepted_upto = max(self.accepted_upto, close.seq)
                return

    def release(self, engine, batch):
        self.releases.append((engine, batch))

    def access_begin(self, edge):
        self.access_request = edge

    def access_end(self, edge):
        request = self.access_request
        self.done_request = request
        self.done_ack = edge
        self.access_request = None
        return request

    def cfg_reset(self):
        # Holds that an access has handed over are lost.
        if self.done_request is not None:
            self.hold_from = max(self.hold_from, self.done_request - COPY_SLACK)
        self.held = [(low, high) for low, high in self.held
                     if self.access_request is None and (self.done_ack is None or self.done_ack < low - COPY_SLACK)]
        self.access_request = None

    # CYCLES

    def touch_now(self, touched, first_sent):
        if first_sent is None or self.last_write >= first_sent - RESIDENCE - 2:
            return ALL_ENGINES
        return touched

    def step(self, edge):
        for sent, seq, batch, last, touched, watched, certain in [p for p in self.pending if p[0] <= edge]:
            if batch in self.batch_closed:
                self.batch_closed.discard(batch)
                self.batch_touch[batch] = 0
                self.batch_first_sent[batch] = None
            self.batch_touch[batch] = self.batch_touch.get(batch, 0) | touched
            if self.batch_first_sent.get(batch) is None:
                self.batch_first_sent[batch] = sent
            if watched:
                self.watch.append({"seq": seq, "sent": sent, "mask": certain, "got": 0})
            if last:
                self.batch_closed.add(batch)
                place = len(self.closes)
                while place > 0 and self.closes[place - 1].seq > seq:
                    place -= 1
                self.closes.insert(place, Close(seq, batch, self.batch_first_sent[batch], self.batch_touch[batch]))
        self.pending = [p for p in self.pending if p[0] > edge]

        for engine, batch in self.releases:
            if batch != self.last_release[engine]:
                self.forced_until[engine] = edge + 2
            self.last_release[engine] = batch
        self.releases = []
        for engine in range(ENGINES):
            if edge > self.forced_until[engine]:
                self.calm_count[engine] += 1
            self.calm_past[engine].append(self.calm_count[engine])
        quiet = edge - max(self.forced_until) >= CALM_CYCLES

        # acceptance and flushes
        owed = [0] * ENGINES
        waiting_from = len(self.closes)
        for number, close in enumerate(self.closes):
            touched = self.touch_now(close.touched, close.first_sent)
            if close.accepted is None and close.seq <= self.accepted_upto:
                close.accepted = edge
                close.calm = list(self.calm_count)
                close.need = [owed[engine] + 1 for engine in range(ENGINES)]
            if not close.done:
                if close.returned is not None and edge - close.returned >= 8:
                    close.done = True
                elif close.accepted is not None:
                    close.done = all(self.calm_past[engine][3] - close.calm[engine] >= close.need[engine]
                                     for engine in engines_of(touched))
            if not close.done:
                if waiting_from == len(self.closes):
                    waiting_from = number
                for engine in engines_of(touched):
                    owed[engine] = min(owed[engine] + 1, FLUSH_ENTRIES)
        gone = [close for close in self.closes[:waiting_from] if close.returned is not None]
        if gone:
            self.closes = [close for close in self.closes if close not in gone]
            waiting_from -= len(gone)

        # closes that may wait at admission
        flush_ahead = 0
        credits_held = [0] * ENGINES
        for number, close in enumerate(self.closes):
            if close.accepted is None:
                possible = not quiet and flush_ahead >= FLUSH_ENTRIES
                touched = self.touch_now(self.batch_touch.get(close.batch, ALL_ENGINES),
                                         self.batch_first_sent.get(close.batch))
                if any(credits_held[engine] >= ZERO_CREDITS for engine in engines_of(touched)):
                    possible = True
                if possible:
                    self.hold_possible_last = edge
                    close.possible = edge
            if number >= waiting_from:
                flush_ahead += 1
            if close.returned is None:
                for engine in engines_of(self.touch_now(close.touched, close.first_sent)):
                    credits_held[engine] += 1

        # watched triangles past the latency bound behind a close that may have been held
        for entry in list(self.watch):
            if entry["mask"] is not None and entry["got"] & entry["mask"] == entry["mask"]:
                self.watch.remove(entry)
            elif edge > entry["sent"] + LATENCY_MAX:
                self.watch.remove(entry)
                if any(c.seq <= entry["seq"] and c.possible is not None and c.possible >= entry["sent"]
                       for c in self.closes):
                    self.held.append((entry["sent"], entry["sent"] + LATENCY_MAX))

    def read(self, request, acknowledge):
        # Whether the read is decided, and ERROR[2] if it is
        must = any(low >= self.error_ack + COPY_SLACK and high <= request - COPY_SLACK for low, high in self.held)
        may = self.hold_possible_last >= self.hold_from
        self.reads += 1
        if may and not must:
            self.undecided += 1
        self.hold_from = request - COPY_SLACK
        self.error_ack = acknowledge
        self.held = [(low, high) for low, high in self.held if low >= acknowledge + COPY_SLACK]
        return must or not may, must


# SELF-TEST

def _triangle(model, lane, seq, batch, last, box):
    return model.lane(lane, make_lane_data(box, make_handle(seq, batch, last, (seq, seq + 1, seq + 2))))


def _expect_failure(kind, action):
    try:
        action()
    except kind:
        return True
    return False


def self_test():
    results = []

    def check(name, condition):
        results.append((name, bool(condition)))

    # MASKS
    default_map = reset_tile_map()
    cases = [
        ("single tile", (0, 0, 0, 0), 0, default_map, ALL_ENGINES, 0b000001),
        ("two columns", (0, 1, 0, 0), 0, default_map, ALL_ENGINES, 0b000011),
        ("column wrap", (6, 9, 0, 0), 0, default_map, ALL_ENGINES, 0b000011),
        ("tile size 1", (2, 5, 0, 1), 1, default_map, ALL_ENGINES, 0b000110),
        ("two rows", (0, 3, 4, 11), 2, default_map, ALL_ENGINES, 0b010100),
        ("eight columns", (0, 63, 0, 0), 3, default_map, ALL_ENGINES, 0b111111),
        ("enables", (0, 63, 0, 0), 3, default_map, 0b101010, 0b101010),
        ("screen corner", (1020, 1023, 1023, 1023), 0, default_map, ALL_ENGINES, 0b001111),
        ("empty box", (5, 4, 0, 0), 0, default_map, ALL_ENGINES, 0),
    ]
    sparse_map = tuple(tuple(4 if (row, column) == (2, 3) else 6 + (column & 1) for column in range(8))
                       for row in range(8))
    cases.append(("no-engine entries", (0, 1023, 0, 1023), 0, sparse_map, ALL_ENGINES, 0b010000))
    for name, box, size, tile_map, enables, wanted in cases:
        planes = tile_planes(tile_map)
        check(f"mask {name}", mask(box, size, tile_map, enables) == wanted
              and mask_from_planes(box, size, planes, enables) == wanted)

    # REGISTERS
    model = PopayanModel()
    check("reset tile map row 1", model.read(TILE_MAP0 + 1) == (map_row_word((2, 3, 4, 5, 0, 1, 2, 3)), 0xFFFFFFFF))
    model.write(TILE_SIZE, 0xFFFFFFFF)
    check("tile size keeps two bits", model.read(TILE_SIZE)[0] == 3)
    model.write(TILE_SIZE, 0)
    check("identification", model.read(ID)[0] == ID_VALUE and model.read(0x3F)[0] == 0)

    # BATCH LIFE CYCLE
    first = _triangle(model, 1, 1, 5, False, (0, 1, 0, 0))
    check("admission waits for seq 0", model.expected_records(0) == [])
    zero = _triangle(model, 0, 0, 5, False, (0, 0, 0, 0))
    last = _triangle(model, 0, 2, 5, True, (2, 2, 0, 0))
    check("records in sequence order",
          [h for h, _ in model.expected_records(0)] == [zero.handle, first.handle]
          and [h for h, _ in model.expected_records(1)] == [first.handle]
          and [h for h, _ in model.expected_records(2)] == [last.handle])
    check("pending mask at close", model.pending_mask(5) == 0b000111)
    check("out-of-order record refused", _expect_failure(ModelError, lambda: model.record(0, first.handle)))
    for engine, triangle in ((0, zero), (0, first), (1, first), (2, last)):
        model.record(engine, triangle.handle)
    check("credits taken", model.credits[:3] == [6, 7, 7])
    check("early return refused", _expect_failure(ModelError, lambda: model.ret(5)))
    model.release(0, 5)
    model.release(1, 5)
    check("zero event of engine 1", model.zero_events == [(1, 5)] and model.pending_mask(5) == 0b000101)
    model.release(0, 5)
    check("count of engine 2 before release", model.count(2, 5) == (1, True))
    model.release(2, 5)
    check("batch due after last release", model.due_returns() == [5])
    model.ret(5)
    check("second return refused", _expect_failure(ModelError, lambda: model.ret(5)))

    # REUSE AND EMPTY BATCH
    _triangle(model, 1, 3, 5, True, (9, 8, 0, 0))
    check("empty batch due at close", model.due_returns() == [5])
    model.ret(5)
    check("no error on legal traffic", model.expected_error() == (0, 0x3) and model.finish() == [])

    # ERRORS
    model.release(3, 9)
    check("stray release sets the release error", model.expected_error() == (ERROR_RELEASE, 0x3))
    model = PopayanModel()
    _triangle(model, 0, 0, 7, True, (0, 0, 0, 0))
    _triangle(model, 1, 1, 7, True, (0, 0, 0, 0))
    check("early reuse sets the reuse error", model.expected_error() == (ERROR_REUSE, 0x3))
    model.reset()
    check("rst_n clears the errors", model.expected_error() == (0, 0x3))

    # RESET OF THE REGISTER DOMAIN ALONE
    model.write(ENGINE_ENABLE, 0b000010)
    model.assert_cfg_reset()
    model.release_cfg_reset()
    kept = _triangle(model, 0, 0, 3, True, (0, 1, 0, 0))
    check("cfg_rst_n keeps the datapath copy", kept.options == {0b000010})
    model.read(ID)
    still = _triangle(model, 1, 1, 4, True, (0, 1, 0, 0))
    check("a read copies nothing", still.options == {0b000010})
    model.write(TILE_SIZE, 0)
    fresh = _triangle(model, 0, 2, 5, True, (0, 1, 0, 0))
    check("next write copies reset values", fresh.options == {0b000011})

    # CONFIGURATION CHANGE UNDER TRAFFIC
    model = PopayanModel()
    moving = _triangle(model, 2, 0, 1, False, (0, 0, 0, 0))
    model.write(ENGINE_ENABLE, 0b111110)
    check("triangle in coverage may use either value", moving.options == {0b000001, 0})
    later = _triangle(model, 3, 1, 1, True, (0, 1, 0, 0))
    model.record(1, later.handle)
    model.release(1, 1)
    check("return waits for the unresolved triangle", model.due_returns() == [])
    model.ret(1)
    check("return settles the unresolved triangle", moving.options == {0})
    model.access_begin(True, ENGINE_ENABLE, 0b111111)
    during = _triangle(model, 0, 2, 2, True, (0, 0, 0, 0))
    check("triangle during a write may use either value", during.options == {0b000001, 0})
    model.access_end()
    model.access_begin(True, ENGINE_ENABLE, 0b111110)
    model.assert_cfg_reset()
    model.release_cfg_reset()
    after = _triangle(model, 1, 3, 3, True, (0, 1, 0, 0))
    check("write cut by cfg_rst_n leaves the old or the new value", after.options == {0b000011, 0b000010})

    # EMPTY CLOSE ONTO A PENDING BATCH
    model = PopayanModel()
    held = _triangle(model, 0, 0, 6, True, (0, 0, 0, 0))
    _triangle(model, 1, 1, 6, True, (5, 4, 0, 0))
    check("empty close onto a pending batch sets the reuse error",
          model.expected_error() == (ERROR_REUSE, 0x3) and model.pending_mask(6) == 0b000001)
    check("empty close onto a pending batch is not returned at once",
          model.due_returns() == [] and _expect_failure(ModelError, lambda: model.ret(6)))
    model.record(0, held.handle)
    model.release(0, 6)
    check("empty close returned with the earlier use", model.due_returns() == [6])
    model.ret(6)
    check("empty close onto a pending batch returned once",
          _expect_failure(ModelError, lambda: model.ret(6)) and model.finish() == [])
    model = PopayanModel()
    held = _triangle(model, 0, 0, 6, True, (0, 0, 0, 0))
    _triangle(model, 1, 1, 6, True, (5, 4, 0, 0))
    model.record(0, held.handle)
    model.release(0, 6)
    check("missing return of the merged batch reported", model.finish() == ["batch 6 was never returned"])

    # The earlier use is due but may not have been returned when the empty close arrives.
    model = PopayanModel()
    held = _triangle(model, 0, 0, 6, True, (0, 0, 0, 0))
    model.record(0, held.handle)
    model.release(0, 6)
    _triangle(model, 1, 1, 6, True, (5, 4, 0, 0))
    check("empty close onto a due batch may flag reuse", model.expected_error() == (0, 0x1))
    model.ret(6)
    check("empty close onto a due batch may merge", model.finish() == [] and model.expected_error() == (0, 0x1))
    model.ret(6)
    check("empty close onto a due batch may return on its own",
          model.expected_error() == (0, 0x3) and _expect_failure(ModelError, lambda: model.ret(6)))

    # CLOSE HELD
    model = PopayanModel()
    held = CloseHeld()
    for seq in range(ZERO_CREDITS):
        triangle = _triangle(model, seq % LANES, seq, 200 + seq, True, (0, 0, 0, 0))
        held.transfer(100, triangle, False)
        held.record(110, 0, triangle.handle)
    for edge in range(100, 200):
        held.step(edge)
    check("no close held while zero-event credits remain", held.read(200, 210) == (True, False))
    closing = _triangle(model, 0, ZERO_CREDITS, 300, True, (0, 0, 0, 0))
    held.transfer(300, closing, True)
    for edge in range(300, 400):
        if edge == 350:
            held.record(edge, 0, closing.handle)
        held.step(edge)
    check("a close past the bound with no zero-event credit was held", held.read(400, 410) == (True, True))
    for edge in range(400, 500):
        held.step(edge)
    check("the read after the hold is clear", held.read(500, 510) == (True, False))
    held.reset(600)
    check("rst_n clears the hold", held.read(700, 710) == (True, False))

    failed = [name for name, passed in results if not passed]
    for name, passed in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    print(f"self-test: {len(results) - len(failed)} passed, {len(failed)} failed")
    return not failed


# REPLAY OF A BENCH TRANSACTION LOG
# Each line is an rclk edge number, an event and its fields, as the bench prints them after LOG. Records
# and returns were seen in the cycle that ends at the edge, so they go before the transfers, releases and
# credits sampled at it.
EVENT_FIELDS = {
    "rst_n": 1, "cfg_rst_n": 1, "ready": 0, "record": 2, "return": 1, "lane": 2, "release": 2,
    "credit": 1, "reg_begin": 3, "reg_end": 1, "end": 0,
}
EVENT_ORDER = ["rst_n", "cfg_rst_n", "record", "return", "ready", "lane", "release", "credit",
               "reg_begin", "reg_end", "end"]


class ReplayError(Exception):
    pass


def read_log(path):
    events = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "LOG":
                words = words[1:]
            try:
                edge = int(words[0])
                kind = words[1]
                fields = [int(word, 16) if kind in ("record", "lane", "reg_begin", "reg_end") else int(word)
                          for word in words[2:]]
            except (IndexError, ValueError):
                raise ReplayError(f"line {number}: cannot read '{line.strip()}'")
            if kind not in EVENT_FIELDS or len(fields) != EVENT_FIELDS[kind]:
                raise ReplayError(f"line {number}: cannot read '{line.strip()}'")
            events.append((edge, EVENT_ORDER.index(kind), number, kind, fields))
    if not events or events[-1][3] != "end":
        raise ReplayError("the log has no end line, so the run did not finish")
    events.sort(key=lambda event: event[:3])
    return events


def replay(path, skid_depth):
    events = read_log(path)
    model = PopayanModel(skid_depth)
    held = CloseHeld()
    counts = {"lane": 0, "record": 0, "release": 0, "return": 0, "reg_end": 0, "ignored": 0}
    clearing = False
    access = None
    current = None
    expected = None
    for edge, _, number, kind, fields in events:
        where = f"edge {edge} (line {number})"
        if current is None:
            current = edge
        while current < edge:
            held.step(current)
            current += 1
            expected = None
        if expected is None:
            expected = model.expected
        try:
            if kind == "rst_n":
                if fields[0]:
                    model.release_rclk_reset()
                else:
                    model.assert_rclk_reset()
                    held.reset(edge)
                clearing = True
            elif kind == "cfg_rst_n":
                if fields[0]:
                    model.release_cfg_reset()
                else:
                    access = None
                    model.assert_cfg_reset()
                    held.cfg_reset()
            elif kind == "ready":
                # Credits and releases during the macro clear are ignored, and no legal one comes
                # before the lanes open.
                clearing = False
                model.mark_settled()
            elif kind == "lane":
                # The latency bound applies when every lower number came earlier and has reached its
                # engines, each engine of the mask has a credit and no write is near.
                quiet = all(not stream for stream in model.streams) and model.access is None \
                    and edge + 1 - held.last_write >= 2 * RESIDENCE
                triangle = model.lane(fields[0], fields[1])
                certain = triangle.certain() if len(triangle.options) == 1 else 0
                watched = quiet and triangle.seq == expected and certain != 0 \
                    and all(model.credits[engine] > 0 for engine in engines_of(certain))
                held.transfer(edge, triangle, watched)
            elif kind == "record":
                model.record(fields[0], fields[1])
                held.record(edge, fields[0], fields[1])
            elif kind == "return":
                model.ret(fields[0])
                held.ret(edge, fields[0])
            elif kind in ("release", "credit") and (clearing or model.rclk_in_reset):
                counts["ignored"] += 1
                continue
            elif kind == "release":
                model.release(fields[0], fields[1])
                held.release(fields[0], fields[1])
            elif kind == "credit":
                model.credit(fields[0])
            elif kind == "reg_begin":
                access = (bool(fields[0]), fields[1] & 0x3F, model.settled)
                model.access_begin(bool(fields[0]), fields[1], fields[2])
                held.access_begin(edge)
                if fields[0]:
                    held.write_begun(edge)
            elif kind == "reg_end":
                if access is None:
                    raise ReplayError(f"{where}: acknowledge without a request")
                value, care = model.access_end()
                write, address, settled = access
                access = None
                request = held.access_end(edge)
                if address == STATUS and not settled:
                    care &= ~0x1
                if address == ERROR and not write:
                    decided, bit = held.read(request, edge)
                    seen = bool(fields[0] & ERROR_CLOSE_HELD)
                    if not decided:
                        care &= ~ERROR_CLOSE_HELD
                    elif seen != bit:
                        raise ReplayError(f"{where}: ERROR[2] read {int(seen)}, but the model says a close was "
                                          f"{'held' if bit else 'never held'} between the previous read of ERROR "
                                          f"and this one")
                    else:
                        value |= ERROR_CLOSE_HELD if bit else 0
                if not write and (fields[0] ^ value) & care:
                    raise ReplayError(f"{where}: register 0x{address:02x} read 0x{fields[0]:08x}, "
                                      f"model 0x{value:08x} under mask 0x{care:08x}")
            if kind in counts:
                counts[kind] += 1
        except ModelError as error:
            raise ReplayError(f"{where}: {error}")
        except (StimulusError, ModelLimit) as error:
            raise ReplayError(f"{where}: the model cannot judge this log: {error}")
    problems = model.finish()
    if problems:
        raise ReplayError("at the end: " + "; ".join(problems))
    counts["error_reads"] = held.reads
    counts["undecided"] = held.undecided
    return counts


def main():
    parser = argparse.ArgumentParser(description="Popayan-PD reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--replay", metavar="LOG", help="run a bench transaction log through the model")
    parser.add_argument("--skid-depth", type=int, default=DEFAULT_SKID_DEPTH, help="SKID_DEPTH of the design")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.replay:
        try:
            counts = replay(arguments.replay, arguments.skid_depth)
        except (OSError, ReplayError) as error:
            print(f"replay FAIL {arguments.replay}: {error}")
            return 1
        print(f"replay PASS {arguments.replay}: {counts['lane']} transfers, {counts['record']} records, "
              f"{counts['release']} releases, {counts['return']} returns, {counts['reg_end']} register accesses "
              f"agree with the model ({counts['ignored']} credits and releases inside a reset or clear ignored; "
              f"ERROR[2] undecided at {counts['undecided']} of {counts['error_reads']} reads)")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
