#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesised one.

Registers, ports and macro pins are matched by name. Every net of both netlists gets a signature from
random simulation with the same values on the matched sources. An endpoint (register D pin, macro input,
clock gate enable, output port) whose signature differs is reconnected to the new netlist's cone, and only
the gates of that cone whose function no existing net already carries are added. Old gates left without a
load are removed. The result is a Tcl script of database edits and a report.
"""

import argparse
import collections
import gzip
import random
import re
import subprocess
import sys

import numpy as np

WORDS = 64
MASK = np.uint64(0xFFFFFFFFFFFFFFFF)
PATTERNS = WORDS * 64
# A signature this close to constant is too weak to prove that two nets are alike.
MIN_ONES = 64

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_(R|L|SL)$")
SOURCE_CELL = re.compile(r"^(ICG|DLL|DHL)")
MACRO = re.compile(r"^fake")


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth:
                    brace = body.find("{", pin_position)
                    close = body.find("}", pin_position)
                    if brace != -1 and brace < close:
                        pin_depth += 1
                        pin_position = brace + 1
                    else:
                        pin_depth -= 1
                        pin_position = close + 1
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


# Liberty function strings: ! and ' negate, * & and juxtaposition AND, ^ XOR, + | OR
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!'*&|+^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return np.full(WORDS, MASK if tree[1] else np.uint64(0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Structural Verilog as written by synthesis and by the layout database
class Netlist:
    def __init__(self, path, library):
        self.inputs = []
        self.outputs = []
        self.insts = {}      # name -> (master, {pin: [nets]})
        self.driver = {}     # net -> (inst, pin) or ("<port>", name) or ("<const>", value)
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declaration = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                names = []
                if width:
                    high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in rest.split(","):
                        name = name.strip()
                        names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    names = [name.strip() for name in declaration.split(",")]
                if words[0] == "input":
                    self.inputs += names
                elif words[0] == "output":
                    self.outputs += names
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            master = words[0]
            rest = words[1]
            name_match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", rest, re.S)
            if not name_match:
                raise ValueError(f"{path}: unparsed statement {statement[:80]}")
            name = self._name(name_match.group(1))
            pins = {}
            for pin, expression in self._connections(name_match.group(2)):
                pins[pin] = self._nets(expression)
            self.insts[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            if cell is None and PHYSICAL.match(master):
                continue
            if cell is None:
                raise ValueError(f"{path}: no Liberty cell {master} for {name}")
            for pin, nets in pins.items():
                direction = cell[pin][0] if pin in cell else None
                if direction is None:
                    raise ValueError(f"{path}: {master} has no pin {pin}")
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.driver and not net.startswith("1'b"):
                            raise ValueError(f"{path}: net {net} has several drivers")
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                    else:
                        self.loads[net].append((name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"))

    @staticmethod
    def _statements(body):
        statement = []
        for line in body.split("\n"):
            line = line.split("//", 1)[0]
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement).strip().rstrip(";").strip()
                statement = []

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    @staticmethod
    def _connections(text):
        position = 0
        while True:
            start = text.find(".", position)
            if start == -1:
                return
            open_paren = text.index("(", start)
            pin = text[start + 1:open_paren].strip()
            depth = 1
            cursor = open_paren + 1
            while depth:
                if text[cursor] == "\\":
                    while not text[cursor].isspace():
                        cursor += 1
                    continue
                if text[cursor] == "(":
                    depth += 1
                elif text[cursor] == ")":
                    depth -= 1
                cursor += 1
            yield pin, text[open_paren + 1:cursor - 1].strip()
            position = cursor

    def _nets(self, expression):
        if expression == "":
            return [None]
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+|[^\s,{}]+", expression)
            return [self._net(part) for part in parts]
        return [self._net(expression)]

    def _net(self, token):
        token = token.strip()
        if token in ("1'b0", "1'h0"):
            return "1'b0"
        if token in ("1'b1", "1'h1"):
            return "1'b1"
        return self._name(token)


def master_kind(master):
    if PHYSICAL.match(master):
        return "physical"
    if FLOP.match(master):
        return "flop"
    if SOURCE_CELL.match(master):
        return "source"
    if MACRO.match(master):
        return "macro"
    return "logic"


# Signatures of every net, with the sources' values drawn by name
def simulate(netlist, library, source_values):
    values = {}
    rng_cache = source_values

    def source(key):
        if key not in rng_cache:
            rng_cache[key] = np.frombuffer(random.randbytes(8 * WORDS), dtype=np.uint64).copy()
        return rng_cache[key]

    values["1'b0"] = np.zeros(WORDS, dtype=np.uint64)
    values["1'b1"] = np.full(WORDS, MASK, dtype=np.uint64)
    for port in netlist.inputs:
        values[port] = source(("port", port))
    functions = {}
    order = []
    waiting = {}
    users = collections.defaultdict(list)
    for name, (master, pins) in netlist.insts.items():
        kind = master_kind(master)
        if kind == "physical":
            continue
        cell = library[master]
        if kind == "flop":
            for net in pins.get("QN", [None]):
                if net is not None:
                    values[net] = ~source(("reg", name))
            continue
        if kind in ("source", "macro"):
            for pin, nets in pins.items():
                if cell[pin][0] == "output":
                    for index, net in enumerate(nets):
                        if net is not None:
                            values[net] = source(("pin", name, pin, len(nets) - 1 - index))
            continue
        if kind == "physical":
            continue
        inputs = [net for pin, nets in pins.items() if cell[pin][0] != "output" for net in nets if net is not None]
        waiting[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
    ready = collections.deque()
    known = set(values)
    for name, count in list(waiting.items()):
        master, pins = netlist.insts[name]
        cell = library[master]
        count = sum(1 for pin, nets in pins.items() if cell[pin][0] != "output" for net in nets
                    if net is not None and net in known)
        waiting[name] -= count
        if waiting[name] == 0:
            ready.append(name)
    while ready:
        name = ready.popleft()
        order.append(name)
        master, pins = netlist.insts[name]
        cell = library[master]
        inputs = {pin: values[nets[0]] for pin, nets in pins.items() if cell[pin][0] != "output" and nets[0] is not None}
        for pin, nets in pins.items():
            if cell[pin][0] != "output" or nets[0] is None:
                continue
            key = (master, pin)
            if key not in functions:
                if cell[pin][1] is None:
                    raise ValueError(f"{master}.{pin} has no function")
                functions[key] = compile_function(cell[pin][1])
            net = nets[0]
            values[net] = evaluate(functions[key], inputs)
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise ValueError(f"{len(stuck)} gates are not reached from any source, first {stuck[:5]}")
    return values, order


# Support of every net: the set of sources in its fan-in, as a bit set over a shared index of sources
def supports(netlist, library, order, index):
    support = {"1'b0": 0, "1'b1": 0}

    def bit(key):
        if key not in index:
            index[key] = len(index)
        return 1 << index[key]

    for port in netlist.inputs:
        support[port] = bit(("port", port))
    for name, (master, pins) in netlist.insts.items():
        kind = master_kind(master)
        if kind == "flop":
            if pins["QN"][0] is not None:
                support[pins["QN"][0]] = bit(("reg", name))
        elif kind in ("source", "macro"):
            cell = library[master]
            for pin, nets in pins.items():
                if cell[pin][0] == "output":
                    for position, net in enumerate(nets):
                        if net is not None:
                            support[net] = bit(("pin", name, pin, len(nets) - 1 - position))
    for name in order:
        master, pins = netlist.insts[name]
        cell = library[master]
        combined = 0
        for pin, nets in pins.items():
            if cell[pin][0] != "output" and nets[0] is not None:
                combined |= support[nets[0]]
        for pin, nets in pins.items():
            if cell[pin][0] == "output" and nets[0] is not None:
                support[nets[0]] = combined
    return support


# Exact comparison of two nets over every assignment of their common support, for supports of at most
# EXACT_LIMIT sources. Random signatures alone can miss a difference that needs a rare input, such as one
# register write decode against another.
EXACT_LIMIT = 20
WORD_PATTERNS = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
                 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]


class ConeEvaluator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.functions = {}

    def evaluate(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        if net == "1'b0" or net == "1'b1":
            width = len(next(iter(assignment.values())))
            value = np.full(width, MASK if net == "1'b1" else np.uint64(0), dtype=np.uint64)
            memo[net] = value
            return value
        driver = self.netlist.driver[net]
        if driver[0] == "<port>":
            value = assignment[("port", driver[1])]
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            kind = master_kind(master)
            if kind == "flop":
                value = ~assignment[("reg", inst)]
            elif kind in ("source", "macro"):
                base = pin.split("[")[0]
                bit = int(pin.split("[")[1].rstrip("]")) if "[" in pin else 0
                value = assignment[("pin", inst, base, bit)]
            else:
                cell = self.library[master]
                inputs = {name: self.evaluate(nets[0], assignment, memo) for name, nets in pins.items()
                          if cell[name][0] != "output" and nets[0] is not None}
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(cell[pin][1])
                value = evaluate(self.functions[key], inputs)
        memo[net] = value
        return value


def exhaustive(keys):
    count = len(keys)
    total = 1 << count
    words = max(1, total // 64)
    assignment = {}
    for position, key in enumerate(keys):
        if position < 6:
            values = np.full(words, np.uint64(WORD_PATTERNS[position]), dtype=np.uint64)
        else:
            values = np.where((np.arange(words) >> (position - 6)) & 1, MASK, np.uint64(0)).astype(np.uint64)
        assignment[key] = values
    mask = MASK if total >= 64 else np.uint64((1 << total) - 1)
    return assignment, mask


def same_function(old_eval, old_net, new_eval, new_net, support, keys_by_bit):
    keys = [keys_by_bit[bit] for bit in range(support.bit_length()) if support >> bit & 1]
    assignment, mask = exhaustive(keys)
    old_value = old_eval.evaluate(old_net, assignment, {})
    new_value = new_eval.evaluate(new_net, assignment, {})
    return bool(np.all((old_value ^ new_value) & mask == 0))


# Proof by a SAT solver that two nets are equal over the union of their supports, for supports too large to
# enumerate. Each cone is written as SMT-LIB definitions over one Boolean for each source.
def smt_term(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], inputs)})"
    return f"({kind} {smt_term(tree[1], inputs)} {smt_term(tree[2], inputs)})"


class SmtCone:
    def __init__(self, netlist, library, prefix, source_name):
        self.netlist = netlist
        self.library = library
        self.prefix = prefix
        self.source_name = source_name
        self.names = {}
        self.lines = []
        self.functions = {}

    def term(self, net):
        if net == "1'b0" or net == "1'b1":
            return "true" if net == "1'b1" else "false"
        if net in self.names:
            return self.names[net]
        driver = self.netlist.driver[net]
        if driver[0] == "<port>":
            value = self.source_name(("port", driver[1]))
        else:
            inst, pin = driver
            master, pins = self.netlist.insts[inst]
            kind = master_kind(master)
            if kind == "flop":
                value = f"(not {self.source_name(('reg', inst))})"
            elif kind in ("source", "macro"):
                base = pin.split("[")[0]
                bit = int(pin.split("[")[1].rstrip("]")) if "[" in pin else 0
                value = self.source_name(("pin", inst, base, bit))
            else:
                cell = self.library[master]
                inputs = {name: self.term(nets[0]) for name, nets in pins.items()
                          if cell[name][0] != "output" and nets[0] is not None}
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(cell[pin][1])
                value = smt_term(self.functions[key], inputs)
        name = f"{self.prefix}{len(self.names)}"
        self.lines.append(f"(define-fun {name} () Bool {value})")
        self.names[net] = name
        return name


SAT_SECONDS = 120


def proved_equal_by_sat(old, old_net, new, new_net, library, support, keys_by_bit):
    sources = {keys_by_bit[bit]: f"s{bit}" for bit in range(support.bit_length()) if support >> bit & 1}
    old_cone = SmtCone(old, library, "o", lambda key: sources[key])
    new_cone = SmtCone(new, library, "n", lambda key: sources[key])
    old_root = old_cone.term(old_net)
    new_root = new_cone.term(new_net)
    text = [f"(declare-const {name} Bool)" for name in sources.values()]
    text += old_cone.lines + new_cone.lines
    text += [f"(assert (xor {old_root} {new_root}))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", f"-T:{SAT_SECONDS}"], input="\n".join(text) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        print(f"eco_patch: no SAT answer for {new_net} ({answer or result.stderr.strip()}), taken as changed",
              flush=True)
    return answer == "unsat"


def key_of(signature):
    return signature.tobytes()


def ones(signature):
    return int(sum(bin(int(word)).count("1") for word in signature))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_blend")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    print("eco_patch: reading Liberty", flush=True)
    library = read_liberty(arguments.lib)
    print("eco_patch: reading netlists", flush=True)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)

    print("eco_patch: simulating", flush=True)
    sources = {}
    old_values, old_order = simulate(old, library, sources)
    new_values, new_order = simulate(new, library, sources)

    # Nets that depend on a register that the old netlist lacks: a rare input pattern can hide such a
    # difference from simulation, so these count as changed and never match an old net.
    old_registers = {name for name, (master, _) in old.insts.items() if master_kind(master) == "flop"}
    tainted = set()
    for name, (master, pins) in new.insts.items():
        if master_kind(master) == "flop" and name not in old_registers:
            tainted.add(pins["QN"][0])
    for name in new_order:
        master, pins = new.insts[name]
        cell = library[master]
        if any(nets[0] in tainted for pin, nets in pins.items() if cell[pin][0] != "output"):
            for pin, nets in pins.items():
                if cell[pin][0] == "output" and nets[0] is not None:
                    tainted.add(nets[0])

    # Endpoints: register D pins, macro and clock gate inputs, output ports
    def endpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.insts.items():
            kind = master_kind(master)
            if kind == "physical":
                continue
            cell = library[master]
            if kind == "flop":
                points[("reg", name)] = pins["D"][0]
            elif kind in ("macro", "source"):
                for pin, nets in pins.items():
                    if cell[pin][0] != "output" and pin not in ("CLK", "clk", "SE") and not pin.endswith("clk"):
                        for index, net in enumerate(nets):
                            points[("pin", name, pin, len(nets) - 1 - index)] = net
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    old_points = endpoints(old)
    new_points = endpoints(new)
    removed_points = sorted(set(old_points) - set(new_points), key=str)
    removed_registers = [point for point in removed_points if point[0] == "reg"]
    other_removed = [point for point in removed_points if point[0] != "reg"]
    if other_removed:
        raise ValueError(f"endpoints missing from the new netlist: {other_removed[:5]}")
    # Supports of every net, and evaluators for exact comparisons
    print("eco_patch: tracing supports", flush=True)
    source_index = {}
    old_support = supports(old, library, old_order, source_index)
    new_support = supports(new, library, new_order, source_index)
    keys_by_bit = {bit: key for key, bit in source_index.items()}
    old_eval = ConeEvaluator(old, library)
    new_eval = ConeEvaluator(new, library)

    # An endpoint has changed where its signature differs, where it depends on a new register, or where its
    # support differs. Equal signatures over a small support are proved exactly; over a larger one they are
    # taken as unchanged, which the equivalence check of the final netlist then proves.
    changed = []
    added = []
    proved_over_union = []
    left_to_equivalence = 0
    for point, net in new_points.items():
        if point not in old_points:
            added.append(point)
            continue
        old_net = old_points[point]
        if old_net is None or net is None:
            if old_net != net:
                changed.append(point)
            continue
        if net in tainted or not np.array_equal(old_values[old_net], new_values[net]):
            changed.append(point)
        elif old_support.get(old_net) != new_support.get(net):
            # Supports that differ may still give one function, where one synthesis reads a register that
            # the other found redundant: prove the two equal over every assignment of both supports.
            union = old_support.get(old_net, 0) | new_support.get(net, 0)
            if union.bit_count() <= EXACT_LIMIT:
                equal = same_function(old_eval, old_net, new_eval, net, union, keys_by_bit)
            else:
                equal = proved_equal_by_sat(old, old_net, new, net, library, union, keys_by_bit)
            if equal:
                proved_over_union.append(point)
            else:
                changed.append(point)
        elif new_support[net].bit_count() <= EXACT_LIMIT:
            if not same_function(old_eval, old_net, new_eval, net, new_support[net], keys_by_bit):
                changed.append(point)
        else:
            left_to_equivalence += 1
    print(f"eco_patch: {len(new_points)} endpoints, {len(changed)} changed, {len(added)} added, "
          f"{len(removed_registers)} registers removed, {left_to_equivalence} unchanged by simulation alone, "
          f"{len(proved_over_union)} proved equal over differing supports",
          flush=True)

    # Existing nets by signature, first in topological order; near-constant signatures are not used. A net is
    # reused only where its support is the same and small enough to prove the two equal exactly, because two
    # functions that differ only in a rare case (one register write decode and another) share a signature.
    by_signature = collections.defaultdict(list)
    for net, signature in old_values.items():
        if net.startswith("1'b"):
            continue
        count = ones(signature)
        if count < MIN_ONES or count > PATTERNS - MIN_ONES:
            continue
        by_signature[key_of(signature)].append(net)
    support_mismatches = 0

    # Old flop output nets by register name
    old_register_net = {}
    for name, (master, pins) in old.insts.items():
        if master_kind(master) == "flop":
            old_register_net[name] = pins["QN"][0]

    new_cells = {}     # new-netlist instance -> master
    new_nets = {}      # new-netlist net -> name in the database
    realized = {}
    cell_outputs = {}  # (new instance, output pin) -> open net, where an old net already carries the function
    reused = 0

    def realize(net):
        nonlocal reused
        if net in realized:
            return realized[net]
        if net in ("1'b0", "1'b1"):
            raise ValueError("a constant reaches a changed cone; tie cells are not handled")
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        if driver[0] == "<port>":
            # Layout put a buffer behind every input port, and new loads go behind it too
            buffers = [inst for inst, pin in old.loads.get(net, []) if old.insts[inst][0].startswith("BUF")]
            if buffers:
                output = [nets[0] for pin, nets in old.insts[buffers[0]][1].items()
                          if library[old.insts[buffers[0]][0]][pin][0] == "output"]
                realized[net] = output[0]
            else:
                realized[net] = net
            return realized[net]
        inst, pin = driver
        master = new.insts[inst][0]
        kind = master_kind(master)
        if kind == "flop":
            if inst in old_register_net:
                realized[net] = old_register_net[inst]
            else:
                realized[net] = f"{arguments.prefix}_net_{len(new_nets)}"
                new_nets[net] = realized[net]
            return realized[net]
        if kind in ("macro", "source"):
            old_pins = old.insts[inst][1]
            old_net = old_pins[pin.split("[")[0]]
            if "[" in pin:
                bit = int(pin.split("[")[1].rstrip("]"))
                old_net = old_net[len(old_net) - 1 - bit]
            else:
                old_net = old_net[0]
            realized[net] = old_net
            return old_net
        match = None
        if net not in tainted:
            candidates = by_signature.get(key_of(new_values[net]), [])
            for candidate in candidates:
                support = new_support.get(net)
                if old_support.get(candidate) != support or support.bit_count() > EXACT_LIMIT:
                    continue
                if same_function(old_eval, candidate, new_eval, net, support, keys_by_bit):
                    match = candidate
                    break
            if candidates and match is None:
                nonlocal support_mismatches
                support_mismatches += 1
        if match is not None:
            reused += 1
            realized[net] = match
            return match
        realized[net] = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets[net] = realized[net]
        new_cells[inst] = master
        # A second output of the same cell drives a net of its own, unless an old net already serves it
        for output_pin, nets in new.insts[inst][1].items():
            if library[master][output_pin][0] == "output" and nets[0] is not None and nets[0] != net:
                if nets[0] in realized:
                    cell_outputs[(inst, output_pin)] = f"{arguments.prefix}_open_{len(cell_outputs)}"
                else:
                    realized[nets[0]] = f"{arguments.prefix}_net_{len(new_nets)}"
                    new_nets[nets[0]] = realized[nets[0]]
        for input_pin, nets in new.insts[inst][1].items():
            if library[master][input_pin][0] != "output":
                realize(nets[0])
        return realized[net]

    sys.setrecursionlimit(100000)
    connections = []   # (endpoint, database net)
    for point in changed + added:
        net = new_points[point]
        if net is None:
            continue
        connections.append((point, realize(net)))

    # New registers: each with its D net and its output net
    new_registers = []
    for point in added:
        if point[0] != "reg":
            raise ValueError(f"a new endpoint that is not a register: {point}")
        name = point[1]
        master, pins = new.insts[name]
        output = pins["QN"][0]
        if output not in realized:
            realized[output] = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets[output] = realized[output]
        new_registers.append((name, master, realized[output]))

    # Loads after the edits, to find the old gates left without one
    load_count = collections.Counter()
    for net, loads in old.loads.items():
        load_count[net] = len(loads)
    for point in changed:
        old_net = old_points[point]
        if old_net is not None:
            load_count[old_net] -= 1
    for point, net in connections:
        load_count[net] += 1
    for inst in new_cells:
        master, pins = new.insts[inst]
        for pin, nets in pins.items():
            if library[master][pin][0] != "output" and nets[0] is not None:
                load_count[realized[nets[0]]] += 1
    outputs = set(old.outputs)
    removed_cells = []
    candidates = collections.deque(old_order)
    removed_set = set()
    while candidates:
        name = candidates.popleft()
        if name in removed_set:
            continue
        master, pins = old.insts[name]
        if master_kind(master) != "logic" or master.startswith("TIE"):
            continue
        cell = library[master]
        output_nets = [nets[0] for pin, nets in pins.items() if cell[pin][0] == "output" and nets[0] is not None]
        if any(load_count[net] > 0 or net in outputs for net in output_nets):
            continue
        removed_set.add(name)
        removed_cells.append(name)
        for pin, nets in pins.items():
            if cell[pin][0] != "output" and nets[0] is not None:
                load_count[nets[0]] -= 1
                driver = old.driver.get(nets[0])
                if driver and driver[0] not in ("<port>", "<const>"):
                    candidates.append(driver[0])

    # Tcl edits for the layout database
    def quote(name):
        return "{" + name + "}"

    def db_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = ["# Generated by scripts/eco_patch.py: functional ECO edits for the routed database", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("set eco_new_insts {}")
    lines.append("set eco_new_flops {}")
    lines.append("set eco_touched_nets {}")
    lines.append("proc eco_net {name} {")
    lines.append("  set net [$::block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }")
    lines.append("  lappend ::eco_touched_nets $name")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_connect {inst pin net} {")
    lines.append("  set iterm [$inst findITerm $pin]")
    lines.append("  if {$iterm eq \"NULL\"} { error \"ECO: no pin $pin on [$inst getName]\" }")
    lines.append("  set old [$iterm getNet]")
    lines.append("  if {$old ne \"NULL\"} { lappend ::eco_touched_nets [$old getName]; $iterm disconnect }")
    lines.append("  $iterm connect [eco_net $net]")
    lines.append("}")
    lines.append("proc eco_inst {master name} {")
    lines.append("  set cell [$::db findMaster $master]")
    lines.append("  if {$cell eq \"NULL\"} { error \"ECO: no master $master\" }")
    lines.append("  set inst [odb::dbInst_create $::block $cell $name]")
    lines.append("  if {$inst eq \"NULL\"} { error \"ECO: cannot create $name\" }")
    lines.append("  lappend ::eco_new_insts $name")
    lines.append("  return $inst")
    lines.append("}")
    lines.append("")
    lines.append("# Remove the gates that the change leaves without a load")
    for name in removed_cells:
        lines.append(f"set inst [$block findInst {quote(db_name(name))}]")
        lines.append("foreach iterm [$inst getITerms] { set net [$iterm getNet]; "
                     "if {$net ne \"NULL\" && ![$net isSpecial]} { lappend eco_touched_nets [$net getName] } }")
        lines.append("odb::dbInst_destroy $inst")
    lines.append("")
    lines.append("# Add the gates of the changed cones")
    for index, (inst, master) in enumerate(sorted(new_cells.items())):
        lines.append(f"set inst [eco_inst {master} {arguments.prefix}_{index}]")
        for pin, nets in new.insts[inst][1].items():
            if nets[0] is None:
                continue
            net = cell_outputs.get((inst, pin), realized[nets[0]])
            lines.append(f"eco_connect $inst {pin} {quote(net)}")
    lines.append("")
    lines.append("# Add the new registers as scan flops; clock, scan enable and chain are joined after placement.")
    lines.append("# The database keeps the brackets of register names escaped, as the other registers have them.")
    for name, master, output in new_registers:
        scan_master = re.sub(r"^DFFHQN", "SDFH", master)
        escaped = db_name(name)
        lines.append(f"set inst [eco_inst {scan_master} {quote(escaped)}]")
        lines.append(f"lappend eco_new_flops {quote(escaped)}")
        lines.append(f"eco_connect $inst QN {quote(output)}")
    lines.append("")
    lines.append("# Reconnect the changed endpoints")
    for point, net in connections:
        kind = point[0]
        if kind == "reg":
            lines.append(f"eco_connect [$block findInst {quote(db_name(point[1]))}] D {quote(net)}")
        elif kind == "pin":
            raise ValueError(f"a changed macro or clock gate pin is not handled: {point}")
        else:
            raise ValueError(f"a changed output port is not handled: {point}")
    lines.append("")
    lines.append("# Drop the nets that lost every connection")
    lines.append("foreach name [lsort -unique $eco_touched_nets] {")
    lines.append("  set net [$block findNet $name]")
    lines.append("  if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  }")
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    by_master = collections.Counter(re.sub(r"x[\dp]+_ASAP7.*", "", master) for master in new_cells.values())
    removed_by_master = collections.Counter(re.sub(r"x[\dp]+_ASAP7.*", "", old.insts[name][0])
                                            for name in removed_cells)
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py\n")
        handle.write(f"patterns {PATTERNS}\n")
        handle.write(f"endpoints {len(new_points)}\n")
        handle.write(f"endpoints_changed {len(changed)}\n")
        handle.write(f"registers_added {len(new_registers)}\n")
        handle.write(f"registers_removed {len(removed_registers)}\n")
        handle.write(f"gates_added {len(new_cells)}\n")
        handle.write(f"gates_removed {len(removed_cells)}\n")
        handle.write(f"nets_reused {reused}\n")
        handle.write(f"signature_matches_refused {support_mismatches}\n")
        handle.write(f"endpoints_unchanged_by_simulation_alone {left_to_equivalence}\n")
        handle.write(f"endpoints_proved_over_differing_supports {len(proved_over_union)}\n")
        for point in sorted(proved_over_union):
            handle.write(f"proved_over_differing_supports {point[1] if point[0] == 'reg' else point}\n")
        handle.write("gates_added_by_type " + " ".join(f"{k}={v}" for k, v in sorted(by_master.items())) + "\n")
        handle.write("gates_removed_by_type " + " ".join(f"{k}={v}" for k, v in sorted(removed_by_master.items())) + "\n")
        for point in sorted(changed, key=str):
            handle.write(f"changed {point[1] if point[0] == 'reg' else point}\n")
        for name, master, _ in new_registers:
            handle.write(f"added {name} {master}\n")
        for point in removed_registers:
            handle.write(f"removed_register {point[1]}\n")
        for name in removed_cells:
            handle.write(f"removed_gate {name} {old.insts[name][0]}\n")
    if removed_registers:
        raise ValueError(f"registers removed by the change are not handled: {removed_registers[:5]}")
    print(f"eco_patch: {len(new_cells)} gates and {len(new_registers)} registers added, "
          f"{len(removed_cells)} gates removed, {reused} nets reused, {support_mismatches} signature matches "
          f"refused", flush=True)


if __name__ == "__main__":
    main()
