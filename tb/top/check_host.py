"""Top-level checks of host transmit, the MDIO master, the punt token bucket and
the command processor.

check.py calls replay_host_tx and follow_punts from its replay, and the
functions of CHECKS for the scenario checks of these kinds.
"""

import json
from collections import Counter
from pathlib import Path

from mfib import packets, refmodel, spi

# An IPv4 frame that the host sends goes out as written, so a copy that
# differs from it only in these bytes was rewritten like a forwarded frame.
REWRITE_BYTES = set(range(6, 12)) | {22, 24, 25}


# host transmit

def host_sends(record, steps):
    """(step index, CTRL time in ns, frame, mask, second) of every HOST_TX_CTRL transfer that ran."""
    sends = []
    for index, step in enumerate(record["steps"]):
        if step["kind"] != "host_tx" or not steps.get(index):
            continue
        info = step["info"]
        sends.append((index, steps[index][0]["time"], bytes.fromhex(info["frame"]), info["mask"],
                      info.get("second")))
    return sends


def second_frames(record, index, tx_seen):
    """Frames on the ports of a second HOST_TX_CTRL word, other than the host's own first words.

    The scenario sends no forwarded traffic to those ports.
    """
    second = record["steps"][index]["info"].get("second")
    if not second:
        return []
    _, mask = second
    known = [set() for _ in range(8)]
    for step in record["steps"]:
        if step["kind"] == "host_tx":
            wire = packets.with_fcs(bytes.fromhex(step["info"]["frame"]))
            for port in range(8):
                if step["info"]["mask"] >> port & 1:
                    known[port].add(wire)
    return [(port, frame) for port in range(8) if mask >> port & 1 for frame in tx_seen[port]
            if frame["data"] not in known[port]]


def replay_host_tx(router, record, index, expected, tx_seen):
    """Give one HOST_TX_CTRL transfer to the model and add its copies to the expected frames.

    What a second CTRL word in the same transfer sent is taken from the pins,
    so that the frame and counter checks judge the rest of the run; the
    host_tx_second check judges that word against the interface reference.
    """
    info = record["steps"][index]["info"]
    before = [len(router.egress[port]) for port in range(8)]
    router.host_transmit(bytes.fromhex(info["frame"]), info["mask"])
    for port, frame in second_frames(record, index, tx_seen):
        router.host_transmit(frame["data"][:-4], 1 << port)
    for port in range(8):
        expected[port].extend(router.egress[port][before[port]:])


def final_registers(record, steps):
    values = {}
    for index, step in enumerate(record["steps"]):
        info = step["info"]
        if step["kind"] == "reg_read" and info.get("label") == "final" and steps.get(index) \
                and steps[index][-1].get("tries", -1) > 0:
            miso = steps[index][-1]["miso"]
            for word in range(info["words"]):
                values[info["address"] + word] = int.from_bytes(miso[2 + 4 * word:6 + 4 * word], "big")
    return values


def check_host_tx_frames(check, context):
    results, record, steps, observed = (context["results"], context["record"], context["steps"],
                                        context["observed"])
    sends = host_sends(record, steps)
    wanted = [send for send in record["steps"] if send["kind"] == "host_tx"]
    problems = []
    if len(sends) != len(wanted) or not sends:
        problems.append(f"{len(sends)} of {len(wanted)} HOST_TX_CTRL transfers ran")
    framing = []
    for index, time, frame, mask, _ in sends:
        wire = packets.with_fcs(frame)
        label = record["steps"][index]["info"].get("label")
        for port in range(8):
            frames = observed[port]
            hits = [number for number, seen in enumerate(frames) if seen["data"] == wire]
            if mask >> port & 1:
                if len(hits) != 1:
                    # the closest frame of the same length, to tell a rewrite from other damage
                    near = [[offset for offset in range(len(wire)) if seen["data"][offset] != wire[offset]]
                            for seen in frames if len(seen["data"]) == len(wire) and seen["time"] > time]
                    differing = min(near, key=len) if near else []
                    rewritten = bool(differing) and set(differing) <= REWRITE_BYTES | set(
                        range(len(wire) - 4, len(wire)))
                    problems.append(f"{label}: port {port} shows {len(hits)} copies"
                                    + (", one rewritten" if rewritten else "")
                                    + (f", same-length frames differ at {differing[:8]}"
                                       if differing and not rewritten else ""))
                    continue
                number = hits[0]
                seen = frames[number]
                if seen["time"] < time:
                    problems.append(f"{label}: port {port} sent it at {seen['time']:.0f} ns, "
                                    f"before HOST_TX_CTRL at {time:.0f} ns")
                if seen["preamble_bad"]:
                    framing.append(f"{label}: port {port} preamble")
                if seen["tx_er"]:
                    framing.append(f"{label}: port {port} TX_ER")
                if number and seen["gap"] < 12:
                    framing.append(f"{label}: port {port} gap before {seen['gap']} bytes")
                if number + 1 < len(frames) and frames[number + 1]["gap"] < 12:
                    framing.append(f"{label}: port {port} gap after {frames[number + 1]['gap']} bytes")
            elif hits:
                problems.append(f"{label}: port {port} is outside the mask and shows {len(hits)} copies")
    results.check("host-tx-frames", not problems, "; ".join(problems[:6]))
    results.check("host-tx-framing", bool(sends) and not framing, "; ".join(framing[:6]))


def check_host_tx_under_load(check, context):
    """Each listed host frame leaves between forwarded frames on every loaded port of its mask."""
    _, labels, loaded = check
    results, record, steps, observed = (context["results"], context["record"], context["steps"],
                                        context["observed"])
    host_wires = {packets.with_fcs(send[2]) for send in host_sends(record, steps)}
    missing = []
    checked = 0
    for index, _, frame, mask, _ in host_sends(record, steps):
        label = record["steps"][index]["info"].get("label")
        if label not in labels:
            continue
        wire = packets.with_fcs(frame)
        for port in loaded:
            if not mask >> port & 1:
                continue
            frames = observed[port]
            numbers = [number for number, seen in enumerate(frames) if seen["data"] == wire]
            if len(numbers) != 1:
                missing.append(f"{label}: not seen on port {port}")
                continue
            number = numbers[0]
            neighbours = [frames[other] for other in (number - 1, number + 1)
                          if 0 <= other < len(frames)]
            if len(neighbours) != 2 or any(seen["data"] in host_wires or seen["gap"] > 64
                                           for seen in neighbours):
                missing.append(f"{label}: port {port} has no forwarded frame right before and after it")
            checked += 1
    results.check("host-tx-under-load", checked > 0 and not missing, "; ".join(missing[:6]))


def check_host_tx_counters(check, context):
    results, record, steps, router = (context["results"], context["record"], context["steps"],
                                      context["router"])
    final = final_registers(record, steps)
    sends = host_sends(record, steps)
    problems = []
    if not final:
        problems.append("no final register read")
    counted = final.get(spi.HOST_TX_FRAMES)
    if counted != router.HOST_TX_FRAMES or not sends:
        problems.append(f"HOST_TX_FRAMES {counted}, {len(sends)} sends, model {router.HOST_TX_FRAMES}")
    for port in range(8):
        for name, address, value in (("TX_FRAMES", spi.tx_frames(port), router.TX_FRAMES[port]),
                                     ("TX_BYTES", spi.tx_bytes(port), router.TX_BYTES[port])):
            if final.get(address) != value & 0xFFFFFFFF:
                problems.append(f"{name}[{port}] {final.get(address)}, model with host copies {value}")
        if final.get(spi.tx_bytes(port) + 1) != router.TX_BYTES[port] >> 32:
            problems.append(f"TX_BYTES[{port}] high word {final.get(spi.tx_bytes(port) + 1)}")
    results.check("host-tx-counters", not problems, "; ".join(problems[:6]))


def check_host_tx_second(check, context):
    """A second HOST_TX_CTRL before the first frame is queued, against the stated outcome.

    expect is the outcome that the interface reference gives: "ignored" (no
    frame on the second word's ports) or "sent" (one frame there). None
    means the reference gives none, and the check fails with what was seen.
    """
    _, label, expect = check
    results, record, steps = context["results"], context["record"], context["steps"]
    pairs = [send for send in host_sends(record, steps) if send[4]
             and record["steps"][send[0]]["info"].get("label") == label]
    if not pairs:
        results.check(f"host-tx-second-{label}", False, "the transfer never ran")
        return
    index, time, frame, mask, second = pairs[0]
    seen = second_frames(record, index, context["observed"])
    first = sum(1 for port in range(8) if mask >> port & 1
                for data in context["observed"][port] if data["data"] == packets.with_fcs(frame))
    outcome = (f"first frame on {first} of {bin(mask).count('1')} ports; "
               f"{len(seen)} frames on the second word's ports"
               + "".join(f", port {port} {len(data['data'])} bytes at {data['time']:.0f} ns"
                         for port, data in seen[:3]))
    if expect is None:
        results.check(f"host-tx-second-{label}", False,
                      "the interface reference gives no outcome for HOST_TX_CTRL written while "
                      f"HOST_TX_STATUS.busy is set; seen: {outcome}")
    elif expect == "ignored":
        results.check(f"host-tx-second-{label}", not seen and first == bin(mask).count("1"), outcome)
    elif expect == "sent":
        results.check(f"host-tx-second-{label}", len(seen) == bin(second[1]).count("1")
                      and first == bin(mask).count("1"), outcome)
    else:
        results.check(f"host-tx-second-{label}", False, f"unknown expectation {expect!r}")


TICK_NS = 1024
# t_RETIRE and t_PUNT of the specification (Punt path, decision latency):
# every frame retires within T_RETIRE_NS of its last byte on the pins, and a
# punted frame meets the token bucket within T_PUNT_NS of it
T_RETIRE_NS = 20_800
T_PUNT_NS = 25_200
# a frame's cells pass at one per rotation before PUNT_FRAMES counts it
ROTATION_NS = 80
COUNT_NS = 100
# CS_N high after the testbench's transfers, and the fetch of two words up to
# the end of its status byte
T_CSW_NS = 120
FETCH_STATUS_NS = 3000
# a register read is ready this long after CS_N rises (Interface reference)
READ_READY_NS = 1000


def punts_read(run):
    """(status, data) of every frame that the host read, from the Q lines of spi.log."""
    punts = []
    for line in (run / "spi.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "Q":
            status = int(fields[3], 16)
            data = fields[4] if len(fields) > 4 else ""
            punts.append((status, bytes.fromhex(data.replace("--", ""))[:status & 0x7FF]))
    return punts


def ticks_min(first, last):
    return max(0, int((last - first - T_PUNT_NS) // TICK_NS))


def ticks_max(first, last):
    return int((last - first + T_PUNT_NS) // TICK_NS) + 1


def bucket_bounds(frames, rate, burst, start_tokens):
    """Least and most tokens that each frame can find, given which frames before it were taken.

    frames is a list of (end time, length, accepted) in arrival order.
    """
    taken = [0]
    for _, length, accepted in frames:
        taken.append(taken[-1] + (length if accepted else 0))
    bounds = []
    for j, (end, _, _) in enumerate(frames):
        most = burst
        least = start_tokens + rate * ticks_min(frames[0][0], end) - taken[j]
        for i in range(j + 1):
            used = taken[j] - taken[i]
            if i < j:
                # a dropped frame found fewer tokens than its length
                start = frames[i][1] - 1 if not frames[i][2] else burst
                most = min(most, start + rate * ticks_max(frames[i][0], end) - used)
            least = min(least, burst + rate * ticks_min(frames[i][0], end) - used)
        bounds.append((least, most))
    return bounds


def phase_bounds(frames, rate, burst, start_tokens, bounds):
    """Least and most bytes that a phase can pass, and whether a tick may have clamped the bucket.

    Up to the first drop f the bucket loses all but less than one frame of
    what it held. From f to the last drop d it gains R Kmin(f, d) unless a
    tick clamps it, and a clamp leaves it full, to be emptied again by d.
    A clamp after f is ruled out when the upper bound of every frame up to
    d stays below PUNT_BURST - R.
    """
    total = sum(length for _, length, accepted in frames if accepted)
    high = start_tokens + rate * ticks_max(frames[0][0], frames[-1][0])
    dropped = [number for number, (_, _, accepted) in enumerate(frames) if not accepted]
    if not dropped:
        return total, high, False
    first, last = dropped[0], dropped[-1]
    longest = max(length for _, length, _ in frames)
    gained = rate * ticks_min(frames[first][0], frames[last][0])
    clamped = any(most > burst - rate for _, most in bounds[first + 1:last + 1])
    if clamped:
        gained = min(gained, burst)
    return start_tokens - 2 * longest + gained, high, clamped


def phase_frames(context, phase, port):
    """(end time, length, accepted, data) of the phase's punted frames on port, in arrival order."""
    record, rx = context["record"], context["rx"]
    read = Counter(data for status, data in punts_read(context["run"]) if status >> 16 & 7 == port)
    frames = []
    for index, frame in enumerate(record["frames"][port]):
        label = frame["label"]
        if not label.startswith(f"{phase}:") or label.split(":")[1] not in ("igmp", "pim", "rpf"):
            continue
        data = bytes.fromhex(frame["data"])
        end = rx[port].get(index, {}).get("end")
        accepted = read[data] > 0
        if accepted:
            read[data] -= 1
        frames.append((end, len(data), accepted, data))
    return frames


def register_pair(record, steps, label):
    for index, step in enumerate(record["steps"]):
        if step["kind"] == "reg_read" and step["info"].get("label") == label:
            entry = steps.get(index)
            if entry and entry[-1].get("tries", -1) > 0 and step["info"]["words"] >= 2:
                miso = entry[-1]["miso"]
                return int.from_bytes(miso[2:6], "big"), int.from_bytes(miso[6:10], "big")
    return None


def check_punt_bucket(check, context):
    _, phase, config = check
    results, record, steps = context["results"], context["record"], context["steps"]
    rate, burst, port = config["rate"], config["burst"], config["port"]
    # the bucket is full at the start of a phase, or has had a tick at the
    # highest rate since the write that set it
    start_tokens = min(burst, 0xFFFF) if rate == 0xFFFF else burst
    frames = phase_frames(context, phase, port)
    if not frames or any(frame[0] is None for frame in frames):
        results.check(f"punt-rule-{phase}", False, "punted frames missing from the receive logs")
        results.check(f"punt-count-{phase}", False, "punted frames missing from the receive logs")
        return
    bounds = bucket_bounds([frame[:3] for frame in frames], rate, burst, start_tokens)
    wrong = []
    for number, ((end, length, accepted, _), (least, most)) in enumerate(zip(frames, bounds)):
        if accepted and most < length:
            wrong.append(f"frame {number} ({length} bytes, ends {end:.0f} ns) reached the host "
                         f"with at most {most} tokens")
        if not accepted and least >= length:
            wrong.append(f"frame {number} ({length} bytes, ends {end:.0f} ns) was dropped "
                         f"with at least {least} tokens")
    results.check(f"punt-rule-{phase}", not wrong, f"{len(wrong)} frames break the token rule: "
                  + "; ".join(wrong[:4]))

    # counts over the phase
    accepted = [frame for frame in frames if frame[2]]
    dropped = [frame for frame in frames if not frame[2]]
    total = sum(frame[1] for frame in accepted)
    low, high, clamped = phase_bounds([frame[:3] for frame in frames], rate, burst, start_tokens,
                                      bounds)
    problems = []
    if not low <= total <= high:
        problems.append(f"{total} bytes reached the host, bound {low} to {high}")
    before, after = (register_pair(record, steps, f"{phase}-start"),
                     register_pair(record, steps, f"{phase}-end"))
    if before is None or after is None:
        problems.append("PUNT_RATE_DROP not read around the phase")
    else:
        rate_drops = after[0] - before[0] & 0xFFFFFFFF
        placed = after[1] - before[1] & 0xFFFFFFFF
        if rate_drops != len(dropped) or placed != len(accepted):
            problems.append(f"PUNT_RATE_DROP rose by {rate_drops} and PUNT_FRAMES by {placed}; "
                            f"{len(dropped)} of {len(frames)} punted frames never reached the host")
    context["results"].notes[f"punt-{phase}"] = (len(frames), len(accepted), total, low, high,
                                                 clamped)
    results.check(f"punt-count-{phase}", not problems, "; ".join(problems))


# The testbench logs the first cell of every punt frame as it reaches the
# punt unit (punt.log), and the unit meets the token bucket in the next
# cycle. The time taken is the end of that cycle.
CORE_NS = 8
CELL_BYTES = 32
PUNT_WORDS = 2048
PUNT_DESCRIPTORS = 128
PUNT_LABELS = {"igmp": refmodel.PUNT_IGMP, "pim": refmodel.PUNT_PIM, "rpf": refmodel.PUNT_RPF}


def punt_decisions(run):
    """(port, reason, length, decision time) of every frame that met the bucket, in queue order."""
    decisions = []
    for line in (run / "punt.log").read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "P":
            raise ValueError(f"punt.log: unparsed line {line!r}")
        decisions.append((int(fields[1]), int(fields[2]), int(fields[3]),
                          float(fields[4]) / 1000 + CORE_NS))
    return decisions


def reset_windows(events):
    """(assert, release) of every domain and port reset after the first."""
    changes = [list(levels) for levels in events["resets"].values()]
    changes.append([(mask != 0, time) for mask, time in events["ports"]])
    windows = []
    for levels in changes:
        start = None
        for level, time in levels:
            if level and start is None:
                start = time
            elif not level and start is not None:
                windows.append((start, time))
                start = None
        if start is not None:
            windows.append((start, float("inf")))
    return [window for window in windows if window[0] > 2000]


def punt_queue(context, labels=PUNT_LABELS):
    """Every punted frame of the run in the order it met the bucket, matched to the probe.

    The punt queue is one queue in retirement order, and the frames of one
    port retire in arrival order, so the decisions of each port match its
    punted frames one for one. Returns the entries and the mismatches.
    """
    run, record, rx = context["run"], context["record"], context["rx"]
    decisions = punt_decisions(run)
    read = Counter((status >> 16 & 7, data) for status, data in punts_read(run))
    punted = [[] for _ in range(8)]
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            kind = frame["label"].split(":")[-1]
            if kind in labels:
                punted[port].append((index, frame["label"], labels[kind],
                                     bytes.fromhex(frame["data"])))
    queue, wrong = [], []
    taken = [0] * 8
    for port, reason, length, decided in decisions:
        if taken[port] >= len(punted[port]):
            wrong.append(f"a decision at {decided:.0f} ns for port {port}, which punted no more")
            continue
        index, label, wanted, data = punted[port][taken[port]]
        taken[port] += 1
        end = rx[port].get(index, {}).get("end")
        if reason != wanted or length != len(data) or end is None:
            wrong.append(f"port {port} frame {index} ({label}, {len(data)} bytes) met the bucket "
                         f"with reason {reason} and {length} bytes, end {end}")
        accepted = read[(port, data)] > 0
        if accepted:
            read[(port, data)] -= 1
        queue.append({"port": port, "index": index, "label": label, "length": length,
                      "end": end, "decided": decided, "accepted": accepted,
                      "words": (length + 3) // 4, "cells": (length + CELL_BYTES - 1) // CELL_BYTES})
    for port in range(8):
        for index, label, _, _ in punted[port][taken[port]:]:
            wrong.append(f"port {port} frame {index} ({label}) never met the bucket")
    return queue, wrong


def punt_read_times(run):
    """When the host began to read each punted frame, from the Q lines of spi.log."""
    return sorted(float(line.split()[2]) / 1000 for line in (run / "spi.log").read_text().splitlines()
                  if line.startswith("Q "))


def punt_memory(queue, pops, time):
    """Words and descriptors in use at time, and the first frame not yet decided.

    Each accepted frame takes its space at its decision, and the host pops
    frames in queue order. A pop is taken at the start of the host's read
    of the frame, before it really happens, so the memory is never shown
    fuller than it was.
    """
    accepted = [entry for entry in queue if entry["accepted"] and entry["decided"] <= time]
    popped = sum(1 for pop in pops if pop <= time)
    held = accepted[popped:]
    head = next((entry for entry in queue if entry["decided"] > time), None)
    return sum(entry["words"] for entry in held), len(held), head


def check_punt_latency(check, context):
    """Every punted frame meets the token bucket within t_PUNT of its last byte on the pins.

    The bound holds with no domain in reset and with room in the punt memory
    for every frame ahead in the punt queue, and each frame of another port
    ahead in the queue adds a rotation per cell and one more. Frames of
    another port decided after this one's last byte and before its decision
    were ahead of it. A frame that waited for room has no bound in the
    specification, and must find room when it is decided, as every frame
    must. Every punted frame of the phase is checked.

    PUNT_RATE_DROP and PUNT_FRAMES are also read during the phase. A read
    samples them between CS_N rising and its status byte showing READ_READY,
    and PUNT_FRAMES counts a frame once its cells are in the punt memory, so
    every decision its copy time before CS_N rose must be counted, and none
    after the status byte.
    """
    _, phase, config = check
    results, record, steps = context["results"], context["record"], context["steps"]
    problems = []
    try:
        queue, wrong = punt_queue(context)
    except (OSError, ValueError) as error:
        results.check(f"punt-latency-{phase}", False, str(error))
        if config["samples"]:
            results.check(f"punt-counters-{phase}", False, str(error))
        return
    problems += wrong
    pops = punt_read_times(context["run"])
    resets = reset_windows(context["events"])
    mine = [entry for entry in queue if entry["label"].startswith(f"{phase}:")]
    bounded = waited = 0
    worst = None
    for entry in mine:
        end, decided = entry["end"], entry["decided"]
        if end is None:
            continue
        words, descriptors, _ = punt_memory(queue, pops, decided - CORE_NS)
        if words + entry["words"] > PUNT_WORDS or descriptors >= PUNT_DESCRIPTORS:
            problems.append(f"port {entry['port']} frame {entry['index']} met the bucket at "
                            f"{decided:.0f} ns with {words} words and {descriptors} frames held")
        if any(begin < decided and end < finish for begin, finish in resets):
            continue
        events = sorted({end} | {other["decided"] for other in queue if end < other["decided"] < decided}
                        | {pop for pop in pops if end < pop < decided})
        full = False
        for time in events:
            words, descriptors, head = punt_memory(queue, pops, time)
            if head is not None and (words + head["words"] > PUNT_WORDS
                                     or descriptors >= PUNT_DESCRIPTORS):
                full = True
        if full:
            waited += 1
            continue
        ahead = sum((other["cells"] + 1) * ROTATION_NS for other in queue
                    if other["port"] != entry["port"] and end < other["decided"] < decided)
        bounded += 1
        late = decided - end - ahead
        worst = late if worst is None else max(worst, late)
        if late > T_PUNT_NS:
            problems.append(f"port {entry['port']} frame {entry['index']} ({entry['label']}) met "
                            f"the bucket {decided - end:.0f} ns after its last byte, "
                            f"{ahead:.0f} ns of it for frames of other ports")
    if not mine or bounded == 0:
        problems.append(f"{len(mine)} punted frames in the phase, {bounded} within the bound's "
                        f"conditions")
    results.notes[f"punt-latency-{phase}"] = (len(mine), bounded, waited, worst)
    print(f"punt latency {phase}: {len(mine)} frames, {bounded} against t_PUNT, worst "
          f"{worst if worst is None else round(worst)} ns, {waited} waited for room")
    results.check(f"punt-latency-{phase}", not problems, "; ".join(problems[:4]))
    if config["samples"]:
        check_punt_counters(phase, config, context, mine)


def check_punt_counters(phase, config, context, mine):
    results, record, steps = context["results"], context["record"], context["steps"]
    base = register_pair(record, steps, f"{phase}-start")
    problems = []
    samples = 0
    if base is None:
        problems.append("the start read missing")
    for index, step in enumerate(record["steps"]):
        label = step["info"].get("label") or ""
        if problems or step["kind"] != "reg_read" or not label.startswith(f"{phase}-sample"):
            continue
        counts = register_pair(record, steps, label)
        command = max(number for number in range(index) if record["steps"][number]["kind"] == "xfer")
        if counts is None or not steps.get(command) or steps[index][-1].get("tries") != 1:
            problems.append(f"{label}: not read at the first fetch")
            continue
        samples += 1
        low = steps[command][0]["time"] - T_CSW_NS
        high = min(low + READ_READY_NS, steps[index][-1]["time"] - FETCH_STATUS_NS)
        decided = (counts[0] - base[0] & 0xFFFFFFFF) + (counts[1] - base[1] & 0xFFFFFFFF)
        due = sum(1 for entry in mine
                  if entry["decided"] + (entry["cells"] + 1) * ROTATION_NS + COUNT_NS <= low)
        met = sum(1 for entry in mine if entry["decided"] - CORE_NS < high)
        if not due <= decided <= met:
            problems.append(f"{label} at {low:.0f} to {high:.0f} ns counts {decided} decisions, "
                            f"{due} due and {met} made")
    if not problems and samples < config["samples"]:
        problems.append(f"{samples} of {config['samples']} reads during the phase")
    results.check(f"punt-counters-{phase}", not problems, "; ".join(problems[:4]))


def check_punt_fill(check, context):
    """With the host not reading, the punt memory takes frames up to its size, and the rest wait."""
    _, phase, config = check
    results, record, steps = context["results"], context["record"], context["steps"]
    status = read_word(record, steps, config["status"])
    frames = phase_frames(context, phase, config["port"])
    fit = min(len(frames), config["memory"] // config["length"])
    problems = []
    if status is None:
        problems.append("PUNT_STATUS not read")
    else:
        if status >> 24 != fit or status & 0x7FF != config["length"] or status >> 16 & 7 != config["port"]:
            problems.append(f"PUNT_STATUS {status:#010x}: {status >> 24} frames queued, head "
                            f"{status & 0x7FF} bytes from port {status >> 16 & 7}; expected {fit} "
                            f"frames of {config['length']} bytes from port {config['port']}")
    if len(frames) <= fit:
        problems.append(f"{len(frames)} frames offered, not more than the {fit} that fit")
    lost = [number for number, frame in enumerate(frames) if not frame[2]]
    if lost:
        problems.append(f"frames {lost[:6]} never reached the host")
    results.check(f"punt-memory-full-{phase}", not problems, "; ".join(problems))


# management interface

MDC_NS = 512
MDC_TOLERANCE_NS = 2
# clause 22 minimum high and low times of MDC
MDC_HALF_MIN_NS = 160
# MDIO changes half an MDC period after the rising edge, within one clk_core cycle
MDIO_CHANGE_NS = (MDC_NS / 2 - 8, MDC_NS / 2 + 8)
PREAMBLE = 32


def read_mdio(run):
    frames, clashes, totals = [], [], None
    for line in (run / "mdio.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "F" and len(fields) == 4 and len(fields[2]) == 64 and len(fields[3]) == 64:
            frames.append({"start": float(fields[1]) / 1000, "bits": fields[2], "drivers": fields[3]})
        elif fields[0] == "C" and len(fields) == 2:
            clashes.append(float(fields[1]) / 1000)
        elif fields[0] == "T" and len(fields) == 10:
            names = ("rises", "period_min", "period_max", "high_min", "high_max", "changes",
                     "offset_min", "offset_max", "clashes")
            totals = {name: float(value) / (1 if name in ("rises", "changes", "clashes") else 1000)
                      for name, value in zip(names, fields[1:])}
        else:
            raise ValueError(f"mdio.log: unparsed line {line!r}")
    phys = {}
    for path in sorted(run.glob("mdio_phy*.log")):
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("R", "W"):
                raise ValueError(f"{path.name}: unparsed line {line!r}")
            phys.setdefault(int(fields[2]), []).append(
                {"op": fields[0], "time": float(fields[1]) / 1000, "register": int(fields[3]),
                 "data": int(fields[4], 16)})
    return frames, clashes, totals, phys


def step_time(record, steps, label, after=-1):
    """End of the transfer of the first step labelled label after step after (a read's command)."""
    for index, step in enumerate(record["steps"]):
        if step["info"].get("label") != label or index <= after:
            continue
        if step["kind"] == "reg_read":
            index -= 1
        return steps[index][0]["time"] if steps.get(index) else None
    return None


def read_word(record, steps, label):
    for index, step in enumerate(record["steps"]):
        if step["kind"] == "reg_read" and step["info"].get("label") == label:
            entry = steps.get(index)
            if entry and entry[-1].get("tries", -1) > 0:
                return int.from_bytes(entry[-1]["miso"][2:6], "big")
    return None


def frame_errors(frame, operation, present):
    """Differences of one monitored frame from the clause 22 frame of operation."""
    bits, drivers = frame["bits"], frame["drivers"]
    read = operation["read"]
    wanted = ("1" * PREAMBLE + "01" + ("10" if read else "01")
              + format(operation["phy"], "05b") + format(operation["register"], "05b"))
    errors = []
    if bits[:46] != wanted or drivers[:46] != "M" * 46:
        errors.append(f"header {bits[:46]} driven {drivers[:46]}, expected {wanted}")
    if read:
        turnaround = "-P" if present else "--"
        data_drivers = ("P" if present else "-") * 16
        if drivers[46:48] != turnaround or (present and bits[47] != "0"):
            errors.append(f"turnaround {bits[46:48]} driven {drivers[46:48]}, expected "
                          f"released then {'0 from the PHY' if present else 'released'}")
        if drivers[48:] != data_drivers:
            errors.append(f"read data driven {drivers[48:]}")
        if not present and bits[48:] != "1" * 16:
            errors.append(f"data {bits[48:]} from no PHY")
    else:
        if bits[46:48] != "10" or drivers[46:48] != "MM":
            errors.append(f"turnaround {bits[46:48]} driven {drivers[46:48]}, expected 10")
        if bits[48:] != format(operation["value"], "016b") or drivers[48:] != "M" * 16:
            errors.append(f"data {bits[48:]} driven {drivers[48:]}, expected "
                          f"{operation['value']:016b}")
    return errors


def check_mdio(check, context):
    _, config = check
    results, record, steps = context["results"], context["record"], context["steps"]
    try:
        frames, clashes, totals, phy_logs = read_mdio(context["run"])
    except (OSError, ValueError) as error:
        results.check("mdio-logs", False, str(error))
        return
    results.check("mdio-logs", totals is not None, "no totals line, the run did not finish")
    present = set(config["phys"])
    ignored = config["ignored"]
    operations = [dict(step["info"], index=index) for index, step in enumerate(record["steps"])
                  if step["kind"] == "mdio_ctrl"]
    started = [operation for operation in operations if operation["label"] not in ignored]
    windows = {}

    # every frame on the bus, in order
    errors = []
    if len(frames) != len(started):
        errors.append(f"{len(frames)} frames on the bus, {len(started)} started")
    for frame, operation in zip(frames, started):
        issued = steps.get(operation["index"], [{}])[0].get("time")
        windows[operation["label"]] = (frame["start"] - MDC_NS, frame["start"] + 64 * MDC_NS)
        if issued is None or frame["start"] < issued:
            errors.append(f"{operation['label']}: frame at {frame['start']:.0f} ns before its write")
        errors += [f"{operation['label']}: {error}"
                   for error in frame_errors(frame, operation, operation["phy"] in present)]
    results.check("mdio-frames", bool(frames) and not errors, "; ".join(errors[:6]))

    # MDC and the router's MDIO edges
    timing = []
    if totals is None or totals["rises"] < 64 * len(started):
        timing.append("too few MDC edges")
    else:
        low = (totals["period_min"] - totals["high_max"], totals["period_max"] - totals["high_min"])
        if not MDC_NS - MDC_TOLERANCE_NS <= totals["period_min"] <= totals["period_max"] \
                <= MDC_NS + MDC_TOLERANCE_NS:
            timing.append(f"MDC period {totals['period_min']:.1f} to {totals['period_max']:.1f} ns")
        if totals["high_min"] < MDC_HALF_MIN_NS or low[0] < MDC_HALF_MIN_NS:
            timing.append(f"MDC high {totals['high_min']:.1f} ns, low {low[0]:.1f} ns")
        if not totals["changes"] or not MDIO_CHANGE_NS[0] <= totals["offset_min"] \
                <= totals["offset_max"] <= MDIO_CHANGE_NS[1]:
            timing.append(f"{totals['changes']:.0f} MDIO changes, {totals['offset_min']:.1f} to "
                          f"{totals['offset_max']:.1f} ns after the rising edge of MDC")
    results.check("mdio-timing", not timing, "; ".join(timing))
    results.check("mdio-no-contention", totals is not None and not clashes and not totals["clashes"],
                  f"router and PHY drove MDIO together {len(clashes)} times, first at "
                  f"{clashes[0] if clashes else 0:.0f} ns")

    # data through the PHYs and MDIO_DATA
    data_errors = []
    for operation in started:
        label = operation["label"]
        window = windows.get(label)
        if window is None:
            data_errors.append(f"{label}: no frame")
            continue
        logged = [entry for entry in phy_logs.get(operation["phy"], [])
                  if window[0] <= entry["time"] <= window[1]]
        if operation["phy"] not in present:
            if logged:
                data_errors.append(f"{label}: PHY {operation['phy']} answered")
            wanted = spi.MDIO_READ_VALID | 0xFFFF
        elif len(logged) != 1 or logged[0]["register"] != operation["register"] \
                or logged[0]["op"] != ("R" if operation["read"] else "W"):
            data_errors.append(f"{label}: PHY log {logged}")
            continue
        else:
            wanted = spi.MDIO_READ_VALID | logged[0]["data"]
            if not operation["read"] and logged[0]["data"] != operation["value"]:
                data_errors.append(f"{label}: PHY stored {logged[0]['data']:#06x}, "
                                   f"written {operation['value']:#06x}")
        if operation["read"]:
            value = read_word(record, steps, f"{label}:data")
            if value != wanted:
                data_errors.append(f"{label}: MDIO_DATA {value if value is None else hex(value)}, "
                                   f"expected {wanted:#07x}")
    results.check("mdio-data", bool(started) and not data_errors, "; ".join(data_errors[:6]))

    # busy while the frame runs
    busy_errors = []
    busy_reads = 0
    for operation in started:
        label = operation["label"]
        time = step_time(record, steps, f"{label}:busy")
        if time is None:
            continue
        busy_reads += 1
        value = read_word(record, steps, f"{label}:busy")
        window = windows.get(label)
        wanted = spi.MDIO_START | operation["words"][0] & 0x07FFFFFF
        if window is None or not window[0] <= time <= window[1]:
            busy_errors.append(f"{label}: MDIO_CTRL read at {time:.0f} ns, outside the frame")
        elif value != wanted:
            busy_errors.append(f"{label}: MDIO_CTRL {value if value is None else hex(value)} "
                               f"during the frame, expected {wanted:#010x}")
    results.check("mdio-busy", busy_reads > 0 and not busy_errors, "; ".join(busy_errors[:6]))

    # a write while a frame runs is ignored
    ignore_errors = []
    for label, held in ignored.items():
        operation = next((entry for entry in operations if entry["label"] == label), None)
        first = next((entry for entry in started if entry["label"] == held), None)
        time = step_time(record, steps, label)
        window = windows.get(held)
        if operation is None or first is None or time is None or window is None \
                or not window[0] <= time <= window[1]:
            ignore_errors.append(f"{label}: not written inside frame {held}")
            continue
        stored = [entry for entry in phy_logs.get(operation["phy"], [])
                  if entry["op"] == "W" and entry["register"] == operation["register"]
                  and entry["time"] > time]
        if stored:
            ignore_errors.append(f"{label}: PHY {operation['phy']} register "
                                 f"{operation['register']} written at {stored[0]['time']:.0f} ns")
        value = read_word(record, steps, f"{label}:ctrl")
        wanted = spi.MDIO_START | first["words"][0] & 0x07FFFFFF
        if value != wanted:
            ignore_errors.append(f"{label}: MDIO_CTRL reads {value if value is None else hex(value)}"
                                 f" after the ignored write, expected {wanted:#010x} of {held}")
    results.check("mdio-write-while-busy", bool(ignored) and not ignore_errors,
                  "; ".join(ignore_errors[:6]))

    # other register accesses inside a running frame
    late = []
    starts = {operation["label"]: operation["index"] for operation in started}
    for label, held in config["during"].items():
        time = step_time(record, steps, label, starts.get(held, len(record["steps"])))
        window = windows.get(held)
        if time is None or window is None or not window[0] <= time <= window[1]:
            late.append(f"{label} at {time} ns, outside frame {held}")
    results.check("mdio-access-during-frame", bool(config["during"]) and not late,
                  "; ".join(late[:6]))


CHECKS = {
    "host_tx_frames": check_host_tx_frames,
    "host_tx_counters": check_host_tx_counters,
    "host_tx_second": check_host_tx_second,
    "host_tx_under_load": check_host_tx_under_load,
    "mdio": check_mdio,
    "punt_bucket": check_punt_bucket,
    "punt_latency": check_punt_latency,
    "punt_fill": check_punt_fill,
}


# punt path

def follow_punts(router, seen_punts, config):
    """Let the model punt exactly the frames that the host read, and count the rest as rate drops.

    Which frames the bucket passes depends on when each reaches the head of
    the punt queue, so the punt_bucket check judges that pattern against the
    token rule instead. The single-frame outcomes of check.py then leave
    every punt open, through a bucket that holds nothing.
    """
    left = Counter(seen_punts)

    def punt(port, reason, frame, time_ns):
        key = (port, reason, bytes(frame))
        if left[key] > 0:
            left[key] -= 1
            router.PUNT_FRAMES += 1
            router.punts.append(key)
            return True
        router.PUNT_RATE_DROP += 1
        return False

    router._punt = punt
    return dict(config, punt_rate=0, punt_burst=0)


# command processor probe

# The testbench writes host.log at each rising edge of clk_core, from the
# values of the cycle that the edge ends: a register write or read issued in
# cycle c shows as reg_wsel or rd_en in cycle c + 1, a table access is pushed
# in its own cycle and a RESET_CTRL write reaches rst_req in cycle c + 2.
# ISSUE_CYCLES gives how many cycles before the logged edge each issue cycle
# began.
ISSUE_CYCLES = {"W": 2, "R": 2, "T": 1, "Q": 3}
CORE_PS = 8000
EDGE_PS = 1000
# the transfer times in spi.log include the CS_N high time that follows
CSW_NS = 120


def read_probe(run):
    """(kind, issue cycle start in ps, detail) of every line of host.log, in time order."""
    entries = []
    for line in (run / "host.log").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("W", "T") and len(fields) == 2:
            entries.append((fields[0], round(float(fields[1])), None))
        elif fields and fields[0] in ("R", "Q") and len(fields) == 3:
            entries.append((fields[0], round(float(fields[2])), int(fields[1], 16)))
        elif fields and fields[0] == "E" and len(fields) == 4:
            entries.append(("E", round(float(fields[3])), (int(fields[1]), int(fields[2]))))
        else:
            raise ValueError(f"host.log: unparsed line {line!r}")
    return [(kind, time - ISSUE_CYCLES.get(kind, 0) * CORE_PS, detail)
            for kind, time, detail in entries]


def domain_windows(events, domain):
    """(assert, release) in ps of every reset of a domain name or receive port number."""
    if isinstance(domain, int):
        changes = [(mask >> domain & 1, time) for mask, time in events["ports"]]
    else:
        changes = events["resets"].get(domain, [])
    windows = []
    start = None
    for level, time in changes:
        if level and start is None:
            start = round(time * 1000)
        elif not level and start is not None:
            windows.append((start, round(time * 1000)))
            start = None
    if start is not None:
        windows.append((start, None))
    return windows


def first_edge(release, phase):
    """First rising edge of clk_core at or after release, for edges at phase modulo a period."""
    return release + (phase - release) % CORE_PS


def check_first_cycle(check, context):
    """Each timed access was issued in the first clk_core cycle after its reset ended."""
    _, cases = check
    results, record, steps, events = (context["results"], context["record"], context["steps"],
                                       context["events"])
    try:
        probe = read_probe(context["run"])
    except (OSError, ValueError) as error:
        results.check("first-cycle-probe", False, str(error))
        return
    results.check("first-cycle-probe", bool(probe) and bool(cases),
                  f"{len(probe)} probe lines, {len(cases)} cases")
    issues = [entry for entry in probe if entry[0] in ("W", "R", "T")]
    requests = [entry for entry in probe if entry[0] == "Q"]
    misses = []
    for case in cases:
        label, domain, bits = case["label"], case["domain"], case["bits"]
        logged = steps.get(case["reset"])
        if not logged:
            results.check(f"first-cycle-{label}", False, "the RESET_CTRL transfer never ran")
            continue
        sent = round((logged[0]["time"] - CSW_NS) * 1000)
        request = next((entry for entry in requests if entry[1] > sent and entry[2] & bits == bits),
                       None)
        if request is None:
            results.check(f"first-cycle-{label}", False, "no RESET_CTRL write issued")
            continue
        windows = [window for window in domain_windows(events, domain)
                   if window[0] >= request[1] and (window[1] or 0) > request[1]]
        issue = next((entry for entry in issues if entry[1] > request[1]), None)
        if not windows or windows[0][1] is None or issue is None:
            results.check(f"first-cycle-{label}", False,
                          "no reset window after the write" if not windows or windows[0][1] is None
                          else "no access issued after the reset")
            continue
        assert_time, release = windows[0]
        phase = request[1] % CORE_PS
        first = first_edge(release, phase)
        miss = round((issue[1] - first) / CORE_PS) - case.get("cycle", 0)
        detail = (f"access issued at {issue[1] / 1000:.0f} ns, {miss} cycles after the "
                  + ("first cycle after the reset" if case.get("cycle", 0) == 0
                     else f"cycle {case['cycle']:+d} from it")
                  + f" (released at {release / 1000:.1f} ns)")
        problems = [detail] if miss else []
        # A release within EDGE_PS of a clk_core edge on another clock, or a
        # CS_N rise of the access as close to one, would make the hit a
        # matter of rounding in the clock models.
        early = (release - phase) % CORE_PS
        if 0 < early < EDGE_PS or early > CORE_PS - EDGE_PS:
            problems.append(f"the reset ends {early} ps after a clk_core edge")
        access = steps.get(case["access_step"])
        rise = round((access[0]["time"] - CSW_NS) * 1000) if access else None
        if rise is None or not EDGE_PS <= (rise - phase) % CORE_PS <= CORE_PS - EDGE_PS:
            problems.append(f"CS_N of the access rises {None if rise is None else (rise - phase) % CORE_PS}"
                            " ps after a clk_core edge")
        if case.get("restart"):
            again = [window for window in domain_windows(events, domain)
                     if issue[1] < window[0] <= issue[1] + 1_000_000]
            if not again:
                problems.append("the RESET_CTRL write in the first cycle started no reset")
        results.check(f"first-cycle-{label}", not problems, "; ".join(problems))
        if miss:
            misses.append(f"{label} {miss:+d}")
    results.notes["first-cycle-misses"] = misses
    if misses:
        (context["run"] / "first_cycle_misses.txt").write_text("\n".join(misses) + "\n")


def check_mdio_started(check, context):
    """Each MDIO_CTRL write that starts a frame puts exactly that frame on the bus."""
    _, started = check
    results, record, steps = context["results"], context["record"], context["steps"]
    try:
        frames, clashes, totals, _ = read_mdio(context["run"])
    except (OSError, ValueError) as error:
        results.check("mdio-started", False, str(error))
        return
    problems = []
    if len(frames) != len(started) or not started:
        problems.append(f"{len(frames)} frames on the bus, {len(started)} started")
    for frame, index in zip(frames, started):
        operation = record["steps"][index]["info"]
        issued = steps.get(index, [{}])[0].get("time")
        if issued is None or frame["start"] < issued:
            problems.append(f"{operation['label']}: frame at {frame['start']:.0f} ns before its write")
        problems += [f"{operation['label']}: {error}" for error in frame_errors(frame, operation, True)]
    if clashes:
        problems.append(f"router and PHY drove MDIO together {len(clashes)} times")
    results.check("mdio-started", not problems, "; ".join(problems[:6]))


def fetched_word(steps, index, word=0):
    entry = steps.get(index)
    if not entry or entry[-1].get("tries", -1) <= 0:
        return None
    miso = entry[-1]["miso"]
    return int.from_bytes(miso[2 + 4 * word:6 + 4 * word], "big")


def check_counter_reads(check, context):
    """Counter reads during the run never go back and never pass the final value."""
    _, reads = check
    results, record, steps = context["results"], context["record"], context["steps"]
    final = final_registers(record, steps)
    problems = []
    last = {}
    for index, address in reads:
        value = fetched_word(steps, index)
        if value is None:
            problems.append(f"step {index} not read")
            continue
        if value < last.get(address, 0):
            problems.append(f"{address:#06x} read {value} after {last[address]}")
        if address not in final or value > final[address]:
            problems.append(f"{address:#06x} read {value}, final {final.get(address)}")
        last[address] = value
    results.check("counter-reads", bool(reads) and not problems, "; ".join(problems[:6]))


def transfer_rise(steps, index):
    """CS_N rise of a transfer step in ps, or None."""
    entry = steps.get(index)
    return round((entry[0]["time"] - CSW_NS) * 1000) if entry else None


def check_queue_full(check, context):
    """The transfer found this many transfers waiting when it ended, and was not queued."""
    _, label, index, waiting = check
    results, steps = context["results"], context["steps"]
    rise = transfer_rise(steps, index)
    try:
        ends = [entry for entry in read_probe(context["run"]) if entry[0] == "E"]
    except (OSError, ValueError) as error:
        results.check(f"queue-full-{label}", False, str(error))
        return
    end = next((entry for entry in ends if rise is not None and entry[1] > rise), None)
    ok = end is not None and end[2] == (waiting, 0)
    results.check(f"queue-full-{label}", ok,
                  "transfer never ran" if rise is None else "no transfer end after CS_N rose"
                  if end is None else f"{end[2][0]} transfers waiting, queued {end[2][1]}, "
                                      f"expected {waiting} waiting and not queued")


def check_transfer_end(check, context):
    """The transfer found this many transfers waiting when it ended, and was queued or not."""
    _, label, index, waiting, queued = check
    results, steps = context["results"], context["steps"]
    rise = transfer_rise(steps, index)
    try:
        ends = [entry for entry in read_probe(context["run"]) if entry[0] == "E"]
    except (OSError, ValueError) as error:
        results.check(f"transfer-end-{label}", False, str(error))
        return
    end = next((entry for entry in ends if rise is not None and entry[1] > rise), None)
    ok = end is not None and end[2] == (waiting, int(queued))
    results.check(f"transfer-end-{label}", ok,
                  "transfer never ran" if rise is None else "no transfer end after CS_N rose"
                  if end is None else f"{end[2][0]} transfers waiting, queued {end[2][1]}, "
                                      f"expected {waiting} waiting and queued {int(queued)}")


def check_still_executing(check, context):
    """A table write was still queueing its records when a later transfer ended.

    The table write is executed until its last record is in the table queue,
    so its last push must come after the end of the later transfer. This
    shows that the later transfer was judged against the table write's bytes.
    """
    _, label, table_index, later_index, records = check
    results, steps = context["results"], context["steps"]
    start, later = transfer_rise(steps, table_index), transfer_rise(steps, later_index)
    try:
        probe = read_probe(context["run"])
    except (OSError, ValueError) as error:
        results.check(f"still-executing-{label}", False, str(error))
        return
    pushes = [entry[1] for entry in probe if entry[0] == "T" and start is not None and entry[1] > start]
    end = next((entry[1] for entry in probe if entry[0] == "E" and later is not None
                and entry[1] > later), None)
    ok = len(pushes) >= records and end is not None and pushes[records - 1] > end
    results.check(f"still-executing-{label}", ok,
                  f"{len(pushes)} table pushes after the table write, record {records} at "
                  f"{pushes[records - 1] if len(pushes) >= records else None} ps, later transfer "
                  f"ended at {end} ps")


def check_status_byte(check, context):
    """MISO byte 1 of one transfer, under a mask."""
    _, label, index, mask, value = check
    entry = context["steps"].get(index)
    miso = entry[-1].get("miso", b"") if entry else b""
    ok = len(miso) > 1 and miso[1] & mask == value
    context["results"].check(f"status-byte-{label}", ok,
                             f"status byte {miso[1]:#04x}, expected {value:#04x} under {mask:#04x}"
                             if len(miso) > 1 else "transfer never ran")


def check_clear_order(check, context):
    """The HOST_STATUS_CLEAR write was issued after the later transfer had ended."""
    _, label, clear, later = check
    results, steps = context["results"], context["steps"]
    clear_rise, later_rise = transfer_rise(steps, clear), transfer_rise(steps, later)
    try:
        writes = [entry for entry in read_probe(context["run"]) if entry[0] == "W"]
    except (OSError, ValueError) as error:
        results.check(f"clear-order-{label}", False, str(error))
        return
    issue = next((entry[1] for entry in writes if clear_rise is not None and entry[1] > clear_rise),
                 None)
    ok = issue is not None and later_rise is not None and issue > later_rise
    results.check(f"clear-order-{label}", ok,
                  f"clear issued at {issue} ps, later transfer ended at {later_rise} ps")


def check_ready_data(check, context):
    """Every fetch that shows READ_READY carries the expected bytes, and the last one shows it."""
    _, label, fetches, expected = check
    problems = []
    ready = []
    for index in fetches:
        entry = context["steps"].get(index)
        miso = entry[-1].get("miso", b"") if entry else b""
        if len(miso) < 2 + len(expected):
            problems.append(f"step {index} not run")
            continue
        ready.append(bool(miso[1] & 0x80))
        if miso[1] & 0x80 and list(miso[2:2 + len(expected)]) != expected:
            problems.append(f"step {index} shows READ_READY with {miso[2:2 + len(expected)].hex()}")
    if not ready or not ready[-1]:
        problems.append(f"READ_READY in fetches: {ready}")
    context["results"].check(f"ready-data-{label}", not problems, "; ".join(problems[:4]))


def issue_after(probe, kind, rise):
    """Issue time in ns of the first access of a kind after a CS_N rise in ps."""
    entry = next((entry for entry in probe if entry[0] == kind and rise is not None
                  and entry[1] > rise), None)
    return entry[1] / 1000 if entry else None


def check_admit_switch(check, context):
    """Copies decided while ADMIT_CTRL refuses every copy are dropped, the others admitted.

    A copy is decided when its frame retires, between its last byte and
    T_RETIRE_NS later, and the new fields apply from the third cycle after
    the write.
    """
    _, label, egress, refuse_step, admit_step = check
    results, record, rx, steps = (context["results"], context["record"], context["rx"],
                                  context["steps"])
    try:
        probe = read_probe(context["run"])
    except (OSError, ValueError) as error:
        results.check(f"admit-switch-{label}", False, str(error))
        return
    refuse = issue_after(probe, "W", transfer_rise(steps, refuse_step))
    admit = issue_after(probe, "W", transfer_rise(steps, admit_step))
    if refuse is None or admit is None:
        results.check(f"admit-switch-{label}", False, "ADMIT_CTRL writes not issued")
        return
    refuse, admit = refuse + 3 * CORE_NS, admit + 3 * CORE_NS
    sent = {frame["data"][26:-4] for frame in context["observed"][egress]}
    wrong = []
    counts = {"admitted": 0, "dropped": 0, "free": 0}
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            end = rx[port].get(index, {}).get("end")
            if frame["label"] != label or end is None:
                continue
            seen = bytes.fromhex(frame["data"])[26:-4] in sent
            latest = end + T_RETIRE_NS
            if latest < refuse or end > admit:
                counts["admitted"] += 1
                if not seen:
                    wrong.append(f"port {port} frame {index} ending {end:.0f} ns dropped")
            elif end > refuse and latest < admit - 3 * CORE_NS:
                counts["dropped"] += 1
                if seen:
                    wrong.append(f"port {port} frame {index} ending {end:.0f} ns admitted")
            else:
                counts["free"] += 1
    if not counts["dropped"] or not counts["admitted"]:
        wrong.append(f"no frame decided for certain in each setting: {counts}")
    results.notes[f"admit-switch-{label}"] = counts
    results.check(f"admit-switch-{label}", not wrong, "; ".join(wrong[:4]) + f" ({counts})")


CHECKS.update({
    "ready_data": check_ready_data,
    "admit_switch": check_admit_switch,
    "queue_full": check_queue_full,
    "transfer_end": check_transfer_end,
    "still_executing": check_still_executing,
    "status_byte": check_status_byte,
    "clear_order": check_clear_order,
    "first_cycle": check_first_cycle,
    "mdio_started": check_mdio_started,
    "counter_reads": check_counter_reads,
})


# PORT_MAC changed under traffic

def own_run(run):
    try:
        record = json.loads((Path(run) / "scenario.json").read_text())
    except (OSError, ValueError):
        return False
    return "mac_change" in record.get("notes", {})


def check_mac_run(run, name, results_path):
    """Frames on the port whose PORT_MAC changes, against the register values over time.

    The generic egress check cannot take a choice of source addresses, so
    this run has its own: the standard checks, every frame of the stream out
    once with the rest of its bytes as the model rewrites them, and each
    frame's address held by the registers at one instant between its last
    byte in and its first byte out, never going back.
    """
    import check
    import check_admission

    run = Path(run)
    opened = check.open_run(run, name, results_path)
    if opened is None:
        return 1
    results, record, (events, rx, tx, glitches, steps, punts) = opened
    check_admission.standard_checks(record, rx, tx, steps, events, results)
    config = record["notes"]["mac_change"]
    port, source = config["port"], config["source"]

    # register values between the writes
    try:
        probe = read_probe(run)
    except (OSError, ValueError) as error:
        results.check("mac-probe", False, str(error))
        results.write()
        return 0
    hi, lo = config["old"] >> 32, config["old"] & 0xFFFFFFFF
    states = [(float("-inf"), hi, lo)]
    for index, part, word in config["writes"]:
        issued = issue_after(probe, "W", transfer_rise(steps, index))
        if issued is None:
            results.check("mac-writes", False, f"write step {index} not issued")
            results.write()
            return 0
        hi, lo = (word & 0xFFFF, lo) if part == "hi" else (hi, word)
        states.append((issued + CORE_NS, hi, lo))
    results.check("mac-writes", True)

    router = refmodel.Router(port_mac=[bytes(6)] * 8)
    router.configure(port_mac=[bytes(6)] * 8)
    for step in record["steps"]:
        if step["kind"] == "table_write":
            for target, address, data in step["info"]["records"]:
                router.table_write(target, address, data)
    expected = []
    for index, frame in enumerate(record["frames"][source]):
        before = len(router.egress[port])
        router.receive(source, bytes.fromhex(frame["data"]), 0, "ok")
        copies = router.egress[port][before:]
        expected.append((rx[source].get(index, {}).get("end"), bytes(copies[0]) if copies else None))

    frames = [frame for frame in tx[port]]
    problems, order, mixed = [], [], set()
    if len(frames) != len(expected):
        problems.append(f"{len(frames)} frames on port {port}, {len(expected)} sent")
    for number, (frame, (end, wanted)) in enumerate(zip(frames, expected)):
        data = frame["data"]
        if wanted is None or data[12:-4] != wanted[12:-4] or not packets.fcs_ok(data):
            problems.append(f"frame {number} differs outside its source address")
            continue
        address = int.from_bytes(data[6:12], "big")
        found = [state for state, (_, hi_value, lo_value) in enumerate(states)
                 if address == (hi_value << 32 | lo_value)]
        if not found:
            problems.append(f"frame {number} carries {address:012x}, never held")
            continue
        state = found[0]
        begin = states[state][0]
        finish_time = states[state + 1][0] if state + 1 < len(states) else float("inf")
        if end is None or not (begin <= frame["time"] and end <= finish_time):
            problems.append(f"frame {number} carries the address of {begin:.0f} to "
                            f"{finish_time:.0f} ns, in at {end} ns, out at {frame['time']:.0f} ns")
        if order and state < order[-1]:
            problems.append(f"frame {number} goes back to an earlier address")
        order.append(state)
        if 0 < state < len(states) - 1 and state % 2:
            mixed.add(state)
    results.check("mac-frames", not problems, "; ".join(problems[:4]))
    results.check("mac-mixed", len(mixed) == (len(states) - 1) // 2,
                  f"frames with one new and one old part after writes {sorted(mixed)}")
    results.write()
    summary = (f"{name}: {len(expected)} frames in, {len(frames)} out on port {port}, "
               f"addresses {[order.count(state) for state in range(len(states))]}")
    print(summary)
    (run / "summary.txt").write_text(summary + "\n")
    return 0
