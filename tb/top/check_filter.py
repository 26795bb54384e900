"""Top-level checks of the TTL and scope filters.

check.py replays every write to TTL_THRESHOLD and SCOPE_BOUNDARY with the
table snapshots, so each frame is judged against the filter registers that
its lookup could have seen, and it calls the scenario checks of kind
filter_* here. Those rest on filter_probe.log, which tb_filter_probe.v
writes: the clk_core cycle of every filter register change, of every key
that the lookup unit took and of the first cycle after every domain reset.
"""

from collections import Counter, defaultdict

from mfib import packets, refmodel, scenario, spi

FIRST = spi.ttl_threshold(0)
LAST = spi.scope_boundary(refmodel.BOUNDARIES - 1)
T_FILTER_CYCLES = 125
KIND_ABORT = refmodel.KIND_CODES["ABORT"]
# probe domains: receive ports 0 to 7, then these
DOMAINS = {**{f"port{port}": port for port in range(8)},
           "core": 8, "lookup": 9, "sram_a": 10, "sram_b": 11}
# a key is taken from KEY_FROM_NS of check.py after its frame's start, and
# well within this after its last byte
TAKE_NS = 60_000
# A frame that a reset may have cut short is left to the replay of check.py:
# a port reset about its own frame, a lookup or SRAM reset while its key is
# out, and a core reset from its first byte until its copies have left.
RESET_REACH_NS = 20_000


# replay

class FilteredTables(refmodel.Tables):
    """Table words with the filter registers that stood with them."""

    def __init__(self, top=None, bank_a=None, bank_b=None, thresholds=None, boundaries=None):
        super().__init__(top, bank_a, bank_b)
        self.thresholds = list(thresholds or [0] * refmodel.PORTS)
        self.boundaries = list(boundaries or [0] * refmodel.BOUNDARIES)

    def copy(self):
        return FilteredTables(self.top, self.bank_a, self.bank_b, self.thresholds, self.boundaries)


def filter_words(step):
    """(address, word) of every filter register that a REG_WRITE step writes."""
    info = step["info"]
    if step["kind"] != "reg_write":
        return []
    return [(info["address"] + offset, word) for offset, word in enumerate(info["words"])
            if FIRST <= info["address"] + offset <= LAST]


def snapshots(tables, step, time, landing_ns):
    """One snapshot after each register of a filter write, because the words of
    one transfer act one by one; tables takes the registers of the last."""
    model = refmodel.Router()
    configure(model, tables)
    taken = []
    for address, word in filter_words(step):
        model.register_write(address, word)
        tables.thresholds = list(model.ttl_threshold)
        tables.boundaries = list(model.scope_boundary)
        taken.append((time, time + landing_ns, tables.copy()))
    return taken


def configure(router, tables):
    """Give a router the filter registers of a snapshot, and return the ones it had."""
    kept = FilteredTables(thresholds=router.ttl_threshold, boundaries=router.scope_boundary)
    router.ttl_threshold = list(getattr(tables, "thresholds", [0] * refmodel.PORTS))
    router.scope_boundary = list(getattr(tables, "boundaries", [0] * refmodel.BOUNDARIES))
    return kept


def replay_write(router, step):
    for address, word in filter_words(step):
        router.register_write(address, word)


# probe log

def boundary_words(ranges, masks, ports):
    """SCOPE_BOUNDARY words equal to the decoded fields, or None for a mask that no length gives."""
    words = []
    for index in range(refmodel.BOUNDARIES):
        mask = masks >> 8 * index & 0xFF
        length = 8 + bin(mask).count("1")
        if mask != 0xFF << (16 - length) & 0xFF:
            return None
        words.append((ports >> 8 * index & 0xFF) << 24 | length << 16 | (ranges >> 8 * index & 0xFF))
    return words


def read_probe(run):
    """States (first cycle, time, thresholds, boundaries), resets and takes of the probe log."""
    path = run / "filter_probe.log"
    states = [(0, 0.0, [0] * refmodel.PORTS, [0] * refmodel.BOUNDARIES)]
    resets = []
    keys = [[] for _ in range(8)]
    results = [[] for _ in range(8)]
    bad_masks = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "W" and len(fields) == 7:
            cycle, time = int(fields[1]), float(fields[2]) / 1000
            threshold = int(fields[3], 16)
            boundaries = boundary_words(int(fields[4], 16), int(fields[5], 16), int(fields[6], 16))
            if boundaries is None:
                bad_masks.append(f"cycle {cycle}: mask {fields[5]}")
                boundaries = states[-1][3]
            states.append((cycle, time, [threshold >> 8 * port & 0xFF for port in range(8)],
                           boundaries))
        elif fields[0] == "R" and len(fields) == 4:
            resets.append((int(fields[1]), int(fields[2]), float(fields[3]) / 1000))
        elif fields[0] == "K" and len(fields) == 5:
            key = int(fields[4], 16)
            keys[int(fields[3])].append({
                "cycle": int(fields[1]), "time": float(fields[2]) / 1000, "seq": key >> 72 & 7,
                "ttl": key >> 64 & 0xFF, "source": key >> 32 & 0xFFFFFFFF,
                "group": key >> 4 & 0x0FFFFFFF})
        elif fields[0] == "L" and len(fields) == 4:
            word = int(fields[3], 16)
            results[word >> 17].append({"cycle": int(fields[1]), "seq": word >> 14 & 7,
                                        "kind": word >> 11 & 7})
        else:
            raise ValueError(f"filter_probe.log: unparsed line {line!r}")
    # a key's result comes before the next key of its slot, if at all
    for port in range(8):
        following = {}
        for key in reversed(keys[port]):
            key["until"] = following.get(key["seq"], float("inf"))
            following[key["seq"]] = key["cycle"]
        for key in keys[port]:
            key["kind"] = next((result["kind"] for result in results[port]
                                if result["seq"] == key["seq"]
                                and key["cycle"] < result["cycle"] < key["until"]), None)
    return {"states": states, "resets": resets, "keys": keys, "bad_masks": bad_masks}


# outcomes

def table_image(record):
    tables = refmodel.Tables()
    for step in record["steps"]:
        if step["kind"] == "table_write":
            for target, address, data in step["info"]["records"]:
                tables.write(target, address, data)
    return tables


def outcome(tables, thresholds, boundaries, port, frame):
    """Copies and punt of one frame under one filter state: ({egress: bytes}, punt or None)."""
    router = refmodel.Router(tables=tables, port_mac=scenario.PORT_MACS, punt_rate=0xFFFF,
                             punt_burst=0xFFFFFF, ttl_threshold=thresholds,
                             scope_boundary=boundaries)
    router.receive(port, frame, 0)
    copies = {egress: bytes(router.egress[egress][0]) for egress in range(8) if router.egress[egress]}
    punt = router.punts[0] if router.punts else None
    return copies, punt


def seen_outcome(port, frame, tx_seen, punts_seen):
    """What the pins and the punt memory show of one frame: its copies and punt."""
    copies = {}
    for egress in range(8):
        wire = refmodel.rewrite(frame, scenario.PORT_MACS[egress])
        if tx_seen[egress][wire]:
            copies[egress] = wire
    punt = next(((port, reason, bytes(frame)) for reason in (refmodel.FWD,) + tuple(refmodel.PUNTED_REASONS)
                 if punts_seen[(port, reason, bytes(frame))]), None)
    return copies, punt


def match_takes(record, rx, keys, decisions):
    """The probe's take of every frame that reached lookup whole, by (port, index).

    A key is the one of the latest earlier frame of its port with the same
    S, G and TTL; scenarios vary the TTL from frame to frame so that this
    names one frame.
    """
    from check import KEY_FROM_NS

    takes = {}
    for port in range(8):
        frames = []
        for index, frame in enumerate(record["frames"][port]):
            logged = rx[port].get(index, {})
            decision = decisions.get((port, index))
            if "end" not in logged or decision is None:
                continue
            data = bytes.fromhex(frame["data"])
            if refmodel.classify(data) != refmodel.LOOKUP:
                continue
            source, group = packets.parse_sg(data)
            frames.append((logged["start"], logged["end"], index,
                           (data[22], source, group & 0x0FFFFFFF)))
        for key in keys[port]:
            wanted = (key["ttl"], key["source"], key["group"])
            best = None
            for start, end, index, identity in frames:
                if identity == wanted and start + KEY_FROM_NS <= key["time"] <= end + TAKE_NS:
                    best = index
            if best is not None:
                takes[(port, best)] = key
    return takes


def state_span(states, first_cycle, last_cycle):
    """Indices of the states that stood in some cycle of [first_cycle, last_cycle]."""
    span = []
    for number, state in enumerate(states):
        ends = states[number + 1][0] - 1 if number + 1 < len(states) else float("inf")
        if state[0] <= last_cycle and ends >= first_cycle:
            span.append(number)
    return span


def reset_windows(events):
    """Windows of the core resets, the lookup and SRAM resets and each port's own, after the reset pin."""
    from check import intervals, port_intervals

    def after_pin(windows):
        return [window for window in windows if window[0] > 2000]

    lookup = []
    for name in ("lookup", "sram_a", "sram_b"):
        lookup += after_pin(intervals(events["resets"].get(name, [])))
    ports = [after_pin(windows) for windows in port_intervals(events["ports"])]
    return after_pin(intervals(events["resets"].get("core", []))), lookup, ports


def overlaps_any(span, windows):
    return any(window[0] <= span[1] and span[0] <= window[1] for window in windows)


def changeover(check, context):
    """Each frame matches a filter state that stood between its take and
    t_FILTER later, and the states used by the frames of one (S,G) never go
    back, so a change takes effect once per stream and in order."""
    _, label = check
    record, rx, results = context["record"], context["rx"], context["results"]
    core, lookup, own = reset_windows(context["events"])
    probe = context["probe"]
    states = probe["states"]
    tables = table_image(record)
    tx_seen = [Counter(frame["data"] for frame in context["observed"][egress]) for egress in range(8)]
    punts_seen = Counter(context["punts"])
    takes = match_takes(record, rx, probe["keys"], context["decisions"])

    unexplained, judged, untaken, switching, near_reset, refused = [], 0, 0, 0, 0, 0
    streams = defaultdict(list)
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            if frame["label"] != label:
                continue
            decision = context["decisions"].get((port, index))
            if decision is None or decision["lost"] or decision["partial"] \
                    or decision["status"] not in ("ok", "rx_er"):
                continue
            data = bytes.fromhex(frame["data"])
            logged = rx[port][index]
            take = takes.get((port, index))
            span = (logged["start"] - 1_000, logged["end"] + RESET_REACH_NS)
            aborted = take is None or take["kind"] in (None, KIND_ABORT)
            if overlaps_any(span, core) or overlaps_any(span[:1] + (logged["end"] + 1_000,), own[port]) \
                    or aborted and overlaps_any(span, lookup):
                near_reset += 1
                continue
            if take is None and decision["fitting"] & {"no_context", "key_busy"}:
                refused += 1
                continue
            if take is None:
                untaken += 1
                continue
            span = state_span(states, take["cycle"], take["cycle"] + T_FILTER_CYCLES)
            seen = seen_outcome(port, data, tx_seen, punts_seen)
            fitting = [number for number in span
                       if outcome(tables, states[number][2], states[number][3], port, data) == seen]
            judged += 1
            if len(span) > 1:
                switching += 1
            if not fitting:
                unexplained.append(f"port {port} frame {index} taken in cycle {take['cycle']}, "
                                   f"states {span}")
                continue
            streams[(port,) + packets.parse_sg(data)].append((take["cycle"], index, fitting))

    backwards = []
    for stream, frames in streams.items():
        floor = -1
        for _, index, fitting in sorted(frames):
            usable = [number for number in fitting if number >= floor]
            if not usable:
                backwards.append(f"port {stream[0]} frame {index} fits states {fitting} after state {floor}")
                continue
            floor = min(usable)
    results.check(f"filter-window-{label}", judged > 0 and not unexplained,
                  f"{judged} frames judged, {len(unexplained)} fit no state of their window: "
                  + "; ".join(unexplained[:4]))
    results.check(f"filter-order-{label}", judged > 0 and not backwards,
                  f"{len(backwards)} frames went back to an earlier state: " + "; ".join(backwards[:4]))
    results.check(f"filter-takes-{label}", judged > 0 and untaken == 0,
                  f"{untaken} frames that reached lookup have no key in the probe log")
    summary = (f"{label}: {judged} frames judged against {len(states)} filter states, "
               f"{switching} with more than one state in their window, {untaken} without a key, "
               f"{near_reset} left out near a reset, {refused} left out as possibly refused")
    results.notes[f"filter-{label}"] = summary
    (context["run"] / f"filter_changeover_{label}.txt").write_text(summary + "\n")


def first_cycle(check, context):
    """A filter register write took effect in the first clk_core cycle after
    a reset of each domain ended, at least once per domain."""
    _, domains, after_ns = check
    probe = context["probe"]
    written = {state[0] - 1 for state in probe["states"][1:]}
    lines = []
    missed = []
    for name in domains:
        ends = [(cycle, time) for domain, cycle, time in probe["resets"]
                if domain == DOMAINS[name] and time > after_ns]
        offsets = []
        for cycle, _ in ends:
            nearest = min(written, key=lambda write: abs(write - cycle), default=None)
            offsets.append(None if nearest is None else nearest - cycle)
        hits = offsets.count(0)
        lines.append(f"{name}: {len(ends)} reset ends, write offsets {offsets}")
        if not hits:
            missed.append(name)
    context["results"].notes["filter-first-cycle"] = lines
    (context["run"] / "filter_first_cycle.txt").write_text("\n".join(lines) + "\n")
    context["results"].check("filter-first-cycle", not missed,
                             f"no write in the first cycle after a reset of {missed}: " + "; ".join(lines))


def counters(check, context):
    """SCOPE_IN, TTL_DROP and SCOPE_DROP read at the end equal the model's,
    and the scenario moved each of those that it names (all three by default)."""
    record, steps, results, router = (context["record"], context["steps"], context["results"],
                                      context["router"])
    names = check[1] if len(check) > 1 else ("SCOPE_IN", "TTL_DROP", "SCOPE_DROP")
    from check_host import final_registers
    final = final_registers(record, steps)
    model = router.registers()
    wrong = []
    moved = Counter()
    for port in range(8):
        for name, address in (("SCOPE_IN", spi.scope_in(port)), ("TTL_DROP", spi.ttl_drop(port)),
                              ("SCOPE_DROP", spi.scope_drop(port))):
            value = final.get(address)
            if value != model[address]:
                wrong.append(f"{name}[{port}] reads {value}, model {model[address]}")
            moved[name] += value or 0
    results.check("filter-counters", bool(final) and not wrong and all(moved[name] for name in names),
                  "; ".join(wrong[:6]) + f"; totals {dict(moved)}")


def egress_rate(check, context):
    """Copies of the frames of a label leave one port at no less than a rate, in Mframes/s."""
    _, label, egress, minimum = check
    record, results = context["record"], context["results"]
    wanted = {refmodel.rewrite(bytes.fromhex(frame["data"]), scenario.PORT_MACS[egress])
              for port in range(8) for frame in record["frames"][port] if frame["label"] == label}
    times = sorted(frame["time"] for frame in context["observed"][egress] if frame["data"] in wanted)
    rate = (len(times) - 1) / (times[-1] - times[0]) * 1000 if len(times) > 1 else 0.0
    results.notes[f"filter-rate-{label}"] = rate
    results.check(f"filter-rate-{label}", rate >= minimum,
                  f"{len(times)} copies on port {egress} at {rate:.4f} Mframes/s against {minimum}")


def probe_sane(check, context):
    probe = context["probe"]
    context["results"].check("filter-probe", probe is not None and not probe["bad_masks"]
                             and len(probe["states"]) > 1,
                             "probe log missing" if probe is None else
                             f"{len(probe['states']) - 1} register changes, masks that no prefix "
                             f"length gives: {probe['bad_masks'][:4]}")


CHECKS = {"filter_changeover": changeover, "filter_first_cycle": first_cycle,
          "filter_counters": counters, "filter_probe": probe_sane, "filter_rate": egress_rate}


def extra_check(check, run, record, rx, observed, steps, events, results, router, decisions):
    from check import read_spi
    try:
        probe = read_probe(run)
    except (OSError, ValueError) as error:
        results.check(check[0].replace("_", "-"), False, f"filter_probe.log: {error}")
        return
    punts = []
    for punt in read_spi(run)[1]:
        length = punt["status"] & 0x7FF
        if punt["complete"] and len(punt["data"]) >= length:
            punts.append((punt["status"] >> 16 & 7, punt["status"] >> 19 & 0x1F,
                          punt["data"][:length]))
    context = {"run": run, "record": record, "rx": rx, "observed": observed, "steps": steps,
               "events": events, "results": results, "router": router, "decisions": decisions,
               "probe": probe, "punts": punts}
    CHECKS[check[0]](check, context)
