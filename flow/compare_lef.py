#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of the same block: size, and each pin's direction, use and
port shapes. Obstructions are not compared, since a metal change may move them."""

import argparse
import re
import sys


def read_abstract(path):
    """Macro size, and pin name to its direction, use and sorted port shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"].append((layer, " ".join(re.sub(r"[;]", "", line).split())))
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the earlier release")
    parser.add_argument("abstract", help="abstract to compare")
    args = parser.parse_args()

    reference_size, reference_pins = read_abstract(args.reference)
    size, pins = read_abstract(args.abstract)
    faults = []
    if reference_size is None or size is None:
        faults.append("no SIZE statement")
    elif reference_size != size:
        faults.append(f"size {size}, was {reference_size}")
    if not reference_pins:
        faults.append(f"no pin in {args.reference}")
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} is new")
        elif pins[name] != reference_pins[name]:
            faults.append(f"pin {name} differs")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL abstract against {args.reference}: {len(faults)} faults, first: {faults[0]}")
        sys.exit(1)
    print(f"PASS abstract against {args.reference}: size {size}, {len(pins)} pins with equal direction, use and shapes")


if __name__ == "__main__":
    main()
