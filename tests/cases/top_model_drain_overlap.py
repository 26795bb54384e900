"""A drain written while the retirement drain of an aborted change still waits."""

from mfib import spi, tables
from mfib.packets import ip
from mfib.scenario import Scenario, finish, load_flows, stream

GROUP, SOURCE = ip("239.14.0.1"), ip("10.14.0.1")
SPARE = 0xB0000


def build(long=False):
    scenario = Scenario("model_drain_overlap")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)

    # port 0 keeps a 1,518-byte frame in flight, so every retirement drain
    # waits several microseconds; the streams last past the second drain
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 400_000, length=1518 if port == 0 else 128)

    # the change's chunk write is aborted by an SRAM B reset, and its commit
    # and DRAIN_CTRL queue behind it
    change = scenario.builder.add_sg(GROUP, SOURCE, 3, 1 << 5)
    writes = [tuple(operation[1:]) for operation in change if operation[0] == "write"]
    spare = [(tables.TARGET_B, SPARE + index, index) for index in range(32)]
    clear = [("write", target, address, 0) for target, address, _ in writes[:-1]]
    scenario.table_change([("write",) + record for record in spare] + clear, "spare")
    scenario.after(20_000)
    scenario.table_batch(spare + writes, "aborted", reset_bits=1 << 11, tail=len(writes),
                         drain=True)

    # The same change again with a new drain, read at once. The read-back
    # of the spare words holds the new DRAIN_CTRL in the table queue, so the
    # read is taken before that drain can start.
    scenario.table_change(change, "again")
    scenario.queue_read(tables.TARGET_B, SPARE, spi.TABLE_READ_MAX)
    scenario.write_registers(spi.DRAIN_CTRL, [1], label="second-drain")
    scenario.read_registers(spi.DRAIN_STATUS, label="second-drain-cleared", expect=[0], mask=[3])
    scenario.poll(spi.DRAIN_STATUS, 3, 3, label="second-drain-done")
    finish(scenario)
    return scenario
