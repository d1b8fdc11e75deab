#!/usr/bin/env python3
"""Lists the layers whose shapes a metal-only change altered, from the report of the sign-off command's frozen check
run with every layer listed. A layer with no item in the report fails."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the frozen run")
    parser.add_argument("layers", nargs="+")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            checks = json.load(handle)["checks"]
        items = {item["name"]: item for item in checks["frozen"]["items"]}
    except (OSError, KeyError, ValueError) as error:
        print(f"eco1-masks: FAIL, {args.report} can't be read ({error})")
        return 1
    missing = [layer for layer in args.layers if f"layer/{layer}" not in items]
    changed = [layer for layer in args.layers if f"layer/{layer}" in items and items[f"layer/{layer}"]["status"] != "pass"]
    for layer in changed:
        print(f"{layer}: {items['layer/' + layer].get('text', '')}")
    if missing:
        print(f"eco1-masks: FAIL, no item for {' '.join(missing)}")
        return 1
    print(f"eco1-masks: PASS, {len(changed)} of {len(args.layers)} layers changed: {' '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
