"""One port floods runts with good IPv4 headers while the other seven run at line rate.

Port 0 sends 37-byte runts of its own flow at the minimum gap, 57 byte times
apart, each with a whole IPv4 header and a good FCS, and ports 1 to 7 send
minimum frames at line rate, each to the next port up. A runt has no byte 63, so it sends no key (Specification, Lookup
key) and retires as RUNT. Port 1 receives nothing from port 0's flow, so it
stays idle apart from 1,518-byte probes from port 4, whose first-bit latency
is held to t_FIRST.
"""

from mfib import refmodel, spi
from mfib.packets import ip
from mfib.scenario import (BYTE_NS, GAP_BYTES, PREAMBLE_BYTES, Scenario, finish, flow_group,
                           flow_out, flow_source, header_runt)

FLOOD_PORT = 0
RUNT_BYTES = 37
IDLE_PORT = 1
PROBE_PORT = 4
PPM = [100, 40, -30, 0, 20, -40, 30, -20]
REQUIRED_NS = 20_000
BOUND_NS = 13_700


def probe_group():
    return ip("239.46.4.1")


def probe_source():
    return ip("10.46.4.1")


def wire_ns(length):
    return (PREAMBLE_BYTES + length + GAP_BYTES) * BYTE_NS


def build(long=False):
    scenario = Scenario("runt_flood_port", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                              flow_out(port))
    operations += scenario.builder.add_sg(probe_group(), probe_source(), PROBE_PORT,
                                          1 << IDLE_PORT)
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.go()

    end_ns = 2_000_000 if long else 60_000
    probe_every_ns = 14_000
    runt = header_runt(FLOOD_PORT, flow_source(FLOOD_PORT), flow_group(FLOOD_PORT), RUNT_BYTES)
    runts = 0
    probes = 0
    for port in range(8):
        scenario.idle_until(port, 1_000 + 37 * port)
        next_probe = 12_000
        while scenario.port_free_ns[port] < end_ns:
            if port == FLOOD_PORT:
                scenario.send(port, runt, label="runt")
                runts += 1
            elif port == PROBE_PORT and scenario.port_free_ns[port] + wire_ns(64) > next_probe \
                    and next_probe + wire_ns(1518) < end_ns:
                scenario.send(port, scenario.mcast(port, probe_source(), probe_group(),
                                                   length=1518), label="probe")
                probes += 1
                next_probe += probe_every_ns
            else:
                scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port)),
                              label="load")
    if probes < 3:
        raise ValueError(f"only {probes} probes fit the traffic")

    scenario.checks.append(("all_forwarded", "load", 100))
    scenario.checks.append(("all_forwarded", "probe", probes))
    scenario.checks.append(("first_bit_latency", "probe", PROBE_PORT, IDLE_PORT,
                            REQUIRED_NS, BOUND_NS))
    scenario.checks.append(("no_refusal", [port for port in range(8) if port != FLOOD_PORT], []))
    scenario.checks.append(("register_range", "runts-counted", spi.rx_reason(FLOOD_PORT, refmodel.RUNT),
                            runts, runts))
    scenario.checks.append(("register_range", "runt-bytes", spi.rx_bytes(FLOOD_PORT),
                            runts * RUNT_BYTES, runts * RUNT_BYTES))
    for engine in range(2):
        keys = sum(1 for port in range(4 * engine, 4 * engine + 4)
                   for frame in scenario.frames[port] if frame.label != "runt")
        scenario.checks.append(("register_range", f"lookups-engine{engine}", spi.lookups(engine),
                                keys, keys))
    for port in range(8):
        scenario.checks.append(("register_range", f"no-context-port{port}",
                                spi.rx_reason(port, refmodel.NO_CONTEXT), 0, 0))
    finish(scenario, settle_ns=40_000)
    return scenario
