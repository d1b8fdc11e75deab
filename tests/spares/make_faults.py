"""Faulty copies of a layout with spare cells, one fault each, for the spare-cell check."""

import argparse
import re
import sys
from pathlib import Path

# Move of the shifted spare along its row: 2.16 um, 40 sites
SHIFT_DBU = 2160


class Layout:
    """DEF as lines, with the statements of its components and nets found by name."""

    def __init__(self, path):
        self.lines = Path(path).read_text().split('\n')
        self.components = self.section('COMPONENTS')
        self.nets = self.section('NETS')

    def section(self, keyword):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(keyword + ' '))
        end = self.lines.index('END ' + keyword)
        statements = {}
        index = start + 1
        while index < end:
            first = index
            while not self.lines[index].rstrip().endswith(';'):
                index += 1
            name = self.lines[first].split()[1]
            statements[name] = (first, index)
            index += 1
        return statements

    def text(self, span):
        return '\n'.join(self.lines[span[0]:span[1] + 1])

    def replace(self, span, text):
        """Statement text replaced in place; an empty text leaves an empty line, so no other span moves."""
        self.lines[span[0]:span[1] + 1] = [text] + [''] * (span[1] - span[0])

    def write(self, path, components_removed=0, nets_removed=0):
        lines = list(self.lines)
        for index, line in enumerate(lines):
            match = re.match(r'(COMPONENTS|NETS) (\d+) ;$', line)
            if match:
                removed = components_removed if match.group(1) == 'COMPONENTS' else nets_removed
                lines[index] = f'{match.group(1)} {int(match.group(2)) - removed} ;'
        Path(path).write_text('\n'.join(line for line in lines if line != '') + '\n')


def connection(instance, pin):
    return re.compile(r'\( ' + re.escape(instance) + r' ' + re.escape(pin) + r' \)')


def add_connection(layout, net, instance, pin):
    span = layout.nets[net]
    text = layout.text(span)
    head = f'- {net} '
    position = text.index(head) + len(head)
    layout.replace(span, text[:position] + f'( {instance} {pin} ) ' + text[position:])


def remove_connection(layout, net, instance, pin):
    span = layout.nets[net]
    text, count = connection(instance, pin).subn('', layout.text(span))
    if count != 1:
        sys.exit(f'{instance}/{pin} is not on {net}')
    layout.replace(span, text)


def instance_statement(netlist, instance):
    match = re.search(r'\n\s*(\S+)\s+' + re.escape(instance) + r'\s*\((.*?)\);', netlist, re.S)
    if not match:
        sys.exit(f'{instance} is not in the netlist')
    return match


def set_netlist_pin(netlist, instance, pin, net):
    match = instance_statement(netlist, instance)
    body = re.sub(r'\s*\.' + pin + r'\s*\([^()]*\)\s*,?', '', match.group(2)).rstrip().rstrip(',')
    body = f'.{pin}({net}),\n    {body.strip()}' if body.strip() else f'.{pin}({net})'
    return netlist[:match.start(2)] + body + netlist[match.end(2):]


def functional_net(layout):
    """First plain-named signal net that joins only cells of the block, at least two of them."""
    for name, span in layout.nets.items():
        if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) or name.startswith(('spare_', 'clknet')):
            continue
        first = layout.lines[span[0]]
        pins = re.findall(r'\( (\S+) (\S+) \)', first)
        cells = [instance for instance, _ in pins if instance != 'PIN' and not instance.startswith('spare_')]
        if '+ USE SIGNAL' in first and len(cells) >= 2 and len(cells) == len(pins):
            return name
    sys.exit('no functional net to connect a spare to')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    clusters = sorted({line.split()[2] for line in Path(arguments.record).read_text().splitlines() if line.strip()})
    if not clusters:
        sys.exit(f'no cluster in {arguments.record}')
    cluster = clusters[len(clusters) // 2]
    tie_net = f'{cluster}_tie_lo'
    netlist = Path(arguments.netlist).read_text()
    cases = [('clean', 'pass', arguments.def_file, arguments.netlist, arguments.record)]

    def case(name, rule, layout, netlist_text=None, record_text=None, **removed):
        def_path = output / f'{name}.def'
        layout.write(def_path, **removed)
        netlist_path = arguments.netlist
        if netlist_text is not None:
            netlist_path = output / f'{name}.v'
            netlist_path.write_text(netlist_text)
        record_path = arguments.record
        if record_text is not None:
            record_path = output / f'{name}.txt'
            record_path.write_text(record_text)
        cases.append((name, rule, def_path, netlist_path, record_path))
        print(f'{name}: written, expected to fail on {rule}')

    def remove_clusters(layout, netlist_text, names):
        """Clusters taken out of components, nets and netlist; the count of components removed."""
        removed = 0
        for taken in names:
            members = [name for name in layout.components if name.startswith(taken + '_')]
            for name in members:
                layout.replace(layout.components[name], '')
            for net, span in layout.nets.items():
                text = layout.text(span)
                if net == f'{taken}_tie_lo':
                    layout.replace(span, '')
                elif taken + '_' in text:
                    layout.replace(span, re.sub(r'\( ' + re.escape(taken) + r'_\S+ \S+ \)', '', text))
            netlist_text, count = re.subn(r'\n\s*\S+\s+' + re.escape(taken) + r'_\w+\s*\(.*?\);', '', netlist_text,
                                          flags=re.S)
            netlist_text = re.sub(r'\n\s*wire\s+' + re.escape(taken) + r'_tie_lo\s*;', '', netlist_text)
            if not members or count != len(members):
                sys.exit(f'{taken} has {len(members)} components and {count} netlist instances')
            removed += len(members)
        return netlist_text, removed

    # Whole cluster taken out of components, nets and netlist, but still in the record
    layout = Layout(arguments.def_file)
    text, removed = remove_clusters(layout, netlist, [cluster])
    case('removed_cluster', 'missing', layout, text, components_removed=removed, nets_removed=1)

    # The cluster and every cluster within 45 um of it taken out of the record as well, which leaves a hole in
    # the spares that only the reach can show
    record_lines = [line for line in Path(arguments.record).read_text().splitlines() if line.strip()]
    places = {}
    for line in record_lines:
        fields = line.split()
        places.setdefault(fields[2], []).append((float(fields[3]), float(fields[4])))
    centres = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for name, points in places.items()}
    x0, y0 = centres[cluster]
    hole = sorted(name for name, (x, y) in centres.items() if abs(x - x0) + abs(y - y0) <= 45.0)
    layout = Layout(arguments.def_file)
    text, removed = remove_clusters(layout, netlist, hole)
    record = '\n'.join(line for line in record_lines if line.split()[2] not in hole) + '\n'
    case('thinned_clusters', 'reach', layout, text, record, components_removed=removed, nets_removed=len(hole))

    # Spare output on a functional net
    layout = Layout(arguments.def_file)
    target = functional_net(layout)
    add_connection(layout, target, f'{cluster}_nand2_0', 'Y')
    case('loaded_output', 'output', layout, set_netlist_pin(netlist, f'{cluster}_nand2_0', 'Y', target))

    # Spare moved along its row
    layout = Layout(arguments.def_file)
    name = f'{cluster}_inv_0'
    span = layout.components[name]
    text, count = re.subn(r'\( (-?\d+) (-?\d+) \)', lambda m: f'( {int(m.group(1)) + SHIFT_DBU} {m.group(2)} )',
                          layout.text(span), count=1)
    if count != 1:
        sys.exit(f'no place for {name}')
    layout.replace(span, text)
    case('moved_spare', 'moved', layout)

    # Spare at another drive strength
    layout = Layout(arguments.def_file)
    name = f'{cluster}_nand2_1'
    span = layout.components[name]
    if 'NAND2x1_ASAP7_75t_L' not in layout.text(span):
        sys.exit(f'{name} is not NAND2x1_ASAP7_75t_L')
    layout.replace(span, layout.text(span).replace('NAND2x1_ASAP7_75t_L', 'NAND2x2_ASAP7_75t_L'))
    match = instance_statement(netlist, name)
    text = netlist[:match.start(1)] + 'NAND2x2_ASAP7_75t_L' + netlist[match.end(1):]
    case('resized_spare', 'resized', layout, text)

    # Spare input taken from the tie net to a functional net
    layout = Layout(arguments.def_file)
    name = f'{cluster}_nor2_0'
    target = functional_net(layout)
    remove_connection(layout, tie_net, name, 'A')
    add_connection(layout, target, name, 'A')
    case('input_off_tie', 'tie', layout, set_netlist_pin(netlist, name, 'A', target))

    with open(output / 'cases.txt', 'w') as listing:
        for entry in cases:
            listing.write(' '.join(str(field) for field in entry) + '\n')


if __name__ == '__main__':
    main()
