#!/usr/bin/env python3
"""Layers whose wiring differs between two routed DEFs of one design."""

import argparse
import re
import sys


def read_nets(path):
    """Wiring of every net and special net, as a set of (layer, segment) per net."""
    nets = {}
    section = None
    name = None
    layers_seen = set()
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS") or text.startswith("SPECIALNETS"):
                section = text.split()[0]
                continue
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                name = section + ":" + text.split()[1]
                nets[name] = set()
                continue
            if name is None:
                continue
            for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|\s*;|$)", text):
                layer = match.group(1)
                layers_seen.add(layer)
                nets[name].add((layer, " ".join(match.group(2).split())))
    return nets, layers_seen


def wire_length(segments):
    """Length in DEF units of the wire paths among a net's segments; vias and patches count nothing."""
    total = 0
    for _, segment in segments:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split(" RECT ")[0])
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" and previous else int(x_text)
            y = previous[1] if y_text == "*" and previous else int(y_text)
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF of the base layout")
    parser.add_argument("patched", help="routed DEF after the patch")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micrometre")
    args = parser.parse_args()

    print(f"mask_diff: reading {args.base}")
    base, base_layers = read_nets(args.base)
    print(f"mask_diff: reading {args.patched}")
    patched, patched_layers = read_nets(args.patched)
    if not base or not patched:
        print("mask_diff: FAIL, a DEF holds no routed net")
        return 1

    changed_layers = {}
    changed_nets = []
    for name in sorted(set(base) | set(patched)):
        old = base.get(name, set())
        new = patched.get(name, set())
        if old == new:
            continue
        changed_nets.append(name)
        for layer, segment in old ^ new:
            changed_layers.setdefault(layer, set()).add(name)
            for via in re.findall(r"\b((?:Top)?Via\d)\w*", segment):
                changed_layers.setdefault(via, set()).add(name)

    print(f"mask_diff: {len(changed_nets)} nets differ")
    units = args.units
    before_total = after_total = 0
    for name in changed_nets:
        layers = sorted({layer for layer, _ in base.get(name, set()) ^ patched.get(name, set())})
        before = wire_length(base.get(name, set()))
        after = wire_length(patched.get(name, set()))
        before_total += before
        after_total += after
        print(f"mask_diff: net {name.split(':', 1)[1]} on {', '.join(layers)}, wire {before / units:.1f} um before,"
              f" {after / units:.1f} um after")
    print(f"mask_diff: wire of the changed nets {before_total / units:.1f} um before, {after_total / units:.1f} um after")
    vias = {layer for layer in changed_layers if re.match(r"(Top)?Via\d", layer)}
    for layer in sorted(base_layers | patched_layers | vias):
        state = f"{len(changed_layers[layer])} nets" if layer in changed_layers else "unchanged"
        print(f"mask_diff: layer {layer}: {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
