"""Picture of a routed layout from its DEF: macro outlines drawn, routing light, chosen cells marked."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTING_COLOURS = {
    "M1": 0xd4dff0, "M2": 0xc9dcf2, "M3": 0xcdebd6, "M4": 0xf1e3c4, "M5": 0xead3ea,
    "M6": 0xf2d2d2, "M7": 0xd9d9f2, "M8": 0xe0e0e0, "M9": 0xe0e0e0,
}


def read_def_placement(path, patterns):
    """Die box, macros and instances whose names match one of patterns, from the COMPONENTS section."""
    units = None
    die = None
    macros = []
    marked = []
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master.startswith("fakeram"):
                    macros.append((name, master, int(x), int(y), orient))
                elif patterns and any(pattern.fullmatch(name.replace("\\", "")) for pattern in patterns):
                    marked.append((name, master, int(x), int(y), orient))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, macros, marked


def read_lef_sizes(paths):
    """Width and height in microns of every LEF macro."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark", help="file of instance names (one a line, * allowed) to mark")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    patterns = []
    if args.mark:
        with open(args.mark) as handle:
            for line in handle:
                name = line.strip().replace("\\", "")
                if name and not name.startswith("#"):
                    patterns.append(re.compile(".*".join(re.escape(part) for part in name.split("*"))))
        if not patterns:
            sys.exit(f"{args.mark}: no names")

    units, die, macros, marked = read_def_placement(args.def_file, patterns)
    if not macros:
        sys.exit(f"{args.def_file}: no macros found")
    unmatched = [pattern.pattern for pattern in patterns
                 if not any(pattern.fullmatch(name.replace("\\", "")) for name, *_ in marked)]
    if unmatched:
        sys.exit(f"{args.def_file}: {len(unmatched)} names of {args.mark} are not placed, first {unmatched[0]}")

    # Layout from the DEF, with the LEF's macro outlines in place of their contents
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.produce_special_routing = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Standard cells as one light region; every instance (cells, macros, vias) is then taken out,
    # because the viewer would draw a frame round each of the two million via instances
    sizes = read_lef_sizes(args.lef)
    cell_layer = layout.layer(db.LayerInfo(1002, 0, "cells"))
    cell_boxes = db.Region()
    cell_masters = {cell.cell_index() for cell in layout.each_cell()
                    if cell.name in sizes and not cell.name.startswith("fakeram")}
    for inst in top.each_inst():
        if inst.cell_index in cell_masters:
            cell_boxes.insert(inst.bbox())
    top.clear_insts()
    top.shapes(cell_layer).insert(cell_boxes.merged())

    # Macro frames and marked cells, from the DEF's placement
    scale = layout.dbu * units
    frame_layer = layout.layer(db.LayerInfo(1000, 0, "macro_frame"))
    macro_layer = layout.layer(db.LayerInfo(1003, 0, "macro"))
    mark_layer = layout.layer(db.LayerInfo(1001, 0, "marked"))
    for name, master, x, y, orient in macros + marked:
        if master not in sizes:
            sys.exit(f"master {master} not in the LEF")
        width, height = (int(size / layout.dbu) for size in sizes[master])
        if orient not in ("N", "S", "FN", "FS"):
            width, height = height, width
        left, bottom = int(x / scale), int(y / scale)
        shape = db.Box(left, bottom, left + width, bottom + height)
        if master.startswith("fakeram"):
            thickness = int(0.8 / layout.dbu)
            top.shapes(macro_layer).insert(shape)
            top.shapes(frame_layer).insert(db.Region(shape) - db.Region(shape.enlarged(-thickness, -thickness)))
        else:
            halo = int(1.5 / layout.dbu)
            top.shapes(mark_layer).insert(shape.enlarged(halo, halo))

    # Routing light and behind; macros, frames and marks on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()

    def add(layer_index, colour, dither, visible=True, width=1):
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        properties.visible = visible
        view.insert_layer(view.end_layers(), properties)

    add(cell_layer, 0xe4e4e4, 0)
    for layer_index in layout.layer_indexes():
        name = layout.get_info(layer_index).name or ""
        if name in ROUTING[:7]:
            add(layer_index, ROUTING_COLOURS[name], 9)
    add(macro_layer, 0xf6f0dc, 0)
    add(frame_layer, 0x202020, 0)
    add(mark_layer, 0xe00000, 0, width=2)
    for layer_index in layout.layer_indexes():
        name = layout.get_info(layer_index).name or ""
        if name == "OUTLINE":
            add(layer_index, 0x000000, 1, width=2)
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(2.0, 2.0))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {len(macros)} macros framed, {len(marked)} cells marked")


if __name__ == "__main__":
    main()
