#!/usr/bin/env python3
"""Verilog models of the standard cells in a netlist, written from their Liberty functions."""

import argparse
import glob
import gzip
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(?:"([^"]*)"|([^;]*?))\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}

# Slow-corner files of the logic cells, since a function is the same at every corner
LIBRARY_GROUPS = ('AO', 'OA', 'SIMPLE', 'INVBUF', 'SEQ')
VT_FLAVOURS = ('RVT', 'LVT', 'SLVT')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = None
        self.clock_gating = None


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def library_files(liberty_dir):
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in VT_FLAVOURS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f'asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*')))
            if not found:
                raise SystemExit(f'no {group} {flavour} library in {liberty_dir}')
            files.append(found[-1])
    return files


CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as library:
            text = library.read()
        starts = list(CELL.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name in wanted and name not in cells:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[name] = read_cell(name, text[start.end():end].splitlines())
    return cells


def read_cell(name, lines):
    cell = Cell(name)
    depth = 1
    pin = None
    state = None
    for line in lines:
        opening = GROUP.match(line)
        if opening and depth == 1:
            kind, arguments = opening.group(1), opening.group(2)
            if kind == 'pin':
                pin = {'direction': None, 'function': None, 'role': None}
                cell.pins[arguments] = pin
            elif kind in ('ff', 'latch'):
                state = {'names': [word.strip() for word in arguments.split(',')]}
                setattr(cell, kind, state)
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key = attribute.group(1)
                value = attribute.group(2) if attribute.group(2) is not None else attribute.group(3)
                if pin is not None and depth == 2:
                    if key in ('direction', 'function'):
                        pin[key] = value
                    elif key in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                                 'clock_gate_out_pin') and value == 'true':
                        pin['role'] = key
                elif state is not None and depth == 2:
                    state[key] = value
                elif depth == 1 and key == 'clock_gating_integrated_cell':
                    cell.clock_gating = value
        depth += line.count('{') - line.count('}')
        if depth < 2:
            pin = None
            state = None
        if depth < 1:
            break
    return cell


# Liberty expressions, parsed into nested tuples
def tokens(expression):
    for match in re.finditer(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])", expression):
        yield match.group(1)
    if re.sub(r"[\sA-Za-z_0-9!()*&+|^']", '', expression):
        raise ValueError(f'unreadable function "{expression}"')


def parse(expression):
    items = list(tokens(expression)) + [None]
    position = 0

    def peek():
        return items[position]

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == '^':
            take()
            node = ('xor', node, unary())
        return node

    def unary():
        if peek() == '!':
            take()
            return ('not', unary())
        node = primary()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def primary():
        token = take()
        if token == '(':
            node = disjunction()
            if take() != ')':
                raise ValueError(f'unbalanced function "{expression}"')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError(f'unreadable function "{expression}"')
        return ('name', token)

    node = disjunction()
    if peek() is not None:
        raise ValueError(f'unreadable function "{expression}"')
    return node


def verilog(node):
    kind = node[0]
    if kind == 'name':
        return node[1]
    if kind == 'const':
        return f"1'b{node[1]}"
    if kind == 'not':
        return f'~{verilog(node[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(node[1])} {operator} {verilog(node[2])})'


def evaluate(node, values):
    kind = node[0]
    if kind == 'name':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def edge(clock):
    node = parse(clock)
    if node[0] == 'name':
        return f'posedge {node[1]}'
    if node[0] == 'not' and node[1][0] == 'name':
        return f'negedge {node[1][1]}'
    raise ValueError(f'clock "{clock}" is not a single pin')


def model(cell):
    inputs = [name for name, pin in cell.pins.items() if pin['direction'] == 'input']
    outputs = [name for name, pin in cell.pins.items() if pin['direction'] == 'output']
    ports = [f'input {name}' for name in inputs] + [f'output {name}' for name in outputs]
    body = []

    if cell.clock_gating is not None:
        # The enable latch is open while the clock is low, as every latch_posedge cell has it
        if not cell.clock_gating.startswith('latch_posedge'):
            raise ValueError(f'{cell.name}: clock gate style {cell.clock_gating}')
        roles = {pin['role']: name for name, pin in cell.pins.items() if pin['role']}
        enables = [name for name, pin in cell.pins.items()
                   if pin['role'] in ('clock_gate_enable_pin', 'clock_gate_test_pin')]
        clock = roles['clock_gate_clock_pin']
        body.append('  reg enable_latched;')
        body.append(f'  always_latch if (!{clock}) enable_latched = {" | ".join(enables)};')
        body.append(f'  assign {roles["clock_gate_out_pin"]} = {clock} & enable_latched;')
        return ports, body

    for kind in ('ff', 'latch'):
        state = getattr(cell, kind)
        if state is None:
            continue
        stored, inverse = state['names']
        body.append(f'  reg {stored};')
        body.append(f'  wire {inverse} = ~{stored};')
        asynchronous = [key for key in ('clear', 'preset') if key in state]
        if kind == 'ff' and asynchronous:
            events = [edge(state['clocked_on'])]
            for key in asynchronous:
                body.append(f'  wire {key}_active = {verilog(parse(state[key]))};')
                events.append(f'posedge {key}_active')
            both = {'L': "1'b0", 'H': "1'b1"}.get(state.get('clear_preset_var1', 'L'))
            if both is None:
                raise ValueError(f'{cell.name}: clear and preset together give {state["clear_preset_var1"]}')
            body.append(f'  always @({" or ".join(events)})')
            if len(asynchronous) == 2:
                body.append(f'    if (clear_active && preset_active) {stored} <= {both};')
                body.append(f'    else if (clear_active) {stored} <= 1\'b0;')
            else:
                body.append(f'    if ({asynchronous[0]}_active) {stored} <= 1\'b{int(asynchronous[0] == "preset")};')
            if len(asynchronous) == 2:
                body.append(f"    else if (preset_active) {stored} <= 1'b1;")
            body.append(f'    else {stored} <= {verilog(parse(state["next_state"]))};')
        elif kind == 'ff':
            body.append(f'  always @({edge(state["clocked_on"])}) {stored} <= '
                        f'{verilog(parse(state["next_state"]))};')
        elif asynchronous:
            raise ValueError(f'{cell.name}: latch with {" and ".join(asynchronous)}')
        else:
            body.append(f'  always_latch if ({verilog(parse(state["enable"]))}) {stored} = '
                        f'{verilog(parse(state["data_in"]))};')

    for name in outputs:
        function = cell.pins[name]['function']
        if function is None:
            raise ValueError(f'{cell.name}: output {name} has no function')
        body.append(f'  assign {name} = {verilog(parse(function))};')
    return ports, body


def netlist_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    return {master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--macros', nargs='*', default=[], help='modules that come from elsewhere')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    wanted = netlist_masters(arguments.netlist) - set(arguments.macros)
    cells = read_cells(library_files(arguments.liberty_dir), wanted)

    lines = ['// Written from the Liberty functions of the slow corner, do not edit', '']
    physical = []
    for name in sorted(wanted):
        if name in cells:
            try:
                ports, body = model(cells[name])
            except ValueError as error:
                sys.exit(f'liberty_models: {error}')
        elif name.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            physical.append(name)
            ports, body = [], []
        else:
            sys.exit(f'liberty_models: {name} is in no library')
        lines.append(f'module {name} ({", ".join(ports)});')
        lines.extend(body)
        lines.append('endmodule')
        lines.append('')

    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines))
    print(f'liberty_models: {len(wanted) - len(physical)} cell models and {len(physical)} empty physical cells '
          f'in {arguments.output}')


if __name__ == '__main__':
    main()
