#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of the same block: size, and each pin's direction, use and
port shapes, and the layers that hold obstructions. The obstruction shapes themselves are not compared, since any
new layout moves them. The earlier release may also be given as the pin table that --write makes from its
abstract."""

import argparse
import json
import re
import sys


def read_abstract(path):
    """Macro size, pin name to its direction, use and sorted port shapes, and the obstructed layers."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    obstructed = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
            elif in_obstruction and words[0] == "LAYER":
                obstructed.add(words[1])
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
    return size, pins, sorted(obstructed)


def read_table(path):
    with open(path) as handle:
        table = json.load(handle)
    pins = {}
    for name, pin in table["pins"].items():
        pins[name] = {"direction": pin["direction"], "use": pin["use"],
                      "shapes": sorted(tuple(shape) for shape in pin["shapes"])}
    return table["size"], pins, table["obstructed_layers"]


def write_table(abstract, output, source):
    size, pins, obstructed = read_abstract(abstract)
    if size is None or not pins:
        sys.exit(f"compare_lef: {abstract} has no SIZE statement or no pin")
    table = {
        "generated_by": f"flow/compare_lef.py --write, from {source}; do not edit",
        "size": size,
        "obstructed_layers": obstructed,
        "pins": {name: {"direction": pin["direction"], "use": pin["use"], "shapes": [list(shape) for shape in
                                                                                     pin["shapes"]]}
                 for name, pin in sorted(pins.items())},
    }
    with open(output, "w") as handle:
        json.dump(table, handle, indent=1)
        handle.write("\n")
    print(f"wrote {output}: size {size}, {len(pins)} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the earlier release, or its pin table (.json)")
    parser.add_argument("abstract", nargs="?", help="abstract to compare")
    parser.add_argument("--write", metavar="TABLE", help="write the pin table of the reference abstract and stop")
    parser.add_argument("--source", default="an abstract", help="what the table is written from, for its header")
    args = parser.parse_args()

    if args.write:
        write_table(args.reference, args.write, args.source)
        return
    if args.abstract is None:
        parser.error("an abstract to compare is needed")
    if args.reference.endswith(".json"):
        reference_size, reference_pins, reference_obstructed = read_table(args.reference)
    else:
        reference_size, reference_pins, reference_obstructed = read_abstract(args.reference)
    size, pins, obstructed = read_abstract(args.abstract)
    faults = []
    if obstructed != reference_obstructed:
        faults.append(f"obstructions on {' '.join(obstructed) or 'no layer'}, were on "
                      f"{' '.join(reference_obstructed) or 'no layer'}")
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
    print(f"PASS abstract against {args.reference}: size {size}, {len(pins)} pins with equal direction, use and shapes, "
          f"obstructions on {' '.join(obstructed)}")


if __name__ == "__main__":
    main()
