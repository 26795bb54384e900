"""Line rate on every egress port through replicated groups, with probes to an idle port."""

from mfib.packets import ip
from mfib.scenario import BYTE_NS, GAP_BYTES, PREAMBLE_BYTES, Scenario, finish

PPM = [100, -100, 50, -50, 80, -80, 0, 20]
IDLE_PORT = 3
PROBE_PORTS = (2, 5)
PROBE_LIMIT_NS = 20_000

# port and outputs of each flow
FLOWS = {
    "pair0": (0, (4, 5)), "pair2": (2, (6, 7)), "pair4": (4, (0, 1)), "pair6": (6, (2, 3)),
    "pair1": (1, (0, 2)), "pair3": (3, (4, 6)), "pair5": (5, (1, 7)), "pair7": (7, (3, 5)),
    "mix0": (0, (1, 2, 3, 4, 5, 6, 7)), "mix4": (4, (0, 1, 2)), "mix6": (6, (0, 3)),
    "mix1": (1, (4, 5, 6, 7)),
    "probe0": (0, (1, 2, 4, 5, 6, 7)), "probe5": (5, (0, 1, 2)), "probe2": (2, (0,)),
    "probe1": (1, (4, 5, 6, 7)),
    "idle2": (2, (IDLE_PORT,)), "idle5": (5, (IDLE_PORT,)),
}

# A flow named once takes every frame of its port and a flow named with None
# takes every second one, the other slot left idle.
PAIRS_EVEN = {0: ["pair0"], 2: ["pair2"], 4: ["pair4"], 6: ["pair6"]}
PAIRS_ODD = {1: ["pair1"], 3: ["pair3"], 5: ["pair5"], 7: ["pair7"]}
MIX = {0: ["mix0", None], 4: ["mix4", None], 6: ["mix6", None], 1: ["mix1", None]}
PROBE = {0: ["probe0", None], 5: ["probe5", None], 2: ["probe2", None], 1: ["probe1", None]}

# Cell boundaries on both sides, with the three-cell 65-byte frame. The list
# starts with a maximum frame because an output that has sent a smaller
# frame first must wait once for the first maximum frame to arrive whole,
# which a short window would count as lost rate. Probes replace idle
# maximum slots only, so they move no frame of the load.
MIXED_SIZES = [1518, 64, 65, 512, 257, 96,
               1518, 129, 1000, 127, 513, 65,
               1518, 160, 1024, 64, 256, 1517,
               1518, 97, 1025, 128, 511, 1023,
               1518, 1500, 65, 64, 160, 96]


def flow_group(name):
    return ip(f"239.40.{list(FLOWS).index(name)}.1")


def flow_source(name):
    port, _ = FLOWS[name]
    return ip(f"10.40.{port}.{list(FLOWS).index(name) + 1}")


def wire_ns(length):
    return (PREAMBLE_BYTES + length + GAP_BYTES) * BYTE_NS


def load(scenario, label, pattern, sizes, end_ns, probes=False):
    """Frames of each port until end_ns; slot k of every port has size sizes[k // 2 % len]."""
    count = 0
    for port, flows in pattern.items():
        scenario.idle_until(port, 1_000)
        slot = 0
        maximum_slots = 0
        while scenario.port_free_ns[port] < end_ns:
            size = sizes[slot // 2 % len(sizes)]
            name = flows[slot % len(flows)]
            if name is not None:
                scenario.send(port, scenario.mcast(port, flow_source(name), flow_group(name),
                                                   length=size), label=label)
            elif probes and port in PROBE_PORTS and size == 1518:
                # every port meets its idle maximum slots at the same times, so
                # the probe ports take turns and the idle port sees one at a time
                if maximum_slots % len(PROBE_PORTS) == PROBE_PORTS.index(port):
                    probe = f"idle{port}"
                    scenario.send(port, scenario.mcast(port, flow_source(probe),
                                                       flow_group(probe), length=1518),
                                  label=f"probe{port}")
                    count += 1
                else:
                    scenario.idle_until(port, scenario.port_free_ns[port] + wire_ns(size))
                maximum_slots += 1
            else:
                scenario.idle_until(port, scenario.port_free_ns[port] + wire_ns(size))
            slot += 1
    return count


def build(long=False):
    scenario = Scenario("rate_replicated", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for name, (port, outputs) in FLOWS.items():
        oif = sum(1 << output for output in outputs)
        operations += scenario.builder.add_sg(flow_group(name), flow_source(name), port, oif)
    scenario.table_change(operations, "load")
    scenario.idle()

    every_port = list(range(8))
    loaded_without_idle = [port for port in every_port if port != IDLE_PORT]
    if long:
        minimum_ns, phase_ns, probe_ns = 1_000_000, 1_000_000, 2_000_000
    else:
        minimum_ns, phase_ns, probe_ns = 40_000, 120_000, 240_000
    phases = [
        ("pair-64", PAIRS_EVEN, [64], minimum_ns, every_port),
        ("pair-1518", PAIRS_ODD, [1518], phase_ns, every_port),
        ("pair-mixed", PAIRS_ODD, MIXED_SIZES, phase_ns, every_port),
        ("mix-64", MIX, [64], minimum_ns, every_port),
        ("mix-1518", MIX, [1518], phase_ns, every_port),
        ("mix-mixed", MIX, MIXED_SIZES, phase_ns, every_port),
        ("probe-mixed", PROBE, MIXED_SIZES, probe_ns, loaded_without_idle),
    ]

    probes = 0
    for label, pattern, sizes, end_ns, loaded in phases:
        scenario.go()
        probes += load(scenario, label, pattern, sizes, end_ns, probes=label.startswith("probe"))
        # the queues are short, so a few maximum frames of settling empty them
        scenario.after(end_ns + 40_000)
        scenario.checks.append(("all_forwarded", label, 8))
        scenario.checks.append(("replicated_copies", label))
        scenario.checks.append(("replicated_rate", label, loaded))
    if probes < 2 * len(PROBE_PORTS):
        raise ValueError(f"only {probes} probes fit the probe phase")
    for port in PROBE_PORTS:
        scenario.checks.append(("all_forwarded", f"probe{port}", 2))
        scenario.checks.append(("replicated_copies", f"probe{port}"))
        scenario.checks.append(("latency", f"probe{port}", port, IDLE_PORT, PROBE_LIMIT_NS))
    scenario.checks.append(("replicated_counters",))

    scenario.notes["replication"] = {
        "flows": {name: [port, flow_source(name), flow_group(name), list(outputs)]
                  for name, (port, outputs) in FLOWS.items()}}
    finish(scenario, settle_ns=60_000)
    return scenario
