#!/usr/bin/env python3
"""Registers behind clock gates by unit, and register banks with a load enable on an ungated clock."""

import argparse
import re
import sys
import traceback
from collections import Counter, defaultdict

BANK_BITS = 8
SPLIT_UNITS = ('u_decoder', 'u_config')

# Kit cells by role. A clocked cell that fits none of these fails the check.
FLOP = re.compile(r'^(ASYNC_DFF|DFF|SDF)\w*_ASAP7_75t_\w+$')
LATCH = re.compile(r'^D[HL]Lx\w*_ASAP7_75t_\w+$')
GATE = re.compile(r'^ICGx\w*_ASAP7_75t_\w+$')
BUFFER = re.compile(r'^(BUFx|HB\d|INVx|CKINVDCx)\w*_ASAP7_75t_\w+$')
TIE_HIGH = re.compile(r'^TIEHIx\w*_ASAP7_75t_\w+$')
KIT_CELL = re.compile(r'_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}

# Generic register kinds that synthesis appends to a register's name, with the number of polarity letters
KINDS = {
    'DFF': (1, 3), 'DFFE': (2, 4), 'SDFF': (3,), 'SDFFE': (4,), 'SDFFCE': (4,),
    'DFFSR': (3,), 'DFFSRE': (4,), 'ALDFF': (2,), 'ALDFFE': (3,),
}
REGISTER_NAME = re.compile(r'^(?P<bank>.*?)(?P<index>\[\d+\])?\$_(?P<kind>[A-Z]+)_(?P<polarity>[NP01]+)_$')

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
''', re.S | re.X)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'assign'}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f'line {line}: cannot read {text[position:position + 40].split(chr(10))[0]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind == 'escaped':
            tokens.append(('name', value[1:], line))
        elif kind not in ('space', 'comment'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    tokens.append(('end', '', line))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip('sS')[0].lower()
    digits = value.lstrip('sS')[1:].replace('_', '').lower()
    if base == 'b':
        bits = digits
    elif base == 'h' and all(c in '0123456789abcdef' for c in digits):
        bits = ''.join(format(int(c, 16), '04b') for c in digits)
    elif base == 'd' and digits.isdigit():
        bits = format(int(digits), 'b')
    elif base == 'o' and all(c in '01234567' for c in digits):
        bits = ''.join(format(int(c, 8), '03b') for c in digits)
    else:
        raise NetlistError(f'constant {text} is not supported')
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, '0')[-size:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    """One flat module of a structural netlist: its ports, nets, cells and the pins on every net bit."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.module = None
        self.parse()

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            raise NetlistError(f'line {token[2]}: expected {wanted}, found {token[1] or "the end of the file"!r}')
        self.position += 1
        return token

    def accept(self, value):
        if self.peek()[0] == 'symbol' and self.peek()[1] == value:
            self.position += 1
            return True
        return False

    def parse(self):
        while self.peek()[0] != 'end':
            token = self.take('name')
            if token[1] != 'module':
                raise NetlistError(f'line {token[2]}: expected module, found {token[1]!r}')
            if self.module is not None:
                raise NetlistError(f'line {token[2]}: a second module ({self.peek()[1]}), the netlist must be flat')
            self.module = self.take('name')[1]
            self.header()
            while not (self.peek()[0] == 'name' and self.peek()[1] == 'endmodule'):
                self.statement()
            self.take('name', 'endmodule')
        if self.module is None:
            raise NetlistError('no module in the netlist')

    def header(self):
        self.take('symbol', '(')
        if not self.accept(')'):
            direction = None
            bits = None
            while True:
                if self.peek()[1] in ('input', 'output', 'inout'):
                    direction = self.take('name')[1]
                    if self.peek()[1] == 'wire':
                        self.take('name')
                    bits = self.range()
                name = self.take('name')[1]
                if direction is not None:
                    self.declare(name, bits, direction)
                if not self.accept(','):
                    break
            self.take('symbol', ')')
        self.take('symbol', ';')

    def range(self):
        if not self.accept('['):
            return None
        high = int(self.take('number')[1])
        self.take('symbol', ':')
        low = int(self.take('number')[1])
        self.take('symbol', ']')
        return (high, low)

    def declare(self, name, bits, kind):
        self.ranges[name] = bits
        if kind == 'input':
            self.inputs.update(self.expand(name))
        elif kind in ('supply0', 'supply1'):
            for bit in self.expand(name):
                self.aliases[bit] = "1'b1" if kind == 'supply1' else "1'b0"

    def expand(self, name, select=None):
        bits = self.ranges.get(name)
        if select is None:
            if bits is None:
                return [name]
            high, low = bits
        else:
            high, low = select
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def statement(self):
        kind, word, line = self.take('name')
        if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
            if self.peek()[1] == 'wire':
                self.take('name')
            bits = self.range()
            while True:
                self.declare(self.take('name')[1], bits, word)
                if not self.accept(','):
                    break
            self.take('symbol', ';')
        elif word == 'assign':
            while True:
                target = self.expression()
                self.take('symbol', '=')
                source = self.expression()
                if len(target) != len(source):
                    raise NetlistError(f'line {line}: assignment of {len(source)} bits to {len(target)}')
                for left, right in zip(target, source):
                    if left in self.aliases:
                        raise NetlistError(f'line {line}: {left} is assigned twice')
                    self.aliases[left] = right
                if not self.accept(','):
                    break
            self.take('symbol', ';')
        elif word in KEYWORDS:
            raise NetlistError(f'line {line}: unexpected {word}')
        else:
            self.instances(word, line)

    def instances(self, cell, line):
        if self.accept('#'):
            self.skip_group()
        while True:
            name = self.take('name')[1]
            if name in self.cells:
                raise NetlistError(f'line {line}: instance {name} appears twice')
            connections = {}
            self.take('symbol', '(')
            if not self.accept(')'):
                while True:
                    if not self.accept('.'):
                        token = self.peek()
                        raise NetlistError(f'line {token[2]}: {name} has a connection by position, not by pin name')
                    pin = self.take('name')[1]
                    self.take('symbol', '(')
                    bits = [] if self.peek()[1] == ')' else self.expression()
                    self.take('symbol', ')')
                    connections[pin] = bits
                    if not self.accept(','):
                        break
                self.take('symbol', ')')
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    self.loads[bit].append((name, pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'))
            if not self.accept(','):
                break
        self.take('symbol', ';')

    def skip_group(self):
        self.take('symbol', '(')
        depth = 1
        while depth:
            token = self.take()
            if token[0] == 'end':
                raise NetlistError('parameter list runs to the end of the file')
            if token[0] == 'symbol' and token[1] in '()':
                depth += 1 if token[1] == '(' else -1

    def expression(self):
        kind, value, line = self.peek()
        if kind == 'name' and value not in KEYWORDS:
            self.take()
            if self.accept('['):
                high = int(self.take('number')[1])
                low = int(self.take('number')[1]) if self.accept(':') else None
                self.take('symbol', ']')
                if low is None:
                    return [f'{value}[{high}]']
                return self.expand(value, (high, low))
            return self.expand(value)
        if kind == 'constant':
            self.take()
            return constant_bits(value)
        if kind == 'symbol' and value == '{':
            self.take()
            if self.peek()[0] == 'number':
                count = int(self.take()[1])
                inner = self.expression()
                self.take('symbol', '}')
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if not self.accept(','):
                    break
            self.take('symbol', '}')
            return bits
        raise NetlistError(f'line {line}: cannot read the expression at {value!r}')

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError(f'assignments of {bit} form a loop')
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def driver(self, bit):
        """Cell and pin that drive a net bit, or None for a module input."""
        if bit in self.inputs:
            return None
        drivers = [(name, pin) for name, pin in self.loads.get(bit, ()) if pin in OUTPUT_PINS
                   and KIT_CELL.search(self.cells[name])]
        if len(drivers) != 1:
            others = ', '.join(f'{name}/{pin}' for name, pin in self.loads.get(bit, ())[:4])
            raise NetlistError(f'net {bit} has {len(drivers)} drivers among its kit cells ({others})')
        return drivers[0]


def single_bit(netlist, name, pin):
    bits = netlist.pins[name].get(pin)
    if bits is None or len(bits) != 1:
        raise NetlistError(f'{name} ({netlist.cells[name]}) has no single net on pin {pin}')
    return netlist.resolve(bits[0])


def tied_high(netlist, bit):
    """Whether a net bit is a constant one, directly or through buffers."""
    for _ in range(64):
        if bit == "1'b1":
            return True
        if bit.startswith("1'b") or bit in netlist.inputs:
            return False
        name, pin = netlist.driver(bit)
        cell = netlist.cells[name]
        if TIE_HIGH.match(cell):
            return True
        if not BUFFER.match(cell) or 'INV' in cell:
            return False
        bit = single_bit(netlist, name, 'A')
    raise NetlistError(f'buffer chain at {bit} is too long')


class ClockTracer:
    """Walks back from a clock pin through buffers and inverters to a clock gate or a root."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.ends = {}
        self.open_gates = set()

    def ports_into(self, name):
        """Module inputs that reach a root cell's inputs through buffers, to name the clocks it selects."""
        ports = set()
        for pin, bits in self.netlist.pins[name].items():
            if pin in OUTPUT_PINS or len(bits) != 1:
                continue
            bit = self.netlist.resolve(bits[0])
            try:
                for _ in range(64):
                    if bit in self.netlist.inputs:
                        ports.add(bit)
                        break
                    if bit.startswith("1'b"):
                        break
                    driver = self.netlist.driver(bit)
                    if not BUFFER.match(self.netlist.cells[driver[0]]):
                        break
                    bit = single_bit(self.netlist, driver[0], 'A')
            except NetlistError:
                continue
        return ports

    def source(self, bit):
        path = []
        while bit not in self.ends:
            if bit in path:
                raise NetlistError(f'clock net {bit} lies on a loop of buffers')
            path.append(bit)
            if bit.startswith("1'b"):
                end = ('root', f'constant {bit}')
                break
            driver = self.netlist.driver(bit)
            if driver is None:
                end = ('root', f'port {bit}')
                break
            name, pin = driver
            cell = self.netlist.cells[name]
            if GATE.match(cell) and pin == 'GCLK':
                enable = single_bit(self.netlist, name, 'ENA')
                test = single_bit(self.netlist, name, 'SE')
                if tied_high(self.netlist, enable) or tied_high(self.netlist, test):
                    self.open_gates.add(name)
                    end = ('root', f'gate {name} held open')
                else:
                    end = ('gate', name)
                break
            if BUFFER.match(cell) and pin == 'Y':
                bit = single_bit(self.netlist, name, 'A')
                continue
            ports = sorted(self.ports_into(name))
            end = ('root', f'{name} ({cell.split("_ASAP7")[0]}{" from " + ", ".join(ports) if ports else ""})')
            break
        else:
            end = self.ends[bit]
        for step in path:
            self.ends[step] = end
        return end


def plural(number, noun):
    return f'{number} {noun}{"" if number == 1 else "es" if noun.endswith("ch") else "s"}'


def unit_of(name):
    levels = name.split('.')
    if len(levels) == 1:
        return '(top)'
    if levels[0] in SPLIT_UNITS and len(levels) > 2:
        return f'{levels[0]}.{levels[1]}'
    return levels[0]


def read_exceptions(path):
    exceptions = []
    errors = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                errors.append(f'{path} line {number}: {fields[0]} has no reason')
                continue
            pattern = fields[0]
            if any(pattern == entry[0] for entry in exceptions):
                errors.append(f'{path} line {number}: {pattern} is listed twice')
                continue
            # Brackets in bank names are literal, so only * and ? are wildcards.
            expression = ''.join('.*' if c == '*' else '.' if c == '?' else re.escape(c) for c in pattern)
            exceptions.append((pattern, re.compile(f'^{expression}$'), fields[1]))
    return exceptions, errors


def check(arguments, report):
    try:
        with open(arguments.netlist) as source:
            netlist = Netlist(source.read())
        exceptions, errors = read_exceptions(arguments.exceptions)
    except (OSError, NetlistError) as error:
        return f'FAIL {error}'

    # Registers and their clocks
    tracer = ClockTracer(netlist)
    registers = []
    latches = 0
    gates = [name for name, cell in netlist.cells.items() if GATE.match(cell)]
    spares = 0
    for name, cell in netlist.cells.items():
        if arguments.spare_prefix and name.lstrip('\\').startswith(arguments.spare_prefix):
            spares += FLOP.match(cell) is not None
            continue
        if FLOP.match(cell):
            match = REGISTER_NAME.match(name)
            if not match or match['kind'] not in KINDS or len(match['polarity']) not in KINDS[match['kind']]:
                errors.append(f'register {name} ({cell}) has no kind that can be read')
                continue
            try:
                end = tracer.source(single_bit(netlist, name, 'CLK'))
            except NetlistError as error:
                errors.append(f'register {name}: {error}')
                continue
            enable = match['kind'].endswith('E')
            registers.append((name, match['bank'], unit_of(match['bank']), enable, end))
        elif LATCH.match(cell):
            latches += 1
        elif GATE.match(cell) or 'CLK' not in netlist.pins[name]:
            continue
        else:
            errors.append(f'{name} is a clocked cell of unknown kind ({cell})')

    # Banks with a load enable on an ungated clock
    banks = defaultdict(Counter)
    for name, bank, unit, enable, end in registers:
        banks[bank]['bits'] += 1
        banks[bank]['enable'] += enable and end[0] == 'root'
    listed = {bank: entry for bank, entry in banks.items() if entry['bits'] >= BANK_BITS and entry['enable']}
    excepted = {}
    used = set()
    for bank in listed:
        for pattern, expression, reason in exceptions:
            if expression.match(bank):
                excepted[bank] = pattern
                used.add(pattern)
                break
    stale = [pattern for pattern, expression, reason in exceptions if pattern not in used]

    # By unit
    rows = defaultdict(Counter)
    for name, bank, unit, enable, end in registers:
        row = rows[unit]
        row['registers'] += 1
        row['behind a gate'] += end[0] == 'gate'
        row['enable, ungated'] += enable and end[0] == 'root'
        row['excepted'] += bank in excepted and enable and end[0] == 'root'
    total = sum(rows.values(), Counter())
    columns = ('registers', 'behind a gate', 'enable, ungated', 'excepted')
    print(f'clock gating of {arguments.netlist} with {arguments.exceptions}', file=report)
    print(f'{plural(len(registers), "register")}, {plural(len(gates), "clock gate")}, '
          f'{plural(latches, "latch")} not counted', file=report)
    print('', file=report)
    print(f'{"unit":<28}' + ''.join(f'{title:>17}' for title in columns), file=report)
    for unit in sorted(rows):
        print(f'{unit:<28}' + ''.join(f'{rows[unit][title]:>17}' for title in columns), file=report)
    print(f'{"total":<28}' + ''.join(f'{total[title]:>17}' for title in columns), file=report)

    # Registers by clock gate and by root
    behind = Counter(end[1] for *_, end in registers if end[0] == 'gate')
    roots = Counter(end[1] for *_, end in registers if end[0] == 'root')
    print('', file=report)
    print(f'{"clock source":<64}{"registers":>10}', file=report)
    for gate in sorted(gates):
        note = ' (held open)' if gate in tracer.open_gates else ''
        print(f'{"gate " + gate + note:<64}{behind[gate]:>10}', file=report)
    for root, count in sorted(roots.items()):
        print(f'{"root " + root:<64}{count:>10}', file=report)

    print('', file=report)
    print(f'banks of {BANK_BITS} bits or more with a load enable on an ungated clock', file=report)
    print(f'{"bank":<56}{"bits":>6}{"enable":>8}  status', file=report)
    for bank in sorted(listed):
        entry = listed[bank]
        status = f'excepted by {excepted[bank]}' if bank in excepted else 'FAIL'
        print(f'{bank:<56}{entry["bits"]:>6}{entry["enable"]:>8}  {status}', file=report)
    if not listed:
        print('none', file=report)

    for pattern in stale:
        errors.append(f'exception {pattern} matches no bank with a load enable on an ungated clock')
    if not registers:
        errors.append('no registers found')
    if not gates:
        errors.append('no clock gates found')
    if errors:
        print('', file=report)
        for error in errors:
            print(f'error: {error}', file=report)

    failing = [bank for bank in listed if bank not in excepted]
    failing_bits = sum(listed[bank]['enable'] for bank in failing)
    counts = (f'{plural(len(failing), "bank")} ({plural(failing_bits, "register")}) with a load enable on an '
              f'ungated clock, {len(excepted)} excepted, {plural(len(stale), "stale exception")}, '
              f'{total["behind a gate"]} of {plural(len(registers), "register")} behind {plural(len(gates), "gate")}')
    if tracer.open_gates:
        counts += f' ({len(tracer.open_gates)} held open)'
    if spares:
        counts += f', {plural(spares, "spare flop")} left out'
    if errors or failing:
        problems = f'{plural(len(errors), "error")} (first: {errors[0]}), ' if errors else ''
        return f'FAIL {problems}{counts}'
    return f'PASS {counts}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='flat structural Verilog netlist')
    parser.add_argument('--exceptions', required=True, help='bank patterns that may stay ungated, each with its reason')
    parser.add_argument('--spare-prefix', default='', help='cells with this prefix are spares, part of no bank')
    arguments = parser.parse_args()
    try:
        result = check(arguments, sys.stdout)
    except NetlistError as error:
        result = f'FAIL {error}'
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        result = f'FAIL the check stopped with {type(error).__name__}: {error}'
    print(f'clock-gating: {result}')
    return 0 if result.startswith('PASS') else 1


if __name__ == '__main__':
    sys.exit(main())
