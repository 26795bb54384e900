"""DRAIN_STATUS read at once after DRAIN_CTRL, with table writes still queued."""

from mfib import spi
from mfib.scenario import Scenario, finish, load_flows, stream

SPARE = 0x90000


def build(long=False):
    scenario = Scenario("model_drain_status_clear")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    scenario.read_registers(spi.DRAIN_STATUS, label="drain-reset-value", expect=[3])

    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 60_000, length=64)

    # spare bank A words, DRAIN_CTRL in the next transfer and the status in
    # the one after. The case names sixteen writes; 48 keep them queued
    # until the read has been taken, at the speed of the SPI bus.
    scenario.after(10_000)
    records = [(spi.TARGET_A, SPARE + index, index) for index in range(48)]
    scenario.transfer(spi.table_write(records), kind="table_write",
                      records=[list(record) for record in records], label="spare")
    scenario.write_registers(spi.DRAIN_CTRL, [1], label="drain")
    scenario.read_registers(spi.DRAIN_STATUS, label="drain-cleared", expect=[0], mask=[3])
    scenario.poll(spi.DRAIN_STATUS, 3, 3, label="drain-done")
    finish(scenario)
    return scenario
