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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF of the base layout")
    parser.add_argument("patched", help="routed DEF after the patch")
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
    for name in changed_nets:
        layers = sorted({layer for layer, _ in base.get(name, set()) ^ patched.get(name, set())})
        print(f"mask_diff: net {name.split(':', 1)[1]} on {', '.join(layers)}")
    vias = {layer for layer in changed_layers if re.match(r"(Top)?Via\d", layer)}
    for layer in sorted(base_layers | patched_layers | vias):
        state = f"{len(changed_layers[layer])} nets" if layer in changed_layers else "unchanged"
        print(f"mask_diff: layer {layer}: {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
