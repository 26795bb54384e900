"""Scenario check of kind first_bit_latency.

Each frame of the label is timed from the pins: from the receive clock edge
that samples its first nibble with RX_DV high to the transmit clock edge that
sends the first nibble of its copy with TX_EN high on the egress port. The
copy is found by its IP addresses and payload, which the rewrite leaves
unchanged. Every frame must have exactly one copy, and each latency must lie
between the frame's own reception time and both limits of the check entry.
"""

from mfib.scenario import BYTE_NS, PREAMBLE_BYTES

# source address, group and payload follow the rewritten bytes
KEEP_FROM = 26


def latencies(record, rx, observed, label, source_port, egress_port):
    """(index, latency in ns or None, copies, floor in ns) of every frame of label."""
    copies = {}
    for frame in observed[egress_port]:
        copies.setdefault(frame["data"][KEEP_FROM:-4], []).append(frame["time"])
    rows = []
    for index, frame in enumerate(record["frames"][source_port]):
        if frame["label"] != label:
            continue
        body = bytes.fromhex(frame["data"])
        floor = (PREAMBLE_BYTES + len(body)) * BYTE_NS
        start = rx[source_port].get(index, {}).get("start")
        times = copies.get(body[KEEP_FROM:-4], [])
        latency = times[0] - start if start is not None and len(times) == 1 else None
        rows.append((index, latency, len(times), floor))
    return rows


def extra_check(check_entry, run, record, rx, observed, results):
    _, label, source_port, egress_port, required_ns, bound_ns = check_entry
    rows = latencies(record, rx, observed, label, source_port, egress_port)
    problems = []
    for index, latency, count, floor in rows:
        if latency is None:
            problems.append(f"frame {index}: {count} copies on port {egress_port}")
        elif not floor < latency <= min(required_ns, bound_ns):
            problems.append(f"frame {index}: {latency:.0f} ns")
    measured = [latency for _, latency, _, _ in rows if latency is not None]
    worst = max(measured, default=0.0)
    lines = [f"{index} {latency:.0f}" if latency is not None else f"{index} none"
             for index, latency, _, _ in rows]
    (run / f"latency_{label}.txt").write_text(
        f"first-bit latency, port {source_port} to port {egress_port}, ns\n"
        + "".join(line + "\n" for line in lines))
    print(f"{label}: {len(measured)} frames, worst first-bit latency {worst:.0f} ns, "
          f"required {required_ns} ns, bound {bound_ns} ns")
    results.notes[f"first-bit-latency-{label}"] = worst
    results.check(f"first-bit-latency-{label}", bool(rows) and not problems,
                  f"{len(rows)} frames, worst {worst:.0f} ns against {required_ns} ns required "
                  f"and a bound of {bound_ns} ns; " + "; ".join(problems[:4]))
