"""READ_READY after a read command that is discarded when its transfer ends.

A good REG_READ of ID is fetched first, so the read buffer holds a result.
Behind a table write of 100 records, which executes for about 52 us, eight
TTL_THRESHOLD writes wait and a REG_READ of DOMAIN_STATUS that ends after
them is discarded with OVERFLOW. After a fresh good read, a REG_READ cut
after 3 bytes and 5 bits is discarded with SHORT_XFER. In three more cases
an earlier read command (a REG_READ of ID, or a TABLE_READ of four words)
is still queued behind the table write when the later read is discarded,
by eight transfers waiting or as a short transfer, and the earlier read
completes afterwards. Behind a table write of 250 records (2,001 bytes)
and 43 more bytes waiting, a REG_READ finds only 3 bytes of the command
ring free and is discarded with OVERFLOW, once alone and once with a
REG_READ of ID among the waiting bytes. Two fetches follow each discard,
taken once with the processor idle and once 3 us later: both must show
READ_READY clear and the first also the discard's own flag. The next good
read must then show READY with its own word. The command processor probe
gives the number of transfers waiting at each transfer end.
"""

from mfib import spi, tables
from mfib.scenario import Scenario, finish, load_flows, stream

SPARE = 0xFF000
HOLD_RECORDS = 100
FILL_RECORDS = 250
THRESHOLDS = [1 + port for port in range(8)]
# 3 bytes and 5 bits of a 4-byte REG_READ
SHORT_BITS = 8 * 3 + 5
OVERFLOW = 0x04
SHORT_XFER = 0x10


def one_shot(scenario, count, label):
    """A fetch that is taken once, whatever READ_READY shows."""
    return scenario.transfer(spi.nop(count), label=label)


def hold(scenario, label):
    records = [(tables.TARGET_B, SPARE + index, 0x3_0000_0000 | index) for index in range(HOLD_RECORDS)]
    return scenario.transfer(spi.table_write(records), kind="table_write",
                             records=[list(record) for record in records], label=label)


def fill(scenario, label):
    records = [(tables.TARGET_B, SPARE + index, 0x5_0000_0000 | index) for index in range(FILL_RECORDS)]
    transfer = spi.table_write(records)
    assert len(transfer) == 2001
    return scenario.transfer(transfer, kind="table_write", records=[list(record) for record in records],
                             label=label)


def short_read(scenario, label):
    return scenario.transfer(spi.reg_read(spi.DOMAIN_STATUS), bits=SHORT_BITS, kind="short", label=label)


def not_ready(scenario, label, flag):
    """Two fetches taken once, with the processor idle and 3 us later; neither may show READ_READY."""
    scenario.idle()
    first = one_shot(scenario, 6, f"after-{label}")
    scenario.wait(3_000)
    second = one_shot(scenario, 6, f"after-{label}-again")
    scenario.checks.append(("status_byte", f"{label}-not-ready", first, 0x80 | flag, flag))
    scenario.checks.append(("status_byte", f"{label}-not-ready-again", second, 0x80, 0x00))


def clear(scenario, label, flagged=None, start=None):
    scenario.write_registers(spi.HOST_STATUS_CLEAR, [0], label=f"{label}-clear")
    # OVERFLOW shows up to the transfer after the clear, whose status byte
    # is sampled before the clear acts
    if flagged is not None:
        flagged += list(range(start, len(scenario.steps) + 1))


def build(long=False):
    scenario = Scenario("host_read_discard")
    flagged = []
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=range(2))
    scenario.read_registers(spi.ID, label="id", expect=[spi.ID_VALUE])

    # a read that finds eight transfers waiting
    hold(scenario, "hold-full")
    for port in range(8):
        scenario.write_registers(spi.ttl_threshold(port), [THRESHOLDS[port]], label="threshold")
    read = scenario.transfer(spi.reg_read(spi.DOMAIN_STATUS), label="read-full")
    not_ready(scenario, "read-full", OVERFLOW)
    scenario.read_registers(spi.TTL_THRESHOLD, 8, label="thresholds-executed", expect=THRESHOLDS)
    clear(scenario, "read-full", flagged, read + 1)
    scenario.checks.append(("queue_full", "read-full", read, 8))

    # a read cut inside a byte
    scenario.read_registers(spi.ID, label="id-before-short", expect=[spi.ID_VALUE])
    short = short_read(scenario, "read-short")
    scenario.wait(1_500)
    not_ready(scenario, "read-short", SHORT_XFER)
    scenario.read_registers(spi.DRAIN_STATUS, label="own-data-after-short", expect=[0x3])
    clear(scenario, "read-short")
    scenario.checks.append(("transfer_end", "read-short", short, 0, False))

    # an earlier REG_READ still queued when a later one finds eight waiting
    hold(scenario, "hold-queued")
    early = scenario.transfer(spi.reg_read(spi.ID), label="read-queued")
    for _ in range(7):
        scenario.transfer(spi.nop(1), label="filler")
    late = scenario.transfer(spi.reg_read(spi.DOMAIN_STATUS), label="read-behind-queued")
    not_ready(scenario, "read-behind-queued", OVERFLOW)
    scenario.read_registers(spi.PUNT_BURST, label="own-data-after-queued", expect=[0xFFFFFF])
    clear(scenario, "read-behind-queued", flagged, late + 1)
    scenario.checks.append(("transfer_end", "read-queued", early, 0, True))
    scenario.checks.append(("queue_full", "read-behind-queued", late, 8))

    # the same with the later read cut short
    hold(scenario, "hold-queued-short")
    early = scenario.transfer(spi.reg_read(spi.ID), label="read-queued-short")
    late = short_read(scenario, "short-behind-queued")
    not_ready(scenario, "short-behind-queued", SHORT_XFER)
    scenario.read_registers(spi.PUNT_RATE, label="own-data-after-queued-short", expect=[0xFFFF])
    clear(scenario, "short-behind-queued")
    scenario.checks.append(("transfer_end", "short-behind-queued", late, 1, False))

    # an earlier TABLE_READ still queued when a later REG_READ finds eight waiting
    hold(scenario, "hold-table-read")
    early = scenario.queue_read(tables.TARGET_B, SPARE, 4, label="table-read-queued")
    for _ in range(7):
        scenario.transfer(spi.nop(1), label="filler")
    late = scenario.transfer(spi.reg_read(spi.DOMAIN_STATUS), label="read-behind-table-read")
    not_ready(scenario, "read-behind-table-read", OVERFLOW)
    scenario.read_registers(spi.ADMIT_CTRL, label="own-data-after-table-read", expect=[0x6001])
    clear(scenario, "read-behind-table-read", flagged, late + 1)
    scenario.checks.append(("transfer_end", "table-read-queued", early, 0, True))
    scenario.checks.append(("queue_full", "read-behind-table-read", late, 8))

    # a read whose fourth byte does not fit the ring, 2,001 + 43 + 4 bytes
    fill(scenario, "fill")
    filler = scenario.transfer(spi.nop(43), label="ring-filler")
    late = scenario.transfer(spi.reg_read(spi.DOMAIN_STATUS), label="read-ring-full")
    not_ready(scenario, "read-ring-full", OVERFLOW)
    scenario.read_registers(spi.DRAIN_STATUS, label="own-data-after-ring-full", expect=[0x3])
    clear(scenario, "read-ring-full", flagged, late + 1)
    scenario.checks.append(("transfer_end", "ring-filler", filler, 0, True))
    scenario.checks.append(("transfer_end", "read-ring-full", late, 1, False))

    # the same with an earlier REG_READ among the 43 bytes
    fill(scenario, "fill-queued")
    early = scenario.transfer(spi.reg_read(spi.ID), label="read-queued-ring")
    scenario.transfer(spi.nop(39), label="ring-filler")
    late = scenario.transfer(spi.reg_read(spi.DOMAIN_STATUS), label="read-ring-full-behind-queued")
    not_ready(scenario, "read-ring-full-behind-queued", OVERFLOW)
    scenario.read_registers(spi.PUNT_RATE, label="own-data-after-ring-full-queued", expect=[0xFFFF])
    clear(scenario, "read-ring-full-behind-queued", flagged, late + 1)
    scenario.checks.append(("transfer_end", "read-queued-ring", early, 0, True))
    scenario.checks.append(("transfer_end", "read-ring-full-behind-queued", late, 2, False))

    scenario.go()
    for port in range(2):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 10_000, label="after")
    scenario.checks.append(("all_forwarded", "after", 20))
    scenario.notes["flagged_steps"] = flagged
    finish(scenario)
    return scenario
