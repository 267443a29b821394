#!/usr/bin/env python3
# Enid-CHE clock edges by register group, before and after gating

import argparse
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ("full48", "workload")
TABLES = {"full48": "full48_slow.tsv", "workload": "workload_typ.tsv"}
REGISTER = re.compile(r"sg13g2_s?dfrbpq_\d+$")
GATE = "sg13g2_slgcp_1"
# registers that synthesis built with a load enable carry it in their name
ENABLE_KINDS = ("DFFE", "SDFFE", "SDFFCE", "DFFSRE")


def say(text):
    print(f"gating_table: {text}", flush=True)


def fail(text):
    print(f"gating_table: FAIL: {text}", flush=True)
    sys.exit(1)


def read_saif(path):
    """Toggle counts of every net and the run's duration in ps."""
    toggles = {}
    duration = None
    net = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)\s*$")
    with open(path) as handle:
        for line in handle:
            match = net.match(line)
            if match:
                toggles[match.group(1).replace("\\", "")] = int(match.group(2))
                continue
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match:
                duration = int(match.group(1))
            elif line.strip().startswith("(TIMESCALE") and "1 ps" not in line:
                fail(f"{path}: timescale is not 1 ps")
    if not duration or not toggles:
        fail(f"{path}: no duration or no net")
    return toggles, duration


def read_netlist(path):
    """Masters, pin nets and net drivers from a power table."""
    masters = {}
    pins = defaultdict(dict)
    drivers = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 5:
                pins[fields[1]][fields[2]] = fields[4]
                if fields[3] == "output":
                    drivers[fields[4]] = (fields[1], fields[2])
            elif fields[0] == "inst" and len(fields) == 8:
                masters[fields[1]] = fields[2]
            elif fields[0] == "end":
                ended = True
    if not ended or not masters:
        fail(f"{path}: cut short or empty")
    return masters, pins, drivers


def register_name(inst):
    """RTL name of a register bit and the kind that synthesis gave it."""
    match = re.match(r"(.*?)\$_([A-Z]+)_", inst)
    if match:
        return match.group(1), match.group(2)
    return inst, ""


def group_name(name):
    return re.sub(r"\[\d+\]", "", name)


class Run:
    def __init__(self, folder, run, period_ns):
        table = os.path.join(folder, TABLES[run])
        saif = os.path.join(folder, f"{run}.saif")
        for path in (table, saif):
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        say(f"reading {table} and {saif}")
        self.masters, self.pins, self.drivers = read_netlist(table)
        self.toggles, duration = read_saif(saif)
        self.cycles = duration / (period_ns * 1000.0)
        self.registers = {inst: register_name(inst) for inst, master in self.masters.items()
                          if REGISTER.match(master)}
        if not self.registers:
            fail(f"{table}: no register")

    def rate(self, net, edges_per_toggle=0.5):
        if net not in self.toggles:
            fail(f"net {net} has no activity")
        return self.toggles[net] * edges_per_toggle / self.cycles

    def clock_edges(self, inst):
        return self.rate(self.pins[inst]["CLK"])

    def changes(self, inst):
        return self.rate(self.pins[inst]["Q"], 1.0)

    def depth(self, inst):
        """Buffers, inverters and gates between the clock port and an instance, and how many are gates."""
        net = self.pins[inst]["CLK"]
        cells = 0
        gates = 0
        while net in self.drivers:
            driver, pin = self.drivers[net]
            cells += 1
            gates += self.masters[driver] == GATE
            net = [value for name, value in self.pins[driver].items() if name != pin and name in ("A", "CLK")][0]
            if cells > 64:
                fail(f"clock of {inst} has no source within 64 cells")
        return cells, gates

    def tree(self):
        """Clock cells, and the deepest and mean levels above the registers."""
        cells = {self.drivers[self.pins[inst]["CLK"]][0] for inst in self.registers
                 if self.pins[inst]["CLK"] in self.drivers}
        seen = set()
        while cells:
            cell = cells.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for name, net in self.pins[cell].items():
                if name in ("A", "CLK") and net in self.drivers:
                    cells.add(self.drivers[net][0])
        depths = [self.depth(inst) for inst in self.registers]
        buffers = sum(1 for cell in seen if self.masters[cell] != GATE)
        gates = sum(1 for cell in seen if self.masters[cell] == GATE)
        return (buffers, gates, max(depth for depth, _ in depths), sum(depth for depth, _ in depths) / len(depths),
                max(gate for _, gate in depths))

    def gate_of(self, inst):
        """The nearest clock gate up the clock net of an instance, or the clock port."""
        net = self.pins[inst]["CLK"]
        for _ in range(64):
            if net not in self.drivers:
                return net
            driver, pin = self.drivers[net]
            if self.masters[driver] == GATE:
                return driver.rsplit(".u_cell", 1)[0]
            inputs = [value for name, value in self.pins[driver].items() if name != pin]
            if len(inputs) != 1:
                fail(f"clock of {inst} passes {driver}, which is no buffer")
            net = inputs[0]
        fail(f"clock of {inst} has no source within 64 cells")


def main():
    parser = argparse.ArgumentParser(description="clock edges of register groups before and after gating")
    parser.add_argument("--before", required=True, help="power breakdown folder of the earlier netlist")
    parser.add_argument("--after", required=True, help="power breakdown folder of the gated netlist")
    parser.add_argument("--rename", action="append", default=[],
                        help="LATER=EARLIER, a register group that the later RTL names otherwise")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", required=True, help="the same rows as a reStructuredText table, alike gates merged")
    arguments = parser.parse_args()
    renamed = {}
    for value in arguments.rename:
        later, _, earlier = value.partition("=")
        if not later or not earlier:
            fail(f"--rename takes LATER=EARLIER, not {value}")
        renamed[later] = earlier
    with open(os.path.join(ROOT, "design.json")) as handle:
        period_ns = json.load(handle)["clocks"][0]["period_ns"]
    lines = []
    totals = {}
    merged = {}
    for run in RUNS:
        before = Run(arguments.before, run, period_ns)
        after = Run(arguments.after, run, period_ns)

        # the gates that the earlier netlist lacks
        gates_before = {inst.rsplit(".u_cell", 1)[0] for inst, master in before.masters.items() if master == GATE}
        new_gates = sorted(inst.rsplit(".u_cell", 1)[0] for inst, master in after.masters.items()
                           if master == GATE and inst.rsplit(".u_cell", 1)[0] not in gates_before)
        if not new_gates:
            fail(f"{run}: the later netlist has no new clock gate")
        say(f"{run}: {len(gates_before)} gates before, {len(new_gates)} new")

        # 1.1 edges and changes by register group, per bit
        edges_before = defaultdict(float)
        changes_before = defaultdict(float)
        width_before = defaultdict(int)
        enable_groups = set()
        for inst, (name, kind) in before.registers.items():
            group = group_name(name)
            edges_before[group] += before.clock_edges(inst)
            changes_before[group] += before.changes(inst)
            width_before[group] += 1
            if kind in ENABLE_KINDS:
                enable_groups.add(group)

        # registers behind each new gate
        behind = defaultdict(list)
        for inst in after.registers:
            gate = after.gate_of(inst)
            if gate in new_gates:
                behind[gate].append(inst)
        missing = [gate for gate in new_gates if gate not in behind]
        if missing:
            fail(f"{run}: no register behind {', '.join(missing)}")

        # one row a gate
        rows = []
        for gate in new_gates:
            cell = f"{gate}.u_cell"
            gclk = after.pins[cell]["GCLK"]
            parent = after.pins[cell]["CLK"]
            was = 0.0
            now = 0.0
            changes = 0.0
            groups = set()
            for inst in behind[gate]:
                group = group_name(after.registers[inst][0])
                group = renamed.get(group, group)
                if group not in width_before:
                    fail(f"{run}: register group {group} is not in the earlier netlist")
                groups.add(group)
                was += edges_before[group] / width_before[group]
                now += after.clock_edges(inst)
                changes += after.changes(inst)
            rows.append((gate, len(behind[gate]), after.rate(parent), after.rate(gclk), was, now, changes,
                         sorted(groups)))

        # all registers, and those that 1.1 built with a load enable
        enable_before = sum(edges_before[group] for group in enable_groups)
        enable_after = sum(after.clock_edges(inst) for inst, (name, _) in after.registers.items()
                           if renamed.get(group_name(name), group_name(name)) in enable_groups)
        all_before = sum(edges_before.values())
        all_after = sum(after.clock_edges(inst) for inst in after.registers)
        if run == RUNS[0]:
            for label, netlist in (("before", before), ("after", after)):
                buffers, gates, deepest, mean, gate_levels = netlist.tree()
                lines.append(f"clock tree {label}: {buffers} buffers and inverters, {gates} gates; registers "
                             f"{deepest} cells deep at most, {mean:.2f} on average, behind up to {gate_levels} gates")
        totals[run] = (len(before.registers), all_before, all_after, len(enable_groups),
                       sum(width_before[group] for group in enable_groups), enable_before, enable_after)

        for gate, count, parent, duty, was, now, changes, groups in rows:
            key = re.sub(r"\[\d+\]", "[k]", gate)
            entry = merged.setdefault(key, {"gates": set(), "registers": {}, "duty": {}, "was": {}, "now": {}})
            entry["gates"].add(gate)
            entry["registers"][gate] = count
            entry["duty"].setdefault(run, []).append(duty)
            entry["was"][run] = entry["was"].get(run, 0.0) + was
            entry["now"][run] = entry["now"].get(run, 0.0) + now

        lines.append(f"{run}: {after.cycles:.0f} clk cycles in the window")
        lines.append(f"{'gate':58s} {'regs':>5s} {'parent':>7s} {'duty':>6s} {'before':>8s} {'after':>8s} "
                     f"{'changes':>8s}  groups")
        for gate, count, parent, duty, was, now, changes, groups in rows:
            lines.append(f"{gate:58s} {count:5d} {parent:7.3f} {duty:6.3f} {was:8.1f} {now:8.1f} {changes:8.2f}  "
                         f"{' '.join(groups)}")
        lines.append(f"{'new gates together':58s} {sum(row[1] for row in rows):5d} {'':7s} {'':6s} "
                     f"{sum(row[4] for row in rows):8.1f} {sum(row[5] for row in rows):8.1f} "
                     f"{sum(row[6] for row in rows):8.2f}")

        # candidates that stayed on their enable or clock
        gated = {group for row in rows for group in row[7]}
        lines.append("")
        lines.append(f"{run}: groups of 8 bits or more left ungated, with over 2 edges a cycle before")
        for group in sorted(width_before, key=lambda name: -edges_before[name]):
            if group in gated or width_before[group] < 8 or edges_before[group] <= 2:
                continue
            kind = "enable" if group in enable_groups else "none"
            lines.append(f"  {group:56s} {width_before[group]:5d} {kind:>7s} {edges_before[group]:8.1f} "
                         f"{changes_before[group]:8.2f}")
        lines.append("")

    for run, (registers, all_before, all_after, groups, width, enable_before, enable_after) in totals.items():
        lines.append(f"{run}: all {registers} registers {all_before:.0f} -> {all_after:.0f} clock edges a cycle; "
                     f"the {width} registers in {groups} groups with a load enable in the earlier netlist "
                     f"{enable_before:.0f} -> {enable_after:.0f}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # one row for alike gates, such as the same gate of every bank
    table = [".. list-table::", "   :header-rows: 1", "", "   * - gate", "     - gates", "     - registers",
             "     - duty full48", "     - duty workload", "     - edges full48", "     - edges workload"]
    for key in sorted(merged, key=lambda name: -merged[name]["was"]["full48"]):
        entry = merged[key]
        duty = {run: sum(values) / len(values) for run, values in entry["duty"].items()}
        table += [f"   * - ``{key}``", f"     - {len(entry['gates'])}", f"     - {sum(entry['registers'].values())}",
                  f"     - {duty['full48']:.3f}", f"     - {duty['workload']:.3f}",
                  f"     - {entry['was']['full48']:.1f} to {entry['now']['full48']:.1f}",
                  f"     - {entry['was']['workload']:.1f} to {entry['now']['workload']:.1f}"]
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(lines[-len(totals):]))
    say(f"table written to {arguments.out}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
