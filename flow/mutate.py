import argparse
import csv
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parent.parent
table_path = root / "tests" / "mutations.tsv"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
known_path = root / "tests" / "known_misses.txt"
KNOWN_MISSES = {line.split()[0] for line in (known_path.read_text().splitlines() if known_path.exists() else [])
                if line.strip() and not line.startswith("#")}
FIELDS = ["id", "seed", "file", "line", "operator", "original", "mutant", "checks", "status", "note"]

# Lines are drawn only from these files, each with the check step that must
# catch a fault in it. Where regions are listed, only their lines are drawn.
# A region starts at the first line matching its first pattern and ends
# before the next line matching its second.
DRAW_FILES = {
    "rtl/common/mfib_async_fifo.v": ("sim-fifo", []),
    "rtl/common/mfib_flush_fsm.v": ("sim-fifo", []),
    "rtl/top/mfib_resets.v": ("sim", []),
    "rtl/top/mfib_key_stage.v": ("sim-ports", []),
    "constraints/pins.csv": ("lint", []),
    "constraints/clocks.csv": ("lint", []),
    "rtl/lookup/mfib_trie_step.v": ("sim-lookup", []),
    "rtl/lookup/mfib_group_unit.v": ("sim-lookup", []),
    "rtl/lookup/mfib_source_unit.v": ("sim-lookup", []),
    "rtl/lookup/mfib_top_table.v": ("sim-top-table", []),
    "rtl/lookup/mfib_filter.v": ("sim-filter", []),
    "rtl/sram/mfib_sram_ctrl.v": ("sim-lookup", []),
    "rtl/mac/mfib_rx_mac.v": ("sim-ports", [
        (r"// framing, receive domain", r"// clock crossing"),
    ]),
    "rtl/parser/mfib_parser.v": ("sim-ports", [
        (r"// header checksum over", r"// retirement slot"),
        (r"// header checks, settled", r"// class and key"),
    ]),
    "rtl/egress/mfib_egress.v": ("sim-ports", [
        (r"// checksum update", r"// transmit fifo"),
    ]),
    "rtl/host/mfib_host_table.v": ("sim-host", [
        (r"// access queue", r"// four-phase handshake"),
        (r"// dispatch, one entry", r"^endmodule"),
    ]),
    "rtl/buffer/mfib_buffer.v": ("sim-buffer", [
        (r"// free list$", r"// ingress state"),
        (r"// retirement pick, one frame", r"// egress readers, 0 to 7"),
        (r"// the sums with and without this frame", r"assign link_a_ra"),
        (r"// reference counts$", r"// retirement drain"),
        (r"// retirement pick$", r"// counter events"),
        (r"// reference count updates", r"^\s*generate$"),
    ]),
}

# seconds of a copy of each step in a full run, only to start the longest
# first
STEP_SECONDS = {"sim-top": 300, "sim-buffer": 200, "sim-host": 150, "sim-lookup": 100, "sim-ports": 65,
                "sim-filter": 60}

# Cores that a make of each step keeps busy, one where not listed. The
# copies of a run never hold more than -j cores between them, and a copy
# with a simulation stopped at its time limit is judged not caught.
STEP_CORES = {"sim-top": 4, "sim-host": 3, "sim-lookup": 2}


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


def read_table(path):
    if not path.exists():
        return []
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def write_rows(rows):
    keep = [line for line in table_path.read_text().splitlines() if line.startswith("#")] if table_path.exists() else []
    with open(table_path, "w", newline="") as handle:
        handle.write("\n".join(keep) + ("\n" if keep else ""))
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def drawable_lines(path, lines):
    regions = DRAW_FILES[path][1]
    if not regions:
        return list(range(1, len(lines) + 1))
    numbers = []
    for start_pattern, end_pattern in regions:
        start = next((i for i, line in enumerate(lines) if re.search(start_pattern, line)), None)
        if start is None:
            sys.exit(f"mutate: no line of {path} matches the region start '{start_pattern}'")
        end = next((i for i in range(start + 1, len(lines)) if re.search(end_pattern, lines[i])), None)
        if end is None:
            sys.exit(f"mutate: no line of {path} after '{start_pattern}' matches the region end '{end_pattern}'")
        numbers += range(start + 1, end + 1)
    return sorted(set(numbers))


# a mutant must lint in the whole design, with the device cells as black boxes
def builds(path, text):
    if not path.endswith(".v"):
        return True
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = Path(datdir) / "ecp5" / "cells_bb.v"
    if not cells.exists():
        sys.exit(f"mutate: {cells} not found, so no mutant can be checked")
    with tempfile.TemporaryDirectory() as scratch:
        mutant = Path(scratch) / Path(path).name
        mutant.write_text(text)
        sources = [str(mutant) if source == root / path else str(source) for source in sorted((root / "rtl").glob("*/*.v"))]
        run = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                              f"-I{root / 'rtl' / 'include'}", "--top-module", "mfib_top", str(cells), *sources],
                             capture_output=True, text=True)
    return run.returncode == 0


def draw(seed, count, kinds, only):
    rows = read_table(table_path)
    chooser = random.Random(seed)
    files = [only] if only else [f for f in DRAW_FILES if f.split("/")[0] in kinds]
    for path in files:
        if not builds(path, (root / path).read_text()):
            sys.exit(f"mutate: the design does not lint with {path} as it stands, so no mutant of it can be judged")
    added = 0
    attempts = 0
    while added < count and attempts < 1000:
        attempts += 1
        path = chooser.choice(sorted(files))
        lines = (root / path).read_text().splitlines()
        number = chooser.choice(drawable_lines(path, lines))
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
                     "checks": DRAW_FILES[path][0], "status": "active", "note": ""})
        print(f"mutate: M{len(rows)} {path}:{number} {operator}")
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
    # a text that occurs once may move; a repeated one must still be on its
    # recorded line, or the mutant could land in another copy
    if len(hits) > 1 and int(row["line"]) - 1 not in hits:
        return False
    index = hits[0] if len(hits) == 1 else int(row["line"]) - 1
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutant"]
    path.write_text("\n".join(lines) + "\n")
    return True


# The checks field holds step names and make variables for them, for example
# "sim-top SIM_TOP_CASES=smoke". "sim" stands for every simulation step; any
# other name must be a step of the tree.
def steps_for(checks):
    known = []
    for fragment in sorted((root / "mk").glob("*.mk")):
        for match in re.finditer(r"^TEST_STEPS\s*\+=\s*(.+)$", fragment.read_text(), re.M):
            known += match.group(1).split()
    steps, variables = [], []
    for word in checks.split():
        if "=" in word:
            variables.append(word)
        elif word == "sim":
            steps += [step for step in known if step.startswith("sim-")]
        elif word in known:
            steps.append(word)
        else:
            return [], []
    return steps, variables


def read_results(results, running=False):
    lines = {}
    for path in results.glob("*.txt"):
        text = path.read_text(errors="replace").split("\n")
        # while the copy runs, a line still being written is left out
        for line in text[:-1] if running else text:
            if not line.strip():
                continue
            status, _, name = line.partition(" ")
            lines[name.strip()] = status
    return lines


def read_limits(copy):
    path = copy / "build" / "time-limits.txt"
    return path.read_text().splitlines() if path.exists() else []


# processes of a session, each with its state and the processor seconds of
# itself and of the children that it has waited for
def session_processes(session):
    found = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session:
            found[int(entry.name)] = (fields[0], sum(map(int, fields[11:15])) / os.sysconf("SC_CLK_TCK"))
    return found


# timeout puts every limited simulation in a process group of its own, so a
# copy is stopped by its session and not by the group of its make
def stop_session(session):
    for _ in range(20):
        pids = [pid for pid, (state, _) in session_processes(session).items() if state != "Z"]
        if not pids:
            return
        for pid in pids:
            try:
                os.kill(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        time.sleep(0.2)


# A copy's make is stopped once decide() names a check that it failed, or
# at the limit. Its output goes to a file, so that a long log never blocks.
def run_checks(copy, steps, variables, limit, decide=None):
    results = copy / "build" / "results"
    if results.exists():
        shutil.rmtree(results)
    results.mkdir(parents=True)
    (copy / "build" / "time-limits.txt").unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "-C", str(copy), "lpf", *steps, *variables,
               f"PYTHON={PYTHON}", "BUILD=build", "RESULTS=build/results"]
    if STUBS:
        command.append(f"FLOW_STUBS={STUBS}")

    # the copy's make must not see the variables or job server of the make
    # that called this script
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}

    started = time.monotonic()
    output = copy / "build" / "make.log"
    with open(output, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                   env=env, start_new_session=True)
    timed_out, stopped = False, []
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            processor = usage.ru_utime + usage.ru_stime
            break
        if time.monotonic() - started > limit:
            timed_out = True
        elif decide:
            stopped = decide(copy)
        if timed_out or stopped:
            # the processes killed here are never waited for, so their
            # processor time is taken from /proc first
            processor = sum(seconds for _, seconds in session_processes(process.pid).values())
            stop_session(process.pid)
            pid, status, usage = os.wait4(process.pid, 0)
            break
        time.sleep(2)
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - started

    lines = read_results(results, running=bool(stopped))
    record = (f"$ {' '.join(command)}\nexit {process.returncode}, {seconds:.0f} s, "
              f"{processor:.0f} s of processor"
              + (f", stopped on {stopped[0]}" if stopped else "") + "\n"
              + output.read_text(errors="replace")[-3000:] + "\n")
    return {"lines": lines, "timed_out": timed_out, "stopped": bool(stopped), "limits": read_limits(copy),
            "seconds": seconds, "processor": processor, "record": record}


# Checks that a copy failed and that pass on the clean tree, or before its
# baseline is in, that are not listed as known misses. A copy with a
# simulation past its time limit is never stopped early; the limit file is
# read after the results, because it is written before them.
def caught_so_far(copy, baseline):
    lines = read_results(copy / "build" / "results", running=True)
    if read_limits(copy):
        return []
    failed = [name for name, status in lines.items() if status == "FAIL"]
    if baseline.done():
        passed = baseline.result()["lines"]
        return [name for name in failed if passed.get(name) == "PASS"]
    return [name for name in failed if name not in KNOWN_MISSES]


class Cores:
    def __init__(self, count):
        self.count = count
        self.free = count
        self.condition = threading.Condition()

    def run(self, steps, work, *args):
        need = min(self.count, max(STEP_CORES.get(step, 1) for step in steps))
        with self.condition:
            self.condition.wait_for(lambda: self.free >= need)
            self.free -= need
        try:
            return work(*args)
        finally:
            with self.condition:
                self.free += need
                self.condition.notify_all()


# Under a parallel make the copies take their cores from its job server, so
# that they share the run's cores with the other steps. This process holds
# one slot of its own, and every further core is a token read from the
# server's named pipe and written back when the copy ends. One thread
# gathers tokens at a time, so two half-served copies never wait on each
# other.
class JobServer:
    def __init__(self, path, count):
        self.fd = os.open(path, os.O_RDWR)
        self.count = count
        self.own_free = True
        self.gather = threading.Lock()
        self.condition = threading.Condition()

    def run(self, steps, work, *args):
        need = min(self.count, max(STEP_CORES.get(step, 1) for step in steps))
        own, tokens = False, b""
        with self.gather:
            with self.condition:
                if self.own_free:
                    self.own_free, own = False, True
            while len(tokens) + own < need:
                tokens += os.read(self.fd, 1)
        try:
            return work(*args)
        finally:
            if tokens:
                os.write(self.fd, tokens)
            if own:
                with self.condition:
                    self.own_free = True


def job_server():
    flags = os.environ.get("MAKEFLAGS", "")
    auth = re.search(r"--jobserver-auth=fifo:(\S+)", flags)
    slots = re.search(r"(?:^|\s)-j(\d+)", flags)
    if not auth or not slots:
        return None
    return JobServer(auth.group(1), int(slots.group(1)))


def run_row(build, row, steps, variables, limit, baseline):
    copy = build / row["id"]
    copy_tree(copy)
    if not apply(copy, row):
        return None
    result = run_checks(copy, steps, variables, limit, lambda copy: caught_so_far(copy, baseline))
    result["copy"] = copy
    return result


def run_baseline(build, checks, steps, variables, limit):
    copy = build / ("baseline-" + re.sub(r"[^A-Za-z0-9]+", "-", checks).strip("-"))
    copy_tree(copy)
    result = run_checks(copy, steps, variables, limit)
    shutil.rmtree(copy)
    return result


def verdict(row, base, mutant, limit):
    if mutant is None:
        return False, f"line '{row['original']}' is gone from {row['file']}, or repeated and off its recorded line {row['line']}"
    if base["timed_out"]:
        return False, f"the baseline of '{row['checks']}' ran past {limit} s"
    if not any(status == "PASS" for status in base["lines"].values()):
        return False, f"the baseline of '{row['checks']}' passed no check"
    if base["limits"]:
        return False, f"the baseline of '{row['checks']}' had a simulation stopped at its time limit ({base['limits'][0]})"
    if mutant["timed_out"]:
        return False, f"the mutant ran past {limit} s"
    if mutant["limits"]:
        return False, f"a simulation of the mutant was stopped at its time limit ({mutant['limits'][0]}), so its failures are no catch"
    if not mutant["lines"]:
        return False, "the step wrote no result on the mutant, so it did not build or run"
    # a copy stopped early is judged on the failures that it reported
    if mutant["stopped"]:
        flipped = [name for name, status in mutant["lines"].items()
                   if status == "FAIL" and base["lines"].get(name) == "PASS"]
    else:
        flipped = [name for name, status in base["lines"].items()
                   if status == "PASS" and mutant["lines"].get(name) != "PASS"]
    if not flipped:
        return False, "caught by nothing"
    more = f" and {len(flipped) - 6} more" if len(flipped) > 6 else ""
    return True, f"caught by {', '.join(flipped[:6])}{more}"


def tally(lines):
    failed = [name for name, status in lines.items() if status != "PASS"]
    return f"{len(lines) - len(failed)} passed, {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else "")


def run_all(build, table, jobs, limit):
    rows = read_table(table)
    build.mkdir(parents=True, exist_ok=True)
    log = open(build / "mutate.log", "w")
    if not rows:
        print("FAIL mutate:table-empty")
        return
    started = time.monotonic()

    active, verdicts = [], {}
    for row in rows:
        if row["status"] == "equivalent":
            log.write(f"{row['id']}: listed as equivalent ({row['note']}), not run\n")
        elif row["status"] == "gone":
            log.write(f"{row['id']}: its line is gone ({row['note']}), not run\n")
        elif not steps_for(row["checks"])[0]:
            log.write(f"{row['id']}: no check step for '{row['checks']}' in this tree\n")
            verdicts[row["id"]] = False
        else:
            active.append(row)

    # baselines first, then the mutants, the longest steps first
    def cost(row):
        return max(STEP_SECONDS.get(step, 10) for step in steps_for(row["checks"])[0])

    cores = job_server() if jobs is None else None
    if cores is None:
        jobs = jobs or len(os.sched_getaffinity(0))
        cores = Cores(jobs)
    with ThreadPoolExecutor(max_workers=cores.count) as pool:
        baselines, processor = {}, 0.0
        for checks in sorted({row["checks"] for row in active}):
            steps, variables = steps_for(checks)
            baselines[checks] = pool.submit(cores.run, steps, run_baseline, build, checks, steps, variables, limit)
        mutants = {}
        for row in sorted(active, key=cost, reverse=True):
            steps, variables = steps_for(row["checks"])
            mutants[row["id"]] = pool.submit(cores.run, steps, run_row, build, row, steps, variables, limit,
                                             baselines[row["checks"]])

        for checks, future in baselines.items():
            base = future.result()
            processor += base["processor"]
            log.write(f"baseline of '{checks}': {tally(base['lines'])}\n{base['record']}\n")
        for row in active:
            base, mutant = baselines[row["checks"]].result(), mutants[row["id"]].result()
            caught, reason = verdict(row, base, mutant, limit)
            if mutant is not None:
                processor += mutant["processor"]
                log.write(mutant["record"])
                # a mutant that was caught leaves no copy; one that was not is kept to look at
                if caught:
                    shutil.rmtree(mutant["copy"])
            seconds = f", {mutant['seconds']:.0f} s" if mutant else ""
            log.write(f"{row['id']}: {row['file']}:{row['line']} {row['operator']}{seconds}, {reason}\n\n")
            verdicts[row["id"]] = caught

    where = f"{cores.count} cores" if isinstance(cores, Cores) else f"{cores.count} job slots of make"
    log.write(f"mutate: {len(active)} mutants on {where} in {time.monotonic() - started:.0f} s, "
              f"{processor:.0f} s of processor\n")
    print("\n".join(f"{'PASS' if verdicts[row['id']] else 'FAIL'} mutate:{row['id']}"
                    for row in rows if row["id"] in verdicts))


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)
draw_parser = sub.add_parser("draw")
draw_parser.add_argument("--seed", type=int, required=True)
draw_parser.add_argument("--count", type=int, default=1)
draw_parser.add_argument("--kind", choices=["rtl", "constraints"], required=True)
draw_parser.add_argument("--file", choices=sorted(DRAW_FILES), help="draw from this file only")
run_parser = sub.add_parser("run")
run_parser.add_argument("--build", required=True)
run_parser.add_argument("--table", default=str(table_path))
run_parser.add_argument("--python", default="python3")
run_parser.add_argument("--stubs", default="")
run_parser.add_argument("-j", "--jobs", type=int,
                        help="cores that the copies may keep busy together; without it, the job "
                             "slots of the calling make, or else every core")
run_parser.add_argument("--limit", type=int, default=1200, help="seconds for one make of a copy")
args = parser.parse_args()

if args.command == "draw":
    if args.file and args.file.split("/")[0] != ("rtl" if args.kind == "rtl" else "constraints"):
        sys.exit(f"mutate: {args.file} is not of kind {args.kind}")
    draw(args.seed, args.count, ["rtl" if args.kind == "rtl" else "constraints"], args.file)
else:
    PYTHON = args.python
    STUBS = args.stubs
    run_all(Path(args.build).resolve(), Path(args.table).resolve(),
            None if args.jobs is None else max(1, args.jobs), args.limit)
