#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TOKEN = re.compile(r'\s*([A-Za-z_]\w*|[01]|[!*+^()&|])')


def expression(text, cell):
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f'liberty_models: {cell}: cannot read function "{text}"')
        token = match.group(1)
        position = match.end()
        out.append({'!': '~', '*': '&', '+': '|', '0': "1'b0", '1': "1'b1"}.get(token, token))
    return ' '.join(out)


def read_cells(path):
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    cell = None
    depth = 0
    group = None
    group_depth = 0
    with opener(path, 'rt') as handle:
        for line in handle:
            match = CELL.match(line)
            if match and cell is None:
                cell = {'name': match.group(1), 'pins': {}, 'ff': None, 'latch': None, 'gating': None}
                cells[cell['name']] = cell
                depth = 1
                continue
            if cell is None:
                continue
            match = GROUP.match(line)
            if match and depth == 1:
                kind, arguments = match.group(1), match.group(2)
                if kind == 'pin':
                    group = {'kind': kind, 'name': arguments.strip().strip('"')}
                    cell['pins'][group['name']] = group
                elif kind in ('ff', 'latch'):
                    names = [name.strip() for name in arguments.split(',')]
                    group = {'kind': kind, 'vars': names}
                    cell[kind] = group
                elif kind in ('bus', 'bundle'):
                    sys.exit(f'liberty_models: {cell["name"]}: {kind} groups are not supported')
                else:
                    group = {'kind': kind}
                group_depth = depth + 1
            elif group is not None and depth == group_depth:
                match = ATTRIBUTE.match(line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            elif depth == 1:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) == 'clock_gating_integrated_cell':
                    cell['gating'] = match.group(2).strip()
            depth += line.count('{') - line.count('}')
            if group is not None and depth < group_depth:
                group = None
            if depth <= 0:
                cell = None
    return cells


def module(cell):
    name = cell['name']
    pins = {pin: attributes for pin, attributes in cell['pins'].items()
            if attributes.get('direction') in ('input', 'output')}
    inputs = sorted(pin for pin, attributes in pins.items() if attributes['direction'] == 'input')
    outputs = sorted(pin for pin, attributes in pins.items() if attributes['direction'] == 'output')
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin};' for pin in outputs]

    if cell['gating']:
        if cell['gating'] not in ('latch_posedge_precontrol', 'latch_posedge'):
            sys.exit(f'liberty_models: {name}: clock gate type {cell["gating"]} is not supported')
        role = {}
        for pin, attributes in pins.items():
            for key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
                if attributes.get(key) == 'true':
                    role[key] = pin
        enable = role['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in role:
            enable = f'{enable} | {role["clock_gate_test_pin"]}'
        clock = role['clock_gate_clock_pin']
        lines += ['  reg enabled;',
                  f'  always @(*) if (!{clock}) enabled = {enable};',
                  f'  assign {role["clock_gate_out_pin"]} = {clock} & enabled;',
                  'endmodule']
        return '\n'.join(lines)

    for kind in ('ff', 'latch'):
        group = cell[kind]
        if group is None:
            continue
        state, inverse = group['vars']
        lines += [f'  reg {state};', f'  wire {inverse} = ~{state};']
        clear = expression(group['clear'], name) if 'clear' in group else None
        preset = expression(group['preset'], name) if 'preset' in group else None
        if clear:
            lines.append(f'  wire clear = {clear};')
        if preset:
            lines.append(f'  wire preset = {preset};')
        both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': f'~{state}', 'X': "1'bx"}.get(
            group.get('clear_preset_var1', 'X'), "1'bx")
        if kind == 'ff':
            lines.append(f'  wire clocked = {expression(group["clocked_on"], name)};')
            events = ['posedge clocked'] + (['posedge clear'] if clear else []) + (['posedge preset'] if preset else [])
            body = f'{state} <= {expression(group["next_state"], name)};'
            assign = '<='
        else:
            lines.append(f'  wire enabled = {expression(group["enable"], name)};')
            events = ['*']
            body = f'if (enabled) {state} = {expression(group["data_in"], name)};'
            assign = '='
        if clear and preset:
            body = (f'if (clear && preset) {state} {assign} {both}; else if (clear) {state} {assign} 1\'b0; '
                    f'else if (preset) {state} {assign} 1\'b1; else {body}')
        elif clear:
            body = f'if (clear) {state} {assign} 1\'b0; else {body}'
        elif preset:
            body = f'if (preset) {state} {assign} 1\'b1; else {body}'
        lines.append(f'  always @({" or ".join(events)}) {body}')

    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            sys.exit(f'liberty_models: {name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {expression(function, name)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Verilog cell models from Liberty function, ff, latch and clock gate groups')
    parser.add_argument('--output', required=True)
    parser.add_argument('--empty', action='append', default=[], help='a cell without pins, written as an empty module')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        for name, cell in read_cells(path).items():
            cells.setdefault(name, cell)

    with open(arguments.output, 'w') as out:
        out.write(f'// generated by tb/scan/liberty_models.py from {len(arguments.liberty)} Liberty files, do not edit\n')
        out.write('/* verilator lint_off LATCH */\n/* verilator lint_off COMBDLY */\n/* verilator lint_off UNOPTFLAT */\n')
        for name in sorted(cells):
            out.write(module(cells[name]) + '\n\n')
        for name in arguments.empty:
            if name not in cells:
                out.write(f'module {name} ();\nendmodule\n\n')
    print(f'liberty_models: {len(cells)} cells written to {arguments.output}')


if __name__ == '__main__':
    main()
