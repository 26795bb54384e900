"""Lookup and SRAM A resets repeated with engine 0 full, keys offered as each ends.

This covers the credit_restore and stale_return counterexamples of the
commit-protocol models: the resets meet SRAM reads in flight, and the keys
that wait in the parsers reuse the contexts in the first cycle after each.
"""

from mfib.scenario import Scenario, finish, load_flows, reset_domains, stream


def build(long=False):
    scenario = Scenario("model_credit_restore")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    # ports 0 to 3 keep engine 0 busy with minimum frames throughout. The
    # ports start a quarter of a minimum frame apart, so some port's key is
    # due in every 168 ns and one waits at the end of every reset, whatever
    # the pipeline's latency.
    end = 130_000
    for port in range(8):
        scenario.idle_until(port, 1_000 + 168 * (port % 4) + 23 * port)
        stream(scenario, port, end - 12_000, length=64 if port < 4 else 200)
        stream(scenario, port, end, label="after")

    for number, bits in enumerate([1 << 9] * 3 + [1 << 10] * 3):
        scenario.after(10_000 + 17_000 * number)
        reset_domains(scenario, bits)

    scenario.checks.append(("keyfirst", "every-reset", ["lookup", "sram_a"]))
    scenario.checks.append(("all_forwarded", "after", 100))
    finish(scenario)
    return scenario
