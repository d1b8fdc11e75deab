#!/usr/bin/env python3
"""Masks of two layouts compared: an XOR of every layer of the flattened top cells, and the DEF placement and
wiring without the header."""

import argparse
import hashlib
import sys

import klayout.db as db


def def_digest(path):
    """Digest of a DEF from its DESIGN line on, so that the writer's version and date lines do not count."""
    digest = hashlib.sha256()
    started = False
    lines = 0
    with open(path) as text:
        for line in text:
            if line.startswith('DESIGN '):
                started = True
            if started:
                digest.update(line.encode())
                lines += 1
    if not started:
        sys.exit(f'compare_masks: {path} has no DESIGN line')
    return digest.hexdigest(), lines


def layer_regions(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f'compare_masks: {path} has {len(tops)} top cells')
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(tops[0].begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return tops[0].name, layout.dbu, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base-gds', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    arguments = parser.parse_args()

    failures = []
    base_digest, base_lines = def_digest(arguments.base_def)
    digest, lines = def_digest(arguments.def_file)
    if digest != base_digest:
        failures.append(f'the DEF differs from {arguments.base_def} ({lines} against {base_lines} lines)')
    print(f'DEF from its DESIGN line: {lines} lines, sha256 {digest[:16]}, base {base_digest[:16]}')

    base_top, base_dbu, base = layer_regions(arguments.base_gds)
    top, dbu, ours = layer_regions(arguments.gds)
    if (top, dbu) != (base_top, base_dbu):
        failures.append(f'top cell {top} at {dbu} um against {base_top} at {base_dbu} um')
    print(f'{"layer":>9} {"polygons":>10} {"base":>10} {"xor area um2":>14}')
    empty = db.Region()
    for key in sorted(set(base) | set(ours)):
        region = ours.get(key, empty)
        base_region = base.get(key, empty)
        difference = region ^ base_region
        area = difference.area() * dbu * dbu
        print(f'{key[0]:>5}/{key[1]:<3} {region.count():>10} {base_region.count():>10} {area:>14.6f}')
        if not difference.is_empty():
            failures.append(f'layer {key[0]}/{key[1]} differs by {area:.6f} um2')
    if not base:
        failures.append(f'{arguments.base_gds} has no shapes')
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        sys.exit(1)
    print(f'PASS masks equal: {len(base)} layers of {top} with an empty XOR, and the same DEF')


if __name__ == '__main__':
    main()
