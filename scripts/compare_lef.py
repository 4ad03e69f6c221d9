#!/usr/bin/env python3
"""Compare a level's LEF view with a reference view in outline and pins.

Prints "CHECK lef_LEVEL PASS ..." or "CHECK lef_LEVEL FAIL ..." and exits 1
on any difference in the macro's name, CLASS, SIZE or SYMMETRY, in the pins'
order, or in a pin's DIRECTION, USE or port shapes on each layer. OBS and
every other statement may differ. A line that cannot be read fails.

    compare_lef.py --level beam_tile REFERENCE.lef CANDIDATE.lef
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


# statements read and then not compared
LIBRARY_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIPPED = {"FOREIGN", "ORIGIN", "SITE", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "PROPERTY", "DENSITY"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
               "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL",
               "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "PROPERTY",
               "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def statements(path):
    """(line number, words) of every statement, comments removed."""
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield number, words


def numbers(words, count, where):
    values = words[1:]
    if values[-1:] == [";"]:
        values = values[:-1]
    if len(values) != count:
        raise Unreadable(f"{where}: {' '.join(words)}")
    try:
        return tuple(Decimal(value) for value in values)
    except InvalidOperation:
        raise Unreadable(f"{where}: {' '.join(words)}") from None


def shape(words, where):
    """A RECT as its corners in order, a POLYGON as its points."""
    kind = words[0]
    rest = [word for word in words[1:] if word != ";"]
    if rest[:1] == ["MASK"]:
        rest = rest[2:]
    if kind == "RECT":
        x1, y1, x2, y2 = numbers(["RECT"] + rest, 4, where)
        return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(rest) < 6 or len(rest) % 2:
        raise Unreadable(f"{where}: {' '.join(words)}")
    return ("POLYGON",) + numbers(["POLYGON"] + rest, len(rest), where)


def read_lef(path):
    """The first macro of a LEF file: name, class, size, symmetry and pins."""
    macro = None
    pin = None
    port = None
    layer = None
    block = None
    state = "library"
    for number, words in statements(path):
        where = f"{path} line {number}"
        keyword = words[0]
        if state == "library":
            if keyword in LIBRARY_SKIPPED:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "PROPERTYDEFINITIONS":
                state = "definitions"
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "class": None, "size": None, "symmetry": None, "pins": []}
                state = "macro"
            elif keyword == "MACRO":
                raise Unreadable(f"{where}: a second macro, {' '.join(words)}")
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: {' '.join(words)}")
        elif state in ("units", "definitions"):
            if keyword == "END":
                state = "library"
        elif state == "macro":
            if keyword in MACRO_SKIPPED:
                continue
            if keyword == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise Unreadable(f"{where}: {' '.join(words)}")
                macro["size"] = numbers([keyword, words[1], words[3]], 2, where)
            elif keyword == "SYMMETRY":
                macro["symmetry"] = " ".join(sorted(word for word in words[1:] if word != ";"))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": {}, "ports": 0}
                macro["pins"].append(pin)
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "library"
            else:
                raise Unreadable(f"{where}: {' '.join(words)}")
        elif state == "pin":
            if keyword in PIN_SKIPPED:
                continue
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "USE":
                pin["use"] = " ".join(word for word in words[1:] if word != ";")
            elif words == ["PORT"]:
                pin["ports"] += 1
                port = {}
                layer = None
                state = "port"
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: {' '.join(words)}")
        elif state == "port":
            if keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                pin["shapes"].setdefault(layer, []).append(shape(words, where))
            elif keyword == "VIA":
                rest = [word for word in words[1:] if word != ";"]
                if rest[:1] == ["MASK"]:
                    rest = rest[2:]
                if len(rest) != 3:
                    raise Unreadable(f"{where}: {' '.join(words)}")
                x, y = numbers(["VIA"] + rest[:2], 2, where)
                pin["shapes"].setdefault("VIA", []).append(("VIA", x, y, rest[2]))
            elif keyword == "CLASS":
                continue
            elif words == ["END"]:
                state = "pin"
            else:
                raise Unreadable(f"{where}: {' '.join(words)}")
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH"):
                raise Unreadable(f"{where}: {' '.join(words)}")
        elif state == "done":
            raise Unreadable(f"{where}: after END LIBRARY, {' '.join(words)}")
    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if state not in ("library", "done"):
        raise Unreadable(f"{path}: ends inside a {state} statement")
    if macro["size"] is None:
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
    for item in macro["pins"]:
        for shapes in item["shapes"].values():
            shapes.sort()
    return macro


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def text(item):
    if isinstance(item, tuple):
        return " ".join(str(value) for value in item)
    return str(item)


def compare(reference, candidate):
    """Every difference between the two macros, as lines of text."""
    faults = []
    for key in ("name", "class", "size", "symmetry"):
        if reference[key] != candidate[key]:
            faults.append(f"{key.upper()} {text(candidate[key])}, the reference has {text(reference[key])}")
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    candidate_pins = {pin["name"]: pin for pin in candidate["pins"]}
    for name in reference_pins:
        if name not in candidate_pins:
            faults.append(f"pin {name} is missing")
    for name in candidate_pins:
        if name not in reference_pins:
            faults.append(f"pin {name} is not in the reference")
    common_reference = [pin["name"] for pin in reference["pins"] if pin["name"] in candidate_pins]
    common_candidate = [pin["name"] for pin in candidate["pins"] if pin["name"] in reference_pins]
    if common_reference != common_candidate:
        index = next(i for i, (a, b) in enumerate(zip(common_reference, common_candidate)) if a != b)
        faults.append(f"pin order: {common_candidate[index]} stands where the reference has {common_reference[index]}")
    for name in common_reference:
        old = reference_pins[name]
        new = candidate_pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name}: {key.upper()} {new[key]}, the reference has {old[key]}")
        for layer in sorted(set(old["shapes"]) | set(new["shapes"])):
            old_shapes = old["shapes"].get(layer, [])
            new_shapes = new["shapes"].get(layer, [])
            if old_shapes == new_shapes:
                continue
            added = [item for item in new_shapes if item not in old_shapes]
            removed = [item for item in old_shapes if item not in new_shapes]
            detail = []
            if added:
                detail.append(f"{count(len(added), 'shape')} not in the reference, first {text(added[0])}")
            if removed:
                detail.append(f"{count(len(removed), 'shape')} of the reference missing, first {text(removed[0])}")
            if not detail:
                detail.append(f"{count(len(new_shapes), 'shape')}, the reference has {len(old_shapes)}")
            faults.append(f"pin {name} on {layer}: " + ", ".join(detail))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    name = f"lef_{arguments.level}"
    try:
        reference = read_lef(arguments.reference)
        candidate = read_lef(arguments.candidate)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"compare_lef: cannot read {error}")
        print(f"CHECK {name} FAIL cannot read the views")
        return 1
    faults = compare(reference, candidate)
    for fault in faults:
        print(f"compare_lef: differs: {fault}")
    width, height = candidate["size"]
    if faults:
        print(f"CHECK {name} FAIL {count(len(faults), 'difference')} from {arguments.reference}, first {faults[0]}")
        return 1
    shapes = sum(len(items) for pin in candidate["pins"] for items in pin["shapes"].values())
    print(f"CHECK {name} PASS {width} x {height} um, CLASS {candidate['class']}, "
          f"{len(candidate['pins'])} pins and {shapes} port shapes as in {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
