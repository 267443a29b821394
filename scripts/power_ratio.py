#!/usr/bin/env python3
# Enid-CHE idle-to-full power ratio

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
WINDOW_TOP = "enid_che_power_window"
WINDOW_SOURCES = [os.path.join(HERE, "power_window.sv"), os.path.join(HERE, "power_window.cpp")]
POWER_SCRIPT = os.path.join(HERE, "power_ratio.tcl")
SAIF_SCOPE = "enid_che_tb/dut"
RUNS = ("full48", "idle")
IDLE_POLLS = 60
FULL_LOAD_CELLS = 48 * 213


def say(text):
    print(f"power_ratio: {text}", flush=True)


def verdict(failures):
    for failure in failures:
        say(f"FAIL: {failure}")
    print("POWER RATIO PASS" if not failures else "POWER RATIO FAIL", flush=True)
    return 0 if not failures else 1


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def start(command, log_path, env=None):
    log = open(log_path, "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env), log


def finish(process, log, deadline):
    try:
        status = process.wait(timeout=max(1.0, deadline - time.time()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        status = None
    log.close()
    return status


def file_digest(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def read_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def build_simulation(arguments, bench_files, work):
    """Verilator model of the testbench on the netlist, rebuilt only when an input changes."""
    cells = os.path.join(work, "cells.v")
    config = os.path.join(work, "power_window.vlt")
    build_dir = os.path.join(work, "obj_dir")
    binary = os.path.join(build_dir, "power_window")
    stamp = os.path.join(work, "build.stamp")

    # write the cell models from Liberty, with the clock gates from their own models
    say("writing cell models from Liberty")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty[0]}; "
                  f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 300)
    if status != 0:
        return None, f"cell models not written, see {work}/cells.log"

    # make every net of the netlist readable by the sampler
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'public_flat_rd -module "{arguments.top}" -var "*"\n')

    sources = ([config, WINDOW_SOURCES[1], cells] + arguments.cell_model + arguments.model + [arguments.netlist]
               + bench_files + [WINDOW_SOURCES[0]])
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-O3", "-j", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", WINDOW_TOP,
               "-Mdir", build_dir, "-o", "power_window"] + sources
    digest = file_digest(sources, " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and read_lines(stamp) == [digest]:
        say("simulation model is up to date")
        return binary, None

    say(f"building the simulation model with Verilator ({arguments.jobs} jobs)")
    if os.path.isdir(build_dir):
        shutil.rmtree(build_dir)
    begin = time.time()
    status = run(command, os.path.join(work, "build.log"), arguments.timeout)
    if status != 0 or not os.path.isfile(binary):
        return None, f"build {'timed out' if status is None else 'failed'}, see {work}/build.log"
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    say(f"built in {time.time() - begin:.0f} s")
    return binary, None


def simulate(arguments, binary, period_ns, work):
    """Runs full48 and idle side by side and returns each run's SAIF, or the failures."""
    failures = []
    saifs = {}
    jobs = {}
    deadline = time.time() + arguments.timeout
    begin = time.time()
    for name in RUNS:
        saif = os.path.join(work, f"{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        command = [binary, f"+test={name}", f"+period_ns={period_ns}", f"+saif={saif}",
                   "+verilator+rand+reset+2", "+verilator+seed+1"]
        say(f"simulating {name}")
        jobs[name] = start(command, os.path.join(work, f"{name}.log")) + (saif,)
    for name, (process, log, saif) in jobs.items():
        status = finish(process, log, deadline)
        log_path = os.path.join(work, f"{name}.log")
        lines = read_lines(log_path)
        for line in lines:
            if line.startswith("power window:"):
                say(f"{name}: {line.split(': ', 1)[1]}")
        say(f"{name} ended after {time.time() - begin:.0f} s with status {status}")
        bench = [line for line in lines if line.startswith("BENCH ")]
        if status != 0:
            failures.append(f"the {name} run {'timed out' if status is None else 'failed'}, see {log_path}")
        if bench != ["BENCH PASS"] or any(line.startswith("ERROR") for line in lines):
            failures.append(f"the testbench did not pass {name} on the netlist, see {log_path}")
        window = [re.match(r"power window: closed at [\d.]+ ns, (\d+) cells and (\d+) AXI reads inside", line)
                  for line in lines]
        window = [match for match in window if match]
        if len(window) != 1:
            failures.append(f"the {name} run reports no closed window")
        else:
            cells, reads = int(window[0].group(1)), int(window[0].group(2))
            if name == "full48" and cells != FULL_LOAD_CELLS - 1:
                failures.append(f"the full48 window holds {cells} cells after the first, not {FULL_LOAD_CELLS - 1}")
            if name == "idle" and (cells != 0 or reads != IDLE_POLLS):
                failures.append(f"the idle window holds {cells} cells and {reads} reads, not 0 and {IDLE_POLLS}")
        saifs[name] = saif
    return saifs, failures


class Netlist:
    """Instances of the top module with the net bit on each pin bit."""

    token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.tokens = self.token_pattern.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = []
        self.instances = []
        self.parse(top)

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"'{expected}' expected, '{token}' found at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def parse(self, top):
        while self.peek() is not None:
            if self.take() == "module" and self.take() == top:
                break
        else:
            raise ValueError(f"no module {top}")
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            if self.peek() in ("input", "output", "inout", "wire"):
                self.declaration()
            elif self.peek() == "assign":
                raise ValueError("assign statements are not read")
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.plain(self.take())
            self.ranges[name] = width
            if kind != "wire":
                self.ports.extend(self.bits(name))
            if self.take() == ";":
                break

    def bits(self, name, selection=None):
        width = selection or self.ranges.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", token) or token.isdigit():
            size = re.match(r"(\d*)'", token)
            return [None] * (int(size.group(1)) if size and size.group(1) else 1)
        name = self.plain(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return self.bits(name, (msb, lsb))
        return self.bits(name)

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.plain(self.take())
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.plain(self.take())
            self.take("(")
            nets = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins.extend((f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if pins:
            self.instances.append((name, pins))


SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)\s*$")


# read_saif takes dots and dollars as they are, and brackets only escaped
def saif_name(name):
    if "/" in name or re.search(r"[\s()\\]", name):
        raise ValueError(f"the name {name} can't be written for read_saif")
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_activity(net_saif, netlist, path):
    """Writes the net activity of the sampler as the activity of every pin that each net reaches, as
    read_saif annotates only the pins of the instances that it finds."""
    activity = {}
    duration = None
    with open(net_saif) as handle:
        for line in handle:
            match = SAIF_NET.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = match.group(2, 3, 4)
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
    if not activity or not duration:
        raise ValueError(f"{net_saif} holds no net activity")

    missing = set()
    pins = 0
    with open(path, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        out.write(f"(PROGRAM_NAME \"power_ratio\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        scope = SAIF_SCOPE.split("/")
        for depth, name in enumerate(scope):
            out.write(" " * (depth + 1) + f"(INSTANCE {name}\n")
        indent = " " * (len(scope) + 1)

        def entries(names):
            for pin, net in names:
                if net is None:
                    continue
                if net not in activity:
                    missing.add(net)
                    continue
                low, high, toggles = activity[net]
                yield f"{indent}  ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))\n"

        lines = list(entries((port, port) for port in netlist.ports))
        out.write(f"{indent}(NET\n{''.join(lines)}{indent})\n")
        pins += len(lines)
        for name, connections in netlist.instances:
            lines = list(entries(connections))
            if lines:
                out.write(f"{indent}(INSTANCE {saif_name(name)}\n{indent} (NET\n{''.join(lines)}{indent} )\n{indent})\n")
                pins += len(lines)
        for depth in range(len(scope), 0, -1):
            out.write(" " * depth + ")\n")
        out.write(")\n")
    return len(activity), pins, len(missing)


def power(arguments, saifs, work):
    """Runs the power script on each window's activity and returns the figures, or the failures."""
    failures = []
    figures = {}
    jobs = {}
    deadline = time.time() + arguments.timeout
    for name in RUNS:
        if not os.path.isfile(saifs[name]) or os.path.getsize(saifs[name]) == 0:
            failures.append(f"the {name} activity {saifs[name]} is missing or empty")
    if failures:
        return figures, failures

    # spread each net's activity over the pins that it reaches
    say(f"reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (ValueError, IndexError) as error:
        return figures, [f"netlist not read: {error}"]
    connections = sum(1 for _, pins in netlist.instances for _, net in pins if net is not None)
    say(f"{len(netlist.instances)} instances with pins, {connections} pin connections")
    for name in RUNS:
        saif = saifs[name]
        pin_saif = os.path.join(work, f"{name}_pins.saif")
        try:
            nets, pins, missing = pin_activity(saif, netlist, pin_saif)
        except (OSError, ValueError) as error:
            failures.append(f"the {name} activity is unreadable: {error}")
            continue
        say(f"{name}: {nets} nets with activity, {pins} pins written, {missing} connected nets without activity")
        if missing:
            failures.append(f"{missing} nets of the netlist have no activity in {saif}, which belongs to another netlist")
            continue

        report = os.path.join(work, f"{name}_{arguments.corner}_power.json")
        if os.path.exists(report):
            os.remove(report)
        env = dict(os.environ, POWER_LEFS=" ".join(arguments.lef), POWER_LIBERTY=" ".join(arguments.liberty),
                   POWER_NETLIST=arguments.netlist, POWER_TOP=arguments.top, POWER_SDC=arguments.sdc,
                   POWER_SPEF=arguments.spef or "", POWER_SAIF=pin_saif, POWER_SCOPE=SAIF_SCOPE,
                   POWER_REPORT=report)
        say(f"power of {name} at the {arguments.corner} corner in openroad")
        command = ["openroad", "-exit", "-no_splash", "-threads", "1", POWER_SCRIPT]
        jobs[name] = start(command, os.path.join(work, f"{name}_{arguments.corner}_power.log"), env) + (report,)

    for name, (process, log, report) in jobs.items():
        status = finish(process, log, deadline)
        log_path = os.path.join(work, f"{name}_{arguments.corner}_power.log")
        if status != 0:
            failures.append(f"the power run of {name} {'timed out' if status is None else 'failed'}, see {log_path}")
            continue
        figure, problem = read_power(log_path, report)
        if problem:
            failures.append(f"{name}: {problem}, see {log_path}")
            continue
        figures[name] = figure
    return figures, failures


def read_power(log_path, report):
    annotated = None
    unannotated = None
    for line in read_lines(log_path):
        match = re.match(r"(saif|unannotated)\s+(\d+)\s*$", line)
        if match and match.group(1) == "saif":
            annotated = int(match.group(2))
        elif match:
            unannotated = int(match.group(2))
    if annotated is None or unannotated is None:
        return None, "activity annotation not reported"
    if annotated == 0:
        return None, "no pin annotated from the SAIF"
    if not os.path.isfile(report):
        return None, "no power report written"
    with open(report) as handle:
        try:
            data = json.load(handle)
        except json.JSONDecodeError as error:
            return None, f"power report unreadable ({error})"
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        entry = data.get(group)
        if not isinstance(entry, dict) or not isinstance(entry.get("total"), (int, float)):
            return None, f"power report has no {group} group"
        groups[group] = float(entry["total"])
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if not math.isfinite(cells) or cells <= 0.0:
        return None, f"standard-cell power is {cells}"
    leakage = sum(float(data[group]["leakage"]) for group in ("Sequential", "Combinational", "Clock"))
    return {"cells": cells, "leakage": leakage, "groups": groups, "annotated": annotated,
            "unannotated": unannotated}, None


def main():
    parser = argparse.ArgumentParser(description="idle and full-load standard-cell power of a netlist, and their ratio")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="", help="parasitics of the netlist; none estimates wire loads")
    parser.add_argument("--top", default="enid_che")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--liberty", action="append", required=True, help="cells first, then macros, one corner")
    parser.add_argument("--corner", default="slow", help="name of the libraries' corner in outputs")
    parser.add_argument("--lef", action="append", required=True, help="technology first")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro simulation models")
    parser.add_argument("--cell-model", action="append", default=[], help="models of cells that Liberty leaves out")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power as a percentage of full load")
    parser.add_argument("--idle-max-mw", type=float, help="most idle standard-cell power in mW")
    parser.add_argument("--full48-max-mw", type=float, help="most full48 standard-cell power in mW")
    parser.add_argument("--full48-saif", help="take this activity instead of simulating full48")
    parser.add_argument("--idle-saif", help="take this activity instead of simulating idle")
    parser.add_argument("--period-ns", type=float, help="core clock period of the runs, else the design's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build, simulation and power")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    begin = time.time()

    # check the inputs
    inputs = [arguments.netlist, arguments.design, arguments.sdc, POWER_SCRIPT] + arguments.liberty + arguments.lef
    inputs += arguments.model + arguments.cell_model + WINDOW_SOURCES + ([arguments.spef] if arguments.spef else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return verdict([f"{path} is missing" for path in missing])
    for tool in ("yosys", "verilator", "openroad"):
        if shutil.which(tool) is None:
            return verdict([f"{tool} is not installed"])
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    period_ns = arguments.period_ns or design["clocks"][0]["period_ns"]
    say(f"netlist {arguments.netlist}, parasitics {arguments.spef or 'none'}, clk period {period_ns} ns")
    say(f"libraries {', '.join(os.path.basename(path) for path in arguments.liberty)}")

    # Copy the netlist and its parasitics first, so that a layout run that rewrites them meanwhile can't
    # give the simulation and the power runs different files.
    for key, name in (("netlist", "netlist.v"), ("spef", "parasitics.spef")):
        source = getattr(arguments, key)
        snapshot = os.path.join(arguments.work, name)
        if source and os.path.abspath(source) != os.path.abspath(snapshot):
            shutil.copyfile(source, snapshot)
            setattr(arguments, key, snapshot)

    # simulate both runs, unless their activity is given
    given = {"full48": arguments.full48_saif, "idle": arguments.idle_saif}
    if all(given.values()):
        saifs = given
        say(f"activity taken from {given['full48']} and {given['idle']}")
    elif any(given.values()):
        return verdict(["give the activity of both runs or of neither"])
    else:
        binary, problem = build_simulation(arguments, bench_files, arguments.work)
        if problem:
            return verdict([problem])
        saifs, failures = simulate(arguments, binary, period_ns, arguments.work)
        if failures:
            return verdict(failures)

    # power of each window
    figures, failures = power(arguments, saifs, arguments.work)
    if failures:
        return verdict(failures)

    # compare
    print(f"{'run':<8} {'pins annotated':>15} {'not annotated':>14} {'cells mW':>10} {'clock mW':>10} "
          f"{'leakage mW':>11} {'macros mW':>10}")
    for name in RUNS:
        figure = figures[name]
        groups = figure["groups"]
        print(f"{name:<8} {figure['annotated']:>15} {figure['unannotated']:>14} {figure['cells'] * 1e3:>10.4f} "
              f"{groups['Clock'] * 1e3:>10.4f} {figure['leakage'] * 1e3:>11.4f} {groups['Macro'] * 1e3:>10.4f}")
    ratio = 100.0 * figures["idle"]["cells"] / figures["full48"]["cells"]
    say(f"idle standard-cell power is {ratio:.2f}% of full48 at the {arguments.corner} corner, "
        f"limit {arguments.limit:g}%")
    print(f"FIGURE idle_power_mw {figures['idle']['cells'] * 1e3:.4f}")
    print(f"FIGURE full48_power_mw {figures['full48']['cells'] * 1e3:.4f}")
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    say(f"finished in {time.time() - begin:.0f} s")
    failures = []
    if ratio > arguments.limit:
        failures.append(f"the ratio {ratio:.2f}% is over {arguments.limit:g}%")
    for name, limit in (("idle", arguments.idle_max_mw), ("full48", arguments.full48_max_mw)):
        if limit is None:
            continue
        power_mw = figures[name]["cells"] * 1e3
        say(f"{name} standard-cell power {power_mw:.4f} mW, limit {limit:g} mW")
        if power_mw > limit:
            failures.append(f"{name} power {power_mw:.4f} mW is over {limit:g} mW")
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
