#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py : picture of the ECO's new cells over the 1.0 layout
# ---------------------------------------------------------------------------
"""Draw the macros, the 1.0 cells and the cells of an ECO from a DEF.

Usage: eco_picture.py DEF OUT.png PREFIX LEF...

Cells whose names begin with PREFIX are drawn in red over the grey 1.0
cells. Filler is left out. Runs under the Python that has the klayout module.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit("eco_picture: " + message)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 5:
        fail("usage: eco_picture.py DEF OUT.png PREFIX LEF...")
    def_file, png, prefix = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])

    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"no components in {def_file}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mcb")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "base", "new"], 1)}
    corners = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
    top.shapes(layers["die"]).insert(db.DPath(corners, 4.0))

    counts = {"macro": 0, "base": 0, "new": 0}
    entry = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
    for item in components.group(1).split(";"):
        match = entry.search(item)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        kind = "new" if name.lstrip("\\").startswith(prefix) else ("macro" if master.startswith("RM_") else "base")
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
    if counts["new"] == 0:
        fail(f"no cell begins with {prefix}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind, colour, dither in (("die", 0x000000, 0), ("macro", 0x6060a0, 0),
                                 ("base", 0xc8c8c8, 0), ("new", 0xe00000, 0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(kind) + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 800, int(800 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"eco_picture: {png}, {counts['macro']} macros, {counts['base']} 1.0 cells, {counts['new']} new cells")


if __name__ == "__main__":
    main()
