#!/usr/bin/env python3
"""Notch clearing for the abstract LEF."""
import re
import sys


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if y1 < hy1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if x1 < hx1:
        parts.append((x1, low, hx1, high))
    if hx2 < x2:
        parts.append((hx2, low, x2, high))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


lef_in, def_in, lef_out = sys.argv[1:4]
lines = open(lef_in).read().split("\n")

# Read the outline, the routing layers, and the layers that wires and vias use
routing_layers = set()
used = set()
vias = set()
wire = re.compile(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\S+)")
via = re.compile(r"\)\s+(\w+)")
in_nets = False
with open(def_in) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [float(v) / units for v in re.findall(r"-?\d+", line)]
        elif line.startswith("TRACKS"):
            routing_layers.add(line.split()[-2])
        elif line.startswith(("SPECIALNETS", "NETS")):
            in_nets = True
        elif line.startswith(("END SPECIALNETS", "END NETS")):
            in_nets = False
        elif in_nets:
            used.update(wire.findall(line))
            vias.update(via.findall(line))

# The abstract lists its obstruction layers bottom up
stack = [line.split()[1] for line in lines[[l.strip() for l in lines].index("OBS"):]
         if line.split()[:1] == ["LAYER"] and line.split()[1] in routing_layers]
top = max(index for index, layer in enumerate(stack)
          if layer in used or any(name.endswith(layer) for name in vias))
free_layers = set(stack[top + 1:])
points = list(zip(values[0::2], values[1::2]))
width = max(x for x, _ in points)
height = max(y for _, y in points)
inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
if len(inner) != 1:
    sys.exit("the die outline has no single notch corner")
notch_x, notch_y = inner[0]
notch = (notch_x, notch_y, width, height)
print("abstract: notch from (%.3f, %.3f) cleared" % (notch_x, notch_y))

# The abstract obstructs the whole box, notch included. Cut every obstruction back to the L, and give
# each pin that faces the notch a free strip from its end to the notch edge, which it stops short of.
# Pins that face the notch, by layer
openings = {}
pin_layer = None
in_obs = False
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    if words[:1] == ["LAYER"]:
        pin_layer = words[1]
    if words[:1] == ["RECT"] and not in_obs:
        x1, y1, x2, y2 = (float(v) for v in words[1:5])
        if notch_x - 0.5 < x2 <= notch_x and y1 >= notch_y:
            openings.setdefault(pin_layer, []).append((x2, y1 - 0.05, notch_x, y2 + 0.05))

# Cut the obstructions, and drop those above the block's top routing layer, so that the top can
# reach the supply straps from the layer above them
result = []
in_obs = False
layer = None
cut = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    if in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
        if layer in free_layers:
            continue
    if in_obs and layer in free_layers:
        continue
    if in_obs and words[:1] == ["RECT"]:
        rects = [tuple(float(v) for v in words[1:5])]
        for hole in [notch] + openings.get(layer, []):
            rects = [part for rect in rects for part in subtract(rect, hole)]
        cut += 1
        indent = line[:len(line) - len(line.lstrip())]
        result.extend("%sRECT %.3f %.3f %.3f %.3f ;" % ((indent,) + rect) for rect in rects)
        continue
    result.append(line)
open(lef_out, "w").write("\n".join(result))
print("abstract: %d obstructions cut, %d pins opened to the notch, no obstruction on %s"
      % (cut, sum(len(v) for v in openings.values()), " ".join(sorted(free_layers)) or "no layer"))
