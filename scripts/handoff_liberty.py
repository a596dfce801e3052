#!/usr/bin/env python3
"""Port timing of the block's Liberty model against flat timing of the routed block.

  handoff_liberty.py arcs MODEL LOAD_PF > ARCS.tsv
  handoff_liberty.py compare ARCS.tsv FLAT.tsv REPORT
  handoff_liberty.py shift MODEL BAD_MODEL PIN TIMING_TYPE PS
  handoff_liberty.py inputs MODEL LIMIT_FF
  handoff_liberty.py load MODEL BAD_MODEL PIN FF
  handoff_liberty.py clocks MODEL
  handoff_liberty.py ports MODEL LOAD_PF
"""

import re
import sys

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([^\s{}();:,"]+)|([{}();:,]))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit(f"unparsed Liberty at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1):
            yield match.group(1)[1:-1]
        elif match.group(2):
            yield match.group(2)
        elif match.group(3):
            yield match.group(3)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def arguments():
        values = []
        assert take() == '('
        while stream[index] != ')':
            word = take()
            if word != ',':
                values.append(word)
        take()
        return values

    def body(group):
        while stream[index] != '}':
            name = take()
            if stream[index] == ':':
                take()
                value = take()
                while stream[index] != ';':
                    value += take()
                take()
                group.attributes[name] = value
            elif stream[index] == '(':
                values = arguments()
                if stream[index] == '{':
                    take()
                    child = Group(name, values)
                    body(child)
                    take()
                    group.children.append(child)
                else:
                    if stream[index] == ';':
                        take()
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise SystemExit(f"unparsed Liberty near token {index}: {stream[index - 1:index + 4]}")

    kind = take()
    root = Group(kind, arguments())
    assert take() == '{'
    body(root)
    return root


def numbers(values):
    return [float(word) for value in values for word in value.replace(',', ' ').split()]


def interpolate(index, table, load):
    if len(index) == 1:
        return table[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1 = index[low], index[low + 1]
    return table[low] + (table[low + 1] - table[low]) * (load - x0) / (x1 - x0)


def table_value(group, templates, load):
    values = numbers(group.attributes['values'][0])
    if group.names[0] == 'scalar':
        if len(values) != 1:
            raise SystemExit(f"scalar table with {len(values)} values")
        return values[0]
    index = numbers(group.attributes['index_1'][0]) if 'index_1' in group.attributes else templates[group.names[0]]
    if 'index_2' in group.attributes or len(values) != len(index):
        raise SystemExit(f"table {group.kind} of template {group.names[0]} is not one-dimensional in load")
    return interpolate(index, values, load)


def model_arcs(path, load):
    library = parse(open(path).read())
    templates = {}
    for template in library.find('lu_table_template'):
        if template.attributes.get('variable_1') != 'total_output_net_capacitance' or 'variable_2' in template.attributes:
            raise SystemExit(f"template {template.names[0]} is not indexed by output load alone")
        templates[template.names[0]] = numbers(template.attributes['index_1'][0])
    rows = []
    for pin in model_pins(library):
        for timing in pin.find('timing'):
            kind = timing.attributes['timing_type']
            related = timing.attributes.get('related_pin', '')
            if kind in ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling',
                        'recovery_rising', 'recovery_falling', 'removal_rising', 'removal_falling'):
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            elif kind in ('rising_edge', 'falling_edge'):
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            elif kind in ('min_clock_tree_path', 'max_clock_tree_path', 'combinational'):
                continue
            else:
                raise SystemExit(f"{pin.names[0]}: timing type {kind} is not handled")
            for edge, table in tables.items():
                for group in timing.find(table):
                    rows.append((pin.names[0], related, kind, edge, table_value(group, templates, load)))
    return rows


def read_rows(path):
    rows = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 5:
            raise SystemExit(f"{path}: unparsed line {line!r}")
        rows[tuple(fields[:4])] = float(fields[4]) if fields[4] != '-' else None
    return rows


def compare(arcs_path, flat_path, report_path):
    model = read_rows(arcs_path)
    flat = read_rows(flat_path)
    failures = 0
    lines = ['port\trelated\ttype\tedge\tmodel_ns\tflat_ns\tdifference_ps\tlimit_ps\tresult']
    for key in sorted(set(model) | set(flat)):
        model_value = model.get(key)
        flat_value = flat.get(key)
        if model_value is None or flat_value is None:
            result = 'FAIL missing in ' + ('model' if model_value is None else 'flat timing')
            difference = limit = '-'
            failures += 1
        else:
            difference_ns = model_value - flat_value
            limit_ns = max(0.010, 0.01 * abs(flat_value))
            result = 'ok' if abs(difference_ns) <= limit_ns else 'FAIL'
            failures += result != 'ok'
            difference = f'{difference_ns * 1e3:.1f}'
            limit = f'{limit_ns * 1e3:.1f}'
        show = lambda value: '-' if value is None else f'{value:.4f}'
        lines.append('\t'.join([*key, show(model_value), show(flat_value), difference, limit, result]))
    with open(report_path, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    for line in lines[1:]:
        if 'FAIL' in line:
            print(line)
    compared = len(lines) - 1
    if compared == 0:
        print('liberty check: nothing compared')
        return 1
    worst = max((abs(model[key] - flat[key]) for key in model if flat.get(key) is not None and model[key] is not None),
                default=0.0)
    if failures:
        print(f'liberty check: {failures} of {compared} arcs off')
        return 1
    print(f'liberty check: pass, {compared} arcs, largest difference {worst * 1e3:.1f} ps')
    return 0


def shift(model_path, bad_path, pin_name, kind, picoseconds):
    text = open(model_path).read()
    start = text.find(f'pin("{pin_name}")')
    if start < 0:
        raise SystemExit(f'no pin {pin_name} in {model_path}')
    arc = text.find(f'timing_type : {kind};', start)
    match = re.compile(r'values\("([-0-9.]+)"\)').search(text, arc)
    if arc < 0 or not match:
        raise SystemExit(f'no {kind} arc on {pin_name}')
    value = float(match.group(1)) + picoseconds / 1000.0
    open(bad_path, 'w').write(text[:match.start(1)] + f'{value:.5f}' + text[match.end(1):])
    print(f'{pin_name} {kind}: {match.group(1)} ns moved to {value:.5f} ns')


def model_pins(library):
    cells = library.find('cell')
    if len(cells) != 1:
        raise SystemExit(f"expected one cell, found {len(cells)}")
    pins = list(cells[0].find('pin'))
    for bus in cells[0].find('bus'):
        pins.extend(bus.find('pin'))
    return pins


def inputs(model_path, limit_ff):
    library = parse(open(model_path).read())
    unit = library.attributes.get('capacitive_load_unit')
    scale = {'pf': 1000.0, 'ff': 1.0}.get(unit[0][1].lower()) * float(unit[0][0]) if unit else None
    if scale is None:
        raise SystemExit(f"{model_path}: no capacitive_load_unit of pF or fF")
    checked = failures = 0
    worst = (0.0, '')
    for pin in model_pins(library):
        if pin.attributes.get('direction') != 'input':
            continue
        if 'capacitance' not in pin.attributes:
            print(f"FAIL {pin.names[0]}: no capacitance")
            failures += 1
            continue
        load = float(pin.attributes['capacitance']) * scale
        checked += 1
        worst = max(worst, (load, pin.names[0]))
        if load > limit_ff:
            print(f"FAIL {pin.names[0]}: {load:.1f} fF over {limit_ff:g} fF")
            failures += 1
    if checked == 0:
        print('input check: no input pins read')
        return 1
    if failures:
        print(f'input check: {failures} of {checked} inputs over {limit_ff:g} fF')
        return 1
    print(f'input check: pass, {checked} inputs, largest {worst[0]:.1f} fF at {worst[1]}')
    return 0


def load(model_path, bad_path, pin_name, femtofarads):
    text = open(model_path).read()
    start = text.find(f'pin("{pin_name}")')
    match = re.compile(r'capacitance : ([0-9.]+);').search(text, start)
    if start < 0 or not match:
        raise SystemExit(f'no capacitance on pin {pin_name} in {model_path}')
    value = femtofarads / 1000.0
    open(bad_path, 'w').write(text[:match.start(1)] + f'{value:.4f}' + text[match.end(1):])
    print(f'{pin_name}: {match.group(1)} pF set to {value:.4f} pF')


def clocks(model_path):
    """Each clock pin's load and its clock tree's earliest and latest rising path, for the integration notes."""
    library = parse(open(model_path).read())
    unit = library.attributes.get('capacitive_load_unit')
    scale = {'pf': 1000.0, 'ff': 1.0}.get(unit[0][1].lower()) * float(unit[0][0]) if unit else None
    if scale is None:
        raise SystemExit(f"{model_path}: no capacitive_load_unit of pF or fF")
    found = 0
    print('clock\tload_ff\tmin_rise_ns\tmax_rise_ns')
    for pin in model_pins(library):
        if pin.attributes.get('clock') != 'true':
            continue
        paths = {}
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type')
            rises = timing.find('cell_rise')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path') and rises:
                paths[kind] = numbers(rises[0].attributes['values'][0])[0]
        if len(paths) != 2 or 'capacitance' not in pin.attributes:
            raise SystemExit(f"{model_path}: clock pin {pin.names[0]} lacks its load or a clock tree path")
        print(f"{pin.names[0]}\t{float(pin.attributes['capacitance']) * scale:.1f}\t"
              f"{paths['min_clock_tree_path']:.3f}\t{paths['max_clock_tree_path']:.3f}")
        found += 1
    if found == 0:
        raise SystemExit(f"{model_path}: no clock pins")


def ports(model_path, load):
    """The largest setup, hold and clock-to-output of each port group (a bus or a lone port), for the notes."""
    worst = {}
    for pin, related, kind, edge, value in model_arcs(model_path, load):
        group = re.sub(r'\[\d+\]$', '', pin)
        family = {'setup': 'setup', 'hold_': 'hold', 'risin': 'output', 'falli': 'output'}.get(kind[:5])
        if family is None:
            continue
        key = (group, related, family)
        worst[key] = max(worst.get(key, value), value)
    if not worst:
        raise SystemExit(f"{model_path}: no port arcs")
    print('ports\tclock\tsetup_ns\thold_ns\toutput_ns')
    for group, related in sorted({(group, related) for group, related, _ in worst}):
        cells = [worst.get((group, related, family)) for family in ('setup', 'hold', 'output')]
        print('\t'.join([group, related] + ['' if value is None else f'{value:.3f}' for value in cells]))


if __name__ == '__main__':
    command = sys.argv[1] if len(sys.argv) > 1 else ''
    if command == 'arcs':
        for row in model_arcs(sys.argv[2], float(sys.argv[3])):
            print('\t'.join(row[:4]) + f'\t{row[4]:.5f}')
    elif command == 'compare':
        sys.exit(compare(*sys.argv[2:5]))
    elif command == 'shift':
        shift(*sys.argv[2:6], float(sys.argv[6]))
    elif command == 'inputs':
        sys.exit(inputs(sys.argv[2], float(sys.argv[3])))
    elif command == 'load':
        load(*sys.argv[2:5], float(sys.argv[5]))
    elif command == 'clocks':
        clocks(sys.argv[2])
    elif command == 'ports':
        ports(sys.argv[2], float(sys.argv[3]))
    else:
        raise SystemExit(__doc__)
