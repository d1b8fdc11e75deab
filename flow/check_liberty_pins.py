#!/usr/bin/env python3
"""Checks that named pins of a Liberty model carry timing arcs of the given types against the given clock, as
PIN:CLOCK:TYPE[,TYPE...], for example hwdata[31]:hclk:setup_rising,hold_rising."""

import argparse
import re
import sys


def pin_blocks(text):
    """Pin name to the text of its group, found by matching braces."""
    blocks = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        blocks[match.group(1)] = text[match.end():position]
    return blocks


def arcs(block):
    """Related pin and timing type of every timing group in a pin's group."""
    found = set()
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", block)[1:]:
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if related and kind:
            found.add((related.group(1), kind.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("pins", nargs="+", help="PIN:CLOCK:TYPE[,TYPE...]")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        blocks = pin_blocks(handle.read())
    if not blocks:
        sys.exit(f"FAIL liberty pins: no pin group in {args.liberty}")
    faults = []
    for request in args.pins:
        name, clock, kinds = request.split(":")
        if name not in blocks:
            faults.append(f"{name} is not in the model")
            continue
        found = arcs(blocks[name])
        for kind in kinds.split(","):
            if (clock, kind) not in found:
                faults.append(f"{name} has no {kind} arc against {clock}")
            else:
                print(f"{name}: {kind} against {clock}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL liberty pins of {args.liberty}: {faults[0]}")
        sys.exit(1)
    print(f"PASS liberty pins of {args.liberty}: {len(args.pins)} pins carry their arcs")


if __name__ == "__main__":
    main()
