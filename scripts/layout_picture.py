#!/usr/bin/env python3
# Layout picture of a placed level

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = ["straps", "cells", "partitions", "memories", "spares", "die"]

# Frame, fill, frame width and stipple; later kinds are drawn over earlier ones
STYLES = {
    "straps": ("#e8d2a8", "#f2e4c8", 0, 0),
    "cells": ("#6f8fbf", "#9fb7d8", 0, 0),
    "partitions": ("#2f6e3a", "#d8eedc", 2, 1),
    "memories": ("#7a1f1f", "#c85050", 1, 0),
    "spares": ("#d96a00", "#ff9a1f", 2, 0),
    "die": ("#404040", "#ffffff", 1, 1),
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Render a placed or routed DEF as a small PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF: draw a hardened block's own placement inside its instances")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    return parser.parse_args()


def read_def(def_file, lef_files):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.instance_property_name = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"layout_picture: reading {def_file}")
    layout.read(def_file, options)
    return layout


def shapes_of(layout):
    # Sort the placed instances into cells, spare cells, memories and
    # partitions, and keep the grid's top straps
    top = layout.top_cell()
    shapes = {kind: db.Region() for kind in KINDS}
    partitions = []
    for inst in top.each_inst():
        master = inst.cell.name
        if master.startswith(("VIA", "sg13g2_fill", "sg13g2_decap")):
            continue
        if master.startswith("RM_IHPSG13_"):
            shapes["memories"].insert(inst.bbox())
        elif master.startswith("sg13g2_"):
            shapes["cells"].insert(inst.bbox())
            if str(inst.property(1)).startswith("spare_c"):
                shapes["spares"].insert(inst.bbox())
        else:
            shapes["partitions"].insert(inst.bbox())
            partitions.append(inst)
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name in ("TopMetal1", "TopMetal2"):
            shapes["straps"] += db.Region(top.begin_shapes_rec(layer_index))
    spares = shapes["spares"].count()
    shapes["cells"].merge()
    shapes["spares"].merge()
    shapes["die"].insert(top.bbox())
    print(f"layout_picture: {top.name}, {len(partitions)} blocks, {shapes['memories'].count()} memories, "
          f"{spares} spare cells")
    return shapes, partitions


def main():
    arguments = parse_arguments()
    layout = read_def(arguments.def_file, arguments.lef)
    shapes, partitions = shapes_of(layout)
    die = layout.top_cell().dbbox()

    # Draw each block's own cells and memories in its place, over its outline
    for item in arguments.block:
        master, def_file = item.split("=", 1)
        inner, _ = shapes_of(read_def(def_file, arguments.lef))
        for inst in partitions:
            if inst.cell.name != master:
                continue
            for kind in ("cells", "memories", "spares"):
                shapes[kind] += inner[kind].transformed(inst.trans)

    # Copy the shapes into a flat picture with one layer a kind
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(layout.top_cell().name)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, kind in enumerate(KINDS, 1):
        canvas.shapes(picture.layer(number, 0, kind)).insert(shapes[kind])
        frame, fill, width, pattern = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.width = width
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1

    # Write the picture at the requested width, keeping the die's proportions
    width = arguments.width
    height = max(1, round(width * die.height() / die.width()))
    margin = die.width() * 0.01
    view.save_image_with_options(arguments.out, width, height, 0, 0, 0, die.enlarged(margin, margin), False)
    print(f"layout_picture: wrote {arguments.out}, {width} x {height} px, {die.width():.0f} x {die.height():.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
