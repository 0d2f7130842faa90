#!/usr/bin/env python3
"""Hold buffer census"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

ASAP7_LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
DEFAULT_LIBS = [
    f"{ASAP7_LIB_DIR}/asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*" for flavour in ("RVT", "LVT", "SLVT")
] + [f"{ASAP7_LIB_DIR}/fakeram_256x128.lib", f"{ASAP7_LIB_DIR}/fakeregfile_128x64.lib"]

LINE_BANK = "fakeram_256x128"
COEFFICIENT = "fakeregfile_128x64"

# Instance name prefixes of the router's repair steps, as its logs and netlists show them
HOLD_PREFIXES = ("hold",)
CLOCK_PREFIXES = ("clkbuf", "clkload", "clone_clk", "cts_")
REPAIR_PREFIXES = ("rebuffer", "input", "output", "load_slew", "split", "wire", "max_length", "fanout", "place",
                   "gate_clone", "clone")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

KINDS = ("hold buffers and delay cells", "other repair buffers", "clock tree buffers and gates", "tie cells",
         "others")
CLASSES = ("line bank macro input", "coefficient macro input", "scan hop", "scan_en tree", "other")


CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)


class ParseError(Exception):
    pass


class Library:
    def __init__(self, paths):
        self.area = {}
        self.direction = {}
        pattern = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|^\s*(direction|area)\s*:\s*"?([\w.]+)',
                             re.M)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            cell = None
            pin = None
            for match in pattern.finditer(text):
                if match.group(1) == "cell":
                    cell = match.group(2)
                    pin = None
                elif match.group(1):
                    pin = match.group(2).split("[")[0]
                elif cell and match.group(3) == "area" and pin is None:
                    self.area.setdefault(cell, float(match.group(4)))
                elif cell and pin and match.group(3) == "direction":
                    self.direction.setdefault((cell, pin), match.group(4))

    def is_output(self, master, pin):
        return self.direction.get((master, pin.split("[")[0])) in ("output", "inout")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.pins = collections.defaultdict(list)
        self.alias = {}
        self.buses = {}
        self.parse()

    def parse(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"{self.path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = text.split(";")
        modules = 0
        line = 1
        for statement in statements:
            start_line = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            body = statement.strip()
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
            if not body:
                continue
            if body.startswith("module"):
                modules += 1
                if modules > 1:
                    raise ParseError(f"{self.path}:{start_line}: more than one module, only a flat netlist is read")
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", body, re.S)
            if declaration:
                names = [name.strip() for name in declaration.group(5).split(",")]
                for name in names:
                    if not name:
                        raise ParseError(f"{self.path}:{start_line}: empty name in a declaration")
                    name = name.lstrip("\\")
                    if declaration.group(2):
                        self.buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        self.ports[name] = declaration.group(1)
                continue
            assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", body)
            if assign:
                self.alias[self.net_name(assign.group(1))] = self.net_name(assign.group(2))
                continue
            instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", body, re.S)
            if not instance:
                raise ParseError(f"{self.path}:{start_line}: cannot parse statement: {body[:80]!r}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            if name in self.cells:
                raise ParseError(f"{self.path}:{start_line}: instance {name} appears twice")
            pins = {}
            position = 0
            connections = connections.strip()
            while position < len(connections):
                match = CONNECTION.match(connections, position)
                if not match:
                    raise ParseError(f"{self.path}:{start_line}: cannot parse connections of {name}: "
                                     f"{connections[position:position + 80]!r}")
                pins[match.group(1)] = match.group(2)
                position = match.end()
                if match.group(3) == "," and position >= len(connections):
                    raise ParseError(f"{self.path}:{start_line}: trailing comma in the connections of {name}")
            self.cells[name] = (master, {pin: self.expand(expression) for pin, expression in pins.items()})
        if modules != 1:
            raise ParseError(f"{self.path}: no module found")
        if not self.cells:
            raise ParseError(f"{self.path}: the module has no instances")

    def net_name(self, token):
        return token.strip().lstrip("\\").strip()

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = [part for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            part = part.strip()
            if not part:
                raise ParseError(f"{self.path}: empty element in {expression[:60]!r}")
            if re.match(r"^\d+'[bhd]", part):
                nets.append(None)
                continue
            select = re.match(r"^([^\s\[]+)\s*\[(\d+):(\d+)\]$", part)
            name = self.net_name(part)
            if select:
                base, high, low = select.group(1).lstrip("\\"), int(select.group(2)), int(select.group(3))
                step = -1 if high >= low else 1
                nets.extend(f"{base}[{bit}]" for bit in range(high, low + step, step))
            elif name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                nets.append(name)
        return nets

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def connect(self, library):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.resolve(port)] = ("port", port)
            else:
                self.loads[self.resolve(port)].append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if (master, pin) not in library.direction and not PHYSICAL.match(master):
                    raise ParseError(f"{self.path}: {name} connects pin {pin}, which {master} does not have")
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if library.is_output(master, pin):
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))


def synthesized_names(paths):
    names = set()
    for path in paths:
        names.update(Netlist(path).cells)
    return names


def kind_of(name, master):
    base = name.rsplit(".", 1)[-1]
    if base.startswith(HOLD_PREFIXES):
        return KINDS[0]
    if base.startswith(CLOCK_PREFIXES) or master.startswith("ICG"):
        return KINDS[2]
    if master.startswith(("TIEHI", "TIELO")):
        return KINDS[3]
    if base.startswith(REPAIR_PREFIXES) or master.startswith(("BUF", "HB", "INV")):
        return KINDS[1]
    return KINDS[4]


def is_buffer(master):
    return master.startswith(("BUF", "HB", "DLY"))


def load_class(netlist, load):
    name, pin = load
    if name == "port":
        return CLASSES[4], None
    master = netlist.cells[name][0]
    if master == LINE_BANK:
        bank = re.search(r"g_bank\[(\d+)\]", name)
        return CLASSES[0], bank.group(1) if bank else "?"
    if master == COEFFICIENT:
        return CLASSES[1], None
    if pin == "SI":
        return CLASSES[2], None
    if pin == "SE":
        return CLASSES[3], None
    return CLASSES[4], None


def final_loads(netlist, name, follow):
    loads = []
    seen = {name}
    stack = [name]
    while stack:
        current = stack.pop()
        master, pins = netlist.cells[current]
        for net in pins.get("Y", []):
            for load in netlist.loads.get(netlist.resolve(net), []):
                if load[0] != "port" and load[0] in follow and load[0] not in seen:
                    seen.add(load[0])
                    stack.append(load[0])
                elif load[0] not in seen:
                    loads.append(load)
    return loads


def census(netlist, library, synthesized):
    unknown = sorted({master for master, _ in netlist.cells.values()
                      if master not in library.area and not PHYSICAL.match(master)})
    if unknown:
        raise ParseError(f"{netlist.path}: masters missing from the Liberty files: {', '.join(unknown[:8])}")

    # sort the cells that repair added
    added = {}
    physical = 0
    for name, (master, _) in netlist.cells.items():
        if PHYSICAL.match(master):
            physical += 1
            continue
        base = name.rsplit(".", 1)[-1]
        if synthesized is not None:
            if name in synthesized:
                continue
        elif not base.startswith(HOLD_PREFIXES + CLOCK_PREFIXES + REPAIR_PREFIXES) and not master.startswith("TIE"):
            continue
        added[name] = kind_of(name, master)

    kinds = collections.Counter()
    kind_area = collections.Counter()
    for name, kind in added.items():
        kinds[kind] += 1
        kind_area[kind] += library.area[netlist.cells[name][0]]

    # follow each hold chain to its loads
    hold = [name for name, kind in added.items() if kind == KINDS[0]]
    follow = {name for name in added if is_buffer(netlist.cells[name][0])}
    classes = collections.Counter()
    class_area = collections.Counter()
    banks = collections.Counter()
    other_pins = collections.Counter()
    mixed = 0
    dangling = 0
    for name in hold:
        loads = final_loads(netlist, name, follow)
        if not loads:
            dangling += 1
        found = {}
        for load in loads:
            label, bank = load_class(netlist, load)
            found.setdefault(label, bank)
            if label == CLASSES[4]:
                other_pins[load[1] if load[0] != "port" else "port"] += 1
        chosen = next((label for label in CLASSES if label in found), CLASSES[4])
        if len(found) > 1:
            mixed += 1
        classes[chosen] += 1
        class_area[chosen] += library.area[netlist.cells[name][0]]
        if chosen == CLASSES[0]:
            banks[found[chosen]] += 1

    # note where the naming and the master disagree
    delay_masters_elsewhere = collections.Counter(
        name.rsplit(".", 1)[-1].rstrip("0123456789_") for name, kind in added.items()
        if kind != KINDS[0] and netlist.cells[name][0].startswith(("HB", "DLY")))
    odd_hold_masters = collections.Counter(
        netlist.cells[name][0] for name in hold if not is_buffer(netlist.cells[name][0]))
    hold_masters = collections.Counter(re.sub(r"_ASAP7.*", "", netlist.cells[name][0]) for name in hold)
    return dict(cells=len(netlist.cells), physical=physical, added=len(added), kinds=kinds, kind_area=kind_area,
                classes=classes, class_area=class_area, banks=banks, mixed=mixed, dangling=dangling,
                other_pins=other_pins, delay_masters_elsewhere=delay_masters_elsewhere,
                odd_hold_masters=odd_hold_masters, hold_masters=hold_masters)


def show(result, title):
    print(f"== {title}")
    print(f"cells {result['cells']}, physical only {result['physical']}, added after synthesis {result['added']}")
    print(f"{'kind':34s} {'cells':>7s} {'area um2':>10s}")
    for kind in KINDS:
        print(f"{kind:34s} {result['kinds'][kind]:7d} {result['kind_area'][kind]:10.2f}")
    print(f"{'hold buffers by final load':34s} {'cells':>7s} {'area um2':>10s}")
    for label in CLASSES:
        print(f"{label:34s} {result['classes'][label]:7d} {result['class_area'][label]:10.2f}")
    for bank in sorted(result["banks"], key=lambda text: int(text) if text.isdigit() else 99):
        print(f"  line bank {bank:24s} {result['banks'][bank]:7d}")
    print(f"hold masters: {dict(sorted(result['hold_masters'].items()))}")
    print(f"hold buffers with loads of more than one class: {result['mixed']}, with no load: {result['dangling']}")
    print(f"other class, final load pins: {dict(result['other_pins'].most_common(8))}")
    if result["delay_masters_elsewhere"]:
        print(f"unsure: delay-cell masters outside the hold prefix: {dict(result['delay_masters_elsewhere'])}")
    if result["odd_hold_masters"]:
        print(f"unsure: hold-prefixed cells that are not buffers: {dict(result['odd_hold_masters'])}")


def main():
    parser = argparse.ArgumentParser(description="Count the cells that timing repair added, and the hold buffers "
                                                 "by where their chains end.")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("--synth", action="append", default=[],
                        help="synthesis netlist whose instances count as synthesized (repeatable)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file or glob (repeatable)")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    patterns = args.liberty or DEFAULT_LIBS
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        print(f"hold_buffers: FAIL no Liberty file matches {patterns}", file=sys.stderr)
        return 2
    try:
        print(f"hold_buffers: reading {len(paths)} Liberty files", flush=True)
        library = Library(paths)
        print(f"hold_buffers: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        netlist.connect(library)
        synthesized = None
        if args.synth:
            print(f"hold_buffers: reading {', '.join(args.synth)}", flush=True)
            synthesized = synthesized_names(args.synth)
        result = census(netlist, library, synthesized)
    except ParseError as error:
        print(f"hold_buffers: FAIL {error}", file=sys.stderr)
        return 1
    show(result, args.title or os.path.basename(args.netlist))
    if result["kinds"][KINDS[0]] == 0:
        print("hold_buffers: note no hold buffer was found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
