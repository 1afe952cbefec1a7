#!/usr/bin/env python3
"""Cells of placed or routed levels by class, from their DEF.

A cell belongs to the first class whose rule it meets. The layout names the cells that it adds by a
prefix and a number (hold12, input3, rebuffer40), and the clock tree by a clk prefix, while
synthesis names its cells after the RTL or with underscores, so the classes follow the instance and
master names. Broadcast repeaters are the layout's buffers and inverters on the way from a register
to a tile's leaf_* or ray_* pins. Given the tile's and the top's DEF, the macro's total counts the
tile's cells once for every tile instance in the top.
"""
import argparse
import os
import re
import sys

CLASSES = (
    "synthesis",
    "timing repair",
    "broadcast repeaters",
    "hold buffers",
    "port buffers",
    "clock buffers and gates",
    "tie cells",
    "taps",
    "fill",
)
UNPLACED = ("taps", "fill")

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
ADDED = re.compile(r"^[A-Za-z_]+[0-9]+$")
PORT = re.compile(r"^((input|output)[0-9]+|eco_.*_buf)$")
HOLD = re.compile(r"^hold[0-9]+$")
BROADCAST_PIN = re.compile(r"^(leaf|ray)_")
GATE_COPY = re.compile(r"^(.*)_(column_[0-9]+|row3_[0-9]+|annex)$")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")


def read_sizes(lef_dir):
    """Return {master: area in um2} of the kit's cell LEFs."""
    sizes = {}
    for name in CELL_LEFS:
        master = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None:
                    sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        raise ValueError(f"no cell sizes in {lef_dir}")
    return sizes


def read_def(path):
    """Return the design name, {instance: master} and the nets as lists of (instance, pin)."""
    design = None
    components = {}
    nets = []
    declared = None
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DESIGN":
                    design = tokens[1]
                elif tokens[0] == "COMPONENTS":
                    section = "components"
                    declared = int(tokens[1])
                elif tokens[0] == "NETS":
                    section = "nets"
                continue
            if tokens[0] == "END" and tokens[1:2] in (["COMPONENTS"], ["NETS"]):
                section = None
                continue
            if section == "components":
                if tokens[0] == "-":
                    components[tokens[1]] = tokens[2]
                continue

            # a net runs to its semicolon, and its connections stand before the first +
            words.extend(tokens)
            if words[-1] != ";":
                continue
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            nets.append(connections)
            words = []
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components, nets


def broadcast_buffers(components, nets):
    """Return the buffers and inverters that drive the tiles' broadcast pins, through others alike."""
    drivers = {}
    inputs = {}
    tile_nets = []
    for number, connections in enumerate(nets):
        for instance, pin in connections:
            master = components.get(instance, "")
            if BUFFER.match(master):
                if pin == "Y":
                    drivers.setdefault(number, []).append(instance)
                elif pin == "A":
                    inputs[instance] = number
            elif instance != "PIN" and master and not STANDARD.search(master) and BROADCAST_PIN.match(pin):
                tile_nets.append(number)
    found = set()
    waiting = list(tile_nets)
    seen = set(waiting)
    while waiting:
        number = waiting.pop()
        for instance in drivers.get(number, []):
            found.add(instance)
            upstream = inputs.get(instance)
            if upstream is not None and upstream not in seen:
                seen.add(upstream)
                waiting.append(upstream)
    return found


def classify(components, nets):
    """Return {class: [instances]} and {macro master: instances}."""
    classes = {name: [] for name in CLASSES}
    macros = {}
    gates = {name for name, master in components.items() if master.startswith("ICG")}
    repeaters = broadcast_buffers(components, nets)
    for name, master in components.items():
        copy = GATE_COPY.match(name)
        if not STANDARD.search(master):
            macros[master] = macros.get(master, 0) + 1
            continue
        if master.startswith(("FILLER", "DECAP")):
            kind = "fill"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(("TIEHI", "TIELO")):
            kind = "tie cells"
        elif (name.startswith("clk") and BUFFER.match(master)) or (name in gates and copy is not None
                                                                   and copy.group(1) in gates):
            kind = "clock buffers and gates"
        elif PORT.match(name):
            kind = "port buffers"
        elif HOLD.match(name):
            kind = "hold buffers"
        elif ADDED.match(name) and name in repeaters:
            kind = "broadcast repeaters"
        elif ADDED.match(name):
            kind = "timing repair"
        else:
            kind = "synthesis"
        classes[kind].append(name)
    return classes, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of each level")
    parser.add_argument("--lef-dir", help="the kit's LEF folder, for the areas",
                        default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef_dir)
        levels = []
        for path in args.defs:
            design, components, nets = read_def(path)
            if not components:
                raise ValueError(f"{path}: no components")
            classes, macros = classify(components, nets)
            unknown = sorted({components[name] for kind in classes.values() for name in kind} - sizes.keys())
            if unknown:
                raise ValueError(f"{path}: no size for {', '.join(unknown[:3])}")
            levels.append((design, path, components, classes, macros))
    except (OSError, ValueError, IndexError) as error:
        print(f"cell_classes: {error}")
        sys.exit(1)

    placed = {}
    for design, path, components, classes, macros in levels:
        print(f"{design} ({path})")
        print(f"  {'class':<26} {'cells':>9} {'area (um2)':>12}")
        for kind in CLASSES:
            area = sum(sizes[components[name]] for name in classes[kind])
            print(f"  {kind:<26} {len(classes[kind]):>9,} {area:>12,.1f}")
        cells = [name for kind in CLASSES if kind not in UNPLACED for name in classes[kind]]
        area = sum(sizes[components[name]] for name in cells)
        added = len(cells) - len(classes["synthesis"])
        placed[path] = len(cells)
        print(f"  {'cells, taps and fill aside':<26} {len(cells):>9,} {area:>12,.1f}")
        print(f"  {'added by the layout':<26} {added:>9,}")
        for master, count in sorted(macros.items()):
            print(f"  macro {master}: {count}")

    # each block counts with the last DEF given for it
    last = {design: path for design, path, _, _, _ in levels}
    for design, path, _, _, macros in levels:
        blocks = {master: count for master, count in macros.items() if master in last}
        if blocks:
            total = placed[path] + sum(count * placed[last[master]] for master, count in blocks.items())
            parts = " + ".join(f"{count} x {placed[last[master]]:,}" for master, count in blocks.items())
            print(f"macro {design} ({path}): {parts} + {placed[path]:,} = {total:,} cells, taps and fill aside")

if __name__ == "__main__":
    main()
