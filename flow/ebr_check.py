import json
import re
import sys
from collections import defaultdict

# the table is the smallest instance of a module from rtl/lookup holding at
# least 4,096 x 36 bits of EBR
TABLE_BITS = 4096 * 36
TABLE_DIR = "rtl/lookup/"
EBR_INPUTS = re.compile(r"(AD[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|DI[AB]\d+|CS[AB]\d)$")

try:
    design = json.load(open(sys.argv[1]))
    top = design["modules"]["mfib_top"]
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"ebr_check: cannot run: {error}")
    sys.exit(2)

cells = top["cells"]


def capacity(cell):
    width = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2)
    return 18432 if width in (9, 18, 36) else 16384


# scopes from rtl/lookup and the EBR bits under each
scopes = {name: cell["attributes"] for name, cell in cells.items() if cell["type"] == "$scopeinfo"}
lookup_scopes = [name for name, attrs in scopes.items() if TABLE_DIR in attrs.get("module_src", "")]
ebrs = {name: cell for name, cell in cells.items() if cell["type"] == "DP16KD"}
bits = defaultdict(int)
members = defaultdict(list)
for scope in lookup_scopes:
    for name, cell in ebrs.items():
        if name.startswith(scope + "."):
            bits[scope] += capacity(cell)
            members[scope].append(name)
holding = [scope for scope in lookup_scopes if bits[scope] >= TABLE_BITS]
tables = [scope for scope in holding if not any(other != scope and other.startswith(scope + ".") for other in holding)]
if not tables:
    print(f"ebr_check: no instance of a module from {TABLE_DIR} holds {TABLE_BITS} bits of EBR")
    sys.exit(1)

# net drivers
driver = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    driver[bit] = (name, port)


def async_reset(cell):
    if cell["type"] == "TRELLIS_FF":
        lsr = cell["connections"].get("LSR", ["0"])
        return cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC" and isinstance(lsr[0], int)
    if cell["type"] in ("IDDRX1F", "ODDRX1F"):
        return isinstance(cell["connections"].get("RST", ["0"])[0], int)
    return False


BOUNDARY = {"TRELLIS_FF", "DP16KD", "IDDRX1F", "ODDRX1F", "EHXPLLL", "$scopeinfo"}
errors = []
checked = 0
for table in tables:
    for ebr_name in members[table]:
        ebr = ebrs[ebr_name]
        seen = set()
        stack = []
        for port, net in ebr["connections"].items():
            if EBR_INPUTS.match(port):
                stack += [(bit, port) for bit in net if isinstance(bit, int)]
        while stack:
            bit, pin = stack.pop()
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            name, port = driver[bit]
            cell = cells[name]
            if cell["type"] in BOUNDARY:
                checked += 1
                if async_reset(cell):
                    errors.append(f"{name} ({cell['type']}) has an asynchronous reset and feeds {ebr_name} {pin}")
                continue
            inputs = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
            if cell["type"] == "TRELLIS_DPR16X4":
                inputs = [p for p in inputs if p.startswith("RAD")]
            for port_in in inputs:
                stack += [(b, pin) for b in cell["connections"].get(port_in, []) if isinstance(b, int)]

for error in sorted(set(errors))[:20]:
    print(f"ebr_check: {error}")
for table in tables:
    print(f"ebr_check: table {table} ({scopes[table].get('module')}), {len(members[table])} EBR")
print(f"ebr_check: {checked} register inputs traced, {len(set(errors))} with an asynchronous reset")
sys.exit(1 if errors else 0)
