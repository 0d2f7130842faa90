#!/usr/bin/env python3
"""Placement picture of the routed block with the ECO's cells marked.

Usage: picture_eco.py START_DEF FINAL_DEF OUTPUT.png LEF...

Cells are drawn as their boxes, macros filled, and every cell of the final DEF that the start DEF lacks
(the ECO's gates, flip-flops and repair buffers; fill aside) as a red square that is large enough to see at
the picture's scale.
"""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def component_names(path):
    names = set()
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            names.add(line.split()[1].replace("\\", ""))
    return names


def main():
    start_path, def_path, output = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    start = component_names(start_path)

    print(f"picture_eco: reading {def_path}", flush=True)
    units = 1000
    die = None
    components = []
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            die = [(x / units, y / units) for x, y in points]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components.append((name, match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, match.group(5)))
    if die is None:
        sys.exit("picture_eco: no DIEAREA in the DEF")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    eco_layer = layout.layer(4, 0)

    # Draw the die, then every cell but the fill, then the marks
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    polygon = kdb.DPolygon([kdb.DPoint(x, y) for x, y in die])
    top.shapes(outline).insert(kdb.DPath(list(polygon.each_point_hull()) + [polygon.point_hull(0)], 0.6))
    count = 0
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(cell_layer).insert(box)
        if name not in start:
            center = box.center()
            top.shapes(eco_layer).insert(kdb.DBox(center.x - 0.9, center.y - 0.9, center.x + 0.9, center.y + 0.9))
            count += 1
    print(f"picture_eco: {count} cells added by the ECO marked", flush=True)
    if count == 0:
        sys.exit("picture_eco: the final DEF has no cell that the start lacks")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for layer, fill, frame, pattern in ((outline, 0x000000, 0x000000, 0), (cell_layer, 0xb8b8b8, 0xb8b8b8, 0),
                                        (macro_layer, 0x6f8fb8, 0x3f5f88, 0), (eco_layer, 0xe02020, 0xa00000, 0)):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(output, 1200, 1100)
    print(f"picture_eco: wrote {output}", flush=True)


if __name__ == "__main__":
    main()
