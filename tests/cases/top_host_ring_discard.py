"""Command ring space after a discarded transfer.

A table write of 250 records (2,001 bytes) to spare bank B words executes
for about 130 us, and two transfers end behind it. In the first case a
REG_WRITE of twelve words from TTL_THRESHOLD[0] (51 bytes) does not fit the
2,047-byte ring and is discarded with OVERFLOW, and a 7-byte PUNT_RATE
write then fits behind the table write alone and must be executed. In the
second case the middle transfer is cut after 40 bytes and 3 bits and
discarded with SHORT_XFER, and the PUNT_RATE write, which fits only if the
short transfer's bytes are given back, must again be executed with no
OVERFLOW. The command processor probe of the testbench gives each transfer
end, and its table pushes show that the table write was still executing
when the PUNT_RATE write ended. The discarded words must leave the
TTL_THRESHOLD and SCOPE_BOUNDARY registers at zero.
"""

from mfib import spi, tables
from mfib.scenario import Scenario, finish, load_flows, stream

SPARE = 0xFF000
FILL_RECORDS = 250
FULL_RATE = 0x1357
SHORT_RATE = 0x2468
FILTER_WORDS = [0x40 + index for index in range(12)]
# counted, the 40 whole bytes would leave 6 bytes of the ring to a 7-byte write
SHORT_BITS = 8 * 40 + 3


def one_shot(scenario, count, label):
    """A fetch that is taken once, whatever READ_READY shows."""
    return scenario.transfer(spi.nop(count), label=label)


def fill(scenario, label):
    records = [(tables.TARGET_B, SPARE + index, 0x5_0000_0000 | index) for index in range(FILL_RECORDS)]
    transfer = spi.table_write(records)
    assert len(transfer) == 2001
    return scenario.transfer(transfer, kind="table_write", records=[list(record) for record in records],
                             label=label)


def build(long=False):
    scenario = Scenario("host_ring_discard")
    flagged = []
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=range(2))

    # 51 bytes behind 2,001, then 7
    table = fill(scenario, "fill-full")
    discarded = scenario.transfer(spi.reg_write(spi.TTL_THRESHOLD, FILTER_WORDS), label="ring-full")
    assert len(scenario.steps[discarded].info["data"]) == 51
    taken = scenario.write_registers(spi.PUNT_RATE, [FULL_RATE], label="fits-after-full")
    after = one_shot(scenario, 2, "after-full")
    scenario.idle()
    scenario.read_registers(spi.HOST_STATUS, label="full-overflow", expect=[0x04], mask=[0x1C])
    scenario.read_registers(spi.PUNT_RATE, label="fits-after-full-executed", expect=[FULL_RATE])
    scenario.read_registers(spi.TTL_THRESHOLD, 12, label="ring-full-discarded", expect=[0] * 12)
    scenario.write_registers(spi.HOST_STATUS_CLEAR, [0], label="full-clear")
    flagged += list(range(taken, len(scenario.steps) + 1))
    scenario.read_registers(spi.HOST_STATUS, label="full-cleared", expect=[0], mask=[0x1C])
    scenario.checks.append(("transfer_end", "ring-full", discarded, 0, False))
    scenario.checks.append(("transfer_end", "fits-after-full", taken, 0, True))
    scenario.checks.append(("still_executing", "fits-after-full", table, taken, FILL_RECORDS))
    scenario.checks.append(("status_byte", "after-full", after, 0x1C, 0x04))

    # a short transfer that nearly fills the ring, then 7 bytes
    table = fill(scenario, "fill-short")
    words = spi.reg_write(spi.TTL_THRESHOLD, FILTER_WORDS[:10])
    short = scenario.transfer(words, bits=SHORT_BITS, kind="short", label="short-near-full")
    taken = scenario.write_registers(spi.PUNT_RATE, [SHORT_RATE], label="fits-after-short")
    after = one_shot(scenario, 2, "after-short")
    scenario.idle()
    scenario.read_registers(spi.HOST_STATUS, label="short-no-overflow", expect=[0x10], mask=[0x1C])
    scenario.read_registers(spi.PUNT_RATE, label="fits-after-short-executed", expect=[SHORT_RATE])
    scenario.read_registers(spi.TTL_THRESHOLD, 12, label="short-discarded", expect=[0] * 12)
    scenario.write_registers(spi.HOST_STATUS_CLEAR, [0], label="short-clear")
    scenario.read_registers(spi.HOST_STATUS, label="short-cleared", expect=[0], mask=[0x1C])
    scenario.checks.append(("transfer_end", "short-near-full", short, 0, False))
    scenario.checks.append(("transfer_end", "fits-after-short", taken, 0, True))
    scenario.checks.append(("still_executing", "fits-after-short", table, taken, FILL_RECORDS))
    scenario.checks.append(("status_byte", "after-short", after, 0x1C, 0x10))

    # the model keeps the bucket of configure()
    scenario.write_registers(spi.PUNT_RATE, [0xFFFF, 0xFFFFFF], label="punt_config")

    scenario.go()
    for port in range(2):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 10_000, label="after")
    scenario.checks.append(("all_forwarded", "after", 20))
    scenario.notes["flagged_steps"] = flagged
    finish(scenario)
    return scenario
