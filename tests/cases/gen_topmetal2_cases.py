#!/usr/bin/env python3
# TopMetal2 check inputs
#
# Writes three small GDS files into the folder given: clean.gds (TopMetal1 straps only), topmetal2_strap.gds
# (one TopMetal2 strap, no spacing fault) and topmetal2_spacing.gds (TopMetal2 lines with two TM2.bR violations,
# one of them a notch inside one polygon, beside three near misses). The files are generated at test time and
# never committed.

import os
import sys

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)


def write(folder, name, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name.upper())
    for layer, boxes in shapes.items():
        index = layout.layer(*layer)
        for left, bottom, right, top_edge in boxes:
            top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"gen_topmetal2_cases: wrote {path}")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # TopMetal1 straps 2.2 um wide and 4 um apart
    straps = [(0, 0, 2.2, 300), (6.2, 0, 8.4, 300)]
    write(folder, "clean", {TOPMETAL1: straps})

    write(folder, "topmetal2_strap", {TOPMETAL1: straps, TOPMETAL2: [(50, 0, 53, 40)]})

    lines = [
        # 6 um line with a 2.5 um line 4 um away over 60 um: the violation
        (0, 0, 6, 200),
        (10, 20, 12.5, 80),
        # 4 um away over 40 um only
        (-6.5, 100, -4, 140),
        # two 4 um lines 3 um apart over 100 um, neither wide
        (100, 0, 104, 100),
        (107, 0, 111, 100),
        # two 8 um lines 6 um apart
        (200, 0, 208, 100),
        (214, 0, 222, 100),
        # one polygon: an 8 um leg and a 3 um leg 4 um apart over 90 um, the second violation
        (300, 0, 308, 100),
        (300, 0, 315, 10),
        (312, 0, 315, 100),
    ]
    write(folder, "topmetal2_spacing", {TOPMETAL1: straps, TOPMETAL2: lines})


if __name__ == "__main__":
    main()
