#!/usr/bin/env python3
"""Spare cell cover of a placed or routed DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict

KINDS = {"nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R", "inv_a": "INVx1_ASAP7_75t_R",
         "inv_b": "INVx1_ASAP7_75t_R", "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R",
         "xor2": "XOR2x1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "flop": "DFFHQNx1_ASAP7_75t_R",
         "tie": "TIELOx1_ASAP7_75t_R"}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def fail(message):
    print(f"spare_cover: FAIL {message}")
    sys.exit(1)


def read_def(path):
    units = None
    components = {}
    nets = defaultdict(list)
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS ") and section is None:
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section in ("components", "nets"):
                pending += " " + text
                if not text.endswith(";"):
                    continue
                record, pending = pending.strip(), ""
                if section == "components":
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                    if match:
                        name = match.group(1).replace("\\", "")
                        components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
                    elif "UNPLACED" not in record:
                        fail(f"unparsed component record: {record[:80]}")
                else:
                    match = re.match(r"- (\S+)", record)
                    if not match:
                        fail(f"unparsed net record: {record[:80]}")
                    net = match.group(1).replace("\\", "")
                    # Pins come before the first '+', which starts the routing and its coordinates
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0]):
                        nets[net].append((inst.replace("\\", ""), pin))
    if units is None or not components:
        fail(f"no units or no components in {path}")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--radius", type=float, default=30.0)
    parser.add_argument("--report")
    parser.add_argument("--drop-every", type=int, default=0, help="drop every Nth group, for the self-test")
    parser.add_argument("--used", default="", help="spare cells that a metal-only fix has wired in, comma-separated")
    args = parser.parse_args()

    print(f"spare_cover: reading {args.def_file}")
    units, components, nets = read_def(args.def_file)

    # Group the spares by index and check their kinds
    groups = defaultdict(dict)
    logic = []
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (master, x / units, y / units)
        elif not SKIPPED.match(master):
            logic.append((x / units, y / units))
    if not groups:
        fail("no spare cells named spare_NN_KIND")
    problems = []
    for index, cells in sorted(groups.items()):
        missing = [kind for kind in KINDS if kind not in cells]
        if missing:
            problems.append(f"group {index} lacks {', '.join(missing)}")
        for kind, (master, _, _) in cells.items():
            if KINDS.get(kind) != master:
                problems.append(f"group {index} {kind} is a {master}")

    # Every free spare pin may sit only on its group's tie net, and no used one on a tie net
    used = {name for name in args.used.split(",") if name}
    for name in sorted(used - set(components)):
        problems.append(f"used spare {name} is not in the layout")
    used_pins = defaultdict(list)
    for net, pins in nets.items():
        spare_pins = [(inst, pin) for inst, pin in pins if SPARE.match(inst)]
        if not spare_pins:
            continue
        tie_net = re.match(r"^spare_(\d+)_low$", net)
        for inst, pin in spare_pins:
            if inst in used:
                used_pins[inst].append(f"{pin} {net}")
                if tie_net and pin != "H" and pin != "L":
                    problems.append(f"used spare {inst}/{pin} is still on tie net {net}")
            elif not tie_net or SPARE.match(inst).group(1) != tie_net.group(1):
                problems.append(f"{inst}/{pin} is on net {net}")
        if tie_net and any(not SPARE.match(inst) for inst, _ in pins):
            problems.append(f"tie net {net} reaches a cell that is not a spare")

    # Distance from each logic cell to the nearest group centre
    kept = {index: cells for index, cells in groups.items()
            if not (args.drop_every and index % args.drop_every == 0)}
    centres = []
    for index, cells in kept.items():
        cells = {kind: cell for kind, cell in cells.items() if f"spare_{index:02d}_{kind}" not in used}
        if not cells:
            continue
        xs = [x for _, x, _ in cells.values()]
        ys = [y for _, _, y in cells.values()]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    worst = 0.0
    worst_at = None
    beyond = 0
    for x, y in logic:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_at = distance, (x, y)
        if distance > args.radius:
            beyond += 1

    # Count by kind and area
    kinds = defaultdict(int)
    masters = defaultdict(int)
    for cells in groups.values():
        for kind, (master, _, _) in cells.items():
            kinds[kind] += 1
            masters[master] += 1
    lines = [f"Spare groups: {len(groups)} ({len(kept)} counted), {sum(kinds.values())} cells",
             "Kinds: " + ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS),
             "Masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
             "Free after the fixes: " + ", ".join(
                 f"{kind} {kinds[kind] - sum(1 for name in used if name.endswith('_' + kind))}" for kind in KINDS),
             f"Logic cells: {len(logic)}, worst distance to a group {worst:.1f} um at "
             f"({worst_at[0]:.1f}, {worst_at[1]:.1f}), {beyond} beyond {args.radius:.0f} um"]
    for index, cells in sorted(groups.items()):
        xs = [x for _, x, _ in cells.values()]
        ys = [y for _, _, y in cells.values()]
        lines.append(f"group {index:02d} at ({min(xs):.1f}, {min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f})")
    lines[5:5] = [f"used {name}: {', '.join(sorted(used_pins[name]))}" for name in sorted(used)]
    for line in lines[:5 + len(used)]:
        print(line)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines + problems) + "\n")
    for problem in problems[:10]:
        print(f"spare_cover: FAIL {problem}")
    if problems:
        sys.exit(1)
    if beyond:
        fail(f"{beyond} logic cells are more than {args.radius:.0f} um from a spare group")
    print(f"spare_cover: PASS every logic cell has a spare group within {args.radius:.0f} um")


if __name__ == "__main__":
    main()
