#!/usr/bin/env python3
"""Draw the floorplan of a placed or routed layout from its DEF, by KLayout."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}
CELL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")

# colours
WHITE = 0xffffff
BLACK = 0x000000
TEXT = 0x202020
CELLS = 0xbcbcbc
WIRES = 0xd4deec
MACRO_PINS = 0x404040
MACRO_COLOURS = [(0xf3e4b0, 0x8a6d1c), (0xcfe0f4, 0x28508c), (0xd6ecd0, 0x3c7830), (0xf0d4e4, 0x8c2860)]
GROUP_COLOURS = [0x6aa84f, 0xe69138, 0x8e7cc3, 0x45a5b5, 0xcc4125, 0xc9a400]
PIN_COLOURS = [0xc02828, 0x2860c0, 0x20903c, 0x9040a8, 0xd07810, 0x008080, 0x806020]

# KLayout's sans font draws capitals 1.1 times the text size high, and no
# character is wider than 0.9 times the size.
FONT = 2
FONT_CAPITAL = 1.1
FONT_ADVANCE = 0.9

# sizes in pixels
TEXT_PX = 9
TITLE_PX = 12
LANE_PX = 12
TICK_PX = 6
PAD_PX = 8


def fail(message):
    sys.exit(f"layout_picture: {message}")


def statements(lines, path):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        fail(f"{path}: unterminated statement {' '.join(buffer)[:80]}")


def read_def(path):
    """Units, die, regions, components and signal pins of a DEF."""
    units = die = None
    sections = defaultdict(list)
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section:
                if words[:2] == ["END", section]:
                    section = None
                else:
                    sections[section].append(line)
            elif not words:
                continue
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS"):
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: the die is not a rectangle")
                die = db.Box(*numbers)
            elif words[0] == "NETS":
                break
    if section:
        fail(f"{path}: ends inside {section}")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")

    regions = {}
    for statement in statements(sections["REGIONS"], path):
        match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", statement)
        if not match:
            fail(f"{path}: unparsed region {statement[:80]}")
        numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        regions[match.group(1)] = [db.Box(*numbers[i:i + 4]) for i in range(0, len(numbers), 4)]

    components = []
    for statement in statements(sections["COMPONENTS"], path):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            fail(f"{path}: unplaced or unparsed component {statement[:80]}")
        name, master, x, y, orient = match.groups()
        region = re.search(r"\+ REGION (\S+)", statement)
        components.append({"name": name.replace("\\", ""), "master": master, "x": int(x), "y": int(y),
                           "orient": orient, "region": region.group(1) if region else None})
    if not components:
        fail(f"{path}: no components")

    # Supply pins are left out with the mesh.
    pins = []
    for statement in statements(sections["PINS"], path):
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        name = re.match(r"- (\S+)", statement)
        shape = re.search(r"\+ LAYER \S+ (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not (name and shape and place):
            fail(f"{path}: unplaced or unparsed pin {statement[:80]}")
        trans = db.Trans(ORIENTS[place.group(3)], int(place.group(1)), int(place.group(2)))
        pins.append((name.group(1).replace("\\", ""), trans * db.Box(*[int(value) for value in shape.groups()])))
    return 1 / units, die, regions, components, pins


def read_lefs(paths, dbu):
    """Class, size, origin and signal pin boxes of every LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = {"class": "", "size": None, "origin": (0, 0), "pins": []}
                    macros[name] = macro
                elif macro is None:
                    continue
                elif words == ["END", name]:
                    if macro["size"] is None:
                        fail(f"{path}: macro {name} has no SIZE")
                    macro = pin = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (round(float(words[1]) / dbu), round(float(words[2]) / dbu))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "boxes": []}
                elif words[0] == "OBS":
                    pin = None
                elif pin is None:
                    continue
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "RECT":
                    pin["boxes"].append(db.Box(*[round(float(value) / dbu) for value in words[-4:]]))
                elif words == ["END", pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        macro["pins"].extend(pin["boxes"])
                    pin = None
    return macros


def placement(macro, component):
    """Transformation from a macro's own frame into the die."""
    turn = db.Trans(ORIENTS[component["orient"]])
    box = turn * db.Box(0, 0, *macro["size"])
    origin = db.Trans(-macro["origin"][0], -macro["origin"][1])
    return db.Trans(component["x"] - box.left, component["y"] - box.bottom) * turn * origin


def read_wires(path, lefs, layers):
    """Signal routing of a DEF on the given layers, without the supply nets and vias."""
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    for option in ("special_routing", "via_geometry", "lef_pins", "obstructions", "blockages",
                   "cell_outlines", "regions", "pins", "labels"):
        setattr(config, f"produce_{option}", False)
    config.produce_routing = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(path, options)
    wires = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name in layers:
            wires.insert(layout.top_cell().begin_shapes_rec(index))
    return wires


class Canvas:
    """Drawing layers of one picture, at a scale in micrometres a pixel."""

    def __init__(self, dbu, scale):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.scale = scale
        self.layers = {}
        self.styles = {}
        self.extent = db.Box()

    def shapes(self, name, fill=None, frame=None, pattern=0):
        """Shapes of a drawing layer; the layers are drawn in the order they were made."""
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
            self.styles[name] = (fill, fill if frame is None else frame, pattern)
        return self.top.shapes(self.layers[name])

    def box(self, name, box, **style):
        self.shapes(name, **style).insert(box)
        self.extent += box

    def px(self, pixels):
        return round(pixels * self.scale / self.layout.dbu)

    def text_length(self, string, pixels):
        return self.px(pixels * len(string) * FONT_ADVANCE / FONT_CAPITAL)

    def text(self, string, x, y, pixels, colour=TEXT, rotate=False, halign=0, valign=0):
        """Text with capitals the given pixels high. halign and valign are 0 for
        left or bottom, 1 for centre and 2 for right or top."""
        text = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
        text.font = FONT
        text.size = self.px(pixels / FONT_CAPITAL)
        text.halign = (db.HAlign.HAlignLeft, db.HAlign.HAlignCenter, db.HAlign.HAlignRight)[halign]
        text.valign = (db.VAlign.VAlignBottom, db.VAlign.VAlignCenter, db.VAlign.VAlignTop)[valign]
        self.shapes(f"text_{colour:06x}", colour).insert(text)

        # A text has no extent in the layout, so it is estimated.
        length = self.text_length(string, pixels)
        height = self.px(pixels * 1.4)
        along = -length * halign // 2
        across = -self.px(pixels) * valign // 2 - self.px(pixels * 0.3)
        if rotate:
            self.extent += db.Box(x - across - height, y + along, x - across, y + along + length)
        else:
            self.extent += db.Box(x + along, y + across, x + along + length, y + across + height)


def draw(canvas, die, regions, components, pins, macros, wires, groups, title):
    canvas.shapes("wires", WIRES).insert(wires)
    canvas.shapes("cells", CELLS)
    canvas.box("die", die, fill=WHITE, frame=BLACK, pattern=1)
    draw_cells(canvas, regions, components, macros, groups)
    masters = draw_macros(canvas, components, macros)
    draw_pins(canvas, die, pins)

    size = f"{die.width() * canvas.layout.dbu:.1f} x {die.height() * canvas.layout.dbu:.1f} um"
    canvas.text(f"{title}, {size}", canvas.extent.left, canvas.extent.top + canvas.px(PAD_PX), TITLE_PX)

    legend = [(f"macro_{master}", text) for master, text in masters]
    legend += [("macro_pins", "macro pins"), ("cells", "standard cells")]
    legend += [(f"cells_{name}", f"region {name}") for name in sorted(regions)]
    legend += [(f"cells_{label}", label) for label, _, _ in groups]
    legend += [("wires", "signal wires")]
    draw_legend(canvas, die, legend)


def draw_cells(canvas, regions, components, macros, groups):
    """Standard cells, coloured by their region or group, and the regions' outlines."""
    colours = {}
    for name in sorted(regions) + [label for label, _, _ in groups]:
        colours[name] = GROUP_COLOURS[len(colours) % len(GROUP_COLOURS)]
        canvas.shapes(f"cells_{name}", colours[name])

    for component in components:
        macro = macros[component["master"]]
        if macro["class"] not in CELL_CLASSES:
            continue
        box = placement(macro, component) * db.Box(0, 0, *macro["size"])
        layer = component["region"]
        for label, patterns, key in groups:
            if any(fnmatch.fnmatchcase(component[key], pattern) for pattern in patterns):
                layer = label
                break
        canvas.shapes(f"cells_{layer}" if layer else "cells").insert(box)

    for name in sorted(regions):
        for box in regions[name]:
            canvas.box(f"region_{name}", box, fill=colours[name], pattern=1)
        box = regions[name][0]
        canvas.text(name, box.left + canvas.px(3), box.top - canvas.px(3), TEXT_PX - 1,
                    colour=darker(colours[name]), valign=2)


def draw_macros(canvas, components, macros):
    """Macros with their pins and names. Macros of one master carry only the
    part of their instance names that differs, and the legend gives the rest."""
    instances = defaultdict(list)
    for component in components:
        if macros[component["master"]]["class"].startswith("BLOCK"):
            instances[component["master"]].append(component)

    legend = []
    for number, master in enumerate(sorted(instances)):
        fill, frame = MACRO_COLOURS[number % len(MACRO_COLOURS)]
        names = [component["name"].split(".") for component in instances[master]]
        head = common_length(names)
        tail = common_length([parts[::-1] for parts in names]) if len(names) > 1 else 0
        middle = re.sub(r"\[\d+\]", "[*]", ".".join(names[0][head:len(names[0]) - tail]))
        pattern = ".".join(names[0][:head] + [middle] + names[0][len(names[0]) - tail:])
        legend.append((master, f"{master} ({len(names)}): {pattern}"))

        macro = macros[master]
        for component, parts in zip(instances[master], names):
            trans = placement(macro, component)
            box = trans * db.Box(0, 0, *macro["size"])
            canvas.box(f"macro_{master}", box, fill=fill, frame=frame)
            for pin in macro["pins"]:
                canvas.shapes("macro_pins", MACRO_PINS).insert((trans * pin).enlarged(canvas.px(1.5)) & box)
            macro_label(canvas, parts[head:len(parts) - tail], box)
    return legend


def common_length(names):
    """Number of leading parts that all names share, leaving each at least one of its own."""
    length = 0
    while all(len(parts) > length + 1 for parts in names) and len({parts[length] for parts in names}) == 1:
        length += 1
    return length


def macro_label(canvas, parts, box):
    """Name inside a macro, in as few lines and as large as the box allows."""
    best = None
    for rotate in (False, True):
        along = (box.height() if rotate else box.width()) / canvas.px(1)
        across = (box.width() if rotate else box.height()) / canvas.px(1)
        for count in range(1, min(len(parts), 4) + 1):
            lines = split_name(parts, count)
            longest = max(len(line) for line in lines)
            pixels = min(0.85 * along * FONT_CAPITAL / (FONT_ADVANCE * longest), 0.7 * across / (1.6 * count), 13)
            if best is None or pixels > best[0] * 1.1:
                best = (pixels, lines, rotate)
    pixels, lines, rotate = best
    pitch = canvas.px(pixels * 1.6)
    centre = box.center()
    for number, line in enumerate(lines):
        offset = round(((len(lines) - 1) / 2 - number) * pitch)
        x, y = (centre.x - offset, centre.y) if rotate else (centre.x, centre.y + offset)
        canvas.text(line, x, y, pixels, rotate=rotate, halign=1, valign=1)


def split_name(parts, count):
    """Parts of a hierarchical name joined into count lines of similar length."""
    target = len(".".join(parts)) / count
    lines = [parts[0]]
    for index, part in enumerate(parts[1:], 1):
        left = len(parts) - index
        if len(lines) < count and (len(lines[-1]) + len(part) / 2 > target or left <= count - len(lines)):
            lines[-1] += "."
            lines.append(part)
        else:
            lines[-1] += "." + part
    return lines


def draw_pins(canvas, die, pins):
    """Pins as ticks outside the die, in one lane for each name prefix on a side."""
    groups = defaultdict(list)
    for name, box in pins:
        distances = {"W": box.left - die.left, "E": die.right - box.right,
                     "S": box.bottom - die.bottom, "N": die.top - box.top}
        side = min(distances, key=distances.get)
        groups[(side, re.split(r"[_\[]", name)[0])].append((name, box))

    for side in "WENS":
        vertical = side in "WE"
        lanes = sorted(((prefix, members) for (where, prefix), members in groups.items() if where == side),
                       key=lambda group: min(box.bottom if vertical else box.left for _, box in group[1]))
        for lane, (prefix, members) in enumerate(lanes):
            colour = PIN_COLOURS[sorted(groups).index((side, prefix)) % len(PIN_COLOURS)]
            inner = canvas.px(4 + lane * LANE_PX)
            outer = inner + canvas.px(TICK_PX)
            for _, box in members:
                middle = box.center().y if vertical else box.center().x
                half = max(canvas.px(0.6), (box.height() if vertical else box.width()) // 2)
                tick = {"W": db.Box(die.left - outer, middle - half, die.left - inner, middle + half),
                        "E": db.Box(die.right + inner, middle - half, die.right + outer, middle + half),
                        "S": db.Box(middle - half, die.bottom - outer, middle + half, die.bottom - inner),
                        "N": db.Box(middle - half, die.top + inner, middle + half, die.top + outer)}[side]
                canvas.box(f"pins_{colour:06x}", tick, fill=colour)

            # group name ahead of its first pin
            label = members[0][0] if len(members) == 1 else f"{prefix}_* ({len(members)})"
            low = min(box.bottom if vertical else box.left for _, box in members) - canvas.px(4)
            middle = (inner + outer) // 2
            if side == "N":
                canvas.text(label, low, die.top + middle, TEXT_PX, colour, halign=2, valign=1)
            elif side == "S":
                canvas.text(label, low, die.bottom - middle, TEXT_PX, colour, halign=2, valign=1)
            else:
                x = die.left - middle if side == "W" else die.right + middle
                canvas.text(label, x, low, TEXT_PX, colour, rotate=True, halign=2, valign=1)


def draw_legend(canvas, die, entries):
    """Swatches and their meaning below the picture, in rows as wide as the die."""
    x = die.left
    y = canvas.extent.bottom - canvas.px(PAD_PX)
    size = canvas.px(TEXT_PX)
    for layer, text in entries:
        if layer not in canvas.layers or canvas.shapes(layer).is_empty():
            continue
        step = size + canvas.px(4) + canvas.text_length(text, TEXT_PX)
        if x > die.left and x + step > die.right:
            x = die.left
            y -= canvas.px(TEXT_PX * 1.8)
        fill, frame, _ = canvas.styles[layer]
        canvas.box(f"legend_{layer}", db.Box(x, y - size, x + size, y),
                   fill=fill, frame=frame if frame != fill else darker(fill))
        canvas.text(text, x + size + canvas.px(4), y - size // 2, TEXT_PX, valign=1)
        x += step + canvas.px(12)


def darker(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.6) << shift for shift in (16, 8, 0))


def render(canvas, path, width):
    box = canvas.extent.enlarged(canvas.px(PAD_PX))
    height = round(width * box.height() / box.width())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(canvas.layout, False)
    view.clear_layers()

    # texts over all shapes
    for name in sorted(canvas.layers, key=lambda name: name.startswith("text_")):
        fill, frame, pattern = canvas.styles[name]
        node = lay.LayerPropertiesNode()
        node.source_layer_index = canvas.layers[name]
        node.source_cellview = 0
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        if name.startswith("text_"):
            # no frame, which would mark each text's origin with a dot
            node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Three times oversampling keeps the thin strokes of small text, such
    # as underscores.
    view.save_image_with_options(path, width, height, 0, 3, 0, box.to_dtype(canvas.layout.dbu), False)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=900, help="width in pixels")
    parser.add_argument("--wires", nargs="*", default=[f"M{number}" for number in range(1, 8)],
                        help="signal routing layers drawn faintly, none for a bare floorplan")
    parser.add_argument("--group", nargs="*", default=[], metavar="LABEL=PATTERN[,PATTERN]",
                        help="standard cells whose instance names match, coloured as one group")
    parser.add_argument("--master-group", nargs="*", default=[], metavar="LABEL=PATTERN[,PATTERN]",
                        help="standard cells whose cell names match, coloured as one group ahead of --group")
    args = parser.parse_args()

    missing = [path for path in [args.def_file] + args.lef if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    groups = []
    for key, entries in (("master", args.master_group), ("name", args.group)):
        for entry in entries:
            label, _, patterns = entry.partition("=")
            if not label or not patterns:
                fail(f"group {entry} is not LABEL=PATTERN")
            groups.append((label, patterns.split(","), key))

    dbu, die, regions, components, pins = read_def(args.def_file)
    macros = read_lefs(args.lef[1:], dbu)
    unknown = sorted({component["master"] for component in components} - set(macros))
    if unknown:
        fail(f"no LEF macro for {' '.join(unknown[:5])}")
    wires = db.Region()
    if args.wires:
        wires = read_wires(args.def_file, args.lef, args.wires)
        if wires.is_empty():
            fail(f"{args.def_file}: no signal wires on {' '.join(args.wires)}")

    # Labels and ticks are sized in pixels, so the picture is drawn three
    # times for its scale to settle.
    scale = die.width() * dbu / (args.width * 0.8)
    for _ in range(3):
        canvas = Canvas(dbu, scale)
        draw(canvas, die, regions, components, pins, macros, wires, groups, args.title)
        scale = canvas.extent.enlarged(canvas.px(PAD_PX)).width() * dbu / args.width

    height = render(canvas, args.out, args.width)
    print(f"layout_picture: {args.out}: {args.width} x {height} px, {len(components)} components, "
          f"{len(pins)} signal pins")


if __name__ == "__main__":
    main()
