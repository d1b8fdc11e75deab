#!/usr/bin/env python3
"""Splices the routed nets of the change into the changed DEF. Every other line of that DEF is kept as it is."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Net name (without escapes) to the lines of its entry in the NETS section."""
    entries = {}
    inside = False
    name = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = ENTRY.match(line)
        if name is None and match:
            name = match.group(1).replace("\\", "")
            entries[name] = []
        if name is not None:
            entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed", required=True, help="DEF of the changed netlist, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch design with the touched nets routed")
    parser.add_argument("--nets", required=True, help="list of the touched nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    with open(args.changed) as handle:
        changed = handle.readlines()
    with open(args.routed) as handle:
        routed = net_entries(handle.readlines())

    missing = sorted(touched - set(routed))
    if missing:
        sys.exit(f"splice: FAIL, no routed entry for {len(missing)} nets: {' '.join(missing[:5])}")

    output = []
    inside = False
    name = None
    replaced = set()
    for line in changed:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        match = ENTRY.match(line) if inside and name is None else None
        if match:
            name = match.group(1).replace("\\", "")
            if name in touched:
                output.extend(routed[name])
                replaced.add(name)
        if name is not None:
            if name not in touched:
                output.append(line)
            if line.rstrip().endswith(";"):
                name = None
            continue
        output.append(line)

    if replaced != touched:
        absent = sorted(touched - replaced)
        sys.exit(f"splice: FAIL, {len(absent)} touched nets are not in the changed DEF: {' '.join(absent[:5])}")
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replaced)} nets taken from the routed design")


if __name__ == "__main__":
    main()
