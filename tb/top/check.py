"""Compare one top-level run with the reference model.

The model is replayed at the times that the testbench logged: each frame at
the end of its last byte, each table write at the end of its transfer. A
frame whose lookup may have met a table change, a domain reset or a lost
receive clock has more than one allowed outcome. The outcome is chosen from
what the pins and the punt memory show, and the counters are then checked
against the range that the remaining choices leave.

Usage: check.py RUN_DIR SCENARIO [RESULTS_FILE]
"""

import bisect
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

from mfib import packets, refmodel, scenario, spi

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_host  # noqa: E402
import check_admission  # noqa: E402
import check_filter  # noqa: E402

# A lookup reads the tables after the lookup unit has taken the frame's key,
# and its result reaches the buffer within the lookup terms of the t_RETIRE
# table of the specification (Punt path) after the frame's last byte:
# receive MAC to the buffer, class, key stage, key into the engine, bank A
# credit, group walk, hand-over and bank B credit, source walk and result to
# the buffer. The margin is added because a register on any of these paths
# takes its cycles from it. The bound holds while no domain is in reset.
RXC_NS = CORE_NS = 8.0
LOOKUP_CLK_NS = 1000 / 93.75
SRAM_NS = 1000 / 150
R_A_NS = 31 * LOOKUP_CLK_NS + 47 * SRAM_NS
R_B_NS = 16 * LOOKUP_CLK_NS + 47 * SRAM_NS
LOOKUP_TO_NS = (4 * RXC_NS + (4 + 6 + 2 + 14 + 6) * CORE_NS
                + (4 + 26 + 10 + 19 + 1) * LOOKUP_CLK_NS + (6 + 6) * R_A_NS + (7 + 7) * R_B_NS
                + 16 * CORE_NS)
# A frame's key is due two cycles after byte 63 reaches the parser
# (Specification, Lookup key), so no lookup starts before that byte has ended
# on the pins, counted from the first preamble byte. The receive pipeline
# behind it is far longer than any drift of the receive clock over 72 bytes.
# A frame sent with a shorter preamble (notes preamble_bytes) starts its
# count that much later.
KEY_FROM_NS = (scenario.PREAMBLE_BYTES + 64) * scenario.BYTE_NS
# The key stage takes a port's keys at least 80 cycles apart, and the replay
# finds each frame's key outcome with the reference model's key rule from
# the due times on the pins. The receive crossing moves a due cycle by a
# cycle or two against the wire, so a key within this of the boundary may
# go either way.
KEY_JITTER_NS = 24
# A key take that the probe logged on the frame's port with the frame's TTL,
# S and G, from KEY_FROM_NS after its start to this long after its last byte,
# is its own take or that of an earlier frame held up in the key stage,
# because the next frame starts after this one ends and its key comes
# KEY_FROM_NS later. The keys of a port are taken in order, so the earliest
# such take is never later than the frame's own and starts its lookup
# window. Without one the window starts KEY_FROM_NS after the frame.
TAKE_AFTER_NS = 300
# A TABLE_WRITE transfer is checked whole before its records go out, about
# 260 ns apiece for each step (four clk_core cycles a byte), so its last
# record lands within this from CS_N rising, unless earlier transfers are
# still queued.
RECORD_NS = 520
LANDING_NS = 2000
# The lookup unit takes no key while a lookup or SRAM domain is in reset, nor
# for its barrier and aborts after release, so keys can then wait in the
# parser and the key stage. These widen each reset window on either side.
STALL_BEFORE_NS = 500
STALL_AFTER_NS = 2000


class Results:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.details = []

    def check(self, check, ok, detail=""):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} sim-top:{self.name}:{check}")
        if detail and not ok:
            self.details.append(f"{check}: {detail}")
        return ok

    def write(self):
        if self.path:
            with open(self.path, "a") as handle:
                handle.write("".join(line + "\n" for line in self.lines))
        for line in self.lines:
            print(line)
        for line in self.details:
            print("  " + line)


# logs

def read_rx(run):
    frames = [dict() for _ in range(8)]
    for port in range(8):
        path = run / f"rxlog{port}.txt"
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) < 4 or fields[0] not in ("S", "E"):
                raise ValueError(f"{path}: unparsed line {line!r}")
            index = int(fields[2])
            entry = frames[port].setdefault(index, {})
            if fields[0] == "S":
                entry["start"] = float(fields[3]) / 1000
            elif fields[0] == "E":
                entry["end"] = float(fields[3]) / 1000
                entry["cut"] = fields[4] == "cut"
            else:
                raise ValueError(f"{path}: unparsed line {line!r}")
    return frames


def read_tx(run):
    frames = [[] for _ in range(8)]
    glitches = []
    for port in range(8):
        path = run / f"txlog{port}.txt"
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[0] == "F":
                data = bytes.fromhex(fields[7]) if len(fields) > 7 else b""
                if len(data) != int(fields[6]):
                    raise ValueError(f"{path}: length mismatch in {line[:60]!r}")
                frames[port].append({"time": float(fields[2]) / 1000, "gap": int(fields[3]),
                                     "preamble_bad": fields[4] == "1",
                                     "tx_er": fields[5] == "1", "data": data})
            elif fields[0] == "G":
                glitches.append((port, float(fields[2]) / 1000))
            else:
                raise ValueError(f"{path}: unparsed line {line!r}")
    return frames, glitches


def read_spi(run):
    steps = defaultdict(list)
    punts = []
    for line in (run / "spi.log").read_text().splitlines():
        fields = line.split()
        kind, index, time = fields[0], int(fields[1]), float(fields[2]) / 1000
        if kind == "X":
            steps[index].append({"time": time, "miso": bytes.fromhex(fields[4])})
        elif kind == "R":
            steps[index].append({"time": time, "tries": int(fields[3]),
                                 "miso": bytes.fromhex(fields[5])})
        elif kind in ("I", "T"):
            steps[index].append({"time": time, "ok": fields[3] == "1"})
        elif kind == "P":
            steps[index].append({"time": time, "ok": fields[3] == "1", "tries": int(fields[4]),
                                 "word": int(fields[5], 16)})
        elif kind in ("C", "A", "M", "G"):
            steps[index].append({"time": time})
        elif kind == "Q":
            status = int(fields[3], 16)
            data = fields[4] if len(fields) > 4 else ""
            punts.append({"time": time, "status": status, "complete": "--" not in data,
                          "data": bytes.fromhex(data.replace("--", ""))})
        elif kind == "D":
            steps[index].append({"time": time, "frames": int(fields[3]),
                                 "last_status": int(fields[4], 16)})
        else:
            raise ValueError(f"spi.log: unparsed line {line!r}")
    return steps, punts


def open_run(run, name, results_path):
    """The results, the scenario record and every log of a run, or None after
    a failed logs check when a log cannot be read."""
    run = Path(run)
    results = Results(name, results_path)
    results.notes = {}
    record = json.loads((run / "scenario.json").read_text())
    try:
        logs = (read_events(run), read_rx(run), *read_tx(run), *read_spi(run))
    except (OSError, ValueError, IndexError) as error:
        results.check("logs", False, str(error))
        results.write()
        return None
    return results, record, logs


def read_events(run):
    events = {"resets": defaultdict(list), "ports": [], "keyfirst": [], "sram": {},
              "errors": [], "end": None, "txactive": None}
    for line in (run / "events.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "RST":
            events["resets"][fields[1]].append((int(fields[2]), float(fields[3]) / 1000))
        elif fields[0] == "PORTRST":
            events["ports"].append((int(fields[1], 16), float(fields[2]) / 1000))
        elif fields[0] == "KEYFIRST":
            events["keyfirst"].append((int(fields[1], 16), float(fields[2]) / 1000))
        elif fields[0] == "SRAM":
            events["sram"][fields[1]] = [int(value) for value in fields[2:]]
        elif fields[0] == "TXACTIVE":
            events["txactive"] = fields[1]
        elif fields[0] == "END":
            events["end"] = float(fields[1]) / 1000
        elif fields[0] in ("TRACE", "CLASH"):
            continue
        elif fields[0] == "ERROR":
            events["errors"].append(line)
        else:
            raise ValueError(f"events.log: unparsed line {line!r}")
    events["takes"] = read_takes(run)
    return events


def read_takes(run):
    """Key takes of the filter probe, per port as (ns, TTL, S, G[27:0]), or None without its log."""
    path = run / "filter_probe.log"
    if not path.exists():
        return None
    takes = [[] for _ in range(8)]
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] != ["K"]:
            continue
        if len(fields) != 5:
            raise ValueError(f"filter_probe.log: unparsed line {line!r}")
        key = int(fields[4], 16)
        takes[int(fields[3])].append((float(fields[2]) / 1000, key >> 64 & 0xFF,
                                      key >> 32 & 0xFFFFFFFF, key >> 4 & 0x0FFFFFFF))
    return takes


def preamble_bytes(record, port, index):
    """Preamble and SFD bytes of a frame on the wire."""
    short = record["notes"].get("preamble_bytes", {}).get(str(port), {})
    return short.get(str(index), scenario.PREAMBLE_BYTES)


def key_due(record, port, index, logged):
    """Time at which the frame's byte 63 has ended on the pins."""
    return logged["start"] + KEY_FROM_NS - (scenario.PREAMBLE_BYTES
                                            - preamble_bytes(record, port, index)) * scenario.BYTE_NS


def lookup_from(data, logged, takes, due=None):
    """Earliest time at which a frame's lookup can read the tables."""
    earliest = logged["start"] + KEY_FROM_NS if due is None else due
    if takes is None or len(data) < 34:
        return earliest
    identity = (data[22], int.from_bytes(data[26:30], "big"),
                int.from_bytes(data[30:34], "big") & 0x0FFFFFFF)
    for time, *fields in takes[bisect.bisect_left(takes, (earliest,)):]:
        if time > logged["end"] + TAKE_AFTER_NS:
            break
        if tuple(fields) == identity:
            return time
    return earliest


def intervals(changes, initial_time=0.0):
    """(assert, release) pairs of a level given as (level, time) changes."""
    result = []
    start = None
    for level, time in changes:
        if level and start is None:
            start = time
        elif not level and start is not None:
            result.append((start, time))
            start = None
    if start is not None:
        result.append((start, float("inf")))
    return result


def port_intervals(changes):
    per_port = [[] for _ in range(8)]
    for port in range(8):
        per_port[port] = intervals([(mask >> port & 1, time) for mask, time in changes])
    return per_port


def overlaps(first, second):
    return first[0] <= second[1] and second[0] <= first[1]


# NO_CONTEXT has two causes, told apart by the bytes counted: a frame that
# finds its port's eight retirement slots busy takes none and adds no bytes,
# and a lookup frame whose key is due while the parser still holds an
# earlier one keeps its slot and adds all its bytes. Each is allowed only
# where the timing of the frames before it on the same port permits it.

def slot_refusal_possible(held, start, cleared):
    """Whether eight earlier frames of the port may still hold slots when a frame starts.

    A frame holds its slot from its first byte until it retires, at the
    latest t_RETIRE after the last byte of every frame up to it, and before
    any copy of it or of a later frame of the port left on the pins.
    """
    entries = [entry for entry in held if entry["start"] > cleared and entry["holds"]]
    caps = []
    cap = float("inf")
    for entry in reversed(entries):
        if entry["sent"] is not None:
            cap = min(cap, entry["sent"])
        caps.append(cap)
    caps.reverse()
    pending = 0
    head = float("-inf")
    for entry, cap in zip(entries, caps):
        head = max(head, entry["ready"])
        if start < min(head, cap):
            pending += 1
    return pending >= 8


def key_rule_possible(held, start, end, stalls):
    """Whether the parser may still hold a key when this frame's key is due.

    The lookup unit takes a key within a few cycles unless it is stalled, and
    the parser's key register and the key stage hold one key each, so the
    rule needs a stall and two keys of the port due since it began. A key is
    due between KEY_FROM_NS after its frame's start and a few cycles after
    its last byte, which the stall windows take up.
    """
    for begin, finish in stalls:
        if overlaps((start + KEY_FROM_NS, end), (begin, finish)):
            keys = sum(1 for entry in held if entry["keyed"] and entry["end"] >= begin - 1000)
            if keys >= 2:
                return True
    return False


# outcome of one frame under one assumption

class Outcome:
    def __init__(self, copies, punt, registers, reason, lost=False, partial=False):
        self.copies = copies
        self.punt = punt
        self.registers = registers
        self.reason = reason
        self.lost = lost
        self.partial = partial


def outcome(config, tables, port, frame, status, lost=False, partial=False):
    router = refmodel.Router(tables=tables, port_mac=scenario.PORT_MACS,
                             punt_rate=config["punt_rate"], punt_burst=config["punt_burst"])
    check_filter.configure(router, tables)
    base = router.registers()
    if lost:
        return Outcome({}, None, {}, None, lost=True)
    record = router.receive(port, frame, 0, status)
    registers = {address: value - base.get(address, 0)
                 for address, value in router.registers().items()
                 if value != base.get(address, 0)}
    copies = {egress: bytes(router.egress[egress][0])
              for egress in range(8) if router.egress[egress]}
    punt = tuple(router.punts[0][:2]) + (bytes(router.punts[0][2]),) if router.punts else None
    return Outcome(copies, punt, registers, record.reason, partial=partial)


def fits(result, seen_copies, seen_punts, optional_ports=()):
    for egress in range(8):
        expected = egress in result.copies
        seen = expected and seen_copies[egress][result.copies[egress]] > 0
        if expected and not seen and not result.partial and egress not in optional_ports:
            return False
    if result.punt is not None and seen_punts[result.punt] == 0 and not result.partial:
        return False
    return True


def observed_extra(results, seen_copies, seen_punts):
    """Copies that only some outcomes make, and that were seen: pick among those."""
    scores = []
    for result in results:
        score = sum(1 for egress, data in result.copies.items() if seen_copies[egress][data] > 0)
        score += 1 if result.punt is not None and seen_punts[result.punt] > 0 else 0
        scores.append(score)
    return scores


# replay

def batch_counts(record, steps):
    """Writes of each checked batch that completed, from TABLE_STATUS before and after."""
    done = {}
    for check in record["checks"]:
        if check[0] != "table_batch":
            continue
        _, label, before, after = check
        words = []
        for index in (before, after):
            entry = steps.get(index)
            if not entry or entry[-1].get("tries", -1) < 0:
                words.append(None)
            else:
                words.append(int.from_bytes(entry[-1]["miso"][2:6], "big"))
        if None in words:
            done[label] = None
        else:
            done[label] = (words[1] >> 16) - (words[0] >> 16) & 0xFFFF
    return done


def batch_landing(record, batch_done):
    """Writes and read-back words of each checked batch that completed, per step.

    A batch's accesses execute in program order and an abort discards every
    later one, so the first ones, up to the completed count, reached memory.
    """
    landed = {}
    used = {}
    for index, step in enumerate(record["steps"]):
        batch = step["info"].get("batch")
        if batch is None or step["kind"] not in ("table_write", "table_read_cmd"):
            continue
        limit = batch_done.get(batch)
        start = used.get(batch, 0)
        if step["kind"] == "table_write":
            records = step["info"]["records"]
            landed[index] = records if limit is None else records[:max(0, limit - start)]
            used[batch] = start + len(records)
        else:
            words = step["info"]["words"]
            landed[index] = words if limit is None else min(words, max(0, limit - start))
            used[batch] = start + words
    return landed


def replay(record, rx, steps, events, tx_seen, punts_seen, results):
    config = {"punt_rate": record["punt_rate"], "punt_burst": record["punt_burst"]}
    optional_ports = tuple(record["notes"].get("admission_ports", ()))
    batch_done = batch_counts(record, steps)
    landing = batch_landing(record, batch_done)
    router = refmodel.Router(port_mac=scenario.PORT_MACS, punt_rate=config["punt_rate"],
                             punt_burst=config["punt_burst"])
    router.configure(port_mac=scenario.PORT_MACS)

    # table snapshots, one after every TABLE_WRITE transfer
    snapshots = [(float("-inf"), float("-inf"), refmodel.Tables())]
    timeline = []
    for index, step in enumerate(record["steps"]):
        logged = steps.get(index)
        if step["kind"] == "table_write":
            if not logged:
                continue
            timeline.append((logged[0]["time"], 0, "table", index))
        elif step["kind"] == "table_read" and logged:
            timeline.append((logged[0]["time"], 0, "table_read", index))
        elif step["kind"] == "table_read_cmd" and logged and "words" in step["info"]:
            timeline.append((logged[0]["time"], 0, "queued_read", index))
        elif step["kind"] == "reset_pin" and logged:
            timeline.append((logged[0]["time"], 0, "reset_pin", index))
        elif step["kind"] == "reg_write" and logged and step["info"]["address"] == spi.COUNTER_CTRL:
            timeline.append((logged[0]["time"], 0, "counter_clear", index))
        elif step["kind"] == "reg_write" and logged and step["info"].get("label") in (
                "port_mac", "punt_config"):
            timeline.append((logged[0]["time"], 0, step["info"]["label"], index))
        elif step["kind"] == "reg_write" and logged and check_filter.filter_words(step):
            timeline.append((logged[0]["time"], 0, "filter", index))
        elif step["kind"] == "host_tx" and logged:
            timeline.append((logged[0]["time"], 0, "host_tx", index))

    tables = check_filter.FilteredTables()
    landed = {}
    for time, _, kind, index in sorted(timeline):
        if kind == "table":
            step = record["steps"][index]
            landed[index] = landing.get(index, step["info"]["records"])
            for target, address, data in landed[index]:
                tables.write(target, address, data)
            records = len(step["info"]["records"])
            snapshots.append((time, time + LANDING_NS + RECORD_NS * records, tables.copy()))
        elif kind == "filter":
            snapshots += check_filter.snapshots(tables, record["steps"][index], time, LANDING_NS)

    # windows in which a reset may end a frame
    resets = events["resets"]
    lookup_windows = []
    for name in ("lookup", "sram_a", "sram_b"):
        lookup_windows += [window for window in intervals(resets.get(name, []))
                           if window[0] > 2000]
    core_windows = [window for window in intervals(resets.get("core", [])) if window[0] > 2000]
    port_windows = port_intervals(events["ports"])
    for port in range(8):
        port_windows[port] = [window for window in port_windows[port] if window[0] > 2000]
    pin_windows = [window for window in intervals(resets.get("host", [])) if window[0] > 2000]
    stalls = [(begin - STALL_BEFORE_NS, release + STALL_AFTER_NS)
              for begin, release in lookup_windows]
    key_rules = [refmodel.KeyRule(KEY_JITTER_NS, stalls) for _ in range(8)]
    clears = sorted(window[1] for window in core_windows + pin_windows)

    # when each copy seen left, the latest if the same bytes left twice
    sent_at = [{} for _ in range(8)]
    for egress in range(8):
        for frame in tx_seen[egress]:
            sent_at[egress][frame["data"]] = max(sent_at[egress].get(frame["data"], 0.0),
                                                 frame["time"])
    held = [[] for _ in range(8)]
    refusals = {"slot": 0, "key": 0, "either": 0, "spacing": 0,
                "ports": [{"slot": 0, "key": 0, "shortest": None, "most": 0} for _ in range(8)]}

    # frames in the order they ended
    frame_events = []
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            logged = rx[port].get(index)
            if not logged or "end" not in logged:
                continue
            frame_events.append((logged["end"], 1, "frame", (port, index)))
    for time, order, kind, index in timeline:
        frame_events.append((time, order, kind, index))
    frame_events.sort(key=lambda event: (event[0], event[1]))

    expected = [[] for _ in range(8)]
    expected_punts = []
    widen = defaultdict(lambda: [0, 0])
    loose = set()
    uncertain = 0
    unresolved = []
    seen_copies = [Counter(frame["data"] for frame in tx_seen[port]) for port in range(8)]
    seen_punts = Counter(punts_seen)
    if record["notes"].get("punts_followed"):
        config = check_host.follow_punts(router, seen_punts, config)
    readbacks = 0
    readback_errors = []
    decisions = {}
    admission_drops = Counter()

    for time, _, kind, item in frame_events:
        if kind == "table":
            step = record["steps"][item]
            for target, address, data in landed[item]:
                router.table_write(target, address, data)
            continue
        if kind == "table_read":
            info = record["steps"][item]["info"]
            router.table_accesses += info["words"]
            entry = steps.get(item)
            if not entry or entry[-1]["tries"] < 0:
                readback_errors.append(f"step {item} never ready")
                continue
            try:
                words = spi.table_words(entry[-1]["miso"], info["words"])
            except spi.ReplyError as error:
                readback_errors.append(f"step {item}: {error}")
                continue
            memory = router.tables.memory(info["target"])
            for offset, word in enumerate(words):
                address = info["address"] + offset
                if address in memory and memory[address] != word:
                    readback_errors.append(f"target {info['target']} {address:#x} reads {word:#x}, "
                                           f"model {memory[address]:#x}")
            readbacks += 1
            continue
        if kind == "queued_read":
            router.table_accesses += landing.get(item, record["steps"][item]["info"]["words"])
            continue
        if kind == "counter_clear":
            router.clear_counters()
            refusals["ports"] = [{"slot": 0, "key": 0, "shortest": None, "most": 0} for _ in range(8)]
            continue
        if kind == "port_mac":
            router.configure(port_mac=scenario.PORT_MACS)
            continue
        if kind == "punt_config":
            words = record["steps"][item]["info"]["words"]
            router.configure(punt_rate=words[0], punt_burst=words[1])
            continue
        if kind == "filter":
            check_filter.replay_write(router, record["steps"][item])
            continue
        if kind == "host_tx":
            check_host.replay_host_tx(router, record, item, expected, tx_seen)
            continue
        if kind == "reset_pin":
            router.clear_counters()
            refusals["ports"] = [{"slot": 0, "key": 0, "shortest": None, "most": 0} for _ in range(8)]
            router.configure(punt_rate=0x80, punt_burst=0x2000)
            router.port_mac = [bytes(6)] * 8
            router.table_accesses = 0
            router.reset_filters()
            key_rules = [refmodel.KeyRule(KEY_JITTER_NS, stalls) for _ in range(8)]
            continue

        port, index = item
        frame_record = record["frames"][port][index]
        data = bytes.fromhex(frame_record["data"])
        logged = rx[port][index]
        start, end = logged["start"], logged["end"]
        status = "rx_er" if frame_record["er_at"] >= 0 else "ok"

        # the key rule from the due times on the pins
        due = key_due(record, port, index, logged)
        keyed = not logged.get("cut") and refmodel.key_sent(data, status)
        key_outcomes = {"sent"}
        if keyed:
            rule = key_rules[port]
            key_outcomes = rule.offer(due)
            if key_outcomes == {"refused"}:
                refusals["spacing"] += 1
        keyed_status = status if "sent" in key_outcomes else "key_busy"
        key_wait = rule.wait_ns if keyed else 0

        # table states that the lookup may have seen; a key held through a
        # lookup stall is looked up after it
        takes = events["takes"][port] if events.get("takes") else None
        lookup_window = (lookup_from(data, logged, takes, due), end + LOOKUP_TO_NS + key_wait)
        reach = lookup_window[1]
        for begin, finish in stalls:
            if overlaps(lookup_window, (begin, finish)):
                reach = max(reach, finish + LOOKUP_TO_NS)
        first = sum(1 for snapshot in snapshots if snapshot[1] < lookup_window[0]) - 1
        last = sum(1 for snapshot in snapshots if snapshot[0] <= reach) - 1
        states = list(range(max(first, 0), last + 1))

        options = []
        if logged.get("cut"):
            options += [("abort", states[-1], False, False), (None, states[-1], True, False)]
        else:
            for state in states:
                options.append((keyed_status, state, False, False))
            window = (start - 1000, end + 1000)
            if any(overlaps(window, reset) for reset in port_windows[port]):
                options += [("abort", states[-1], False, False), (None, states[-1], True, False)]
            if any(overlaps(lookup_window, (reset[0], reset[1] + 1000))
                   for reset in lookup_windows) and "sent" in key_outcomes:
                options += [("lookup_abort", state, False, False) for state in states]
            cleared = max([time for time in clears if time <= start], default=float("-inf"))
            if slot_refusal_possible(held[port], start, cleared):
                options += [("no_context", states[-1], False, False)]
            if keyed and key_outcomes == {"sent", "refused"} or \
                    refmodel.classify(data, status) == refmodel.LOOKUP \
                    and key_rule_possible(held[port], start, end, stalls) \
                    and keyed_status != "key_busy":
                options += [("key_busy", state, False, False) for state in states]
            if any(overlaps((start - 1000, end + 20000), (reset[0], reset[1] + 1000))
                   for reset in core_windows):
                options += [(None, states[-1], True, False)]
                options += [(keyed_status, state, False, True) for state in states]
            if any(overlaps((start - 1000, end + 20000), reset) for reset in pin_windows):
                options += [(None, states[-1], True, False)]

        results_here = []
        for option_status, state, lost, partial in options:
            results_here.append(outcome(config, snapshots[state][2], port, data,
                                        option_status or "ok", lost=lost, partial=partial))

        fitting = [number for number, result in enumerate(results_here)
                   if fits(result, seen_copies, seen_punts, optional_ports)]
        if len(results_here) > 1:
            uncertain += 1
        if not fitting:
            unresolved.append((port, index, frame_record["label"]))
            fitting = [0]
        # prefer the outcome that explains the most of what was seen
        scores = observed_extra(results_here, seen_copies, seen_punts)
        best = max(fitting, key=lambda number: (scores[number], -number))
        chosen = results_here[best]
        option_status, state, lost, partial = options[best]

        # counters that the other fitting outcomes would give
        others = [results_here[number] for number in fitting if number != best
                  and scores[number] == scores[best]]
        for other in others:
            addresses = set(other.registers) | set(chosen.registers)
            for address in addresses:
                delta = other.registers.get(address, 0) - chosen.registers.get(address, 0)
                if delta < 0:
                    widen[address][0] += delta
                elif delta > 0:
                    widen[address][1] += delta
        if option_status == "abort" or any(options[number][0] == "abort" for number in fitting):
            loose.add(spi.rx_bytes(port))
        if keyed:
            taken = set()
            for number in fitting:
                if scores[number] != scores[best]:
                    continue
                kind = options[number][0]
                if kind == "key_busy":
                    taken.add("refused" if "refused" in key_outcomes else "skipped")
                else:
                    taken.add("sent" if kind in (status, "lookup_abort") else "skipped")
            try:
                rule.settle(taken)
            except ValueError:
                unresolved.append((port, index, f"{frame_record['label']}, key {sorted(taken)} "
                                                f"against the key rule's {sorted(key_outcomes)}"))

        # what this frame leaves for the slot and key rules of later frames
        ready = end + check_host.T_RETIRE_NS + key_wait
        for begin, finish in stalls:
            if overlaps((end, ready), (begin, finish)):
                ready = max(ready, finish + check_host.T_RETIRE_NS)
        sent = [sent_at[egress][copy] for egress, copy in chosen.copies.items()
                if copy in sent_at[egress]]
        kinds = {options[number][0] for number in fitting}
        if kinds & {"no_context", "key_busy"}:
            refusals["either" if {"no_context", "key_busy"} <= kinds
                     else "slot" if "no_context" in kinds else "key"] += 1
        tally = refusals["ports"][port]
        counted = min(len(data), refmodel.MAX_COUNTED)
        tally["most"] += max(counted if options[number][0] == "no_context"
                             else results_here[number].registers.get(spi.rx_bytes(port), 0)
                             for number in fitting)
        if "no_context" in kinds:
            tally["slot"] += 1
            tally["shortest"] = min(tally["shortest"] or counted, counted)
        if "key_busy" in kinds:
            tally["key"] += 1
        held[port].append({
            "start": start, "end": end, "ready": ready, "sent": min(sent) if sent else None,
            "holds": any(options[number][0] != "no_context" and not options[number][2]
                         for number in fitting),
            "keyed": refmodel.key_sent(data) and bool(kinds - {"no_context", "key_busy", None})})

        decisions[(port, index)] = {"options": len(options), "status": option_status,
                                    "fitting": kinds, "lost": lost, "partial": partial,
                                    "copies": dict(chosen.copies), "label": frame_record["label"],
                                    "seen": all(seen_copies[egress][data] > 0
                                                for egress, data in chosen.copies.items())}
        if lost:
            continue
        saved = router.tables
        router.tables = snapshots[state][2]
        kept = check_filter.configure(router, snapshots[state][2])
        before = [len(router.egress[egress]) for egress in range(8)]
        punts_before = len(router.punts)
        router.receive(port, data, max(int(time), router._time), option_status)
        router.tables = saved
        check_filter.configure(router, kept)
        for egress in range(8):
            for sent in router.egress[egress][before[egress]:]:
                if (partial or egress in optional_ports) and seen_copies[egress][bytes(sent)] == 0:
                    if egress in optional_ports and not partial:
                        admission_drops[egress] += 1
                    continue
                expected[egress].append(sent)
        for punt in router.punts[punts_before:]:
            key = (punt[0], punt[1], bytes(punt[2]))
            if partial and seen_punts[key] == 0:
                continue
            # a core reset empties the punt memory
            if seen_punts[key] == 0 and any(reset[0] > time for reset in core_windows):
                continue
            expected_punts.append(key)

    if readbacks or readback_errors:
        results.check("table-readback", not readback_errors,
                      f"{len(readback_errors)} differ: " + "; ".join(readback_errors[:6]))
    results.check("outcomes-explained", not unresolved,
                  "; ".join(f"port {port} frame {index} ({label})"
                            for port, index, label in unresolved[:10])
                  + (f" and {len(unresolved) - 10} more" if len(unresolved) > 10 else ""))
    return (router, expected, expected_punts, widen, loose, uncertain, decisions, admission_drops,
            refusals)


# checks

def check_run(run, name, results_path):
    results = Results(name, results_path)
    record = json.loads((run / "scenario.json").read_text())
    try:
        events = read_events(run)
        rx = read_rx(run)
        tx, glitches = read_tx(run)
        steps, punts = read_spi(run)
    except (OSError, ValueError, IndexError) as error:
        results.check("logs", False, str(error))
        results.write()
        return 1

    finished = events["end"] is not None and not events["errors"]
    problems = list(events["errors"]) or ([] if events["end"] is not None else ["no END in events.log"])
    exit_path = run / "sim.rc"
    if exit_path.exists() and exit_path.read_text().strip() != "0":
        finished = False
        problems.append(f"simulator exit {exit_path.read_text().strip()}")
    results.check("ran", finished, "; ".join(problems))

    for bank in ("a", "b"):
        flags = events["sram"].get(bank)
        results.check(f"sram-{bank}-flags", flags is not None and not any(flags[:4]),
                      "contention, unwritten reads, control, write data = "
                      + (" ".join(map(str, flags[:4])) if flags else "missing"))
        clashes = flags[6] if flags and len(flags) > 6 else None
        results.check(f"sram-{bank}-fpga-contention", clashes == 0,
                      f"{clashes} episodes of SRAM and FPGA both driving at the FPGA pads")

    # every host step ran and every wait was met
    missing = [index for index, step in enumerate(record["steps"])
               if step["kind"] not in ("wait", "until", "after", "end") and index not in steps]
    results.check("program-complete", not missing,
                  f"{len(missing)} steps never ran, first {missing[:5]}")
    failed_waits = []
    for index, step in enumerate(record["steps"]):
        for entry in steps.get(index, []):
            if "ok" in entry and not entry["ok"]:
                failed_waits.append(f"step {index} {step['kind']} {step['info'].get('label', '')}")
            if entry.get("tries", 1) < 0:
                failed_waits.append(f"step {index} fetch never ready")
    results.check("host-waits", not failed_waits, "; ".join(failed_waits[:6]))

    flagged = [index for index, entries in steps.items() for entry in entries
               if "miso" in entry and len(entry["miso"]) > 1 and entry["miso"][1] & 0x0C
               and index not in record["notes"].get("flagged_steps", ())]
    results.check("host-no-overflow-or-bad-command", not flagged,
                  f"OVERFLOW or BAD_CMD shown from step {min(flagged) if flagged else 0} on, "
                  f"{len(flagged)} transfers")
    sync_bad = [index for index, entries in steps.items() for entry in entries
                if "miso" in entry and entry["miso"][:1] not in (b"\xa5", b"")]
    results.check("miso-sync", not sync_bad, f"MISO byte 0 not 0xA5 in steps {sync_bad[:6]}")

    # all stimulus sent
    unsent = [(port, index) for port in range(8) for index in range(len(record["frames"][port]))
              if "end" not in rx[port].get(index, {})]
    results.check("stimulus-sent", not unsent, f"{len(unsent)} frames never sent, first {unsent[:4]}")

    # transmit framing
    framing = []
    core_windows = [window for window in intervals(events["resets"].get("core", []))
                    if window[0] > 2000]
    for port in range(8):
        for number, frame in enumerate(tx[port]):
            # a core reset stops transmit at once, also inside a preamble
            cut = any(window[0] - 20000 <= frame["time"] <= window[1] for window in core_windows)
            if frame["preamble_bad"] and not cut:
                framing.append(f"port {port} frame {number}: preamble")
            if number and frame["gap"] < scenario.GAP_BYTES:
                framing.append(f"port {port} frame {number}: gap {frame['gap']}")
    cut_on_wire = []
    observed = [[] for _ in range(8)]
    for port in range(8):
        for frame in tx[port]:
            good = packets.fcs_ok(frame["data"]) and not frame["tx_er"]
            near_reset = any(window[0] - 20000 <= frame["time"] <= window[1]
                             for window in core_windows)
            if not good and near_reset:
                cut_on_wire.append((port, frame["time"]))
                continue
            if frame["tx_er"]:
                framing.append(f"port {port} at {frame['time']:.0f} ns: TX_ER")
            observed[port].append(frame)
    framing += [f"port {port} at {time:.0f} ns: TX_ER without TX_EN" for port, time in glitches]
    results.check("tx-framing", not framing, "; ".join(framing[:6]))
    active = events["txactive"]
    results.check("tx-idle-at-end", active is not None and set(active) == {"0"},
                  f"transmit ports mid-frame at the end: {active}")

    # punt memory contents
    punts_seen = []
    punt_errors = []
    for punt in punts:
        status = punt["status"]
        length = status & 0x7FF
        if not punt["complete"] or len(punt["data"]) < length:
            punt_errors.append(f"punt read incomplete at {punt['time']:.0f} ns")
            continue
        punts_seen.append((status >> 16 & 7, status >> 19 & 0x1F, punt["data"][:length]))
    drained = [entry for index, step in enumerate(record["steps"])
               if step["kind"] == "punt_drain" for entry in steps.get(index, [])]
    if drained and drained[-1]["last_status"] >> 24:
        punt_errors.append("punt queue not empty after the drain")

    tx_seen = [[frame for frame in observed[port]] for port in range(8)]
    (router, expected, expected_punts, widen, loose, uncertain, decisions, admission_drops,
     refusals) = replay(record, rx, steps, events, tx_seen, punts_seen, results)

    # egress frames
    actual = {port: [frame["data"] for frame in observed[port]] for port in range(8)}
    report = refmodel.check_order(actual, {port: expected[port] for port in range(8)})
    for port in range(8):
        port_report = report.ports[port]
        detail = (f"{port_report.matched} matched, {len(port_report.missing)} missing, "
                  f"{len(port_report.extra)} extra, {len(port_report.corrupted)} corrupted, "
                  f"{len(port_report.violations)} out of order")
        results.check(f"egress-port{port}", port_report.ok, "" if port_report.ok else detail)
    (run / "order_report.txt").write_text(str(report) + "\n")

    # punted frames
    expected_counter = Counter(expected_punts)
    seen_counter = Counter(punts_seen)
    missing_punts = expected_counter - seen_counter
    extra_punts = seen_counter - expected_counter
    detail = ""
    if missing_punts or extra_punts or punt_errors:
        detail = (f"{sum(missing_punts.values())} missing, {sum(extra_punts.values())} extra; "
                  + "; ".join(punt_errors[:3])
                  + "".join(f"; missing port {port} reason {reason} {len(data)} bytes"
                            for port, reason, data in list(missing_punts)[:3])
                  + "".join(f"; extra port {port} reason {reason} {len(data)} bytes"
                            for port, reason, data in list(extra_punts)[:3]))
    results.check("punts", not (missing_punts or extra_punts or punt_errors), detail)
    order_bad = []
    for port in range(8):
        seen_order = [punt for punt in punts_seen if punt[0] == port and punt in expected_counter]
        wanted_order = [punt for punt in expected_punts if punt[0] == port and punt in seen_counter]
        if seen_order != wanted_order:
            order_bad.append(port)
    results.check("punt-order", not order_bad, f"ports {order_bad} out of arrival order")

    # counters and registers read at the end
    final = {}
    for index, step in enumerate(record["steps"]):
        if step["kind"] == "reg_read" and step["info"].get("label") == "final" and steps.get(index):
            miso = steps[index][-1]["miso"]
            for word in range(step["info"]["words"]):
                final[step["info"]["address"] + word] = int.from_bytes(
                    miso[2 + 4 * word:6 + 4 * word], "big")
    tx_totals = [(len(observed[port]), sum(len(frame["data"]) for frame in observed[port]))
                 for port in range(8)]
    model = router.registers()
    for port in record["notes"].get("admission_ports", ()):
        model[spi.admit_drop(port)] = admission_drops[port]
        model[spi.tx_frames(port)] = tx_totals[port][0]
        model[spi.tx_bytes(port)] = tx_totals[port][1] & 0xFFFFFFFF
        model[spi.tx_bytes(port) + 1] = tx_totals[port][1] >> 32
    # a byte counter is read as low and high words
    counter_errors = []
    for address in sorted(final):
        value = final[address]
        if address in (spi.HOST_STATUS, spi.DOMAIN_STATUS, spi.COUNTER_HI, spi.PUNT_STATUS,
                       spi.PUNT_DATA, spi.MDIO_CTRL, spi.MDIO_DATA):
            continue
        if address == spi.TABLE_STATUS:
            wanted = model[address]
            if value & ~0x3 != wanted:
                counter_errors.append(f"TABLE_STATUS {value:#010x}, model {wanted:#010x}")
            continue
        wanted = model.get(address, 0)
        low, high = widen[address] if address in widen else (0, 0)
        if address in loose:
            low -= wanted
        if not wanted + low <= value <= wanted + high:
            counter_errors.append(f"{address:#06x} reads {value}, model {wanted}"
                                  + (f" ({wanted + low} to {wanted + high})" if low or high else ""))
    for port in range(8):
        frames, octets = tx_totals[port]
        counted = final.get(spi.tx_frames(port))
        if counted is not None and counted != frames:
            counter_errors.append(f"TX_FRAMES[{port}] {counted}, {frames} seen on the pins")
        counted_bytes = final.get(spi.tx_bytes(port))
        if counted_bytes is not None and counted_bytes != octets:
            counter_errors.append(f"TX_BYTES[{port}] {counted_bytes}, {octets} seen on the pins")
    # A refused frame adds NO_CONTEXT and no bytes, so every NO_CONTEXT beyond
    # those that the key rule can explain must leave its bytes out of
    # RX_BYTES, below what the allowed outcomes add up to with every frame in
    # its slot. The byte ranges of single counters cannot see this.
    short = []
    for port in range(8):
        tally = refusals["ports"][port]
        address = spi.rx_bytes(port)
        observed_nc = final.get(spi.rx_reason(port, refmodel.NO_CONTEXT))
        if not tally["slot"] or address in loose or observed_nc is None or address not in final:
            continue
        refused = max(0, observed_nc - tally["key"])
        if tally["most"] - final[address] < refused * tally["shortest"]:
            short.append(f"port {port}: {observed_nc} NO_CONTEXT, at most {tally['key']} by the key "
                         f"rule, but RX_BYTES {final[address]} is only "
                         f"{tally['most'] - final[address]} below its most")
    results.check("no-context-bytes", len(final) > 0 and not short, "; ".join(short[:4]))
    results.check("counters-read", len(final) > 0, "no final register read")
    results.check("counters", len(final) > 0 and not counter_errors,
                  f"{len(counter_errors)} differ: " + "; ".join(counter_errors[:8]))
    (run / "counters_report.txt").write_text("\n".join(counter_errors) + "\n")

    # register reads with fixed expected values
    for index, step in enumerate(record["steps"]):
        wanted = step["info"].get("expect")
        if step["kind"] != "reg_read" or wanted is None:
            continue
        entry = steps.get(index)
        words = []
        if entry and entry[-1]["tries"] > 0:
            miso = entry[-1]["miso"]
            words = [int.from_bytes(miso[2 + 4 * word:6 + 4 * word], "big")
                     for word in range(step["info"]["words"])]
        masks = step["info"].get("mask") or [0xFFFFFFFF] * len(wanted)
        ok = len(words) == len(wanted) and all(
            word & mask == value & mask for word, value, mask in zip(words, wanted, masks))
        results.check(f"read-{step['info']['label']}", ok,
                      "" if ok else f"read {[hex(word) for word in words]}, "
                                    f"expected {[hex(value) for value in wanted]}")

    results.notes = {"uncertain": uncertain, "cut_on_wire": len(cut_on_wire)}
    extra_checks(run, record, rx, observed, steps, events, results, router, decisions)
    results.write()
    summary = (f"{name}: {sum(len(frames) for frames in record['frames'])} frames in, "
               f"{sum(len(frames) for frames in observed)} out, {len(punts_seen)} punted, "
               f"{uncertain} with more than one allowed outcome, "
               f"NO_CONTEXT {refusals['slot']} for a slot, {refusals['key']} by the key rule, "
               f"{refusals['either']} either, end at {events['end'] or 0:.0f} ns")
    print(summary)
    (run / "summary.txt").write_text(summary + "\n")
    return 0


def extra_checks(run, record, rx, observed, steps, events, results, router, decisions):
    """Scenario checks named in scenario.json."""
    for check in record["checks"]:
        kind = check[0]
        if kind == "latency":
            _, label, source_port, egress_port, limit_ns = check
            by_data = {}
            for frame in observed[egress_port]:
                by_data.setdefault(frame["data"][14:], frame["time"])
            worst = 0.0
            missing = 0
            for index, frame in enumerate(record["frames"][source_port]):
                if frame["label"] != label:
                    continue
                logged = rx[source_port].get(index, {})
                body = bytes.fromhex(frame["data"])
                if "start" not in logged:
                    missing += 1
                    continue
                sent = [data for data in (row["data"] for row in observed[egress_port])
                        if data[26:-4] == body[26:-4]]
                if not sent:
                    missing += 1
                    continue
                time = next(row["time"] for row in observed[egress_port]
                            if row["data"][26:-4] == body[26:-4])
                worst = max(worst, time - logged["start"])
            results.check(f"latency-{label}", missing == 0 and worst <= limit_ns,
                          f"worst {worst:.0f} ns against {limit_ns} ns, {missing} frames not seen")
            results.notes[f"latency-{label}"] = worst
        elif kind == "keyfirst":
            _, label, domains = check
            windows = []
            for name in domains:
                windows += [window for window in intervals(events["resets"].get(name, []))
                            if window[0] > 2000]
            hits = 0
            for start, release in windows:
                if any(release <= time <= release + 3000 for _, time in events["keyfirst"]):
                    hits += 1
            results.check(f"key-after-reset-{label}", windows and hits == len(windows),
                          f"{hits} of {len(windows)} resets had a key accepted as key_ready rose")
        elif kind == "register_range":
            _, label, address, low, high = check
            value = None
            for index, step in enumerate(record["steps"]):
                if step["kind"] == "reg_read" and step["info"].get("label") == "final" \
                        and step["info"]["address"] <= address < step["info"]["address"] \
                        + step["info"]["words"] and steps.get(index):
                    miso = steps[index][-1]["miso"]
                    offset = address - step["info"]["address"]
                    value = int.from_bytes(miso[2 + 4 * offset:6 + 4 * offset], "big")
            results.check(f"range-{label}", value is not None and low <= value <= high,
                          f"read {value}, allowed {low} to {high}")
        elif kind == "table_readback":
            _, label, words = check
            image = {(target, address): data for target, address, data in words}
            wrong = []
            for index, step in enumerate(record["steps"]):
                if step["kind"] != "table_read" or step["info"].get("label") != label:
                    continue
                entry = steps.get(index)
                if not entry or entry[-1]["tries"] < 0:
                    wrong.append(f"step {index} not read")
                    continue
                values = spi.table_words(entry[-1]["miso"], step["info"]["words"])
                for offset, value in enumerate(values):
                    key = (step["info"]["target"], step["info"]["address"] + offset)
                    if key in image and image[key] != value:
                        wrong.append(f"{key[0]}:{key[1]:#x} reads {value:#x}, "
                                     f"expected {image[key]:#x}")
            results.check(f"readback-{label}", not wrong, "; ".join(wrong[:6]))
        elif kind == "table_batch":
            pass
        elif kind == "batch_outcome":
            _, label, before, after, count, expect, first, last = check
            words = []
            for index in (before, after):
                entry = steps.get(index)
                words.append(int.from_bytes(entry[-1]["miso"][2:6], "big")
                             if entry and entry[-1].get("tries", -1) > 0 else None)
            if None in words:
                results.check(f"batch-{label}", False, "TABLE_STATUS not read")
                continue
            done = (words[1] >> 16) - (words[0] >> 16) & 0xFFFF
            aborted = words[1] >> 8 & 0xFF
            flag = bool(words[1] & 2)
            if expect == "abort":
                # The reset must end one of accesses first to last - 1 (the
                # read-back), which the tail writes wait behind. The counts do
                # not show which accesses completed; the read-back of the
                # table words does.
                ok = first <= done < last and flag and aborted == count - done
            else:
                ok = done == count and not flag and aborted == 0
            results.check(f"batch-{label}", ok,
                          f"{done} of {count} completed, {aborted} aborted, abort flag {int(flag)}, "
                          f"expected {expect}" + (f" with {first} to {last - 1} completed"
                                                  if expect == "abort" else ""))
        elif kind == "all_forwarded":
            _, label, minimum = check
            chosen = [decision for decision in decisions.values() if decision["label"] == label]
            bad = [decision for decision in chosen
                   if decision["lost"] or decision["partial"] or decision["status"] not in ("ok",)
                   or not decision["copies"] or not decision["seen"]]
            results.check(f"forwarded-{label}", len(chosen) >= minimum and not bad,
                          f"{len(chosen)} frames, {len(bad)} not forwarded whole")
        elif kind == "no_refusal":
            # NO_CONTEXT must not even be an allowed outcome for the frames
            # of well-behaved ports, so that a lost frame there is never
            # explained as a refusal
            _, ports, labels = check
            chosen = [(port, index, decision) for (port, index), decision in sorted(decisions.items())
                      if port in ports or decision["label"] in labels]
            allowed = [f"port {port} frame {index} ({decision['label']})"
                       for port, index, decision in chosen
                       if decision["fitting"] & {"no_context", "key_busy"}]
            results.check("no-refusal-allowed", bool(chosen) and not allowed,
                          f"{len(allowed)} of {len(chosen)} frames may have NO_CONTEXT: "
                          + "; ".join(allowed[:6]))
        elif kind == "slot_refusals_counted":
            slot_refusals_counted(check, record, rx, steps, results)
        elif kind == "rate":
            _, label, minimum = check
            lines = []
            worst = None
            for port in range(8):
                starts = [rx[port][index]["start"] for index, frame in enumerate(record["frames"][port])
                          if frame["label"] == label and "start" in rx[port].get(index, {})]
                copies = [data for (source, _), decision in decisions.items()
                          if source == port and decision["label"] == label
                          for data in decision["copies"].values()]
                wanted = set(copies)
                times = sorted(frame["time"] for egress in range(8) for frame in observed[egress]
                               if frame["data"] in wanted)
                if len(starts) < 2 or len(times) < 2:
                    worst = 0.0
                    continue
                rate_in = (len(starts) - 1) / (starts[-1] - starts[0]) * 1000
                rate_out = (len(times) - 1) / (times[-1] - times[0]) * 1000
                lines.append(f"port {port} {rate_in:.4f} in, {rate_out:.4f} out")
                worst = rate_out if worst is None else min(worst, rate_out)
            results.notes[f"rate-{label}"] = lines
            (run / f"rate_{label}.txt").write_text("Mframes/s per port\n" + "\n".join(lines) + "\n")
            results.check(f"rate-{label}", worst is not None and worst >= minimum,
                          f"slowest egress {worst} Mframes/s against {minimum}")
        elif kind == "cut":
            _, port = check
            cuts = sum(1 for entry in rx[port].values() if entry.get("cut"))
            results.check(f"cut-mid-frame-port{port}", cuts > 0, "no frame was cut on the wire")
        elif kind == "sg_order":
            _, label, source, group, first_port, second_port, egress = check
            sequence = []
            for frame in observed[egress]:
                data = frame["data"]
                if packets.parse_sg(data) != (source, group):
                    continue
                sequence.append(data)
            firsts = [number for number, data in enumerate(sequence)
                      if any(decision["copies"].get(egress) == data
                             for (port, _), decision in decisions.items() if port == first_port)]
            seconds = [number for number, data in enumerate(sequence)
                       if any(decision["copies"].get(egress) == data
                              for (port, _), decision in decisions.items() if port == second_port)]
            ok = bool(firsts) and bool(seconds) and max(firsts) < min(seconds)
            results.check(f"order-{label}", ok,
                          f"{len(firsts)} frames from port {first_port}, {len(seconds)} from "
                          f"port {second_port}; last of the first at {max(firsts or [-1])}, "
                          f"first of the second at {min(seconds or [-1])}")
        elif kind == "admission_drops":
            _, port = check
            value = None
            for index, step in enumerate(record["steps"]):
                info = step["info"]
                if step["kind"] == "reg_read" and info.get("label") == "final" and steps.get(index) \
                        and info["address"] <= spi.admit_drop(port) < info["address"] + info["words"]:
                    offset = spi.admit_drop(port) - info["address"]
                    value = int.from_bytes(steps[index][-1]["miso"][2 + 4 * offset:6 + 4 * offset], "big")
            results.check(f"admit-drop-port{port}", bool(value), f"ADMIT_DROP[{port}] reads {value}")
        elif kind == "first_bit_latency":
            import check_latency
            check_latency.extra_check(check, run, record, rx, observed, results)
        elif kind in check_host.CHECKS:
            check_host.CHECKS[kind](check, {
                "run": run, "record": record, "rx": rx, "observed": observed, "steps": steps,
                "events": events, "results": results, "router": router})
        elif kind in check_admission.KINDS:
            check_admission.extra_check(check, run, record, rx, observed, steps, events, results)
        elif kind.startswith("replicated_"):
            import check_rate
            check_rate.extra_check(check, run, record, rx, observed, steps, events, results)
        elif kind == "key_rule":
            import check_keyrule
            check_keyrule.extra_check(check, run, record, rx, observed, steps, events, results)
        elif kind == "key_spacing":
            import check_keyrule
            check_keyrule.spacing_check(check, record, observed, events, steps, results, decisions)
        elif kind.startswith("filter_"):
            check_filter.extra_check(check, run, record, rx, observed, steps, events, results, router,
                                     decisions)
        elif kind == "punt_ports":
            import check_punt_ports
            check_punt_ports.extra_check(check, run, record, rx, steps, events, results)
        else:
            results.check(f"unknown-check-{kind}", False)


def labelled_reads(record, steps, label):
    """Words of the register reads of one label, and the time of the last."""
    words, time = {}, None
    for index, step in enumerate(record["steps"]):
        if step["kind"] != "reg_read" or step["info"].get("label") != label or not steps.get(index):
            continue
        entry = steps[index][-1]
        if entry.get("tries", 1) < 0:
            continue
        for word in range(step["info"]["words"]):
            words[step["info"]["address"] + word] = int.from_bytes(
                entry["miso"][2 + 4 * word:6 + 4 * word], "big")
        time = entry["time"] if time is None else max(time, entry["time"])
    return words, time


def slot_refusals_counted(check, record, rx, steps, results):
    """NO_CONTEXT counted for the refusals of one port's frames of a label.

    A refused frame adds no bytes and no other reason, so the port's
    refusals between two reads of its reason counters are its frames less
    the rise of its other reasons. Exact asks for every refusal counted,
    otherwise none may be counted twice. The port must send nothing else
    between the reads.
    """
    _, port, label, before, after, exact, minimum = check
    name = f"slot-refusals-counted-port{port}-{label}"
    reasons = [spi.rx_reason(port, reason) for reason in range(23)]
    first, first_time = labelled_reads(record, steps, before) if before else ({}, 0.0)
    last, last_time = labelled_reads(record, steps, after)
    missing = [address for address in reasons
               if address not in last or (before and address not in first)]
    if missing or last_time is None or first_time is None:
        results.check(name, False, f"counters not read: {len(missing)} words missing")
        return
    indices = [index for index, frame in enumerate(record["frames"][port]) if frame["label"] == label]
    others = [index for index, frame in enumerate(record["frames"][port])
              if frame["label"] != label and first_time < rx[port].get(index, {}).get("start", -1)
              < last_time]
    ended = [rx[port][index]["end"] for index in indices if "end" in rx[port].get(index, {})]
    starts = [rx[port][index]["start"] for index in indices if "start" in rx[port].get(index, {})]
    if len(ended) != len(indices) or not indices or others \
            or min(starts) < first_time or max(ended) > last_time:
        results.check(name, False, f"{len(ended)} of {len(indices)} frames sent, {len(others)} "
                                   f"others between the reads, or the frames not between them")
        return
    rise = {address: (last[address] - first.get(address, 0)) & 0xFFFFFFFF for address in reasons}
    counted = rise[spi.rx_reason(port, refmodel.NO_CONTEXT)]
    stored = sum(value for address, value in rise.items()
                 if address != spi.rx_reason(port, refmodel.NO_CONTEXT))
    refused = len(indices) - stored
    ok = refused >= minimum and (counted == refused if exact else 0 <= counted <= refused)
    detail = (f"{len(indices)} frames, {stored} stored, {refused} refused, {counted} counted as "
              f"NO_CONTEXT, at least {minimum} refusals and "
              + ("every one counted" if exact else "none counted twice") + " wanted")
    print(f"port {port} {label}: {detail}")
    results.check(name, ok, detail)


def main():
    run = Path(sys.argv[1])
    name = sys.argv[2]
    results_path = sys.argv[3] if len(sys.argv) > 3 else None
    import check_rx  # noqa: E402
    if check_rx.own_run(run):
        return check_rx.check_run(run, name, results_path)
    if check_admission.own_run(run):
        return check_admission.check_run(run, name, results_path)
    if check_host.own_run(run):
        return check_host.check_mac_run(run, name, results_path)
    return check_run(run, name, results_path)


if __name__ == "__main__":
    sys.exit(main())
