#!/usr/bin/env python3
"""Netlist copy for equivalence checking"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--drop-port", action="append", default=[], help="output port that the reference lacks")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()

# Remove instances of cells without logic (taps, fill, decaps), which have no Liberty view
physical = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);\s*$", re.M)
text, removed = physical.subn("", text)
print(f"prepare_netlist: removed {removed} physical cells")

# Turn each dropped output into a plain wire and take it off the port list
for port in args.drop_port:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"prepare_netlist: {port} is not a port of the netlist")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"prepare_netlist: no single output declaration of {port}")
    print(f"prepare_netlist: {port} is no longer a port")

open(args.target, "w").write(text)
