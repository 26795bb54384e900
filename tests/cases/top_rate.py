"""Line rate on every port with drifting clocks: minimum frames, then maximum frames."""

from mfib.scenario import Scenario, finish, load_flows, stream

PPM = [100, -100, 50, -50, 80, -80, 0, 20]


def build(long=False):
    scenario = Scenario("rate", timeout_ns=60_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    short_end = 1_000_000 if long else 60_000
    long_end = 2_000_000 if long else 120_000
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, short_end, length=64, label="short")
        stream(scenario, port, long_end, length=1518, label="long")

    scenario.checks.append(("all_forwarded", "short", 8))
    scenario.checks.append(("all_forwarded", "long", 8))
    scenario.checks.append(("rate", "short", 1.48))
    scenario.checks.append(("rate", "long", 0.081))
    finish(scenario, settle_ns=60_000)
    return scenario
