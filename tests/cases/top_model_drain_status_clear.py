"""DRAIN_STATUS read at once after DRAIN_CTRL, with table accesses still queued."""

from mfib import spi
from mfib.scenario import Scenario, finish, load_flows, stream

SPARE = 0x90000
WRITES = 16


def build(long=False):
    scenario = Scenario("model_drain_status_clear")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.read_registers(spi.DRAIN_STATUS, label="drain-reset-value", expect=[3])

    # lookups run on every port until well after the drain
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 120_000, length=64)

    # Sixteen spare bank A writes, DRAIN_CTRL in the next transfer but one
    # and the status in the one after. A write finishes at its target
    # faster than the command processor queues the next, so the writes
    # alone never keep TABLE_BUSY set. The read-back of the same words in
    # between is queued a word a cycle and holds DRAIN_CTRL in the table
    # queue for about 3 us, while the status read is taken at once.
    scenario.after(10_000)
    records = [(spi.TARGET_A, SPARE + index, index) for index in range(WRITES)]
    scenario.transfer(spi.table_write(records), kind="table_write",
                      records=[list(record) for record in records], label="spare")
    scenario.queue_read(spi.TARGET_A, SPARE, WRITES)
    scenario.write_registers(spi.DRAIN_CTRL, [1], label="drain")
    scenario.read_registers(spi.DRAIN_STATUS, label="drain-cleared", expect=[0], mask=[3])
    scenario.poll(spi.DRAIN_STATUS, 3, 3, label="drain-done")
    finish(scenario)
    return scenario
