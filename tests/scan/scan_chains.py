#!/usr/bin/env python3
"""Scan chains of a netlist: the chain description traced from it, and the testbench header written from that."""

import argparse
import re
import sys

from liberty_models import library_files, netlist_masters, read_cells, parse, evaluate

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^(){}]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;', re.M)
SCAN_OUT = re.compile(r'^\s*output\s*\[(\d+):0\]\s*scan_out\s*;', re.M)
MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
CASE = re.compile(r'^set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]', re.M)
CLOCK = re.compile(r'^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+?)\]', re.M)


def held_ports(path):
    """Ports that a mode's constraints hold by case analysis, with their values."""
    with open(path) as constraints:
        text = constraints.read()
    held = {}
    for value, ports in CASE.findall(text):
        for port in ports.strip('{}').split():
            held[port] = int(value)
    return held, {name: float(period) / 1000 for name, period, port in CLOCK.findall(text)}


def test_setup(arguments):
    """Rows of the test setup: ports that shift and capture hold alike, the scan enable in each, the scan clock."""
    shift, shift_clocks = held_ports(arguments.shift_sdc)
    capture, capture_clocks = held_ports(arguments.capture_sdc)
    failures = []
    enable = arguments.scan_enable
    if shift.get(enable) != 1 or enable in capture:
        failures.append(f'{enable} is not held at 1 in {arguments.shift_sdc} and free in {arguments.capture_sdc}')
    held = sorted(set(shift) - {enable})
    for port in held:
        if capture.get(port) != shift[port]:
            failures.append(f'{port} is held at {shift[port]} in {arguments.shift_sdc} but not in {arguments.capture_sdc}')
    for port in sorted(set(capture) - set(shift)):
        failures.append(f'{port} is held in {arguments.capture_sdc} but not in {arguments.shift_sdc}')
    if len(shift_clocks) != 1 or shift_clocks != capture_clocks:
        failures.append(f'{arguments.shift_sdc} and {arguments.capture_sdc} do not define the same one clock')
    if failures:
        return [], failures
    (clock, period), = shift_clocks.items()
    lines = [
        '#',
        f'# Test setup, from {arguments.shift_sdc} and {arguments.capture_sdc}. The ports below stay at their values',
        f'# from before scan_mode rises until after it falls. {enable} is 1 to shift and 0 for the one capture edge.',
        f'# Every chain shifts and captures on the rising edge of {clock}.',
        f'#{"":5} {"port":<12} {"shift":<6} capture',
    ]
    for port in held:
        lines.append(f'{"port":<6} {port:<12} {shift[port]:<6} {capture[port]}')
    lines.append(f'{"port":<6} {enable:<12} {1:<6} 0')
    lines.append(f'#{"":5} {"clock":<12} {"edge":<6} period_ns')
    lines.append(f'{"clock":<6} {clock:<12} {"rise":<6} {period:g}')
    return lines, []


def output_parity(function, values):
    return evaluate(parse(function), values)


def classify(cell, pin):
    """Kind of a cell on a chain, the pin the chain enters by, and whether it inverts."""
    inputs = [name for name, entry in cell.pins.items() if entry['direction'] == 'input']
    function = cell.pins[pin]['function']
    results = []
    if cell.ff is not None:
        if 'SI' not in inputs or 'SE' not in inputs:
            raise ValueError(f'{cell.name} is a flop without scan')
        stored, inverse = cell.ff['names']
        for value in (0, 1):
            values = dict.fromkeys(inputs, 0)
            values.update(SE=1, SI=value)
            state = evaluate(parse(cell.ff['next_state']), values)
            values.update({stored: state, inverse: 1 - state})
            results.append(output_parity(function, values))
        kind, through = 'flop', 'SI'
    elif cell.latch is not None:
        through = cell.latch['data_in']
        if through not in inputs:
            raise ValueError(f'{cell.name} latches an expression')
        stored, inverse = cell.latch['names']
        for value in (0, 1):
            results.append(output_parity(function, {stored: value, inverse: 1 - value}))
        kind = 'latch'
    elif len(inputs) == 1 and cell.clock_gating is None:
        through = inputs[0]
        for value in (0, 1):
            results.append(output_parity(function, {through: value}))
        kind = 'buffer'
    else:
        raise ValueError(f'{cell.name} is neither a buffer, an inverter, a latch nor a scan flop')
    if results == [0, 1]:
        return kind, through, 0
    if results == [1, 0]:
        return kind, through, 1
    raise ValueError(f'{cell.name} does not pass {through} to {pin}')


def stored_state(cell):
    """Name of the state that the cell model keeps, and whether it holds the complement of the shifted bit."""
    inputs = [name for name, entry in cell.pins.items() if entry['direction'] == 'input']
    results = []
    if cell.ff is not None and 'SI' in inputs and 'SE' in inputs:
        stored = cell.ff['names'][0]
        for value in (0, 1):
            values = dict.fromkeys(inputs, 0)
            values.update(SE=1, SI=value)
            results.append(evaluate(parse(cell.ff['next_state']), values))
    elif cell.latch is not None and cell.latch['data_in'] in inputs:
        stored = cell.latch['names'][0]
        results = [0, 1]
    else:
        raise ValueError(f'{cell.name} is neither a scan flop nor a latch')
    if results not in ([0, 1], [1, 0]):
        raise ValueError(f'{cell.name} does not store the shifted bit')
    return stored, results[0]


def trace(arguments):
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    ports = SCAN_OUT.search(text)
    if ports is None:
        sys.exit('scan_chains: the netlist has no scan_out bus')
    chain_count = int(ports.group(1)) + 1
    module = MODULE.search(text).group(1)

    cells = read_cells(library_files(arguments.liberty_dir), netlist_masters(arguments.netlist))

    # Drivers of every net
    drivers = {}
    scan_flops = set()
    plain_state = {}
    for master, name, body in STATEMENT.findall(text):
        cell = cells.get(master)
        if cell is None:
            continue
        if cell.ff is not None and 'SI' in cell.pins and 'SE' in cell.pins:
            scan_flops.add(name)
        elif cell.ff is not None or (cell.latch is not None and cell.clock_gating is None):
            plain_state[name.lstrip('\\')] = master
        for pin, net in CONNECTION.findall(body):
            if net and cell.pins.get(pin, {}).get('direction') == 'output':
                drivers[net] = (master, name, pin, body)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ('assign', source, None, None)

    # Walk back from each scan_out
    classes = {}
    walks = []
    failures = []
    for chain in range(chain_count):
        net = f'scan_out[{chain}]'
        walk = []
        seen = set()
        while net != f'scan_in[{chain}]':
            if net in seen or net not in drivers:
                failures.append(f'chain {chain} has no path back to scan_in[{chain}], stopped at net {net}')
                break
            seen.add(net)
            master, name, pin, body = drivers[net]
            if master == 'assign':
                net = name
                continue
            if (master, pin) not in classes:
                try:
                    classes[(master, pin)] = classify(cells[master], pin)
                except ValueError as error:
                    failures.append(f'chain {chain} passes {name}: {error}')
                    break
            kind, through, inverting = classes[(master, pin)]
            walk.append((kind, name.lstrip('\\'), master, inverting))
            found = dict(CONNECTION.findall(body))
            net = found.get(through, '')
        walks.append(walk[::-1])

    # Forward from scan_in: the parity at each flop and latch input, and at scan_out
    chains = []
    for walk in walks:
        parity = 0
        members = []
        flops = 0
        for kind, name, master, inverting in walk:
            if kind == 'flop':
                flops += 1
            if kind != 'buffer':
                members.append((kind, flops, parity, master, name))
            parity ^= inverting
        chains.append({'members': members, 'flops': flops, 'latches': len(members) - flops,
                       'buffers': len(walk) - len(members), 'parity': parity})

    # Every scan flop on exactly one chain, and the chains balanced within one flop in the block's own flops. A
    # spare flop that a metal-only change stitched in lengthens its chain by one and is counted apart.
    on_chains = [member[4] for chain in chains for member in chain['members'] if member[0] == 'flop']
    prefix = arguments.spare_prefix
    stitched = [sum(1 for member in chain['members'] if member[0] == 'flop' and prefix and member[4].startswith(prefix))
                for chain in chains]
    repeated = len(on_chains) - len(set(on_chains))
    missing = {name.lstrip('\\') for name in scan_flops} - set(on_chains)
    spares = sorted(name for name in missing if arguments.spare_prefix and name.startswith(arguments.spare_prefix))
    missing -= set(spares)
    lengths = [chain['flops'] - spare_count for chain, spare_count in zip(chains, stitched)]
    if repeated:
        failures.append(f'{repeated} flops appear twice on the chains')
    if missing:
        failures.append(f'{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {sorted(missing)[0]}')
    if max(lengths) - min(lengths) > 1:
        failures.append(f'chain lengths {min(lengths)} to {max(lengths)} are not balanced within one flop')

    print(f'{"chain":>5} {"flops":>6} {"spares":>6} {"latches":>7} {"buffers":>7}  parity')
    for index, chain in enumerate(chains):
        parity = 'inverting' if chain['parity'] else 'same'
        print(f'{index:>5} {chain["flops"]:>6} {stitched[index]:>6} {chain["latches"]:>7} {chain["buffers"]:>7}  {parity}')
    print(f'{len(on_chains)} of {len(scan_flops)} scan flops on {chain_count} chains, {sum(stitched)} spare flops'
          f' stitched in, {len(spares)} spare flops on none')
    setup = []
    if arguments.shift_sdc or arguments.capture_sdc:
        setup, setup_failures = test_setup(arguments)
        failures += setup_failures
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        sys.exit(1)

    lines = [
        f'# Scan chains of {module}, generated by tests/scan/scan_chains.py from {arguments.netlist}, do not edit',
        '# Parity 1 means the complement of the bit shifted in at scan_in: at scan_out for a chain, at the data',
        '# input for a flop or latch. A latch stands between the flop of its position and the next flop.',
        '#',
        f'#{"":5} {"chain":<6} {"scan_in":<12} {"scan_out":<12} {"flops":<6} {"latches":<8} parity',
    ]
    for index, chain in enumerate(chains):
        lines.append(f'{"chain":<6} {index:<6} {f"scan_in[{index}]":<12} {f"scan_out[{index}]":<12} '
                     f'{chain["flops"]:<6} {chain["latches"]:<8} {chain["parity"]}')
    lines += setup
    lines.append('#')
    lines.append(f'#{"":5} {"chain":<6} {"position":<9} {"parity":<7} {"cell":<20} instance')
    for index, chain in enumerate(chains):
        for kind, position, parity, master, name in chain['members']:
            lines.append(f'{kind:<6} {index:<6} {position:<9} {parity:<7} {master:<20} {name}')
    # Flops without scan and latches that no chain passes through. scan_clk clocks them in shift and capture, so
    # their state follows the load, and a pattern generator must model them as sequential cells off the chains.
    on_chain_latches = {member[4] for chain in chains for member in chain['members'] if member[0] == 'latch'}
    nonscan = sorted((master, name) for name, master in plain_state.items() if name not in on_chain_latches)
    if nonscan:
        lines.append('#')
        lines.append('# Flops and latches on no chain (synchronizer and reset synchronizer stages). scan_clk clocks them in')
        lines.append('# shift and capture, so their state follows the load, but no chain sets or reads it directly.')
        lines.append(f'#{"":5} {"cell":<20} instance')
        for master, name in nonscan:
            lines.append(f'{"nonscan":<7} {master:<20} {name}')
    if spares:
        lines.append('#')
        lines.append('# Spare flops are on no chain. Their scan input, scan enable and data input are tied low, and a')
        lines.append('# change that puts one to use also stitches it into a chain.')
        lines.append(f'#{"":5} {"cell":<20} instance')
        masters = {name.lstrip('\\'): master for master, name, body in STATEMENT.findall(text)}
        for name in spares:
            lines.append(f'{"spare":<6} {masters[name]:<20} {name}')
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')


def read_description(path):
    """Chains and their flops and latches, in shift order, from a chain description."""
    chains = {}
    members = []
    spares = []
    failures = []
    with open(path) as description:
        for number, line in enumerate(description, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            try:
                if fields[0] == 'chain' and len(fields) == 7:
                    index, flops, latches, parity = (int(fields[value]) for value in (1, 4, 5, 6))
                    if fields[2] != f'scan_in[{index}]' or fields[3] != f'scan_out[{index}]' or parity not in (0, 1):
                        raise ValueError
                    if index in chains:
                        raise ValueError
                    chains[index] = {'flops': flops, 'latches': latches, 'parity': parity}
                elif fields[0] == 'port' and len(fields) == 4 and fields[2] in ('0', '1') and fields[3] in ('0', '1'):
                    pass
                elif fields[0] == 'clock' and len(fields) == 4 and fields[2] in ('rise', 'fall'):
                    float(fields[3])
                elif fields[0] == 'spare' and len(fields) == 3:
                    spares.append(fields[2])
                elif fields[0] == 'nonscan' and len(fields) == 3:
                    pass
                elif fields[0] in ('flop', 'latch') and len(fields) == 6:
                    chain, position, parity = (int(value) for value in fields[1:4])
                    if parity not in (0, 1):
                        raise ValueError
                    members.append((fields[0], chain, position, parity, fields[4], fields[5]))
                else:
                    raise ValueError
            except ValueError:
                failures.append(f'line {number} is not a chain, port, clock, flop, latch, nonscan or spare row: {line.strip()}')

    # Chains numbered from 0, flops numbered from 1 in each, every latch between two flops of its chain
    if not chains:
        failures.append('no chain rows')
    elif sorted(chains) != list(range(len(chains))):
        failures.append(f'chains are not numbered 0 to {len(chains) - 1}')
    found = {index: {'flop': 0, 'latch': 0, 'last': 0} for index in chains}
    for kind, chain, position, parity, master, name in members:
        if chain not in chains:
            failures.append(f'{kind} {name} is on chain {chain}, which has no chain row')
            continue
        count = found[chain]
        if kind == 'flop':
            if position != count['last'] + 1:
                failures.append(f'flop {name} has position {position} after flop {count["last"]} of chain {chain}')
            count['last'] = position
        elif not 1 <= position == count['last'] < chains[chain]['flops']:
            failures.append(f'latch {name} at position {position} of chain {chain} does not follow flop {position}')
        count[kind] += 1
    for index, chain in chains.items():
        if (found[index]['flop'], found[index]['latch']) != (chain['flops'], chain['latches']):
            failures.append(f'chain {index} lists {found[index]["flop"]} flops and {found[index]["latch"]} latches, '
                            f'its row gives {chain["flops"]} and {chain["latches"]}')
    names = [member[5] for member in members] + spares
    if len(names) != len(set(names)):
        failures.append(f'{len(names) - len(set(names))} instances appear twice')
    return [chains[index] for index in sorted(chains)], members, failures


def header(arguments):
    chains, members, failures = read_description(arguments.chains)
    states = {}
    if not failures:
        masters = {member[4] for member in members}
        cells = read_cells(library_files(arguments.liberty_dir), masters)
        for master in sorted(masters):
            try:
                states[master] = stored_state(cells[master])
            except KeyError:
                failures.append(f'{master} is in no library')
            except ValueError as error:
                failures.append(str(error))
    for failure in failures[:10]:
        print(f'FAIL {failure}')
    if len(failures) > 10:
        print(f'FAIL and {len(failures) - 10} more faults in {arguments.chains}')
    if failures:
        sys.exit(1)

    lengths = [chain['flops'] for chain in chains]

    def array(kind, name, values):
        return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(values)}}};"

    # The probes read the state of each cell model, so they follow the names that liberty_models.py gives it
    lines = [
        f'// Written by tests/scan/scan_chains.py from {arguments.chains}, do not edit',
        f'localparam int CHAIN_COUNT = {len(chains)};',
        f'localparam int LONGEST_CHAIN = {max(lengths)};',
        array('int', 'CHAIN_LENGTH', [str(length) for length in lengths]),
        array('int', 'CHAIN_LATCHES', [str(chain['latches']) for chain in chains]),
        array('bit', 'CHAIN_INVERTS', [str(chain['parity']) for chain in chains]),
        f'localparam int MEMBER_COUNT = {len(members)};',
        array('int', 'MEMBER_CHAIN', [str(member[1]) for member in members]),
        array('int', 'MEMBER_POSITION', [str(member[2]) for member in members]),
        array('bit', 'MEMBER_INVERTS', [str(member[3]) for member in members]),
        array('string', 'MEMBER_NAME', [f'"{member[0]} {member[5]}"' for member in members]),
        'wire member_value [MEMBER_COUNT];',
    ]
    for index, (kind, chain, position, parity, master, name) in enumerate(members):
        stored, inverted = states[master]
        lines.append(f'assign member_value[{index}] = {"~" if inverted else ""}dut.\\{name} .{stored};')
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    flops = sum(lengths)
    print(f'scan_chains: {len(chains)} chains, {flops} flops and {len(members) - flops} latches from {arguments.chains}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest='step', required=True)
    tracing = steps.add_parser('trace', help='trace the chains of a netlist into a chain description')
    tracing.add_argument('--netlist', required=True)
    tracing.add_argument('--liberty-dir', required=True)
    tracing.add_argument('--output', required=True, help='chain description')
    tracing.add_argument('--spare-prefix', default='', help='scan flops with this prefix may be on no chain')
    tracing.add_argument('--shift-sdc', default='', help='constraints of scan shift, for the test setup rows')
    tracing.add_argument('--capture-sdc', default='', help='constraints of capture, for the test setup rows')
    tracing.add_argument('--scan-enable', default='scan_en')
    including = steps.add_parser('header', help='SystemVerilog include of the testbench, from a chain description')
    including.add_argument('--chains', required=True, help='chain description')
    including.add_argument('--liberty-dir', required=True)
    including.add_argument('--output', required=True)
    arguments = parser.parse_args()
    if arguments.step == 'trace':
        trace(arguments)
    else:
        header(arguments)


if __name__ == '__main__':
    main()
