#!/usr/bin/env python3
"""Pins, obstructions and supply pins of the macro's hand-off abstract, and its keep-out."""
import argparse
import re
import sys

SIDES = {
    "west": ["ray_valid", "ray_ready", "ray_data[*]", "scan_in[*]"],
    "east": ["res_valid", "res_ready", "res_data[*]", "scan_out[*]"],
    "north": ["fetch_*"],
    "south": ["core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "ahb_*", "scan_en", "test_mode"],
}
SUPPLY_LAYERS = ["M8", "M9"]
OBSTRUCTED_LAYERS = [f"M{number}" for number in range(1, 8)]
EPSILON = 1e-6


class CheckError(Exception):
    pass


def statements(path):
    """Yield the words of each LEF or DEF statement, ended by ';' or by the end of its line."""
    try:
        handle = open(path)
    except OSError:
        raise CheckError(f"{path} is missing")
    with handle:
        words = []
        for line in handle:
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)
            if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "LAYER", "COMPONENTS", "PINS"):
                if words[0] != "LAYER" or len(words) == 2:
                    yield words
                    words = []
        if words:
            yield words


def read_library(paths):
    """Return ({macro: (width, height)}, {layer: pitch}) of LEF files."""
    sizes = {}
    pitches = {}
    for path in paths:
        macro = None
        layer = None
        for words in statements(path):
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "PITCH" and layer and macro is None:
                pitches[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer):
                macro = None if words[1] == macro else macro
                layer = None if words[1] == layer else layer
    return sizes, pitches


def read_abstract(path):
    """Return the macro of a LEF abstract as name, size, pins and obstructions.

    Pins map to {"use": USE, "shapes": [(layer, box)]}, obstructions are [(layer, box)].
    """
    name = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if name is not None:
                raise CheckError(f"{path} holds more than one macro")
            name = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if keyword == "RECT" and words[1] == "MASK":
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if in_obs:
                obstructions.append((layer, box))
            elif pin:
                pins[pin]["shapes"].append((layer, box))
        elif keyword == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
        elif keyword == "END" and in_obs and pin is None:
            in_obs = False
    if name is None or size is None:
        raise CheckError(f"{path} holds no macro with a size")
    return name, size, pins, obstructions


def read_placement(path, sizes):
    """Return the die, the placed components as {name: (master, box)} and the port names of a DEF."""
    scale = None
    die = None
    components = {}
    ports = set()
    section = None
    for words in statements(path):
        keyword = words[0]
        if keyword == "UNITS":
            scale = float(words[3])
        elif keyword == "DIEAREA":
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif keyword in ("COMPONENTS", "PINS"):
            section = keyword
        elif keyword == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif keyword in ("SPECIALNETS", "NETS"):
            break
        elif keyword == "-" and section == "PINS":
            ports.add(words[1].replace("\\", ""))
        elif keyword == "-" and section == "COMPONENTS":
            instance, master = words[1], words[2]
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                    orientation = words[at + 5]
                    if master not in sizes:
                        raise CheckError(f"no size of {master} in the LEF files given")
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    components[instance] = (master, (x, y, x + width, y + height))
    if die is None:
        raise CheckError(f"{path} has no die area")
    return die, components, ports


def overlaps(box, region):
    return (box[0] < region[2] - EPSILON and box[2] > region[0] + EPSILON
            and box[1] < region[3] - EPSILON and box[3] > region[1] + EPSILON)


def matches(name, pattern):
    if pattern.endswith("[*]"):
        return re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", name) is not None
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def place(shapes, size):
    """Edge, centre and layer of a pin from the shapes of its first layer."""
    layer = shapes[0][0]
    boxes = [box for shape_layer, box in shapes if shape_layer == layer]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    width, height = size
    if box[0] <= EPSILON:
        edge = "west"
    elif box[2] >= width - EPSILON:
        edge = "east"
    elif box[1] <= EPSILON:
        edge = "south"
    elif box[3] >= height - EPSILON:
        edge = "north"
    else:
        edge = "inside"
    return edge, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), layer, box


def shown(items, count=6):
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def check(args):
    name, size, pins, obstructions = read_abstract(args.lef)
    sizes, pitches = read_library(args.lefs)
    die, components, ports = read_placement(args.def_file, sizes)
    width, height = size
    failures = []
    figures = []

    if abs(die[2] - die[0] - width) > EPSILON or abs(die[3] - die[1] - height) > EPSILON:
        failures.append(f"abstract {width} x {height} um, routed die {die[2] - die[0]} x {die[3] - die[1]} um")

    signals = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    unshaped = sorted(pin for pin, data in signals.items() if not data["shapes"])
    if unshaped:
        failures.append(f"pins without a shape: {shown(unshaped)}")
    places = {pin: place(data["shapes"], size) for pin, data in signals.items() if data["shapes"]}
    supplies = {pin: data for pin, data in pins.items() if data["use"] in ("POWER", "GROUND")}
    absent = sorted(ports - set(pins))
    extra = sorted(set(pins) - ports)
    if absent or extra:
        failures.append("ports of the routed top"
                        + (f" without a pin: {shown(absent)}" if absent else "")
                        + (f"; pins that the routed top lacks: {shown(extra)}" if extra else ""))

    # edges
    astray = []
    for pin, (edge, _, _, _) in sorted(places.items()):
        wanted = [side for side, patterns in SIDES.items() if any(matches(pin, pattern) for pattern in patterns)]
        if wanted != [edge]:
            astray.append(f"{pin} {edge} (wanted {wanted[0] if wanted else 'none stated'})")
    if astray:
        failures.append(f"pins off their edge: {shown(astray)}")
    counts = {side: sum(1 for edge, _, _, _ in places.values() if edge == side) for side in SIDES}
    figures.append("pins " + ", ".join(f"{side} {count}" for side, count in counts.items()))

    # west and east partners
    pairs = [("ray_valid", "res_valid"), ("ray_ready", "res_ready")]
    pairs += [(f"ray_data[{bit}]", f"res_data[{bit}]") for bit in range(96)]
    chains = sorted(int(re.search(r"\d+", pin).group()) for pin in signals if matches(pin, "scan_in[*]"))
    pairs += [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in chains]
    apart = []
    worst = 0.0
    for west, east in pairs:
        if west not in places or east not in places:
            apart.append(f"{west}/{east} without a pin")
            continue
        offset = places[east][1][1] - places[west][1][1]
        track = pitches.get(places[west][2])
        if track is None:
            raise CheckError(f"no pitch of {places[west][2]} in the LEF files given")
        worst = max(worst, abs(offset))
        if abs(offset) > track + EPSILON:
            apart.append(f"{east} {offset * 1000:+.0f} nm from {west}")
    if apart:
        failures.append(f"pairs more than one track apart: {shown(apart)}")
    figures.append(f"{len(pairs)} west and east pairs within {worst * 1000:.0f} nm")

    # keep-out
    keepout = (width - args.keepout, 0.0, width, args.keepout)
    inside = [f"pin {pin}" for pin, data in pins.items()
              if any(overlaps(box, keepout) for _, box in data["shapes"])]
    inside += sorted({f"obstruction on {layer}" for layer, box in obstructions if overlaps(box, keepout)})
    inside += [f"cell {instance} ({master})" for instance, (master, box) in components.items() if overlaps(box, keepout)]
    if inside:
        failures.append(f"in the keep-out: {shown(inside)}")
    figures.append(f"keep-out clear of {len(pins)} pins, {len(obstructions)} obstructions and {len(components)} cells")

    # clock next to the keep-out
    south = sorted((centre[0], pin) for pin, (edge, centre, _, _) in places.items() if edge == "south")
    if "core_clk" not in places:
        failures.append("no core_clk pin")
    else:
        edge, centre, layer, _ = places["core_clk"]
        gap = keepout[0] - centre[0]
        figures.append(f"core_clk {gap:.3f} um west of the keep-out")
        if not south or south[-1][1] != "core_clk":
            failures.append(f"the south pin nearest the keep-out is {south[-1][1] if south else 'none'}, not core_clk")
        if abs(gap - args.clock_offset) > pitches.get(layer, 0.0) + EPSILON:
            failures.append(f"core_clk {gap:.3f} um west of the keep-out, not {args.clock_offset} um within a track")

    # supply pins and obstructions
    for net in ("VDD", "VSS"):
        layers = sorted({layer for layer, _ in supplies.get(net, {"shapes": []})["shapes"]})
        if layers != SUPPLY_LAYERS:
            failures.append(f"{net} pins on {' '.join(layers) or 'no layer'}, wanted {' and '.join(SUPPLY_LAYERS)}")
    figures.append("supply shapes " + ", ".join(f"{net} {len(data['shapes'])}" for net, data in sorted(supplies.items())))
    obstructed = {layer for layer, _ in obstructions}
    uncovered = [layer for layer in OBSTRUCTED_LAYERS if layer not in obstructed]
    covered = sorted(obstructed & set(SUPPLY_LAYERS))
    if uncovered:
        failures.append(f"no obstruction on {' '.join(uncovered)}")
    if covered:
        failures.append(f"obstructions on the supply pin layers {' '.join(covered)}")

    verdict = "FAIL" if failures else "PASS"
    details = "; ".join(failures) if failures else ", ".join(figures)
    print(f"{verdict} pin_offsets: {name}: {details}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the macro's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed macro")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF and the LEFs of every placed master")
    parser.add_argument("--keepout", type=float, required=True, help="side of the south-east keep-out in um")
    parser.add_argument("--clock-offset", type=float, required=True, help="core_clk's distance west of the keep-out in um")
    args = parser.parse_args()
    try:
        passed = check(args)
    except CheckError as error:
        print(f"FAIL pin_offsets: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
