#!/usr/bin/env python3
"""Run the top-level testbench with each clock gate held open and held closed, and report what no run catches."""

import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys


def run(binary, plusargs, mutant, timeout, period):
    command = [binary, *plusargs.split(), *mutant, f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "hang"
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and "BENCH FAIL" not in output and lines and lines[-1].strip() == "BENCH PASS"
    return "pass" if passed else "fail"


def catch(binary, runs, gate, stuck, timeout, period):
    mutant = [f"+gate_mutant={gate}", f"+gate_stuck={stuck}"]
    for plusargs in runs:
        verdict = run(binary, plusargs, mutant, timeout, period)
        if verdict != "pass":
            return f"caught by {plusargs} ({verdict})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="testbench binary built from the copy")
    parser.add_argument("--gates", required=True, help="gates.tsv of the copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--equivalent", required=True, help="survivors that change no output, with reasons")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    gates = [line.split("\t") for line in pathlib.Path(args.gates).read_text().splitlines()[1:] if line]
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

    # Every run must pass with no mutant switched on
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(lambda plusargs: run(args.sim, plusargs, [], args.timeout, period), runs))
    failing = [plusargs for plusargs, verdict in zip(runs, verdicts) if verdict != "pass"]
    if failing:
        sys.exit(f"gate-mutants: FAIL without a mutant these runs fail: {', '.join(failing)}")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for gate, module, instance, source in gates:
            for stuck, kind in ((1, "open"), (0, "closed")):
                future = pool.submit(catch, args.sim, runs, gate, stuck, args.timeout, period)
                jobs[(f"{module}.{instance}", kind, source)] = future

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
    print(f"gate-mutants: PASS {caught} of {total} caught, {len(expected)} listed survivors")


if __name__ == "__main__":
    main()
