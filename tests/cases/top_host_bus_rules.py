"""Host bus rules of the status byte, the transfer queue, the read buffer and
host transmit.

A table write of 48 records holds the command processor for its check pass
while later transfers queue behind it: a NOP that finds eight transfers
waiting must raise no flag while a REG_WRITE that finds them raises
OVERFLOW, and a short transfer that ends after a HOST_STATUS_CLEAR, but
before the processor reaches it, keeps its SHORT_XFER while an earlier
BAD_CMD is cleared. The command processor probe of the testbench gives the
number of transfers waiting at each transfer end and the cycle of the
clear. A bad read command after a good one must leave READ_READY clear in
every later fetch until a good read completes, and a zero-length
HOST_TX_CTRL must send nothing and return the host frame to word 0.
"""

from mfib import packets, spi, tables
from mfib.scenario import Scenario, finish, load_flows, stream

HOLD = 0xFFE00
HOLD_WORDS = 48
RATE = 0xFFFF


def hold_word(index):
    return 0x6_0000_0000 | 0xA0000 | index


def one_shot(scenario, count, label):
    """A fetch that is taken once, whatever READ_READY shows."""
    return scenario.transfer(spi.nop(count), label=label)


def hold(scenario):
    """Rewrite the hold words unchanged; the processor checks every record before it queues one."""
    records = [(tables.TARGET_A, HOLD + index, hold_word(index)) for index in range(HOLD_WORDS)]
    return scenario.transfer(spi.table_write(records), kind="table_write",
                             records=[list(record) for record in records], label="hold")


def short(scenario, label):
    good = spi.reg_write(spi.PUNT_RATE, [0x5555])
    return scenario.transfer(good, bits=8 * len(good) - 3, kind="short", label=label)


def build(long=False):
    scenario = Scenario("host_bus_rules")
    flagged = []
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=range(2))
    hold(scenario)
    scenario.idle()

    # a NOP and a REG_WRITE each find eight transfers waiting
    hold(scenario)
    for _ in range(8):
        scenario.transfer(spi.nop(1), label="filler")
    nop = scenario.transfer(spi.nop(1), label="nop-full")
    write = scenario.transfer(spi.reg_write(spi.PUNT_RATE, [0x1111]), label="write-full")
    after = one_shot(scenario, 2, "after-full")
    scenario.idle()
    scenario.read_registers(spi.PUNT_RATE, label="write-full-discarded", expect=[RATE])
    scenario.read_registers(spi.HOST_STATUS, label="overflow-set", expect=[0x04], mask=[0x1C])
    scenario.write_registers(spi.HOST_STATUS_CLEAR, [0], label="overflow-clear")
    flagged += list(range(after, len(scenario.steps) + 1))
    scenario.read_registers(spi.HOST_STATUS, label="overflow-cleared", expect=[0], mask=[0x1C])
    scenario.checks.append(("queue_full", "nop", nop, 8))
    scenario.checks.append(("queue_full", "write", write, 8))
    scenario.checks.append(("status_byte", "nop-no-flag", write, 0x04, 0x00))
    scenario.checks.append(("status_byte", "write-overflow", after, 0x04, 0x04))

    # a clear between an earlier bad command and a later short transfer
    hold(scenario)
    bad = scenario.transfer([0xFF], label="bad-early")
    short(scenario, "short-early")
    clear = scenario.transfer(spi.reg_write(spi.HOST_STATUS_CLEAR, [0]), label="clear")
    late = short(scenario, "short-late")
    scenario.idle()
    flagged += list(range(bad + 1, len(scenario.steps)))
    scenario.read_registers(spi.HOST_STATUS, label="later-short-kept", expect=[0x10], mask=[0x1C])
    scenario.write_registers(spi.HOST_STATUS_CLEAR, [0], label="short-clear")
    scenario.read_registers(spi.HOST_STATUS, label="short-cleared", expect=[0], mask=[0x1C])
    scenario.checks.append(("clear_order", "clear-before-short", clear, late))

    # a bad read command after a good one, fetched and not fetched
    scenario.read_registers(spi.ID, label="good-read", expect=[spi.ID_VALUE])
    bad_reads = [
        ("count", spi.reg_read(spi.ID)[:3] + [65], 6),
        ("length", spi.reg_read(spi.VERSION) + [0], 6),
        ("table-count", spi.table_read(tables.TARGET_A, HOLD, 1)[:4] + [33], 7),
    ]
    for name, command, count in bad_reads:
        if name == "length":
            # the good result is left unfetched
            scenario.transfer(spi.reg_read(spi.VERSION))
            scenario.wait(1_500)
        elif name == "table-count":
            scenario.table_read(tables.TARGET_A, HOLD + 3, 1, label="good-table-read")
        step = scenario.transfer(command, label=f"bad-read-{name}")
        scenario.wait(1_500)
        first = one_shot(scenario, count, f"after-bad-{name}")
        scenario.wait(3_000)
        second = one_shot(scenario, count, f"after-bad-{name}-again")
        flagged += list(range(step, len(scenario.steps)))
        scenario.checks.append(("status_byte", f"bad-read-{name}", first, 0x88, 0x08))
        scenario.checks.append(("status_byte", f"bad-read-{name}-again", second, 0x80, 0x00))
        scenario.write_registers(spi.HOST_STATUS_CLEAR, [0], label=f"bad-read-{name}-clear")
        # the next transfer's status byte is sampled before the clear acts
        flagged += [len(scenario.steps) - 1, len(scenario.steps)]
    scenario.read_registers(spi.VERSION, label="read-after-bad", expect=[spi.VERSION_VALUE])

    # a zero-length HOST_TX_CTRL abandons a partly written frame
    scenario.poll(spi.HOST_TX_STATUS, spi.HOST_TX_BUSY, 0, label="idle")
    junk = [0xBAD0_0000 | index for index in range(5)]
    scenario.transfer(spi.reg_write_fifo(spi.HOST_TX_DATA, junk), label="abandoned")
    scenario.wait(2_000)
    scenario.transfer(spi.reg_write_fifo(spi.HOST_TX_CTRL, [1 << 16 | 0]), label="zero-length")
    scenario.wait(2_000)
    scenario.read_registers(spi.HOST_TX_STATUS, label="zero-length-idle", expect=[0])
    frame = packets.ipv4_mcast_frame("02:00:00:00:0f:04", packets.ip("10.15.0.4"),
                                     packets.ip("239.15.3.1"), length=96, tag=0xF301)[:-4]
    scenario.host_send(frame, 1 << 0, label="after-zero-length")
    scenario.checks.append(("host_tx_frames",))

    scenario.go()
    scenario.idle_until(0, 1_000)
    stream(scenario, 0, 10_000, label="after")
    scenario.notes["flagged_steps"] = flagged
    finish(scenario)
    return scenario
