#!/usr/bin/env python3
"""Run every run of the top-level testbench from several random power-up states, one per seed, and check that the
states include the ones that tests/powerup/vmg_powerup_monitor.sv names.

A run passes only with exit status 0, the line BENCH PASS last and one POWERUP line from the monitor. The seeds must
give at least one power-up in which the slot schedule's step counter starts off zero with no slot running before
reset ends, and at least one in which a slot runs before reset ends."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time


POWERUP_LINE = re.compile(r"^POWERUP slot_control (idle|busy) step=(\d+)$")


def run(command, plusargs, period, timeout, log):
    """One run: its verdict, the power-up state that the monitor printed and the seconds it took"""
    start = time.monotonic()
    try:
        result = subprocess.run([*command, *plusargs.split(), f"+period_ns={period}"], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        log.write_text(output)
        return f"FAIL (time-out after {timeout} s)", None, time.monotonic() - start
    except OSError as error:
        log.write_text(str(error))
        return f"FAIL (did not start: {error})", None, time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(output)
    seconds = time.monotonic() - start
    states = [POWERUP_LINE.match(line.strip()) for line in output.splitlines() if line.startswith("POWERUP")]
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0:
        verdict = f"FAIL (exit status {result.returncode})"
    elif "BENCH FAIL" in output or not lines or lines[-1] != "BENCH PASS":
        first = next((line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))), "no BENCH PASS line")
        verdict = f"FAIL ({first[:100]})"
    elif len(states) != 1 or states[0] is None:
        verdict = f"FAIL ({len(states)} POWERUP lines, or one that does not parse, where one is due)"
    else:
        verdict = "PASS"
    state = None
    if len(states) == 1 and states[0] is not None:
        state = (states[0].group(1), int(states[0].group(2)))
    return verdict, state, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="command line of one run, with {seed} where the seed of the power-up state goes")
    parser.add_argument("--seeds", required=True, help="seeds of the power-up states, separated by spaces")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for each run's log")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    seeds = [int(seed) for seed in args.seeds.split()]
    if not runs or not seeds:
        sys.exit("powerup: FAIL no testbench runs or no seeds")
    if "{seed}" not in args.command:
        sys.exit("powerup: FAIL the run command has no {seed}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for seed in seeds:
            command = args.command.replace("{seed}", str(seed)).split()
            for plusargs in runs:
                name = plusargs.lstrip("+").replace(" +", ",")
                log = out / f"seed{seed}_{name}.log"
                jobs[(seed, plusargs)] = pool.submit(run, command, plusargs, period, args.timeout, log)

    print(f"{'seed':>4s}  {'run':32s} {'power-up state':22s} {'s':>5s}  verdict")
    failed = 0
    states = {}
    for (seed, plusargs), future in jobs.items():
        verdict, state, seconds = future.result()
        shown = f"{state[0]}, step {state[1]}" if state else "none"
        print(f"{seed:4d}  {plusargs:32s} {shown:22s} {seconds:5.1f}  {verdict}")
        if verdict != "PASS":
            failed += 1
        if state:
            states.setdefault(seed, set()).add(state)

    # The power-up state depends only on the seed, so every run of one seed must report the same one.
    mixed = sorted(seed for seed, seen in states.items() if len(seen) != 1)
    idle = sorted(seed for seed, seen in states.items() if any(kind == "idle" and step != 0 for kind, step in seen))
    busy = sorted(seed for seed, seen in states.items() if any(kind == "busy" for kind, step in seen))
    print(f"powerup: seeds with the step counter off zero and no slot before reset ends: "
          f"{' '.join(map(str, idle)) or 'none'}")
    print(f"powerup: seeds with a slot running before reset ends: {' '.join(map(str, busy)) or 'none'}")
    faults = []
    if failed:
        faults.append(f"{failed} of {len(jobs)} runs failed")
    if mixed:
        faults.append(f"seeds {' '.join(map(str, mixed))} gave different power-up states in different runs")
    if not idle:
        faults.append("no seed starts the step counter off zero with no slot running before reset ends")
    if not busy:
        faults.append("no seed has a slot running before reset ends")
    if faults:
        print(f"powerup: FAIL {'; '.join(faults)}")
        sys.exit(1)
    print(f"powerup: PASS {len(jobs)} of {len(jobs)} runs from {len(seeds)} power-up states")


if __name__ == "__main__":
    main()
