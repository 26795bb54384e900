"""Check that every cell of a synthesized netlist has a simulation model.

Usage: netlist_cells.py NETLIST_JSON --models FILE...

A cell type passes when one of the model files defines a module of that name.
DP16KD must also stay within what the project's model covers: one width on
both ports, one output stage for both halves at 36 bits, pin inversion only
on the clocks, and zero initial contents.
Exit status 0 when every cell passes, 1 when one does not, 2 when a file
cannot be read.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
WIDTHS = {1, 2, 4, 9, 18, 36}


def value(text):
    text = text.strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else text


def block_ram_problems(name, parameters, connections):
    problems = []
    width_a = value(parameters.get("DATA_WIDTH_A", "18"))
    width_b = value(parameters.get("DATA_WIDTH_B", "18"))
    if width_a != width_b or width_a not in WIDTHS:
        problems.append(f"{name}: widths {width_a} and {width_b}")

    # at 36 bits the model reads both halves through port B's output stage
    register_a = str(value(parameters.get("REGMODE_A", "NOREG")))
    register_b = str(value(parameters.get("REGMODE_B", "NOREG")))
    if width_a == 36 and register_a != register_b:
        problems.append(f"{name}: 36 bits with REGMODE_A {register_a} and REGMODE_B {register_b}")
    if width_a == 36 and register_b == "OUTREG" and connections.get("CLKA") != connections.get("CLKB"):
        problems.append(f"{name}: 36 bits with the output register on two clocks")
    for key, setting in parameters.items():
        setting = str(value(setting))
        if key.endswith("MUX") and setting != key[:-3]:
            if key not in ("CLKAMUX", "CLKBMUX") or setting != "INV":
                problems.append(f"{name}: {key} = {setting}")
        if key.startswith("INITVAL_") and set(setting) - {"0"}:
            problems.append(f"{name}: {key} is not zero")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.netlist).read_text())
        modelled = set()
        for path in args.models:
            for name in MODULE.findall(Path(path).read_text(errors="replace")):
                modelled.add(name[1:] if name.startswith("\\") else name)
    except (OSError, ValueError) as error:
        print(f"netlist_cells: {error}", file=sys.stderr)
        return 2

    modules = design["modules"]
    built = {name for name, module in modules.items()
             if not module.get("attributes", {}).get("blackbox")
             and not module.get("attributes", {}).get("whitebox")
             and module["cells"] or name == "mfib_top"}
    counts = collections.Counter()
    problems = []
    for module_name in sorted(built):
        for name, cell in modules[module_name]["cells"].items():
            kind = cell["type"]
            if kind in built or kind == "$scopeinfo":
                continue
            counts[kind] += 1
            if kind not in modelled:
                problems.append(f"{module_name}.{name}: no model of {kind}")
            elif kind == "DP16KD":
                problems += block_ram_problems(f"{module_name}.{name}", cell["parameters"],
                                               cell["connections"])

    for kind, count in sorted(counts.items()):
        print(f"{kind:<20} {count:>6}")
    for problem in problems:
        print(f"netlist_cells: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
