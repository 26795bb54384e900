"""Line coverage of the RTL by unit, from a merged Verilator coverage file.

Usage: coverage.py DATA --files F... [--no-points F...] [--goal PERCENT]
                   --report OUT --uncovered OUT --results OUT

A source line counts once however many instances share it, and it is covered
only when every line and branch point on it was reached in some instance.
Exit status 0 when every unit and the total reach the goal, 1 when one misses
it, 2 when the data cannot be read or a file has no points.
"""

import argparse
import collections
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def points(path):
    merged = collections.Counter()
    with open(path, encoding="latin-1") as data:
        header = data.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise Unreadable(f"{path}: not a coverage file")
        for number, line in enumerate(data, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            if not line.startswith("C '") or "' " not in line:
                raise Unreadable(f"{path}:{number}: unparsed line")
            key, count = line[3:].rsplit("' ", 1)
            try:
                fields = dict(item.split("\x02", 1) for item in key.split("\x01")[1:])
                count = int(count)
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}") from None
            if fields.get("t") not in ("line", "branch"):
                continue
            lines = fields.get("S") or fields["l"]
            merged[(fields["f"], lines, fields["l"], fields.get("n", ""), fields["t"],
                    fields.get("o", ""))] += count
    if not merged:
        raise Unreadable(f"{path}: no line or branch points")
    return merged


def expand(spans):
    lines = set()
    for span in spans.split(","):
        first, _, last = span.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def line_counts(merged):
    lowest = collections.defaultdict(dict)
    for (name, spans, _line, _column, _kind, _what), count in merged.items():
        for line in expand(spans):
            seen = lowest[name].get(line)
            lowest[name][line] = count if seen is None else min(seen, count)
    return lowest


def unit_of(name):
    parts = Path(name).parts
    return parts[1] if len(parts) > 2 and parts[0] == "rtl" else None


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--no-points", nargs="*", default=[])
    parser.add_argument("--goal", type=float, default=90.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--uncovered", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    try:
        lowest = line_counts(points(args.data))
    except (OSError, Unreadable, KeyError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 2

    # every source file must be in the data, except those listed as having
    # no statements that carry a point
    problems = []
    for name in args.files:
        if name in args.no_points:
            if name in lowest:
                problems.append(f"{name}: listed as without points but has {len(lowest[name])} lines")
        elif name not in lowest:
            problems.append(f"{name}: no coverage points in the data")
    for name in lowest:
        if name.startswith("rtl/") and name not in args.files:
            problems.append(f"{name}: in the data but not among the sources")
    if problems:
        for problem in problems:
            print(f"coverage: {problem}", file=sys.stderr)
        return 2

    # per file and per unit
    file_rows = []
    units = collections.defaultdict(lambda: [0, 0, 0])
    listing = []
    for name in sorted(args.files):
        if name in args.no_points:
            continue
        unit = unit_of(name)
        if unit is None:
            print(f"coverage: {name}: not under rtl/<unit>/", file=sys.stderr)
            return 2
        counts = lowest[name]
        try:
            source = Path(name).read_text().splitlines()
        except OSError as error:
            print(f"coverage: {error}", file=sys.stderr)
            return 2
        missed = sorted(line for line, count in counts.items() if count == 0)
        total, hit = len(counts), len(counts) - len(missed)
        file_rows.append((unit, name, total, hit))
        units[unit][0] += 1
        units[unit][1] += total
        units[unit][2] += hit
        for line in missed:
            text = source[line - 1].strip() if 0 < line <= len(source) else "?"
            listing.append(f"{name}:{line}: {text}")

    all_lines = sum(row[1] for row in units.values())
    all_hit = sum(row[2] for row in units.values())

    report = [f"{'unit':<10} {'files':>5} {'lines':>6} {'covered':>8} {'percent':>8}"]
    results = []
    for unit in sorted(units):
        files, total, hit = units[unit]
        report.append(f"{unit:<10} {files:>5} {total:>6} {hit:>8} {percent(hit, total):>7.1f}%")
        verdict = "PASS" if percent(hit, total) >= args.goal else "FAIL"
        results.append(f"{verdict} coverage:unit-{unit}")
    report.append(f"{'total':<10} {len(file_rows):>5} {all_lines:>6} {all_hit:>8} "
                  f"{percent(all_hit, all_lines):>7.1f}%")
    results.append(f"{'PASS' if percent(all_hit, all_lines) >= args.goal else 'FAIL'} coverage:total")

    report.append("")
    report.append(f"{'file':<36} {'lines':>6} {'covered':>8} {'percent':>8}")
    for _unit, name, total, hit in file_rows:
        report.append(f"{name:<36} {total:>6} {hit:>8} {percent(hit, total):>7.1f}%")
    for name in args.no_points:
        report.append(f"{name:<36} {'-':>6} {'-':>8} {'no points':>8}")

    Path(args.report).write_text("\n".join(report) + "\n")
    Path(args.uncovered).write_text("\n".join(listing) + ("\n" if listing else ""))
    Path(args.results).write_text("\n".join(results) + "\n")
    print("\n".join(report))
    return 0 if all(line.startswith("PASS") for line in results) else 1


if __name__ == "__main__":
    sys.exit(main())
