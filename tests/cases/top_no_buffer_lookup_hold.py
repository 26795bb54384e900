"""Free list run out by frames held in reception while their lookups wait.

A lookup reset lasts 64 clk_lookup cycles after the latest RESET_CTRL write
with bit 9 set. One REG_WRITE_FIFO transfer of HOLD_WORDS such words is
executed at about 130 ns a word, so it holds the lookup domain in reset for
about 65 us, and no key is taken meanwhile. The 2 KiB command ring takes at
most 511 words, about 66 us, and the next transfer needs some 650 us on the
bus, so no pin sequence holds the lookups longer. Table accesses from the
host do not hold them at all, because the table queue sends one access at a
time, about one SRAM cycle in 29, and a drain only waits for the lookups.

During the hold each port's parser and key stage keep one key each, and
every later frame is classed NO_CONTEXT by the key rule but keeps its
retirement slot and its cells. With every port receiving 1,518-byte frames,
5.3 frames a port arrive in 65 us, so frames in reception hold up to about
2,000 cells, growing at 31.2 cells/us, against 384 a port (3,072) for eight
full rings.

The rest must be queued. The punt queue drains only while the host pops,
and with ADMIT_CTRL at reserve 255 and shift 0 it stops at (4096 - P) / 2,
about 2,000 cells. Seven ports then fill the queue of port 7 for 50 us, up
to half of what is left, about 950 cells, and keep sending into it through
the hold while it drains at 3.9 cells/us. About 3,000 cells are then held as
the hold starts and the list runs out some 40 us into it, so the run
requires NO_BUFFER frames.

At the reset values (reserve 96, shift 1) the punt queue stops at about
1,365 cells and port 7's at about 900, and 1,365 + 900 + 2,000 less 250
drained during the hold is about 4,000 cells, short of 4,096. Runs of this
scenario at the reset values, with port 7 alone or ports 6 and 7
congested, gave no NO_BUFFER frame, so this one sets the loosest limits that
ADMIT_CTRL holds.

Afterwards the punt queue is emptied and a stream to each next port checks
that forwarding resumes.
"""

from mfib import spi
from mfib.packets import ip
from mfib.scenario import Scenario, resume_and_pop

FILL_PORTS = range(4)
FILL_NS = 140_000
MISS_SOURCE = ip("10.99.0.1")
HOLD_WORDS = 500
LOOSE = 255 << 8
BUILD_NS = 50_000
HOLD_TRAFFIC_NS = 120_000
POPS = 80
# SPI master: CS_N low 20 ns before the first edge, then 40 ns a bit
SPI_LEAD_NS = 20
SPI_BIT_NS = 40


def fan_group(port):
    return ip(f"239.30.{target(port)}.{port}")


def after_group(port):
    return ip(f"239.31.0.{port}")


def miss_group(number):
    return ip(f"239.99.{number >> 8 & 0xFF}.{number & 0xFF}")


def source(port):
    return ip(f"10.30.{port}.1")


TARGETS = {0: 7, 1: 7, 2: 7, 3: 7, 4: 7, 5: 7, 6: 7, 7: 6}


def target(port):
    return TARGETS[port]


def build(long=False):
    scenario = Scenario("no_buffer_lookup_hold", timeout_ns=6_000_000)
    scenario.until(5_000)
    scenario.configure()
    scenario.write_registers(spi.ADMIT_CTRL, [LOOSE], label="admit_ctrl")
    operations = []
    for port in range(8):
        operations += scenario.builder.add_star(fan_group(port), port, 1 << target(port))
        operations += scenario.builder.add_star(after_group(port), port, 1 << (port + 1) % 8)
    scenario.table_change(operations, "load")
    scenario.idle()

    # punt queue filled to its limit with misses
    scenario.go()
    number = 0
    for port in FILL_PORTS:
        scenario.idle_until(port, 1_000 + 300 * port)
        while scenario.port_free_ns[port] < FILL_NS:
            scenario.send(port, scenario.mcast(port, MISS_SOURCE, miss_group(number), length=1518),
                          label="fill")
            number += 1
    scenario.after(FILL_NS + 20_000)

    # the hold starts as the transfer ends; the queue of port 7 fills just
    # before it, and every port keeps sending through it
    scenario.go()
    words = [1 << 9] * HOLD_WORDS
    transfer = spi.reg_write_fifo(spi.RESET_CTRL, words)
    hold_start_ns = SPI_LEAD_NS + SPI_BIT_NS * 8 * len(transfer)
    scenario.transfer(transfer, kind="lookup_hold", address=spi.RESET_CTRL, label="lookup_hold")
    for port in range(8):
        scenario.idle_until(port, hold_start_ns - BUILD_NS + 100 * port)
        while scenario.port_free_ns[port] < hold_start_ns + HOLD_TRAFFIC_NS:
            scenario.send(port, scenario.mcast(port, source(port), fan_group(port), length=1518),
                          label="hold")
    scenario.after(hold_start_ns + HOLD_TRAFFIC_NS + 300_000)

    # forwarding resumes, and the punt memory is emptied without reading it
    resume_and_pop(scenario, source, after_group, POPS)

    scenario.notes["accounting"] = {
        "no_buffer": "reached",
        "resume": "after",
        "congested": [7],
        "hold": {"domain": "lookup", "min_ns": 50_000, "slack_ns": 10_000},
    }
    return scenario
