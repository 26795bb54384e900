"""Two ports flooding frames of one byte beside six ports at line rate.

Ports 2 and 5 send frames of the SFD and one byte with one idle byte between
them, three byte times a frame, faster than a port retires, so most of their
frames find the port's eight slots busy and are refused. Port 2 floods alone
first, and its reason counters are read before both ports flood together.
Every refusal of a port flooding alone must be counted as NO_CONTEXT, and
with both flooding no refusal may be counted twice (Specification,
Retirement). Ports 0, 1, 3, 4, 6 and 7 send minimum frames at line rate
throughout and must lose nothing.

A refused frame adds no bytes and a stored one retires with exactly one
other reason, so a port's refusals are its frames less the sum of its other
reason counters.
"""

import sys
from pathlib import Path

from mfib import refmodel, spi
from mfib.scenario import finish, flow_group, flow_out, flow_source, stream

sys.path.insert(0, str(Path(__file__).resolve().parent))
from top_broken_sender import RawScenario  # noqa: E402

FLOOD_PORTS = (2, 5)
ALONE_FRAMES = 100
BOTH_FRAMES = 156
ALONE_NS = 2_000
READ_NS = 28_000
BOTH_NS = 120_000
REASONS = 23
PPM = [-60, 20, 100, 0, -30, 100, 40, -100]


def tiny(number):
    return bytes([0x40 + number % 64])


def build(long=False):
    scenario = RawScenario("tiny_flood", timeout_ns=20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                              flow_out(port))
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.go()

    # port 2 alone, then both
    scenario.idle_until(2, ALONE_NS)
    for number in range(ALONE_FRAMES):
        scenario.send_symbols(2, tiny(number), 1, "alone")
    for port in FLOOD_PORTS:
        scenario.idle_until(port, BOTH_NS + 8 * port)
        for number in range(BOTH_FRAMES):
            scenario.send_symbols(port, tiny(number), 1, "both")
    end_ns = max(scenario.port_free_ns[port] for port in FLOOD_PORTS) + 4_000

    for port in range(8):
        if port not in FLOOD_PORTS:
            scenario.idle_until(port, 1_000 + 59 * port)
            stream(scenario, port, end_ns, label="load")

    # port 2's reason counters between the two floods, t_RETIRE after its
    # last frame
    scenario.after(READ_NS)
    scenario.read_registers(spi.rx_reason(2, 0), REASONS, label="alone")

    scenario.checks.append(("slot_refusals_counted", 2, "alone", None, "alone", True, 20))
    for port in FLOOD_PORTS:
        scenario.checks.append(("slot_refusals_counted", port, "both",
                                "alone" if port == 2 else None, "final", False, 40))
    scenario.checks.append(("all_forwarded", "load", 500))
    scenario.checks.append(("no_refusal", [port for port in range(8) if port not in FLOOD_PORTS],
                            []))
    for port in range(8):
        if port not in FLOOD_PORTS:
            scenario.checks.append(("register_range", f"no-context-port{port}",
                                    spi.rx_reason(port, refmodel.NO_CONTEXT), 0, 0))
    finish(scenario, settle_ns=40_000)
    return scenario
