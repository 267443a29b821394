#!/usr/bin/env python3
# Bad inputs of the abstract and layout view check

import argparse
import os
import re
import sys

import klayout.db as db

FILES = {"lef": "enid_che.lef", "gds": "enid_che.gds", "def": "final.def", "notes": "integration.rst"}


def say(text):
    print(f"views_layout_cases: {text}", flush=True)


def pin_block(text, name):
    found = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, flags=re.M | re.S)
    if not found:
        sys.exit(f"views_layout_cases: the LEF has no pin {name}")
    return found


def replace_once(text, old, new, where):
    if text.count(old) < 1:
        sys.exit(f"views_layout_cases: '{old.strip()}' not found in {where}")
    return text.replace(old, new, 1)


def edit_pin(text, name, old, new):
    block = pin_block(text, name)
    changed = replace_once(block.group(0), old, new, f"pin {name}")
    return text[:block.start()] + changed + text[block.end():]


# abstract damage

def size_changed(text):
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    return text.replace(size.group(0), f"SIZE {float(size.group(1)) + 10:.2f} BY {size.group(2)} ;", 1)


def pin_moved_west(text):
    block = pin_block(text, "est_valid")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    left, bottom, right, top = (float(value) for value in rect.groups())
    moved = block.group(0).replace(rect.group(0), f"RECT  0 {bottom:.2f} {right - left:.2f} {top:.2f} ;")
    return text[:block.start()] + moved + text[block.end():]


def pin_removed(text):
    block = pin_block(text, "scan_in[3]")
    return text[:block.start()] + text[block.end():]


def pin_extra(text):
    block = pin_block(text, "scan_out[0]").group(0)
    extra = block.replace("PIN scan_out[0]", "PIN scan_out[8]").replace("END scan_out[0]", "END scan_out[8]")
    return replace_once(text, "  OBS\n", extra + "  OBS\n", "the LEF")


def direction_swapped(text):
    return edit_pin(text, "cell_ready", "DIRECTION OUTPUT ;", "DIRECTION INPUT ;")


def port_layer(text, name, layer):
    """The pin with every port shape moved to another layer."""
    block = pin_block(text, name)
    moved = re.sub(r"(PORT\n.*?END\n)", lambda port: re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", port.group(1)),
                   block.group(0), flags=re.S)
    return text[:block.start()] + moved + text[block.end():]


def pin_on_metal1(text):
    return port_layer(text, "s_axi_rdata[0]", "Metal1")


def supply_on_metal5(text):
    return port_layer(text, "VSS", "Metal5")


def topmetal2_obstruction(text):
    return replace_once(text, "  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n      RECT  100 100 200 200 ;\n", "the LEF")


# GDS damage

def label_renamed(layout, top):
    for shape in each_label(layout, top, "est_ready"):
        shape.text = db.Text("est_rdy", shape.text.trans)


def supply_label_removed(layout, top):
    for shape in list(each_label(layout, top, "VDD")):
        shape.delete()


def label_moved(layout, top):
    for shape in each_label(layout, top, "cell_valid"):
        shape.text = db.Text("cell_valid", db.Trans(int(1000 / layout.dbu), int(1000 / layout.dbu)))


def shape_outside(layout, top):
    box = top.dbbox()
    top.shapes(layout.layer(8, 0)).insert(db.DBox(box.right + 5, 100, box.right + 10, 110))


def each_label(layout, top, name):
    shapes = [shape for index in layout.layer_indexes() for shape in top.shapes(index).each(db.Shapes.STexts)
              if shape.text.string == name]
    if not shapes:
        sys.exit(f"views_layout_cases: the GDS has no label {name}")
    return shapes


# other damage

def top_rows_dropped(path, out):
    """The DEF header without its top rows, ended after the rows."""
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("TRACKS", "COMPONENTS", "GCELLGRID", "VIAS")):
                break
            header.append(line)
    top = max(int(line.split()[4]) for line in header if line.startswith("ROW "))
    with open(out, "w") as handle:
        handle.writelines(line for line in header if not (line.startswith("ROW ") and int(line.split()[4]) == top))
        handle.write("END DESIGN\n")


def edge_renamed(text):
    return replace_once(text, "   * - west\n", "   * - left\n", "the integration notes")


LEF_CASES = [
    ("lef_size", size_changed, "LEF size"),
    ("lef_pin_moved", pin_moved_west, "pin est_valid lies on the west edge, the integration notes give east"),
    ("lef_pin_removed", pin_removed, "pin scan_in[3] of the RTL is missing from the LEF"),
    ("lef_pin_extra", pin_extra, "LEF pin scan_out[8] is no port of the RTL and no supply"),
    ("lef_direction", direction_swapped, "pin cell_ready is INPUT in the LEF and OUTPUT in the RTL"),
    ("lef_metal1", pin_on_metal1, "signal pin s_axi_rdata[0] has a shape on Metal1, outside Metal2 to Metal4"),
    ("lef_supply_metal5", supply_on_metal5, "supply pin VSS has a shape on Metal5, not on TopMetal1"),
    ("lef_topmetal2", topmetal2_obstruction, "the LEF has a shape on TopMetal2 in the obstructions"),
]

GDS_CASES = [
    ("gds_label_renamed", label_renamed, "LEF pin est_ready has no label on"),
    ("gds_supply_label_removed", supply_label_removed, "LEF pin VDD has no label on TopMetal1 in the GDS top cell"),
    ("gds_label_moved", label_moved, "GDS label cell_valid at (1000, 1000) lies outside its LEF pin"),
    ("gds_shape_outside", shape_outside, "the GDS top cell reaches"),
]


def main():
    parser = argparse.ArgumentParser(description="write damaged copies of the views for the check's self-test")
    for kind in FILES:
        parser.add_argument(f"--{kind}", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sources = {kind: os.path.abspath(getattr(arguments, kind)) for kind in FILES}
    for kind, path in sources.items():
        if not os.path.isfile(path):
            sys.exit(f"views_layout_cases: no {kind} file at {path}")
    cases = []

    # Each case folder links the built files and holds its own damaged copy of one of them.
    def folder(name, expected, own=()):
        path = os.path.join(arguments.out, name)
        os.makedirs(path)
        for kind, file_name in FILES.items():
            if kind not in own:
                os.symlink(sources[kind], os.path.join(path, file_name))
        cases.append((name, expected))
        return path

    folder("clean", "PASS")

    with open(sources["lef"]) as handle:
        lef = handle.read()
    for name, damage, expected in LEF_CASES:
        path = folder(name, expected, own=("lef",))
        with open(os.path.join(path, FILES["lef"]), "w") as handle:
            handle.write(damage(lef))
        say(f"wrote {name}")

    for name, damage, expected in GDS_CASES:
        path = folder(name, expected, own=("gds",))
        layout = db.Layout()
        layout.read(sources["gds"])
        damage(layout, layout.top_cell())
        layout.write(os.path.join(path, FILES["gds"]))
        say(f"wrote {name}")

    path = folder("def_core", "core height", own=("def",))
    top_rows_dropped(sources["def"], os.path.join(path, FILES["def"]))
    say("wrote def_core")

    path = folder("notes_edge", "cannot read the edge 'left'", own=("notes",))
    with open(sources["notes"]) as handle:
        notes = handle.read()
    with open(os.path.join(path, FILES["notes"]), "w") as handle:
        handle.write(edge_renamed(notes))
    say("wrote notes_edge")

    folder("gds_missing", "no GDS at", own=("gds",))

    # list each case with the start of the fault it must report, PASS for the undamaged set
    with open(os.path.join(arguments.out, "cases.txt"), "w") as handle:
        handle.writelines(f"{name}|{expected}\n" for name, expected in cases)
    say(f"{len(cases)} cases in {arguments.out}")


if __name__ == "__main__":
    main()
