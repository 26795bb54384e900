# the cell data must sit in exactly 64 DP16KD of 4,096 x 4 with the output
# register on, all inside the kept group module, and no multiplier may be
# inferred. Every other block is listed with its output register mode.
import json
import sys
from collections import Counter

GROUP = "mfib_buffer_group"


def width(value):
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


netlist = json.load(open(sys.argv[1]))
modules = netlist["modules"]
tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"expected one top module, found {tops}")
if GROUP not in modules:
    sys.exit(f"module {GROUP} is not in the netlist, so the data blocks cannot be told apart")

totals = Counter()


def registered(params):
    # a 36-bit block returns its read data on both ports
    ports = ["B"] if width(params["DATA_WIDTH_B"]) < 36 else ["A", "B"]
    return all(params.get(f"REGMODE_{port}", "NOREG").strip() == "OUTREG" for port in ports)


def walk(name, copies, in_group):
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind == "DP16KD":
            params = cell["parameters"]
            if in_group:
                data = width(params["DATA_WIDTH_B"]) == 4 and registered(params)
                totals["data" if data else "bad data"] += copies
            else:
                totals["other registered" if registered(params) else "other unregistered"] += copies
        elif kind == "MULT18X18D":
            totals["mult"] += copies
        elif kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            walk(kind, copies, in_group or kind == GROUP)


walk(tops[0], 1, tops[0] == GROUP)
other = totals["other registered"] + totals["other unregistered"]
print(f"data DP16KD (4,096 x 4, OUTREG): {totals['data']}")
print(f"data DP16KD of another shape: {totals['bad data']}")
print(f"other DP16KD: {other} ({totals['other registered']} with the output register)")
print(f"MULT18X18D: {totals['mult']}")
sys.exit(0 if totals["data"] == 64 and totals["bad data"] == 0 and totals["mult"] == 0 else 1)
