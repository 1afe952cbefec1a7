#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_in port to its scan_out port.

Every ASAP7 scan flop has only a QN output, so each flop in a chain inverts, and so does every
inverter that the flow puts between two flops. The length and the inversion parity of every chain
are written for the shift testbench, which checks them in simulation.
"""
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(statement):
    for match in TOKEN.finditer(statement):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def parse_reference(items, position):
    kind, value = items[position]
    if kind == "const":
        return [None], position + 1
    if kind != "name":
        raise NetlistError(f"unexpected {value!r} in a connection")
    position += 1
    if position + 2 < len(items) and items[position] == ("punct", "[") and items[position + 2] == ("punct", "]"):
        value = f"{value}[{items[position + 1][1]}]"
        position += 3
    elif position < len(items) and items[position] == ("punct", "["):
        raise NetlistError(f"part select on {value} is not handled")
    return [value], position


def parse_expression(items, position):
    if items[position] == ("punct", "{"):
        bits = []
        position += 1
        while items[position] != ("punct", "}"):
            refs, position = parse_reference(items, position)
            bits.extend(refs)
            if items[position] == ("punct", ","):
                position += 1
        return bits, position + 1
    if items[position] == ("punct", ")"):
        return [], position
    return parse_reference(items, position)


def parse(path):
    text = strip_comments(open(path).read())
    modules = {}
    module = None
    for statement in text.split(";"):
        items = list(tokens(statement))
        if not items:
            continue
        head = items[0][1]
        if head == "endmodule":
            module = None
            items = items[1:]
            if not items:
                continue
            head = items[0][1]
        if head == "module":
            module = Module(items[1][1])
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement.strip()[:60]}")
        if head in ("input", "output", "inout", "wire"):
            width = 1
            position = 1
            if items[1] == ("punct", "["):
                msb, lsb = int(items[2][1]), int(items[4][1])
                width = abs(msb - lsb) + 1
                position = 6
            for kind, name in items[position:]:
                if kind == "name":
                    module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            continue
        if head == "assign":
            left, position = parse_reference(items, 1)
            if items[position] != ("punct", "="):
                raise NetlistError(f"{path}: unparsed assign: {statement.strip()[:60]}")
            right, position = parse_reference(items, position + 1)
            if left[0] is not None and right[0] is not None:
                module.aliases[right[0]] = left[0]
            continue
        if len(items) < 3 or items[0][0] != "name" or items[1][0] != "name" or items[2] != ("punct", "("):
            raise NetlistError(f"{path}: unparsed statement: {statement.strip()[:60]}")
        cell, instance = items[0][1], items[1][1]
        pins = {}
        position = 3
        while position < len(items) and items[position] != ("punct", ")"):
            if items[position] == ("punct", ","):
                position += 1
                continue
            if items[position] != ("punct", ".") or items[position + 2] != ("punct", "("):
                raise NetlistError(f"{path}: unparsed connection in {instance}")
            pin = items[position + 1][1]
            bits, position = parse_expression(items, position + 3)
            if items[position] != ("punct", ")"):
                raise NetlistError(f"{path}: unparsed connection {pin} of {instance}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        module.instances.append((cell, instance, pins))
    return modules


def kind_of(cell, block_chains):
    if cell in block_chains:
        return "block"
    if cell.startswith("SDF"):
        return "flop"
    if cell.startswith(BUFFERS):
        return "buffer"
    if cell.startswith(INVERTERS):
        return "inverter"
    return None


def trace(module, chains, block_chains):
    """Return one record per chain: flops, inverting elements, buffers, and the blocks passed."""
    sinks = {}
    outputs = {}
    scan_flops = set()
    for cell, instance, pins in module.instances:
        kind = kind_of(cell, block_chains)
        if kind is None:
            continue
        if kind == "flop":
            scan_flops.add(instance)
            inputs = {"SI": pins.get("SI")}
            outputs[instance] = {"QN": pins.get("QN")}
        elif kind in ("buffer", "inverter"):
            inputs = {"A": pins.get("A")}
            outputs[instance] = {"Y": pins.get("Y")}
        else:
            inputs = {pin: net for pin, net in pins.items() if pin.startswith("scan_in[")}
            outputs[instance] = {pin: net for pin, net in pins.items() if pin.startswith("scan_out[")}
        for pin, net in inputs.items():
            if net is not None:
                sinks.setdefault(module.canonical(net), []).append((cell, instance, pin, kind))

    chained = set()
    records = []
    for chain in range(chains):
        net = module.canonical(f"scan_in[{chain}]")
        end = module.canonical(f"scan_out[{chain}]")
        record = {"chain": chain, "flops": 0, "inversions": 0, "buffers": 0, "blocks": []}
        visited = set()
        while True:
            # every target reachable from this net through buffers and inverters
            targets = []
            frontier = [(net, 0, 0)]
            while frontier:
                current, inverted, buffers = frontier.pop()
                if current == end:
                    targets.append(("port", None, None, inverted, buffers, None))
                for cell, instance, pin, kind in sinks.get(current, []):
                    if kind in ("buffer", "inverter"):
                        if instance in visited:
                            raise NetlistError(f"chain {chain}: loop at {instance}")
                        visited.add(instance)
                        output = outputs[instance]["Y"]
                        if output is not None:
                            frontier.append((module.canonical(output), inverted ^ (kind == "inverter"), buffers + 1))
                    else:
                        targets.append((kind, cell, instance, inverted, buffers, pin))
            if len(targets) != 1:
                names = ", ".join(str(target[2]) for target in targets) or "nothing"
                raise NetlistError(f"chain {chain}: net {net} after {record['flops']} flops reaches {names}")
            kind, cell, instance, inverted, buffers, pin = targets[0]
            record["inversions"] += inverted
            record["buffers"] += buffers
            if kind == "port":
                break
            member = instance if kind == "flop" else (instance, pin)
            if member in chained:
                raise NetlistError(f"chain {chain}: {instance} {pin} is in two chains")
            chained.add(member)
            if kind == "flop":
                record["flops"] += 1
                record["inversions"] += 1
                net = outputs[instance]["QN"]
            else:
                index = int(pin[len("scan_in["):-1])
                inner = block_chains[cell][index]
                record["flops"] += inner["flops"]
                record["inversions"] += inner["inversions"]
                record["blocks"].append(instance)
                net = outputs[instance].get(f"scan_out[{index}]")
            if net is None:
                raise NetlistError(f"chain {chain}: {instance} drives no scan net")
            net = module.canonical(net)
        record["parity"] = record["inversions"] % 2
        records.append(record)
    unchained = len(scan_flops - chained)
    return records, len(scan_flops), unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "JSON"),
                        help="a block's traced chains, to pass through its instances")
    parser.add_argument("--json", required=True)
    parser.add_argument("--hex", required=True)
    args = parser.parse_args()

    block_chains = {}
    for name, path in args.block:
        block_chains[name] = {record["chain"]: record for record in json.load(open(path))["chains"]}
    try:
        modules = parse(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} holds no module {args.top}")
        records, scan_flops, unchained = trace(modules[args.top], args.chains, block_chains)
    except (NetlistError, IndexError, ValueError, KeyError) as error:
        print(f"FAIL scan_shift: {args.top} chains could not be traced: {error}")
        sys.exit(1)

    with open(args.json, "w") as out:
        json.dump({"top": args.top, "scan_flops": scan_flops, "unchained": unchained, "chains": records}, out, indent=1)
    # one word a chain for the testbench: inversion parity in bit 31, length below
    with open(args.hex, "w") as out:
        for record in records:
            out.write(f"{(record['parity'] << 31) | record['flops']:08x}\n")

    lengths = [record["flops"] for record in records]
    print(f"{args.top}: {len(records)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(r['parity'] for r in records)} inverting, {scan_flops} scan flops of its own, {unchained} outside every chain")
    if unchained:
        print(f"FAIL scan_shift: {unchained} scan flops of {args.top} are outside every chain")
        sys.exit(1)


if __name__ == "__main__":
    main()
