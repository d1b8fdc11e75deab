#!/usr/bin/env python3
"""Clock root multiplexers of a netlist: each clock port must reach, through buffers alone, the AO22x2 LVT cell of
its own root multiplexer and nothing else (no register, gate or macro clock pin), and the multiplexer's select
complement must come from the LVT inverter on scan_mode."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'scan'))
from liberty_models import library_files, netlist_masters, read_cells  # noqa: E402

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^(){}]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;', re.M)

MUX_CELL = 'AO22x2_ASAP7_75t_L'
INVERTER_CELL = 'INVx1_ASAP7_75t_L'

# Root multiplexer of each functional clock, and the pins that the functional and scan clocks must enter
ROOTS = {
    'core_clk': 'u_core_clock_mux',
    'smp_clk': 'u_sample_clock_mux',
    'hclk': 'u_bus_clock_mux',
}
FUNCTIONAL_PIN = 'A1'
COMPLEMENT_PIN = 'A2'
SCAN_PIN = 'B1'
SELECT_PIN = 'B2'


def plain(name):
    return name.lstrip('\\').strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--macros', nargs='*', default=[], help='macros, read from NAME.lib in the Liberty folder')
    arguments = parser.parse_args()

    failures = []
    try:
        with open(arguments.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f'FAIL clock roots: {error}')
        return 1

    # Standard cells and macros alike, so that a macro clock pin fed from a port is seen. Physical cells have no
    # pins, and any other master that no Liberty file holds fails the check.
    masters = netlist_masters(arguments.netlist)
    macro_files = [os.path.join(arguments.liberty_dir, f'{macro}.lib') for macro in arguments.macros]
    cells = read_cells(library_files(arguments.liberty_dir) + macro_files, masters)
    for master in sorted(masters - set(cells)):
        if not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            failures.append(f'{master} is in no Liberty file')

    # Instances, their pins, and the loads and driver of every net
    instances = {}
    loads = {}
    drivers = {}
    for master, name, body in STATEMENT.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if not net:
                continue
            direction = cell.pins.get(pin, {}).get('direction')
            if direction == 'output':
                drivers[net] = (name, pin)
            elif direction == 'input':
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(plain(source), []).append(plain(target))

    def net_loads(net):
        found = list(loads.get(net, []))
        for alias in aliases.get(net, []):
            found += net_loads(alias)
        return found

    def is_buffer(master):
        cell = cells.get(master)
        if cell is None:
            return False
        inputs = [pin for pin, data in cell.pins.items() if data.get('direction') == 'input']
        outputs = [data for data in cell.pins.values() if data.get('direction') == 'output']
        return len(inputs) == 1 and len(outputs) == 1 and outputs[0].get('function', '').strip(' ()"') == inputs[0]

    # First cells behind a port, through buffers and assignments
    def first_cells(port):
        reached = []
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in net_loads(net):
                master, pins = instances[name]
                if is_buffer(master):
                    output = [p for p, data in cells[master].pins.items() if data.get('direction') == 'output'][0]
                    pending.append(pins.get(output, ''))
                else:
                    reached.append((name, master, pin))
        return reached

    def source_of(net):
        # Driver of a net, through buffers, back to a port or a non-buffer cell
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in drivers:
                name, pin = drivers[net]
                master, pins = instances[name]
                if is_buffer(master):
                    net = [n for p, n in pins.items() if cells[master].pins.get(p, {}).get('direction') == 'input'][0]
                    continue
                return ('cell', name, master)
            targets = [source for source, names in aliases.items() if net in names]
            if targets:
                net = targets[0]
                continue
            return ('net', net, None)
        return ('loop', net, None)

    scan_loads = {name: pin for name, _, pin in first_cells('scan_clk')}
    for port, wrapper in ROOTS.items():
        mux = f'{wrapper}.u_mux'
        inverter = f'{wrapper}.u_select_inv'
        reached = first_cells(port)
        if not reached:
            failures.append(f'{port} reaches no cell')
            continue
        for name, master, pin in reached:
            if name != mux or master != MUX_CELL or pin != FUNCTIONAL_PIN:
                failures.append(f'{port} first reaches {name} ({master}) at pin {pin}, not {mux} ({MUX_CELL}) at '
                                f'{FUNCTIONAL_PIN}')
        if mux not in instances:
            failures.append(f'{mux} is missing')
            continue
        master, pins = instances[mux]
        if scan_loads.get(mux) != SCAN_PIN:
            failures.append(f'scan_clk does not reach {mux} at {SCAN_PIN}')
        select = source_of(pins.get(SELECT_PIN, ''))
        if select != ('net', 'scan_mode', None):
            failures.append(f'{mux}.{SELECT_PIN} is driven by {select[1]}, not by scan_mode')
        complement = source_of(pins.get(COMPLEMENT_PIN, ''))
        if complement[:2] != ('cell', inverter) or complement[2] != INVERTER_CELL:
            failures.append(f'{mux}.{COMPLEMENT_PIN} is driven by {complement[1]} ({complement[2]}), not by '
                            f'{inverter} ({INVERTER_CELL})')
        elif source_of(instances[inverter][1].get('A', '')) != ('net', 'scan_mode', None):
            failures.append(f'{inverter} is not driven by scan_mode')
        print(f'{port}: {" ".join(f"{name} ({master}) pin {pin}" for name, master, pin in reached)}')

    extra = [name for name in scan_loads if name not in {f'{wrapper}.u_mux' for wrapper in ROOTS.values()}]
    for name in extra:
        failures.append(f'scan_clk first reaches {name} ({instances[name][0]}), which is no root multiplexer')

    for failure in failures:
        print(f'fault: {failure}')
    if failures:
        print(f'FAIL clock roots: {len(failures)} faults in {arguments.netlist}')
        return 1
    print(f'PASS clock roots: {len(ROOTS)} roots with {MUX_CELL} and {INVERTER_CELL} in {arguments.netlist}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
