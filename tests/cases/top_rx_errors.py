"""Receive error paths of the MAC, one port each, with the other ports at line rate.

Port 0 sends frames whose preamble starts with a bad byte, port 1 an SFD
with no data byte after it, port 2 RX_ER inside frames, port 3 RX_ER in the
inter-frame gap, port 4 loses its receive clock inside a 1,518-byte frame and
port 5, whose receive clock is 200 ppm fast, sends a giant whose closing
word meets a full receive crossing. Ports 6 and 7 carry traffic only. Each
error is followed on its own port by a frame labelled next:<case>.

The crossing fills only from the drift of a fast receive clock, one byte in
5,000, and only while a frame runs, because the core reads a word every
cycle and a gap empties it. The giant therefore starts at a fixed time from
the start of the simulation, so that its phase against clk_core, and with
it the first word refused, never moves with the host program. Its length
puts the closing word on that first refusal. A change of the receive MAC,
the crossing or the clock models can move it, and the checks of the
FIFO_OVERFLOW count and of RX_BYTES then fail.

No first word of a frame can meet a full crossing from the pins. After a
closing word the MAC pushes nothing for the rest of the gap, the preamble
and the first byte, 21 cycles at the minimum gap, while the core keeps
reading, so the receive clock would have to run more than twenty times
faster than clk_core.
"""

import random

from mfib import packets
from mfib.scenario import (BYTE_NS, GAP_BYTES, PREAMBLE_BYTES, SOURCE_MAC, Frame, Scenario,
                           finish, flow_group, flow_source, load_flows, stream)

BAD_PREAMBLE, NO_DATA, RX_ER, IFG_ER, CLOCK_LOSS, CLOSING_WORD = (
    "bad_preamble", "no_data", "rx_er", "ifg_er", "clock_loss", "closing_word")

# the giant of port 5, in ns from the start of the simulation
GIANT_AT_NS = 900_000
GIANT_LENGTH = 56_843
LENGTHS = [64, 64, 64, 128, 300]


def symbol(byte, dv=1, er=0):
    return (er << 9) | (dv << 8) | byte


def preamble(first=0x55):
    return [symbol(first)] + [symbol(0x55)] * 6 + [symbol(0xD5)]


class RawScenario(Scenario):
    """A scenario whose frames may be replaced on the wire by raw line symbols."""

    def __init__(self, name, timeout_ns=20_000_000):
        super().__init__(name, timeout_ns)
        self.raw = [[] for _ in range(8)]

    def send_raw(self, port, symbols, gap=GAP_BYTES, label="", frame=b""):
        """Queue line symbols {er, dv, byte} after at least gap idle bytes.

        Idle symbols at their end count towards the gap before the next frame.
        """
        start = max(self.port_free_ns[port] - (GAP_BYTES - gap) * BYTE_NS, 0)
        self.frames[port].append(Frame(port, bytes(frame) or bytes(len(symbols)), self.phase,
                                       start, -1, label))
        self.raw[port].append((len(self.frames[port]) - 1, gap, list(symbols)))
        tail = 0
        for value in reversed(symbols):
            if value >> 8 & 1:
                break
            tail += 1
        self.port_free_ns[port] = start + (len(symbols) + max(GAP_BYTES - tail, 0)) * BYTE_NS
        return len(self.frames[port]) - 1

    def send_absolute(self, port, frame, at_ns, label=""):
        """Queue a frame at ns from the start of the simulation (phase 0)."""
        frame = bytes(frame)
        self.frames[port].append(Frame(port, frame, 0, int(at_ns), -1, label))
        return len(self.frames[port]) - 1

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


def background(scenario, port, until_ns, seed, label="traffic"):
    stream(scenario, port, until_ns, lengths=LENGTHS, rng=random.Random(seed), label=label)


def build(long=False):
    scenario = RawScenario("rx_errors", timeout_ns=4_000_000)
    scenario.rxc_ppm(5, 200)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    for port in range(8):
        scenario.idle_until(port, 1_000 + 70 * port)
    cases = []

    def mcast(port, length=64):
        return scenario.mcast(port, flow_source(port), flow_group(port), length=length)

    def case(name, port, kind, events, **extra):
        cases.append(dict(name=name, port=port, kind=kind, events=events, **extra))

    # bad first byte of the preamble, then the same frame with a good preamble
    port = 0
    background(scenario, port, 10_000, 10)
    events = []
    for first in (0x00, 0xAA, 0x5D):
        frame = mcast(port)
        events.append(scenario.send_raw(port, preamble(first) + [symbol(byte) for byte in frame],
                                        label="bad_preamble", frame=frame))
        scenario.send(port, mcast(port), label="next:bad_preamble")
        background(scenario, port, scenario.port_free_ns[port] + 3_000, 11)
    background(scenario, port, 60_000, 12)
    case("bad-preamble", port, BAD_PREAMBLE, events, next="next:bad_preamble")

    # preamble and SFD, or SFD alone, with RX_DV falling after the SFD
    port = 1
    background(scenario, port, 10_000, 20)
    events = []
    for symbols in (preamble(), [symbol(0xD5)]):
        events.append(scenario.send_raw(port, symbols, label="no_data"))
        scenario.send(port, mcast(port), label="next:no_data")
        background(scenario, port, scenario.port_free_ns[port] + 3_000, 21)
    background(scenario, port, 60_000, 22)
    case("sfd-no-data", port, NO_DATA, events, next="next:no_data")

    # RX_ER on the first byte, in the middle and on the last byte of the FCS
    port = 2
    background(scenario, port, 10_000, 30)
    events = []
    for position in (0, 30, 63):
        scenario.send(port, mcast(port), er_at=position, label="rx_er")
        events.append(len(scenario.frames[port]) - 1)
        scenario.send(port, mcast(port), label="next:rx_er")
        background(scenario, port, scenario.port_free_ns[port] + 3_000, 31)
    background(scenario, port, 60_000, 32)
    case("rx-er-in-frame", port, RX_ER, events, next="next:rx_er")

    # RX_ER with RX_DV low: straight after a frame, in the middle of a gap,
    # on the last gap byte before a preamble and over a whole gap
    port = 3
    background(scenario, port, 10_000, 40)
    events = []
    gaps = [(0, [symbol(0x0F, 0, 1)] * 4 + [symbol(0, 0)] * 8),
            (12, [symbol(0x0E, 0, 1)] * 10 + [symbol(0, 0)] * 2),
            (0, [symbol(0, 0)] * 11 + [symbol(0x01, 0, 1)]),
            (0, [symbol(0xFF, 0, 1)] * 12)]
    for gap, symbols in gaps:
        scenario.send(port, mcast(port), label="traffic")
        events.append(scenario.send_raw(port, symbols, gap=gap, label="ifg_er"))
        scenario.send(port, mcast(port), label="next:ifg_er")
        background(scenario, port, scenario.port_free_ns[port] + 3_000, 41)
    background(scenario, port, 60_000, 42)
    case("rx-er-in-gap", port, IFG_ER, events, next="next:ifg_er")

    # receive clock lost 6 us into a 1,518-byte frame, back 10 us later
    port = 4
    stop, restart = 20_000, 30_000
    background(scenario, port, stop - 7_000, 50)
    scenario.send(port, mcast(port, 1518), label="cut")
    cut = len(scenario.frames[port]) - 1
    scenario.idle_until(port, restart + 5_000)
    scenario.send(port, mcast(port), label="next:clock_loss")
    background(scenario, port, 60_000, 51)
    case("clock-loss", port, CLOCK_LOSS, [cut], next="next:clock_loss", stop=stop, restart=restart)

    # ports 5 to 7 carry traffic in the first window too
    for port in (5, 6, 7):
        background(scenario, port, 60_000, 60 + port)

    # the giant of port 5, and every port busy around its closing word
    port = 5
    giant = packets.giant_frame(SOURCE_MAC.format(port), flow_source(port), flow_group(port),
                                length=GIANT_LENGTH)
    giant_index = scenario.send_absolute(port, giant, GIANT_AT_NS, label="closing_word")
    closing_ns = GIANT_AT_NS + (PREAMBLE_BYTES + GIANT_LENGTH) * BYTE_NS
    scenario.send_absolute(port, mcast(port), closing_ns, label="next:closing_word")
    for number in range(40):
        scenario.send_absolute(port, mcast(port, LENGTHS[number % 5]), closing_ns,
                               label="traffic")
    for other in (0, 1, 2, 3, 4, 6, 7):
        at_ns = closing_ns - 15_000 + 90 * other
        for number in range(200):
            frame = mcast(other, LENGTHS[(number + other) % 5])
            scenario.send_absolute(other, frame, at_ns, label="traffic")
            at_ns += (PREAMBLE_BYTES + len(frame) + GAP_BYTES) * BYTE_NS
    case("closing-word", port, CLOSING_WORD, [giant_index], next="next:closing_word", at_ns=GIANT_AT_NS,
         closing_ns=closing_ns)

    scenario.after(stop)
    scenario.stop_rxc(4)
    scenario.after(restart)
    scenario.start_rxc(4)

    scenario.notes["rx_errors"] = {
        "cases": cases,
        "raw": {str(port): [index for index, _, _ in scenario.raw[port]] for port in range(8)},
    }
    finish(scenario)
    return scenario
