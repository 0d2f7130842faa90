#!/usr/bin/env python3
"""Compare two sign-off power runs of one layout by instance prefix.

Usage: power_by_prefix.py RUN_A RUN_B [--bank-count 8]

RUN_A and RUN_B are sign-off run folders (build/signoff/NAME) of the same layout with different
workloads. From each, power/instances.tsv (instance, cell, internal_w, switching_w, leakage_w, total_w)
is summed by group, in mW of Liberty power:

  bank N port and macro      instances under u_scaler_array.banks.g_bank[N] (the port logic and macro)
  bank N macro               of it, the macro instance alone (cell fakeram*)
  layers' scalers            instances under u_scaler_array.g_layer[*]
  coefficient store          instances under u_scaler_array.coefficients, its macro included
  clock tree buffers         instances whose name starts with clkbuf
  all other cells            the rest

Sign-off's power_mw adds the configuration's fixed macro power (power.macro_mw) to these sums; the script
prints report.json's power_mw and the difference for each run, which is that fixed part.

Fails (exit 1) on a missing file or column, a line that does not parse, or instance sets that differ
between the two runs.
"""
import json
import pathlib
import re
import sys
from collections import OrderedDict


def fail(message):
    print(f"power_by_prefix: FAIL {message}")
    sys.exit(1)


def load(run, banks):
    tsv = pathlib.Path(run) / "power" / "instances.tsv"
    report = pathlib.Path(run) / "report.json"
    if not tsv.is_file() or not report.is_file():
        fail(f"{run} lacks power/instances.tsv or report.json")
    groups = OrderedDict()
    for bank in range(banks):
        groups[f"bank {bank} port and macro"] = 0.0
        groups[f"  bank {bank} macro"] = 0.0
    for name in ("layers' scalers", "coefficient store", "clock tree buffers", "all other cells"):
        groups[name] = 0.0
    names = set()
    lines = tsv.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{tsv}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{tsv}:{number}: {len(fields)} fields")
        try:
            total = float(fields[5]) * 1e3
        except ValueError:
            fail(f"{tsv}:{number}: total_w is not a number")
        instance, cell = fields[0], fields[1]
        names.add(instance)
        bank = re.match(r"u_scaler_array\.banks\.g_bank\[(\d+)\]\.", instance)
        if bank:
            index = int(bank.group(1))
            if index >= banks:
                fail(f"{tsv}:{number}: bank {index} beyond --bank-count {banks}")
            groups[f"bank {index} port and macro"] += total
            if cell.startswith("fakeram"):
                groups[f"  bank {index} macro"] += total
        elif instance.startswith("u_scaler_array.g_layer["):
            groups["layers' scalers"] += total
        elif instance.startswith("u_scaler_array.coefficients."):
            groups["coefficient store"] += total
        elif instance.startswith("clkbuf"):
            groups["clock tree buffers"] += total
        else:
            groups["all other cells"] += total
    try:
        power_mw = json.loads(report.read_text())["figures"]["power_mw"]
    except (KeyError, ValueError):
        fail(f"{report}: no figures.power_mw")
    return groups, names, power_mw


def main():
    args = sys.argv[1:]
    banks = 8
    if "--bank-count" in args:
        at = args.index("--bank-count")
        banks = int(args[at + 1])
        del args[at:at + 2]
    if len(args) != 2:
        fail("usage: power_by_prefix.py RUN_A RUN_B [--bank-count N]")
    a, names_a, power_a = load(args[0], banks)
    b, names_b, power_b = load(args[1], banks)
    if names_a != names_b:
        fail(f"the runs' instance sets differ ({len(names_a ^ names_b)} instances in one only)")
    print(f"{'group (mW, Liberty)':32s} {pathlib.Path(args[0]).name:>16s} {pathlib.Path(args[1]).name:>16s} {'change':>8s}")
    sum_a = sum_b = 0.0
    for name in a:
        print(f"{name:32s} {a[name]:16.3f} {b[name]:16.3f} {b[name] - a[name]:+8.3f}")
        if not name.startswith("  "):
            sum_a += a[name]
            sum_b += b[name]
    print(f"{'sum':32s} {sum_a:16.3f} {sum_b:16.3f} {sum_b - sum_a:+8.3f}")
    print(f"{'power_mw (report.json)':32s} {power_a:16.3f} {power_b:16.3f} {power_b - power_a:+8.3f}")
    print(f"{'fixed macro power (difference)':32s} {power_a - sum_a:16.3f} {power_b - sum_b:16.3f}")


if __name__ == "__main__":
    main()
