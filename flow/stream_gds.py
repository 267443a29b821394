#!/usr/bin/env python3
# Enid-CHE GDS stream

import argparse
import sys

import klayout.db as db


def say(text):
    print(f"stream_gds: {text}", flush=True)


def pin_layers(map_path):
    """(pin, drawing) layer pairs of each metal, from the kit's layer map."""
    drawing, pins = {}, {}
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or line.lstrip().startswith("#"):
                continue
            name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
            if "NET" in purposes:
                drawing[name] = (layer, datatype)
            elif "PIN" in purposes and name != "NAME":
                pins[name] = (layer, datatype)
    return [(pins[name], drawing[name]) for name in pins if name in drawing and pins[name] != drawing[name]]


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF with the cells' layouts into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the DEF with the LEF views
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = arguments.map
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        say(f"FAIL: no cell {arguments.top} in {arguments.def_file}")
        return 1
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    say(f"{arguments.def_file}: {len(placed)} cell masters and vias under {arguments.top}")

    # empty the LEF views, keeping the vias that the DEF made, and read the cells' layouts over them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)
        say(f"read {path}")

    # every master in the DEF needs a layout
    missing = sorted(name for name in placed if not name.startswith("VIA_") and layout.cell(name).is_empty())
    if missing:
        say(f"FAIL: {len(missing)} masters have no layout, first {missing[0]}")
        return 1

    # copy the pin shapes onto the drawing layers, which the kit's DRC and LVS read
    copied = 0
    for (pin_layer, pin_type), (draw_layer, draw_type) in pin_layers(arguments.map):
        source = layout.find_layer(pin_layer, pin_type)
        if source is None:
            continue
        target = layout.layer(draw_layer, draw_type)
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    say(f"copied {copied} pin shapes to their drawing layers")

    # write the top cell and what it holds
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    orphans = [cell.name for cell in result.each_cell() if cell.name != arguments.top and cell.parent_cells() == 0]
    if orphans:
        say(f"FAIL: {len(orphans)} cells outside {arguments.top}, first {orphans[0]}")
        return 1
    # leave the dates out, so that a rebuild of the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    say(f"wrote {arguments.out}: {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
