#!/usr/bin/env python3
# Enid-CHE power breakdown by group and by unit
#
# Simulates runs of the testbench (full48, workload, idle) on a netlist, takes each run's activity over its power
# window, has OpenROAD's power analysis give the power of every instance at the run's corner, and splits it:
#
#   groups: clock buffers and gates, registers, combinational logic, buffers inserted by repair and port
#           buffering, SRAMs, and fill, diodes and ties
#   units:  the instances under the top, as the RTL names them
#
# Each group must match the power analysis's own group (Clock, Sequential, Macro; the other three together are
# its Combinational), and the groups and the units must each add up to the design's total. A missing group,
# unit, table line or run fails.
#
# Synthesis flattens the design and gives the logic cells numbers, not names. Registers, SRAMs and clock gates
# keep their RTL names. A cell without a unit in its name is put to the units that it serves:
#   - a cell of the clock network, by the number of registers and SRAMs of each unit below it;
#   - any other cell, in equal shares among the units whose registers, SRAMs and clock gates its output reaches
#     through unnamed cells; outputs of the block count as the top level.

import argparse
import json
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import power_ratio  # noqa: E402  (simulation model, netlist reader, activity per pin)

DUMP_SCRIPT = os.path.join(HERE, "power_breakdown.tcl")
SAIF_SCOPE = power_ratio.SAIF_SCOPE
CELLS_PER_SYMBOL = 213
STREAMS = 48
# cells of each run inside its window after the first (the idle window opens on a status poll)
WINDOW_CELLS = {"full48": STREAMS * CELLS_PER_SYMBOL - 1, "workload": 2 * STREAMS * CELLS_PER_SYMBOL - 1, "idle": 0}
# AXI reads inside the idle window, the polling that the idle target allows
WINDOW_READS = {"idle": power_ratio.IDLE_POLLS}

GROUPS = [
    ("clock", "clock buffers and gates"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("repair", "buffers inserted by repair and port buffering"),
    ("sram", "SRAMs"),
    ("other", "fill, antenna diodes and ties"),
]
REQUIRED_GROUPS = ["clock", "register", "logic", "repair", "sram"]
# the power analysis's groups that each of ours belongs to
ANALYSIS_GROUP = {"clock": "Clock", "register": "Sequential", "sram": "Macro", "logic": "Combinational",
                  "repair": "Combinational", "other": "Combinational"}

UNITS = [
    ("u_cell_input", "cell input"),
    ("u_pilot_unit", "pilot unit"),
    ("u_scheduler", "scheduler and spread tracker"),
    ("u_history", "history"),
    ("u_coef", "coefficient store"),
    ("u_mac_array", "MAC array"),
    ("u_output_stage", "output stage"),
    ("u_axi_slave", "AXI slave"),
    ("u_regs", "register file"),
    ("u_bridge", "clock bridge"),
    ("reset_sync", "reset synchronizers"),
    ("top", "top level: linger counters, scan-out gates, block outputs"),
]
REQUIRED_UNITS = [key for key, _ in UNITS]
# instance name prefixes of the top module's own instances that belong to a unit
UNIT_ALIASES = {"u_core_reset_sync": "reset_sync", "u_axi_reset_sync": "reset_sync",
                "u_gate_pilot_unit": "u_pilot_unit", "u_gate_scheduler": "u_scheduler",
                "u_gate_history": "u_history", "u_gate_coef": "u_coef", "u_gate_mac_array": "u_mac_array",
                "u_gate_output_stage": "u_output_stage"}

REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl[lh]|sdl)")
OTHER_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|max_length|fanout|load_slew|max_cap|max_slew|split|wire|input|output|"
                         r"port_buffer|clone)\d*$")
TOLERANCE = 1e-4  # relative, on sums of the same numbers taken in another order


def say(text):
    print(f"power_breakdown: {text}", flush=True)


class Dump:
    """The table of power_breakdown.tcl for one run."""

    def __init__(self, path):
        self.total = None
        self.groups = {}
        self.insts = {}
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_ports = set()
        self.problems = []
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    kind = fields[0]
                    if ended:
                        raise ValueError("a line after the end")
                    if kind == "total":
                        values = [float(value) for value in fields[1:]]
                        if len(values) != 24:
                            raise ValueError("24 figures expected")
                        self.total = values[3]
                        for index, name in enumerate(("Sequential", "Combinational", "Clock", "Macro", "Pad")):
                            self.groups[name] = values[4 + 4 * index + 3]
                    elif kind == "inst" and len(fields) == 8:
                        internal, switching, leakage, total = (float(value) for value in fields[4:8])
                        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                            raise ValueError("a figure is not finite")
                        self.insts[fields[1]] = (fields[2], fields[3] == "1", total)
                    elif kind == "pin" and len(fields) == 5:
                        _, inst, pin, direction, net = fields
                        if direction == "output":
                            self.outputs[inst].append(net)
                        elif direction == "input":
                            self.loads[net].append(inst)
                        else:
                            raise ValueError(f"pin direction {direction}")
                    elif kind == "port" and len(fields) == 4:
                        if fields[2] == "output":
                            self.output_ports.add(fields[3])
                    elif kind == "end" and len(fields) == 1:
                        ended = True
                    else:
                        raise ValueError("unknown line")
                except (ValueError, IndexError) as error:
                    self.problems.append(f"{path}:{number}: unread line ({error}): {line.strip()[:80]}")
        if not ended:
            self.problems.append(f"{path}: the table has no end line, so it was cut short")
        if self.total is None:
            self.problems.append(f"{path}: no total line")
        if not self.insts:
            self.problems.append(f"{path}: no instance")


def group_of(name, master, clock, macros):
    if master in macros:
        return "sram"
    if clock:
        return "clock"
    if REGISTER_MASTER.match(master):
        return "register"
    if OTHER_MASTER.match(master):
        return "other"
    if REPAIR_NAME.match(name):
        return "repair"
    return "logic"


def named_unit(name):
    """The unit that an instance name states, 'top' for the top module's own registers, or None."""
    if "." not in name:
        if "$" in name or name.startswith("scan_out_gate"):
            return "top"
        return None
    first = name.split(".", 1)[0]
    first = UNIT_ALIASES.get(first, first)
    return first if first in REQUIRED_UNITS else None


def split(dump, macros):
    """Groups and units of one run, and the problems found."""
    problems = list(dump.problems)
    groups = Counter()
    counts = Counter()
    units = defaultdict(Counter)
    kinds = {name: group_of(name, master, clock, macros) for name, (master, clock, _) in dump.insts.items()}
    stated = {name: named_unit(name) for name in dump.insts}
    for name, (master, clock, total) in dump.insts.items():
        groups[kinds[name]] += total
        counts[kinds[name]] += 1

    sys.setrecursionlimit(1000000)
    clock_memo = {}
    data_memo = {}

    def clock_sinks(inst):
        """Registers and SRAMs of each unit below a cell of the clock network."""
        if inst in clock_memo:
            return clock_memo[inst]
        clock_memo[inst] = Counter()
        found = Counter()
        for net in dump.outputs.get(inst, []):
            for load in dump.loads.get(net, []):
                if kinds.get(load) == "clock":
                    found.update(clock_sinks(load))
                elif kinds.get(load) in ("register", "sram"):
                    found[stated[load] or "top"] += 1
        clock_memo[inst] = found
        return found

    def data_units(inst):
        """Units whose named cells the output of a cell reaches through unnamed cells."""
        if inst in data_memo:
            return data_memo[inst]
        data_memo[inst] = frozenset()
        found = set()
        for net in dump.outputs.get(inst, []):
            if net in dump.output_ports:
                found.add("top")
            for load in dump.loads.get(net, []):
                if stated.get(load):
                    found.add(stated[load])
                elif kinds.get(load) not in ("register", "sram", "clock"):
                    found.update(data_units(load))
        data_memo[inst] = frozenset(found)
        return data_memo[inst]

    unplaced = 0.0
    for name, (master, clock, total) in dump.insts.items():
        kind = kinds[name]
        if stated[name]:
            units[stated[name]][kind] += total
            continue
        shares = Counter()
        if kind == "clock":
            sinks = clock_sinks(name)
            count = sum(sinks.values())
            shares = Counter({unit: number / count for unit, number in sinks.items()}) if count else Counter()
        else:
            reached = data_units(name)
            shares = Counter({unit: 1.0 / len(reached) for unit in reached}) if reached else Counter()
        if not shares:
            if total != 0.0 and kind != "other":
                unplaced += total
            shares = Counter({"top": 1.0})
        for unit, share in shares.items():
            units[unit][kind] += share * total

    # checks
    total = dump.total if dump.total is not None else float("nan")
    for key in REQUIRED_GROUPS:
        if counts[key] == 0:
            problems.append(f"group {key} has no instance")
    for key in REQUIRED_UNITS:
        if key not in units or not any(units[key].values()):
            problems.append(f"unit {key} has no power")
    unknown = set(units) - set(REQUIRED_UNITS)
    if unknown:
        problems.append(f"units outside the list: {', '.join(sorted(unknown))}")
    group_sum = sum(groups.values())
    unit_sum = sum(sum(parts.values()) for parts in units.values())
    for label, value in (("groups", group_sum), ("units", unit_sum)):
        if not math.isfinite(value) or abs(value - total) > TOLERANCE * abs(total):
            problems.append(f"the {label} add up to {value * 1e3:.4f} mW, the total is {total * 1e3:.4f} mW")
    for analysis_group in ("Clock", "Sequential", "Macro", "Combinational"):
        ours = sum(value for key, value in groups.items() if ANALYSIS_GROUP[key] == analysis_group)
        theirs = dump.groups.get(analysis_group)
        if theirs is None or abs(ours - theirs) > TOLERANCE * abs(total):
            problems.append(f"the analysis's {analysis_group} group is {theirs} W, the groups here give {ours} W")
    return {"groups": groups, "counts": counts, "units": units, "total": total, "unplaced": unplaced}, problems


def table(run, corner, result):
    total = result["total"]
    lines = [f"{run} at the {corner} corner: {total * 1e3:.3f} mW in all, "
             f"{(total - result['groups']['sram']) * 1e3:.3f} mW of standard cells", ""]
    lines.append(f"{'group':<48} {'cells':>7} {'mW':>9} {'share':>7}")
    for key, label in GROUPS:
        value = result["groups"][key]
        lines.append(f"{label:<48} {result['counts'][key]:>7} {value * 1e3:>9.3f} {100 * value / total:>6.1f}%")
    lines.append("")
    header = "".join(f" {key:>8}" for key, _ in GROUPS)
    lines.append(f"{'unit (mW)':<58}{header} {'all':>8}")
    for key, label in UNITS:
        parts = result["units"].get(key, Counter())
        row = "".join(f" {parts[group] * 1e3:>8.3f}" for group, _ in GROUPS)
        lines.append(f"{label:<58}{row} {sum(parts.values()) * 1e3:>8.3f}")
    if abs(result["unplaced"]) > 1e-9:
        lines.append(f"cells that reach no unit, counted at the top level: {result['unplaced'] * 1e6:.3f} uW")
    return lines


def analyse(runs, macros, out_dir):
    """Splits each run's table; returns the problems."""
    problems = []
    report = {}
    text = []
    for run, corner, path in runs:
        if not os.path.isfile(path):
            problems.append(f"the {run} table {path} is missing")
            continue
        result, found = split(Dump(path), macros)
        problems.extend(f"{run}: {problem}" for problem in found)
        text.extend(table(run, corner, result) + [""])
        report[run] = {"corner": corner, "total_mw": result["total"] * 1e3,
                       "groups_mw": {key: result["groups"][key] * 1e3 for key, _ in GROUPS},
                       "cells": {key: result["counts"][key] for key, _ in GROUPS},
                       "units_mw": {key: {group: result["units"][key][group] * 1e3 for group, _ in GROUPS}
                                    for key, _ in UNITS}}
        print(f"FIGURE {run}_{corner}_cells_mw {(result['total'] - result['groups']['sram']) * 1e3:.4f}")
        print(f"FIGURE {run}_{corner}_total_mw {result['total'] * 1e3:.4f}")
    print("\n".join(text))
    if out_dir:
        with open(os.path.join(out_dir, "breakdown.txt"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        with open(os.path.join(out_dir, "breakdown.json"), "w") as handle:
            json.dump(report, handle, indent=1)
    return problems


def verdict(problems):
    for problem in problems:
        say(f"FAIL: {problem}")
    print("POWER BREAKDOWN PASS" if not problems else "POWER BREAKDOWN FAIL", flush=True)
    return 0 if not problems else 1


def simulate(arguments, binary, period_ns, work, runs):
    """Runs the windows side by side; returns each run's net activity, or the failures."""
    failures = []
    saifs = {}
    jobs = {}
    deadline = time.time() + arguments.timeout
    for run in runs:
        saif = os.path.join(work, f"{run}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        command = [binary, f"+test={run}", f"+period_ns={period_ns}", f"+saif={saif}", "+verilator+rand+reset+2",
                   "+verilator+seed+1"]
        say(f"simulating {run}")
        jobs[run] = power_ratio.start(command, os.path.join(work, f"{run}.log")) + (saif,)
    for run, (process, log, saif) in jobs.items():
        status = power_ratio.finish(process, log, deadline)
        log_path = os.path.join(work, f"{run}.log")
        lines = power_ratio.read_lines(log_path)
        if status != 0:
            failures.append(f"the {run} run {'timed out' if status is None else 'failed'}, see {log_path}")
        if [line for line in lines if line.startswith("BENCH ")] != ["BENCH PASS"]:
            failures.append(f"the testbench did not pass {run} on the netlist, see {log_path}")
        window = [re.match(r"power window: closed at [\d.]+ ns, (\d+) cells(?: and (\d+) AXI reads)?", line)
                  for line in lines]
        window = [match for match in window if match]
        if len(window) != 1:
            failures.append(f"the {run} run reports no closed window")
        elif int(window[0].group(1)) != WINDOW_CELLS[run]:
            failures.append(f"the {run} window holds {window[0].group(1)} cells after the first, "
                            f"not {WINDOW_CELLS[run]}")
        elif run in WINDOW_READS and window[0].group(2) != str(WINDOW_READS[run]):
            failures.append(f"the {run} window holds {window[0].group(2)} AXI reads, not {WINDOW_READS[run]}")
        for line in lines:
            if line.startswith("power window:"):
                say(f"{run}: {line.split(': ', 1)[1]}")
        saifs[run] = saif
    return saifs, failures


def dump_power(arguments, run, corner, saif, work, netlist):
    """The instance table of one run at its corner."""
    pin_saif = os.path.join(work, f"{run}_pins.saif")
    try:
        nets, pins, missing = power_ratio.pin_activity(saif, netlist, pin_saif)
    except (OSError, ValueError) as error:
        return None, f"the {run} activity is unreadable: {error}"
    say(f"{run}: {nets} nets with activity, {pins} pins written, {missing} connected nets without activity")
    if missing:
        return None, f"{missing} nets of the netlist have no activity in {saif}"
    path = os.path.join(work, f"{run}_{corner}.tsv")
    for stale in (path, path + ".json"):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, POWER_LEFS=" ".join(arguments.lef), POWER_LIBERTY=" ".join(arguments.liberty[corner]),
               POWER_NETLIST=arguments.netlist, POWER_TOP=arguments.top, POWER_SDC=arguments.sdc,
               POWER_SPEF=arguments.spef.get(corner, ""), POWER_SAIF=pin_saif, POWER_SCOPE=SAIF_SCOPE,
               POWER_DUMP=path)
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", DUMP_SCRIPT]
    say(f"power of {run} at the {corner} corner in openroad")
    return power_ratio.start(command, os.path.join(work, f"{run}_{corner}.log"), env) + (path,), None


def pairs(values, label):
    found = defaultdict(list)
    for value in values:
        if ":" not in value:
            raise SystemExit(f"power_breakdown: {label} takes CORNER:PATH, not {value}")
        corner, path = value.split(":", 1)
        found[corner].append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description="power of a netlist by group and by unit")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="enid_che")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--run", action="append", default=[], help="RUN:CORNER, such as full48:slow")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER:FILE, cells first, then macros")
    parser.add_argument("--spef", action="append", default=[], help="CORNER:FILE, parasitics of the netlist")
    parser.add_argument("--lef", action="append", default=[], help="technology first")
    parser.add_argument("--sdc")
    parser.add_argument("--model", action="append", default=[], help="macro simulation models")
    parser.add_argument("--cell-model", action="append", default=[], help="models of cells that Liberty leaves out")
    parser.add_argument("--from-tables", action="append", default=[],
                        help="RUN:CORNER:TABLE, split a table written before instead of simulating")
    parser.add_argument("--period-ns", type=float, help="core clock period of the runs, else the design's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build, simulation and power")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    begin = time.time()

    with open(arguments.design) as handle:
        design = json.load(handle)
    macros = set(design.get("macros") or [])
    if not macros:
        return verdict([f"{arguments.design} names no SRAM macro"])

    # split tables written before, as the self-test does
    if arguments.from_tables:
        runs = []
        for value in arguments.from_tables:
            parts = value.split(":", 2)
            if len(parts) != 3:
                return verdict([f"--from-tables takes RUN:CORNER:TABLE, not {value}"])
            runs.append(tuple(parts))
        return verdict(analyse(runs, macros, arguments.work))

    runs = []
    for value in arguments.run:
        run, _, corner = value.partition(":")
        if run not in WINDOW_CELLS or not corner:
            return verdict([f"--run takes full48, workload or idle with a corner, not {value}"])
        runs.append((run, corner))
    if not runs:
        return verdict(["no run given"])
    arguments.liberty = pairs(arguments.liberty, "--liberty")
    arguments.spef = {corner: paths[0] for corner, paths in pairs(arguments.spef, "--spef").items()}
    corners = {corner for _, corner in runs}
    missing = [f"no Liberty for the {corner} corner" for corner in corners if corner not in arguments.liberty]
    missing += [f"no parasitics for the {corner} corner" for corner in corners if corner not in arguments.spef]
    if not arguments.netlist or not arguments.sdc or not arguments.lef:
        missing.append("--netlist, --sdc and --lef are needed")
    if missing:
        return verdict(missing)
    inputs = [arguments.netlist, arguments.sdc, DUMP_SCRIPT] + arguments.lef + arguments.model + arguments.cell_model
    inputs += [path for corner in corners for path in arguments.liberty[corner]]
    inputs += [arguments.spef[corner] for corner in corners] + power_ratio.WINDOW_SOURCES
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        return verdict([f"{path} is missing" for path in absent])
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    period_ns = arguments.period_ns or design["clocks"][0]["period_ns"]

    # copy the netlist and its parasitics, so that a layout run meanwhile can't mix two layouts
    snapshot = os.path.join(arguments.work, "netlist.v")
    if os.path.abspath(arguments.netlist) != os.path.abspath(snapshot):
        power_ratio.shutil.copyfile(arguments.netlist, snapshot)
    arguments.netlist = snapshot
    for corner in corners:
        copy = os.path.join(arguments.work, f"parasitics_{corner}.spef")
        if os.path.abspath(arguments.spef[corner]) != os.path.abspath(copy):
            power_ratio.shutil.copyfile(arguments.spef[corner], copy)
        arguments.spef[corner] = copy
    say(f"netlist {arguments.netlist}, runs {', '.join(f'{run} at {corner}' for run, corner in runs)}, "
        f"clk period {period_ns} ns")

    # the simulation model takes the cell functions of the first corner's cell library
    arguments.liberty_first = arguments.liberty[runs[0][1]]
    model_arguments = argparse.Namespace(liberty=arguments.liberty_first, top=arguments.top,
                                         cell_model=arguments.cell_model, model=arguments.model,
                                         netlist=arguments.netlist, jobs=arguments.jobs, timeout=arguments.timeout)
    binary, problem = power_ratio.build_simulation(model_arguments, bench_files, arguments.work)
    if problem:
        return verdict([problem])
    saifs, failures = simulate(arguments, binary, period_ns, arguments.work, [run for run, _ in runs])
    if failures:
        return verdict(failures)

    say(f"reading {arguments.netlist}")
    try:
        netlist = power_ratio.Netlist(arguments.netlist, arguments.top)
    except (ValueError, IndexError) as error:
        return verdict([f"netlist not read: {error}"])
    jobs = {}
    for run, corner in runs:
        job, problem = dump_power(arguments, run, corner, saifs[run], arguments.work, netlist)
        if problem:
            failures.append(problem)
        else:
            jobs[(run, corner)] = job
    deadline = time.time() + arguments.timeout
    tables = []
    for (run, corner), (process, log, path) in jobs.items():
        status = power_ratio.finish(process, log, deadline)
        log_path = os.path.join(arguments.work, f"{run}_{corner}.log")
        if status != 0:
            failures.append(f"the power run of {run} {'timed out' if status is None else 'failed'}, see {log_path}")
            continue
        annotated = [re.match(r"unannotated\s+(\d+)\s*$", line) for line in power_ratio.read_lines(log_path)]
        annotated = [match for match in annotated if match]
        if len(annotated) != 1 or int(annotated[0].group(1)) != 0:
            failures.append(f"{run}: pins without activity, or no annotation report, see {log_path}")
            continue
        tables.append((run, corner, path))
    if failures:
        return verdict(failures)
    problems = analyse(tables, macros, arguments.work)
    say(f"finished in {time.time() - begin:.0f} s")
    return verdict(problems)


if __name__ == "__main__":
    sys.exit(main())
