#!/usr/bin/env python3
# Generator of the power breakdown's bad inputs: damaged copies of a real instance table (make
# power-breakdown-selftest). The copies are written to the build folder, not committed.
#   no_bridge  every instance and pin of the clock bridge taken out, as if the unit were lost
#   no_sram    the SRAM instances taken out
#   total_off  the design's total raised by a tenth, so that the instances no longer add up to it
#   cut_short  the end line taken off
#   bad_line   a line that the breakdown can't read put in the middle

import argparse
import os


def main():
    parser = argparse.ArgumentParser(description="damaged copies of a power breakdown table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.table) as handle:
        lines = handle.read().splitlines()
    os.makedirs(arguments.out, exist_ok=True)

    def write(name, rows):
        with open(os.path.join(arguments.out, f"{name}.tsv"), "w") as handle:
            handle.write("\n".join(rows) + "\n")

    def field(line, index):
        parts = line.split("\t")
        return parts[index] if len(parts) > index else ""

    write("no_bridge", [line for line in lines
                        if not (field(line, 0) in ("inst", "pin") and field(line, 1).startswith("u_bridge."))])
    srams = {field(line, 1) for line in lines if field(line, 0) == "inst" and field(line, 2).startswith("RM_IHPSG13")}
    write("no_sram", [line for line in lines if not (field(line, 0) in ("inst", "pin") and field(line, 1) in srams)])
    total = []
    for line in lines:
        if line.startswith("total\t"):
            parts = line.split("\t")
            parts[4] = repr(float(parts[4]) * 1.1)
            line = "\t".join(parts)
        total.append(line)
    write("total_off", total)
    write("cut_short", [line for line in lines if line != "end"])
    middle = len(lines) // 2
    write("bad_line", lines[:middle] + ["inst\tbroken"] + lines[middle:])


if __name__ == "__main__":
    main()
