#!/usr/bin/env python3
"""Faulty copy of a netlist for the clock root check: one macro's clock pin is fed from the core_clk port through a
buffer, ahead of the root multiplexer."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--macro', default='fakeram7_256x32')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instance = re.search(rf'^\s*{arguments.macro}\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S)
    if instance is None:
        sys.exit(f'bypass_macro_clock: no instance of {arguments.macro}')
    body = instance.group(2)
    changed, count = re.subn(r'\.clk\(\s*[^()]*?\s*\)', '.clk(clock_root_bypass)', body, count=1)
    if count != 1:
        sys.exit(f'bypass_macro_clock: {instance.group(1)} has no clk pin')
    buffer = '  BUFx12_ASAP7_75t_L clock_root_bypass_buffer (.A(core_clk), .Y(clock_root_bypass));\n'
    text = text[:instance.start(2)] + changed + text[instance.end(2):]
    end = text.rindex('endmodule')
    text = text[:end] + '  wire clock_root_bypass;\n' + buffer + text[end:]
    with open(arguments.output, 'w') as output:
        output.write(text)
    print(f'bypass_macro_clock: {instance.group(1).lstrip(chr(92))} clocked from core_clk through a buffer')


if __name__ == '__main__':
    main()
