#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists of one top.

Both netlists are cut at every register, clock gate, macro and port, so that
each becomes one combinational block whose inputs and outputs carry the same
names on both sides. An output is a changed endpoint when Yosys cannot prove
it equal to the old one, when random vectors tell the two apart, or when its
cone reads other cut points. The last test is needed because the proof
passed endpoints whose cones gained an input, which the equivalence check of
the finished layout then refuted. The new netlist's fan-in cones of the
changed endpoints, back to the cut points, are written as a Tcl patch for the
routed database, and the layout's netlist is proved against the RTL after.
"""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def die(message):
    print("eco_cone: " + message, file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                after = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", after)
                if direction and pin.group(2) not in pins:
                    pins[pin.group(2)] = direction.group(1)
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                after = body[pin.end():pin.end() + 4000]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", after.split("pin (")[0])
                if function:
                    functions[pin.group(1)] = function.group(1)
            stateful = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body or "memory" in body
            cells[name] = {"pins": pins, "stateful": stateful, "functions": functions}
    if not cells:
        die("no cells in the Liberty files")
    return cells


# Netlist: ports, wire widths and instances, bit-blasted

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.order = []
        header = re.search(r"\bmodule\s+([\w$]+)", text)
        if not header:
            die("%s holds no module" % path)
        self.top = header.group(1)
        body = text[header.end():]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("("):
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.widths[name] = (high, low)
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("endmodule") or statement.startswith("assign"):
                if statement.startswith("assign"):
                    die("%s has an assign, which this script does not read" % path)
                continue
            instance = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                die("%s: cannot read '%s'" % (path, statement[:80]))
            master, name, connections = instance.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
                pins[pin.group(1)] = self.bits(pin.group(2))
            self.instances[name] = (master, pins)
            self.order.append(name)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = split_top(expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        escaped = expression.startswith("\\")
        if escaped:
            name, _, rest = expression[1:].partition(" ")
            rest = rest.strip()
        else:
            match = re.match(r"^([\w$]+)\s*(.*)$", expression)
            name, rest = match.group(1), match.group(2).strip()
        if rest:
            select = re.match(r"^\[(\d+)(?::(\d+))?\]$", rest)
            if not select:
                die("cannot read the connection '%s'" % expression)
            high = int(select.group(1))
            low = int(select.group(2)) if select.group(2) else high
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def pin_bits(pins, pin):
    """Names of a pin's bits, most significant first: pin[N-1] .. pin[0]."""
    width = len(pins[pin])
    if width == 1:
        return [pin]
    return ["%s[%d]" % (pin, bit) for bit in reversed(range(width))]


# The cut: every stateful cell, macro and port is a cut point

def cut_points(netlist, cells, ignore=()):
    """Return (drivers, sinks, combinational instances). drivers maps a net to
    the cut point that drives it, sinks maps a cut point to the net it reads."""
    drivers = {}
    sinks = {}
    combinational = []
    for name in netlist.order:
        master, pins = netlist.instances[name]
        if master not in cells:
            die("no Liberty view of %s (instance %s)" % (master, name))
        cell = cells[master]
        if not cell["stateful"] and all(direction != "inout" for direction in cell["pins"].values()) \
                and not master.startswith(("fakeram", "beam_tile")):
            combinational.append(name)
            continue
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                bus = [value for key, value in cell["pins"].items() if key.startswith(pin + "[")]
                direction = bus[0] if bus else None
            if direction is None:
                die("%s has no pin %s in its Liberty view" % (master, pin))
            for bit, net in zip(pin_bits(pins, pin), nets):
                point = "%s/%s" % (name, bit)
                if pin in ignore:
                    continue
                if direction == "output":
                    drivers[net] = point
                else:
                    sinks[point] = net
    for port, kind in netlist.ports.items():
        for bit in netlist.port_bits(port):
            if kind == "input":
                drivers[bit] = "port:" + bit
            else:
                sinks["port:" + bit] = bit
    return drivers, sinks, combinational


def identifier(name):
    return "\\" + name + " "


def write_cut(netlist, cells, drivers, sinks, combinational, names, path, side, inputs=None, outputs=None):
    """The combinational block, with the cut points as ports named by names.
    Its own nets get the side's prefix, so that only the ports pair up. A
    cut input that this side lacks is left unread, and a cut output that it
    lacks reads 0."""
    inputs = sorted(inputs if inputs is not None else set(drivers.values()))
    outputs = sorted(outputs if outputs is not None else sinks)
    lines = ["module cut(%s);" % ", ".join(names[point] for point in inputs + outputs)]
    for point in inputs:
        lines.append("  input %s;" % names[point])
    for point in outputs:
        lines.append("  output %s;" % names[point])
    nets = set()
    for name in combinational:
        for bits in netlist.instances[name][1].values():
            nets.update(bit for bit in bits if not bit.startswith("1'b"))
    nets.update(sinks.values())
    nets.update(drivers)
    for net in sorted(nets):
        lines.append("  wire %s;" % identifier(side + "." + net))
    for net, point in sorted(drivers.items()):
        lines.append("  assign %s = %s;" % (identifier(side + "." + net), names[point]))
    for point in outputs:
        net = sinks.get(point, "1'b0")
        source = net if net.startswith("1'b") else identifier(side + "." + net)
        lines.append("  assign %s = %s;" % (names[point], source))
    for name in combinational:
        master, pins = netlist.instances[name]
        connections = []
        for pin, bits in pins.items():
            bit = bits[0]
            connections.append(".%s(%s)" % (pin, bit if bit.startswith("1'b") else identifier(side + "." + bit)))
        lines.append("  %s %s (%s);" % (master, identifier(side + ".c." + name), ", ".join(connections)))
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(netlist, cells, drivers, sinks, combinational, inputs, mask):
    """Values of the cut outputs for one set of input words, one bit a vector."""
    values = dict(inputs)
    values["1'b0"] = 0
    values["1'b1"] = mask
    for net, point in drivers.items():
        values[net] = inputs[point]
    pending = list(combinational)
    while pending:
        waiting = []
        for name in pending:
            master, pins = netlist.instances[name]
            cell = cells[master]
            ready = {}
            for pin, bits in pins.items():
                if cell["pins"][pin] != "output":
                    if bits[0] not in values:
                        break
                    ready[pin] = values[bits[0]]
            else:
                for pin, bits in pins.items():
                    if cell["pins"][pin] == "output":
                        function = cell["functions"].get(pin)
                        if function is None:
                            die("%s has no function on %s" % (master, pin))
                        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                        expression = re.sub(r"\b0\b", "0", expression)
                        expression = re.sub(r"\b1\b", "MASK", expression)
                        values[bits[0]] = eval(expression, {"__builtins__": {}}, dict(ready, MASK=mask)) & mask
                continue
            waiting.append(name)
        if len(waiting) == len(pending):
            die("a combinational loop or an undriven net near %s" % waiting[0])
        pending = waiting
    return {point: values.get(net, 0) for point, net in sinks.items()}


def differing_points(old, new, cells, old_cut_data, new_cut_data, rounds=8, width=64):
    """Cut outputs that random input vectors tell apart."""
    import random
    generator = random.Random(1)
    mask = (1 << width) - 1
    inputs = sorted(set(old_cut_data[0].values()) | set(new_cut_data[0].values()))
    differ = set()
    for round_number in range(rounds):
        words = {}
        for point in inputs:
            # some rounds bias the inputs, so that wide conditions come true
            bias = (0.5, 0.5, 0.9, 0.1, 0.75, 0.25, 0.95, 0.05)[round_number % 8]
            word = 0
            for bit in range(width):
                word |= (generator.random() < bias) << bit
            words[point] = word
        old_values = simulate(old, cells, *old_cut_data, words, mask)
        new_values = simulate(new, cells, *new_cut_data, words, mask)
        differ |= {point for point in new_values if old_values.get(point) != new_values[point]}
    return differ


def support(netlist, cells, drivers, sinks, combinational):
    """For each cut output, the cut inputs that its cone reaches."""
    driver = {}
    for name in combinational:
        master, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if cells[master]["pins"][pin] == "output":
                driver[bits[0]] = name
    memo = {}

    def reach(net):
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current in drivers or current.startswith("1'b") or current not in driver:
                memo[current] = frozenset([drivers.get(current, current)])
                continue
            master, pins = netlist.instances[driver[current]]
            inputs = [bits[0] for pin, bits in pins.items() if cells[master]["pins"][pin] != "output"]
            if expanded:
                memo[current] = frozenset().union(*(memo[net_in] for net_in in inputs))
                continue
            stack.append((current, True))
            stack.extend((net_in, False) for net_in in inputs if net_in not in memo)
        return memo[net]

    return {point: reach(net) for point, net in sinks.items()}


def changed_points(work, old_cut, new_cut, libs, names):
    script = Path(work) / "compare.ys"
    commands = []
    for lib in libs:
        if lib.endswith(".gz"):
            plain = Path(work) / Path(lib).stem
            with gzip.open(lib, "rt") as source:
                plain.write_text(source.read())
            lib = str(plain)
        commands.append("read_liberty -ignore_miss_func -ignore_miss_dir %s" % lib)
    commands += [
        "read_verilog %s" % old_cut, "rename cut gold",
        "read_verilog %s" % new_cut, "rename cut gate",
        "hierarchy -check", "flatten gold gate", "opt_clean",
        "equiv_make gold gate equiv", "hierarchy -top equiv",
        "equiv_simple", "equiv_status",
    ]
    script.write_text("\n".join(commands) + "\n")
    log = Path(work) / "compare.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        die("the comparison failed, see %s" % log)
    text = log.read_text()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    if not summary:
        die("no equiv_status summary in %s" % log)
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", text)
    count = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not count and "Equivalence successfully proven" not in text:
        die("cannot read equiv_status in %s" % log)
    reverse = {value: key for key, value in names.items()}
    changed = set()
    for gold, gate in unproven:
        signal = re.sub(r"_gold$", "", gold.lstrip("\\"))
        if signal not in reverse:
            die("unproven signal %s is no cut point" % signal)
        changed.add(reverse[signal])
    if count and int(count.group(2)) != len(unproven):
        die("read %d unproven cells of %s in %s" % (len(unproven), count.group(2), log))
    return changed, int(summary.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macros, read for their pins")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--added-registers", action="store_true",
                        help="allow flops that only the new netlist has; their data inputs are endpoints, "
                        "and their clocks are listed for the layout to join to its tree")
    parser.add_argument("--ignore-pins", nargs="*", default=[],
                        help="pins of cut cells left out, such as scan inputs")
    parser.add_argument("--tcl", required=True, help="patch for the database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    cells = read_liberty(args.liberty + args.macro_liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_drivers, old_sinks, old_comb = cut_points(old, cells, args.ignore_pins)
    new_drivers, new_sinks, new_comb = cut_points(new, cells, args.ignore_pins)

    # Cut points of both sides, under one set of port names
    old_points = set(old_drivers.values()) | set(old_sinks)
    new_points = set(new_drivers.values()) | set(new_sinks)
    # Flops that only the new netlist has, when they are allowed: their
    # outputs are new cut inputs, their data inputs new endpoints, and their
    # clocks come from the layout's tree.
    added = {}
    if args.added_registers:
        for name in new.order:
            master = new.instances[name][0]
            if name in old.instances or not cells[master]["stateful"]:
                continue
            pins = cells[master]["pins"]
            if master.startswith(("ICG", "fakeram", "beam_tile")) or "CLK" not in pins or "D" not in pins:
                die("%s (%s) is added, and only flops may be" % (name, master))
            added[name] = master
    added_points = {point for point in new_points if point.rpartition("/")[0] in added}
    clock_points = {"%s/CLK" % name for name in added}
    if set(old_drivers.values()) != set(new_drivers.values()) - added_points:
        missing = sorted(set(old_drivers.values()) ^ (set(new_drivers.values()) - added_points))
        die("the cut inputs differ, for example %s" % ", ".join(missing[:5]))
    if set(old_sinks) != set(new_sinks) - added_points:
        missing = sorted(set(old_sinks) ^ (set(new_sinks) - added_points))
        die("the cut outputs differ, for example %s" % ", ".join(missing[:5]))
    names = {point: "p%d" % number for number, point in enumerate(sorted(old_points | new_points))}
    old_cut = Path(args.work) / "old_cut.v"
    new_cut = Path(args.work) / "new_cut.v"
    cut_inputs = set(new_drivers.values())
    cut_outputs = set(new_sinks) - clock_points
    write_cut(old, cells, old_drivers, old_sinks, old_comb, names, old_cut, "old", cut_inputs, cut_outputs)
    write_cut(new, cells, new_drivers, new_sinks, new_comb, names, new_cut, "new", cut_inputs, cut_outputs)
    changed, compared = changed_points(args.work, old_cut, new_cut, args.liberty, names)
    # Random vectors as well: an endpoint that they tell apart has changed,
    # whatever the proof says.
    simulated = differing_points(old, new, cells, (old_drivers, old_sinks, old_comb),
                                 (new_drivers, new_sinks, new_comb))
    if simulated - changed:
        print("eco_cone: %d endpoints differ under random vectors although proven equal: %s" %
              (len(simulated - changed), ", ".join(sorted(simulated - changed)[:8])))
    changed |= simulated
    # An endpoint whose cone reads other cut points is taken as changed too,
    # even where the proof finds it equal.
    old_support = support(old, cells, old_drivers, old_sinks, old_comb)
    new_support = support(new, cells, new_drivers, new_sinks, new_comb)
    moved = {point for point in new_support if new_support[point] != old_support.get(point)}
    if moved - changed:
        print("eco_cone: %d more endpoints read other cut points: %s" %
              (len(moved - changed), ", ".join(sorted(moved - changed)[:8])))
    changed |= moved
    # An added flop's clock is joined to the tree in the layout, not copied.
    changed -= clock_points
    if not changed:
        die("no endpoint changed")

    # Fan-in cones of the changed endpoints in the new netlist
    net_driver = {}
    for name in new_comb:
        master, pins = new.instances[name]
        for pin, bits in pins.items():
            if cells[master]["pins"][pin] == "output":
                net_driver[bits[0]] = name
    cone = []
    seen = set()
    leaves = set()
    stack = [new_sinks[point] for point in sorted(changed)]
    while stack:
        net = stack.pop()
        if net.startswith("1'b"):
            leaves.add(net)
            continue
        if net in net_driver:
            name = net_driver[net]
            if name in seen:
                continue
            seen.add(name)
            cone.append(name)
            master, pins = new.instances[name]
            for pin, bits in pins.items():
                if cells[master]["pins"][pin] != "output":
                    stack.append(bits[0])
        elif net in new_drivers:
            leaves.add(net)
        else:
            die("net %s has no driver in %s" % (net, args.new))

    # Tcl patch: cells, nets, the cut points that feed the cone, and the
    # endpoints that move onto it
    cone.sort(key=lambda name: new.order.index(name))
    cell_names = {name: "%s_cell_%d" % (args.prefix, number) for number, name in enumerate(cone)}
    cone_nets = sorted({bits[0] for name in cone for bits in new.instances[name][1].values()
                        if not bits[0].startswith("1'b")} - leaves)
    net_names = {net: "%s_net_%d" % (args.prefix, number) for number, net in enumerate(cone_nets)}

    def tcl(text):
        return "{" + text + "}"

    lines = ["# generated by scripts/eco_cone.py from %s and %s" % (args.old, args.new)]
    lines.append("set eco_nets [list %s]" % " ".join(tcl(net_names[net]) for net in cone_nets))
    leaf_lines = []
    for net in sorted(leaves):
        if net.startswith("1'b"):
            leaf_lines.append("%s {const %s}" % (tcl(net), net[-1]))
            continue
        point = new_drivers[net]
        if point.startswith("port:"):
            leaf_lines.append("%s {port %s}" % (tcl(net), tcl(point[5:])))
        else:
            instance, _, pin = point.rpartition("/")
            leaf_lines.append("%s {pin %s %s}" % (tcl(net), tcl(instance), tcl(pin)))
    lines.append("set eco_leaves [dict create %s]" % " ".join(leaf_lines))
    cell_lines = []
    for name in cone:
        master, pins = new.instances[name]
        connections = []
        for pin, bits in pins.items():
            net = bits[0]
            connections.append("%s %s" % (tcl(pin), tcl(net_names.get(net, net))))
        cell_lines.append("{%s %s {%s}}" % (tcl(cell_names[name]), master, " ".join(connections)))
    lines.append("set eco_cells [list %s]" % " ".join(cell_lines))
    end_lines = []
    for point in sorted(changed):
        net = new_sinks[point]
        target = net_names.get(net, net)
        if point.startswith("port:"):
            end_lines.append("{port %s %s}" % (tcl(point[5:]), tcl(target)))
        else:
            instance, _, pin = point.rpartition("/")
            end_lines.append("{pin %s %s %s}" % (tcl(instance), tcl(pin), tcl(target)))
    lines.append("set eco_ends [list %s]" % " ".join(end_lines))
    # Added flops come first in the layout, so that the cone's leaves find
    # their outputs. Each names what drives its clock in the new netlist: a
    # clock gate's output pin or a clock port.
    if added:
        flop_lines = []
        for name in sorted(added, key=new.order.index):
            source = new_drivers.get(new.instances[name][1]["CLK"][0])
            if source is None:
                die("the clock of %s has no cut point as its driver" % name)
            if source.startswith("port:"):
                clock = "port %s" % tcl(source[5:])
            else:
                instance, _, pin = source.rpartition("/")
                clock = "pin %s %s" % (tcl(instance), tcl(pin))
            flop_lines.append("{%s %s {%s}}" % (tcl(name), added[name], clock))
        lines.append("set eco_flops [list %s]" % " ".join(flop_lines))
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = {}
    for name in cone:
        masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
    report = [
        "cut points compared: %d" % compared,
        "changed endpoints: %d" % len(changed),
        "cone cells: %d" % len(cone),
        "cone nets: %d" % len(cone_nets),
        "leaves: %d" % len(leaves),
    ]
    if args.added_registers:
        report += ["added flops: %d" % len(added)]
    report += [
        "",
        "changed endpoints:",
    ] + ["  " + point for point in sorted(changed)] + ["", "cone cells by master:"] + \
        ["  %5d %s" % (count, master) for master, count in sorted(masters.items())]
    if added:
        report += ["", "added flops:"] + ["  %s %s" % (name, added[name]) for name in sorted(added)]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("eco_cone: %d of %d endpoints changed, cone of %d cells" % (len(changed), compared, len(cone)))


if __name__ == "__main__":
    main()
