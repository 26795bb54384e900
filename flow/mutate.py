import argparse
import csv
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
table_path = root / "tests" / "mutations.tsv"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
FIELDS = ["id", "seed", "file", "line", "operator", "original", "mutant", "checks", "status", "note"]

# lines are drawn only from these files, each with the checks that must
# catch a fault in it
DRAW_FILES = {
    "rtl/common/mfib_async_fifo.v": "sim-fifo",
    "rtl/common/mfib_flush_fsm.v": "sim-fifo",
    "rtl/top/mfib_resets.v": "sim",
    "constraints/pins.csv": "lint",
    "constraints/clocks.csv": "lint",
}


# operators
def invert_condition(line):
    match = re.search(r"\bif \((.+)\)", line)
    if match and "begin" not in match.group(1):
        return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]
    return None


def swap_comparison(line):
    code = line.split("//")[0]
    for old, new in (("==", "!="), ("!=", "==")):
        if old in code:
            return line.replace(old, new, 1)
    # a line with a nonblocking assignment keeps its "<="
    if "<=" not in code:
        for old, new in ((" > ", " <= "), (" < ", " >= "), (" >= ", " < ")):
            if old in code:
                return line.replace(old, new, 1)
    return None


def constant_by_one(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        width, value = int(match.group(1)), int(match.group(2))
        bumped = value + 1 if value + 1 < (1 << width) else value - 1
        return line[:match.start()] + f"{width}'d{bumped}" + line[match.end():]
    return None


def drop_reset_term(line):
    match = re.search(r"\bif \((rst\w*|rst_\w+)\b", line)
    if match:
        return line[:match.start(1)] + "1'b0" + line[match.end(1):]
    return None


def swap_and_or(line):
    match = re.search(r"(?<![&|])([&|])(?![&|=])", line.split("//")[0])
    if match and re.search(r"\bassign\b|<=|\bif\b", line):
        other = "|" if match.group(1) == "&" else "&"
        return line[:match.start()] + other + line[match.end():]
    return None


def change_frequency(line):
    fields = line.split(",")
    if len(fields) == 3 and re.fullmatch(r"[0-9.]+", fields[2]):
        return ",".join(fields[:2] + [f"{float(fields[2]) * 0.8:g}"])
    return None


def wrong_bank(line, iodb=[]):
    fields = line.split(",")
    if len(fields) != 9 or not re.fullmatch(r"\d", fields[2]):
        return None
    if not iodb:
        data = json.loads(Path(IODB).read_text())
        site = {(m["row"], m["col"], m["pio"]): m["bank"] for m in data["pio_metadata"]}
        iodb.append({ball: site[(p["row"], p["col"], p["pio"])] for ball, p in data["packages"]["CABGA554"].items()})
    banks = iodb[0]
    # a ball of the opposite side, so the move is never legal by chance
    opposite = {0: 4, 1: 4, 2: 7, 3: 6, 4: 0, 6: 3, 7: 2}[int(fields[2])]
    ball = sorted(b for b, bank in banks.items() if bank == opposite)[0]
    return ",".join([fields[0], ball, str(opposite)] + fields[3:])


def change_io_type(line):
    return line.replace(",LVCMOS25,", ",LVCMOS33,") if ",LVCMOS25," in line else None


OPERATORS = {
    "invert-condition": invert_condition,
    "swap-comparison": swap_comparison,
    "constant-by-one": constant_by_one,
    "drop-reset-term": drop_reset_term,
    "swap-and-or": swap_and_or,
    "change-frequency": change_frequency,
    "wrong-bank": wrong_bank,
    "change-io-type": change_io_type,
}
RTL_OPERATORS = ["invert-condition", "swap-comparison", "constant-by-one", "drop-reset-term", "swap-and-or"]
PIN_OPERATORS = ["wrong-bank", "change-io-type"]
CLOCK_OPERATORS = ["change-frequency"]


def read_table():
    if not table_path.exists():
        return []
    lines = [line for line in table_path.read_text().splitlines() if line and not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def write_rows(rows):
    keep = [line for line in table_path.read_text().splitlines() if line.startswith("#")] if table_path.exists() else []
    with open(table_path, "w", newline="") as handle:
        handle.write("\n".join(keep) + ("\n" if keep else ""))
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def builds(path, text):
    if not path.endswith(".v"):
        return True
    scratch = root / "build" / "flow" / "mutate" / "draw"
    scratch.mkdir(parents=True, exist_ok=True)
    (scratch / Path(path).name).write_text(text)
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    run = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", f"-I{root / 'rtl' / 'include'}",
                          "--top-module", module, str(scratch / Path(path).name), *map(str, (root / "rtl" / "common").glob("*.v"))],
                         capture_output=True, text=True)
    return run.returncode == 0


def draw(seed, count, kinds):
    rows = read_table()
    chooser = random.Random(seed)
    files = [f for f in DRAW_FILES if f.split("/")[0] in kinds]
    added = 0
    attempts = 0
    while added < count and attempts < 1000:
        attempts += 1
        path = chooser.choice(sorted(files))
        lines = (root / path).read_text().splitlines()
        number = chooser.randrange(1, len(lines) + 1)
        line = lines[number - 1]
        if path.endswith(".csv") and number == 1:
            continue
        operators = RTL_OPERATORS if path.endswith(".v") else PIN_OPERATORS if "pins" in path else CLOCK_OPERATORS
        operator = chooser.choice(operators)
        mutant = OPERATORS[operator](line)
        if mutant is None or mutant == line or line.strip().startswith("//"):
            continue
        if any(row["file"] == path and row["original"] == line.strip() and row["operator"] == operator for row in rows):
            continue
        text = "\n".join(lines[:number - 1] + [mutant] + lines[number:]) + "\n"
        if not builds(path, text):
            continue
        rows.append({"id": f"M{len(rows) + 1}", "seed": str(seed), "file": path, "line": str(number),
                     "operator": operator, "original": line.strip(), "mutant": mutant.strip(),
                     "checks": DRAW_FILES[path], "status": "active", "note": ""})
        added += 1
    write_rows(rows)
    print(f"mutate: {added} rows added with seed {seed}")


def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(root, target, ignore=ignore, symlinks=True)


def apply(copy, row):
    path = copy / row["file"]
    lines = path.read_text().splitlines()
    hits = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    if not hits:
        return False
    # the same text may occur more than once, so take the copy nearest the recorded line
    index = min(hits, key=lambda i: abs(i + 1 - int(row["line"])))
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutant"]
    path.write_text("\n".join(lines) + "\n")
    return True


def steps_for(copy, checks):
    # "sim" stands for every simulation step; any other name must be a step
    # of the tree
    steps = []
    for fragment in sorted((copy / "mk").glob("*.mk")):
        for match in re.finditer(r"^TEST_STEPS\s*\+=\s*(.+)$", fragment.read_text(), re.M):
            steps += match.group(1).split()
    if checks == "sim":
        return [step for step in steps if step.startswith("sim-")]
    return [checks] if checks in steps else []


def run_checks(copy, steps, log):
    results = copy / "build" / "results"
    if results.exists():
        shutil.rmtree(results)
    results.mkdir(parents=True)
    env = dict(os.environ)
    command = ["make", "--no-print-directory", "-C", str(copy), "lpf", *steps,
               f"PYTHON={PYTHON}", "BUILD=build", "RESULTS=build/results"]
    if STUBS:
        command.append(f"FLOW_STUBS={STUBS}")
    run = subprocess.run(command, capture_output=True, text=True, env=env)
    log.write(f"$ {' '.join(command)}\nexit {run.returncode}\n{run.stdout[-3000:]}{run.stderr[-3000:]}\n")
    lines = {}
    for path in results.glob("*.txt"):
        for line in path.read_text().splitlines():
            status, _, name = line.partition(" ")
            lines[name.strip()] = status
    return lines


def run_all(build):
    rows = read_table()
    build.mkdir(parents=True, exist_ok=True)
    log = open(build / "mutate.log", "w")
    if not rows:
        print("FAIL mutate:table-empty")
        return
    baselines = {}
    verdicts = []
    for row in rows:
        if row["status"] == "equivalent":
            log.write(f"{row['id']}: listed as equivalent ({row['note']}), not run\n")
            continue
        if row["status"] == "gone":
            log.write(f"{row['id']}: its line is gone ({row['note']}), not run\n")
            continue
        copy = build / row["id"]
        copy_tree(copy)
        steps = steps_for(copy, row["checks"])
        if not steps:
            log.write(f"{row['id']}: no check step for '{row['checks']}' in this tree\n")
            verdicts.append(f"FAIL mutate:{row['id']}")
            continue
        key = " ".join(steps)
        if key not in baselines:
            base = build / "baseline"
            copy_tree(base)
            baselines[key] = run_checks(base, steps, log)
        if not apply(copy, row):
            log.write(f"{row['id']}: line '{row['original']}' is gone from {row['file']}\n")
            verdicts.append(f"FAIL mutate:{row['id']}")
            continue
        mutant = run_checks(copy, steps, log)
        flipped = [name for name, status in baselines[key].items() if status == "PASS" and mutant.get(name) != "PASS"]
        log.write(f"{row['id']}: {row['file']}:{row['line']} {row['operator']}, caught by {flipped or 'nothing'}\n")
        verdicts.append(f"{'PASS' if flipped else 'FAIL'} mutate:{row['id']}")
        shutil.rmtree(copy)
    print("\n".join(verdicts))


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)
draw_parser = sub.add_parser("draw")
draw_parser.add_argument("--seed", type=int, required=True)
draw_parser.add_argument("--count", type=int, default=1)
draw_parser.add_argument("--kind", choices=["rtl", "constraints"], required=True)
run_parser = sub.add_parser("run")
run_parser.add_argument("--build", required=True)
run_parser.add_argument("--python", default="python3")
run_parser.add_argument("--stubs", default="")
args = parser.parse_args()

if args.command == "draw":
    draw(args.seed, args.count, ["rtl" if args.kind == "rtl" else "constraints"])
else:
    PYTHON = args.python
    STUBS = args.stubs
    run_all(Path(args.build).resolve())
