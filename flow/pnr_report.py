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
# nextpnr exits with an error on a missed clock or a hold violation, so
# routing is judged from the log and the routed netlist
routed = "Routing complete" in log and (run / "routed.json").exists()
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
    bits = set()
    for net in (name, f"{name}$TRELLIS_IO_IN", f"$glbnet${name}$TRELLIS_IO_IN", f"$glbnet${name}"):
        bits |= set(design.get("netnames", {}).get(net, {}).get("bits", []))
    users = {cell["type"] for cell in design.get("cells", {}).values()
             for port, net in cell["connections"].items()
             if cell.get("port_directions", {}).get(port) == "input" and bits & set(net)}
    if users - {"TRELLIS_IO"} == {"EHXPLLL"}:
        pll_only.add(name)

# a clock that drives only output DDR cells with constant data, such as the
# forwarded transmit clock, has no register path either
constant_bits = {bit for net, value in design.get("netnames", {}).items()
                 if net in ("$PACKER_VCC_NET", "$PACKER_GND_NET") for bit in value["bits"]}
for name in targets:
    bits = set()
    for net in (name, f"$glbnet${name}"):
        bits |= set(design.get("netnames", {}).get(net, {}).get("bits", []))
    users = [cell for cell in design.get("cells", {}).values()
             if cell["type"] != "DCCA" and any(bits & set(net) for port, net in cell["connections"].items()
                                                if cell.get("port_directions", {}).get(port) == "input")]
    if bits and users and all(cell["type"] in ("IOLOGIC", "SIOLOGIC")
                              and all(set(net) <= constant_bits for port, net in cell["connections"].items()
                                      if port.startswith("TXDATA"))
                              for cell in users):
        pll_only.add(name)

# the router's own timing section follows "Routing complete"; nextpnr prints
# a hold line only when it finds a violation, so hold passes only on a
# complete section without one
final = log.split("Routing complete")[-1] if "Routing complete" in log else ""
timing_lines = set(re.findall(r"Max frequency for clock +'([^']+)'", final))
timing_complete = all(name in pll_only or any(clock_name(net) == name for net in timing_lines) for name in targets)
for name in targets:
    if name not in pll_only and not any(clock_name(net) == name for net in timing_lines):
        result(False, f"timing-line-{name}")
lines = ["clock          target MHz  achieved MHz  slack ns"]
for name, target in targets.items():
    if name not in achieved:
        lines.append(f"{name:14} {target:10.2f}  {'no register path' if name in pll_only else 'not reported'}")
        if name not in pll_only:
            result(False, f"fmax-{name}")
        continue
    mhz, constrained = achieved[name]
    slack = 1000.0 / target - 1000.0 / mhz
    lines.append(f"{name:14} {target:10.2f}  {mhz:12.2f}  {slack:8.3f}")
    logged = any(clock_name(net) == name for net in timing_lines)
    result(logged and mhz >= target and abs(constrained - target) < 0.001 * target, f"fmax-{name}")
for name in achieved:
    if name not in targets:
        lines.append(f"{name:14} unconstrained")
        result(False, f"constrained-{name}")

hold_count = sum(int(n) for n in re.findall(r"(\d+) Hold/min time violations", final))
hold_paths = re.findall(r"Hold/min time violation for [^\n]*", final)
result(routed and timing_complete and hold_count == 0 and not hold_paths, "hold")

# nextpnr relates a clock built in fabric logic to its source with the
# clock-to-clock delay of the wrong sign, so a late capture clock would not
# show as a hold violation; every register clock must be a global net
clock_ports = {"CLK", "CLKA", "CLKB", "SCLK", "WCK"}
global_bits = {bit for net, value in design.get("netnames", {}).items() if net.startswith("$glbnet$")
               for bit in value["bits"]}
fabric_clocks = sorted({f"{name}.{port}" for name, cell in design.get("cells", {}).items()
                        for port, net in cell["connections"].items()
                        if port in clock_ports and cell["type"] != "EHXPLLL"
                        and any(isinstance(bit, int) for bit in net) and not set(net) <= global_bits})
result(bool(design) and not fabric_clocks, "clocks-on-globals")

# cross-clock paths as nextpnr lists them; each is bounded in the clock and
# reset plan and read from here
crossings = {(source, sink): delay for source, sink, delay in
             re.findall(r"Max delay posedge (\S+)\s+-> posedge (\S+)\s*: ([0-9.]+) ns", final)}
lines.append("")
for (source, sink), delay in crossings.items():
    lines.append(f"crossing {clock_name(source)} -> {clock_name(sink)}  {delay} ns")

# a crossing whose longest routed path is shorter than one period of the
# capturing clock meets every bound of the clock and reset plan; one into
# an unconstrained clock cannot be judged
for (source, sink), delay in crossings.items():
    capture = clock_name(sink)
    bounded = capture in targets and float(delay) < 1000.0 / targets[capture]
    result(routed and bounded, f"crossing-{clock_name(source)}-{capture}")

# utilization
lines.append("")
for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"):
    usage = report.get("utilization", {}).get(bel)
    if usage:
        lines.append(f"{bel:12}  {usage['used']:6} / {usage['available']:6}")
lines.append("")
if not timing_complete:
    lines.append("hold: no complete timing section after routing")
else:
    lines.append(f"hold: {max(hold_count, len(hold_paths))} violations reported by the router")
    lines.extend(f"  {path}" for path in hold_paths)
lines.extend(f"clock pin off the global network: {pin}" for pin in fabric_clocks[:20])

# every endpoint whose latest arrival, setup not included, is above its
# clock's period; read from the detailed net timing of report.json
periods = {name: 1000.0 / mhz for name, mhz in targets.items()}
failing = []
for net in report.get("detailed_net_timings", []):
    for endpoint in net.get("endpoints", []):
        clock = clock_name(endpoint["event"].split()[-1])
        same = clock_name(net.get("event", "").split()[-1]) == clock
        if same and clock in periods and endpoint["delay"][1] > periods[clock]:
            failing.append((endpoint["delay"][1] - periods[clock], clock, endpoint["cell"], endpoint["port"],
                            ", ".join(source for source in net.get("sources", []) if "/share/yosys/" not in source)))
failing.sort(reverse=True)
if report and "detailed_net_timings" not in report:
    result(False, "endpoints")
lines.append("")
counts = {}
for _, clock, *_ in failing:
    counts[clock] = counts.get(clock, 0) + 1
lines.append("endpoints above the period: " + (", ".join(f"{clock} {count}" for clock, count in counts.items()) or "none"))
(run / "endpoints.txt").write_text("".join(f"{over:6.3f} {clock:12} {cell}.{port}  {sources}\n"
                                           for over, clock, cell, port, sources in failing))
(run / "summary.txt").write_text("\n".join(lines) + "\n")

# placement picture, one pixel block per tile, coloured by unit, with a legend
UNITS = [
    ("receive", r"port\[", (220, 60, 60)),
    ("egress", r"tx\[", (240, 150, 40)),
    ("sram", r"lookup\.sram_", (40, 190, 200)),
    ("lookup", r"lookup\.", (60, 110, 220)),
    ("buffer", r"buffer\.", (60, 170, 80)),
    ("host", r"host\.", (160, 70, 200)),
    ("punt", r"punt\.", (200, 200, 40)),
    ("other", r"", (128, 128, 128)),
]
GLYPHS = {
    "a": "....##.#.#.#.##", "b": "#..##.#.##.###.", "c": "....###..#...##", "d": "..#.###.#.#.##.",
    "e": "....#.####...##", "f": ".###..##.#..#..", "g": ".###.#.##..###.", "h": "#..##.#.##.##.#",
    "i": ".#.....#..#..#.", "k": "#..#.###.##.#.#", "l": "##..#..#..#.###", "m": "...##.####.##.#",
    "n": "...##.#.##.##.#", "o": "....#.#.##.#.#.", "p": "...##.#.###.#..", "r": "...#.###.#..#..",
    "s": ".###...#...###.", "t": ".#.###.#..#...#", "u": "...#.##.##.#.##", "v": "...#.##.##.#.#.",
    "x": "...#.#.#..#.#.#", "y": "...#.##.#.##..#",
}
placed = {}
if design:
    for name, cell in design["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            unit = next(label for label, prefix, _ in UNITS if re.match(prefix, name.lstrip("\\")))
            placed[(int(match.group(1)), int(match.group(2)))] = unit
if placed:
    colours = {label: colour for label, _, colour in UNITS}
    scale = 4
    die_width = (max(x for x, y in placed) + 1) * scale
    width = die_width + 84
    height = max((max(y for x, y in placed) + 1) * scale, 16 * len(UNITS) + 8)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), unit in placed.items():
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colours[unit]

    # legend: a swatch and the unit name in a 3 x 5 font drawn at twice size
    for row, (label, _, colour) in enumerate(UNITS):
        top = 8 + 16 * row
        for dy in range(10):
            for dx in range(10):
                pixels[top + dy][die_width + 4 + dx] = colour
        for position, letter in enumerate(label):
            glyph = GLYPHS[letter]
            for index, bit in enumerate(glyph):
                if bit == "#":
                    gx, gy = index % 3, index // 3
                    for dy in range(2):
                        for dx in range(2):
                            pixels[top + gy * 2 + dy][die_width + 18 + position * 8 + gx * 2 + dx] = (0, 0, 0)
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    (run / "placement.png").write_bytes(png)

print("\n".join(results))
sys.exit(0)
