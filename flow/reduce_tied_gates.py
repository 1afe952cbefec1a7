#!/usr/bin/env python3
"""Replace each gate that has one net on two or more inputs by gates that read every net once.

Synthesis maps a smaller function onto a larger AND-OR or OR-AND gate with two inputs tied together
wherever that gate is smaller than the reduced one. Timers read each input arc with the other inputs
held, so a tied gate's early arrival comes out too early for hold. Each such gate becomes the first
that exists of the gate of its threshold voltage that computes the reduced function, the same gate
with each repeated input held by a tie cell, and two gates, one reading the other; with --smallest it
becomes the smallest of them, counting tie cells. A function that none of these computes is split on a
net that two terms share, F = F0 + x F1, into two or three gates.
"""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import Counter, defaultdict

def spaced(net):
    return net + " " if net.startswith("\\") else net


def read_cells(paths, dont_use, allow):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
            name, body = match.groups()
            barred = any(fnmatch.fnmatch(name, pattern) for pattern in dont_use)
            if barred and not any(fnmatch.fnmatch(name, pattern) for pattern in allow):
                continue
            area = float(re.search(r"area : ([\d.]+)", body).group(1))
            inputs = re.findall(r"pin \((\w+)\) \{[^{}]{0,200}?direction : input", body)
            output = re.search(r'pin \((\w+)\) \{\s*direction : output.*?function : "(.*?)"', body, re.S)
            if output is None:
                continue
            if not inputs and not name.startswith("TIE"):
                continue
            cells[name] = (area, inputs, output.group(1), output.group(2))
    return cells


def truth_table(function, pins):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ").strip()
    code = compile(expression, "function", "eval")
    table = 0
    for index, values in enumerate(itertools.product((False, True), repeat=len(pins))):
        if eval(code, {}, dict(zip(pins, values))):
            table |= 1 << index
    return table


def table_of(base, arity, mapping, count):
    """Table over `count` variables of a gate whose pin i reads variable mapping[i]."""
    table = 0
    for index, values in enumerate(itertools.product((0, 1), repeat=count)):
        cell_index = 0
        for pin in range(arity):
            cell_index = (cell_index << 1) | values[mapping[pin]]
        if base >> cell_index & 1:
            table |= 1 << index
    return table


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.tables = {name: truth_table(function, inputs) for name, (_, inputs, _, function) in cells.items()}
        self.by_arity = defaultdict(list)
        for name, (area, inputs, _, _) in cells.items():
            self.by_arity[(name.rsplit("_", 1)[1], len(inputs))].append((area, name))
        for entries in self.by_arity.values():
            entries.sort()
        self.cache = {}

    def match(self, voltage, table, count, drive):
        """Smallest gate, and the variable on each of its pins, that computes table over count variables."""
        key = (voltage, table, count, drive)
        if key in self.cache:
            return self.cache[key]
        found = []
        for area, name in self.by_arity[(voltage, count)]:
            base = self.tables[name]
            for mapping in itertools.permutations(range(count)):
                if table_of(base, count, mapping, count) == table:
                    found.append((area, name, mapping))
                    break
        same_drive = [entry for entry in found if drive in entry[1]]
        result = min(same_drive or found) if found else None
        self.cache[key] = result
        return result


def projection(count, variable):
    table = 0
    for index, values in enumerate(itertools.product((0, 1), repeat=count)):
        if values[variable]:
            table |= 1 << index
    return table


class Rewriter:
    def __init__(self, library, smallest):
        self.library = library
        self.smallest = smallest
        self.serial = 0
        self.area_change = 0.0
        self.kinds = Counter()
        self.added = 0
        self.ties = 0
        self.constants = {}
        self.cache = {}

    def new_net(self, wires):
        self.serial += 1
        name = f"_tied_split_{self.serial}_"
        wires.append(name)
        return name

    def new_instance(self, name, nets, output, built):
        area, inputs, output_pin, _ = self.library.cells[name]
        self.serial += 1
        built.append((name, list(nets), output))
        pins = ", ".join(f".{pin}({spaced(net)})" for pin, net in zip(inputs + [output_pin], nets + [output]))
        return f"  {name} _tied_gate_{self.serial}_ ({pins});\n", area

    def check(self, built, nets, table, output):
        """The new gates must compute the old gate's function."""
        count = len(nets)
        values = {net: projection(count, variable) for variable, net in enumerate(nets)}
        constants = self.constants
        for name, inputs, result in built:
            base = self.library.tables[name]
            table_out = 0
            for index in range(1 << count):
                cell_index = 0
                for net in inputs:
                    bit = constants[net] if net in constants else values[net] >> index & 1
                    cell_index = (cell_index << 1) | bit
                if base >> cell_index & 1:
                    table_out |= 1 << index
            values[result] = table_out
        if values[output] != table:
            raise SystemExit(f"reduce_tied_gates: the gates for {output} compute another function")

    def single(self, voltage, table, nets, drive):
        return self.library.match(voltage, table, len(nets), drive)

    def function_of(self, cell, pins):
        """Distinct nets and the table over them of a gate whose pins read nets or the constants 0 and 1."""
        _, inputs, _, _ = self.library.cells[cell]
        nets = []
        for pin in inputs:
            if pins[pin] not in ("0", "1") and pins[pin] not in nets:
                nets.append(pins[pin])
        base = self.library.tables[cell]
        table = 0
        for index, values in enumerate(itertools.product((0, 1), repeat=len(nets))):
            cell_index = 0
            for pin in inputs:
                net = pins[pin]
                bit = int(net) if net in ("0", "1") else values[nets.index(net)]
                cell_index = (cell_index << 1) | bit
            if base >> cell_index & 1:
                table |= 1 << index
        return nets, table

    def covers(self, nets, high_nets, high_table, low_nets, low_table):
        """F0 <= F1 over the nets other than the shared one."""
        rest = [net for net in nets if net in high_nets or net in low_nets]
        for values in itertools.product((0, 1), repeat=len(rest)):
            setting = dict(zip(rest, values))
            low = low_table >> self.index(low_nets, setting) & 1
            high = high_table >> self.index(high_nets, setting) & 1
            if low > high:
                return False
        return True

    @staticmethod
    def index(nets, setting):
        position = 0
        for net in nets:
            position = (position << 1) | setting[net]
        return position

    @staticmethod
    def support(nets, table):
        """The nets on which the table depends, and the table over them alone."""
        count = len(nets)
        kept = []
        for variable in range(count):
            for index in range(1 << count):
                if index >> (count - 1 - variable) & 1:
                    continue
                other = index | 1 << (count - 1 - variable)
                if (table >> index & 1) != (table >> other & 1):
                    kept.append(variable)
                    break
        reduced = 0
        for index, values in enumerate(itertools.product((0, 1), repeat=len(kept))):
            full = 0
            for variable in range(count):
                bit = values[kept.index(variable)] if variable in kept else 0
                full = (full << 1) | bit
            if table >> full & 1:
                reduced |= 1 << index
        return [nets[variable] for variable in kept], reduced

    def tie(self, value, voltage, wires, built):
        net = self.new_net(wires)
        self.constants[net] = int(value)
        cell = f"TIEHIx1_ASAP7_75t_{voltage}" if value == "1" else f"TIELOx1_ASAP7_75t_{voltage}"
        _, _, output_pin, _ = self.library.cells[cell]
        self.serial += 1
        self.ties += 1
        return net, f"  {cell} _tied_gate_{self.serial}_ (.{output_pin}({net}));\n", self.library.cells[cell][0]

    def pair(self, voltage, table, nets, drive):
        """The smallest two gates, outer(inner(S), T) with S and T apart, that compute table over nets."""
        key = ("pair", voltage, table, len(nets), drive)
        if key in self.cache:
            found = self.cache[key]
        else:
            found = self.search_pair(voltage, table, len(nets), drive)
            self.cache[key] = found
        if found is None:
            return None
        area, outer, outer_vars, slot, inner, inner_vars = found
        return area, outer, [nets[v] for v in outer_vars], slot, inner, [nets[v] for v in inner_vars]

    def search_pair(self, voltage, table, count, drive):
        best = None
        assignments = list(itertools.product((0, 1), repeat=count))
        for arity in range(2, 5):
            for outer_area, outer in self.library.by_arity[(voltage, arity)]:
                if best is not None and outer_area >= best[0]:
                    break
                base = self.library.tables[outer]
                for slot in range(arity):
                    for outer_vars in itertools.permutations(range(count), arity - 1):
                        inner_vars = [v for v in range(count) if v not in outer_vars]
                        if len(inner_vars) < 2:
                            continue
                        required = {}
                        feasible = True
                        for index, values in enumerate(assignments):
                            want = table >> index & 1
                            results = []
                            for inner_value in (0, 1):
                                bits = [values[v] for v in outer_vars]
                                bits.insert(slot, inner_value)
                                cell_index = 0
                                for bit in bits:
                                    cell_index = (cell_index << 1) | bit
                                results.append(base >> cell_index & 1)
                            if results[0] == results[1]:
                                if results[0] != want:
                                    feasible = False
                                    break
                                continue
                            needed = results.index(want)
                            inner_index = 0
                            for v in inner_vars:
                                inner_index = (inner_index << 1) | values[v]
                            if required.setdefault(inner_index, needed) != needed:
                                feasible = False
                                break
                        if not feasible:
                            continue
                        inner = self.match_partial(voltage, required, len(inner_vars))
                        if inner is None:
                            continue
                        area = outer_area + inner[0]
                        if best is None or area < best[0]:
                            best = (area, outer, list(outer_vars), slot, inner[1], [inner_vars[v] for v in inner[2]])
        return best

    def match_partial(self, voltage, required, count):
        """Smallest gate over count variables that agrees with the required values where they are given."""
        key = ("partial", voltage, tuple(sorted(required.items())), count)
        if key in self.cache:
            return self.cache[key]
        result = None
        for area, name in self.library.by_arity[(voltage, count)]:
            base = self.library.tables[name]
            for mapping in itertools.permutations(range(count)):
                table = table_of(base, count, mapping, count)
                if all((table >> index & 1) == value for index, value in required.items()):
                    result = (area, name, mapping)
                    break
            if result:
                break
        self.cache[key] = result
        return result

    def operand(self, cell, pins, voltage, wires, built):
        """A net that carries the gate's function with some pins held: the net itself where that is all."""
        nets, table = self.function_of(cell, pins)
        support, reduced = self.support(nets, table)
        if len(support) == 1 and reduced == 0b10:
            return support[0], "", 0.0
        net = self.new_net(wires)
        text, area, _ = self.build(cell, pins, net, voltage, "", wires, built)
        return net, text, area

    def build(self, cell, pins, output, voltage, drive, wires, built):
        """Gates for one gate whose pins read nets or constants, with every net on one input at most."""
        _, inputs, output_pin, _ = self.library.cells[cell]
        nets, table = self.function_of(cell, pins)
        if not nets:
            raise SystemExit(f"reduce_tied_gates: {output} is constant")

        support, reduced = self.support(nets, table)
        direct = self.single(voltage, reduced, support, drive) if support else None

        # a repeated input of one term takes the term's neutral value instead
        held = dict(pins)
        for net in nets:
            repeated = [pin for pin in inputs if held[pin] == net][1:]
            for pin in repeated:
                for value in ("0", "1"):
                    trial = dict(held)
                    trial[pin] = value
                    if self.function_of(cell, trial) == (nets, table):
                        held = trial
                        break
        constants = None
        if all(list(held.values()).count(net) <= 1 for net in nets):
            count = sum(1 for pin in inputs if held[pin] in ("0", "1"))
            constants = self.library.cells[cell][0] + count * self.library.cells[f"TIEHIx1_ASAP7_75t_{voltage}"][0]

        # two gates, one reading the other's output
        pair = self.pair(voltage, reduced, support, drive) if support else None

        # the smallest of the three. placement gives every tied pin a tie cell of its own, so each counts
        options = []
        if direct is not None:
            options.append((direct[0], 0, "direct"))
        if constants is not None:
            options.append((constants, 1, "constants"))
        if pair is not None:
            options.append((pair[0], 2, "pair"))
        if not options:
            choice = None
        elif self.smallest:
            choice = min(options)[2]
        else:
            choice = min(options, key=lambda option: option[1])[2]

        if choice == "direct":
            area, name, mapping = direct
            text, _ = self.new_instance(name, [support[variable] for variable in mapping], output, built)
            return text, area, name.split("_")[0]

        if choice == "constants":
            lines = []
            area = self.library.cells[cell][0]
            connected = []
            for pin in inputs:
                if held[pin] in ("0", "1"):
                    net, text, tie_area = self.tie(held[pin], voltage, wires, built)
                    lines.append(text)
                    area += tie_area
                    connected.append(net)
                else:
                    connected.append(held[pin])
            text, _ = self.new_instance(cell, connected, output, built)
            lines.append(text)
            return "".join(lines), area, cell.split("_")[0] + " with tied constants"

        if choice == "pair":
            area, outer, outer_nets, slot, inner, inner_nets = pair
            inner_net = self.new_net(wires)
            inner_text, _ = self.new_instance(inner, inner_nets, inner_net, built)
            nets_of_outer = list(outer_nets)
            nets_of_outer.insert(slot, inner_net)
            text, _ = self.new_instance(outer, nets_of_outer, output, built)
            return inner_text + text, area, "two gates"

        pins = held

        # a net that two terms share: F = (x + F0) F1, which holds where F0 <= F1
        shared = next(net for net in nets if list(pins.values()).count(net) > 1)
        high_pins = {pin: ("1" if net == shared else net) for pin, net in pins.items()}
        low_pins = {pin: ("0" if net == shared else net) for pin, net in pins.items()}
        high_nets, high_table = self.function_of(cell, high_pins)
        low_nets, low_table = self.function_of(cell, low_pins)
        if not self.covers(nets, high_nets, high_table, low_nets, low_table):
            # an inverting gate: its non-inverting twin, then an inverter
            twin = re.sub(r"^(AO|OA)I", r"\1", cell)
            inverter = f"INVx1_ASAP7_75t_{voltage}"
            if twin == cell or twin not in self.library.cells or inverter not in self.library.cells:
                raise SystemExit(f"reduce_tied_gates: no split for {output} ({cell})")
            twin_net = self.new_net(wires)
            twin_text, twin_area, _ = self.build(twin, pins, twin_net, voltage, "", wires, built)
            text, _ = self.new_instance(inverter, [twin_net], output, built)
            return twin_text + text, twin_area + self.library.cells[inverter][0], "inverting, split"
        upper_net, upper_text, upper_area = self.operand(cell, high_pins, voltage, wires, built)
        low_support, low_reduced = self.support(low_nets, low_table)
        if not low_support and low_reduced == 0:
            combine = self.single(voltage, projection(2, 0) & projection(2, 1), [shared, upper_net], drive)
            text, _ = self.new_instance(combine[1], [[shared, upper_net][v] for v in combine[2]], output, built)
            return upper_text + text, upper_area + combine[0], "split x F1"
        if len(low_support) == 1 and low_reduced == 0b10:
            wanted = (projection(3, 0) & projection(3, 1)) | projection(3, 2)
            combine = self.single(voltage, wanted, [shared, upper_net, low_support[0]], drive)
            text, _ = self.new_instance(combine[1], [[shared, upper_net, low_support[0]][v] for v in combine[2]], output, built)
            return upper_text + text, upper_area + combine[0], "split c + x F1"
        lower_net, lower_text, lower_area = self.operand(cell, low_pins, voltage, wires, built)
        wanted = (projection(3, 0) | projection(3, 1)) & projection(3, 2)
        combine = self.single(voltage, wanted, [shared, lower_net, upper_net], drive)
        text, _ = self.new_instance(combine[1], [[shared, lower_net, upper_net][v] for v in combine[2]], output, built)
        return upper_text + lower_text + text, upper_area + lower_area + combine[0], "split (x + F0) F1"

    def reduce(self, cell, instance, connections, wires):
        area, inputs, output_pin, _ = self.library.cells[cell]
        voltage = cell.rsplit("_", 1)[1]
        drive = re.search(r"x\d+", cell.split("_")[0])
        drive = drive.group(0) if drive else ""
        pins = {pin: connections[pin] for pin in inputs}
        nets, table = self.function_of(cell, pins)
        output = connections[output_pin]
        built = []
        new_wires = []
        text, new_area, kind = self.build(cell, pins, output, voltage, drive, new_wires, built)
        self.check(built, nets, table, output)
        wires.extend(new_wires)
        self.area_change += new_area - area
        self.added += text.count("\n") - 1
        self.kinds[(cell.split("_")[0], kind)] += 1
        return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--smallest", action="store_true",
                        help="take the smallest replacement, not the first of one gate, tied constants and two gates")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(read_cells(args.liberty, args.dont_use, args.allow))
    rewriter = Rewriter(library, args.smallest)
    with open(args.netlist) as handle:
        text = handle.read()

    statement = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);\n", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
    output = []
    wires = []
    position = 0
    tied = 0
    for match in statement.finditer(text):
        cell = match.group(2)
        if cell not in library.cells and cell not in ("module",):
            continue
        if cell == "module":
            continue
        connections = dict(pin.findall(match.group(4)))
        _, inputs, _, _ = library.cells[cell]
        if any(name not in connections for name in inputs):
            continue
        nets = [connections[name] for name in inputs]
        if len(set(nets)) == len(nets):
            continue
        tied += 1
        output.append(text[position:match.start()])
        output.append(rewriter.reduce(cell, match.group(3).strip(), connections, wires))
        position = match.end()
    output.append(text[position:])
    result = "".join(output)

    if wires:
        modules = result.count("endmodule")
        if modules != 1:
            raise SystemExit(f"reduce_tied_gates: {modules} modules in {args.netlist}, one expected")
        declarations = "".join(f"  wire {name};\n" for name in wires)
        result = result.replace("endmodule", declarations + "endmodule", 1)

    with open(args.output, "w") as handle:
        handle.write(result)
    with open(args.report, "w") as handle:
        handle.write(f"gates with one net on two or more inputs: {tied}\n")
        handle.write(f"gates added: {rewriter.added}, of which tie cells: {rewriter.ties}\n")
        handle.write(f"area change: {rewriter.area_change:+.3f} um2\n")
        for (cell, result_kind), number in rewriter.kinds.most_common():
            handle.write(f"  {number:6d}  {cell} -> {result_kind}\n")
    print(f"reduce_tied_gates: {tied} gates reduced, {rewriter.added} gates added ({rewriter.ties} tie cells), area {rewriter.area_change:+.1f} um2")


if __name__ == "__main__":
    sys.exit(main())
