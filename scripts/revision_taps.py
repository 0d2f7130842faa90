#!/usr/bin/env python3
"""Revision register tap points

Find, in a final netlist, the nets that the revision register can tap: the capture of the APB low register
block, the decode of its word, and the next state of each prdata bit that the register sets. Every net in the
fan-in of the prdata registers is evaluated over all values of the APB control inputs, with the other
registers held at random values, from the cells' Liberty functions. The old next state of each bit must be 0
whenever the select is 1, so that an XOR with the select acts as an OR.
"""

import argparse
import glob
import gzip
import math
import re
import sys

import numpy as np

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "TIE", "fake")
CONTROL_PORTS = ["paddr[%d]" % bit for bit in range(12)] + ["psel", "penable", "pwrite", "test_mode"]
CONTROL_REGISTERS = ["u_apb_regs.reset_delay2", "u_apb_reset.open_reg", "u_apb_reset.rst_reg"]


# Output functions of every cell in the typical Liberty files
def read_functions(liberty_dir):
    functions = {}
    for path in sorted(glob.glob(liberty_dir + "/*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?function\s*:\s*\"([^\"]+)\")", body, re.S):
                pins[pin.group(1)] = pin.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
            if pins:
                functions.setdefault(cell.group(1), pins)
    return functions


# Instances of a flat netlist with their pin connections
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin.group(1): pin.group(2).strip() for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Evaluator:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell.startswith(SEQUENTIAL) and pin in ("Q", "QN", "H", "L", "GCLK")):
                    self.driver[net] = (name, pin)
        self.sources = {}
        for name, (cell, pins) in instances.items():
            for register in CONTROL_REGISTERS:
                if name.startswith(register + "$") or name.startswith(register + " "):
                    output = pins.get("QN") or pins.get("Q")
                    self.sources[output] = (register, "QN" in pins)
        found = {register for register, _ in self.sources.values()}
        missing = set(CONTROL_REGISTERS) - found
        if missing:
            raise SystemExit(f"taps: control registers not found: {sorted(missing)}")
        self.variables = CONTROL_PORTS + sorted(self.sources)
        count = len(self.variables)
        index = np.arange(1 << count)
        self.values = {name: ((index >> bit) & 1).astype(bool) for bit, name in enumerate(self.variables)}
        self.size = 1 << count
        self.memo = {}
        self.seed = 0

    def reset(self, seed):
        self.memo = {}
        self.rng = np.random.default_rng(seed)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None or self.instances[source[0]][0].startswith(SEQUENTIAL):
            result = np.full(self.size, bool(self.rng.integers(2)))
        else:
            name, pin = source
            cell, pins = self.instances[name]
            function = self.functions[cell][pin]
            inputs = {port: self.value(other) for port, other in pins.items()
                      if port != pin and re.search(r"\b%s\b" % port, function)}
            result = eval(function, {}, inputs)
        self.memo[net] = result
        return result

    def cone(self, net, seen):
        if net in seen or net in self.values:
            return
        seen.add(net)
        source = self.driver.get(net)
        if source is None or self.instances[source[0]][0].startswith(SEQUENTIAL):
            return
        name, pin = source
        for port, other in self.instances[name][1].items():
            if port != pin:
                self.cone(other, seen)


def wiring_layers(def_path, nets):
    layers = {}
    inside = False
    name = None
    with open(def_path) as handle:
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
            if name in nets:
                layers.setdefault(name, set()).update(re.findall(r"\b(M\d)\b", line.split("+ ROUTED")[-1]
                                                                 if "+ ROUTED" in line else line if "NEW" in line else ""))
    return layers


def component_places(def_path, pattern):
    places = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (\d+) (\d+) \)", line)
            if inside and match and re.fullmatch(pattern, match.group(1).replace("\\", "")):
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--word", type=int, default=7, help="word of the low register block")
    parser.add_argument("--value", type=lambda text: int(text, 0), default=0x105)
    parser.add_argument("--seeds", type=int, default=20)
    args = parser.parse_args()

    print(f"taps: reading {args.netlist}")
    evaluator = Evaluator(read_netlist(args.netlist), read_functions(args.liberty_dir))
    bits = [bit for bit in range(32) if args.value >> bit & 1]
    values = evaluator.values
    print(f"taps: {len(evaluator.variables)} control inputs, {evaluator.size} values each")

    # Targets over the control inputs, in functional mode
    registers = {register: (net, inverted) for net, (register, inverted) in evaluator.sources.items()}
    def register(name):
        net, inverted = registers[name]
        return ~values[net] if inverted else values[net]
    paddr = [values["paddr[%d]" % bit] for bit in range(12)]
    ready = register("u_apb_reset.open_reg") & ~register("u_apb_regs.reset_delay2")
    capture = values["psel"] & ~(values["penable"] & ready)
    low_block = ~paddr[0] & ~paddr[1]
    for bit in range(7, 12):
        low_block &= ~paddr[bit]
    word = np.ones(evaluator.size, bool)
    for bit in range(5):
        word &= paddr[2 + bit] if args.word >> bit & 1 else ~paddr[2 + bit]
    functional = ~values["test_mode"]

    # Evaluate the prdata registers' fan-in and match the targets
    evaluator.reset(0)
    cone = set()
    d_nets = {}
    for bit in bits:
        name = "u_apb_regs.prdata[%d]$_DFFE_PP_" % bit
        d_nets[bit] = evaluator.instances[name][1]["D"]
        evaluator.cone(d_nets[bit], cone)
    capture_nets = []
    word_nets = []
    for net in sorted(cone):
        if net not in evaluator.driver:
            continue
        value = evaluator.value(net)
        for polarity, function in (("", value), ("~", ~value)):
            if (function[functional] == (capture & low_block)[functional]).all():
                capture_nets.append(polarity + net)
            if (function == ~word).all():
                word_nets.append(polarity + net)
    # Follow the capture terms one cell forward to their inverted and buffered copies
    loads = {}
    for name, (cell, pins) in evaluator.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append(name)
    for term in list(capture_nets):
        for name in loads.get(term.lstrip("~"), []):
            cell, pins = evaluator.instances[name]
            if not re.match(r"(INV|BUF)x", cell):
                continue
            output = pins["Y"]
            value = evaluator.value(output)
            for polarity, function in (("", value), ("~", ~value)):
                if (function[functional] == (capture & low_block)[functional]).all() and polarity + output not in capture_nets:
                    capture_nets.append(polarity + output)
    print("taps: capture of the low block:", " ".join(capture_nets) or "none")
    print(f"taps: low exactly at word {args.word} of paddr[6:2]:", " ".join(word_nets) or "none")
    for bit in bits:
        name, pin = evaluator.driver[d_nets[bit]]
        cell = evaluator.instances[name][0]
        line = f"taps: prdata[{bit}] D net {d_nets[bit]} from {name} ({cell})"
        if cell.startswith("INVx"):
            line += f", whose input {evaluator.instances[name][1]['A']} is the old next state's complement"
        print(line)
    if not capture_nets or not word_nets:
        print("taps: FAIL, a tap is missing")
        return 1

    # The old next state of each bit must be 0 wherever the select is 1
    select_base = capture_nets[0]
    failures = 0
    for seed in range(args.seeds):
        evaluator.reset(seed)
        base = evaluator.value(select_base.lstrip("~"))
        base = ~base if select_base.startswith("~") else base
        decode = evaluator.value(word_nets[0].lstrip("~"))
        decode = ~decode if word_nets[0].startswith("~") else decode
        select = base & ~decode
        for bit in bits:
            clashes = int((evaluator.value(d_nets[bit]) & select).sum())
            if clashes:
                failures += 1
                print(f"taps: seed {seed}: prdata[{bit}]'s old next state is 1 at {clashes} select values")
    print(f"taps: old next states against the select over {args.seeds} register draws: "
          f"{'FAIL' if failures else 'pass'}")

    # Layers of the tapped nets' wiring and the nearest spare groups
    tapped = {net.lstrip("~") for net in capture_nets + word_nets} | set(d_nets.values())
    tapped |= {evaluator.instances[evaluator.driver[net][0]][1].get("A", net) for net in d_nets.values()}
    for net, layers in sorted(wiring_layers(args.def_path, tapped).items()):
        print(f"taps: {net} wired on {' '.join(sorted(layers))}")
    flops = component_places(args.def_path, r"u_apb_regs\.prdata\[(%s)\]\$_DFFE_PP_" % "|".join(map(str, bits)))
    centre = (sum(x for x, _ in flops.values()) / len(flops), sum(y for _, y in flops.values()) / len(flops))
    print(f"taps: prdata registers of the set bits around ({centre[0]:.1f}, {centre[1]:.1f}) um")
    spares = component_places(args.def_path, r"spare_\d+_(nor2|oai21|xor2)")
    groups = {}
    for name, (x, y) in spares.items():
        group = name.split("_")[1]
        groups.setdefault(group, []).append(math.hypot(x - centre[0], y - centre[1]))
    for group, distances in sorted(groups.items(), key=lambda item: min(item[1]))[:4]:
        print(f"taps: spare group {group} at {min(distances):.1f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
