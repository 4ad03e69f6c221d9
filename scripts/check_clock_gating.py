#!/usr/bin/env python3
"""Share of flops whose clock passes through a clock gate, for the design with every tile counted.

The limit applies to the design, as the specification states it. Each level's
own share is printed beside it. A flop whose clock is tied fails the check.
"""

import argparse
import sys

from check_netlist import NetlistError, find_top, is_physical, read_liberty, read_netlists


def counted(number, noun, rest=""):
    return f"{number} {noun}{'' if number == 1 else 's'}{rest}"


class Level:
    """Drivers of every net bit of one module, with its aliases joined."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drivers[self.find(bit)] = ("port", bit)
        for instance in module.instances:
            if instance.master in cells:
                outputs = cells[instance.master].outputs()
                for pin in outputs:
                    for bit in instance.pins.get(pin, []):
                        self.drivers[self.find(bit)] = ("cell", instance, pin)
            elif instance.master in modules:
                child = modules[instance.master]
                for pin, bits in instance.pins.items():
                    if child.directions.get(pin) == "output":
                        for index, bit in zip(child.bits(pin), bits):
                            self.drivers[self.find(bit)] = ("module", instance, index)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def driver(self, bit):
        if bit in ("0", "1"):
            return ("constant", bit)
        return self.drivers.get(self.find(bit), ("none", bit))


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.levels = {}
        self.memo = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def trace(self, module, bit):
        """Where a clock bit comes from inside one module: ('gated', gate),
        ('port', input bit), ('tied', reason) or ('stopped', reason)."""
        key = (module, bit)
        if key in self.memo:
            return self.memo[key]
        result = None
        seen = set()
        while result is None:
            if (module, bit) in seen:
                result = ("stopped", f"loop at {bit}")
                break
            seen.add((module, bit))
            driver = self.level(module).driver(bit)
            kind = driver[0]
            if kind == "port":
                result = ("port", driver[1])
            elif kind == "constant":
                result = ("tied", f"clock tied to {bit}")
            elif kind == "none":
                result = ("stopped", f"undriven net {bit}")
            elif kind == "module":
                instance, inner = driver[1], driver[2]
                inside = self.trace(instance.master, inner)
                if inside[0] == "port":
                    child = self.modules[instance.master]
                    port, index = self.port_position(child, inside[1])
                    bit = instance.pins[port][index]
                else:
                    result = inside
            else:
                instance, pin = driver[1], driver[2]
                cell = self.cells[instance.master]
                if cell.is_clock_gate:
                    result = self.gate(module, instance, cell)
                elif not cell.inputs() and cell.functions.get(pin) in ("0", "1"):
                    result = ("tied", f"clock tied to {cell.functions[pin]} by {instance.master} {instance.name}")
                elif cell.is_buffer_or_inverter():
                    bit = instance.pins[cell.inputs()[0]][0]
                else:
                    result = ("stopped", f"{instance.master} {instance.name}/{pin}")
        self.memo[key] = result
        return result

    def gate(self, module, instance, cell):
        enable = instance.pins.get(cell.enable_pin, ["0"])[0] if cell.enable_pin else "1"
        driver = self.level(module).driver(enable)
        tied = driver == ("constant", "1") or (
            driver[0] == "cell" and self.cells[driver[1].master].functions.get(driver[2]) == "1")
        if tied:
            return ("stopped", f"clock gate {instance.name} enable tied high")
        return ("gated", instance.name)

    @staticmethod
    def port_position(module, bit):
        for port in module.ports:
            bits = module.bits(port)
            if bit in bits:
                return port, bits.index(bit)
        raise NetlistError(f"{module.name}: {bit} is not a port bit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--limit-pct", type=float, default=92.0)
    parser.add_argument("--list", type=int, default=10, help="ungated flops to list per level")
    parser.add_argument("--spare-prefix", default="spare_", help="instance names of spare cells")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        modules = read_netlists(options.netlists)
        top = find_top(modules, options.top)

        # every master is a cell of the libraries or a module given
        faults = []
        for module in modules.values():
            for instance in module.instances:
                if instance.master not in cells and instance.master not in modules and not is_physical(instance.master):
                    faults.append(f"{module.name}: {instance.master} {instance.name} has no Liberty cell or module")
        if faults:
            raise NetlistError("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))

        tracer = Tracer(modules, cells)

        # Flops of each level, traced inside it. Spare flops are left out:
        # they stand ready for metal-only changes, on no scan chain and with
        # every input tied, their clock included, so they are neither gated
        # nor ungated.
        own = {}
        spares = {}
        order = []

        def collect(name):
            if name in own:
                return
            order.append(name)
            results = []
            spares[name] = 0
            for instance in modules[name].instances:
                cell = cells.get(instance.master)
                if cell is not None and cell.is_flop and instance.name.startswith(options.spare_prefix):
                    spares[name] += 1
                elif cell is not None and cell.is_flop:
                    if len(cell.clock_pins) != 1 or cell.clock_pins[0] not in instance.pins:
                        raise NetlistError(f"{name}: flop {instance.name} has no single connected clock pin")
                    results.append((instance.name, tracer.trace(name, instance.pins[cell.clock_pins[0]][0])))
            own[name] = results
            for instance in modules[name].instances:
                if instance.master in modules:
                    collect(instance.master)

        collect(top)

        # the design: a level's flops that reach its clock port follow the parent's net
        def resolve(name, result, parents):
            while result[0] == "port" and parents:
                parent, instance = parents[-1]
                port, index = Tracer.port_position(modules[name], result[1])
                result = tracer.trace(parent, instance.pins[port][index])
                name = parent
                parents = parents[:-1]
            return result

        design = {"gated": 0, "total": 0, "spares": 0, "tied": 0}

        def walk(name, parents):
            design["spares"] += spares[name]
            for flop, result in own[name]:
                design["total"] += 1
                resolved = resolve(name, result, parents)[0]
                design["gated"] += resolved == "gated"
                design["tied"] += resolved == "tied"
            for instance in modules[name].instances:
                if instance.master in modules:
                    walk(instance.master, parents + [(name, instance)])

        walk(top, [])
    except NetlistError as error:
        print(f"check_clock_gating: {error}")
        print("CHECK clock_gating FAIL cannot run")
        return 1

    failed = False
    figures = []
    for name in order:
        results = own[name]
        gated = sum(1 for _, result in results if result[0] == "gated")
        if spares[name]:
            print(f"check_clock_gating: level {name}: {counted(spares[name], 'spare flop')} "
                  f"({options.spare_prefix}*) left out")
        if not results:
            print(f"check_clock_gating: level {name}: no flops")
            continue
        share = 100.0 * gated / len(results)
        print(f"check_clock_gating: level {name}: {gated} of {len(results)} flops behind a clock gate, {share:.1f}%")
        for flop, result in [item for item in results if item[1][0] != "gated"][:options.list]:
            reason = "reaches the clock port ungated" if result[0] == "port" else result[1]
            print(f"check_clock_gating:   {flop}: {reason}")
        # A flop with a tied clock never loads, so it can only be a spare
        # that lacks its prefix.
        for flop, result in results:
            if result[0] == "tied":
                print(f"check_clock_gating: level {name}: {flop} has its {result[1]}, and its name does not "
                      f"begin with {options.spare_prefix}")
        figures.append(f"{name} {share:.1f}%")

    if design["total"] == 0:
        print("CHECK clock_gating FAIL cannot run: no flops")
        return 1
    share = 100.0 * design["gated"] / design["total"]
    print(f"check_clock_gating: design {top}: {design['gated']} of {design['total']} flops, {share:.1f}%, "
          f"limit {options.limit_pct:g}%, {counted(design['spares'], 'spare flop')} left out")
    failed = failed or share < options.limit_pct or design["tied"] > 0
    verdict = "FAIL" if failed else "PASS"
    levels = ", ".join(figures)
    notes = "".join([f", {counted(design['tied'], 'flop')} with a tied clock" if design["tied"] else "",
                     f", {counted(design['spares'], 'spare flop')} left out" if design["spares"] else ""])
    print(f"CHECK clock_gating {verdict} {share:.1f}% of {design['total']} flops behind clock gates in {top} "
          f"({levels}){notes}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
