# the cell data must sit in exactly 64 DP16KD of 4,096 x 4 with the output
# register on, and no multiplier may be inferred
import json
import sys
from collections import Counter


def width(value):
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


netlist = json.load(open(sys.argv[1]))
modules = netlist["modules"]
tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"expected one top module, found {tops}")

totals = Counter()


def walk(name, copies):
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind == "DP16KD":
            params = cell["parameters"]
            data = (width(params["DATA_WIDTH_B"]) == 4 and params["REGMODE_B"].strip() == "OUTREG")
            totals["data" if data else "other"] += copies
        elif kind == "MULT18X18D":
            totals["mult"] += copies
        elif kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            walk(kind, copies)


walk(tops[0], 1)
print(f"data DP16KD (4,096 x 4, OUTREG): {totals['data']}")
print(f"other DP16KD: {totals['other']}")
print(f"MULT18X18D: {totals['mult']}")
sys.exit(0 if totals["data"] == 64 and totals["mult"] == 0 else 1)
