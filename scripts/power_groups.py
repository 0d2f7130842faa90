#!/usr/bin/env python3
"""Power at the workload by group, from a sign-off run's power check.

Usage: power_groups.py RUN_DIR [--netlist FILE.v] [--macro-mw CELL=MW ...] [--clocks clk,pclk]

RUN_DIR is a sign-off run folder (build/signoff/NAME). Read from it:
  report.json              figures.power_mw, the total this script must reproduce
  power/instances.tsv      instance, cell, internal_w, switching_w, leakage_w, total_w (every leaf instance)
  power/power.tcl          the Liberty files the power check read (for the macros' clock pin energies)
  activity/activity.tcl    the toggle densities the power check set on each pin
  layout/final.v           the final netlist (or --netlist), walked from the clock ports for the tree
  ir/VDD.tcl               the power given to each instance for the IR check, if --macro-mw is not given

Groups, each with internal, switching and leakage in mW:
  macro INST clock pins    Liberty energy of each clock pin (mean of rise and fall, per edge) times the pin's
                           toggle density. instances.tsv does not split a macro's power by pin, so this is
                           the only part taken from Liberty; the rest of the macro's internal power and all
                           its switching power are "other pins".
  macro INST other pins
  macro INST assumption    the run's power.macro_mw, which sign-off adds to power_mw but not to instances.tsv
  clock tree               buffers, inverters and clock gates reached from the clock ports; their switching
                           is the clock nets' (the net from the port to the first buffer has no driver cell
                           and is in no instance, so in no figure of the run either)
  registers                flip-flops and latches (their clock pins' internal power included)
  other logic              everything else
Leakage is shown in its own column and summed on its own line.

Fails (exit 1) on a missing column, a line that does not parse, a macro clock pin without activity or
Liberty energy, or a total more than 0.1 mW from report.json's power_mw.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_levels  # noqa: E402

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
CLOCK_PIN = re.compile(r'^[rw]?clk$')
TOLERANCE_MW = 0.1


def fail(message):
    sys.exit(f'power_groups: FAIL: {message}')


def read_instances(path):
    rows = []
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            fail(f'{path}: missing column(s) {", ".join(missing)} (header: {" ".join(header)})')
        index = {c: header.index(c) for c in COLUMNS}
        for number, line in enumerate(f, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f'{path}:{number}: {len(fields)} fields, header has {len(header)}: {line.strip()[:100]}')
            try:
                values = [float(fields[index[c]]) for c in COLUMNS[2:]]
            except ValueError:
                fail(f'{path}:{number}: not a number: {line.strip()[:100]}')
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f'{path}:{number}: internal + switching + leakage != total_w')
            rows.append((fields[index['instance']], fields[index['cell']], internal, switching, leakage))
    if not rows:
        fail(f'{path}: no instances')
    return rows


def read_libs(power_tcl):
    text = open(power_tcl).read()
    m = re.search(r'set ::so::libs \[list (.*?)\]\n', text, re.S)
    if not m:
        fail(f'{power_tcl}: no ::so::libs')
    return re.findall(r'"([^"]+)"', m.group(1))


def clock_pin_energy(lib_path):
    """{cell: {pin: pJ per edge}} for clock pins of a macro Liberty file (rise and fall tables averaged)."""
    text = open(lib_path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        return {}
    energies = {}
    for m in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        pin = m.group(1)
        if not CLOCK_PIN.match(pin):
            continue
        # the pin's block: up to its matching brace
        depth, i = 1, m.end()
        while depth and i < len(text):
            depth += {'{': 1, '}': -1}.get(text[i], 0)
            i += 1
        block = text[m.end():i]
        values = []
        for kind in ('rise_power', 'fall_power'):
            t = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1[^;]*;\s*values\s*\(([^)]*)\)', block)
            if not t:
                fail(f'{lib_path}: pin {pin} has no {kind} table')
            table = [float(v) for v in re.findall(r'[-+0-9.eE]+', t.group(1))]
            if max(table) - min(table) > 1e-9:
                fail(f'{lib_path}: pin {pin} {kind} depends on slew ({table}); this script takes flat tables only')
            values.append(table[0])
        energies[pin] = sum(values) / 2
    return {cells[0]: energies} if energies else {}


def read_activity(path, wanted):
    """Density (toggles per second) of the pins named inst.pin in wanted."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for line in f:
            if 'macro' not in line:
                continue
            m = pattern.match(line.strip())
            if m:
                name = m.group(1).replace('\\', '')
                if name in wanted:
                    found[name] = float(m.group(2))
    return found


def macro_mw_from_ir(ir_tcl, rows, macros):
    text = open(ir_tcl).read()
    m = re.search(r'set ::so::watts \[list (.*?)\]\n', text, re.S)
    if not m:
        fail(f'{ir_tcl}: no ::so::watts')
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', m.group(1))
    watts = {k.replace('\\', ''): float(v) for k, v in zip(tokens[::2], tokens[1::2])}
    total = {name: i + s + l for name, cell, i, s, l in rows}
    extra = {}
    for name, cell in macros.items():
        if name not in watts:
            fail(f'{ir_tcl}: no power for macro {name}')
        extra[name] = (watts[name] - total[name]) * 1e3
    return extra


def main():
    args = sys.argv[1:]
    if not args or args[0].startswith('-'):
        sys.exit(__doc__)
    run = args.pop(0)
    netlist = os.path.join(run, 'layout', 'final.v')
    clocks = ['clk', 'pclk']
    assumed = {}
    while args:
        option = args.pop(0)
        if option == '--netlist':
            netlist = args.pop(0)
        elif option == '--clocks':
            clocks = args.pop(0).split(',')
        elif option == '--macro-mw':
            cell, mw = args.pop(0).split('=')
            assumed[cell] = float(mw)
        else:
            sys.exit(f'power_groups: unknown option {option}')

    report = json.load(open(os.path.join(run, 'report.json')))
    power_mw = report['figures'].get('power_mw')
    if power_mw is None:
        fail(f'{run}/report.json has no power_mw')
    rows = read_instances(os.path.join(run, 'power', 'instances.tsv'))

    energies = {}
    for lib in read_libs(os.path.join(run, 'power', 'power.tcl')):
        if lib.endswith('.gz'):
            continue  # standard cells; macros ship plain files
        energies.update(clock_pin_energy(lib))
    macros = {name: cell for name, cell, *_ in rows if cell in energies}
    if not macros:
        fail('no macro instance whose Liberty has clock pin energies')

    wanted = {f'{name}.{pin}' for name, cell in macros.items() for pin in energies[cell]}
    density = read_activity(os.path.join(run, 'activity', 'activity.tcl'), wanted)
    missing = sorted(wanted - set(density))
    if missing:
        fail(f'no activity for macro clock pin(s) {", ".join(missing)}')

    if assumed:
        extra = {name: assumed.get(cell, 0.0) for name, cell in macros.items()}
        source = 'given on the command line'
    else:
        extra = macro_mw_from_ir(os.path.join(run, 'ir', 'VDD.tcl'), rows, macros)
        source = 'ir/VDD.tcl power less instances.tsv'

    tree = clock_levels.tree_cells(clock_levels.read(netlist), clocks)

    groups = {}  # name -> [internal, switching, leakage] in mW

    def add(group, i, s, l):
        g = groups.setdefault(group, [0.0, 0.0, 0.0])
        g[0] += i; g[1] += s; g[2] += l

    tree_seen = 0
    for name, cell, i, s, l in rows:
        i, s, l = i * 1e3, s * 1e3, l * 1e3
        if name in macros:
            clock = sum(energies[cell][p] * 1e-12 * density[f'{name}.{p}'] for p in energies[cell]) * 1e3
            if clock > i + 1e-6:
                fail(f'{name}: clock pins {clock:.4f} mW from Liberty exceed its internal power {i:.4f} mW')
            add(f'macro {name} clock pins', clock, 0.0, 0.0)
            add(f'macro {name} other pins', i - clock, s, l)
            add(f'macro {name} assumption', extra[name], 0.0, 0.0)
        elif name in tree:
            tree_seen += 1
            add('clock tree', i, s, l)
        elif REGISTER.match(cell):
            add('registers', i, s, l)
        else:
            add('other logic', i, s, l)
    if tree_seen != len(tree):
        fail(f'{len(tree) - tree_seen} clock tree cells of the netlist are not in instances.tsv')

    print(f'run {run}: {len(rows)} instances, {len(tree)} clock tree cells from {",".join(clocks)} in {netlist}')
    pins = [f'{c} {p} {e:.3f} pJ/edge' for c in sorted(energies) for p, e in sorted(energies[c].items())]
    print('macro clock pins (Liberty): ' + '; '.join(pins))
    print(f'macro assumption (power.macro_mw): {source}')
    print(f'{"group":62s} {"internal":>9s} {"switching":>9s} {"leakage":>9s} {"total":>9s}  mW')
    summed = [0.0, 0.0, 0.0]
    order = sorted((g for g in groups if g.startswith('macro')), key=lambda g: g) + \
        ['clock tree', 'registers', 'other logic']
    for g in order:
        if g not in groups:
            continue
        i, s, l = groups[g]
        summed = [summed[0] + i, summed[1] + s, summed[2] + l]
        print(f'{g:62s} {i:9.4f} {s:9.4f} {l:9.4f} {i + s + l:9.4f}')
    clock_pins = sum(v[0] for g, v in groups.items() if g.endswith('clock pins'))
    other = sum(sum(v) for g, v in groups.items() if g.endswith('other pins'))
    assumption = sum(v[0] for g, v in groups.items() if g.endswith('assumption'))
    print(f'{"all macros: clock pins / other pins / assumption":62s} {clock_pins:9.4f} {other:9.4f} {assumption:9.4f}')
    print(f'{"leakage, all groups":62s} {"":9s} {"":9s} {summed[2]:9.4f}')
    total = sum(summed)
    print(f'{"total":62s} {summed[0]:9.4f} {summed[1]:9.4f} {summed[2]:9.4f} {total:9.4f}')
    print(f'report.json power_mw {power_mw:.4f}, difference {total - power_mw:+.4f} mW')
    if abs(total - power_mw) > TOLERANCE_MW:
        fail(f'groups add up to {total:.4f} mW, report.json says {power_mw:.4f} mW')
    print('PASS')


if __name__ == '__main__':
    main()
