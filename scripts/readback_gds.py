#!/usr/bin/env python3
"""Layout view read-back."""
import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--top", default="jericho_scl")
parser.add_argument("--allow-empty", default="fake.*",
                    help="regular expression of cells that the merge may leave without layout")
args = parser.parse_args()

failures = 0


def check(name, ok, detail):
    global failures
    print("%-4s  %-16s %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


# Read the outline and the macro instances of the routed block
macros = {}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            outline = [float(v) / units for v in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match and re.fullmatch(args.allow_empty, match.group(2)):
                macros[match.group(2)] = macros.get(match.group(2), 0) + 1
width, height = max(outline[0::2]), max(outline[1::2])
inner = [(x, y) for x, y in zip(outline[0::2], outline[1::2]) if 0 < x < width and 0 < y < height]
notch_x, notch_y = inner[0] if len(inner) == 1 else (width, height)
print("block: %.3f x %.3f um, notch from (%.3f, %.3f); macros in the layout: %s"
      % (width, height, notch_x, notch_y, ", ".join("%s %d" % item for item in sorted(macros.items()))))

# Read the stream as the top's merge would
layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
check("top_cell", tops == [args.top], "top cells: %s" % " ".join(tops))
if args.top not in tops:
    print("readback_gds: FAIL no top cell %s" % args.top)
    sys.exit(1)
top = layout.cell(args.top)

box = top.dbbox()
check("bounding_box", abs(box.left) < 0.001 and abs(box.bottom) < 0.001
      and abs(box.right - width) < 0.001 and abs(box.top - height) < 0.001,
      "(%.3f, %.3f) to (%.3f, %.3f), layout box %.3f x %.3f" % (box.left, box.bottom, box.right, box.top,
                                                                  width, height))

# References of the top cell, and the cells that carry no geometry
references = {}
for instance in top.each_inst():
    name = instance.cell.name
    references[name] = references.get(name, 0) + instance.size()
empty = sorted(name for name in references if layout.cell(name).bbox().empty())
unexpected = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
print("      %d cell references to %d cells" % (sum(references.values()), len(references)))
for name in sorted(macros):
    cell = layout.cell(name)
    state = "no cell" if cell is None else "no geometry" if cell.bbox().empty() else "with geometry"
    print("      %-20s %2d references in the stream, %2d in the layout, %s"
          % (name, references.get(name, 0), macros[name], state))
check("macro_references", all(references.get(name, 0) == count for name, count in macros.items()) and macros,
      "every macro instance of the layout is referenced by its own name")
check("empty_cells", not unexpected,
      "cells without geometry: %s; outside the allowed macros: %s"
      % (" ".join(empty) or "none", " ".join(unexpected) or "none"))

# Nothing may reach into the notch
notch = kdb.DBox(notch_x + 0.001, notch_y + 0.001, width, height).to_itype(layout.dbu)
in_notch = []
for layer in layout.layer_indexes():
    inside = kdb.Region(top.begin_shapes_rec_overlapping(layer, notch)) & kdb.Region(notch)
    if not inside.is_empty():
        in_notch.append("%s (%.3f um2)" % (layout.get_info(layer), inside.area() * layout.dbu ** 2))
check("notch_free", not in_notch, "layers with geometry in the notch: %s" % (" ".join(in_notch) or "none"))

if failures:
    print("readback_gds: FAIL %d checks" % failures)
    sys.exit(1)
print("readback_gds: PASS")
