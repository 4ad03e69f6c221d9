#!/usr/bin/env python3
"""Draw a small PNG of a layout's routing layers, by KLayout."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--show", nargs="+", required=True,
                        help="layers to draw, each as layer/datatype:colour[:pattern], such as 50/0:#d03030:1")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    colours = {}
    patterns = {}
    for entry in args.show:
        source, colour, *pattern = entry.split(":")
        colours[source] = colour
        patterns[source] = int(pattern[0]) if pattern else 0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        source = properties.source.split("@")[0]
        properties.visible = source in colours
        if properties.visible:
            colour = int(colours[source].lstrip("#"), 16)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = patterns[source]
            shown += 1
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown != len(colours):
        raise SystemExit(f"layout_picture: {shown} of the layers {' '.join(colours)} found")

    box = view.cellview(0).layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
