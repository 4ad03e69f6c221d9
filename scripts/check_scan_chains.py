#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan output back to its scan input.

Prints one line a chain, "chain OUT IN LENGTH INVERTED", for the flush
simulation. A scan flop counts one cycle; an inverter or a flop with only
QN inverts the data.
"""

import argparse
import re
import sys

from check_clock_gating import Level
from check_netlist import NetlistError, find_top, read_liberty, read_netlists


def scan_pins(cell):
    """Scan input and output of a mux-scan flop, and whether the output
    inverts the scan input, or None for any other cell."""
    if not cell.is_flop or "SI" not in cell.directions or "SE" not in cell.directions:
        return None
    outputs = cell.outputs()
    shift = re.search(r"SE\s*\*\s*(!?)SI\b", cell.next_state.replace("(", " ").replace(")", " "))
    if len(outputs) != 1 or not shift or len(cell.state) != 2:
        raise NetlistError(f"cannot tell the scan path of {cell.name}")
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function == cell.state[0]:
        inverting = False
    elif function in (cell.state[1], "!" + cell.state[0]):
        inverting = True
    else:
        raise NetlistError(f"cannot tell the polarity of {cell.name}/{outputs[0]}")
    return "SI", outputs[0], inverting != (shift.group(1) == "!")


class ChainTracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.levels = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def trace(self, module, bit, flops):
        """Follow a scan net back to an input port of the module.
        Returns (port bit, cycles, inversions)."""
        cycles = 0
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"{module}: scan path loops at {bit}")
            seen.add(bit)
            driver = self.level(module).driver(bit)
            kind = driver[0]
            if kind == "port":
                return driver[1], cycles, inversions
            if kind == "constant":
                raise NetlistError(f"{module}: scan path is tied to {bit}")
            if kind == "none":
                raise NetlistError(f"{module}: scan path net {bit} has no driver")
            if kind == "module":
                instance, inner = driver[1], driver[2]
                port_bit, inner_cycles, inner_inversions = self.trace(instance.master, inner, flops)
                cycles += inner_cycles
                inversions += inner_inversions
                child = self.modules[instance.master]
                port, index = self.port_position(child, port_bit)
                bit = instance.pins[port][index]
                continue
            instance, pin = driver[1], driver[2]
            cell = self.cells[instance.master]
            pins = scan_pins(cell)
            if pins is not None:
                scan_in, scan_out, inverting = pins
                if pin != scan_out:
                    raise NetlistError(f"{module}: scan path leaves {instance.name} by {pin}")
                flops.append(f"{module}/{instance.name}")
                cycles += 1
                inversions += inverting
                bit = instance.pins[scan_in][0]
            elif cell.is_buffer_or_inverter():
                input_pin = cell.inputs()[0]
                inversions += cell.functions[pin].replace(" ", "").strip("()").startswith("!")
                bit = instance.pins[input_pin][0]
            else:
                raise NetlistError(f"{module}: scan path stops at {instance.master} {instance.name}/{pin}")

    @staticmethod
    def port_position(module, bit):
        for port in module.ports:
            bits = module.bits(port)
            if bit in bits:
                return port, bits.index(bit)
        raise NetlistError(f"{module.name}: {bit} is not a port bit")


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        modules = read_netlists(options.netlists)
        top = modules[find_top(modules, options.top)]
        inputs = top.bits(options.scan_in)
        outputs = top.bits(options.scan_out)
        if options.scan_in not in top.directions or options.scan_out not in top.directions:
            raise NetlistError(f"{top.name} has no {options.scan_in} and {options.scan_out} ports")
        tracer = ChainTracer(modules, cells)
        used = {}
        for output in outputs:
            flops = []
            port_bit, cycles, inversions = tracer.trace(top.name, output, flops)
            if port_bit not in inputs:
                raise NetlistError(f"chain at {output} starts at {port_bit}, not a scan input")
            if cycles == 0:
                raise NetlistError(f"chain at {output} holds no scan flop")
            if port_bit in used:
                raise NetlistError(f"{output} and {used[port_bit]} both start at {port_bit}")
            used[port_bit] = output
            print(f"chain {bit_index(output)} {bit_index(port_bit)} {cycles} {inversions % 2}")
    except NetlistError as error:
        print(f"check_scan_chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
