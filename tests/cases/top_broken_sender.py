"""Two broken senders, faster than 84 byte times a frame, beside six ports at line rate.

Port 2 sends 64-byte frames of its own flow with the SFD as the whole
preamble and one idle byte between them, 66 byte times a frame. Their keys
are due 66 cycles apart, and the key stage takes a port's keys no closer
than 80 cycles (Specification, Lookup key), so about one frame in six is
due while the parser still holds the key before it and gets NO_CONTEXT. The
replay finds which ones with the reference model's key rule.

Port 5 sends very short frames, the SFD and one to eight bytes, with one
idle byte between them. Those of five bytes or more end in a good FCS and
retire as RUNT, the rest as BAD_FCS, and some may find the port's eight
slots busy. Ports 1, 3, 4, 6 and 7 send minimum frames at line rate and
must lose nothing. Port 0 is silent, so port 1 transmits only 1,518-byte
probes from port 3, on the broken sender's engine, whose first-bit latency
is held to t_FIRST while the broken sender runs.

The testbench replays at most 256 such frames a port.
"""

import random

from mfib import packets, refmodel, spi
from mfib.packets import ip
from mfib.scenario import (BYTE_NS, GAP_BYTES, PREAMBLE_BYTES, Frame, Scenario, finish, flow_group,
                           flow_out, flow_source, stream)

FAST_PORT = 2
TINY_PORT = 5
SILENT_PORT = 0
IDLE_PORT = 1
PROBE_PORT = 3
REQUIRED_NS = 20_000
BOUND_NS = 13_700
RAW_LIMIT = 256
SFD = 0x1D5
PPM = [-60, 20, 100, 0, -30, 100, 40, -100]


class RawScenario(Scenario):
    """Frames sent as line symbols {er, dv, byte}, after gap idle bytes."""

    def __init__(self, name, timeout_ns=20_000_000):
        super().__init__(name, timeout_ns)
        self.raw = [[] for _ in range(8)]

    def send_symbols(self, port, frame, gap, label):
        start = max(self.port_free_ns[port] - (GAP_BYTES - gap) * BYTE_NS, 0)
        self.frames[port].append(Frame(port, bytes(frame), self.phase, start, -1, label))
        self.raw[port].append((len(self.frames[port]) - 1, gap,
                               [SFD] + [0x100 | byte for byte in frame]))
        self.notes.setdefault("preamble_bytes", {}).setdefault(str(port), {})[
            str(len(self.frames[port]) - 1)] = 1
        self.port_free_ns[port] = start + (1 + len(frame) + GAP_BYTES) * BYTE_NS

    def write(self, directory):
        super().write(directory)
        for port in range(8):
            if not self.raw[port]:
                continue
            lines, symbols = [], []
            for index, gap, values in self.raw[port]:
                lines.append(f"{index:04x}{gap:04x}{len(symbols):08x}{len(values):08x}")
                symbols += values
            (directory / f"rx{port}.raw").write_text("".join(line + "\n" for line in lines))
            (directory / f"rx{port}.sym").write_text("".join(f"{value:03x}\n" for value in symbols))


def probe_group():
    return ip("239.47.3.1")


def probe_source():
    return ip("10.47.3.1")


def tiny_frame(rng, number):
    body = bytes(rng.randrange(256) for _ in range(1 + number % 4))
    return packets.with_fcs(body) if number % 2 else body


def build(long=False):
    scenario = RawScenario("broken_sender", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                              flow_out(port))
    operations += scenario.builder.add_sg(probe_group(), probe_source(), PROBE_PORT,
                                          1 << IDLE_PORT)
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.go()

    fast = RAW_LIMIT if long else 120
    tiny = RAW_LIMIT if long else 200
    rng = random.Random(73)
    for port in range(8):
        scenario.idle_until(port, 1_000 + 59 * port)
    stream(scenario, FAST_PORT, 8_000, label="lead")
    for _ in range(fast):
        scenario.send_symbols(FAST_PORT, scenario.mcast(FAST_PORT, flow_source(FAST_PORT),
                                                        flow_group(FAST_PORT)), 1, "fast")
    for number in range(tiny):
        scenario.send_symbols(TINY_PORT, tiny_frame(rng, number), 1, "tiny")

    # probes while the broken sender runs, 14 us apart
    end_ns = scenario.port_free_ns[FAST_PORT] + 5_000
    probe_ns = (PREAMBLE_BYTES + 1518 + GAP_BYTES) * BYTE_NS
    next_probe = 10_000
    probes = 0
    for port in range(8):
        if port == SILENT_PORT:
            continue
        if port != PROBE_PORT:
            stream(scenario, port, end_ns, label="load")
            continue
        while scenario.port_free_ns[port] < end_ns:
            if scenario.port_free_ns[port] + 672 > next_probe \
                    and next_probe + probe_ns < end_ns - 5_000:
                scenario.send(port, scenario.mcast(port, probe_source(), probe_group(),
                                                   length=1518), label="probe")
                probes += 1
                next_probe += 14_000
            else:
                scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port)),
                              label="load")
    if probes < 3:
        raise ValueError(f"only {probes} probes fit the broken sender's run")

    scenario.checks.append(("key_spacing", FAST_PORT, "fast"))
    scenario.checks.append(("all_forwarded", "load", 200))
    scenario.checks.append(("all_forwarded", "probe", probes))
    scenario.checks.append(("first_bit_latency", "probe", PROBE_PORT, IDLE_PORT,
                            REQUIRED_NS, BOUND_NS))
    scenario.checks.append(("no_refusal", [port for port in range(8)
                                           if port not in (FAST_PORT, TINY_PORT)], []))
    for port in range(8):
        if port not in (FAST_PORT, TINY_PORT):
            scenario.checks.append(("register_range", f"no-context-port{port}",
                                    spi.rx_reason(port, refmodel.NO_CONTEXT), 0, 0))
    finish(scenario, settle_ns=40_000)
    return scenario
