"""A full punt memory: punted frames beyond its 8 KiB wait at the head of the punt queue.

The host reads nothing until port 1 has sent the frames of 256 bytes,
three more than the memory holds. PUNT_STATUS must then count exactly the
frames that fit, and once the host empties the memory every waiting frame
must reach it, in arrival order and without a rate drop. The bucket passes
everything (PUNT_RATE 0xFFFF, PUNT_BURST 0xFFFFFF), so the outcome does not
depend on the tokens. Each frame that fits must meet the bucket within
t_PUNT of its last byte, and each waiting frame only once the host has read
enough frames to make room for it.
"""

import random

from mfib import spi
from mfib.scenario import Scenario, finish, load_flows, punt_mix

PORT = 1
PUNT_MEMORY = 8192
LENGTH = 256
WAITING = 3


def build(long=False):
    scenario = Scenario("punt_rate_full")
    rng = random.Random(11)
    for port, ppm in enumerate([0, 100, -100, 50, -50, 0, 0, 0]):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=[0, PORT])

    scenario.read_registers(spi.PUNT_RATE_DROP, 2, label="full-start")
    scenario.go()
    scenario.idle_until(PORT, 1_000)
    punt_mix(scenario, PORT, PUNT_MEMORY // LENGTH + WAITING, rng, lengths=(LENGTH,), label="full",
             rpf_port=0)
    # t_PUNT and the copy of the last frame that fits
    scenario.after(scenario.port_free_ns[PORT] + 27_000)
    scenario.read_registers(spi.PUNT_STATUS, label="full-status")
    scenario.punt_drain(fast=True)
    scenario.read_registers(spi.PUNT_RATE_DROP, 2, label="full-end")

    scenario.notes["punts_followed"] = True
    scenario.checks.append(("punt_bucket", "full", {"rate": 0xFFFF, "burst": 0xFFFFFF, "port": PORT}))
    scenario.checks.append(("punt_fill", "full", {"memory": PUNT_MEMORY, "length": LENGTH,
                                                  "port": PORT, "status": "full-status"}))
    scenario.checks.append(("punt_latency", "full", {"port": PORT, "samples": 0}))
    scenario.checks.append(("all_forwarded", "full:forward", 8))
    finish(scenario)
    return scenario
