"""Scenario check of kind key_rule, for a burst of lookup frames on one port
sent while the lookup domain is held in reset.

The expected counts come from the rules of the lookup key and of retirement
alone, not from the reference model's replay.
"""

from collections import Counter

from mfib import refmodel, spi

from check import KEY_FROM_NS, intervals as check_intervals
from check_host import T_RETIRE_NS

# payload after the Ethernet header, IPv4 addresses and TTL; untouched by
# the egress rewrite and unique through the frame's tag
BODY = slice(26, -4)
SLOTS = 8
HELD_KEYS = 2
# a key is due at most a few clk_core cycles after its frame's last byte, and
# no earlier than KEY_FROM_NS after its start
KEY_DUE_NS = 500


def final_registers(record, steps):
    final = {}
    for index, step in enumerate(record["steps"]):
        info = step["info"]
        if step["kind"] != "reg_read" or info.get("label") != "final" or not steps.get(index):
            continue
        miso = steps[index][-1]["miso"]
        for word in range(info["words"]):
            final[info["address"] + word] = int.from_bytes(miso[2 + 4 * word:6 + 4 * word], "big")
    return final


def punted_frames(run):
    frames = Counter()
    for line in (run / "spi.log").read_text().splitlines():
        fields = line.split()
        if fields[0] == "Q" and len(fields) > 4:
            length = int(fields[3], 16) & 0x7FF
            frames[bytes.fromhex(fields[4].replace("--", ""))[:length]] += 1
    return frames


def extra_check(check, run, record, rx, observed, steps, events, results):
    _, spec = check
    port = spec["port"]
    egress_of = {int(key): value for key, value in spec["egress"].items()}
    final = final_registers(record, steps)

    def frames(source, label=None):
        return [(index, bytes.fromhex(frame["data"]), rx[source].get(index, {}))
                for index, frame in enumerate(record["frames"][source])
                if label is None or frame["label"] == label]

    seen = [Counter(frame["data"][BODY] for frame in observed[egress]) for egress in range(8)]
    punted = punted_frames(run)

    def copies(data):
        return {egress: seen[egress][data[BODY]] for egress in range(8) if seen[egress][data[BODY]]}

    def forwarded_once(source, data):
        return copies(data) == {egress: 1 for egress in range(8) if egress_of[source] >> egress & 1}

    # the hold covers the burst and the pair, and nothing is in flight at its start
    burst = frames(port, spec["burst"])
    pair = frames(spec["pair_port"], spec["pair"])
    holds = [window for window in check_intervals(events["resets"].get("lookup", []))
             if window[0] > 2000]
    problems = []
    if len(holds) != 1:
        problems.append(f"{len(holds)} lookup resets, one wanted")
    if len(burst) < HELD_KEYS + 1:
        problems.append(f"burst of {len(burst)} frames")
    begin, release = holds[0] if holds else (0.0, 0.0)
    for label, group in (("burst", burst), ("pair", pair)):
        for index, _, logged in group:
            if "start" not in logged or "end" not in logged or logged["start"] < begin \
                    or logged["end"] + KEY_DUE_NS > release:
                problems.append(f"{label} frame {index} not inside the hold "
                                f"{begin:.0f} to {release:.0f} ns")
    for source in range(8):
        for index, data, logged in frames(source):
            if not refmodel.key_sent(data) or "end" not in logged:
                continue
            if logged["start"] + KEY_FROM_NS < begin < logged["end"] + T_RETIRE_NS:
                problems.append(f"port {source} frame {index} may send its key "
                                f"{begin - logged['start'] - KEY_FROM_NS:.0f} ns before the hold "
                                f"and retire in it")
            if record["frames"][source][index]["label"] == spec["after"] \
                    and logged.get("start", 0.0) < release:
                problems.append(f"port {source} frame {index} of {spec['after']} starts in the hold")
    results.check("key-rule-hold", not problems, "; ".join(problems[:4]))

    # burst: two keys held, then the key rule, then full rings
    keyed = burst[:HELD_KEYS]
    key_rule = burst[HELD_KEYS:SLOTS]
    refused = burst[SLOTS:]
    bad = [index for index, data, _ in keyed if not forwarded_once(port, data)]
    results.check("key-rule-held-keys-forwarded", not bad,
                  f"burst frames {bad} of port {port} not forwarded once to their group")
    bad = [index for index, data, _ in key_rule + refused
           if copies(data) or punted[data]]
    results.check("key-rule-not-forwarded", not bad,
                  f"burst frames {bad} of port {port} left the router")

    expected_reasons = Counter()
    expected_bytes = 0
    refused_indexes = {index for index, _, _ in refused}
    key_rule_indexes = {index for index, _, _ in key_rule}
    for index, data, _ in frames(port):
        if index in refused_indexes or index in key_rule_indexes:
            expected_reasons[refmodel.NO_CONTEXT] += 1
        else:
            reason = refmodel.classify(data)
            expected_reasons[refmodel.FWD if reason == refmodel.LOOKUP else reason] += 1
        if index not in refused_indexes:
            expected_bytes += min(len(data), refmodel.MAX_COUNTED)
    counted = final.get(spi.rx_reason(port, refmodel.NO_CONTEXT))
    results.check("key-rule-no-context", counted == expected_reasons[refmodel.NO_CONTEXT],
                  f"RX_REASON[{port}][NO_CONTEXT] reads {counted}, "
                  f"{len(key_rule)} by the key rule and {len(refused)} without a slot expected")
    wrong = [f"reason {reason} reads {final.get(spi.rx_reason(port, reason))}, "
             f"{expected_reasons[reason]} expected" for reason in range(23)
             if final.get(spi.rx_reason(port, reason)) != expected_reasons[reason]]
    results.check("key-rule-reasons", not wrong, f"port {port}: " + "; ".join(wrong[:4]))
    low, high = final.get(spi.rx_bytes(port)), final.get(spi.rx_bytes(port) + 1)
    octets = None if low is None or high is None else high << 32 | low
    results.check("key-rule-rx-bytes", octets == expected_bytes,
                  f"RX_BYTES[{port}] reads {octets}, {expected_bytes} expected with "
                  f"{len(key_rule)} key-rule frames counted and {len(refused)} refused frames not")

    # every other frame as its class says
    problems = []
    for source in range(8):
        reasons = Counter()
        octets_wanted = 0
        for index, data, _ in frames(source):
            if source == port and (index in refused_indexes or index in key_rule_indexes):
                continue
            octets_wanted += min(len(data), refmodel.MAX_COUNTED)
            reason = refmodel.classify(data)
            if reason == refmodel.LOOKUP:
                reasons[refmodel.FWD] += 1
                if not forwarded_once(source, data):
                    problems.append(f"port {source} frame {index} "
                                    f"({record['frames'][source][index]['label']}) "
                                    f"copies {copies(data)}")
            else:
                reasons[reason] += 1
                if reason in refmodel.PUNTED_REASONS and punted[data] != 1:
                    problems.append(f"port {source} frame {index} punted {punted[data]} times")
        if source == port:
            continue
        for reason in range(23):
            value = final.get(spi.rx_reason(source, reason))
            if value != reasons[reason]:
                problems.append(f"RX_REASON[{source}][{reason}] reads {value}, "
                                f"{reasons[reason]} expected")
        low, high = final.get(spi.rx_bytes(source)), final.get(spi.rx_bytes(source) + 1)
        value = None if low is None or high is None else high << 32 | low
        if value != octets_wanted:
            problems.append(f"RX_BYTES[{source}] reads {value}, {octets_wanted} expected")
    results.check("key-rule-others-undisturbed", not problems, "; ".join(problems[:4]))

    bad = [index for index, data, _ in pair if not forwarded_once(spec["pair_port"], data)]
    results.check("key-rule-two-keys-held", len(pair) == HELD_KEYS and not bad,
                  f"{len(pair)} frames on port {spec['pair_port']} in the hold, "
                  f"{bad} not forwarded once")
    bad = [(source, index) for source in range(8)
           for index, data, _ in frames(source, spec["after"])
           if not forwarded_once(source, data)]
    results.check("key-rule-after-forwarded", not bad and len(frames(port, spec["after"])) > 0,
                  f"frames {bad[:6]} after the hold not forwarded once")

    # no key for a key-rule frame: each engine counts the lookups of its ports
    problems = []
    for engine in range(2):
        wanted = sum(1 for source in range(4 * engine, 4 * engine + 4)
                     for index, data, _ in frames(source)
                     if refmodel.classify(data) == refmodel.LOOKUP
                     and not (source == port and (index in refused_indexes
                                                  or index in key_rule_indexes)))
        value = final.get(spi.LOOKUPS + engine)
        if value != wanted:
            problems.append(f"LOOKUPS[{engine}] reads {value}, {wanted} expected")
    results.check("key-rule-no-key", not problems, "; ".join(problems))


def spacing_check(check, record, observed, events, steps, results, decisions):
    """Scenario check of kind key_spacing, for a port whose keys are due closer than the spacing.

    The lookup unit's key takes on the port, from the filter probe, must be
    at least the key stage's spacing apart. Some frames of the label must
    have been refused, as the replay decided them with the key rule, every
    other one forwarded, and the port's NO_CONTEXT count must equal the
    refusals.
    """
    _, port, label = check
    takes = events.get("takes")
    if takes is None:
        results.check("key-spacing-takes", False, "no filter_probe.log")
        return
    times = [take[0] for take in takes[port]]
    close = [(first, second) for first, second in zip(times, times[1:])
             if second - first < refmodel.KEY_SPACING_NS]
    results.check("key-spacing-takes", len(times) > 10 and not close,
                  f"{len(times)} takes on port {port}, {len(close)} closer than "
                  f"{refmodel.KEY_SPACING_NS} ns, first at "
                  + ", ".join(f"{first:.0f} and {second:.0f} ns" for first, second in close[:3]))

    chosen = {index: decision for (source, index), decision in decisions.items()
              if source == port and decision["label"] == label}
    # a frame without copies that the slot rule could also have refused is
    # counted either way, and NO_CONTEXT tells them apart only by bytes
    refused = [index for index, decision in chosen.items()
               if decision["status"] in ("key_busy", "no_context")]
    forwarded = [index for index, decision in chosen.items()
                 if decision["status"] == "ok" and decision["copies"] and decision["seen"]]
    seen = Counter(frame["data"][BODY] for egress in range(8) for frame in observed[egress])
    leaked = [index for index in refused
              if seen[bytes.fromhex(record["frames"][port][index]["data"])[BODY]]]
    results.check("key-spacing-refused",
                  refused and not leaked and len(refused) + len(forwarded) == len(chosen),
                  f"{len(chosen)} frames of {label}: {len(refused)} refused by the key rule, "
                  f"{len(forwarded)} forwarded, {len(leaked)} refused ones seen on the pins")
    final = final_registers(record, steps)
    counted = final.get(spi.rx_reason(port, refmodel.NO_CONTEXT))
    wanted = sum(1 for (source, _), decision in decisions.items()
                 if source == port and decision["status"] in ("key_busy", "no_context"))
    results.check("key-spacing-no-context", counted == wanted and wanted > 0,
                  f"RX_REASON[{port}][NO_CONTEXT] reads {counted}, {wanted} refused")
