#!/usr/bin/env python3
"""Run the top-level testbench with each clock gate held open and held closed, and with each hand-written mutant, and
report what no run catches."""

import argparse
import concurrent.futures
import fnmatch
import json
import pathlib
import subprocess
import sys


ACTIVITY_RUN = "+test=workload"


def matches(name, pattern):
    """Glob match in which only * and ? are wild, so that indexes in brackets read as written"""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def read_bounds(path):
    bounds = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[1].endswith("%"):
            sys.exit(f"gate-mutants: FAIL {path}:{number}: expected 'instance pattern, largest share in %'")
        bounds.append((fields[0], float(fields[1][:-1])))
    return bounds


def shares(output):
    table = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "GATE":
            name = fields[1].split(".dut.", 1)[-1]
            opens, cycles = int(fields[2]), int(fields[3])
            table[name] = 100.0 * opens / cycles if cycles else 0.0
    return table


def over_bounds(table, bounds):
    """Gates whose share of the workload's clock edges exceeds their bound, or that no bound covers"""
    faults = []
    for name, share in sorted(table.items()):
        limit = next((limit for pattern, limit in bounds if matches(name, pattern)), None)
        if limit is None:
            faults.append(f"{name} has no bound")
        elif share > limit:
            faults.append(f"{name} open {share:.1f}% > {limit:g}%")
    return faults


def run(binary, plusargs, mutant, timeout, period, bounds):
    command = [binary, *plusargs.split(), *mutant, f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hang", {}
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("GATE ")]
    passed = result.returncode == 0 and "BENCH FAIL" not in output and lines and lines[-1].strip() == "BENCH PASS"
    if not passed:
        return "fail", {}
    table = shares(output)
    if plusargs == ACTIVITY_RUN:
        if not table:
            return "no gate counts", {}
        faults = over_bounds(table, bounds)
        if faults:
            return "activity: " + "; ".join(faults[:3]), table
    return "pass", table


def catch(binary, runs, mutant, timeout, period, bounds):
    for plusargs in runs:
        verdict, table = run(binary, plusargs, mutant, timeout, period, bounds)
        if verdict != "pass":
            return f"caught by {plusargs} ({verdict})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="testbench binary built from the copy")
    parser.add_argument("--gates", required=True, help="gates.tsv of the copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--equivalent", required=True, help="survivors that change no output, with reasons")
    parser.add_argument("--bounds", required=True, help="largest share of clock edges each gate passes on the workload")
    parser.add_argument("--extra", required=True, help="extra.tsv of the copy, the hand-written mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    gates = [line.split("\t") for line in pathlib.Path(args.gates).read_text().splitlines()[1:] if line]
    extra = [line.split("\t") for line in pathlib.Path(args.extra).read_text().splitlines()[1:] if line]
    if not gates or not runs:
        sys.exit("gate-mutants: FAIL no gates or no testbench runs")

    equivalent = {}
    for number, line in enumerate(pathlib.Path(args.equivalent).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[1] not in ("open", "closed"):
            sys.exit(f"gate-mutants: FAIL {args.equivalent}:{number}: expected 'module.instance open|closed reason'")
        equivalent[(fields[0], fields[1])] = fields[2]

    bounds = read_bounds(args.bounds)
    if ACTIVITY_RUN not in runs:
        sys.exit(f"gate-mutants: FAIL the testbench has no run {ACTIVITY_RUN}")

    # Every run must pass with no mutant switched on, and every gate must keep within its bound on the workload
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(args.sim, plusargs, [], args.timeout, period, bounds), runs))
    table = results[runs.index(ACTIVITY_RUN)][1]
    print(f"{'gate on the workload':56s} {'open':>7s}")
    for name, share in sorted(table.items()):
        print(f"{name:56s} {share:6.1f}%")
    failing = [f"{plusargs} ({verdict})" for plusargs, (verdict, _) in zip(runs, results) if verdict != "pass"]
    if failing:
        print(f"gate-mutants: FAIL without a mutant: {', '.join(failing)}")
        sys.exit(1)
    stale = [pattern for pattern, limit in bounds if not any(matches(name, pattern) for name in table)]
    if stale:
        print(f"gate-mutants: FAIL bounds that match no gate: {', '.join(stale)}")
        sys.exit(1)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for gate, module, instance, source in gates:
            for stuck, kind in ((1, "open"), (0, "closed")):
                mutant = [f"+gate_mutant={gate}", f"+gate_stuck={stuck}"]
                future = pool.submit(catch, args.sim, runs, mutant, args.timeout, period, bounds)
                jobs[(f"{module}.{instance}", kind, source)] = future
        for number, name, source in extra:
            future = pool.submit(catch, args.sim, runs, [f"+extra_mutant={number}"], args.timeout, period, bounds)
            jobs[(name, "mutant", source)] = future

    survivors = []
    expected = []
    print(f"{'gate':56s} {'held':7s} verdict")
    for (name, kind, source), future in jobs.items():
        verdict = future.result()
        if verdict is None:
            if (name, kind) in equivalent:
                expected.append((name, kind))
                verdict = f"survives, listed: {equivalent[(name, kind)]}"
            else:
                survivors.append((name, kind))
                verdict = f"SURVIVES ({source})"
        elif (name, kind) in equivalent:
            survivors.append((name, kind))
            verdict += ", but listed as a survivor"
        print(f"{name:56s} {kind:7s} {verdict}")

    stale = sorted(set(equivalent) - {(name, kind) for name, kind, source in jobs})
    for name, kind in stale:
        print(f"listed survivor {name} {kind} names no gate")
    total = len(jobs)
    caught = total - len(survivors) - len(expected)
    if survivors or stale:
        print(f"gate-mutants: FAIL {caught} of {total} caught, {len(survivors)} unexpected, {len(stale)} stale entries")
        sys.exit(1)
    print(f"gate-mutants: PASS {caught} of {total} caught ({len(extra)} hand-written), "
          f"{len(expected)} listed survivors")


if __name__ == "__main__":
    main()
