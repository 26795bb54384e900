#!/usr/bin/env python3
"""PASS and FAIL lines for flow/summary.py from simulation logs.

A testbench prints "PLAN name" for each check it will make, then "PASS name"
or "FAIL name", and "END" when it finishes. A planned check without a
result, or a log without END, counts as failed. A log without any PLAN line
means the simulation did not run, and the exit status is then 1.
"""

import sys
from pathlib import Path


def collect(step, log):
    planned, results = [], {}
    finished = False
    if not log.exists():
        return None, [f"FAIL {step}:{log.stem}_ran"]
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PLAN":
            if words[1] not in planned:
                planned.append(words[1])
        elif len(words) == 2 and words[0] in ("PASS", "FAIL"):
            # a check reported twice keeps its worse result
            if results.get(words[1]) != "FAIL":
                results[words[1]] = words[0]
        elif line.strip() == "END":
            finished = True
    if not planned:
        return None, [f"FAIL {step}:{log.stem}_ran"]
    lines = [f"{results.get(name, 'FAIL')} {name}" for name in planned]
    lines += [f"FAIL {name}" for name in results if name not in planned]
    lines.append(f"{'PASS' if finished else 'FAIL'} {step}:{log.stem}_finished")
    return planned, lines


def main():
    args = sys.argv[1:]
    rename = None
    if len(args) > 1 and args[0] == "--rename":
        rename = args[1].split("=", 1)
        args = args[2:]
    if len(args) < 2:
        sys.exit("usage: collect.py [--rename OLD=NEW] STEP LOG...")
    step = args[0]
    status = 0
    for name in args[1:]:
        planned, lines = collect(step, Path(name))
        if rename:
            lines = [line.replace(f" {rename[0]}", f" {rename[1]}", 1) for line in lines]
        print("\n".join(lines))
        if planned is None:
            print(f"{name}: the simulation did not run", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
