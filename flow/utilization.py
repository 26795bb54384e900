import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--results", required=True, help="step name for the PASS/FAIL lines")
args = parser.parse_args()

try:
    design = json.loads(Path(args.netlist).read_text())
    top = design["modules"]["mfib_top"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL {args.results}:utilization")
    sys.stderr.write(f"utilization: cannot read the netlist: {error}\n")
    sys.exit(0)

cells = Counter(cell["type"] for cell in top["cells"].values())
io_bits = sum(len(port["bits"]) for port in top["ports"].values())
synthesized = [
    ("LUT4", cells["LUT4"] + 2 * cells["CCU2C"] + 2 * cells["TRELLIS_DPR16X4"]),
    ("FF", cells["TRELLIS_FF"]),
    ("EBR", cells["DP16KD"]),
    ("PLL", cells["EHXPLLL"]),
    ("MULT18", cells["MULT18X18D"]),
    ("IO", io_bits),
]

packed = {}
log = Path(args.log).read_text() if Path(args.log).exists() else ""
section = log.split("Device utilisation:")[-1] if "Device utilisation:" in log else ""
for line in section.splitlines()[1:]:
    match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
    if not match:
        break
    packed[match.group(1)] = (int(match.group(2)), int(match.group(3)))

lines = ["resource  synthesized", *(f"{name:8}  {count}" for name, count in synthesized), ""]
if packed:
    lines.append("nextpnr   used / available")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "MULT18X18D",
                 "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"):
        if name in packed:
            used, available = packed[name]
            lines.append(f"{name:12}  {used:6} / {available:6}  {100.0 * used / available:5.1f}%")
Path(args.out).write_text("\n".join(lines) + "\n")

if not packed:
    print(f"FAIL {args.results}:utilization")
    sys.exit(0)
print(f"PASS {args.results}:utilization")
over = [name for name, (used, available) in packed.items() if used > available]
print(f"{'FAIL' if over else 'PASS'} {args.results}:fits-device")
# the design uses no multipliers
print(f"{'FAIL' if cells['MULT18X18D'] or packed.get('MULT18X18D', (0, 0))[0] else 'PASS'} {args.results}:no-multipliers")
