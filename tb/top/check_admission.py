"""A scenario whose notes hold "accounting" is checked here instead of by the
frame by frame replay of check.py, because the reference model predicts
neither admission drops nor NO_BUFFER. Every copy that the model makes must
then leave its port or be counted once, and no frame may be lost unless it
is counted as NO_BUFFER. A frame that ends while the scenario holds its
lookups back may also retire as NO_CONTEXT or LOOKUP_ABORT.
"""

import json
from collections import Counter
from pathlib import Path

import check
from mfib import packets, refmodel, scenario, spi

KINDS = ("reset_sweep", "reason_coverage", "reason_counts", "refused_bytes")

# the testbench's SPI master: CS_N low 20 ns before the first edge, 40 ns a
# bit, and the transfer is logged 120 ns after CS_N rises
SPI_LEAD_NS = 20
SPI_BIT_NS = 40
SPI_GAP_NS = 120

# The bytes that an overflowing crossing drops never reach the core, and the
# specification does not say whether RX_BYTES counts them, so a frame
# retired as FIFO_OVERFLOW may lack up to this many.
OVERFLOW_LOSS = 64

# reasons that a frame ending in a lookup hold may take in place of its own
HOLD_REASONS = (refmodel.NO_CONTEXT, refmodel.LOOKUP_ABORT)


def transfer_ns(step):
    return SPI_LEAD_NS + SPI_BIT_NS * step["info"]["bits"] + SPI_GAP_NS


def register_word(steps, index, word=0):
    entry = steps.get(index)
    if not entry or entry[-1].get("tries", -1) <= 0:
        return None
    miso = entry[-1]["miso"]
    return int.from_bytes(miso[2 + 4 * word:6 + 4 * word], "big")


def final_registers(record, steps):
    values = {}
    for index, step in enumerate(record["steps"]):
        info = step["info"]
        if step["kind"] == "reg_read" and info.get("label") == "final" and steps.get(index):
            for word in range(info["words"]):
                value = register_word(steps, index, word)
                if value is not None:
                    values[info["address"] + word] = value
    return values


def readback_words(record, steps):
    words = {}
    for index, step in enumerate(record["steps"]):
        info = step["info"]
        entry = steps.get(index)
        if step["kind"] != "table_read" or not entry or entry[-1]["tries"] < 0:
            continue
        try:
            values = spi.table_words(entry[-1]["miso"], info["words"])
        except spi.ReplyError:
            continue
        for offset, value in enumerate(values):
            words[(info["target"], info["address"] + offset)] = value
    return words


# reset swept across a table write

def reset_sweep(check_entry, record, steps, events, results):
    _, domain, points = check_entry
    resets = [time for level, time in events["resets"].get(domain, []) if level == 1]
    image = readback_words(record, steps)
    late, counts, unseen, values = [], [], [], []
    for point in points:
        first = steps.get(point["first"])
        reset = steps.get(point["reset"])
        after = steps.get(point["after"])
        if not (first and reset and after):
            late.append(f"{point['label']} not run")
            counts.append(None)
            continue
        wanted_first = point["start_ns"] + transfer_ns(record["steps"][point["first"]])
        between = sum(transfer_ns(record["steps"][index])
                      for index in range(point["first"] + 1, point["reset"] + 1)
                      if record["steps"][index]["kind"] not in ("wait",))
        wanted_reset = wanted_first + between + point["offset_ns"]
        if abs(first[0]["time"] - wanted_first) > 0.001 or abs(reset[0]["time"] - wanted_reset) > 0.001:
            late.append(f"{point['label']} reset transfer at {reset[0]['time']:.3f} ns, "
                        f"planned {wanted_reset:.3f}")

        before_word = register_word(steps, point["before"])
        after_word = register_word(steps, point["after"])
        if before_word is None or after_word is None:
            counts.append(None)
            continue
        done = ((after_word >> 16) - (before_word >> 16)) & 0xFFFF
        aborted = after_word >> 8 & 0xFF
        flag = after_word >> 1 & 1
        counts.append((point["offset_ns"], done, aborted, flag))

        if not any(reset[0]["time"] - SPI_GAP_NS <= time <= after[0]["time"] for time in resets):
            unseen.append(point["label"])

        value = image.get((0 if domain == "sram_a" else 1, point["address"]))
        wanted = point["new"] if aborted == 0 else point["old"]
        if value != wanted:
            values.append(f"{point['label']}: word {point['address']:#x} reads "
                          f"{value if value is None else hex(value)}, {aborted} aborted, "
                          f"expected {wanted:#x}")

    results.check(f"sweep-{domain}-schedule", not late, "; ".join(late[:4]))
    results.check(f"sweep-{domain}-reset-seen", not unseen,
                  f"no {domain} reset in {len(unseen)} points, first {unseen[:3]}")

    # every access completes or aborts once, an abort discards all later ones
    # and sets the flag, and a later reset never aborts more
    bad = []
    known = [entry for entry in counts if entry is not None]
    if len(known) != len(points):
        bad.append(f"TABLE_STATUS unread in {len(points) - len(known)} points")
    for (offset, done, aborted, flag), point in zip(known, points):
        if done + aborted != point["accesses"] or flag != (aborted > 0):
            bad.append(f"offset {offset} ns: {done} completed, {aborted} aborted, flag {flag}")
    for earlier, later in zip(known, known[1:]):
        if later[2] > earlier[2]:
            bad.append(f"offset {later[0]} ns aborts {later[2]}, offset {earlier[0]} ns {earlier[2]}")
    results.check(f"sweep-{domain}-accounting", not bad, "; ".join(bad[:4]))
    results.check(f"sweep-{domain}-readback", not values, "; ".join(values[:4]))

    # the sweep starts on the reads, crosses the write and ends after it
    aborts = [entry[2] for entry in known]
    on_write = [entry[0] for entry in known if entry[2] == 1]
    covered = bool(aborts) and aborts[0] >= 2 and aborts[-1] == 0 and bool(on_write)
    flips = [later[0] for earlier, later in zip(known, known[1:])
             if earlier[2] == 1 and later[2] == 0 and later[0] - earlier[0] <= 1]
    results.check(f"sweep-{domain}-covers-write", covered and bool(flips),
                  f"aborted counts from {aborts[:1]} to {aborts[-1:]}, write aborted alone at "
                  f"offsets {on_write[:3]}..., completed-after-abort step at {flips}")
    lines = [f"{offset} {done} {aborted} {flag}" for offset, done, aborted, flag in known]
    results.notes[f"sweep-{domain}"] = lines


# copies accounted without a prediction of which one drops

def max_flow(capacity, source, sink):
    """Edmonds-Karp on a dict of dicts of capacities."""
    flow = 0
    residual = {node: dict(edges) for node, edges in capacity.items()}
    for node, edges in capacity.items():
        for other in edges:
            residual.setdefault(other, {}).setdefault(node, 0)
    while True:
        parent = {source: None}
        queue = [source]
        while queue and sink not in parent:
            node = queue.pop(0)
            for other, left in residual.get(node, {}).items():
                if left > 0 and other not in parent:
                    parent[other] = node
                    queue.append(other)
        if sink not in parent:
            return flow
        path = []
        node = sink
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        step = min(residual[a][b] for a, b in path)
        for a, b in path:
            residual[a][b] -= step
            residual[b][a] += step
        flow += step


def table_state(record):
    tables = refmodel.Tables()
    for step in record["steps"]:
        if step["kind"] == "table_write":
            for target, address, data in step["info"]["records"]:
                tables.write(target, address, data)
    return tables


def tally_egress(frames, owner, seen, egress):
    """Copies on one egress port that no frame explains, copies seen twice,
    and copies out of arrival order per source port; seen gains each copy's
    egress port. owner maps a copy's bytes to its (port, index)."""
    wrong, twice, order = 0, 0, []
    latest = {}
    for frame in frames:
        key = owner.get(frame["data"])
        if key is None:
            wrong += 1
            continue
        if egress in seen[key]:
            twice += 1
        seen[key].add(egress)
        if latest.get(key[0], -1) > key[1]:
            order.append(key)
        latest[key[0]] = max(latest.get(key[0], -1), key[1])
    return wrong, twice, order


def standard_checks(record, rx, tx, steps, events, results):
    finished = events["end"] is not None and not events["errors"]
    problems = list(events["errors"]) or ([] if events["end"] is not None else ["no END"])
    results.check("ran", finished, "; ".join(problems))
    for bank in ("a", "b"):
        flags = events["sram"].get(bank)
        results.check(f"sram-{bank}-flags", flags is not None and not any(flags[:4]),
                      "contention, unwritten reads, control, write data = "
                      + (" ".join(map(str, flags[:4])) if flags else "missing"))
        clashes = flags[6] if flags and len(flags) > 6 else None
        results.check(f"sram-{bank}-fpga-contention", clashes == 0, f"{clashes} episodes")
    missing = [index for index, step in enumerate(record["steps"])
               if step["kind"] not in ("wait", "until", "after", "end") and index not in steps]
    results.check("program-complete", not missing, f"{len(missing)} steps never ran")
    failed = [index for index, entries in steps.items() for entry in entries
              if ("ok" in entry and not entry["ok"]) or entry.get("tries", 1) < 0]
    results.check("host-waits", not failed, f"steps {failed[:6]}")
    flagged = [index for index, entries in steps.items() for entry in entries
               if "miso" in entry and len(entry["miso"]) > 1 and entry["miso"][1] & 0x0C]
    results.check("host-no-overflow-or-bad-command", not flagged, f"steps {flagged[:6]}")
    unsent = [(port, index) for port in range(8) for index in range(len(record["frames"][port]))
              if "end" not in rx[port].get(index, {})]
    results.check("stimulus-sent", not unsent, f"{len(unsent)} frames never sent")
    framing = []
    for port in range(8):
        for number, frame in enumerate(tx[port]):
            if frame["preamble_bad"] or frame["tx_er"] or not packets.fcs_ok(frame["data"]):
                framing.append(f"port {port} frame {number}")
            if number and frame["gap"] < scenario.GAP_BYTES:
                framing.append(f"port {port} frame {number}: gap {frame['gap']}")
    results.check("tx-framing", not framing, "; ".join(framing[:6]))
    active = events["txactive"]
    results.check("tx-idle-at-end", active is not None and set(active) == {"0"}, f"{active}")

    for index, step in enumerate(record["steps"]):
        wanted = step["info"].get("expect")
        if step["kind"] != "reg_read" or wanted is None:
            continue
        masks = step["info"].get("mask") or [0xFFFFFFFF] * len(wanted)
        words = [register_word(steps, index, word) for word in range(len(wanted))]
        ok = None not in words and all(word & mask == value & mask
                                       for word, value, mask in zip(words, wanted, masks))
        results.check(f"read-{step['info']['label']}", ok, f"read {words}, expected {wanted}")


def hold_windows(record, events):
    """Resets of the held domain after power-up, as (start, end) in ns."""
    hold = record["notes"]["accounting"].get("hold")
    if not hold:
        return []
    return [window for window in check.intervals(events["resets"].get(hold["domain"], []))
            if window[0] > 2000]


def held_frames(record, rx, windows):
    """Frames whose key may have been due during a hold, or whose lookup met its start."""
    hold = record["notes"]["accounting"].get("hold")
    held = set()
    for port in range(8):
        for index, logged in rx[port].items():
            end = logged.get("end")
            if end is not None and any(start - check.LOOKUP_TO_NS <= end
                                       and logged["start"] + check.KEY_FROM_NS <= stop + hold["slack_ns"]
                                       for start, stop in windows):
                held.add((port, index))
    return held


def accounting(record, rx, tx, steps, punts, results, held=frozenset()):
    """Every copy is sent or counted once, and every frame retires once."""
    notes = record["notes"]["accounting"]
    config = {"punt_rate": record["punt_rate"], "punt_burst": record["punt_burst"]}
    tables = table_state(record)
    final = final_registers(record, steps)

    # what each frame would do with every copy admitted
    frames = {}
    owner = [dict() for _ in range(8)]
    punt_owner = {}
    statuses = notes.get("status", {})
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            data = bytes.fromhex(frame["data"])
            status = statuses.get(f"{port}:{index}", "rx_er" if frame["er_at"] >= 0 else "ok")
            result = check.outcome(config, tables, port, data, status)
            frames[(port, index)] = {
                "result": result, "label": frame["label"], "data": data, "status": status,
                "lookup": refmodel.classify(data, status) == refmodel.LOOKUP
                          or refmodel.key_sent(data, status),
                "may_look": refmodel.parser_class(data) == refmodel.LOOKUP}
            for egress, copy in result.copies.items():
                owner[egress][copy] = (port, index)
            if result.punt is not None:
                punt_owner[result.punt] = (port, index)

    # copies on the pins, each one an expected copy, once, in arrival order
    seen = {key: set() for key in frames}
    for egress in range(8):
        wrong, twice, order = tally_egress(tx[egress], owner[egress], seen, egress)
        results.check(f"egress-port{egress}", not (wrong or twice or order),
                      f"{wrong} not expected, {twice} twice, {len(order)} out of arrival order")

    # punts read by the host are punts of the model, in arrival order per port
    wrong, order, latest = 0, 0, {}
    for port, reason, data in punts:
        key = punt_owner.get((port, reason, data))
        if key is None:
            wrong += 1
            continue
        seen[key].add("punt")
        if latest.get(port, -1) > key[1]:
            order += 1
        latest[port] = max(latest.get(port, -1), key[1])
    results.check("punts", not (wrong or order), f"{wrong} not expected, {order} out of order")

    # counters against the pins
    bad = []
    for port in range(8):
        frames_out = len(tx[port])
        octets = sum(len(frame["data"]) for frame in tx[port])
        if final.get(spi.tx_frames(port)) != frames_out or final.get(spi.tx_bytes(port)) != octets:
            bad.append(f"port {port}: TX_FRAMES {final.get(spi.tx_frames(port))} and TX_BYTES "
                       f"{final.get(spi.tx_bytes(port))}, {frames_out} and {octets} on the pins")
    results.check("tx-counters", not bad, "; ".join(bad[:4]))

    # each frame took a slot and retired once, with every byte counted
    bad, octet_bad = [], []
    no_buffer = [0] * 8
    held_extra = [0] * 8
    excess = {}
    for port in range(8):
        keys = [key for key in frames if key[0] == port]
        reasons = [final.get(spi.rx_reason(port, reason)) for reason in range(23)]
        if None in reasons:
            bad.append(f"port {port} counters unread")
            continue
        octets = sum(len(frames[key]["data"]) for key in keys)
        lost = sum(OVERFLOW_LOSS for key in keys if frames[key]["status"] == "overflow")
        counted = final.get(spi.rx_bytes(port), 0) | final.get(spi.rx_bytes(port) + 1, 0) << 32
        if not octets - lost <= counted <= octets:
            octet_bad.append(f"port {port}: RX_BYTES {counted}, {octets} received")
        if sum(reasons) != len(keys):
            bad.append(f"port {port}: {sum(reasons)} retired of {len(keys)}")
        no_buffer[port] = reasons[refmodel.NO_BUFFER]
        wanted = Counter(frames[key]["result"].reason for key in keys)
        extra = {reason: reasons[reason] - wanted[reason]
                 for reason in (refmodel.NO_BUFFER,) + HOLD_REASONS}
        for reason, count in extra.items():
            if count < 0:
                bad.append(f"port {port} reason {reason}: {reasons[reason]}, model {wanted[reason]}")
        held_extra[port] = sum(max(extra[reason], 0) for reason in HOLD_REASONS)
        for reason in range(23):
            if reason in extra:
                continue
            short = wanted[reason] - reasons[reason]
            if short < 0:
                bad.append(f"port {port} reason {reason}: {reasons[reason]}, model {wanted[reason]}")
            elif short:
                excess[(port, reason)] = short

        # a frame short of its own reason retired as NO_BUFFER, or, if it
        # ended in a hold and sent nothing, as one of the hold reasons
        graph = {"source": {}, "no_buffer": {"target": max(extra[refmodel.NO_BUFFER], 0)},
                 "held": {"target": held_extra[port]}}
        for reason in range(23):
            short = excess.get((port, reason), 0)
            if not short:
                continue
            unseen = [key for key in keys
                      if frames[key]["result"].reason == reason and not seen[key]]
            in_hold = sum(1 for key in unseen if key in held)
            graph["source"][("reason", reason)] = short
            graph[("reason", reason)] = {("in_hold", reason): in_hold,
                                         ("outside", reason): len(unseen) - in_hold}
            graph[("in_hold", reason)] = {"no_buffer": short, "held": short}
            graph[("outside", reason)] = {"no_buffer": short}
        missing = sum(graph["source"].values())
        placed = max_flow(graph, "source", "target")
        if missing != no_buffer[port] + held_extra[port] or placed != missing:
            bad.append(f"port {port}: {no_buffer[port]} NO_BUFFER and {held_extra[port]} "
                       f"NO_CONTEXT or LOOKUP_ABORT beyond the model against {missing} missing "
                       f"from the other reasons, {placed} of them placed")
    results.check("rx-reasons", not bad, "; ".join(bad[:4]))
    results.check("rx-bytes", not octet_bad, "; ".join(octet_bad[:4]))

    # every copy sent, counted in ADMIT_DROP, or part of a NO_BUFFER frame
    demand = {}
    for egress in range(8):
        offered = sum(1 for key in frames if egress in frames[key]["result"].copies)
        sent = sum(1 for key in frames if egress in seen[key])
        dropped = final.get(spi.admit_drop(egress), 0)
        demand[egress] = offered - sent - dropped
    punted = sum(1 for key in frames if frames[key]["result"].punt is not None)
    demand["punt"] = punted - sum(final.get(address, 0) for address in (
        spi.PUNT_FRAMES, spi.PUNT_RATE_DROP, spi.PUNT_ADMIT_DROP))
    graph = {"source": {}}
    for key, entry in frames.items():
        result = entry["result"]
        sinks = list(result.copies) + (["punt"] if result.punt is not None else [])
        if seen[key] or len(sinks) > 1:
            continue
        node = ("class", key[0], result.reason)
        graph["source"][node] = excess.get((key[0], result.reason), 0)
        edges = graph.setdefault(node, {})
        sink = ("sink", sinks[0] if sinks else "none")
        edges[sink] = edges.get(sink, 0) + 1
    total = sum(graph["source"].values())
    for sink, count in demand.items():
        graph.setdefault(("sink", sink), {})["target"] = max(count, 0)
    graph.setdefault(("sink", "none"), {})["target"] = max(total - sum(demand.values()), 0)
    flow = max_flow(graph, "source", "target")
    negative = {sink: count for sink, count in demand.items() if count < 0}
    ok = not negative and total == sum(no_buffer) + sum(held_extra) and flow == total \
        and sum(demand.values()) <= total
    results.check("copies-accounted", ok,
                  f"unaccounted copies by port {demand}, {sum(no_buffer)} NO_BUFFER frames, "
                  f"{sum(held_extra)} more NO_CONTEXT or LOOKUP_ABORT, {flow} of them placed")

    # a frame dropped for a MAC error may still have been looked up
    lookups = [sum(1 for key, entry in frames.items() if entry["lookup"] and key[0] // 4 == engine)
               for engine in range(2)]
    extra = [sum(1 for key, entry in frames.items() if entry["may_look"] and not entry["lookup"]
                 and key[0] // 4 == engine) for engine in range(2)]
    # and neither a frame without a key nor an aborted lookup is counted
    engine_nb = [sum(no_buffer[4 * engine:4 * engine + 4]) + sum(held_extra[4 * engine:4 * engine + 4])
                 for engine in range(2)]
    counted = [final.get(spi.lookups(engine)) for engine in range(2)]
    results.check("lookups", all(value is not None and wanted - missed <= value <= wanted + more
                                 for value, wanted, missed, more in zip(counted, lookups, engine_nb,
                                                                        extra)),
                  f"LOOKUPS {counted}, model {lookups} less up to {engine_nb}, more up to {extra}")
    return frames, seen, final, sum(no_buffer)


def scenario_checks(record, rx, tx, steps, results, frames, seen, final, no_buffer):
    notes = record["notes"]["accounting"]
    if notes.get("no_buffer") == "reached":
        results.check("no-buffer-reached", no_buffer > 0, "no frame retired as NO_BUFFER")
    elif notes.get("no_buffer") == "none":
        results.check("no-buffer-none", no_buffer == 0, f"{no_buffer} NO_BUFFER frames")
    if notes.get("congested"):
        drops = {port: final.get(spi.admit_drop(port), 0) for port in notes["congested"]}
        results.check("admission-reached", any(drops.values()), f"ADMIT_DROP {drops}")
    for label in [notes.get("resume")] if notes.get("resume") else []:
        keys = [key for key, entry in frames.items() if entry["label"] == label]
        lost = [key for key in keys if set(frames[key]["result"].copies) - seen[key]]
        results.check(f"forwarded-{label}", keys and not lost,
                      f"{len(lost)} of {len(keys)} frames not sent on every port")
    for label, egress in notes.get("idle", []):
        keys = [key for key, entry in frames.items() if entry["label"] == label]
        lost = [key for key in keys if egress not in seen[key]]
        results.check(f"idle-port{egress}-lossless", keys and not lost
                      and final.get(spi.admit_drop(egress)) == 0,
                      f"{len(lost)} of {len(keys)} lost, ADMIT_DROP "
                      f"{final.get(spi.admit_drop(egress))}")
    for label, source, egress, limit in notes.get("latency", []):
        worst, missing = 0.0, 0
        arrival = {bytes(frame["data"]): frame["time"] for frame in tx[egress]}
        for key, entry in frames.items():
            if entry["label"] != label or key[0] != source:
                continue
            copy = entry["result"].copies.get(egress)
            if copy is None or copy not in arrival or "start" not in rx[source].get(key[1], {}):
                missing += 1
                continue
            worst = max(worst, arrival[copy] - rx[source][key[1]]["start"])
        results.check(f"latency-{label}", missing == 0 and worst <= limit,
                      f"worst {worst:.0f} ns against {limit} ns, {missing} not seen")
        results.notes[f"latency-{label}"] = worst
    probe = notes.get("free_probe")
    if probe:
        reads = {name: register_word(steps, probe[name])
                 for name in ("fill", "top_up", "again_before", "again")}
        fill = sum(1 for entry in frames.values() if entry["label"] == "fill")
        if None in reads.values():
            results.check("free-probe-fill", False, f"PUNT_ADMIT_DROP unread: {reads}")
            results.check("free-probe-after", False, f"PUNT_ADMIT_DROP unread: {reads}")
            return
        big = fill - reads["fill"]
        small = probe["frames"] - (reads["top_up"] - reads["fill"])
        held = probe["big_cells"] * (big - probe["memory_frames"]) + probe["small_cells"] * small
        results.check("free-probe-fill", held == probe["limit_cells"],
                      f"{big} big and {small} small frames admitted, {held} cells queued, "
                      f"limit {probe['limit_cells']}")
        again = probe["frames"] - (reads["again"] - reads["again_before"])
        wanted = probe["popped"] * probe["big_cells"] // probe["small_cells"]
        results.check("free-probe-after", again == wanted,
                      f"{again} small frames admitted after the run, {wanted} with every cell free")
        results.notes["free-probe"] = (big, small, held, again)


def own_run(run):
    try:
        record = json.loads((Path(run) / "scenario.json").read_text())
    except (OSError, ValueError):
        return False
    return "accounting" in record.get("notes", {})


def check_run(run, name, results_path):
    run = Path(run)
    opened = check.open_run(run, name, results_path)
    if opened is None:
        return 1
    results, record, (events, rx, tx, glitches, steps, punts) = opened
    standard_checks(record, rx, tx, steps, events, results)
    results.check("tx-no-glitch", not glitches, f"{glitches[:3]}")
    punts_seen = []
    for punt in punts:
        length = punt["status"] & 0x7FF
        punts_seen.append((punt["status"] >> 16 & 7, punt["status"] >> 19 & 0x1F,
                           punt["data"][:length]))
    windows = hold_windows(record, events)
    hold = record["notes"]["accounting"].get("hold")
    if hold:
        longest = max((stop - start for start, stop in windows), default=0.0)
        results.check(f"{hold['domain']}-hold", longest >= hold["min_ns"],
                      f"longest {hold['domain']} reset {longest:.0f} ns, {hold['min_ns']} ns needed")
        results.notes["hold"] = longest
    held = held_frames(record, rx, windows) if hold else set()
    frames, seen, final, no_buffer = accounting(record, rx, tx, steps, punts_seen, results, held)
    scenario_checks(record, rx, tx, steps, results, frames, seen, final, no_buffer)
    for check_entry in record["checks"]:
        extra_check(check_entry, run, record, rx, tx, steps, events, results)
    results.write()
    summary = (f"{name}: {sum(len(port) for port in record['frames'])} frames in, "
               f"{sum(len(port) for port in tx)} out, {no_buffer} NO_BUFFER, "
               f"end at {events['end'] or 0:.0f} ns")
    print(summary)
    (run / "summary.txt").write_text(summary + "\n")
    return 0


def extra_check(check_entry, run, record, rx, observed, steps, events, results):
    kind = check_entry[0]
    if kind in ("reason_counts", "reason_coverage", "refused_bytes"):
        final = final_registers(record, steps)
        if kind == "refused_bytes":
            # a frame refused for want of a slot adds no bytes to RX_BYTES
            _, port = check_entry
            lengths = [len(bytes.fromhex(frame["data"])) for frame in record["frames"][port]]
            refused = final.get(spi.rx_reason(port, refmodel.NO_CONTEXT))
            counted = final.get(spi.rx_bytes(port))
            limit = None if refused is None else sum(lengths) - refused * min(lengths)
            results.check(f"rx-bytes-port{port}-refused", counted is not None and limit is not None
                          and counted <= limit,
                          f"RX_BYTES[{port}] {counted} with {refused} NO_CONTEXT frames, at most "
                          f"{limit} of the {sum(lengths)} bytes received")
        elif kind == "reason_counts":
            _, port, reason, low, high = check_entry
            value = final.get(spi.rx_reason(port, reason))
            results.check(f"reason-port{port}-{refmodel.REASON_NAMES[reason]}",
                          value is not None and low <= value <= high,
                          f"RX_REASON[{port}][{reason}] reads {value}, allowed {low} to {high}")
        else:
            _, codes = check_entry
            totals = {reason: sum(final.get(spi.rx_reason(port, reason), 0) for port in range(8))
                      for reason in codes}
            unread = [reason for reason in codes
                      if any(spi.rx_reason(port, reason) not in final for port in range(8))]
            missing = [refmodel.REASON_NAMES[reason] for reason in codes if not totals[reason]]
            results.check("reasons-reached", not unread and not missing,
                          f"never counted: {missing}, unread: {unread}")
            results.notes["reasons"] = totals
            (run / "reasons.txt").write_text("".join(
                f"{reason} {refmodel.REASON_NAMES[reason]} {totals[reason]}\n" for reason in codes))
    elif kind == "reset_sweep":
        reset_sweep(check_entry, record, steps, events, results)
        table = "offset_ns completed aborted flag\n" + "\n".join(
            results.notes[f"sweep-{check_entry[1]}"]) + "\n"
        (run / f"sweep_{check_entry[1]}.txt").write_text(table)
    else:
        results.check(f"unknown-check-{kind}", False)
