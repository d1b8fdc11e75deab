#!/usr/bin/env python3
"""Macro clock pins: each behind its own wrapper's clock gate in the netlist, and clocked in exactly the cycles that
access it on the workload run."""

import argparse
import pathlib
import re
import sys
import traceback
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_clock_gating import BUFFER, GATE, ClockTracer, Netlist, NetlistError, single_bit, tied_high  # noqa: E402

# Clock pins of each macro with the enable pin of their port, and the gate of each pin within its wrapper
MACRO_PINS = {
    'fakeram_256x64': (('clk', 'ce_in'),),
    'fakeram7_64x256': (('clk', 'ce_in'),),
    'fakeram7_256x32': (('clk', 'ce_in'),),
    'fakeregfile_128x64': (('wclk', 'wen_in'), ('rclk', 'ren_in')),
}
PIN_GATE = {
    'clk': 'u_clock_gate.u_icg',
    'rclk': 'u_read_clock_gate.u_icg',
    'wclk': 'g_write_gate.u_write_clock_gate.u_icg',
}
FUNCTIONAL_CLOCKS = ('core_clk', 'smp_clk', 'hclk')
REFERENCES = ('core_clk', 'smp_clk')
DEFAULT_REFERENCE = 'core_clk'
SLOT_CYCLES = 2048

GROUPS = (
    ('sample buffers', 'u_buffer.*/clk'),
    ('FIFO read', 'u_fifo.*/rclk'),
    ('FIFO write', 'u_fifo.*/wclk'),
    ('posterior read', 'u_decoder.u_posterior.*/rclk'),
    ('posterior write', 'u_decoder.u_posterior.*/wclk'),
    ('differences', 'u_decoder.*.u_difference.*/clk'),
    ('signs', 'u_decoder.*.u_sign.*/clk'),
)

COUNTS = ('cycles', 'accesses', 'edges', 'missed', 'extra')
NUMBERS = r'\s+'.join(r'(\d+)' for _ in COUNTS)
LINE = re.compile(rf'^MACRO CLOCK (\w+) core_clk\s+{NUMBERS} smp_clk\s+{NUMBERS} (\S.*?)\s*$')


def pattern_expression(pattern):
    # Brackets in instance names are literal, so only * and ? are wildcards.
    expression = ''.join('.*' if c == '*' else '.' if c == '?' else re.escape(c) for c in pattern)
    return re.compile(f'^{expression}$')


def read_exceptions(path):
    """Pins on a free clock (free:CLOCK) and allowances of edges without an access (extra:N), each with a reason"""
    entries = []
    faults = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        fields = text.split(None, 2)
        where = f'{path} line {number}'
        if len(fields) < 3:
            faults.append(f'{where}: expected a pin pattern, a kind and a reason')
            continue
        pattern, kind, reason = fields
        name, _, value = kind.partition(':')
        if name == 'free' and value in REFERENCES:
            entries.append((pattern, pattern_expression(pattern), 'free', value, reason))
        elif name == 'extra' and value.isdigit():
            entries.append((pattern, pattern_expression(pattern), 'extra', int(value), reason))
        else:
            faults.append(f'{where}: kind {kind} is neither free:CLOCK ({", ".join(REFERENCES)}) nor extra:COUNT')
    return entries, faults


def rule_of(pin, exceptions, used):
    for pattern, expression, kind, value, reason in exceptions:
        if expression.match(pin):
            used.add(pattern)
            return kind, value
    return 'gated', 0


def read_log(path):
    """Counts of each pin against both references, with the faults of the log itself"""
    pins = {}
    faults = []
    text = pathlib.Path(path).read_text(errors='replace')
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith('MACRO CLOCK'):
            continue
        match = LINE.match(line)
        if not match:
            faults.append(f'{path} line {number} cannot be read: {line[:100]}')
            continue
        fields = match.groups()
        path_name = fields[-1].split('.dut.', 1)[-1]
        macro = path_name.rsplit('.', 1)[0]
        key = f'{macro}/{fields[0]}'
        if key in pins:
            faults.append(f'{key} appears twice in the log')
            continue
        values = [int(field) for field in fields[1:-1]]
        pins[key] = {
            'core_clk': dict(zip(COUNTS, values[:len(COUNTS)])),
            'smp_clk': dict(zip(COUNTS, values[len(COUNTS):])),
        }
    if not any(line.strip() == 'BENCH PASS' for line in text.splitlines()):
        faults.append(f'{path} has no BENCH PASS line')
    return pins, faults


def walk_clock(netlist, tracer, bit):
    """Gates passed from a clock pin back to its root, through buffers and inverters, and the root's clock"""
    gates = []
    for _ in range(512):
        if bit.startswith("1'b"):
            return gates, f'constant {bit}'
        driver = netlist.driver(bit)
        if driver is None:
            return gates, bit
        name, pin = driver
        cell = netlist.cells[name]
        if BUFFER.match(cell) and pin == 'Y':
            bit = single_bit(netlist, name, 'A')
        elif GATE.match(cell) and pin == 'GCLK':
            gates.append(name)
            bit = single_bit(netlist, name, 'CLK')
        else:
            clocks = sorted(set(FUNCTIONAL_CLOCKS) & tracer.ports_into(name))
            return gates, ', '.join(clocks) if clocks else f'{name} ({cell})'
    raise NetlistError(f'clock path at {bit} is too long')


def enable_source(netlist, bit):
    """First cell output, port or constant behind a net, through buffers and inverters, with the inversions counted"""
    inverted = False
    for _ in range(512):
        if bit.startswith("1'b"):
            return bit, inverted
        driver = netlist.driver(bit)
        if driver is None:
            return f'port {bit}', inverted
        name, pin = driver
        cell = netlist.cells[name]
        if not (BUFFER.match(cell) and pin == 'Y'):
            return f'{name}/{pin}', inverted
        inverted ^= cell.startswith(('INV', 'CKINV'))
        bit = single_bit(netlist, name, 'A')
    raise NetlistError(f'buffer chain at {bit} is too long')


def source_text(source):
    name, inverted = source
    return f'{"the inverse of " if inverted else ""}{name}'


def netlist_pins(netlist):
    pins = {}
    for name, cell in netlist.cells.items():
        for pin, enable in MACRO_PINS.get(cell, ()):
            pins[f'{name}/{pin}'] = (name, pin, enable)
    return pins


def check_structure(netlist, pins, rules):
    """The clock and the faults of each macro clock pin in the netlist"""
    tracer = ClockTracer(netlist)
    clocks = {}
    faults = defaultdict(list)
    for key, (macro, pin, enable) in sorted(pins.items()):
        kind, value = rules[key]
        try:
            gates, clock = walk_clock(netlist, tracer, single_bit(netlist, macro, pin))
            clocks[key] = clock
            reference = value if kind == 'free' else DEFAULT_REFERENCE
            if clock != reference:
                faults[key].append(f'clocked by {clock}, not by {reference}')
            if kind == 'free':
                if gates:
                    faults[key].append(f'listed as free but behind gate {gates[0]}')
                continue

            wrapper = macro.rsplit('.', 1)[0] if '.' in macro else ''
            gate = f'{wrapper}.{PIN_GATE[pin]}' if wrapper else PIN_GATE[pin]
            if gate not in netlist.cells or not GATE.match(netlist.cells[gate]):
                faults[key].append(f'its gate {gate} is not in the netlist')
            if not gates:
                faults[key].append(f'reached from the clock root ({clock}) with no gate, not from {gate}')
                continue
            if gates[0] != gate:
                faults[key].append(f'reached from gate {gates[0]}, not from its own {gate}')
                continue
            if tied_high(netlist, single_bit(netlist, gate, 'ENA')) or tied_high(netlist, single_bit(netlist, gate, 'SE')):
                faults[key].append(f'its gate {gate} is held open')
            gate_enable = enable_source(netlist, single_bit(netlist, gate, 'ENA'))
            macro_enable = enable_source(netlist, single_bit(netlist, macro, enable))
            if gate_enable != macro_enable:
                faults[key].append(f'gate enable comes from {source_text(gate_enable)}, {enable} from '
                                   f'{source_text(macro_enable)}')
        except NetlistError as error:
            faults[key].append(str(error))
    return clocks, faults


def judge(counts, kind, value):
    """Faults of one pin's counts against its reference clock"""
    faults = []
    if counts['accesses'] == 0:
        faults.append('no access in the window')
    if counts['missed']:
        faults.append(f'{counts["missed"]} accesses without an edge')
    if kind != 'free' and counts['extra'] > value:
        allowed = f', {value} allowed' if value else ''
        faults.append(f'{counts["extra"]} edges without an access{allowed}')
    return faults


def share(part, whole):
    return f'{100.0 * part / whole:.1f}%' if whole else '-'


def check(arguments, report):
    exceptions, faults = read_exceptions(arguments.exceptions)
    with open(arguments.netlist) as source:
        netlist = Netlist(source.read())
    log_pins, log_faults = read_log(arguments.log)
    faults.extend(log_faults)

    pins = netlist_pins(netlist)
    if len(pins) != arguments.pins:
        faults.append(f'the netlist has {len(pins)} macro clock pins, {arguments.pins} expected')
    used = set()
    rules = {key: rule_of(key, exceptions, used) for key in pins}
    clocks, pin_faults = check_structure(netlist, pins, rules)

    print(f'macro clock pins of {arguments.netlist}, workload log {arguments.log}', file=report)
    print('', file=report)
    print(f'{"pin":<62}{"clock":>10}{"cycles":>9}{"accesses":>10}{"edges":>9}{"enabled":>9}{"missed":>8}'
          f'{"extra":>8}  verdict', file=report)
    for key in sorted(pins):
        kind, value = rules[key]
        reference = value if kind == 'free' else DEFAULT_REFERENCE
        counts = log_pins.get(key, {}).get(reference)
        if counts is None:
            pin_faults[key].append('missing from the log')
            numbers = f'{"-":>9}{"-":>10}{"-":>9}{"-":>9}{"-":>8}{"-":>8}'
        else:
            pin_faults[key].extend(judge(counts, kind, value))
            numbers = (f'{counts["cycles"]:>9}{counts["accesses"]:>10}{counts["edges"]:>9}'
                       f'{share(counts["accesses"], counts["cycles"]):>9}{counts["missed"]:>8}{counts["extra"]:>8}')
        verdict = 'FAIL' if pin_faults[key] else 'pass'
        if kind == 'free':
            verdict += ', free'
        print(f'{key:<62}{clocks.get(key, "-"):>10}{numbers}  {verdict}', file=report)

    for key in sorted(set(log_pins) - set(pins)):
        faults.append(f'{key} is in the log but not in the netlist')
    for pattern, *_ in exceptions:
        if pattern not in used:
            faults.append(f'exception {pattern} matches no macro clock pin')
    for key in sorted(pin_faults):
        for fault in pin_faults[key]:
            faults.append(f'{key}: {fault}')

    print('', file=report)
    for fault in faults:
        print(f'fault: {fault}', file=report)
    failing = sum(bool(pin_faults[key]) for key in pins)
    if faults:
        return f'FAIL {len(faults)} faults on {failing} of {len(pins)} macro clock pins (first: {faults[0]})'
    free = sum(rules[key][0] == 'free' for key in pins)
    return (f'PASS {len(pins)} macro clock pins, {len(pins) - free} behind their own gates and {free} free, every '
            f'access clocked and no edge beyond its allowance')


def count(arguments, report):
    exceptions, faults = read_exceptions(arguments.exceptions)
    log_pins, log_faults = read_log(arguments.log)
    faults.extend(log_faults)
    if len(log_pins) != arguments.pins:
        faults.append(f'the log has {len(log_pins)} macro clock pins, {arguments.pins} expected')

    used = set()
    rows = []
    for key in sorted(log_pins):
        kind, value = rule_of(key, exceptions, used)
        reference = value if kind == 'free' else DEFAULT_REFERENCE
        counts = log_pins[key][reference]
        core_cycles = log_pins[key]['core_clk']['cycles']
        per_slot = SLOT_CYCLES * counts['accesses'] / core_cycles if core_cycles else 0.0
        rows.append((key, reference, counts, per_slot))
        faults.extend(f'{key}: {fault}' for fault in judge(counts, kind, value))
    for pattern, *_ in exceptions:
        if pattern not in used:
            faults.append(f'exception {pattern} matches no macro clock pin')

    window = max((log_pins[key]['core_clk']['cycles'] for key in log_pins), default=0)
    print(f'Macro accesses on the workload run, {arguments.log}', file=report)
    print(f'Steady-traffic window: {window} core cycles, {window / SLOT_CYCLES:.2f} slots of {SLOT_CYCLES}', file=report)
    print('', file=report)
    print(f'{"pin":<62}{"clock":>10}{"accesses":>10}{"cycles":>9}{"per slot":>10}{"share":>8}', file=report)
    for key, reference, counts, per_slot in rows:
        print(f'{key:<62}{reference:>10}{counts["accesses"]:>10}{counts["cycles"]:>9}{per_slot:>10.1f}'
              f'{share(counts["accesses"], counts["cycles"]):>8}', file=report)

    print('', file=report)
    print(f'{"group":<20}{"pins":>6}{"per slot, each":>16}{"per slot, all":>15}{"share":>8}', file=report)
    grouped = set()
    for group, pattern in GROUPS:
        expression = pattern_expression(pattern)
        members = [row for row in rows if expression.match(row[0])]
        grouped.update(row[0] for row in members)
        if not members:
            faults.append(f'group {group} ({pattern}) has no pin')
            continue
        total = sum(row[3] for row in members)
        accesses = sum(row[2]['accesses'] for row in members)
        cycles = sum(row[2]['cycles'] for row in members)
        print(f'{group:<20}{len(members):>6}{total / len(members):>16.1f}{total:>15.1f}{share(accesses, cycles):>8}',
              file=report)
    for key, *_ in rows:
        if key not in grouped:
            faults.append(f'{key} belongs to no group')

    print('', file=report)
    for fault in faults:
        print(f'fault: {fault}', file=report)
    if faults:
        return f'FAIL {len(faults)} faults (first: {faults[0]})'
    return (f'PASS {len(rows)} macro clock pins over {window} core cycles, every access clocked and no edge beyond '
            f'its allowance')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mode', choices=('check', 'count'),
                        help='check: the netlist and its workload log; count: accesses per slot from a log alone')
    parser.add_argument('--netlist', help='flat structural Verilog netlist (check)')
    parser.add_argument('--log', required=True, help='log of the workload run with the macro clock monitors')
    parser.add_argument('--exceptions', required=True, help='free pins and allowances, each with its reason')
    parser.add_argument('--pins', type=int, default=26, help='macro clock pins of the block')
    parser.add_argument('--output', help='report file (count), else standard output')
    arguments = parser.parse_args()
    report = open(arguments.output, 'w') if arguments.output else sys.stdout
    try:
        if arguments.mode == 'check':
            if not arguments.netlist:
                raise NetlistError('no netlist given')
            result = check(arguments, report)
        else:
            result = count(arguments, report)
    except (OSError, NetlistError) as error:
        result = f'FAIL {error}'
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        result = f'FAIL the check stopped with {type(error).__name__}: {error}'
    if report is not sys.stdout:
        print(result, file=report)
        report.close()
    print(result)
    return 0 if result.startswith('PASS') else 1


if __name__ == '__main__':
    sys.exit(main())
