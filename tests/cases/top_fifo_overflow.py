"""Receive FIFO overflow from the pins: a long frame on a fast receive clock.

The core side of a receive MAC takes one byte every clk_core cycle and the
buffer never holds it back, so the crossing can only fill when the receive
clock runs faster than clk_core. At 200 ppm, the largest offset of two
clocks of 100 ppm each, a frame gains one byte in 5,000. The crossing of the
receive MAC has sixteen entries, about five of them in the pointer round
trip, so a frame must gain about eleven bytes, which takes some 55,000 bytes
at 200 ppm. No frame of 1,518 bytes can overflow it, and only a giant far
beyond any Ethernet frame reaches FIFO_OVERFLOW. Port 1 sends 1,518-byte
frames and one 65,535-byte giant at 200 ppm, port 2 the same giant at the
nominal rate, which must retire as GIANT.
"""

from mfib import packets
from mfib.scenario import SOURCE_MAC, Scenario, finish, flow_group, flow_source, load_flows, stream

GIANT = 65_535
FAST, NOMINAL = 1, 2


def build(long=False):
    scenario = Scenario("fifo_overflow", timeout_ns=6_000_000)
    scenario.rxc_ppm(FAST, 200)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=(FAST, NOMINAL))

    scenario.go()
    for port in (FAST, NOMINAL):
        scenario.idle_until(port, 1_000 + 300 * port)
        stream(scenario, port, 60_000, length=1518, label="before")
        giant = packets.giant_frame(SOURCE_MAC.format(port), flow_source(port), flow_group(port),
                                    length=GIANT)
        scenario.send(port, giant, label="giant")
        stream(scenario, port, scenario.port_free_ns[port] + 20_000, label="after")

    index = len([frame for frame in scenario.frames[FAST] if frame.label == "before"])
    scenario.notes["accounting"] = {"no_buffer": "none", "resume": "after",
                                    "status": {f"{FAST}:{index}": "overflow"}}
    scenario.checks.append(("reason_counts", FAST, 22, 1, 1))
    scenario.checks.append(("reason_counts", NOMINAL, 22, 0, 0))
    scenario.checks.append(("reason_counts", NOMINAL, 11, 1, 1))
    scenario.checks.append(("reason_counts", FAST, 11, 0, 0))
    finish(scenario)
    return scenario
