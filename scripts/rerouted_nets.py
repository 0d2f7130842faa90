#!/usr/bin/env python3
# Rerouted nets of an ECO by class

import argparse
import collections
import re
import sys


# Read each net's pins and wiring from a DEF's NETS section
def read_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        parts = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            else:
                parts.append(text)
            if text.endswith(";"):
                whole = " ".join(parts)
                split = whole.find(" + ")
                head = whole if split < 0 else whole[:split]
                routed = whole.find("+ ROUTED")
                nets[name] = (frozenset(re.findall(r"\( (\S+) (\S+) \)", head)),
                              whole[routed:] if routed >= 0 else "")
    if not nets:
        sys.exit(f"rerouted-nets: no NETS section in {path}")
    return nets


# Name the kind of a pin that the change added or removed
def pin_kind(instance, pin, patch_prefix, release_cells):
    if pin in ("SI", "SE"):
        return "scan"
    if pin == "CLK":
        return "clock"
    if instance.startswith(patch_prefix):
        return "patch gate"
    if instance != "PIN" and instance not in release_cells:
        return "repair buffer"
    return "release cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--patch-prefix", default="eco_blend_")
    parser.add_argument("--list")
    arguments = parser.parse_args()

    print(f"rerouted-nets: reading {arguments.start}", flush=True)
    start = read_nets(arguments.start)
    print(f"rerouted-nets: reading {arguments.final}", flush=True)
    final = read_nets(arguments.final)

    release_cells = {instance for pins, _ in start.values() for instance, _ in pins}
    classes = collections.Counter()
    members = collections.defaultdict(list)
    unwired = []
    for name in sorted(set(start) | set(final)):
        # Leave out a net with no wires in either DEF, such as the patch's net on a cell's unused second
        # output. Nothing was routed on it, and sign-off's nets_rerouted leaves it out as well.
        if not start.get(name, (None, ""))[1] and not final.get(name, (None, ""))[1]:
            if name not in start or name not in final:
                unwired.append(name)
            continue
        if name not in start:
            drivers = [instance for instance, _ in final[name][0] if instance.startswith(arguments.patch_prefix)]
            label = "new net of the patch" if drivers else "new net of repair"
        elif name not in final:
            label = "removed net"
        elif start[name][1] == final[name][1]:
            continue
        else:
            changed = start[name][0] ^ final[name][0]
            if not changed:
                label = "same pins, wiring changed by the router"
            else:
                kinds = sorted({pin_kind(instance, pin, arguments.patch_prefix, release_cells) for instance, pin in changed})
                label = "pins changed: " + ", ".join(kinds)
        classes[label] += 1
        members[label].append(name)

    width = max(len(label) for label in classes)
    for label, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{label:<{width}}  {count:6d}")
    print(f"{'total':<{width}}  {sum(classes.values()):6d}")
    if unwired:
        shown = ", ".join(unwired[:8]) + (", ..." if len(unwired) > 8 else "")
        print(f"rerouted-nets: left out, no wires in either DEF: {shown} ({len(unwired)} in all)")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for label in sorted(members):
                for name in members[label]:
                    handle.write(f"{label}\t{name}\n")


if __name__ == "__main__":
    main()
