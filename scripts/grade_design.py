#!/usr/bin/env python3
"""Design description of a speed grade, from the specification grade's design.json.

The one layout is signed off at every speed grade that the block is sold at. Each grade's sign-off reads a design
description of its own, which differs from design.json only in the clock periods and in the core clock period
that every bench run is given. This script writes that description (designs/enid_che_133.json is its output for
the 133.33 MHz grade), or with --check compares it with the committed file and fails on any difference, so that
the grades never judge different RTL, benches or memories.
"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_ARG = re.compile(r"\+period_ns=[0-9.]+")


def fail(message):
    print(f"grade_design: FAIL: {message}")
    sys.exit(1)


def number(value):
    """A period as the description writes it: 7.5, 15.0, 9.708."""
    return float(f"{value:.6g}")


def grade(design, period_ns):
    """The description of the grade whose core clock has period_ns; axi_clk runs at twice the period."""
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != {"clk", "axi_clk"}:
        fail(f"the description's clocks are {sorted(clocks)}, not clk and axi_clk")
    periods = {"clk": number(period_ns), "axi_clk": number(2 * period_ns)}
    for port, clock in clocks.items():
        clock["period_ns"] = periods[port]
        clock["target_ns"] = periods[port]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        found = PERIOD_ARG.findall(plusargs)
        if len(found) != 1:
            fail(f"the bench run '{plusargs}' gives the core clock period {len(found)} times, not once")
        runs.append(PERIOD_ARG.sub(f"+period_ns={periods['clk']:g}", plusargs))
    design["bench"]["plusargs"] = runs
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="the specification grade's")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--out", required=True, help="the grade's description")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()
    if arguments.period_ns <= 0:
        fail(f"the period {arguments.period_ns} ns is no period")
    with open(arguments.design) as handle:
        text = json.dumps(grade(json.load(handle), arguments.period_ns), indent=1) + "\n"
    if not arguments.check:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"grade_design: wrote {arguments.out} at {arguments.period_ns:g} ns from {arguments.design}")
        return
    if not os.path.isfile(arguments.out):
        fail(f"{arguments.out} is missing")
    with open(arguments.out) as handle:
        committed = handle.read()
    if committed != text:
        ours = committed.splitlines()
        theirs = text.splitlines()
        lines = [n + 1 for n in range(max(len(ours), len(theirs)))
                 if n >= len(ours) or n >= len(theirs) or ours[n] != theirs[n]]
        fail(f"{arguments.out} differs from {arguments.design} at {arguments.period_ns:g} ns on "
             f"{len(lines)} lines, the first at line {lines[0]}; run make designs")
    print(f"grade_design: PASS, {arguments.out} is {arguments.design} at {arguments.period_ns:g} ns")


if __name__ == "__main__":
    main()
