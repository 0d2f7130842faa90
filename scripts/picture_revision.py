#!/usr/bin/env python3
"""Picture of a metal-only revision: the routed block's cells, the used spare cells and the changed nets.

Usage: picture_revision.py FINAL_DEF NETS_FILE USED_CELLS OUTPUT.png ZOOM.png X0,Y0,X1,Y1 LEF...

Cells are drawn as their boxes and macros filled. The used cells are red squares, and the changed nets'
wiring is drawn by layer (M2 green, M3 blue, M4 orange). The second picture shows the window X0,Y0,X1,Y1 in um.
"""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

WIRE_LAYERS = {"M1": (10, 0x808080), "M2": (11, 0x20a020), "M3": (12, 0x2050e0), "M4": (13, 0xe08000)}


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


# Components, die and the wiring of the named nets
def read_def(path, nets):
    units = 1000
    die = None
    components = []
    wiring = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / units,
                                   int(match.group(4)) / units, match.group(5)))
        elif section == "nets":
            if line.lstrip().startswith("- "):
                current = line.split()[1]
            if current in nets:
                for layer, points in re.findall(r"(M\d) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", line):
                    path = []
                    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                        last = path[-1] if path else (0, 0)
                        path.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                    if len(path) > 1:
                        wiring.setdefault(layer, []).append(path)
    return die, components, wiring


def save(layout, layers, outputs):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for layer, fill, frame in layers:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    for output, box in outputs:
        if box:
            view.zoom_box(box)
        else:
            view.zoom_fit()
        view.save_image(output, 1200, 1100)
        print(f"picture_revision: wrote {output}", flush=True)


def main():
    def_path, nets_path, used_text, output, zoom_output, window = sys.argv[1:7]
    sizes = lef_sizes(sys.argv[7:])
    nets = {line.strip() for line in open(nets_path) if line.strip()}
    used = set(used_text.split(","))
    print(f"picture_revision: reading {def_path}", flush=True)
    die, components, wiring = read_def(def_path, nets)
    if die is None:
        sys.exit("picture_revision: no DIEAREA in the DEF")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    used_layer = layout.layer(4, 0)
    wire_layers = {name: layout.layer(number, 0) for name, (number, _) in WIRE_LAYERS.items()}

    # Draw the die, every cell but the fill, the used cells and the changed wiring
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    polygon = kdb.DPolygon([kdb.DPoint(x, y) for x, y in die])
    top.shapes(outline).insert(kdb.DPath(list(polygon.each_point_hull()) + [polygon.point_hull(0)], 0.6))
    marked = 0
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        top.shapes(macro_layer if master.startswith("fake") else cell_layer).insert(box)
        if name in used:
            centre = box.center()
            top.shapes(used_layer).insert(kdb.DBox(centre.x - 0.9, centre.y - 0.9, centre.x + 0.9, centre.y + 0.9))
            marked += 1
    if marked != len(used):
        sys.exit(f"picture_revision: {marked} of {len(used)} used cells found")
    segments = 0
    for name, paths in wiring.items():
        if name not in wire_layers:
            continue
        for path in paths:
            top.shapes(wire_layers[name]).insert(kdb.DPath([kdb.DPoint(x, y) for x, y in path], 0.6))
            segments += 1
    if not segments:
        sys.exit("picture_revision: no wiring of the changed nets")
    print(f"picture_revision: {marked} used cells and {segments} wire segments of {len(nets)} nets", flush=True)

    layers = [(outline, 0x000000, 0x000000), (cell_layer, 0xd0d0d0, 0xd0d0d0), (macro_layer, 0x6f8fb8, 0x3f5f88)]
    layers += [(wire_layers[name], colour, colour) for name, (_, colour) in WIRE_LAYERS.items()]
    layers += [(used_layer, 0xe02020, 0xa00000)]
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    save(layout, layers, [(output, None), (zoom_output, kdb.DBox(x0, y0, x1, y1))])


if __name__ == "__main__":
    main()
