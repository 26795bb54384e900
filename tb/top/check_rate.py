"""Scenario checks of kind replicated_*, for a scenario whose notes list its
flows as port, S, G and outputs. Every copy is predicted from that list by
the forwarding rule alone (the outputs less the incoming port), so these
checks do not rest on the reference model.
"""

from collections import Counter, defaultdict

from mfib import spi
from mfib.scenario import BYTE_NS, GAP_BYTES, PREAMBLE_BYTES

# payload tag after the Ethernet and IPv4 headers
TAG_OFFSET = 34

# Receive clocks drift up to 100 ppm from clk_core and a short window has
# edges, so an output counts as loaded at line rate from this share up.
LINE_SHARE = 0.995


def wire_ns(length):
    return (PREAMBLE_BYTES + length + GAP_BYTES) * BYTE_NS


def flow_key(data):
    if len(data) < TAG_OFFSET + 4 or data[12:14] != b"\x08\x00":
        return None
    return int.from_bytes(data[26:30], "big"), int.from_bytes(data[30:34], "big")


def tag_of(data):
    return int.from_bytes(data[TAG_OFFSET:TAG_OFFSET + 4], "big")


def flow_outputs(record):
    flows = {}
    for port, source, group, outputs in record["notes"]["replication"]["flows"].values():
        flows[(source, group)] = (port, {output for output in outputs if output != port})
    return flows


def sent_frames(record, rx, label):
    """(port, index, tag, key, length, start) of every frame of label."""
    frames = []
    for port in range(8):
        for index, frame in enumerate(record["frames"][port]):
            if frame["label"] != label:
                continue
            data = bytes.fromhex(frame["data"])
            start = rx[port].get(index, {}).get("start")
            frames.append((port, index, tag_of(data), flow_key(data), len(data), start))
    return frames


def copies(check_entry, record, rx, observed, results):
    _, label = check_entry
    flows = flow_outputs(record)
    frames = sent_frames(record, rx, label)
    wanted = {}
    for port, _, tag, key, length, _ in frames:
        flow = flows.get(key)
        if flow is None or flow[0] != port:
            results.check(f"copies-{label}", False, f"tag {tag} from port {port} is in no flow")
            return
        wanted[tag] = (key, length, flow[1])

    seen = defaultdict(Counter)
    sequences = defaultdict(list)
    wrong = []
    for egress in range(8):
        for frame in observed[egress]:
            data = frame["data"]
            tag = tag_of(data)
            if tag not in wanted or flow_key(data) != wanted[tag][0]:
                continue
            if len(data) != wanted[tag][1]:
                wrong.append(f"tag {tag} leaves port {egress} with {len(data)} bytes")
            seen[tag][egress] += 1
            sequences[(egress, wanted[tag][0])].append(tag)

    missing = [(tag, egress) for tag, (_, _, outputs) in wanted.items()
               for egress in outputs if seen[tag][egress] == 0]
    doubled = [(tag, egress) for tag in wanted for egress, count in seen[tag].items() if count > 1]
    stray = [(tag, egress) for tag, (_, _, outputs) in wanted.items()
             for egress in seen[tag] if egress not in outputs]
    total = sum(len(outputs) for _, _, outputs in wanted.values())
    results.check(f"copies-{label}",
                  bool(wanted) and not (missing or doubled or stray or wrong),
                  f"{len(wanted)} frames, {total} copies due, {len(missing)} missing "
                  f"(first {missing[:3]}), {len(doubled)} sent twice, {len(stray)} on a port "
                  f"outside the list, {len(wrong)} resized: {wrong[:3]}")

    # tags rise in sending order on every port, so each (S,G) must keep them rising
    late = []
    for (egress, key), tags in sorted(sequences.items()):
        for before, after in zip(tags, tags[1:]):
            if after <= before:
                late.append(f"port {egress} tag {after} after {before}")
    results.check(f"sg-order-{label}", bool(sequences) and not late,
                  f"{len(late)} copies out of (S,G) order: {late[:4]}")


def stream_rate(times):
    """Mframes/s and share of line rate of (first-bit time, length) pairs of one stream."""
    times = sorted(times)
    span = times[-1][0] - times[0][0]
    return ((len(times) - 1) / span * 1000,
            sum(wire_ns(length) for _, length in times[:-1]) / span)


def rates(check_entry, run, record, rx, observed, results):
    _, label, loaded = check_entry
    frames = {tag: (port, key, length, start)
              for port, _, tag, key, length, start in sent_frames(record, rx, label)}
    lines = []
    slow = []
    for egress in range(8):
        out = []
        arrivals = defaultdict(list)
        for frame in observed[egress]:
            sent = frames.get(tag_of(frame["data"]))
            if sent is None or flow_key(frame["data"]) != sent[1]:
                continue
            out.append((frame["time"], len(frame["data"])))
            if sent[3] is not None:
                arrivals[sent[0]].append((sent[3], sent[2]))
        if len(out) < 2:
            if egress in loaded:
                slow.append(f"port {egress}: {len(out)} copies")
            continue

        # The offered load is the sum over the ports that feed the output. Its
        # frame rate is taken at the output's mean copy, because with mixed
        # sizes a frame count depends on where the window falls.
        share_in = sum(stream_rate(times)[1] for times in arrivals.values() if len(times) > 1)
        frames_out, share_out = stream_rate(out)
        frames_in = share_in / share_out * frames_out
        lines.append(f"port {egress}: {len(out)} copies, {frames_in:.4f} in, {frames_out:.4f} out "
                     f"Mframes/s, {share_in:.4f} in, {share_out:.4f} out of line rate")
        if egress in loaded and share_out < LINE_SHARE:
            slow.append(f"port {egress} at {share_out:.4f}")
    (run / f"rate_{label}.txt").write_text("".join(line + "\n" for line in lines))
    print(f"{label}:")
    for line in lines:
        print("  " + line)
    results.check(f"line-rate-{label}", not slow,
                  f"outputs below {LINE_SHARE} of line rate: {'; '.join(slow)}")


def final_registers(record, steps):
    values = {}
    for index, step in enumerate(record["steps"]):
        info = step["info"]
        entry = steps.get(index)
        if step["kind"] == "reg_read" and info.get("label") == "final" and entry \
                and entry[-1].get("tries", -1) > 0:
            miso = entry[-1]["miso"]
            for word in range(info["words"]):
                values[info["address"] + word] = int.from_bytes(miso[2 + 4 * word:6 + 4 * word],
                                                                "big")
    return values


def counters(record, steps, results):
    flows = flow_outputs(record)
    copies_due = Counter()
    frames_in = Counter()
    for port in range(8):
        for frame in record["frames"][port]:
            data = bytes.fromhex(frame["data"])
            frames_in[port] += 1
            for egress in flows.get(flow_key(data), (None, ()))[1]:
                copies_due[egress] += 1
    final = final_registers(record, steps)

    def read(address):
        return final.get(address)

    tx_wrong = [f"TX_FRAMES[{port}] {read(spi.tx_frames(port))}, {copies_due[port]} due"
                for port in range(8) if read(spi.tx_frames(port)) != copies_due[port]]
    results.check("tx-frames-per-copy", not tx_wrong, "; ".join(tx_wrong))
    drops = [f"ADMIT_DROP[{port}] {read(spi.admit_drop(port))}" for port in range(8)
             if read(spi.admit_drop(port)) != 0]
    if read(spi.PUNT_ADMIT_DROP) != 0:
        drops.append(f"PUNT_ADMIT_DROP {read(spi.PUNT_ADMIT_DROP)}")
    results.check("no-admission-drop", not drops, "; ".join(drops))
    reasons = []
    for port in range(8):
        forwarded = read(spi.rx_reason(port, 0))
        if forwarded != frames_in[port]:
            reasons.append(f"port {port} FWD {forwarded}, {frames_in[port]} sent")
        for reason in range(1, 23):
            value = read(spi.rx_reason(port, reason))
            if value != 0:
                reasons.append(f"port {port} reason {reason} reads {value}")
    results.check("rx-all-forwarded", not reasons, "; ".join(reasons[:8]))


def extra_check(check_entry, run, record, rx, observed, steps, events, results):
    kind = check_entry[0]
    if "replication" not in record["notes"]:
        results.check(f"{kind}-flows", False, "no flow list in the scenario notes")
    elif kind == "replicated_copies":
        copies(check_entry, record, rx, observed, results)
    elif kind == "replicated_rate":
        rates(check_entry, run, record, rx, observed, results)
    elif kind == "replicated_counters":
        counters(record, steps, results)
    else:
        results.check(f"unknown-check-{kind}", False)
