#!/usr/bin/env python3
"""Hold-fixing cells of the routed levels, by the pins that their chains finally load."""
import argparse
import collections
import gzip
import re
import sys


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        body = head.group(2).split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets.append(pins)
    return components, nets


def classify(instance, pin, master, level):
    if pin == "SI":
        return "scan inputs"
    if master == "mti_tile":
        return "tile inputs"
    if master.startswith("fakeram"):
        return "cache SRAM pins"
    if master.startswith("fakeregfile"):
        return "record file pins"
    sequential = master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))
    if instance == "PIN":
        return "output ports"
    if not sequential:
        return "other gates"
    if level == "mti_tile":
        return "input capture registers" if "_held" in instance else "other registers"
    unit = instance.split(".", 1)[0] if instance.startswith("u_") else "other"
    return f"{unit} registers" if unit != "other" else "other registers"


def count(def_file, level, sizes, hold):
    components, nets = read_def(def_file)
    is_hold = {name for name in components if hold.match(name)}
    missing = sorted({components[name] for name in is_hold if components[name] not in sizes})
    if missing:
        sys.exit(f"hold_cells: no size for {missing[:5]}")

    loads = collections.defaultdict(list)
    driven_by_hold = set()
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst in is_hold and pin == "Y"]
        for driver in drivers:
            for inst, pin in pins:
                if inst == driver:
                    continue
                loads[driver].append((inst, pin))
                if inst in is_hold:
                    driven_by_hold.add(inst)

    def final_loads(name, seen):
        result = []
        for inst, pin in loads[name]:
            if inst in is_hold and inst not in seen:
                seen.add(inst)
                result.extend(final_loads(inst, seen))
            elif inst not in is_hold:
                result.append((inst, pin))
        return result

    classes = collections.defaultdict(lambda: [0, 0.0])
    for name in sorted(is_hold):
        kinds = {classify(inst, pin, components.get(inst, "PIN"), level)
                 for inst, pin in final_loads(name, {name})}
        kind = kinds.pop() if len(kinds) == 1 else ("no load" if not kinds else "mixed")
        classes[kind][0] += 1
        classes[kind][1] += sizes[components[name]]
    return classes, len(driven_by_hold)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the routed tile's DEF")
    parser.add_argument("--top", required=True, help="the routed top's DEF")
    parser.add_argument("--tiles", type=int, default=16, help="tiles in the macro")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names of the hold-fixing cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    hold = re.compile(args.pattern)
    totals = {}
    for level, def_file in (("mti_tile", args.tile), ("mti_top", args.top)):
        classes, chained = count(def_file, level, sizes, hold)
        total_count = sum(count for count, _ in classes.values())
        total_area = sum(area for _, area in classes.values())
        totals[level] = (total_count, total_area)
        print(f"{level} {def_file}: {total_count} hold cells, {total_area:.1f} um2, "
              f"{chained} driven by another hold cell")
        for kind, (number, area) in sorted(classes.items(), key=lambda item: -item[1][1]):
            print(f"  {kind:26s} {number:6d} {area:8.1f}")
    tile_count, tile_area = totals["mti_tile"]
    top_count, top_area = totals["mti_top"]
    print(f"macro: {args.tiles} x {tile_count} + {top_count} = {args.tiles * tile_count + top_count} hold cells, "
          f"{args.tiles} x {tile_area:.1f} + {top_area:.1f} = {args.tiles * tile_area + top_area:.1f} um2")


if __name__ == "__main__":
    main()
