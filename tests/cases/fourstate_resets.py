"""Four-state run: traffic on every port, then each domain reset alone and the reset pin."""

import random

from mfib.scenario import Scenario, load_flows, reset_domains, stream

PORTS = [1 << port for port in range(8)]
CORE, LOOKUP, SRAM_A, SRAM_B = 1 << 8, 1 << 9, 1 << 10, 1 << 11


def build(long=False):
    scenario = Scenario("fourstate_resets", timeout_ns=2_000_000)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    # every reset meets traffic in flight
    end = 75_000
    for port in range(8):
        scenario.idle_until(port, 500 + 37 * port)
        stream(scenario, port, end, lengths=[64, 100, 300], rng=random.Random(port))

    for index, bits in enumerate(PORTS + [CORE, LOOKUP, SRAM_A, SRAM_B]):
        scenario.after(3_000 + 5_000 * index)
        reset_domains(scenario, bits)

    scenario.after(end - 10_000)
    scenario.reset_pin(2_000)
    scenario.wait(15_000)
    scenario.end()
    return scenario
