"""Structural netlists and Liberty cell facts for the project's netlist checks

A netlist is read into modules of instances whose pins are lists of net bits,
most significant bit first. Anything that is not a port, wire, assign or
instance statement stops the read, so that a check never passes on a file it
did not understand.
"""

import gzip
import re


class NetlistError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.enable_pin = None
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False
        self.state = ()
        self.next_state = ""

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def is_buffer_or_inverter(self):
        if self.is_flop or self.is_latch or self.is_clock_gate:
            return False
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function.strip("()") in (inputs[0], "!" + inputs[0])


LIBERTY_LINE = re.compile(
    r'^\s*(?:(?P<group>cell|pin|pg_pin|bus|ff|latch|statetable)\s*\(\s*"?(?P<name>[^")]*)"?|'
    r'(?P<attribute>direction|function|state_function|clock|next_state|clock_gating_integrated_cell|'
    r'clock_gate_enable_pin)\s*:\s*"?(?P<value>[^";]*)"?\s*;)')


def read_liberty(paths):
    """Cells by name, with pin directions and functions, flops, latches and clock gates."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as file:
                lines = file.readlines()
        except OSError as error:
            raise NetlistError(f"cannot read Liberty file {path}: {error}")
        cell = None
        pin = None
        for line in lines:
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            group = match.group("group")
            if group == "cell":
                cell = cells.setdefault(match.group("name"), Cell(match.group("name")))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = match.group("name")
            elif group == "pg_pin":
                pin = None
            elif group == "ff":
                cell.is_flop = True
                cell.state = tuple(part.strip() for part in match.group("name").split(","))
                pin = None
            elif group in ("latch", "statetable"):
                cell.is_latch = cell.is_latch or group == "latch"
                pin = None
            else:
                attribute, value = match.group("attribute"), match.group("value").strip()
                if attribute == "clock_gating_integrated_cell":
                    cell.is_clock_gate = True
                elif attribute == "next_state":
                    cell.next_state = value
                elif pin is None:
                    continue
                elif attribute == "direction":
                    cell.directions.setdefault(pin, value)
                elif attribute in ("function", "state_function"):
                    cell.functions.setdefault(pin, value)
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.append(pin)
                elif attribute == "clock_gate_enable_pin" and value == "true":
                    cell.enable_pin = pin
    if not cells:
        raise NetlistError("no cells in the Liberty files given")
    return cells


# Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind != "space":
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bits of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.items[min(self.position, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def name(self):
        kind, value, _ = self.items[self.position] if self.position < len(self.items) else (None, None, 0)
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is None:
                self.fail("missing endmodule")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            net = self.name()
            if bounds is not None:
                module.ranges[net] = bounds
            if kind != "wire":
                module.directions[net] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master}")
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        """Bits of a connection, most significant first; constants as '0' and '1'."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.items[self.position][0] if self.position < len(self.items) else None
        if kind == "constant":
            return self.constant()
        net = self.name()
        if self.peek() != "[":
            return module.bits(net)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{net}[{high}]"]

    def constant(self):
        text = self.take().replace("_", "")
        if "'" not in text:
            return list(format(int(text), "032b"))
        width, value = text.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:]
        if re.search(r"[xXzZ]", digits):
            self.fail(f"unknown value in constant {text}")
        bits = format(int(digits, base), "b")
        width = int(width) if width else 32
        return list(bits.rjust(width, "0")[-width:])


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        found = Parser(text, path).modules()
        if not found:
            raise NetlistError(f"{path}: no module")
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def find_top(modules, top=None):
    if top is not None:
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlists")
        return top
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(tops)}: name it")
    return tops[0]


KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_flavour(master):
    """Threshold flavour of a kit cell (R, L or SL), or None for anything else."""
    match = KIT_CELL.search(master)
    return match.group(1) if match else None


def is_physical(master):
    return bool(PHYSICAL_CELL.match(master))
