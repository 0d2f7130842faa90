#!/usr/bin/env python3
"""Pin move for the floorplan check's self-test."""
import re
import sys

source, port, edge, target = sys.argv[1:5]
text = open(source).read()
corners = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
top = max(corners[1::2])
pattern = re.compile(r"(- %s \+ NET .*?(?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(port), re.S)
match = pattern.search(text)
if not match or edge != "north":
    sys.exit("cannot move %s to the %s edge" % (port, edge))
moved = "%s%d %d%s" % (match.group(1), int(match.group(2)) + 20000, top - 100, match.group(4))
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print("moved %s to the north edge in %s" % (port, target))
