"""A scenario whose notes hold "rx_errors" is checked here: receive errors of
one port each, against the reference model, with raw line symbols in place
of some frames.

A raw frame of a case whose outcome the specification leaves open (a
preamble that starts with a bad byte) may be dropped or taken as a frame,
so it may add one frame to its port's counters and its copies may appear.
Every other raw frame is not a frame and must leave no trace.
"""

import json
from collections import Counter
from pathlib import Path

import check
import check_admission
from mfib import refmodel, scenario, spi

BAD_PREAMBLE, NO_DATA, RX_ER, IFG_ER, CLOCK_LOSS, CLOSING_WORD = (
    "bad_preamble", "no_data", "rx_er", "ifg_er", "clock_loss", "closing_word")

# frames of other ports that overlap this window around an event must pass
# untouched
WINDOW_BEFORE_NS = 2_000
WINDOW_AFTER_NS = 10_000

REASONS = 23


def own_run(run):
    try:
        record = json.loads((Path(run) / "scenario.json").read_text())
    except (OSError, ValueError):
        return False
    return "rx_errors" in record.get("notes", {})


def statuses(record, rx):
    """Receive status of every frame that is not raw, from its case and the wire log."""
    notes = record["notes"]["rx_errors"]
    raw = {(int(port), index) for port, indices in notes["raw"].items() for index in indices}
    overflow = {(entry["port"], index) for entry in notes["cases"]
                if entry["kind"] == CLOSING_WORD for index in entry["events"]}
    result = {}
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            key = (port, index)
            if key in raw:
                continue
            if rx[port].get(index, {}).get("cut"):
                result[key] = "abort"
            elif key in overflow:
                result[key] = "overflow"
            elif frame["er_at"] >= 0:
                result[key] = "rx_er"
            else:
                result[key] = "ok"
    return raw, result


def model_run(record, rx, status):
    """The model fed every frame that is not raw, in the order the frames ended."""
    router = refmodel.Router(port_mac=scenario.PORT_MACS, punt_rate=record["punt_rate"],
                             punt_burst=record["punt_burst"])
    router.configure(port_mac=scenario.PORT_MACS)
    router.tables = check_admission.table_state(record)
    order = sorted(status, key=lambda key: (rx[key[0]][key[1]]["end"], key))
    copies, punts = {}, {}
    for port, index in order:
        data = bytes.fromhex(record["frames"][port][index]["data"])
        before = [len(router.egress[egress]) for egress in range(8)]
        punted = len(router.punts)
        router.receive(port, data, int(rx[port][index]["end"]), status[(port, index)])
        copies[(port, index)] = {egress: bytes(router.egress[egress][-1]) for egress in range(8)
                                 if len(router.egress[egress]) > before[egress]}
        punts[(port, index)] = [tuple(punt[:2]) + (bytes(punt[2]),)
                                for punt in router.punts[punted:]]
    return router, copies, punts


def open_copies(record, open_keys):
    """Copies that a raw frame of an open case would make if it were taken as a frame."""
    tables = check_admission.table_state(record)
    config = {"punt_rate": record["punt_rate"], "punt_burst": record["punt_burst"]}
    result = {}
    for port, index in open_keys:
        data = bytes.fromhex(record["frames"][port][index]["data"])
        result[(port, index)] = check.outcome(config, tables, port, data, "ok")
    return result


def check_run(run, name, results_path):
    run = Path(run)
    opened = check.open_run(run, name, results_path)
    if opened is None:
        return 1
    results, record, (events, rx, tx, glitches, steps, punts) = opened
    check_admission.standard_checks(record, rx, tx, steps, events, results)
    results.check("tx-no-glitch", not glitches, f"{glitches[:3]}")
    unsent = [(port, index) for port in range(8) for index in range(len(record["frames"][port]))
              if "end" not in rx[port].get(index, {})]
    if unsent:
        results.write()
        return 0

    notes = record["notes"]["rx_errors"]
    cases = notes["cases"]
    raw, status = statuses(record, rx)
    open_keys = {(entry["port"], index) for entry in cases if entry["kind"] == BAD_PREAMBLE
                 for index in entry["events"]}
    router, copies, model_punts = model_run(record, rx, status)
    possible = open_copies(record, open_keys)
    final = check_admission.final_registers(record, steps)
    model = router.registers()

    # every copy on the pins is expected, once, in arrival order per source
    owner = [dict() for _ in range(8)]
    for key, made in copies.items():
        for egress, data in made.items():
            owner[egress][data] = key
    for key, outcome in possible.items():
        for egress, data in outcome.copies.items():
            owner[egress][data] = key
    seen = {key: set() for key in list(copies) + list(possible)}
    for egress in range(8):
        wrong, twice, order = check_admission.tally_egress(tx[egress], owner[egress], seen, egress)
        late = len(order)
        missing = sum(1 for key, made in copies.items() if egress in made and egress not in seen[key])
        results.check(f"egress-port{egress}", not (wrong or twice or late or missing),
                      f"{wrong} not expected, {twice} twice, {late} out of arrival order, "
                      f"{missing} expected copies missing")

    # punts
    punts_seen = [(punt["status"] >> 16 & 7, punt["status"] >> 19 & 0x1F,
                   punt["data"][:punt["status"] & 0x7FF]) for punt in punts]
    wanted = Counter(punt for made in model_punts.values() for punt in made)
    for key, outcome in possible.items():
        if outcome.punt is not None and outcome.punt in punts_seen:
            wanted[outcome.punt] += 1
    results.check("punts", Counter(punts_seen) == wanted,
                  f"{len(punts_seen)} read, {sum(wanted.values())} expected")

    # counters of every port
    open_count = Counter(key[0] for key in open_keys)
    open_bytes = Counter()
    for port, index in open_keys:
        open_bytes[port] += len(bytes.fromhex(record["frames"][port][index]["data"]))
    cut_bytes = Counter()
    for key, value in status.items():
        if value == "abort":
            cut_bytes[key[0]] += len(bytes.fromhex(record["frames"][key[0]][key[1]]["data"]))
    port_ok = {}
    for port in range(8):
        problems = []
        counted = [final.get(spi.rx_reason(port, reason)) for reason in range(REASONS)]
        expected = [model[spi.rx_reason(port, reason)] for reason in range(REASONS)]
        if None in counted:
            problems.append("RX_REASON unread")
        else:
            extra = [value - want for value, want in zip(counted, expected)]
            if any(value < 0 for value in extra) or sum(extra) > open_count[port]:
                problems.append("RX_REASON " + ", ".join(
                    f"{refmodel.REASON_NAMES[reason]} {counted[reason]} (model {expected[reason]})"
                    for reason in range(REASONS) if extra[reason]))
        octets = final.get(spi.rx_bytes(port))
        high = final.get(spi.rx_bytes(port) + 1)
        want = model[spi.rx_bytes(port)] | model[spi.rx_bytes(port) + 1] << 32
        if octets is None or high is None:
            problems.append("RX_BYTES unread")
        else:
            octets |= high << 32
            low_bound = want - cut_bytes[port]
            if not low_bound <= octets <= want + open_bytes[port]:
                problems.append(f"RX_BYTES {octets}, model {want}"
                                + (f" ({low_bound} to {want + open_bytes[port]})"
                                   if low_bound != want + open_bytes[port] else ""))
        frames_out = len(tx[port])
        octets_out = sum(len(frame["data"]) for frame in tx[port])
        if final.get(spi.tx_frames(port)) != frames_out or final.get(spi.tx_bytes(port)) != octets_out:
            problems.append(f"TX_FRAMES {final.get(spi.tx_frames(port))} and TX_BYTES "
                            f"{final.get(spi.tx_bytes(port))}, {frames_out} and {octets_out} on the pins")
        if final.get(spi.admit_drop(port)) != 0:
            problems.append(f"ADMIT_DROP {final.get(spi.admit_drop(port))}")
        port_ok[port] = not problems
        results.check(f"counters-port{port}", not problems, "; ".join(problems))

    # lookups: a frame dropped for a MAC error may still have been looked up
    more = [0, 0]
    for key, value in status.items():
        data = bytes.fromhex(record["frames"][key[0]][key[1]]["data"])
        if value != "ok" and refmodel.parser_class(data) == refmodel.LOOKUP:
            more[key[0] // 4] += 1
    for port, index in open_keys:
        more[port // 4] += 1
    counted = [final.get(spi.lookups(engine)) for engine in range(2)]
    wanted = [model[spi.lookups(engine)] for engine in range(2)]
    results.check("lookups", all(value is not None and low <= value <= low + extra
                                 for value, low, extra in zip(counted, wanted, more)),
                  f"LOOKUPS {counted}, model {wanted} plus up to {more}")

    for entry in cases:
        case_checks(entry, record, rx, final, model, copies, seen, possible, port_ok, results)

    results.write()
    summary = (f"{name}: {sum(len(port) for port in record['frames'])} frames in "
               f"({len(raw)} raw), {sum(len(port) for port in tx)} out, {len(punts)} punted, "
               f"end at {events['end'] or 0:.0f} ns")
    print(summary)
    (run / "summary.txt").write_text(summary + "\n")
    return 0


def case_checks(entry, record, rx, final, model, copies, seen, possible, port_ok, results):
    name, port, kind = entry["name"], entry["port"], entry["kind"]

    def reason(code):
        return final.get(spi.rx_reason(port, code))

    def wanted(code):
        return model[spi.rx_reason(port, code)]

    def counted_frames():
        values = [reason(code) for code in range(REASONS)]
        return None if None in values else sum(values)

    frames_given = sum(1 for index in range(len(record["frames"][port]))
                      if (port, index) in copies)
    if kind == BAD_PREAMBLE:
        # a raw frame either leaves no trace or passes as the frame it carries
        taken = [index for index in entry["events"] if seen[(port, index)]]
        whole = all(seen[(port, index)] == set(possible[(port, index)].copies)
                    for index in taken)
        extra = Counter(possible[(port, index)].reason for index in taken)
        counted = [reason(code) for code in range(REASONS)]
        beyond = None if None in counted else Counter(
            {code: counted[code] - wanted(code) for code in range(REASONS)
             if counted[code] != wanted(code)})
        results.check(f"{name}-each-dropped-or-taken-whole", whole and beyond == extra,
                      f"{len(taken)} of {len(entry['events'])} forwarded, counted beyond the "
                      f"model {dict(beyond or {})}")
        results.notes[name] = f"{len(taken)} of {len(entry['events'])} forwarded"
        print(f"note {name}: {len(taken)} of {len(entry['events'])} raw frames forwarded, "
              f"counted beyond the model {dict(beyond or {})} on port {port}")
    elif kind in (NO_DATA, IFG_ER):
        total = counted_frames()
        results.check(f"{name}-not-counted", total == frames_given,
                      f"{total} frames counted on port {port}, {frames_given} sent as frames")
        if kind == IFG_ER:
            results.check(f"{name}-no-BAD_FCS", reason(refmodel.BAD_FCS) == 0,
                          f"BAD_FCS {reason(refmodel.BAD_FCS)}")
    elif kind == RX_ER:
        count = reason(refmodel.BAD_FCS)
        results.check(f"{name}-BAD_FCS", count == len(entry["events"]) == wanted(refmodel.BAD_FCS),
                      f"BAD_FCS {count}, {len(entry['events'])} frames with RX_ER")
    elif kind == CLOCK_LOSS:
        count = reason(refmodel.RX_ABORT)
        cut = [index for index in entry["events"] if rx[port][index].get("cut")]
        results.check(f"{name}-cut-on-wire", len(cut) == len(entry["events"]),
                      f"{len(cut)} of {len(entry['events'])} frames cut by the stopped clock")
        results.check(f"{name}-RX_ABORT", count == len(entry["events"]),
                      f"RX_ABORT {count}, {len(entry['events'])} frames cut")
    elif kind == CLOSING_WORD:
        index = entry["events"][0]
        start = rx[port][index]["start"]
        results.check(f"{name}-giant-on-time", abs(start - entry["at_ns"]) < 2 * scenario.BYTE_NS,
                      f"giant started at {start:.0f} ns, planned at {entry['at_ns']} ns")
        count, giant = reason(refmodel.FIFO_OVERFLOW), reason(refmodel.GIANT)
        results.check(f"{name}-FIFO_OVERFLOW", count == 1 and giant == 0,
                      f"FIFO_OVERFLOW {count}, GIANT {giant}")
        # every byte reached the core, so only the closing word was refused
        octets = final.get(spi.rx_bytes(port))
        want = model[spi.rx_bytes(port)]
        results.check(f"{name}-every-byte-counted", octets == want,
                      f"RX_BYTES {octets}, {want} sent")

    # the next good frame on the port
    following = [index for index, frame in enumerate(record["frames"][port])
                 if frame["label"] == entry["next"]]
    lost = [index for index in following
            if not copies.get((port, index)) or set(copies[(port, index)]) - seen[(port, index)]]
    results.check(f"{name}-next-forwarded", following and not lost,
                  f"{len(lost)} of {len(following)} next frames not forwarded")

    # frames of the other ports around each event
    windows = []
    for index in entry["events"]:
        logged = rx[port][index]
        end = logged["end"]
        if kind == CLOCK_LOSS:
            later = [rx[port][other]["start"] for other in following if other > index]
            end = min(later) if later else end
        windows.append((logged["start"] - WINDOW_BEFORE_NS, end + WINDOW_AFTER_NS))
    around = [(other, index) for other in range(8) if other != port
              for index in range(len(record["frames"][other]))
              if (other, index) in copies and any(
                  check.overlaps((rx[other][index]["start"], rx[other][index]["end"]), window)
                  for window in windows)]
    lost = [key for key in around if set(copies[key]) - seen[key]]
    counters = [other for other in range(8) if other != port and not port_ok[other]]
    results.check(f"{name}-others-undisturbed", around and not lost and not counters,
                  f"{len(lost)} of {len(around)} frames of other ports not forwarded, "
                  f"counters differ on ports {counters}")
