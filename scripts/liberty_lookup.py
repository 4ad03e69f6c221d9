#!/usr/bin/env python3
# Read one table of a block's Liberty view at given slews and load
import argparse
import re
import sys


def fail(message):
    sys.exit(f"liberty_lookup: {message}")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces")


def groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        end = block_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def own_text(body):
    # the group's own attributes, without those of its tables
    return re.sub(r"\{[^{}]*\}", "", body)


def indices(body):
    found = {}
    for name in ("index_1", "index_2"):
        match = re.search(rf"{name}\s*\(\s*\"([^\"]*)\"\s*\)", body)
        if match:
            found[name] = numbers(match.group(1))
    return found


def interpolate(axis, point):
    # bracketing pair and weight, extrapolating linearly past either end
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and point > axis[upper]:
        upper += 1
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(rows, axis_1, axis_2, point_1, point_2):
    lower_1, upper_1, weight_1 = interpolate(axis_1, point_1)
    if axis_2 is None:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[lower_1] + weight_1 * (line[upper_1] - line[lower_1])
    lower_2, upper_2, weight_2 = interpolate(axis_2, point_2)

    def along_2(row):
        return row[lower_2] + weight_2 * (row[upper_2] - row[lower_2])

    near, far = along_2(rows[lower_1]), along_2(rows[upper_1])
    return near + weight_1 * (far - near)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("pin")
    parser.add_argument("--related", default=None, help="related pin of the timing group")
    parser.add_argument("--type", required=True, help="timing_type, e.g. setup_rising or rising_edge")
    parser.add_argument("--table", required=True, help="e.g. rise_constraint, cell_fall")
    parser.add_argument("--early", action="store_true", help="the group with an sdf_cond")
    parser.add_argument("--late", action="store_true", help="the group without an sdf_cond")
    parser.add_argument("--at", type=float, nargs="+", required=True,
                        help="index_1 and, for a two-dimensional table, index_2")
    args = parser.parse_args()

    try:
        text = open(args.lib).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)

    templates = {name: indices(body) for name, body in groups(text, "lu_table_template")}
    pins = [body for name, body in groups(text, "pin") if name == args.pin]
    if len(pins) != 1:
        fail(f"{len(pins)} pins named {args.pin} in {args.lib}")

    # the timing group
    chosen = []
    for _, body in groups(pins[0], "timing"):
        own = own_text(body)
        if attribute(own, "timing_type") != args.type:
            continue
        if args.related and attribute(own, "related_pin") != args.related:
            continue
        has_condition = attribute(own, "sdf_cond") is not None
        if (args.early and not has_condition) or (args.late and has_condition):
            continue
        chosen.append(body)
    if len(chosen) != 1:
        fail(f"{len(chosen)} timing groups of type {args.type} on {args.pin}; give --related, --early or --late")

    tables = list(groups(chosen[0], args.table))
    if len(tables) != 1:
        fail(f"{len(tables)} tables {args.table} in that group")
    template, table = tables[0]
    axes = dict(templates.get(template, {}))
    axes.update(indices(table))
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if template != "scalar" and "index_1" not in axes:
        fail(f"no index_1 for template {template}")
    if values is None:
        fail("table without values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]

    if template == "scalar":
        print(f"{args.pin} {args.type} {args.table}: {rows[0][0]:.1f} (scalar)")
        return
    axis_1, axis_2 = axes["index_1"], axes.get("index_2")
    if len(args.at) != (2 if axis_2 else 1):
        fail(f"table {template} has {2 if axis_2 else 1} indices, {len(args.at)} given")
    value = lookup(rows, axis_1, axis_2, args.at[0], args.at[1] if axis_2 else None)

    notes = []
    for name, axis, point in (("index_1", axis_1, args.at[0]), ("index_2", axis_2, args.at[-1])):
        if axis and not axis[0] <= point <= axis[-1]:
            notes.append(f"{name} {point} outside {axis[0]} to {axis[-1]}, extrapolated")
    at = ", ".join(f"{point:g}" for point in args.at)
    print(f"{args.pin} {args.type} {args.table} at ({at}): {value:.1f}" + "".join(f"; {note}" for note in notes))


if __name__ == "__main__":
    main()
