#!/usr/bin/env python3
"""Revision routing splice

Copy the changed nets' wiring from the scratch routing DEF into the rewired database's DEF, leaving every
other line as it was, and check the layers that the new wiring uses.
"""

import argparse
import re
import sys

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4"}


# Split a DEF into the lines before NETS, each net's entry, and the lines after
def read_def(path):
    head, nets, order, tail = [], {}, [], []
    section = "head"
    name = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if line.startswith("NETS "):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    tail.append(line)
                    section = "tail"
                elif line.lstrip().startswith("- "):
                    name = line.split()[1]
                    nets[name] = [line]
                    order.append(name)
                else:
                    nets[name].append(line)
            else:
                tail.append(line)
    return head, nets, order, tail


# Layers and vias named in a net's wiring
def wiring(entry):
    text = " ".join(entry)
    routed = text.split("+ ROUTED", 1)
    if len(routed) < 2:
        return set(), set()
    words = routed[1].replace(";", " ").split()
    layers = {word for word in words if re.fullmatch(r"M\d|Pad", word)}
    vias = {word for word in words if word.lower().startswith("via")}
    return layers, vias


def via_names(head):
    names = set()
    inside = False
    for line in head:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edit", required=True, help="DEF of the rewired database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    head, nets, order, tail = read_def(args.edit)
    _, routed, _, _ = read_def(args.routed)
    print(f"splice: {len(changed)} changed nets, {len(order)} nets in {args.edit}")

    # Take each changed net's entry from the routing session
    known_vias = via_names(head)
    failures = 0
    for name in changed:
        if name not in nets or name not in routed:
            print(f"splice: net {name} is missing from a DEF")
            failures += 1
            continue
        if nets[name][0].split("+")[0].split() != routed[name][0].split("+")[0].split():
            pins_edit = " ".join(nets[name]).split("+")[0].split()
            pins_routed = " ".join(routed[name]).split("+")[0].split()
            if sorted(pins_edit) != sorted(pins_routed):
                print(f"splice: net {name} has other pins in the routing session")
                failures += 1
        layers, vias = wiring(routed[name])
        if not layers:
            print(f"splice: net {name} has no wiring")
            failures += 1
        if layers - ALLOWED_LAYERS:
            print(f"splice: net {name} uses {sorted(layers - ALLOWED_LAYERS)}")
            failures += 1
        unknown = {via for via in vias if via not in known_vias and not re.fullmatch(r"VIA\d\d\w*", via)}
        if unknown:
            print(f"splice: net {name} uses vias that the DEF does not define: {sorted(unknown)}")
            failures += 1
        print(f"splice: {name} on {' '.join(sorted(layers))}, {len(vias)} via kinds")
        nets[name] = routed[name]
    if failures:
        print(f"splice: FAIL, {failures} problems")
        return 1

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(nets[name])
        handle.writelines(tail)
    print(f"splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
