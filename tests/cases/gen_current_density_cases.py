#!/usr/bin/env python3
# Current density check inputs
#
# Writes four bad inputs into the folder given, from the current files of an IR run and the technology LEF:
# one_over_VDD.current.csv (one Metal1 segment at 10 mA, over twenty times the limit of a rail),
# off_shape_VSS.current.csv (one Metal1 segment moved off the die), no_column_VDD.current.csv (no Current
# column) and no_limit.lef (the LEF's layers with their types and no current limit). The files are generated at
# test time and never committed.

import argparse
import csv
import os


def rows_of(path):
    with open(path, newline="") as handle:
        return list(csv.reader(handle))


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w", newline="") as handle:
        handle.write(text)
    print(f"gen_current_density_cases: wrote {path}", flush=True)


def csv_text(rows):
    return "".join(",".join(row) + "\n" for row in rows)


def first_metal1(rows):
    return next(index for index, row in enumerate(rows) if index and row[0] == row[3] == "Metal1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # raise one rail segment of VDD
    rows = rows_of(arguments.vdd)
    index = first_metal1(rows)
    rows[index][6] = "1.000e-02"
    print(f"gen_current_density_cases: VDD segment at line {index + 1} raised to 10 mA", flush=True)
    write(arguments.out, "one_over_VDD.current.csv", csv_text(rows))

    # drop the current column of VDD
    current = rows[0].index("Current")
    write(arguments.out, "no_column_VDD.current.csv", csv_text([row[:current] + row[current + 1:] for row in rows]))

    # move one segment of VSS off the die
    rows = rows_of(arguments.vss)
    index = first_metal1(rows)
    rows[index][1:3] = ["-5.0000", "-5.0000"]
    rows[index][4:6] = ["-4.0000", "-5.0000"]
    print(f"gen_current_density_cases: VSS segment at line {index + 1} moved to (-5, -5)", flush=True)
    write(arguments.out, "off_shape_VSS.current.csv", csv_text(rows))

    # list the layers without their limits
    lines = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS"]
    layer = None
    with open(arguments.lef) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if layer is None and len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                lines.append(f"LAYER {layer}")
            elif layer is not None and words[:1] == ["TYPE"]:
                lines.append(f"  TYPE {words[1]} ;")
            elif layer is not None and words == ["END", layer]:
                lines.append(f"END {layer}")
                layer = None
    lines.append("END LIBRARY")
    write(arguments.out, "no_limit.lef", "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
