"""First-bit latency of 1,518-byte frames to an idle port under the worst load that
the specification's bound assumes (Specification, First-bit latency).

Every other port carries minimum frames at line rate through (S,G) entries, so
every lookup makes six reads in bank A and seven in bank B. The idle port's own
receive side takes part too, through an entry whose only outgoing port is its
incoming port. Two ports punt every 32nd frame as an RPF failure, and the
host keeps the table queue busy with reads of both banks and, now and then,
writes of spare words. Each probe follows a train of minimum frames on its own
port, and the gap before it moves it against the other ports' frames from
probe to probe.
"""

from mfib import spi
from mfib.packets import ip
from mfib.scenario import BYTE_NS, GAP_BYTES, PREAMBLE_BYTES, Scenario, finish

IDLE_PORT = 3
PROBE_PORTS = (2, 5)
LOADED = [port for port in range(8) if port != IDLE_PORT]
PUNT_PORTS = (1, 6)
PPM = [40, -30, 0, 20, -40, 0, 30, -20]

# the requirement, and the specification's bound for this design
REQUIRED_NS = 20_000
BOUND_NS = 13_700

# spare words of each bank, never part of a trie
SPARE_BASE = 0xF0000


def flow_group(port):
    return ip(f"239.44.{port}.1")


def flow_source(port):
    return ip(f"10.44.{port}.1")


def probe_group(port):
    return ip(f"239.45.{port}.1")


def probe_source(port):
    return ip(f"10.45.{port}.1")


def output(port):
    """Each loaded port feeds the next loaded port, so no output is oversubscribed."""
    return LOADED[(LOADED.index(port) + 1) % len(LOADED)]


def wire_ns(length):
    return (PREAMBLE_BYTES + length + GAP_BYTES) * BYTE_NS


def runs_of(words, target, length):
    """First addresses of runs of written words of target, length words each."""
    written = sorted({address for word_target, address in words if word_target == target})
    starts = []
    for address in written:
        if all(address + offset in written for offset in range(length)) and \
                (not starts or address >= starts[-1] + length):
            starts.append(address)
    return starts


def build(long=False):
    scenario = Scenario("latency_worst", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        oif = 1 << (IDLE_PORT if port == IDLE_PORT else output(port))
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port, oif)
    for port in PROBE_PORTS:
        operations += scenario.builder.add_sg(probe_group(port), probe_source(port), port,
                                              1 << IDLE_PORT)
    scenario.table_change(operations, "load")
    scenario.idle()

    written = [(item[1], item[2]) for item in operations if item[0] == "write"]
    reads = [(spi.TARGET_A, address) for address in runs_of(written, spi.TARGET_A, 16)] + \
            [(spi.TARGET_B, address) for address in runs_of(written, spi.TARGET_B, 16)]
    if not any(target == spi.TARGET_A for target, _ in reads) or \
            not any(target == spi.TARGET_B for target, _ in reads):
        raise ValueError("no run of 16 written words in both banks for the host reads")

    scenario.go()
    end_ns = 2_000_000 if long else 400_000
    probe_every_ns = 20_000
    first_probe_ns = 30_000

    # probes take turns between the two ports, one reaching the idle port at a time
    probe_times = {port: [] for port in PROBE_PORTS}
    time = first_probe_ns
    number = 0
    while time + wire_ns(1518) < end_ns - 20_000:
        probe_times[PROBE_PORTS[number % len(PROBE_PORTS)]].append((time, number))
        time += probe_every_ns
        number += 1

    probes = 0
    for port in range(8):
        scenario.idle_until(port, 1_000 + 37 * port)
        frame_number = 0
        pending = list(probe_times.get(port, []))
        while scenario.port_free_ns[port] < end_ns:
            if pending and scenario.port_free_ns[port] + wire_ns(64) > pending[0][0]:
                # the gap before each probe is 29 byte times longer than the
                # one before, modulo a minimum frame
                _, probe_number = pending.pop(0)
                shift = (probe_number * 29 % 84) * BYTE_NS
                scenario.idle_until(port, scenario.port_free_ns[port] + shift)
                scenario.send(port, scenario.mcast(port, probe_source(port), probe_group(port),
                                                   length=1518), label=f"probe{port}")
                probes += 1
            elif port in PUNT_PORTS and frame_number % 32 == 31:
                scenario.send(port, scenario.mcast(port, flow_source(0), flow_group(0)),
                              label="punt")
            else:
                scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port)),
                              label="empty" if port == IDLE_PORT else "load")
            frame_number += 1
    if probes < 2 * len(PROBE_PORTS):
        raise ValueError(f"only {probes} probes fit the traffic")

    # host table traffic: reads of 16 words of each bank in turn, about as
    # fast as the handshake serves them, and every fourth time two spare
    # words of each bank written, so the command queue never fills
    at = 2_000
    step = 0
    while at < end_ns:
        scenario.after(at)
        target, address = reads[step % len(reads)]
        scenario.queue_read(target, address, 16, label="host-load")
        if step % 4 == 3:
            records = [(bank, SPARE_BASE + 4 * step + offset, (step << 8) | offset)
                       for bank in (spi.TARGET_A, spi.TARGET_B) for offset in range(2)]
            scenario.transfer(spi.table_write(records), kind="table_write",
                              records=[list(record) for record in records], label="host-load")
        at += 3_500
        step += 1

    scenario.after(end_ns + 20_000)
    for port in PROBE_PORTS:
        scenario.checks.append(("all_forwarded", f"probe{port}", 2))
        scenario.checks.append(("first_bit_latency", f"probe{port}", port, IDLE_PORT,
                                REQUIRED_NS, BOUND_NS))
    scenario.checks.append(("all_forwarded", "load", 100))
    finish(scenario, settle_ns=40_000)
    return scenario
