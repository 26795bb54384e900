#!/usr/bin/env python3
"""Where a routed nextpnr-ecp5 design put its units, clocks and block RAMs.

Reads routed.json from a place-and-route run folder and writes floorplan.txt
beside it. The floorplan document quotes this file for the committed run.
"""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="place-and-route run folder")
args = parser.parse_args()
run = Path(args.dir)

try:
    design = next(iter(json.loads((run / "routed.json").read_text())["modules"].values()))
except (OSError, ValueError, StopIteration) as error:
    print(f"floorplan: cannot read {run / 'routed.json'}: {error}")
    sys.exit(1)

cells = design["cells"]
net_name = {}
for name, value in design.get("netnames", {}).items():
    for bit in value["bits"]:
        if isinstance(bit, int) and (bit not in net_name or name.startswith("$glbnet$")):
            net_name[bit] = name


def site(cell):
    match = re.match(r"X(\d+)/Y(\d+)/(.+)", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None


def span(points):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
    return (f"{len(points):6} cells  x {xs[low]:3}-{xs[high]:3}  y {ys[low]:3}-{ys[high]:3}"
            f"  centre ({statistics.median(xs):5.1f}, {statistics.median(ys):5.1f})")


out = []
width = max(s[0] for s in map(site, cells.values()) if s) + 1
height = max(s[1] for s in map(site, cells.values()) if s) + 1
out.append(f"die tiles x 0-{width - 1}, y 0-{height - 1}; left is low x, top is low y")

# clocks
out.append("")
out.append("clock resources")
for name, cell in sorted(cells.items(), key=lambda item: item[1]["type"]):
    if cell["type"] in ("EHXPLLL", "DCCA"):
        x, y, bel = site(cell)
        drives = ""
        if cell["type"] == "DCCA":
            drives = net_name.get(cell["connections"]["CLKI"][0], "?")
        out.append(f"  {cell['type']:8} {f'X{x}/Y{y}/{bel}':20} {drives or name}")

# units by cell name, in the order the placement picture uses
UNITS = [
    ("stages", r"side\[\d\]\.side_|port\[\d\]\.(buffer|byte|lane|parser|band|mid)_(?!.*_(LUT4|CCU2C)_)|"
               r"port\[\d\]\.key_stage\.(arrive|waiting|taken)|res_(valid|data)_q|eg_ready_q"),
    ("receive", r"port\[\d\]\.rx_mac"),
    ("parser", r"port\[\d\]\.(parser|key_stage)"),
    ("egress", r"(side\[\d\]\.)?tx\["),
    ("sram", r"lookup\.sram_"),
    ("lookup", r"lookup\."),
    ("buffer", r"buffer\."),
    ("host", r"host\."),
    ("punt", r"punt\."),
]
logic = defaultdict(list)
for name, cell in cells.items():
    if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        continue
    where = site(cell)
    clean = name.lstrip("\\")
    unit = next((label for label, pattern in UNITS if re.match(pattern, clean)), "other")
    logic[unit].append(where[:2])
    port = re.match(r"(?:side\[\d\]\.)?(?:port|tx)\[(\d)\]", clean)
    if port and unit in ("receive", "parser", "egress"):
        logic[f"{unit} port {port.group(1)}"].append(where[:2])
out.append("")
out.append("logic cells by unit (5th to 95th percentile of tile positions)")
for label in [label for label, _ in UNITS] + ["other"]:
    if logic[label]:
        out.append(f"  {label:16} {span(logic[label])}")
for label in sorted(key for key in logic if " port " in key):
    out.append(f"  {label:16} {span(logic[label])}")

# cross-die register stages, one line per group of copies
STAGES = [
    ("read bus, left copy", r"side\[0\]\.side_"),
    ("read bus, right copy", r"side\[1\]\.side_"),
    ("receive, buffer copies", r"port\[\d\]\.(buffer|byte)_(?!.*_(LUT4|CCU2C)_)"),
    ("receive, band", r"port\[\d\]\.(lane|parser)_(?!.*_(LUT4|CCU2C)_)"),
    ("slot, band", r"port\[\d\]\.band_slot"),
    ("class, middle", r"port\[\d\]\.mid_cls(?!.*_(LUT4|CCU2C)_)"),
    ("key stage, lookup end", r"port\[\d\]\.key_stage\.(arrive|waiting|taken)"),
    ("results", r"res_(valid|data)_q"),
    ("egress ready", r"eg_ready_q"),
]
out.append("")
out.append("cross-die register stages")
for label, pattern in STAGES:
    if not any(cell["type"] == "TRELLIS_FF" and re.match(pattern, name.lstrip("\\")) for name, cell in cells.items()):
        out.append(f"  {label:24} no flip-flop found by this name")
        continue
    for side, ports in (("ports 0-3", "0123"), ("ports 4-7", "4567")):
        points = [site(cell)[:2] for name, cell in cells.items()
                  if cell["type"] == "TRELLIS_FF" and re.match(pattern, name.lstrip("\\"))
                  and (not re.match(r"port\[", name.lstrip("\\")) or name.lstrip("\\")[5] in ports)]
        if points and label.startswith(("read bus", "results", "egress ready")):
            out.append(f"  {label:24} {span(points)}")
            break
        if points:
            out.append(f"  {label:24} {side}  {span(points)}")

# block RAMs by memory
memories = defaultdict(list)
for name, cell in cells.items():
    if cell["type"] == "DP16KD":
        x, y, _ = site(cell)
        memories[re.sub(r"\[\d+\]|\.\d+\.\d+$", "", name.lstrip("\\"))].append((x, y))
out.append("")
out.append("block RAM by memory (columns x, rows y)")
for memory, points in sorted(memories.items()):
    columns = sorted({x for x, _ in points})
    rows = sorted({y for _, y in points})
    out.append(f"  {memory:40} {len(points):3}  x {columns[0]}-{columns[-1]}  rows {', '.join(map(str, rows))}")

# the first fabric register behind each SRAM read capture, against its pad
pads = {}
for name, cell in cells.items():
    if cell["type"] == "TRELLIS_IO":
        match = re.match(r"dq\[(\d+)\]\.pad_([ab])$", name.lstrip("\\"))
        if match:
            pads[(f"sram_{match.group(2)}", int(match.group(1)))] = site(cell)[:2]
out.append("")
out.append("SRAM read capture, first fabric register against its pad (tiles)")
for bank in ("sram_a", "sram_b"):
    distances = []
    for name, cell in cells.items():
        match = re.match(rf"lookup\.{bank}\.near_capture\D*(\d*)$", name.lstrip("\\"))
        if cell["type"] == "TRELLIS_FF" and match:
            x, y, _ = site(cell)
            nearest = min(abs(x - px) + abs(y - py) for (b, _), (px, py) in pads.items() if b == bank)
            distances.append(nearest)
    if distances:
        out.append(f"  {bank}: {len(distances)} registers, distance to the nearest pad of the bank "
                   f"median {statistics.median(distances):.0f}, largest {max(distances)}")

(run / "floorplan.txt").write_text("\n".join(out) + "\n")
print("\n".join(out))
