#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

from liberty_models import library_files, netlist_masters, read_cells, parse, evaluate

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^(){}]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;', re.M)
SCAN_OUT = re.compile(r'^\s*output\s*\[(\d+):0\]\s*scan_out\s*;', re.M)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--header', required=True, help='SystemVerilog include with lengths and parities')
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    ports = SCAN_OUT.search(text)
    if ports is None:
        sys.exit('scan_chains: the netlist has no scan_out bus')
    chain_count = int(ports.group(1)) + 1

    cells = read_cells(library_files(arguments.liberty_dir), netlist_masters(arguments.netlist))

    # Drivers of every net
    drivers = {}
    scan_flops = set()
    for master, name, body in STATEMENT.findall(text):
        cell = cells.get(master)
        if cell is None:
            continue
        if cell.ff is not None and 'SI' in cell.pins and 'SE' in cell.pins:
            scan_flops.add(name)
        for pin, net in CONNECTION.findall(body):
            if net and cell.pins.get(pin, {}).get('direction') == 'output':
                drivers[net] = (master, name, pin, body)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ('assign', source, None, None)

    # Walk back from each scan_out
    classes = {}
    chains = []
    failures = []
    for chain in range(chain_count):
        net = f'scan_out[{chain}]'
        flops = []
        latches = 0
        buffers = 0
        inverts = 0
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
            if kind == 'flop':
                flops.append(name)
            elif kind == 'latch':
                latches += 1
            else:
                buffers += 1
            inverts ^= inverting
            found = dict(CONNECTION.findall(body))
            net = found.get(through, '')
        chains.append({'flops': flops[::-1], 'latches': latches, 'buffers': buffers, 'inverts': inverts})

    # Every scan flop on exactly one chain, chains balanced within one flop
    on_chains = [flop for chain in chains for flop in chain['flops']]
    repeated = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    lengths = [len(chain['flops']) for chain in chains]
    if repeated:
        failures.append(f'{repeated} flops appear twice on the chains')
    if missing:
        failures.append(f'{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {sorted(missing)[0]}')
    if max(lengths) - min(lengths) > 1:
        failures.append(f'chain lengths {min(lengths)} to {max(lengths)} are not balanced within one flop')

    print(f'{"chain":>5} {"flops":>6} {"latches":>7} {"buffers":>7}  parity')
    for index, chain in enumerate(chains):
        parity = 'inverting' if chain['inverts'] else 'same'
        print(f'{index:>5} {len(chain["flops"]):>6} {chain["latches"]:>7} {chain["buffers"]:>7}  {parity}')
    print(f'{len(on_chains)} of {len(scan_flops)} scan flops on {chain_count} chains')
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        sys.exit(1)

    with open(arguments.header, 'w') as header:
        header.write('// Chains traced from the netlist, do not edit\n')
        header.write(f'localparam int CHAIN_COUNT = {chain_count};\n')
        header.write(f'localparam int LONGEST_CHAIN = {max(lengths)};\n')
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = "
                     f"'{{{', '.join(str(chain['inverts']) for chain in chains)}}};\n")


if __name__ == '__main__':
    main()
