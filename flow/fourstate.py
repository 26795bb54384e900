"""Four-state run of the whole design: watched signals, stimulus and verdict.

Usage: fourstate.py signals DESIGN_JSON --rule REGEX [--exclude REGEX] [--single-bits]
                            [--zero-memories]
                            --data-pins P... --enables N... --list OUT --include OUT
       fourstate.py scenario CASE OUT_DIR
       fourstate.py check RUN_DIR --expect LABEL... --results OUT

signals reads the yosys JSON of the elaborated RTL (after proc, before any
optimization) and watches every register whose own name matches the rule
and not the exclusion (or that is one bit wide, with --single-bits), every
output pin of mfib_top outside the data pins, and the named output enables.
With --zero-memories every memory array starts at zero, as a configured
block or distributed RAM does, while every register starts unknown.
"""

import argparse
import importlib.util
import json
import re
import sys
from pathlib import Path

REGISTERS = {"$dff", "$adff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$dffe", "$adffe",
             "$sdff", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
TOP = "mfib_top"
PREFIX = "tb_top.dut"


def registers(module):
    driven = set()
    for cell in module["cells"].values():
        if cell["type"] in REGISTERS:
            driven.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        if any(bit in driven for bit in net["bits"] if isinstance(bit, int)):
            yield name, len(net["bits"])


def walk(modules, name, path, found, memories):
    module = modules[name]
    for register, width in registers(module):
        found.append((f"{path}.{register}", register, width))
    for memory, shape in module.get("memories", {}).items():
        memories.append((f"{path}.{memory}", shape["start_offset"], shape["size"]))
    for instance, cell in sorted(module["cells"].items()):
        child = modules.get(cell["type"])
        if child is None or child.get("attributes", {}).get("blackbox"):
            continue
        walk(modules, cell["type"], f"{path}.{instance}", found, memories)


def own_name(register):
    return re.sub(r"\[\d+\]$", "", register.rsplit(".", 1)[-1])


def signals(args):
    design = json.loads(Path(args.design).read_text())
    modules = design["modules"]
    if TOP not in modules:
        print(f"fourstate: {TOP} not in {args.design}", file=sys.stderr)
        return 2
    rule = re.compile(args.rule, re.IGNORECASE)
    exclude = re.compile(args.exclude, re.IGNORECASE) if args.exclude else None

    found, memories = [], []
    walk(modules, TOP, PREFIX, found, memories)
    watched = [path for path, register, width in found
               if (rule.search(own_name(register))
                   and not (exclude and exclude.search(own_name(register))))
               or (args.single_bits and width == 1)]
    if not watched:
        print("fourstate: no register matches the rule", file=sys.stderr)
        return 2

    ports = modules[TOP]["ports"]
    for pin in args.data_pins + args.enables:
        if pin not in ports and pin not in modules[TOP]["netnames"]:
            print(f"fourstate: {pin} is not in {TOP}", file=sys.stderr)
            return 2
    pins = [f"{PREFIX}.{name}" for name, port in ports.items()
            if port["direction"] in ("output", "inout") and name not in args.data_pins]
    pins += [f"{PREFIX}.{name}" for name in args.enables]
    watched = pins + watched

    Path(args.list).write_text(
        f"# {len(pins)} pins and enables, {len(watched) - len(pins)} of {len(found)} registers\n"
        + "".join(path + "\n" for path in watched))

    lines = [f"// written by flow/fourstate.py from the elaborated design, {len(watched)} signals",
             f"localparam integer WATCHED = {len(watched)};",
             "",
             "task count_unknown(output integer unknown);",
             "    begin",
             "        unknown = 0;"]
    for index, path in enumerate(watched):
        lines.append(f"        if (^({path}) === 1'bx) begin unknown = unknown + 1; "
                     f"note({index}, \"{path[len('tb_top.'):]}\"); "
                     f"$fwrite(log, \"UNKNOWN %0s\\n\", \"{path[len('tb_top.'):]}\"); end")
    lines += ["    end", "endtask", ""]
    for index, path in enumerate(watched):
        lines.append(f"always @({path}) if (armed && ^({path}) === 1'bx) "
                     f"note({index}, \"{path[len('tb_top.'):]}\");")
    if args.zero_memories:
        lines += ["", "integer word;", "initial begin"]
        for path, first, size in memories:
            lines.append(f"    for (word = {first}; word < {first + size}; word = word + 1) "
                         f"{path}[word] = 0;")
        lines.append("end")
    lines.append("")
    Path(args.include).write_text("\n".join(lines))
    print(f"fourstate: watching {len(pins)} pins and enables and "
          f"{len(watched) - len(pins)} of {len(found)} registers"
          + (f", {len(memories)} memories start at zero" if args.zero_memories else ""))
    return 0


def scenario(args):
    path = Path(args.case)
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    module.build().write(Path(args.out))
    return 0


def check(args):
    run = Path(args.run)
    try:
        lines = (run / "fourstate.log").read_text().splitlines()
        events = (run / "events.log").read_text().splitlines()
    except OSError as error:
        print(f"fourstate: {error}", file=sys.stderr)
        return 2

    settled, unknown, ended, listed = {}, [], False, []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["UNKNOWN"] and len(fields) == 2:
            listed.append(fields[1])
        elif fields[:1] == ["SETTLED"] and len(fields) == 4:
            settled.setdefault(fields[1], []).append(int(fields[3]))
            if int(fields[3]) != len(listed):
                print(f"fourstate: {fields[3]} unknown after {fields[1]} but {len(listed)} listed",
                      file=sys.stderr)
                return 2
            for name in listed:
                print(f"fourstate: unknown after {fields[1]} ({int(fields[2]) / 1e6:.3f} ns): {name}")
            listed = []
        elif fields[:1] == ["X"] and len(fields) == 3:
            unknown.append(f"{fields[2]} at {int(fields[1]) / 1e6:.3f} ns")
        elif fields[:1] == ["END"]:
            ended = True
        elif fields[:1] not in (["RESET"], ["WATCH"]):
            print(f"fourstate: unparsed line '{line}'", file=sys.stderr)
            return 2
    errors = [line for line in events if line.startswith("ERROR")]

    results = [f"{'PASS' if ended and not errors else 'FAIL'} four-state:run-complete"]
    for label in args.expect:
        counts = settled.get(label, [])
        results.append(f"{'PASS' if counts and not any(counts) else 'FAIL'} four-state:after-{label}")
    results.append(f"{'PASS' if ended and not unknown else 'FAIL'} four-state:no-unknown-after-settle")

    Path(args.results).write_text("\n".join(results) + "\n")
    for line in errors:
        print(f"fourstate: {line}")
    for label in args.expect:
        if label not in settled:
            print(f"fourstate: no settled check after {label}")
    for item in unknown:
        print(f"fourstate: unknown {item}")
    print("\n".join(results))
    return 0 if all(line.startswith("PASS") for line in results) else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("signals")
    listing.add_argument("design")
    listing.add_argument("--rule", required=True)
    listing.add_argument("--exclude")
    listing.add_argument("--single-bits", action="store_true")
    listing.add_argument("--zero-memories", action="store_true")
    listing.add_argument("--data-pins", nargs="*", default=[])
    listing.add_argument("--enables", nargs="*", default=[])
    listing.add_argument("--list", required=True)
    listing.add_argument("--include", required=True)
    stimulus = commands.add_parser("scenario")
    stimulus.add_argument("case")
    stimulus.add_argument("out")
    verdict = commands.add_parser("check")
    verdict.add_argument("run")
    verdict.add_argument("--expect", nargs="+", required=True)
    verdict.add_argument("--results", required=True)
    args = parser.parse_args()
    return {"signals": signals, "scenario": scenario, "check": check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
