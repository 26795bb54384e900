"""IGMP, PIM and RPF-fail frames above PUNT_RATE, with a small and a large PUNT_BURST.

Port 1 sends each phase's punted frames at line rate, mixed with frames of
its own flow, which must all be forwarded. The host empties the punt memory
between phases, and each phase starts with the bucket full.

Token rule and bounds. Ticks add PUNT_RATE (R) bytes every 1,024 ns, at a
phase that the pins do not show. A frame's token decision falls between the
end of its last byte on the pins and LAT later (t_PUNT of the specification,
check_host.T_PUNT_NS), and decisions keep arrival order. With e the end
times, the ticks K(i, j) between the decisions of frames i and j lie
within::

    Kmin(i, j) = max(0, floor((e_j - e_i - LAT) / 1024))
    Kmax(i, j) = floor((e_j - e_i + LAT) / 1024) + 1

A(i, j) is the length of the frames accepted from i up to j, and B is
PUNT_BURST. The bucket never holds more than B and gains at most R a tick,
and a dropped frame i left it below its length L_i, so before frame j it
holds at most the least of B + R Kmax(i, j) - A(i, j) over every i <= j and
L_i - 1 + R Kmax(i, j) - A(i, j) over dropped i. It holds at least the least
of B + R Kmin(0, j) - A(0, j) and of B + R Kmin(i, j) - A(i, j) over i <= j,
the last for a tick that clamped it just before frame i. A frame that
reaches the host must find the upper bound at least its length, and a
dropped frame the lower bound below it.

For the whole phase, with f the first and d the last dropped frame and L
the longest frame, the bytes A that reach the host lie within::

    A <= B + R Kmax(first, last)
    A >= B - 2 L + R Kmin(f, d)         no tick clamps the bucket after f
    A >= B - 2 L + min(R Kmin(f, d), B) otherwise

and the first form is used when the upper bound of every frame from f to d
stays below B - R. PUNT_RATE_DROP and PUNT_FRAMES must rise by exactly the
punted frames that the host did not read and those it read.

Decision latency. Every punted frame must meet the bucket within t_PUNT of
the end of its last byte on the pins. The pins do not show the decision, so
the testbench logs each frame's first cell at the punt unit, which decides
in the next cycle. The host also reads both counters every 6.5 us through
each phase, and each read must count every decision made its copy time
before the read, and none made after it.
"""

import random

from mfib import spi
from mfib.scenario import Scenario, finish, load_flows, punt_mix

PORT = 1
RATE = 16
SMALL_BURST = 256
LARGE_BURST = 1536
# t_PUNT, the copy of the last frame and the counter read
SETTLE_NS = 27_000
SAMPLE_NS = 6_500


def build(long=False):
    scenario = Scenario("punt_rate")
    rng = random.Random(7)
    for port, ppm in enumerate([0, 100, -100, 50, -50, 0, 0, 0]):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=[0, PORT])

    for phase, burst, count in (("small", SMALL_BURST, 40), ("large", LARGE_BURST, 50)):
        scenario.punt_bucket(RATE, burst)
        scenario.read_registers(spi.PUNT_RATE_DROP, 2, label=f"{phase}-start")
        scenario.go()
        scenario.idle_until(PORT, 1_000)
        punt_mix(scenario, PORT, count, rng, lengths=(64, 80, 100), label=phase, rpf_port=0)
        settled = scenario.port_free_ns[PORT] + SETTLE_NS
        samples = 0
        while 3_000 + SAMPLE_NS * (samples + 1) < settled:
            scenario.after(3_000 + SAMPLE_NS * samples)
            # a read waits out its turnaround, so the first fetch finds it ready
            scenario.transfer(spi.reg_read(spi.PUNT_RATE_DROP, 2))
            scenario.wait(1_100)
            scenario.fetch(10, kind="reg_read", address=spi.PUNT_RATE_DROP, words=2,
                           label=f"{phase}-sample{samples}", expect=None, mask=None)
            samples += 1
        scenario.after(settled)
        scenario.read_registers(spi.PUNT_RATE_DROP, 2, label=f"{phase}-end")
        scenario.punt_drain(fast=True)
        scenario.checks.append(("punt_bucket", phase, {"rate": RATE, "burst": burst, "port": PORT}))
        scenario.checks.append(("punt_latency", phase, {"port": PORT, "samples": samples}))

    scenario.notes["punts_followed"] = True
    scenario.checks.append(("all_forwarded", "small:forward", 8))
    scenario.checks.append(("all_forwarded", "large:forward", 8))
    finish(scenario)
    return scenario
