"""Key rule of the parser, reached by holding the lookup unit in reset.

One REG_WRITE_FIFO transfer of HOLD_WORDS lookup resets holds the lookup
domain for about 130 ns a word, and no key is taken meanwhile. Port 0 sends
a burst of ten minimum frames inside the hold. The first two keys wait in
the parser and the key stage, the next six frames take a slot but get
NO_CONTEXT by the key rule, and the last two find all eight slots busy.
Port 1 sends two frames inside the hold, which both wait and are forwarded.
Ports 2, 3, 5, 6 and 7 each receive one 1,518-byte frame that starts and
ends in the hold, so that one key of each is due in it, and port 4 sends
IGMP reports, which take no key.
"""

from mfib import packets, spi
from mfib.scenario import (SOURCE_MAC, Scenario, finish, flow_group, flow_out, flow_source,
                           load_flows, stream)

HOLD_WORDS = 128
BURST = 10
# SPI master: CS_N low 20 ns before the first edge, then 40 ns a bit
SPI_LEAD_NS = 20
SPI_BIT_NS = 40
# measured: from the end of the bus time to the first reset, and the hold per word
HOLD_DELAY_NS = 350
WORD_NS = 128
BIG_NS = (8 + 1518 + 12) * 8


def build(long=False):
    scenario = Scenario("key_rule")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.go()

    # the hold starts as the transfer has been taken
    transfer = spi.reg_write_fifo(spi.RESET_CTRL, [1 << 9] * HOLD_WORDS)
    hold_ns = SPI_LEAD_NS + SPI_BIT_NS * 8 * len(transfer) + HOLD_DELAY_NS
    release_ns = hold_ns + WORD_NS * HOLD_WORDS
    scenario.transfer(transfer, kind="lookup_hold", address=spi.RESET_CTRL, label="lookup_hold")

    # every lookup frame before the hold retires before it
    quiet_ns = hold_ns - BIG_NS
    for port in range(8):
        scenario.idle_until(port, quiet_ns - 40_000 + 37 * port)
        stream(scenario, port, hold_ns - 22_000, label="before")

    # inside the hold
    scenario.idle_until(0, hold_ns + 400)
    for count in range(BURST):
        scenario.send(0, scenario.mcast(0, flow_source(0), flow_group(0)), label="burst")
    scenario.idle_until(1, hold_ns + 1_000)
    for count in range(2):
        scenario.send(1, scenario.mcast(1, flow_source(1), flow_group(1)), label="pair")
    for port in (2, 3, 5, 6, 7):
        scenario.idle_until(port, hold_ns + 1_200 + 150 * port)
        scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port), length=1518),
                      label="during")
    # each punted frame takes 60 us to read out at the end, so port 4 sends few
    for count in range(3):
        tag = scenario.tag()
        scenario.send(4, packets.igmp_report(SOURCE_MAC.format(4), flow_source(4),
                                             packets.ip("239.20.0.1"), length=64,
                                             ident=tag & 0xFFFF),
                      at_ns=hold_ns - 1_500 + 4_000 * count, label="igmp")

    # forwarding resumes
    after_ns = release_ns + 4_000
    for port in range(8):
        scenario.idle_until(port, after_ns + 53 * port)
        stream(scenario, port, after_ns + 15_000, label="after")

    scenario.checks.append(("key_rule", {
        "port": 0, "burst": "burst", "pair_port": 1, "pair": "pair", "after": "after",
        "egress": {port: flow_out(port) for port in range(8)}}))
    scenario.checks.append(("all_forwarded", "after", 150))
    finish(scenario)
    return scenario
