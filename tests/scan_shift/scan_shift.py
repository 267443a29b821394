#!/usr/bin/env python3
# Enid-CHE scan shift check

import argparse
import collections
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "enid_che_scan_tb.sv")
CLOCK_GATE_MODELS = os.path.join(HERE, "clock_gate_cells.v")
CHAINS = 8
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp")
AND_GATES = re.compile(r"sg13g2_and\d")
SHIFT_HIGH = {"scan_en", "scan_mode"}


def say(text):
    print(f"scan_shift: {text}", flush=True)


def liberty_directions(paths):
    directions = collections.defaultdict(dict)
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


class Netlist:
    """Structural Verilog of one module: ports, instances and their connections, bit by bit."""

    token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.tokens = self.token_pattern.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse(top)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: '{expected}' expected, '{token}' found at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self, top):
        while self.peek() is not None:
            if self.take() == "module" and self.take() == top:
                break
        else:
            raise ValueError(f"netlist: no module {top}")
        self.skip_statement()
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits(self, name, selection=None):
        width = self.ranges.get(name)
        if selection is not None:
            msb, lsb = selection
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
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
            count = int(size.group(1)) if size and size.group(1) else 1
            return ["<constant>"] * count
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return self.bits(token, (msb, lsb))
        return self.bits(token)

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        self.aliases.extend(zip(source, target))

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
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)


def trace_chains(netlist, directions):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            direction = directions.get(master, {}).get(pin, "input")
            if direction == "output":
                drivers[nets[0]] = (name, pin)
            else:
                loads[nets[0]].append((name, pin))
    alias_targets = collections.defaultdict(list)
    for source, target in netlist.aliases:
        alias_targets[source].append(target)
        drivers[target] = ("<assign>", source)

    def master_of(name):
        return netlist.instances[name][0]

    def output_net(name):
        master, pins = netlist.instances[name]
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) == "output" and len(nets) == 1:
                return nets[0]
        return None

    def input_nets(name, skip):
        master, pins = netlist.instances[name]
        return [nets[0] for pin, nets in pins.items()
                if pin != skip and len(nets) == 1 and directions.get(master, {}).get(pin, "input") == "input"]

    # the port behind buffers and inverters, and whether an odd number of inverters stands between
    def source_port(net):
        inverted = False
        for _ in range(64):
            if net in netlist.ports:
                return net, inverted
            driver = drivers.get(net)
            if driver is None:
                return None, inverted
            name, pin = driver
            if name == "<assign>":
                net = pin
            elif BUFFERS.match(master_of(name)):
                net = netlist.instances[name][1]["A"][0]
            elif INVERTERS.match(master_of(name)):
                net = netlist.instances[name][1]["A"][0]
                inverted = not inverted
            else:
                return None, inverted
        return None, inverted

    # An AND gate passes the chain when its other inputs are high in shift mode, as on a gated scan output.
    # Timing repair puts inverter pairs on scan paths, so an inverter passes the chain with its polarity.
    def passes(name, pin):
        master = master_of(name)
        if BUFFERS.match(master) or INVERTERS.match(master):
            return True
        if AND_GATES.match(master):
            return all(port in SHIFT_HIGH and not inverted
                       for port, inverted in (source_port(net) for net in input_nets(name, pin)))
        return False

    def targets(net):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append((current, inverted))
            queue.extend((target, inverted) for target in alias_targets.get(current, []))
            for name, pin in loads.get(current, []):
                master = master_of(name)
                if SCAN_FLOPS.match(master) and pin == "SCD":
                    found.append((name, inverted))
                elif passes(name, pin) and output_net(name):
                    queue.append((output_net(name), inverted != bool(INVERTERS.match(master))))
        return found

    def clock_source(net):
        for _ in range(64):
            if net in netlist.ports:
                return net
            driver = drivers.get(net)
            if driver is None:
                return "undriven"
            name, pin = driver
            if name == "<assign>":
                net = pin
                continue
            master, pins = netlist.instances[name]
            if CLOCK_GATES.match(master):
                net = pins["CLK"][0]
            elif BUFFERS.match(master) or re.match(r"sg13g2_inv", master):
                net = pins["A"][0]
            else:
                return f"{master} {name}"
        return "too deep"

    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOPS.match(master)]
    chains = []
    for index in range(CHAINS):
        members = []
        problem = None
        net = f"scan_in[{index}]"
        while True:
            found = targets(net)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else f"from scan_in[{index}]"
                if not found:
                    problem = f"broken {where}: no scan input and no scan_out follows"
                else:
                    problem = f"forks {where} into {len(found)} loads ({', '.join(name for name, _ in found[:3])})"
                break
            target, inverted = found[0]
            if inverted:
                problem = f"inverts the pattern on the way to {target}"
                break
            if target.startswith("scan_out["):
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                break
            if target in members:
                problem = f"loops back to {target}"
                break
            members.append(target)
            net = netlist.instances[target][1]["Q"][0]
        clocks = sorted({clock_source(netlist.instances[name][1]["CLK"][0]) for name in members})
        chains.append({"members": members, "problem": problem, "clocks": clocks})
    on_chains = {name for chain in chains for name in chain["members"]}
    orphans = [name for name in scan_flops if name not in on_chains]
    return chains, scan_flops, orphans


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--liberty", action="append", required=True, help="cells first, then macros")
    parser.add_argument("--model", action="append", default=[], help="macro simulation models")
    parser.add_argument("--top", default="enid_che")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    arguments = parser.parse_args()

    failures = []
    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist] + arguments.liberty + arguments.model:
        if not os.path.isfile(path):
            say(f"FAIL: {path} is missing")
            print("SCAN SHIFT FAIL")
            return 1

    # trace the chains in the netlist
    start = time.time()
    say(f"reading {arguments.netlist}")
    directions = liberty_directions(arguments.liberty)
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (ValueError, IndexError, KeyError) as error:
        say(f"FAIL: netlist not read: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    chains, scan_flops, orphans = trace_chains(netlist, directions)
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops ({time.time() - start:.1f} s)")
    for index, chain in enumerate(chains):
        clocks = ",".join(chain["clocks"]) or "-"
        state = chain["problem"] or "ends at its scan_out"
        say(f"chain {index} in the netlist: {len(chain['members'])} flip-flops on {clocks}, {state}")
        if chain["problem"]:
            failures.append(f"chain {index} {chain['problem']}")
        elif not chain["members"]:
            failures.append(f"chain {index} holds no flip-flop")
        if len(chain["clocks"]) > 1:
            failures.append(f"chain {index} mixes the clocks {clocks}")
    if orphans:
        failures.append(f"{len(orphans)} scan flip-flops lie on no chain, such as {orphans[0]}")

    # cell models from Liberty, with the clock gates written by hand
    cell_models = os.path.join(arguments.work, "cells.v")
    say("writing cell models from Liberty")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty[0]}; "
                  f"write_verilog -noattr {cell_models}"], os.path.join(arguments.work, "cells.log"), 300)
    if status != 0:
        say(f"FAIL: cell models not written, see {arguments.work}/cells.log")
        print("SCAN SHIFT FAIL")
        return 1

    # build and run the testbench
    build_dir = os.path.join(arguments.work, "obj_dir")
    build_log = os.path.join(arguments.work, "build.log")
    say(f"building the testbench with Verilator ({arguments.jobs} jobs)")
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(arguments.jobs), "--top-module", "enid_che_scan_tb", "-Mdir", build_dir,
               "-o", "scan_tb", TESTBENCH, arguments.netlist, cell_models, CLOCK_GATE_MODELS] + arguments.model
    status = run(command, build_log, arguments.timeout)
    if status != 0:
        say(f"FAIL: build {'timed out' if status is None else 'failed'}, see {build_log}")
        print("SCAN SHIFT FAIL")
        return 1
    say(f"built in {time.time() - start:.0f} s")

    start = time.time()
    run_log = os.path.join(arguments.work, "run.log")
    say("shifting")
    status = run([os.path.join(build_dir, "scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7",
                  f"+max_length={max(len(scan_flops), 1)}"], run_log, arguments.timeout)
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    measured = {}
    verdict = None
    for line in lines:
        match = re.match(r"scan_shift: chain (\d+) length (\d+) returned the pattern", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        if line.startswith("scan_shift: chain"):
            say(line.split("scan_shift: ", 1)[1])
        if line.startswith("SCAN SHIFT "):
            verdict = line
    say(f"simulation ended after {time.time() - start:.0f} s: {verdict or 'no verdict'}")
    if status != 0 or verdict != "SCAN SHIFT PASS":
        failures.append(f"the simulation failed (exit {status}), see {run_log}")

    # compare the lengths measured by the pattern with the netlist
    print(f"{'chain':>5} {'clock':>12} {'netlist':>8} {'measured':>8}  result")
    for index, chain in enumerate(chains):
        traced = len(chain["members"]) if not chain["problem"] else None
        shifted = measured.get(index)
        if traced is not None and shifted is not None and traced != shifted:
            failures.append(f"chain {index} shifts through {shifted} flip-flops, the netlist has {traced}")
        result = "ok" if traced is not None and traced == shifted and traced > 0 else "FAIL"
        print(f"{index:>5} {','.join(chain['clocks']) or '-':>12} {traced if traced is not None else '-':>8} "
              f"{shifted if shifted is not None else '-':>8}  {result}")
    for failure in failures:
        say(f"FAIL: {failure}")
    print("SCAN SHIFT PASS" if not failures else "SCAN SHIFT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
