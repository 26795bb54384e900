"""All four ports of engine 0 flood runts with good IPv4 headers, with good frames among them.

Ports 0 to 3 send runts of their own flow at the minimum gap, mostly of 37
bytes and now and then of 50 or 63, each with a whole IPv4 header and a
good FCS, and every fourth frame is a good frame of 64 to 100 bytes. No runt has a byte 63, so none sends a key (Specification,
Lookup key), and the good frames' keys are due at least three runts apart,
far beyond the key stage's spacing. Every good frame is therefore looked up
and forwarded, and no frame gets NO_CONTEXT. Ports 4 to 6, on engine 1, run
minimum frames at line rate and must lose nothing. Port 7 is silent, so
port 0 transmits only 1,518-byte probes that port 1 sends among its runts,
about 14 us apart, and each probe's lookup goes through the flooded engine.
The first-bit latency of every probe is held to t_FIRST.
"""

import random

from mfib import refmodel, spi
from mfib.packets import ip
from mfib.scenario import (BYTE_NS, GAP_BYTES, PREAMBLE_BYTES, Scenario, finish, flow_group,
                           flow_out, flow_source, header_runt, stream)

FLOOD_PORTS = (0, 1, 2, 3)
LOAD_PORTS = (4, 5, 6)
SILENT_PORT = 7
PROBE_PORT = 1
IDLE_PORT = 0
PPM = [100, -100, 60, -60, 0, 30, -30, 90]
RUNT_LENGTHS = [37] * 6 + [50, 63]
GOOD_LENGTHS = [64, 64, 65, 80, 100]
REQUIRED_NS = 20_000
BOUND_NS = 13_700


def probe_group():
    return ip("239.48.1.1")


def probe_source():
    return ip("10.48.1.1")


def build(long=False):
    scenario = Scenario("runt_flood_engine", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in FLOOD_PORTS + LOAD_PORTS:
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                              flow_out(port))
    operations += scenario.builder.add_sg(probe_group(), probe_source(), PROBE_PORT,
                                          1 << IDLE_PORT)
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.go()

    end_ns = 2_000_000 if long else 60_000
    probe_ns = (PREAMBLE_BYTES + 1518 + GAP_BYTES) * BYTE_NS
    rng = random.Random(71)
    runts = {}
    probes = 0
    for port in FLOOD_PORTS + LOAD_PORTS:
        scenario.idle_until(port, 1_000 + 41 * port)
        if port in LOAD_PORTS:
            stream(scenario, port, end_ns, label="load")
            continue
        runts[port] = 0
        number = 0
        next_probe = 8_000
        while scenario.port_free_ns[port] < end_ns:
            if number % 4 == 3 and port == PROBE_PORT and scenario.port_free_ns[port] > next_probe \
                    and scenario.port_free_ns[port] + probe_ns < end_ns:
                next_probe = scenario.port_free_ns[port] + 14_000
                scenario.send(port, scenario.mcast(port, probe_source(), probe_group(),
                                                   length=1518), label="probe")
                probes += 1
            elif number % 4 == 3:
                scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port),
                                                   length=rng.choice(GOOD_LENGTHS)), label="good")
            else:
                length = rng.choice(RUNT_LENGTHS)
                scenario.send(port, header_runt(port, flow_source(port), flow_group(port), length,
                                                ident=scenario.tag()), label="runt")
                runts[port] += 1
            number += 1
    if probes < 3:
        raise ValueError(f"only {probes} probes fit the flood")

    scenario.checks.append(("all_forwarded", "good", 50))
    scenario.checks.append(("all_forwarded", "load", 100))
    scenario.checks.append(("all_forwarded", "probe", probes))
    scenario.checks.append(("first_bit_latency", "probe", PROBE_PORT, IDLE_PORT,
                            REQUIRED_NS, BOUND_NS))
    scenario.checks.append(("no_refusal", list(LOAD_PORTS), ["good", "probe"]))
    for port in FLOOD_PORTS:
        scenario.checks.append(("register_range", f"runts-counted-port{port}",
                                spi.rx_reason(port, refmodel.RUNT), runts[port], runts[port]))
        octets = sum(len(frame.data) for frame in scenario.frames[port])
        scenario.checks.append(("register_range", f"rx-bytes-port{port}", spi.rx_bytes(port),
                                octets, octets))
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
