#!/usr/bin/env python3
"""Walk a clock tree in a flat gate-level netlist and count its levels.

Usage: clock_levels.py NETLIST.v [--clock clk] [--deepest N]

From the clock port, every buffer or inverter (BUF*, INV*, HB*, CKINV*) is one level; a clock gate
(ICG*) passes the clock on too and counts as a level. Sinks are sorted into classes: registers (a cell
with a CLK pin that is not a gate), clock gates (ICG CLK pins) and macro clock pins (clk, rclk, wclk of a
cell that is neither). Prints, per class, how many sinks sit at each depth (tree cells between port and
sink), the tree's buffers per level, and the deepest sinks. Fails on an instance line it cannot parse.
"""
import re
import sys
from collections import Counter, defaultdict

TREE = re.compile(r'^(BUF|INV|HB|CKINV)')
GATE = re.compile(r'^ICG')
INST = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*;\s*$', re.S)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)')


def read(path):
    """Instances as (cell, name, {pin: net}); the module header and declarations are skipped."""
    insts = []
    text = open(path).read()
    body = text.split(');', 1)[1]  # after the port list
    for stmt in body.split(';'):
        s = stmt.strip()
        if not s or s.startswith(('input', 'output', 'inout', 'wire', 'assign', 'endmodule', '//')):
            continue
        s = s.split('endmodule')[0].strip()
        if not s:
            continue
        m = INST.match(s + ';')
        if not m:
            sys.exit(f'clock_levels: cannot parse: {s[:120]}')
        cell, name, pins = m.groups()
        insts.append((cell, name.lstrip('\\'), dict(PIN.findall(pins))))
    return insts


def tree_cells(insts, clocks):
    """Names of the buffers, inverters and clock gates reached from the given clock nets."""
    loads = defaultdict(list)
    for cell, name, pins in insts:
        for pin, net in pins.items():
            if pin in ('A', 'CLK'):
                loads[net].append((cell, name, pin, pins))
    seen = set()
    todo = list(clocks)
    while todo:
        net = todo.pop()
        for cell, name, pin, pins in loads.get(net, []):
            if name in seen:
                continue
            if TREE.match(cell) and pin == 'A' and pins.get('Y'):
                seen.add(name)
                todo.append(pins['Y'])
            elif GATE.match(cell) and pin == 'CLK' and pins.get('GCLK'):
                seen.add(name)
                todo.append(pins['GCLK'])
    return seen


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    clock, deepest = 'clk', 10
    if '--clock' in args:
        i = args.index('--clock'); clock = args[i + 1]; del args[i:i + 2]
    if '--deepest' in args:
        i = args.index('--deepest'); deepest = int(args[i + 1]); del args[i:i + 2]
    insts = read(args[0])
    loads = defaultdict(list)
    for cell, name, pins in insts:
        for pin, net in pins.items():
            if pin in ('A', 'CLK', 'clk', 'rclk', 'wclk'):
                loads[net].append((cell, name, pin, pins))
    sinks = []          # (class, depth, name/pin, path of tree cells)
    per_level = Counter()
    cells_used = Counter()
    todo = [(clock, 0, ())]
    seen = set()
    while todo:
        net, depth, path = todo.pop()
        for cell, name, pin, pins in loads.get(net, []):
            if TREE.match(cell) and pin == 'A':
                if name in seen:
                    continue
                seen.add(name)
                per_level[depth + 1] += 1
                cells_used[cell] += 1
                out = pins.get('Y')
                if out:
                    todo.append((out, depth + 1, path + (name,)))
            elif GATE.match(cell) and pin == 'CLK':
                sinks.append(('clock gate', depth, f'{name}/CLK', path))
                if name not in seen:
                    seen.add(name)
                    per_level[depth + 1] += 1
                    out = pins.get('GCLK')
                    if out:
                        todo.append((out, depth + 1, path + (name,)))
            elif pin == 'CLK':
                sinks.append(('register', depth, f'{name}/CLK', path))
            elif pin in ('clk', 'rclk', 'wclk'):
                sinks.append(('macro clock pin', depth, f'{name}/{pin}', path))
    print(f'clock {clock}: {len(seen)} tree cells and gates, {len(sinks)} sinks')
    print('tree cells per level (gates included):', ' '.join(f'{k}:{per_level[k]}' for k in sorted(per_level)))
    print('buffers by cell:', ' '.join(f'{k}:{v}' for k, v in sorted(cells_used.items())))
    by_class = defaultdict(Counter)
    for klass, depth, _, _ in sinks:
        by_class[klass][depth] += 1
    for klass in ('register', 'clock gate', 'macro clock pin'):
        c = by_class.get(klass, Counter())
        if c:
            print(f'{klass}: {sum(c.values())} sinks, depth ' + ' '.join(f'{k}:{c[k]}' for k in sorted(c)))
    print(f'deepest {deepest} sinks:')
    for klass, depth, pin, path in sorted(sinks, key=lambda s: -s[1])[:deepest]:
        gates = [p for p in path if 'gate' in p]
        print(f'  {depth:2d} {klass:16s} {pin}  via {", ".join(gates) or "no gate"}')
    print('by branch (the gate a sink hangs behind; "ungated" for none): gate depth, sinks, tree cells, sink depths')
    branches = defaultdict(lambda: [None, Counter(), set()])
    for klass, depth, pin, path in sinks:
        gates = [i for i, p in enumerate(path) if 'gate' in p or p.endswith('latch_gate')]
        key = path[gates[-1]] if gates else 'ungated'
        b = branches[key]
        b[0] = gates[-1] + 1 if gates else 0
        b[1][depth] += 1
        b[2].update(path[gates[-1] + 1:] if gates else [p for p in path])
    for key in sorted(branches, key=lambda k: (k != 'ungated', k)):
        gate_depth, depths, cells = branches[key]
        print(f'  {key:55s} gate at {gate_depth:2d}, {sum(depths.values()):5d} sinks, {len(cells):3d} cells, '
              + ' '.join(f'{k}:{depths[k]}' for k in sorted(depths)))
    for klass, depth, pin, path in sinks:
        if klass == 'macro clock pin':
            print(f'  macro {pin}: depth {depth}, path {" > ".join(path)}')


if __name__ == '__main__':
    main()
