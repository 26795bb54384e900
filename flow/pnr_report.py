import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--lpf", default="constraints/mfib.lpf")
parser.add_argument("--results", required=True, help="step name for the PASS/FAIL lines")
args = parser.parse_args()

run = Path(args.dir)
results = []


def result(ok, name):
    results.append(f"{'PASS' if ok else 'FAIL'} {args.results}:{name}")


log = (run / "nextpnr.log").read_text() if (run / "nextpnr.log").exists() else ""
rc = (run / "rc").read_text().strip() if (run / "rc").exists() else "missing"
routed = rc == "0" and "Program finished normally" in log
result(routed, "routed")

# clock targets from the constraints
targets = {}
for kind, name, mhz in re.findall(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ;', Path(args.lpf).read_text()):
    targets[name] = float(mhz)


def clock_name(net):
    net = net.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


report = {}
if (run / "report.json").exists():
    report = json.loads((run / "report.json").read_text())
achieved = {clock_name(net): (value["achieved"], value["constraint"]) for net, value in report.get("fmax", {}).items()}

# a clock that clocks no register, such as the PLL reference, has no paths
design = {}
if (run / "routed.json").exists():
    design = next(iter(json.loads((run / "routed.json").read_text())["modules"].values()))
pll_only = set()
for name in targets:
    bits = set(design.get("netnames", {}).get(name, {}).get("bits", []))
    users = {cell["type"] for cell in design.get("cells", {}).values()
             for port, net in cell["connections"].items()
             if cell.get("port_directions", {}).get(port) == "input" and bits & set(net)}
    if bits and users <= {"EHXPLLL", "TRELLIS_IO"}:
        pll_only.add(name)

lines = ["clock          target MHz  achieved MHz  slack ns"]
for name, target in targets.items():
    if name not in achieved:
        lines.append(f"{name:14} {target:10.2f}  {'feeds only the PLL' if name in pll_only else 'not reported'}")
        if name not in pll_only:
            result(False, f"fmax-{name}")
        continue
    mhz, constrained = achieved[name]
    slack = 1000.0 / target - 1000.0 / mhz
    lines.append(f"{name:14} {target:10.2f}  {mhz:12.2f}  {slack:8.3f}")
    result(mhz >= target and abs(constrained - target) < 0.001 * target, f"fmax-{name}")
for name in achieved:
    if name not in targets:
        lines.append(f"{name:14} unconstrained")
        result(False, f"constrained-{name}")

# hold passes only on an analysis that the log shows; this nextpnr prints none
hold_analysis = re.findall(r"(?i)\bhold (?:slack|time|check)[^\n]*", log)
hold_violations = re.findall(r"(?i)\bhold (?:time )?violation[^\n]*", log)
result(routed and bool(hold_analysis) and not hold_violations, "hold")

# cross-clock paths as nextpnr lists them; each is bounded in the clock and
# reset plan and read from here
crossings = {(source, sink): delay for source, sink, delay in
             re.findall(r"Max delay posedge (\S+)\s+-> posedge (\S+)\s*: ([0-9.]+) ns", log)}
lines.append("")
for (source, sink), delay in crossings.items():
    lines.append(f"crossing {clock_name(source)} -> {clock_name(sink)}  {delay} ns")

# utilization
lines.append("")
for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"):
    usage = report.get("utilization", {}).get(bel)
    if usage:
        lines.append(f"{bel:12}  {usage['used']:6} / {usage['available']:6}")
lines.append("")
lines.append("hold: " + (f"{len(hold_violations)} violations reported" if hold_analysis else "no hold analysis in the nextpnr log"))
(run / "summary.txt").write_text("\n".join(lines) + "\n")

# placement picture, one pixel block per tile, coloured by top-level instance
placed = {}
if design:
    for name, cell in design["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            unit = re.match(r"[\\]?([a-z_]+(?:\[\d\])?)", name)
            placed[(int(match.group(1)), int(match.group(2)))] = unit.group(1) if unit else ""
if placed:
    palette = {"port": (220, 60, 60), "tx": (240, 150, 40), "lookup": (60, 110, 220), "buffer": (60, 170, 80),
               "host": (160, 70, 200), "punt": (200, 200, 40), "resets": (0, 0, 0), "clocks": (0, 0, 0)}
    scale = 4
    width = (max(x for x, y in placed) + 1) * scale
    height = (max(y for x, y in placed) + 1) * scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), unit in placed.items():
        colour = palette.get(re.sub(r"\[\d\]$", "", unit), (128, 128, 128))
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    (run / "placement.png").write_bytes(png)

print("\n".join(results))
sys.exit(0)
