#!/usr/bin/env python3
"""Where a global route's overflow lies, and which cells its nets join.

Usage: overflow_bands.py CONGESTION_RPT DEF --band NAME:X0,X1,Y0,Y1 [--band ...] [--lef FILE.lef ...]

CONGESTION_RPT is the router's congestion report (one entry per congested gcell: 'violation type:
Horizontal|Vertical congestion', 'srcs: net:A net:B ...', 'comment: capacity:C usage:U congestion:O',
'bbox = (x0, y0) - (x1, y1) on Layer L'). Each entry's overflow O is given to the first band (in um, the
order given) that holds the centre of its bbox, else to 'elsewhere'. For each band the script prints the
overflow, horizontal against vertical, and the nets named in its entries sorted by the named cells that
they join in DEF (the database the global route ran on): bank port registers
(u_scaler_array.banks.g_bank[N].port.*), bank macro pins (...port.ram.*), layer tap registers
(u_scaler_array.g_layer[N].layer.taps.*), other named cells, and nets that join only unnamed gates and
buffers (names starting with '_', rebuffer, hold, load_slew, split, wire, input, output, remap, clkbuf).
A net can count in more than one class. It also counts the placed standard cells whose origin lies in each
band (taps, fillers, decaps and macros left out) and their density, the cells' area from the LEF files
given with --lef, over the band's area.

Fails (exit 1) on an entry that does not parse, a report with no entries, or a named net missing from DEF.
"""
import re
import sys
from collections import Counter

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\s*srcs:(.*)\n\s*comment: capacity:(\d+) "
                   r"usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+")
UNNAMED = re.compile(r"^(_|rebuffer|hold|load_slew|split|wire|input|output|remap|clkbuf)")
CLASSES = ("bank port registers", "bank macro pins", "layer tap registers", "other named cells", "only unnamed cells")


def fail(message):
    print(f"overflow_bands: FAIL {message}")
    sys.exit(1)


def parse_args(argv):
    if len(argv) < 4:
        fail("usage: overflow_bands.py CONGESTION_RPT DEF --band NAME:X0,X1,Y0,Y1 [--band ...]")
    report, layout, rest = argv[0], argv[1], argv[2:]
    bands = []
    lefs = []
    while rest:
        if rest[0] == "--lef" and len(rest) >= 2:
            lefs.append(rest[1])
            rest = rest[2:]
            continue
        if rest[0] != "--band" or len(rest) < 2:
            fail(f"unexpected argument {rest[0]}")
        name, _, box = rest[1].partition(":")
        try:
            x0, x1, y0, y1 = (float(v) for v in box.split(","))
        except ValueError:
            fail(f"band {rest[1]} is not NAME:X0,X1,Y0,Y1")
        bands.append((name, x0, x1, y0, y1))
        rest = rest[2:]
    return report, layout, bands, lefs


def read_entries(report):
    text = open(report).read()
    entries = ENTRY.findall(text)
    if not entries or len(entries) != text.count("violation type:"):
        fail(f"{report}: {len(entries)} entries parsed of {text.count('violation type:')}")
    return entries


def read_nets(layout, wanted):
    pins = {}
    current = None
    inside = False
    with open(layout) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                if current in wanted:
                    pins[current] = []
            if current in pins:
                pins[current] += [inst.replace("\\", "") for inst, _ in re.findall(r"\( (\S+) (\S+) \)", line)]
    missing = wanted - set(pins)
    if missing:
        fail(f"{len(missing)} nets of the report are not in {layout}, such as {sorted(missing)[0]}")
    return pins


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if lefs and not sizes:
        fail("no MACRO SIZE in the LEF files")
    return sizes


def read_cells(layout, bands, sizes):
    count = Counter()
    area = Counter()
    inside = False
    with open(layout) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                fail(f"{layout}: a component line without a place: {line.strip()[:80]}")
            cell = match.group(2)
            if re.match(r"(TAPCELL|FILLER|DECAP|fake)", cell):
                continue
            x = int(match.group(3)) / 1000
            y = int(match.group(4)) / 1000
            band = next((b[0] for b in bands if b[1] <= x < b[2] and b[3] <= y < b[4]), None)
            if band:
                count[band] += 1
                if sizes:
                    if cell not in sizes:
                        fail(f"cell {cell} is in no LEF given")
                    area[band] += sizes[cell]
    return count, area


def classes(instances):
    found = set()
    for inst in instances:
        if inst == "PIN" or UNNAMED.match(inst):
            continue
        if re.match(r"u_scaler_array\.banks\.g_bank\[\d+\]\.port\.ram\.", inst):
            found.add("bank macro pins")
        elif re.match(r"u_scaler_array\.banks\.g_bank\[\d+\]\.port\.", inst):
            found.add("bank port registers")
        elif re.match(r"u_scaler_array\.g_layer\[\d+\]\.layer\.taps\.", inst):
            found.add("layer tap registers")
        else:
            found.add("other named cells")
    return found or {"only unnamed cells"}


def main():
    report, layout, bands, lefs = parse_args(sys.argv[1:])
    cells, area = read_cells(layout, bands, read_sizes(lefs))
    entries = read_entries(report)
    overflow = Counter()
    direction = Counter()
    nets = {name: set() for name, *_ in bands}
    nets["elsewhere"] = set()
    for kind, srcs, _cap, _use, over, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        band = next((b[0] for b in bands if b[1] <= x < b[2] and b[3] <= y < b[4]), "elsewhere")
        overflow[band] += int(over)
        direction[(band, kind)] += int(over)
        nets[band].update(re.findall(r"net:(\S+)", srcs))
    pins = read_nets(layout, set().union(*nets.values()))
    print(f"overflow_bands: {len(entries)} congested gcells, overflow {sum(overflow.values())}")
    for name, x0, x1, y0, y1 in bands:
        density = f", {100 * area[name] / ((x1 - x0) * (y1 - y0)):.1f}% of its area" if lefs else ""
        print(f"{name}: x {x0:g} to {x1:g}, y {y0:g} to {y1:g}: {cells[name]} placed cells{density}")
    print(f"{'band':24s} {'overflow':>8s} {'horiz.':>7s} {'vert.':>6s} {'nets':>6s}  " + "  ".join(CLASSES))
    for name in [b[0] for b in bands] + ["elsewhere"]:
        count = Counter()
        for net in nets[name]:
            count.update(classes(pins[net]))
        print(f"{name:24s} {overflow[name]:8d} {direction[(name, 'Horizontal')]:7d} {direction[(name, 'Vertical')]:6d} "
              f"{len(nets[name]):6d}  " + "  ".join(f"{count[c]:>{len(c)}d}" for c in CLASSES))


if __name__ == "__main__":
    main()
