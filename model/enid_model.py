"""Enid-CHE reference model."""

import collections
import math

OKAY = 0
SLVERR = 2

STREAMS = 48
TAPS = 64
WINDOW = 16
AGES = 4
HISTORY_BANKS = 6
HISTORY_ROWS = 1024
COEF_WORDS = 1024
ANGLE_STEPS = 1024
GAIN_REFERENCE = 1

# register map
ID_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0004
DROPPED_ADDRESS = 0x0008
OUTSIDE_ADDRESS = 0x000C
STREAM_BASE = 0x0100
STREAM_STRIDE = 16
COEF_BASE = 0x2000
ADDRESS_MASK = 0x3FFC

STREAM_CFG_MASK = 0xFFC7_3F7F
STREAM_FILTER_MASK = 0x0D7F_7F7F
COUNTER_LIMIT = 0xFFFF

# mode: x, y, k0, (kmin, kmax) by occupancy
MODES = {
    0: (4, 5, 2, {0: (2, 102), 1: (2, 114), 2: (-102, 102), 3: (-114, 114), 4: (-98, 314), 5: (-110, 350)}),
    1: (2, 3, 1, {0: (1, 91), 1: (1, 103), 2: (-91, 91), 3: (-103, 103), 4: (-87, 279), 5: (-99, 311)}),
    2: (2, 2, 1, {3: (-69, 69), 5: (-67, 213)}),
    3: (1, 3, 1, {3: (-44, 44), 5: (-43, 135)}),
    4: (4, 4, 2, {occupancy: (-106, 106) for occupancy in range(6)}),
}
MODE_D = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def read_cycles(columns):
    cycles = -(-TAPS // columns)
    return cycles + cycles % 2


def sincos(angle):
    turn = 2.0 * math.pi * (angle % ANGLE_STEPS) / ANGLE_STEPS
    cosine = math.floor(16384 * math.cos(turn) + 0.5)
    sine = math.floor(16384 * math.sin(turn) + 0.5)
    return cosine, sine


SINCOS = [sincos(angle) for angle in range(ANGLE_STEPS)]


def rotate(i, q, angle):
    cosine, sine = SINCOS[angle % ANGLE_STEPS]
    rotated_i = saturate((i * cosine - q * sine + 8192) >> 14, 16)
    rotated_q = saturate((i * sine + q * cosine + 8192) >> 14, 16)
    return rotated_i, rotated_q


def accumulate(sums):
    acc = 0
    for value in sums:
        acc = saturate(acc + value, 32)
    return acc


def round_result(acc):
    return saturate((acc + 512) >> 10, 16)


class Lattice:
    """Pilot lattice of one mode and occupancy."""

    def __init__(self, mode, occupancy):
        self.x, self.y, self.k0, bands = MODES[mode]
        self.kmin, self.kmax = bands[occupancy]
        self.positions = (self.kmax - self.kmin) // self.x + 1
        self.hole = -self.kmin if mode == MODE_D else None

    def carrier(self, position):
        return self.kmin + self.x * position


class StreamConfig:
    """Fields of STREAM_CFG and STREAM_FILTER."""

    def __init__(self, config, filter_set=0):
        self.enable = config & 1
        self.mode = (config >> 1) & 0x7
        self.occupancy = (config >> 4) & 0x7
        self.first_slot = (config >> 8) & 0x3F
        self.slot_count = (config >> 16) & 0x7
        self.slope = signed(config >> 22, 10)
        self.base = filter_set & 0x7F
        self.class_stride = (filter_set >> 8) & 0x7F
        self.edge_stride = (filter_set >> 16) & 0x7F
        self.override = (filter_set >> 24) & 1
        self.override_class = (filter_set >> 26) & 0x3

    def legal(self):
        if self.mode > 4 or self.occupancy > 5:
            return False
        if self.occupancy not in MODES[self.mode][3]:
            return False
        if not 1 <= self.slot_count <= 5:
            return False
        return self.first_slot + self.slot_count <= STREAMS

    def geometry(self):
        return self.mode, self.occupancy, self.first_slot, self.slot_count

    def lattice(self):
        return Lattice(self.mode, self.occupancy)

    def top_position(self):
        return min(self.lattice().positions, 64 * self.slot_count) - 1

    def ramp(self, carrier):
        return (carrier * self.slope) % ANGLE_STEPS


class Cell:
    def __init__(self, word):
        self.i = signed(word, 16)
        self.q = signed(word >> 16, 16)
        self.stream = (word >> 32) & 0x3F
        self.symbol = (word >> 38) & 0xFF
        self.carrier = signed(word >> 46, 10)
        self.type = (word >> 56) & 0xF
        self.phase = (word >> 60) & 0x3FF
        self.first = (word >> 70) & 1
        self.last = (word >> 71) & 1


def pack_cell(i, q, stream, symbol, carrier, cell_type, phase, first, last):
    word = i & 0xFFFF
    word |= (q & 0xFFFF) << 16
    word |= (stream & 0x3F) << 32
    word |= (symbol & 0xFF) << 38
    word |= (carrier & 0x3FF) << 46
    word |= (cell_type & 0xF) << 56
    word |= (phase & 0x3FF) << 60
    word |= (first & 1) << 70
    word |= (last & 1) << 71
    return word


def pack_estimate(i, q, stream, symbol, carrier):
    word = i & 0xFFFF
    word |= (q & 0xFFFF) << 16
    word |= (stream & 0x3F) << 32
    word |= (symbol & 0xFF) << 38
    word |= (carrier & 0x3FF) << 46
    return word


class SpreadTracker:
    """Echo-spread class of one stream."""

    def __init__(self):
        self.spread_class = 0
        self.candidate = 0
        self.count = 0
        self.start_symbol()

    def start_symbol(self):
        self.energy = 0
        self.correlations = [0, 0, 0]
        self.recent = []

    def add_pilot(self, i, q):
        short_i = i >> 8
        short_q = q >> 8
        self.energy += short_i * short_i + short_q * short_q
        for lag in range(1, len(self.recent) + 1):
            older_i, older_q = self.recent[-lag]
            self.correlations[lag - 1] += short_i * older_i + short_q * older_q
        self.recent = (self.recent + [(short_i, short_q)])[-3:]

    def finish_symbol(self):
        lag1, lag2, lag3 = self.correlations
        if 2 * lag3 >= self.energy:
            candidate = 0
        elif 2 * lag2 >= self.energy:
            candidate = 1
        elif 2 * lag1 >= self.energy:
            candidate = 2
        else:
            candidate = 3

        if candidate == self.candidate:
            self.count = min(self.count + 1, 4)
        else:
            self.candidate = candidate
            self.count = 1
        if self.count == 4 and self.candidate != self.spread_class:
            self.spread_class = self.candidate


class EnidModel:
    def __init__(self, columns=4):
        if columns not in (3, 4, 5):
            raise ValueError(f"columns must be 3, 4 or 5, not {columns}")
        self.columns = columns
        self.cycles = read_cycles(columns)
        self.coefficients = [0] * COEF_WORDS
        self.history = [[0] * HISTORY_ROWS for _ in range(HISTORY_BANKS)]
        self.coverage = collections.Counter()
        self.axi_reset()

    # resets

    def axi_reset(self):
        self.stream_config = [0] * STREAMS
        self.stream_filter = [0] * STREAMS
        self.staging = 0
        self.core_reset()

    def core_reset(self):
        self.begin_core_reset()
        self.end_core_reset()

    def begin_core_reset(self):
        self.in_core_reset = True
        self.dropped = 0
        self.outside = 0
        self.ring = [0] * STREAMS
        self.trackers = [SpreadTracker() for _ in range(STREAMS)]

    def end_core_reset(self):
        for bank in self.history:
            bank[:] = [0] * HISTORY_ROWS
        self.in_core_reset = False

    # register access

    def decode_address(self, address):
        address &= ADDRESS_MASK
        fixed = {ID_ADDRESS: "id", STATUS_ADDRESS: "status", DROPPED_ADDRESS: "dropped", OUTSIDE_ADDRESS: "outside"}
        if address in fixed:
            return fixed[address], 0
        if STREAM_BASE <= address < STREAM_BASE + STREAM_STRIDE * STREAMS:
            stream, offset = divmod(address - STREAM_BASE, STREAM_STRIDE)
            names = {0: "stream_config", 4: "stream_filter", 8: "stream_status"}
            if offset in names:
                return names[offset], stream
            return None
        if address >= COEF_BASE:
            word, offset = divmod(address - COEF_BASE, 8)
            return ("coef_low" if offset == 0 else "coef_high"), word
        return None

    def axi_write(self, address, data, strobes=0xF):
        target = self.decode_address(address)
        if target is None or strobes != 0xF:
            return SLVERR
        name, index = target
        data &= 0xFFFF_FFFF

        # the staging register is on the AXI side
        if name == "coef_low":
            self.staging = data
            return OKAY

        if name not in ("stream_config", "stream_filter", "coef_high"):
            return SLVERR
        if self.in_core_reset:
            return SLVERR

        if name == "coef_high":
            self.coefficients[index] = (data << 32) | self.staging
            return OKAY
        if name == "stream_filter":
            self.stream_filter[index] = data & STREAM_FILTER_MASK
            return OKAY
        return self.write_stream_config(index, data & STREAM_CFG_MASK)

    def axi_read(self, address):
        target = self.decode_address(address)
        if target is None:
            return SLVERR, 0
        name, index = target

        if name == "id":
            return OKAY, 0x454E_0000 + self.cycles * 256 + self.columns
        if name == "status":
            return OKAY, int(self.in_core_reset)
        if self.in_core_reset:
            return SLVERR, 0

        if name == "dropped":
            return OKAY, self.dropped
        if name == "outside":
            return OKAY, self.outside
        if name == "stream_config":
            return OKAY, self.stream_config[index]
        if name == "stream_filter":
            return OKAY, self.stream_filter[index]
        if name == "stream_status":
            tracker = self.trackers[index]
            value = tracker.spread_class | tracker.candidate << 2 | tracker.count << 4 | self.ring[index] << 8
            return OKAY, value
        if name == "coef_low":
            return OKAY, self.coefficients[index] & 0xFFFF_FFFF
        return OKAY, self.coefficients[index] >> 32

    # configuration changes

    def write_stream_config(self, stream, value):
        new = StreamConfig(value)
        if not new.legal():
            return SLVERR
        old = StreamConfig(self.stream_config[stream])

        if new.enable and (not old.enable or new.geometry() != old.geometry()):
            self.clear_stream(stream, new)
        elif new.enable and old.enable and new.slope != old.slope:
            self.rotate_stream(new, new.slope - old.slope)

        self.stream_config[stream] = value
        return OKAY

    def clear_stream(self, stream, config):
        first_word = 128 * config.first_slot
        for word in range(first_word, first_word + 128 * config.slot_count):
            self.history[word % HISTORY_BANKS][word // HISTORY_BANKS] = 0
        self.ring[stream] = 0
        tracker = self.trackers[stream]
        tracker.spread_class = 0
        tracker.candidate = 0
        tracker.count = 0

    def rotate_stream(self, config, delta):
        lattice = config.lattice()
        for position in range(config.top_position() + 1):
            angle = -(lattice.carrier(position) * delta) % ANGLE_STEPS
            for entry in range(AGES):
                i, q = self.read_pilot(config, position, entry)
                self.write_pilot(config, position, entry, *rotate(i, q, angle))

    # pilot history

    def pilot_location(self, config, position, entry):
        word = 128 * config.first_slot + 2 * position + entry // 2
        return word % HISTORY_BANKS, word // HISTORY_BANKS, entry % 2

    def read_pilot(self, config, position, entry):
        bank, row, half = self.pilot_location(config, position, entry)
        pilot = (self.history[bank][row] >> (32 * half)) & 0xFFFF_FFFF
        return signed(pilot, 16), signed(pilot >> 16, 16)

    def write_pilot(self, config, position, entry, i, q):
        bank, row, half = self.pilot_location(config, position, entry)
        shift = 32 * half
        pilot = (i & 0xFFFF) | (q & 0xFFFF) << 16
        word = self.history[bank][row] & ~(0xFFFF_FFFF << shift)
        self.history[bank][row] = word | pilot << shift

    # cells

    def process_cell(self, word):
        if self.in_core_reset:
            raise RuntimeError("a cell cannot be accepted during a core reset")
        cell = Cell(word)

        # drop cells of disabled streams
        if cell.stream >= STREAMS or not self.stream_config[cell.stream] & 1:
            self.dropped = min(self.dropped + 1, COUNTER_LIMIT)
            return None

        stream = cell.stream
        config = StreamConfig(self.stream_config[stream], self.stream_filter[stream])
        lattice = config.lattice()
        tracker = self.trackers[stream]

        # advance the ring
        if cell.first and cell.symbol % lattice.y == 0:
            self.ring[stream] = (self.ring[stream] + 1) % AGES
        ring = self.ring[stream]
        if cell.first:
            tracker.start_symbol()

        # locate the cell
        position = (cell.carrier - lattice.kmin) // lattice.x
        top = config.top_position()
        if not 0 <= position < 64 * config.slot_count:
            self.outside = min(self.outside + 1, COUNTER_LIMIT)
            self.coverage["outside"] += 1
            if cell.last:
                tracker.finish_symbol()
            return pack_estimate(0, 0, stream, cell.symbol, cell.carrier)

        # store a gain reference
        if cell.type == GAIN_REFERENCE:
            angle = -(cell.phase + config.ramp(cell.carrier)) % ANGLE_STEPS
            pilot = rotate(cell.i, cell.q, angle)
            self.write_pilot(config, position, ring, *pilot)
            tracker.add_pilot(*pilot)
            self.coverage["pilot"] += 1

        # build the window
        window = []
        edge = 0
        for offset in range(WINDOW):
            wanted = position - 7 + offset
            taken = min(max(wanted, 0), top)
            if lattice.hole is not None and taken == lattice.hole:
                taken = lattice.hole - 1
                self.coverage["hole"] += 1
            if taken != wanted:
                edge = 1
            window.append(taken)

        # pick the filter
        lattice_position = (cell.carrier - lattice.k0 - lattice.x * (cell.symbol % lattice.y)) % (lattice.x * lattice.y)
        spread_class = config.override_class if config.override else tracker.spread_class
        filter_index = config.base + lattice_position + spread_class * config.class_stride + edge * config.edge_stride
        filter_index %= 128
        self.coverage[f"edge{edge}"] += 1
        self.coverage[f"class{spread_class}"] += 1

        # run the MAC cycles
        acc_i = 0
        acc_q = 0
        for cycle in range(self.cycles):
            coefficients = self.coefficients[(filter_index * self.cycles + cycle) % COEF_WORDS]
            sum_i = 0
            sum_q = 0
            for column in range(self.columns):
                tap = cycle * self.columns + column
                if tap >= TAPS:
                    continue
                offset, age = divmod(tap, AGES)
                pilot_i, pilot_q = self.read_pilot(config, window[offset], (ring - age) % AGES)
                coefficient = signed(coefficients >> (12 * column), 12)
                sum_i += pilot_i * coefficient
                sum_q += pilot_q * coefficient
            acc_i = self.accumulate_step(acc_i, sum_i)
            acc_q = self.accumulate_step(acc_q, sum_q)

        # round and restore the ramp
        result_i = self.round_step(acc_i)
        result_q = self.round_step(acc_q)
        estimate_i, estimate_q = rotate(result_i, result_q, config.ramp(cell.carrier))

        # update the tracker
        if cell.last:
            tracker.finish_symbol()
        return pack_estimate(estimate_i, estimate_q, stream, cell.symbol, cell.carrier)

    def accumulate_step(self, acc, value):
        total = acc + value
        if saturate(total, 32) != total:
            self.coverage["acc_saturated"] += 1
        return saturate(total, 32)

    def round_step(self, acc):
        if (acc + 512) % 1024 == 0:
            self.coverage["round_tie"] += 1
        result = round_result(acc)
        if result != (acc + 512) >> 10:
            self.coverage["result_saturated"] += 1
        return result
