#!/usr/bin/env python3
"""Pin table of a LEF abstract: the macro's size and every pin's edge, layer, offset and shape."""
import argparse
import csv
import os
import re
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["record", "name", "direction", "use", "layer", "edge", "offset_nm",
           "x1_nm", "y1_nm", "x2_nm", "y2_nm", "shapes"]
SUPPLY_USES = ("POWER", "GROUND")
NUMBER = re.compile(r"-?\d+(\.\d*)?")


class TableError(Exception):
    pass


def statements(path):
    """Yield the words of each LEF statement, ended by ';' or by the end of a block line."""
    try:
        handle = open(path)
    except OSError:
        raise TableError(f"{path} is missing")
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
            if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS"):
                yield words
                words = []
        if words:
            yield words


def nanometres(word, scale, path):
    """A LEF coordinate in microns as whole nanometres, through the database units."""
    try:
        units = Decimal(word) * scale
    except InvalidOperation:
        raise TableError(f"{path}: {word} is not a number")
    nm = units * 1000 / scale
    if units != units.to_integral_value() or nm != nm.to_integral_value():
        raise TableError(f"{path}: {word} um is off the {scale} per um grid")
    return int(nm)


# the offset is where the shape starts along its edge, not its centre, so it stays a whole number
def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    if x1 <= 0:
        return "west", y1
    if x2 >= width:
        return "east", y1
    if y1 <= 0:
        return "south", x1
    if y2 >= height:
        return "north", x1
    return "inside", None


def read_macro(path):
    """Return name, size in nm and pins {name: {direction, use, shapes: [(layer, box)]}} of a LEF."""
    scale = None
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    ended = False
    for words in statements(path):
        keyword = words[0]
        if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
            scale = Decimal(words[2])
        elif keyword == "MACRO":
            if name is not None:
                raise TableError(f"{path} holds more than one macro")
            if scale is None:
                raise TableError(f"{path} gives no database units before its macro")
            name = words[1]
        elif name is None or ended:
            continue
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise TableError(f"{path}: SIZE statement unreadable")
            size = (nanometres(words[1], scale, path), nanometres(words[3], scale, path))
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise TableError(f"{path}: pin {pin} given twice")
            pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and pin and not in_obs:
            values = [word for word in words[1:] if NUMBER.fullmatch(word)]
            if keyword == "RECT" and words[1] == "MASK":
                values = values[1:]
            if len(values) < 4 or len(values) % 2:
                raise TableError(f"{path}: {keyword} of pin {pin} unreadable")
            points = [nanometres(value, scale, path) for value in values]
            xs, ys = points[0::2], points[1::2]
            pins[pin]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                ended = True
        elif keyword == "END" and in_obs and pin is None:
            in_obs = False
    if name is None or size is None:
        raise TableError(f"{path} holds no macro with a size")
    if not ended:
        raise TableError(f"{path} ends inside macro {name}")
    return name, size, pins


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rows(name, size, pins):
    yield {"record": "macro", "name": name, "x1_nm": 0, "y1_nm": 0, "x2_nm": size[0], "y2_nm": size[1]}
    for pin in sorted(pins, key=natural):
        data = pins[pin]
        common = {"name": pin, "direction": data["direction"], "use": data["use"]}
        if data["use"] in SUPPLY_USES:
            counts = {}
            for layer, _ in data["shapes"]:
                counts[layer] = counts.get(layer, 0) + 1
            for layer in sorted(counts, key=natural):
                yield {"record": "supply", **common, "layer": layer, "shapes": counts[layer]}
            continue
        if not data["shapes"]:
            yield {"record": "pin", **common, "shapes": 0}
        for layer, box in sorted(data["shapes"], key=lambda shape: (natural(shape[0]), shape[1])):
            edge, offset = edge_of(box, size)
            yield {"record": "pin", **common, "layer": layer, "edge": edge,
                   "offset_nm": "" if offset is None else offset,
                   "x1_nm": box[0], "y1_nm": box[1], "x2_nm": box[2], "y2_nm": box[3]}


def write_table(lef, table, source):
    name, size, pins = read_macro(lef)
    folder = os.path.dirname(table)
    if folder:
        os.makedirs(folder, exist_ok=True)
    script = f"checks/{os.path.basename(__file__)}"
    with open(table, "w", newline="") as handle:
        handle.write(f"# generated by {script} from {source}; rebuild it with make release-pin-tables, never by hand\n")
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows(name, size, pins))
    signals = sum(1 for data in pins.values() if data["use"] not in SUPPLY_USES)
    print(f"{table}: {name} {size[0]} x {size[1]} nm, {signals} signal pins, {len(pins) - signals} supply pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract")
    parser.add_argument("table", help="the CSV table to write")
    parser.add_argument("--source", required=True, help="view and commit the abstract was built from, for the comment line")
    args = parser.parse_args()
    try:
        write_table(args.lef, args.table, args.source)
    except TableError as error:
        sys.exit(f"pin_table: {error}")


if __name__ == "__main__":
    main()
