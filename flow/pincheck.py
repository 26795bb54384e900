import argparse
import json
import re
import sys
from pathlib import Path

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

parser = argparse.ArgumentParser()
parser.add_argument("--lpf", default="constraints/mfib.lpf")
parser.add_argument("--top", default="rtl/top/mfib_top.v")
parser.add_argument("--iodb", default=IODB)
parser.add_argument("--case", help="bad-input case: edits to the LPF and the error it must raise")
args = parser.parse_args()

# a check that cannot read its inputs must not report a result
try:
    iodb = json.loads(Path(args.iodb).read_text())
    lpf_text = Path(args.lpf).read_text()
    top_text = Path(args.top).read_text()
    case_lines = Path(args.case).read_text().splitlines() if args.case else []
except (OSError, ValueError) as error:
    print(f"pincheck: cannot run: {error}")
    sys.exit(2)

# case edits
expect = None
old = None
for line in case_lines:
    verb, _, text = line.partition(" ")
    if verb == "expect":
        expect = text
    elif verb == "replace":
        old = text
    elif verb == "with":
        if old is None or lpf_text.count(old + "\n") != 1:
            print(f"pincheck: cannot run: case line '{old}' is not in the LPF exactly once")
            sys.exit(2)
        lpf_text = lpf_text.replace(old + "\n", text + "\n" if text else "")
        old = None
    elif verb == "append":
        lpf_text += text + "\n"
    elif line.strip():
        print(f"pincheck: cannot run: unparsed case line '{line}'")
        sys.exit(2)
if args.case and not expect:
    print("pincheck: cannot run: case has no expect line")
    sys.exit(2)

errors = []

# balls of the package
site = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
balls = {}
for ball, place in iodb["packages"]["CABGA554"].items():
    meta = site[(place["row"], place["col"], place["pio"])]
    balls[ball] = {"row": place["row"], "bank": meta["bank"], "function": meta.get("function", "")}


def lowest(bank, count):
    members = sorted((b for b in balls if balls[b]["bank"] == bank), key=lambda b: balls[b]["row"])
    return set(members[-count:])


# top-level ports
ports = {}
header = top_text.split(");", 1)[0]
for line in header.splitlines()[1:]:
    line = line.strip().rstrip(",")
    if not line or line.startswith("//") or line.startswith("module") or line.startswith("`"):
        continue
    match = re.fullmatch(r"(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
    if not match:
        errors.append(f"top: unparsed port line '{line}'")
        continue
    direction, msb, lsb, name = match.groups()
    if msb is None:
        ports[name] = direction
    else:
        for bit in range(int(lsb), int(msb) + 1):
            ports[f"{name}[{bit}]"] = direction
if not ports:
    errors.append("top: no ports found")

# constraints
locate = {}
iobuf = {}
frequency = {}
statements = re.sub(r"#[^\n]*", "", lpf_text).split(";")
for statement in statements:
    statement = " ".join(statement.split())
    if not statement:
        continue
    match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
    if match:
        locate.setdefault(match.group(1), []).append(match.group(2))
        continue
    match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
    if match:
        attrs = dict(item.split("=") for item in match.group(2).split())
        iobuf.setdefault(match.group(1), []).append(attrs)
        continue
    match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', statement)
    if match:
        frequency.setdefault(match.group(2), []).append((match.group(1), float(match.group(3))))
        continue
    errors.append(f"lpf: unparsed statement '{statement}'")

# one site per port, one port per ball
for port in ports:
    if len(locate.get(port, [])) != 1:
        errors.append(f"{port}: located {len(locate.get(port, []))} times")
for name in locate:
    if name not in ports:
        errors.append(f"{name}: located but not a port of the top level")
owner = {}
for name, sites in locate.items():
    for ball in sites:
        if ball not in balls:
            errors.append(f"{name}: ball {ball} is not in CABGA554")
        elif ball in owner:
            errors.append(f"{name}: ball {ball} already taken by {owner[ball]}")
        else:
            owner[ball] = name

# bank plan
PHY_BANK = {0: 7, 1: 7, 2: 6, 3: 6, 4: 2, 5: 2, 6: 3, 7: 3}
RXC_FUNCTION = ["PCLKT7_0", "PCLKT7_1", "PCLKT6_0", "PCLKT6_1", "PCLKT2_0", "PCLKT2_1", "PCLKT3_0", "PCLKT3_1"]
sram_b_low = lowest(6, 24) | lowest(3, 24) | {b for b in balls if balls[b]["bank"] == 4}


def clock_capable(function):
    return re.match(r"(PCLKT\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\dT_IN)$", function) is not None


for name, sites in locate.items():
    if len(sites) != 1 or sites[0] not in balls:
        continue
    ball = balls[sites[0]]
    base = re.sub(r"\[\d+\]$", "", name)
    index = re.search(r"\[(\d+)\]$", name)
    bit = int(index.group(1)) if index else 0
    where = f"{name} on {sites[0]} (bank {ball['bank']}, {ball['function'] or 'no function'})"
    if ball["bank"] == 8:
        errors.append(f"{where}: bank 8 is kept for the configuration flash")
    if base.startswith("rgmii_"):
        phy = bit // 4 if base in ("rgmii_rxd", "rgmii_txd") else bit
        if ball["bank"] != PHY_BANK[phy]:
            errors.append(f"{where}: PHY {phy} belongs on bank {PHY_BANK[phy]}")
        if sites[0] in sram_b_low:
            errors.append(f"{where}: ball is kept for SRAM B")
        if base == "rgmii_rxc" and ball["function"] != RXC_FUNCTION[phy]:
            errors.append(f"{where}: must be on {RXC_FUNCTION[phy]}")
    elif base.startswith("sram_a_"):
        if ball["bank"] not in (0, 1):
            errors.append(f"{where}: SRAM A belongs on banks 0 and 1")
    elif base.startswith("sram_b_"):
        if sites[0] not in sram_b_low:
            errors.append(f"{where}: SRAM B belongs on bank 4 or the lowest 24 balls of banks 6 and 3")
    elif name == "clk_ref":
        if ball["function"] != "ULC_GPLL0T_IN":
            errors.append(f"{where}: must be on ULC_GPLL0T_IN")
    elif name in ("rst_n", "mdc", "mdio"):
        if ball["bank"] != 7:
            errors.append(f"{where}: belongs on bank 7")
    elif base.startswith("spi_"):
        if ball["bank"] != 2:
            errors.append(f"{where}: belongs on bank 2")
        if name == "spi_sck" and not clock_capable(ball["function"]):
            errors.append(f"{where}: must be on a clock-capable ball")
    else:
        errors.append(f"{where}: no bank planned for this port")

# i/o standard, drive and slew
for port, direction in ports.items():
    entries = iobuf.get(port, [])
    if len(entries) != 1:
        errors.append(f"{port}: {len(entries)} IOBUF statements")
        continue
    attrs = entries[0]
    if attrs.get("IO_TYPE") != "LVCMOS25":
        errors.append(f"{port}: IO_TYPE {attrs.get('IO_TYPE')} where every bank runs at 2.5 V (LVCMOS25)")
    if direction != "input":
        if attrs.get("DRIVE") not in ("4", "8", "12", "16"):
            errors.append(f"{port}: output without a valid DRIVE")
        if attrs.get("SLEWRATE") not in ("FAST", "SLOW"):
            errors.append(f"{port}: output without a valid SLEWRATE")
for name in iobuf:
    if name not in ports:
        errors.append(f"{name}: IOBUF for a name that is not a port")

# clock frequencies
CLOCKS = {"clk_ref": ("PORT", 25.0), "spi_sck": ("PORT", 25.0),
          "clk_core": ("NET", 125.0), "clk_lookup": ("NET", 93.75),
          "clk_sram": ("NET", 150.0), "clk_txc": ("NET", 125.0)}
for phy in range(8):
    CLOCKS[f"rgmii_rxc[{phy}]"] = ("PORT", 125.0)
for name, expected in CLOCKS.items():
    found = frequency.get(name, [])
    if found != [expected]:
        errors.append(f"{name}: FREQUENCY {found or 'missing'}, expected {expected[0]} {expected[1]} MHz")
for name in frequency:
    if name not in CLOCKS:
        errors.append(f"{name}: FREQUENCY on a name that is not a planned clock")

for error in errors:
    print(f"pincheck: {error}")
print(f"pincheck: {len(ports)} ports, {len(locate)} located, {len(errors)} errors")
if expect:
    caught = any(expect in error for error in errors)
    print(f"pincheck: case {'rejected' if caught else 'NOT rejected'} with '{expect}'")
    sys.exit(0 if caught else 1)
sys.exit(1 if errors else 0)
