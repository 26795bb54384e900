"""Lookup, SRAM A, SRAM B and core datapath each reset alone under line-rate traffic."""

import random

from mfib.scenario import Scenario, finish, load_flows, reset_domains, stream

LOOKUP, SRAM_A, SRAM_B, CORE = 1 << 9, 1 << 10, 1 << 11, 1 << 8


def build(long=False):
    scenario = Scenario("dr2_domain_resets")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    # keys queue in the parsers while a domain is in reset, so the first one
    # meets the crossing in the cycle that it runs again. Ports 0 to 3 send
    # minimum frames a quarter of a frame apart, so one of their keys is due
    # in every 168 ns, wherever in its frame the parser sends it, and one
    # waits at the end of every reset. Ports 4 to 7 send a mix of lengths.
    end = 100_000
    for port in range(8):
        if port < 4:
            scenario.idle_until(port, 1_000 + 168 * port)
            stream(scenario, port, end - 10_000)
        else:
            scenario.idle_until(port, 1_000 + 37 * port)
            stream(scenario, port, end - 10_000, lengths=[64, 64, 100, 200, 1518],
                   rng=random.Random(port))
        stream(scenario, port, end, label="after")

    for time, bits in ((15_000, LOOKUP), (35_000, SRAM_A), (55_000, SRAM_B), (75_000, CORE)):
        scenario.after(time)
        reset_domains(scenario, bits)

    scenario.checks.append(("keyfirst", "lookup-sram", ["lookup", "sram_a", "sram_b"]))
    scenario.checks.append(("all_forwarded", "after", 50))
    finish(scenario)
    return scenario
