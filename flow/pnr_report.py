import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir")
parser.add_argument("--lpf", default="constraints/mfib.lpf")
parser.add_argument("--crossings", default="doc/clocks_resets.rst", help="document with the crossing tables")
parser.add_argument("--interface", default="doc/interface.rst", help="document with the SPI timing table")
parser.add_argument("--timing", default="/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json",
                    help="cell timing of the speed grade")
parser.add_argument("--check-table", action="store_true", help="check the crossing tables alone")
parser.add_argument("--results", required=True, help="step name for the PASS/FAIL lines")
args = parser.parse_args()
if not args.dir and not args.check_table:
    parser.error("--dir is needed unless --check-table is given")

results = []


def result(ok, name):
    results.append(f"{'PASS' if ok else 'FAIL'} {args.results}:{name}")


# clock targets from the constraints
targets = {}
for kind, name, mhz in re.findall(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ;', Path(args.lpf).read_text()):
    targets[name] = float(mhz)
periods = {name: 1000.0 / mhz for name, mhz in targets.items()}


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*") + r"([.\[].*)?", name) is not None


# bound of each kind of crossing on its longest routed path. A pin has no
# period, so a path between a pin and a register takes the register's clock
KINDS = ("gray", "handshake data", "synchronizer", "reset", "held stable", "pin", "CS_N release")
table_errors = []

# the release of CS_N must reach the registers that it clears, with their
# recovery time, before the first SCK rise. nextpnr gives no clock arrival
# at the registers, so the clock insertion delay is not counted.
RECOVERY_CELLS = {"TRELLIS_FF": "SLOGICB", "IOLOGIC": "IOLOGIC:MODE=OREG", "SIOLOGIC": "IOLOGIC:MODE=OREG"}
release = {}


def setup_time():
    import docutils.core
    import docutils.nodes
    tree = docutils.core.publish_doctree(Path(args.interface).read_text(),
                                         settings_overrides={"report_level": 5, "halt_level": 5,
                                                             "doctitle_xform": False})
    for section in tree.findall(docutils.nodes.section):
        if section[0].astext() != "SPI host bus":
            continue
        for row in section.findall(docutils.nodes.row):
            entries = [" ".join(entry.astext().split()) for entry in row.findall(docutils.nodes.entry)]
            if entries and entries[0] == "t_CSS":
                match = re.fullmatch(r">= ([0-9]+(\.[0-9]+)?) ns", entries[-1])
                if not match:
                    raise ValueError(f"t_CSS limit '{entries[-1]}' is not '>= N ns'")
                return float(match.group(1))
    raise ValueError("no t_CSS row under SPI host bus")


def recovery_time():
    figures = json.loads(Path(args.timing).read_text())
    found = []
    for name in sorted(set(RECOVERY_CELLS.values())):
        setups = [max(entry["setup"]) for entry in figures.get(name, [])
                  if entry.get("type") == "SetupHold" and entry.get("pin") == "LSR"]
        if not setups:
            raise ValueError(f"no LSR setup of {name}")
        found.extend(setups)
    return max(found) / 1000.0


def release_bound():
    if not release:
        release["bound"] = None
        try:
            release["bound"] = setup_time() - recovery_time()
        except (ImportError, OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            table_errors.append(f"CS_N release: {error}")
    return release["bound"]


def bound(kind, source, capture):
    if kind == "gray":
        return min(periods[source], periods[capture]) if source in periods and capture in periods else None
    if kind == "handshake data":
        return 2 * periods[capture] if capture in periods else None
    if kind == "CS_N release":
        return release_bound() if source == "pin" and capture in periods else None
    return periods.get(source if capture == "pin" else capture)


# crossing tables of the clock and reset plan. One gives each crossing its
# clocks, kind and bound in ns, and the other the registers that send and
# receive it.
grids = []
try:
    import docutils.core
    import docutils.nodes
    tree = docutils.core.publish_doctree(Path(args.crossings).read_text(),
                                         settings_overrides={"report_level": 5, "halt_level": 5,
                                                             "doctitle_xform": False})
    for section in tree.findall(docutils.nodes.section):
        if section[0].astext() == "Crossings":
            for table in section.findall(docutils.nodes.table):
                grids.append([[" ".join(entry.astext().split()) for entry in row.findall(docutils.nodes.entry)]
                              for row in table.findall(docutils.nodes.row)])
except (ImportError, OSError) as error:
    table_errors.append(f"cannot read the crossing tables: {error}")
plan = next((grid[1:] for grid in grids if grid[0] == ["Crossing", "From", "To", "Kind", "Bound (ns)"]), None)
registers = next((grid[1:] for grid in grids if grid[0] == ["Crossing", "Sending registers", "Receiving registers"]), None)
# the first stage of a synchronizer drives only its second stage, unless an
# optional table names its other loads
other_loads = next((grid[1:] for grid in grids if grid[0] == ["Crossing", "First stage", "Other loads"]), [])
if not table_errors and (plan is None or registers is None):
    table_errors.append(f"{args.crossings}: no crossing or register table under Crossings")
rows = []
for name, source, capture, kind, stated in plan or []:
    found = [row for row in registers or [] if row[0] == name]
    if len(found) != 1 or any(row["name"] == name for row in rows):
        table_errors.append(f"{name}: needs exactly one row in each table")
        continue
    if kind not in KINDS or not re.fullmatch(r"[0-9]+\.[0-9]+", stated):
        table_errors.append(f"{name}: unknown kind '{kind}' or bound '{stated}'")
        continue
    stated = float(stated)
    sources = [clock for clock in list(periods) + ["pin"] if matches(source, clock)]
    captures = [clock for clock in list(periods) + ["pin"] if matches(capture, clock)]
    figures = {bound(kind, one, other) for one in sources for other in captures}
    if not sources or not captures or None in figures or len({round(value, 2) for value in figures}) != 1:
        table_errors.append(f"{name}: no single bound for {source} -> {capture} as {kind}")
    elif abs(min(figures) - stated) > 0.005:
        table_errors.append(f"{name}: stated bound {stated:.2f} ns differs from the computed {min(figures):.2f} ns")
    rows.append({"name": name, "slug": re.sub(r"[^a-z0-9]+", "-", name.lower()).strip("-"),
                 "source": source, "capture": capture, "kind": kind, "bound": stated,
                 "sending": found[0][1].split(), "receiving": found[0][2].split(), "others": []})
for row in registers or []:
    if not any(row[0] == entry[0] for entry in plan or []):
        table_errors.append(f"{row[0]}: registers of a crossing that has no row of its own")
SYNCHRONIZED = ("gray", "synchronizer")
for name, first, loads in other_loads:
    row = next((row for row in rows if row["name"] == name), None)
    if row is None or row["kind"] not in SYNCHRONIZED or not first.split() or not loads.split():
        table_errors.append(f"{name}: other loads of a first stage need a gray or synchronizer crossing, "
                            f"a first stage and a load")
    else:
        row["others"].append((first.split(), loads.split()))
result(not table_errors, "crossing-table")
if args.check_table:
    print("\n".join(table_errors), file=sys.stderr)
    print("\n".join(results))
    sys.exit(0)

run = Path(args.dir)
log = (run / "nextpnr.log").read_text() if (run / "nextpnr.log").exists() else ""
# nextpnr exits with an error on a missed clock or a hold violation, so
# routing is judged from the log and the routed netlist
routed = "Routing complete" in log and (run / "routed.json").exists()
result(routed, "routed")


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

# launching clocks of every endpoint, traced back through logic in the
# routed netlist. The report gives each net only the launching clock of its
# first path, so an endpoint reached from two clocks cannot be read from it
# alone.
cells = design.get("cells", {})
timings = report.get("detailed_net_timings", [])
bit_names = {}
for net, value in design.get("netnames", {}).items():
    for bit in value["bits"]:
        if isinstance(bit, int):
            bit_names.setdefault(bit, []).append(net)
drivers = {bit: (name, port) for name, cell in cells.items() for port, bits in cell["connections"].items()
           if cell.get("port_directions", {}).get(port) == "output" for bit in bits if isinstance(bit, int)}
events = {net["event"] for net in timings} | {endpoint["event"] for net in timings for endpoint in net["endpoints"]}
clock_nets = {event.split()[-1] for event in events}
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")


def clock_event(cell, port, mux):
    bits = [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]
    nets = sorted(bit_names.get(bits[0], []), key=lambda net: (net not in clock_nets, not net.startswith("$glbnet$")))
    edge = "negedge" if cell.get("parameters", {}).get(mux) == "INV" else "posedge"
    return f"{edge} {nets[0]}" if nets else "unclocked"


def launches(bit, memo, keep_cells):
    if bit in memo:
        return memo[bit]
    memo[bit] = frozenset()
    found = set()
    name, port = drivers.get(bit, (None, None))
    cell = cells.get(name, {})
    kind = cell.get("type")
    if kind == "TRELLIS_FF":
        found.add((clock_event(cell, "CLK", "CLKMUX"), name))
    elif kind == "DP16KD":
        found.add((clock_event(cell, "CLK" + port[2], "CLK" + port[2] + "MUX"), name))
    elif kind in ("IOLOGIC", "SIOLOGIC") and (port.startswith("RXDATA") or port == "INFF"):
        found.add((clock_event(cell, "CLK", "CLKMUX"), name))
    elif kind == "TRELLIS_IO" or (kind == "EHXPLLL" and port == "LOCK"):
        found.add(("<async>", name))
    elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"].get(input_port) != "input":
                continue
            if kind == "TRELLIS_RAMW" or input_port in COMB_INPUTS:
                for source in bits:
                    if isinstance(source, int):
                        found |= launches(source, memo, keep_cells)
    elif kind is not None:
        found.add((f"unknown {kind}.{port}", name))
    memo[bit] = frozenset(found if keep_cells else {(event, None) for event, _ in found})
    return memo[bit]


def endpoint_launches(cell, port, memo, keep_cells):
    found = set()
    for bit in cells.get(cell, {}).get("connections", {}).get(port, []):
        if isinstance(bit, int):
            found |= launches(bit, memo, keep_cells)
    return found


def domain(event):
    return "pin" if event == "<async>" else clock_name(event.split()[-1])


sys.setrecursionlimit(20000)
entries = {}
net_event = {}
for net in timings:
    for endpoint in net["endpoints"]:
        key = (endpoint["cell"], endpoint["port"], endpoint["event"])
        entries.setdefault(key, []).append(endpoint["delay"])
        net_event[key] = net["event"]
event_memo, cell_memo = {}, {}
mismatched = []
crossing_keys = []
for key, delays in entries.items():
    launched = {event for event, _ in endpoint_launches(key[0], key[1], event_memo, False)}
    if len(launched) != len(delays) or net_event[key] not in launched:
        mismatched.append(f"{key[0]}.{key[1]}: report {len(delays)} from {net_event[key]}, netlist {sorted(launched)}")
    if any(domain(event) != domain(key[2]) for event in launched):
        crossing_keys.append(key)
result(bool(design) and bool(timings) and not mismatched, "crossing-trace")

# longest path of each pair of clock events after routing, which bounds an
# endpoint that is reached from more than one clock
pair_delays = {(source, sink): float(delay) for source, sink, delay in
               re.findall(r"Max delay (<async>|\S+ \S+)\s+-> (<async>|\S+ \S+)\s*: (-?[0-9.]+) ns", final)}
log_pairs = {pair for pair in pair_delays if domain(pair[0]) != domain(pair[1])}

register_memo = {}


def register_names(name):
    if name not in register_memo:
        cell = cells[name]
        found = {name, re.sub(r"(_TRELLIS_FF_Q(_\d+)?|\$tr_io(\$IOL)?)$", "", name)}
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output" or cell["type"] == "TRELLIS_IO":
                found |= {net for bit in bits if isinstance(bit, int) for net in bit_names.get(bit, [])
                          if not net.startswith("$")}
        found |= {source.split(":")[0] for source in cell.get("attributes", {}).get("src", "").split("|")
                  if source and "/share/yosys/" not in source}
        register_memo[name] = found
    return register_memo[name]


def named(patterns, name):
    return sorted(found for found in register_names(name) if any(matches(pattern, found) for pattern in patterns))


# every crossing path, one per endpoint and launching clock
paths = []
for cell, port, capture_event in crossing_keys:
    delays = entries[(cell, port, capture_event)]
    launched = endpoint_launches(cell, port, cell_memo, True)
    for launch_event in sorted({event for event, _ in launched}):
        source, capture = domain(launch_event), domain(capture_event)
        if source == capture:
            continue
        senders = sorted(sender for event, sender in launched if event == launch_event)
        high = max(delay[1] for delay in delays)
        low = min(delay[0] for delay in delays)
        if len(delays) > 1:
            high = min(high, pair_delays.get((launch_event, capture_event), high))
            low = min(low, high)
        row = next((row for row in rows if matches(row["source"], source) and matches(row["capture"], capture)
                    and all(named(row["sending"], sender) for sender in senders)
                    and named(row["receiving"], cell)), None)
        limit = bound(row["kind"], source, capture) if row else None
        paths.append({"row": row, "source": source, "capture": capture, "pair": (launch_event, capture_event),
                      "cell": cell, "port": port, "senders": senders, "low": low, "high": high, "bound": limit,
                      "group": re.sub(r"\[\d+\]$", "", named(row["receiving"], cell)[0]) if row else cell,
                      "ok": limit is not None and high < limit})

# the recovery time of a CS_N release was read for the clear input of a
# fabric or I/O cell register, and holds nowhere else
for path in paths:
    if path["row"] and path["row"]["kind"] == "CS_N release":
        kind = cells[path["cell"]]["type"]
        if kind not in RECOVERY_CELLS or path["port"] != "LSR":
            path["ok"] = False
            path["unreleased"] = f"{path['port']} of a {kind}"

# the bits of one gray-coded bus must also arrive within the bound of each
# other
spreads = {}
for path in paths:
    if path["row"] and path["row"]["kind"] == "gray":
        key = (path["row"]["name"], path["group"])
        low, high = spreads.get(key, (path["low"], path["high"]))
        spreads[key] = (min(low, path["low"]), max(high, path["high"]))
for path in paths:
    if path["row"] and path["row"]["kind"] == "gray":
        low, high = spreads[(path["row"]["name"], path["group"])]
        path["spread"] = high - low
        path["ok"] = path["ok"] and high - low < path["bound"]

# two-stage synchronizers, read from the routed netlist. The first stage
# takes the sending register or pin straight on its data input, and drives
# only the data input of a second stage on the same clock edge, apart from
# loads that the table names. Neither stage has a clock enable, and a set or
# reset of either comes from its own clock.
fanout = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "input":
            for bit in bits:
                if isinstance(bit, int):
                    fanout.setdefault(bit, []).append((name, port))
DATA_PORTS = ("M", "DI")


def data_bits(name):
    return [bit for port in DATA_PORTS for bit in cells[name]["connections"].get(port, []) if isinstance(bit, int)]


def side_inputs(name, capture):
    if endpoint_launches(name, "CE", event_memo, False):
        return "a clock enable"
    if any(domain(event) != capture for event, _ in endpoint_launches(name, "LSR", event_memo, False)):
        return "a set or reset from another clock"
    return None


def second_stage(path):
    first = path["cell"]
    cell = cells[first]
    if cell["type"] != "TRELLIS_FF" or path["port"] not in DATA_PORTS:
        return None, f"the crossing reaches {path['port']} of a {cell['type']}"
    bits = data_bits(first)
    if len(bits) != 1 or cells.get(drivers.get(bits[0], (None,))[0], {}).get("type") in (None, "TRELLIS_COMB",
                                                                                          "TRELLIS_RAMW"):
        return None, "logic ahead of the first stage"
    problem = side_inputs(first, path["capture"])
    if problem:
        return None, f"the first stage has {problem}"
    allowed = [loads for stages, loads in path["row"]["others"] if named(stages, first)]
    output = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
    seconds = []
    for load, port in fanout.get(output[0], []) if output else []:
        if any(named(loads, load) for loads in allowed):
            continue
        if cells[load]["type"] != "TRELLIS_FF" or port not in DATA_PORTS or data_bits(load) != output:
            return None, f"the first stage also drives {load}.{port}"
        seconds.append(load)
    if len(seconds) != 1:
        return None, f"the first stage drives {len(seconds)} registers"
    if clock_event(cells[seconds[0]], "CLK", "CLKMUX") != clock_event(cell, "CLK", "CLKMUX"):
        return None, f"{seconds[0]} is on another clock or edge"
    problem = side_inputs(seconds[0], path["capture"])
    if problem:
        return None, f"the second stage has {problem}"
    return seconds[0], None


synchronizers = {}
for path in paths:
    if path["row"] and path["row"]["kind"] in SYNCHRONIZED:
        key = (path["cell"], path["row"]["name"])
        if key not in synchronizers:
            synchronizers[key] = second_stage(path)
        path["second"], path["unsynchronized"] = synchronizers[key]
        path["ok"] = path["ok"] and path["unsynchronized"] is None

unclassified = [path for path in paths if path["row"] is None]
result(bool(design) and bool(timings) and not unclassified, "crossing-unclassified")
path_pairs = {path["pair"] for path in paths}
result(bool(final) and path_pairs == log_pairs, "crossing-log")
# a row that no routed path takes is not checked, so it fails
for row in rows:
    own = [path for path in paths if path["row"] is row]
    result(routed and bool(own) and all(path["ok"] for path in own), f"crossing-{row['slug']}")
clock_pairs = {(domain(source), domain(sink)) for source, sink in path_pairs | log_pairs}
for source, capture in sorted(clock_pairs):
    own = [path for path in paths if (path["source"], path["capture"]) == (source, capture)]
    logged = {pair for pair in log_pairs if (domain(pair[0]), domain(pair[1])) == (source, capture)}
    mine = {path["pair"] for path in own}
    result(routed and bool(own) and logged == mine and all(path["ok"] for path in own),
           f"crossing-{source}-{capture}")

lines.append("")
for (source, sink), delay in sorted(pair_delays.items()):
    if (source, sink) in log_pairs:
        lines.append(f"crossing {source.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')} -> "
                     f"{sink.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')}  {delay:.2f} ns")
lines.append("")
lines.append(f"{'crossing':40} {'kind':14} {'from -> to':30} {'paths':>5} {'worst ns':>9} {'bound ns':>9} "
             f"{'spread ns':>9}")
for row in rows:
    own = [path for path in paths if path["row"] is row]
    clocks = f"{row['source']} -> {row['capture']}"
    if not own:
        lines.append(f"{row['name']:40} {row['kind']:14} {clocks:30} {0:5}  not in the report")
        continue
    worst = max(path["high"] for path in own)
    spread = max((path.get("spread", 0.0) for path in own), default=0.0)
    over = any(path["bound"] is None or max(path["high"], path.get("spread", 0.0)) >= path["bound"] for path in own)
    verdict = "  over the bound" if over else ""
    verdict += "  no synchronizer" if any(path.get("unsynchronized") for path in own) else ""
    verdict += "  not a clear input" if any(path.get("unreleased") for path in own) else ""
    lines.append(f"{row['name']:40} {row['kind']:14} {clocks:30} {len(own):5} {worst:9.2f} {row['bound']:9.2f} "
                 f"{spread if row['kind'] == 'gray' else 0.0:9.2f}{verdict}")
lines.extend(f"unclassified crossing {path['source']} -> {path['capture']}: {path['senders'][0]} -> "
             f"{path['cell']}.{path['port']}  {path['high']:.2f} ns" for path in unclassified[:30])
lines.extend(f"synchronizer not found: {path['row']['name']}: {path['cell']}: {path['unsynchronized']}"
             for path in [path for path in paths if path.get("unsynchronized")][:30])
lines.extend(f"release not at a clear input: {path['row']['name']}: {path['cell']}: {path['unreleased']}"
             for path in [path for path in paths if path.get("unreleased")][:30])
lines.extend(f"crossing table: {error}" for error in table_errors)
lines.extend(f"netlist and report disagree: {line}" for line in mismatched[:20])
lines.extend(f"crossing in the log only: {source} -> {sink}" for source, sink in sorted(log_pairs - path_pairs))
lines.extend(f"crossing in the report only: {source} -> {sink}" for source, sink in sorted(path_pairs - log_pairs))
(run / "crossings.txt").write_text("".join(
    f"{path['row']['name'] if path['row'] else 'unclassified':40} {path['source']:>13} -> {path['capture']:13} "
    f"{path['low']:6.2f} {path['high']:6.2f} {path['bound'] or 0.0:6.2f} "
    f"{'ok' if path['ok'] else 'nosync' if path.get('unsynchronized') else 'noclr' if path.get('unreleased') else 'over':6} "
    f"{path['cell']}.{path['port']} <- {' '.join(path['senders'][:4])}"
    f"{' -> ' + path['second'] if path.get('second') else ''}\n" for path in paths))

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
    ("stages", r"side\[\d\]\.side_|port\[\d\]\.(buffer|byte|lane|parser|band|mid)_(?!.*_(LUT4|CCU2C)_)|port\[\d\]\.key_stage\.(arrive|waiting|taken)|res_(valid|data)_q|eg_ready_q",
     (0, 0, 0)),
    ("receive", r"port\[", (220, 60, 60)),
    ("egress", r"(side\[\d\]\.)?tx\[", (240, 150, 40)),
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
