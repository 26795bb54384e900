"""Port 3 loses its receive clock mid-frame, then port 5 is reset alone."""

import random

from mfib.scenario import (Scenario, finish, flow_group, flow_source, load_flows, reset_domains,
                           stream)


def build(long=False):
    scenario = Scenario("dr1_clock_loss")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    # every port at line rate; port 3 has a long frame on the wire when its
    # clock stops, and both ports carry a marked stream once they are back
    for port in range(8):
        scenario.idle_until(port, 1_000 + 50 * port)
    stop, restart, reset, end = 20_000, 30_000, 50_000, 80_000
    for port in range(8):
        if port == 3:
            stream(scenario, 3, stop - 6_000)
            scenario.send(3, scenario.mcast(3, flow_source(3), flow_group(3), length=1518),
                          label="cut")
            stream(scenario, 3, restart + 5_000, label="around")
            stream(scenario, 3, end, label="after")
        elif port == 5:
            stream(scenario, 5, reset - 2_000)
            stream(scenario, 5, reset + 5_000, label="around")
            stream(scenario, 5, end, label="after")
        else:
            stream(scenario, port, end, lengths=[64, 64, 64, 128, 300],
                   rng=random.Random(port))

    scenario.after(stop)
    scenario.stop_rxc(3)
    scenario.after(restart)
    scenario.start_rxc(3)
    scenario.after(reset)
    reset_domains(scenario, 1 << 5)

    scenario.checks.append(("cut", 3))
    scenario.checks.append(("all_forwarded", "after", 20))
    finish(scenario)
    return scenario
