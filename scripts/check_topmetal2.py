#!/usr/bin/env python3
# TopMetal2 check of a GDS

import argparse
import os
import sys

import klayout.db as db

# TM2.bR: lines wider than 5 um keep 5 um to their neighbours where they run side by side for more than 50 um
WIDE_LINE_UM = 5.0
WIDE_SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0
REPORT_LIMIT = 10


def say(text):
    print(f"check_topmetal2: {text}", flush=True)


def topmetal2_layers(map_path):
    """Every layer and datatype that the kit's layer map gives TopMetal2, and the drawing one."""
    layers = set()
    drawing = None
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or line.lstrip().startswith("#"):
                continue
            name, purposes = fields[0], fields[1].split(",")
            if name != "TopMetal2" and not (name == "NAME" and fields[1].startswith("TopMetal2/")):
                continue
            layer = (int(fields[2]), int(fields[3]))
            layers.add(layer)
            if name == "TopMetal2" and "NET" in purposes:
                drawing = layer
    return layers, drawing


def wide_line_spacing(metal, dbu, name):
    """Edge pairs closer than the TM2.bR space over more than its run, with one side on a wide line."""
    half_width = int(round(WIDE_LINE_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width) & metal
    wide_edges = wide.edges()

    # Space pairs over a long enough run, notches included, of which one side lies on a wide part along more than
    # the run. A two-layer separation check would miss a notch between a wide and a narrow leg of one polygon.
    run = int(round(PARALLEL_RUN_UM / dbu))
    pairs = metal.space_check(int(round(WIDE_SPACE_UM / dbu)), False, db.Metrics.Euclidian, None, run + 1, None)
    violations = db.EdgePairs()
    for pair in pairs.each():
        if any((db.Edges([edge]) & wide_edges).length() > run for edge in (pair.first, pair.second)):
            violations.insert(pair)
    say(f"TM2.bR in {name}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_LINE_UM} um, "
        f"{pairs.count()} spaces under {WIDE_SPACE_UM} um over a long run")
    return violations


def main():
    parser = argparse.ArgumentParser(description="fail on any TopMetal2 shape and on TM2.bR spacing")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                            "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    arguments = parser.parse_args()

    # layers from the kit's map
    if not os.path.isfile(arguments.layer_map):
        say(f"FAIL: no layer map at {arguments.layer_map}")
        return 1
    layers, drawing = topmetal2_layers(arguments.layer_map)
    if not layers or drawing is None:
        say(f"FAIL: no TopMetal2 drawing layer in {arguments.layer_map}")
        return 1
    numbers = sorted({layer for layer, _ in layers})
    listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers))
    say(f"TopMetal2 in the layer map: {listed}, drawing {drawing[0]}/{drawing[1]}")

    # read the GDS
    if not os.path.isfile(arguments.gds):
        say(f"FAIL: no GDS at {arguments.gds}")
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        say(f"FAIL: {arguments.gds} not read: {error}")
        return 1
    tops = layout.top_cells()
    if not tops:
        say(f"FAIL: {arguments.gds} holds no cell")
        return 1
    say(f"read {arguments.gds}: top cell {', '.join(cell.name for cell in tops)}, dbu {layout.dbu} um")

    # count every shape on a TopMetal2 layer number, whatever its datatype
    failed = False
    present = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        if count:
            say(f"{count} shapes on TopMetal2 layer {info.layer}/{info.datatype}")
            present += count
    say(f"TopMetal2 shapes: {present}")
    if present:
        say("FAIL: TopMetal2 belongs to the chip grid and must hold no shape of the block")
        failed = True

    # TM2.bR on the drawn TopMetal2 of each top cell
    drawing_index = layout.find_layer(drawing[0], drawing[1])
    total = 0
    for top in tops:
        metal = db.Region()
        if drawing_index is not None:
            metal.insert(top.begin_shapes_rec(drawing_index))
        metal.merge()
        violations = wide_line_spacing(metal, layout.dbu, top.name)
        total += violations.count()
        for number, pair in enumerate(violations.each()):
            if number == REPORT_LIMIT:
                say(f"  ... {violations.count() - REPORT_LIMIT} more")
                break
            first, second = pair.first.to_dtype(layout.dbu), pair.second.to_dtype(layout.dbu)
            say(f"  {pair.distance() * layout.dbu:.3f} um between {first} and {second} in {top.name}")
    say(f"TM2.bR violations: {total}")
    if total:
        say(f"FAIL: TM2.bR needs {WIDE_SPACE_UM} um beside lines wider than {WIDE_LINE_UM} um over a parallel run "
            f"of more than {PARALLEL_RUN_UM} um")
        failed = True

    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
