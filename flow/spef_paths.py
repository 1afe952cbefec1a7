#!/usr/bin/env python3
"""Loads that a SPEF leaves without a resistive path to their net's driver."""
import argparse
import sys


def nets_of(path):
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                net = {"name": words[1], "pins": [], "res": []}
                section = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                yield net
                net = None
            elif section == "*CONN" and words[0] in ("*I", "*P") and len(words) >= 3:
                net["pins"].append((words[0], words[1], words[2]))
            elif section == "*RES" and len(words) >= 4:
                net["res"].append((words[1], words[2]))


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    args = parser.parse_args()

    nets = 0
    lumped_nets = lumped_loads = 0
    cut_nets = cut_loads = 0
    for net in nets_of(args.spef):
        nets += 1
        # an instance output or a port that the block reads drives the net
        drivers = [name for kind, name, direction in net["pins"]
                   if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
        loads = [name for kind, name, direction in net["pins"] if name not in drivers]
        if not drivers or not loads:
            continue
        if not net["res"]:
            lumped_nets += 1
            lumped_loads += len(loads)
            continue
        parent = {}
        for first, second in net["res"]:
            parent[find(parent, first)] = find(parent, second)
        root = find(parent, drivers[0])
        cut = [load for load in loads if find(parent, load) != root]
        if cut:
            cut_nets += 1
            cut_loads += len(cut)
    if nets == 0:
        sys.exit(f"spef_paths: no net in {args.spef}")
    print(f"{args.spef}: {nets} nets; {cut_loads} loads of {cut_nets} nets without a resistive path to "
          f"their driver; {lumped_loads} loads of {lumped_nets} nets with no resistors at all")


if __name__ == "__main__":
    main()
