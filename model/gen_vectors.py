#!/usr/bin/env python3
"""Enid-CHE model vectors."""

import argparse
import pathlib
import random
import sys

import enid_model as model
from enid_model import OKAY, EnidModel, pack_cell

SEED = 1729
FULL_SCALE = 32767

# unused carriers at DC by mode
UNUSED = {0: {-1, 0, 1}, 1: {0}, 2: {0}, 3: {0}, 4: set()}

# filter 62 is the class 0 edge filter of lattice position 2 of the mode D stream
SATURATING_FILTER = 62

STREAM_PLANS = [
    {"name": "A", "stream": 3, "mode": 0, "occupancy": 3, "first_slot": 0, "slot_count": 1, "slope": 37,
     "base": 64, "class_stride": 20, "edge_stride": 100, "override": 0, "override_class": 0,
     "symbols": [4, 5, 6], "channels": ["smooth", "sloped", "smooth"]},
    {"name": "B", "stream": 9, "mode": 1, "occupancy": 5, "first_slot": 1, "slot_count": 4, "slope": -21,
     "base": 100, "class_stride": 6, "edge_stride": 24, "override": 1, "override_class": 2,
     "symbols": [2, 3], "channels": ["smooth", "sloped"]},
    {"name": "D", "stream": 17, "mode": 3, "occupancy": 3, "first_slot": 46, "slot_count": 2, "slope": 11,
     "base": 48, "class_stride": 3, "edge_stride": 12, "override": 0, "override_class": 0,
     "symbols": list(range(18, 24)) + list(range(0, 12)), "channels": ["strong"] * 12 + ["rough"] * 6},
    {"name": "E1", "stream": 30, "mode": 4, "occupancy": 1, "first_slot": 5, "slot_count": 1, "slope": 5,
     "base": 0, "class_stride": 16, "edge_stride": 32, "override": 0, "override_class": 0,
     "symbols": [39, 0], "channels": ["smooth", "rough"]},
    {"name": "E2", "stream": 47, "mode": 4, "occupancy": 4, "first_slot": 6, "slot_count": 1, "slope": -300,
     "base": 16, "class_stride": 0, "edge_stride": 48, "override": 1, "override_class": 1,
     "symbols": [20, 21], "channels": ["sloped", "smooth"]},
]

# configured but never enabled
DISABLED_STREAM = {"stream": 5, "mode": 2, "occupancy": 3, "first_slot": 10, "slot_count": 2, "slope": 0}
UNMAPPED_STREAM = 60

# extra cells (carrier, type) at the start and end of one symbol of a stream
OUT_OF_BAND = {
    ("A", 2): ([(-130, 0), (-118, 1)], [(120, 0), (150, 0)]),
    ("B", 0): ([(-101, 0)], [(413, 1)]),
}


def config_word(plan, enable=1):
    word = enable | plan["mode"] << 1 | plan["occupancy"] << 4 | plan["first_slot"] << 8
    return word | plan["slot_count"] << 16 | (plan["slope"] & 0x3FF) << 22


def filter_word(plan):
    word = plan["base"] | plan["class_stride"] << 8 | plan["edge_stride"] << 16
    return word | plan["override"] << 24 | plan["override_class"] << 26


def stream_address(stream, offset):
    return model.STREAM_BASE + model.STREAM_STRIDE * stream + offset


def strong_stream_filters():
    plan = next(plan for plan in STREAM_PLANS if plan["name"] == "D")
    lattice = model.Lattice(plan["mode"], plan["occupancy"])
    filters = set()
    for position in range(lattice.x * lattice.y):
        for spread_class in range(4):
            for edge in range(2):
                index = plan["base"] + position + spread_class * plan["class_stride"] + edge * plan["edge_stride"]
                filters.add(index % 128)
    return filters - {SATURATING_FILTER}


def coefficient_words(rng, columns, cycles):
    # keep the filters of the strong mode D channel small, or most of its estimates saturate
    gentle = set()
    for index in strong_stream_filters():
        gentle.update((index * cycles + cycle) % model.COEF_WORDS for cycle in range(cycles))

    words = []
    for address in range(model.COEF_WORDS):
        draw = rng.random()
        if draw < 0.7:
            low, high = -63, 63
        elif draw < 0.97:
            low, high = -255, 255
        else:
            low, high = -2048, 2047
        if address in gentle:
            low, high = -31, 31

        # fill the unused bits too, since no estimate may depend on them
        word = rng.getrandbits(64)
        for column in range(columns):
            word &= ~(0xFFF << (12 * column))
            word |= (rng.randint(low, high) & 0xFFF) << (12 * column)
        words.append(word)

    # make one filter large enough to saturate the accumulator
    for cycle in range(cycles):
        address = (SATURATING_FILTER * cycles + cycle) % model.COEF_WORDS
        for column in range(columns):
            words[address] &= ~(0xFFF << (12 * column))
            words[address] |= 2047 << (12 * column)
    return words


def axi_writes(rng, columns, cycles):
    writes = []
    for address, word in enumerate(coefficient_words(rng, columns, cycles)):
        writes.append((model.COEF_BASE + 8 * address, word & 0xFFFF_FFFF))
        writes.append((model.COEF_BASE + 8 * address + 4, word >> 32))
    for plan in STREAM_PLANS:
        writes.append((stream_address(plan["stream"], 4), filter_word(plan)))
        writes.append((stream_address(plan["stream"], 0), config_word(plan)))
    disabled = dict(DISABLED_STREAM)
    writes.append((stream_address(disabled["stream"], 0), config_word(disabled, enable=0)))
    return writes


class Channel:
    """Pilot values of one symbol of one stream."""

    def __init__(self, kind, rng):
        self.kind = kind
        self.amplitude = rng.randint(12000, 20000)
        self.angle = rng.randrange(1024)
        self.step = rng.choice([-1, 1]) * rng.uniform(0.2, 1.0)
        if kind == "strong":
            self.amplitude = 31000
            self.angle = 896
            self.step = 0.5
        if kind == "sloped":
            self.step = rng.choice([-1, 1]) * rng.uniform(3.0, 6.0)

    def pilot(self, carrier, rng):
        if self.kind == "rough":
            return None
        ripple = 1.0 + 0.05 * rng.uniform(-1.0, 1.0)
        amplitude = min(int(self.amplitude * ripple), FULL_SCALE)
        angle = round(self.angle + self.step * carrier) % 1024
        return model.rotate(amplitude, 0, angle)


def random_value(rng):
    return rng.randint(-32768, 32767)


def symbol_cells(plan, ordinal, rng):
    lattice = model.Lattice(plan["mode"], plan["occupancy"])
    symbol = plan["symbols"][ordinal]
    channel = Channel(plan["channels"][ordinal], rng)
    slope = plan["slope"]
    before, after = OUT_OF_BAND.get((plan["name"], ordinal), ([], []))

    band = range(lattice.kmin, lattice.kmax + 1)
    carriers = before + [(carrier, None) for carrier in band if carrier not in UNUSED[plan["mode"]]] + after
    data_types = [0] + list(range(2, 16))

    cells = []
    for index, (carrier, forced_type) in enumerate(carriers):
        offset = carrier - lattice.k0 - lattice.x * (symbol % lattice.y)
        reference = offset % (lattice.x * lattice.y) == 0
        cell_type = 1 if reference else rng.choice(data_types)
        if forced_type is not None:
            cell_type = forced_type
        phase = rng.randrange(1024)
        i, q = random_value(rng), random_value(rng)

        # put the wanted pilot under its reference phase and ramp
        if cell_type == 1:
            pilot = channel.pilot(carrier, rng)
            if pilot is not None:
                i, q = model.rotate(*pilot, phase + carrier * slope)

        first = int(index == 0)
        last = int(index == len(carriers) - 1)
        cells.append(pack_cell(i, q, plan["stream"], symbol, carrier, cell_type, phase, first, last))
    return cells


def lone_cell(stream, rng):
    return pack_cell(random_value(rng), random_value(rng), stream, 0, 2, 1, rng.randrange(1024), 1, 1)


def symbol_order(rng):
    # keep the long mode D stream spread over the run, and stream B's first symbol before stream E1's
    others = [("B", 0), ("A", 0), ("E1", 0), ("E2", 0), ("B", 1), ("A", 1), ("E1", 1), ("E2", 1), ("A", 2)]
    long_stream = [("D", ordinal) for ordinal in range(18)]
    order = []
    while others or long_stream:
        pick_long = long_stream and (not others or rng.random() < len(long_stream) / (len(long_stream) + len(others)))
        order.append(long_stream.pop(0) if pick_long else others.pop(0))
    return order


def write_hex(path, header, digits, values):
    lines = header + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the model's vectors for one testbench run.")
    parser.add_argument("--columns", "-n", type=int, default=4, choices=(3, 4, 5), help="MAC columns N")
    parser.add_argument("--output", type=pathlib.Path, help="output folder")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    output = arguments.output or root / "tests" / "cases" / "model_vectors"
    output.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    block = EnidModel(columns=arguments.columns)
    plans = {plan["name"]: plan for plan in STREAM_PLANS}

    # configure the block
    writes = axi_writes(rng, block.columns, block.cycles)
    for address, data in writes:
        if block.axi_write(address, data) != OKAY:
            sys.exit(f"gen_vectors: write of {data:#x} to {address:#06x} refused")
    print(f"gen_vectors: N = {block.columns}, W = {block.cycles}, {len(writes)} AXI writes")

    # build the cell sequence
    order = symbol_order(rng)
    drop_points = {6: DISABLED_STREAM["stream"], 17: UNMAPPED_STREAM}
    cells = []
    for index, (name, ordinal) in enumerate(order):
        if index in drop_points:
            cells.append(lone_cell(drop_points[index], rng))
        cells.extend(symbol_cells(plans[name], ordinal, rng))

    # run the model and follow the mode D tracker
    estimates = []
    classes = []
    tracked = plans["D"]["stream"]
    for cell in cells:
        estimate = block.process_cell(cell)
        if estimate is not None:
            estimates.append(estimate)
        if (cell >> 32) & 0x3F == tracked and (cell >> 71) & 1:
            classes.append(block.trackers[tracked].spread_class)
    print(f"gen_vectors: {len(cells)} cells, {len(estimates)} estimates, "
          f"{len(order)} symbols in {len(STREAM_PLANS)} streams")
    print(f"gen_vectors: stream D classes by symbol {classes}")

    # check that the scenario reaches its cases
    dropped = block.axi_read(model.DROPPED_ADDRESS)[1]
    outside = block.axi_read(model.OUTSIDE_ADDRESS)[1]
    coverage = dict(sorted(block.coverage.items()))
    print(f"gen_vectors: DROPPED {dropped}, OUTSIDE {outside}, coverage {coverage}")
    needed = ["acc_saturated", "result_saturated", "hole", "edge1", "class1", "class2", "class3", "outside"]
    missing = [name for name in needed if not block.coverage[name]]
    if missing or len(set(classes)) < 2 or dropped != 2:
        sys.exit(f"gen_vectors: scenario misses {missing or 'a class change or a dropped cell'}")
    if len(cells) > 4500:
        sys.exit(f"gen_vectors: {len(cells)} cells is too long a run")

    # write the files
    columns = block.columns
    settings = f"N = {columns}, W = {block.cycles}, seed {SEED}"
    header = [f"// generated by model/gen_vectors.py --columns {columns} ({settings}); do not edit"]
    counts_note = f"// writes, cells, estimates; DROPPED reads {dropped} and OUTSIDE {outside} after the last cell"
    counts_header = header + [counts_note]
    write_hex(output / "counts.hex", counts_header, 8, [len(writes), len(cells), len(estimates)])
    write_hex(output / "axi.hex", header + ["// {addr[15:0], data[31:0]}"], 12,
              [address << 32 | data for address, data in writes])
    write_hex(output / "cells.hex", header, 18, cells)
    write_hex(output / "expected.hex", header, 14, estimates)
    print(f"gen_vectors: wrote {output.relative_to(root) if output.is_relative_to(root) else output}")


if __name__ == "__main__":
    main()
