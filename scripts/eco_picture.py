#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay


def sizes(lefs):
    found = {}
    for path in lefs:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                found[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def components(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS", text, re.S).group(1)
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.S):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    return cells, [int(v) / units for v in die.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("output")
    args = parser.parse_args()

    size = sizes(args.lef)
    start, _ = components(args.start)
    final, die = components(args.final)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    kept = layout.layer(1, 0)
    added = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(*die))
    counts = {"kept": 0, "added": 0}
    for name, (master, x, y, orient) in final.items():
        if re.search(r"FILLER|TAPCELL|DECAP", master):
            continue
        if master not in size:
            sys.exit(f"eco_picture: no LEF size for {master}")
        width, height = size[master]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        layer = kept if name in start else added
        counts["kept" if name in start else "added"] += 1
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for layer, color, dither in ((kept, 0xc8c8c8, 0), (added, 0xd01010, 0), (outline, 0x000000, 1)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"eco_picture: {counts['kept']} start cells, {counts['added']} new cells")


if __name__ == "__main__":
    main()
