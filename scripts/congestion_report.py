#!/usr/bin/env python3
"""Congestion reports of a full global route"""

import argparse
import json
import pathlib
import re
import sys

ROUTER_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
WINDOW_ROW = re.compile(r"^Congestion window (\S+): capacity (\d+) usage (\d+) overflow (\d+) over (\d+)$")


def fail(message):
    print(f"congestion: FAIL {message}")
    sys.exit(1)


def router_table(log, text):
    """Rows of the router's final congestion report, by layer, with the total under 'Total'."""
    starts = [match.end() for match in re.finditer(r"Final congestion report:\n", text)]
    if len(starts) != 1:
        fail(f"{log} holds {len(starts)} final congestion reports of the router, 1 wanted")
    rows = {}
    lines = text[starts[0]:].splitlines()
    if not lines or not lines[0].startswith("Layer"):
        fail(f"{log}: the final congestion report has no heading")
    for line in lines[1:]:
        if re.match(r"^-+$", line):
            continue
        match = ROUTER_ROW.match(line)
        if match is None:
            fail(f"{log}: unparsed line in the final congestion report: {line!r}")
        name = match.group(1)
        rows[name] = {
            "resource": int(match.group(2)),
            "demand": int(match.group(3)),
            "usage": float(match.group(4)),
            "overflow": int(match.group(7)),
        }
        if name == "Total":
            return rows
    fail(f"{log}: the final congestion report ends without its Total row")


def window_table(log, text):
    """The window's g-cells and its rows, by layer and total."""
    ranges = re.findall(r"^Congestion window g-cells: (.*)$", text, re.M)
    if len(ranges) != 1:
        fail(f"{log} names the window's g-cells {len(ranges)} times, 1 wanted")
    rows = {}
    for line in text.splitlines():
        if line.startswith("Congestion window ") and not line.startswith("Congestion window g-cells"):
            match = WINDOW_ROW.match(line)
            if match is None:
                fail(f"{log}: unparsed window line: {line!r}")
            rows[match.group(1)] = {
                "capacity": int(match.group(2)),
                "usage": int(match.group(3)),
                "overflow": int(match.group(4)),
                "over": int(match.group(5)),
            }
    return ranges[0], rows


def router_file(path, cells):
    """Entries of the router's congestion report file that lie in the window, and their overflow."""
    if not path.is_file():
        fail(f"{path} is missing")
    corners = re.search(r"\(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\) um$", cells)
    if corners is None:
        fail(f"no window corners in {cells!r}")
    low_x, low_y, high_x, high_y = (float(value) for value in corners.groups())
    text = path.read_text()
    entries = re.findall(r"(?:overflow|congestion):(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(entries) != text.count("violation type:"):
        fail(f"{path}: {len(entries)} of {text.count('violation type:')} entries parsed")
    inside = [int(entry[0]) for entry in entries
              if float(entry[1]) > low_x - 0.005 and float(entry[3]) < high_x + 0.005
              and float(entry[2]) > low_y - 0.005 and float(entry[4]) < high_y + 0.005]
    return len(inside), sum(inside)


def report(args):
    print(f"congestion: reading {args.log}")
    if not args.log.is_file():
        fail(f"{args.log} is missing")
    text = args.log.read_text()

    found = re.findall(r"^Congestion layers: (.*)$", text, re.M)
    if len(found) != 1 or not found[0].split():
        fail(f"{args.log} does not list the routing layers once")
    layers = found[0].split()

    router = router_table(args.log, text)
    cells, window = window_table(args.log, text)
    for layer in layers + ["total"]:
        if layer not in window:
            fail(f"{args.log}: no window row for {layer}")
    for layer in layers:
        if layer not in router:
            fail(f"{args.log}: no row for {layer} in the router's final congestion report")
    layer_sum = sum(row["overflow"] for name, row in router.items() if name != "Total")
    if layer_sum != router["Total"]["overflow"]:
        fail(f"{args.log}: the layers' overflow adds up to {layer_sum}, the Total row says {router['Total']['overflow']}")
    window_sum = sum(window[layer]["overflow"] for layer in layers)
    if window_sum != window["total"]["overflow"]:
        fail(f"{args.log}: the window's layers add up to {window_sum}, its total row says {window['total']['overflow']}")

    lines = [f"Congestion of {args.input or args.log} after a full global route", ""]
    if args.checksums:
        lines.append(f"Read from a write-protected copy, checksums unchanged after the run: {args.checksums}")
    lines += [f"Log: {args.log}", "", "Overflow by layer, from the router's final congestion report", ""]
    lines.append(f"{'Layer':8}{'Resource':>10}{'Demand':>10}{'Usage':>9}{'Overflow':>10}")
    for layer in layers + ["Total"]:
        row = router[layer]
        lines.append(f"{layer:8}{row['resource']:>10}{row['demand']:>10}{row['usage']:>8.2f}%{row['overflow']:>10}")
    lines += ["", "Usage and overflow of the window's g-cells, by layer", "", f"Window: {cells}", ""]
    lines.append(f"{'Layer':8}{'Capacity':>10}{'Usage':>8}{'Used':>9}{'Overflow':>10}{'G-cells over':>14}")
    for layer in layers + ["total"]:
        row = window[layer]
        share = 100.0 * row["usage"] / row["capacity"] if row["capacity"] else 0.0
        lines.append(f"{layer:8}{row['capacity']:>10}{row['usage']:>8}{share:>8.1f}%{row['overflow']:>10}{row['over']:>14}")
    if args.router_report:
        count, overflow = router_file(args.router_report, cells)
        lines += ["", f"The router's congestion report file has {count} entries in the window, {overflow} tracks over in all."]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"congestion: wrote {args.out}")
    if args.json:
        args.json.write_text(json.dumps({"layers": layers, "router": router, "cells": cells, "window": window}, indent=1))
        print(f"congestion: wrote {args.json}")


def compare(args):
    figures = []
    for path in args.reports:
        print(f"congestion: reading {path}")
        if not path.is_file():
            fail(f"{path} is missing")
        figures.append(json.loads(path.read_text()))
    if len(args.labels) != len(figures):
        fail(f"{len(args.labels)} labels for {len(figures)} reports")
    layers = figures[0]["layers"]
    if any(item["layers"] != layers for item in figures):
        fail("the reports route on different layers")
    if any(item["cells"] != figures[0]["cells"] for item in figures):
        fail("the reports take different windows")

    rows = [("Figure", *args.labels)]
    for layer in layers + ["Total"]:
        rows.append((f"overflow {layer}", *(str(item["router"][layer]["overflow"]) for item in figures)))
    rows.append(("usage, whole block", *(f"{item['router']['Total']['usage']:.2f}%" for item in figures)))
    for layer in layers + ["total"]:
        cells = []
        for item in figures:
            row = item["window"][layer]
            share = 100.0 * row["usage"] / row["capacity"] if row["capacity"] else 0.0
            cells.append(f"{share:.1f}%, {row['overflow']} over")
        rows.append((f"window {layer}", *cells))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append(f"\nWindow: {figures[0]['cells']}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
        print(f"congestion: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    single = commands.add_parser("report", help="report of one global route's log")
    single.add_argument("log", type=pathlib.Path)
    single.add_argument("--out", type=pathlib.Path, required=True)
    single.add_argument("--json", type=pathlib.Path)
    single.add_argument("--input", help="database that the route read, as named in the report")
    single.add_argument("--checksums", help="checksum file of the input, checked after the run")
    single.add_argument("--router-report", type=pathlib.Path, help="the router's congestion report file")
    both = commands.add_parser("compare", help="figures of several reports side by side")
    both.add_argument("reports", type=pathlib.Path, nargs="+")
    both.add_argument("--labels", nargs="+", required=True)
    both.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    if args.command == "report":
        report(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
