#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of the same block: size, and each pin's direction, use and
port shapes, and the layers that hold obstructions. The obstruction shapes themselves are not compared, since any
new layout moves them. The earlier release may also be given as the pin table that --write makes from its
abstract. With --outline the abstract is a derivative for another outline: its size must be the one given, and
each pin keeps its direction, use, layers, shape sizes and die edge, and its place in the west-to-east order, but
not its position."""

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


def shape_box(shape):
    """Layer and corners of a RECT shape."""
    layer, text = shape
    words = text.split()
    if words[0] != "RECT" or len(words) != 5:
        sys.exit(f"compare_lef: a pin shape is no rectangle: {text}")
    return layer, [float(word) for word in words[1:]]


def placement_free(pin, width, height):
    """A pin without its position: direction, use, and for each shape its layer, size and the die edges it meets.
    A supply keeps only its layers, since the grid's straps follow the outline."""
    if pin["use"] in ("POWER", "GROUND"):
        return {"direction": pin["direction"], "use": pin["use"],
                "layers": sorted({shape_box(shape)[0] for shape in pin["shapes"]})}
    shapes = []
    for shape in pin["shapes"]:
        layer, (x1, y1, x2, y2) = shape_box(shape)
        edges = "".join(edge for edge, met in (("W", x1 <= 0), ("S", y1 <= 0), ("E", x2 >= width),
                                                ("N", y2 >= height)) if met)
        shapes.append((layer, round(x2 - x1, 4), round(y2 - y1, 4), edges))
    return {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes)}


def west_to_east(pins):
    """Signal pins by the middle of their first shape, west to east."""
    signals = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, (x1, _, x2, _) = shape_box(pin["shapes"][0])
        signals.append(((x1 + x2) / 2, name))
    return [name for _, name in sorted(signals)]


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
    parser.add_argument("--outline", metavar="SIZE", help="the derivative's size, as in the LEF ('W BY H')")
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
    expected_size = reference_size if args.outline is None else args.outline
    if reference_size is None or size is None:
        faults.append("no SIZE statement")
    elif [float(word) for word in expected_size.split() if word != "BY"] != \
            [float(word) for word in size.split() if word != "BY"]:
        faults.append(f"size {size}, should be {expected_size}")
    if not reference_pins:
        faults.append(f"no pin in {args.reference}")
    if args.outline is not None and size is not None and reference_size is not None:
        width, _, height = [float(word) if word != "BY" else word for word in size.split()]
        reference_width, _, reference_height = [float(word) if word != "BY" else word
                                                for word in reference_size.split()]
        compared = {name: placement_free(pin, width, height) for name, pin in pins.items()}
        reference_compared = {name: placement_free(pin, reference_width, reference_height)
                              for name, pin in reference_pins.items()}
        order = west_to_east(pins)
        reference_order = west_to_east(reference_pins)
        if order != reference_order:
            first = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b),
                         min(len(order), len(reference_order)))
            faults.append(f"pin {first + 1} from the west is "
                          f"{order[first] if first < len(order) else 'missing'}, was "
                          f"{reference_order[first] if first < len(reference_order) else 'missing'}")
    else:
        compared, reference_compared = pins, reference_pins
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} is new")
        elif compared[name] != reference_compared[name]:
            faults.append(f"pin {name} differs")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL abstract against {args.reference}: {len(faults)} faults, first: {faults[0]}")
        sys.exit(1)
    if args.outline is None:
        print(f"PASS abstract against {args.reference}: size {size}, {len(pins)} pins with equal direction, use and "
              f"shapes, obstructions on {' '.join(obstructed)}")
    else:
        print(f"PASS abstract against {args.reference} for the outline {size}: {len(pins)} pins with equal direction, "
              f"use, layers, shape sizes, edges and west-to-east order, obstructions on {' '.join(obstructed)}")


if __name__ == "__main__":
    main()
