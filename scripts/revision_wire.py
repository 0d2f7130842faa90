#!/usr/bin/env python3
"""Wire of a metal-only change by layer

Compare the NETS sections of the start and final DEFs: list every net whose entry differs, and give the
wire length and vias of those nets by layer in each DEF, so that the wire added and removed can be read.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                nets[name] = []
            nets[name].append(line.strip())
    return nets


# Length of each routed path by layer, in um, and the vias by name
def measure(entry, units):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    text = " ".join(entry)
    if "+ ROUTED" not in text:
        return lengths, vias
    for path in re.split(r"\+ ROUTED|\bNEW\b", text.split("+ ROUTED", 1)[1]):
        words = path.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", path)
        last = None
        for x, y in points:
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
        for word in words[1:]:
            if word.lower().startswith("via"):
                vias[word] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    print(f"revision_wire: {len(changed)} nets differ between {args.start} and {args.final}")
    totals = {"start": defaultdict(float), "final": defaultdict(float)}
    via_totals = {"start": defaultdict(int), "final": defaultdict(int)}
    for name in changed:
        row = []
        for label, nets in (("start", start), ("final", final)):
            lengths, vias = measure(nets.get(name, []), args.units)
            for layer, value in lengths.items():
                totals[label][layer] += value
            for via, count in vias.items():
                via_totals[label][via] += count
            row.append(f"{label} {sum(lengths.values()):.1f} um")
        state = "new" if name not in start else "removed" if name not in final else "rerouted"
        print(f"revision_wire: {name} {state}, " + ", ".join(row))
    layers = sorted(set(totals["start"]) | set(totals["final"]))
    for layer in layers:
        before = totals["start"][layer]
        after = totals["final"][layer]
        print(f"revision_wire: {layer} removed {before:.1f} um, added {after:.1f} um, net {after - before:+.1f} um")
    for via in sorted(set(via_totals["start"]) | set(via_totals["final"])):
        print(f"revision_wire: {via} removed {via_totals['start'][via]}, added {via_totals['final'][via]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
