"""All four ports of engine 0 flood runts with good IPv4 headers, with good frames among them.

Ports 0 to 3 send runts of their own flow at the minimum gap, mostly of 37
bytes and now and then of 50 or 63, each with a whole IPv4 header and a
good FCS, and every fourth frame is a good frame of 64 to 100 bytes. No runt has a byte 63, so none sends a key (Specification,
Lookup key), and the good frames' keys are due at least three runts apart,
far beyond the key stage's spacing. Every good frame is therefore looked up
and forwarded, and no frame gets NO_CONTEXT. Ports 4 to 7, on engine 1, run
minimum frames at line rate.
"""

import random

from mfib import refmodel, spi
from mfib.scenario import (Scenario, finish, flow_group, flow_source, header_runt, load_flows,
                           stream)

FLOOD_PORTS = (0, 1, 2, 3)
PPM = [100, -100, 60, -60, 0, 30, -30, 90]
RUNT_LENGTHS = [37] * 6 + [50, 63]
GOOD_LENGTHS = [64, 64, 65, 80, 100]


def build(long=False):
    scenario = Scenario("runt_flood_engine", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    end_ns = 2_000_000 if long else 60_000
    rng = random.Random(71)
    runts = {}
    for port in range(8):
        scenario.idle_until(port, 1_000 + 41 * port)
        if port not in FLOOD_PORTS:
            stream(scenario, port, end_ns, label="load")
            continue
        runts[port] = 0
        number = 0
        while scenario.port_free_ns[port] < end_ns:
            if number % 4 == 3:
                scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port),
                                                   length=rng.choice(GOOD_LENGTHS)), label="good")
            else:
                length = rng.choice(RUNT_LENGTHS)
                scenario.send(port, header_runt(port, flow_source(port), flow_group(port), length,
                                                ident=scenario.tag()), label="runt")
                runts[port] += 1
            number += 1

    scenario.checks.append(("all_forwarded", "good", 50))
    scenario.checks.append(("all_forwarded", "load", 100))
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
