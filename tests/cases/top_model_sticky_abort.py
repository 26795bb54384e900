"""A rebuilt bank A chunk with its top-level commit, cut by an SRAM A reset."""

from mfib import tables
from mfib.packets import ip
from mfib.scenario import Scenario, finish

OLD_GROUP, NEW_GROUP = ip("239.12.0.1"), ip("239.12.16.1")
SPARE = 0xA0000


def source(port):
    return ip(f"10.12.{port}.1")


def build(long=False):
    scenario = Scenario("model_sticky_abort")
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(OLD_GROUP, source(port), port, 1 << (port + 1) % 8)
    scenario.table_change(operations, "load")
    scenario.idle()

    # both groups share one top-level word; adding the second rebuilds the
    # word's bank A chunk and commits it with a top-level write
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        number = 0
        while scenario.port_free_ns[port] < 400_000:
            group = NEW_GROUP if number % 12 == 11 and port < 2 else OLD_GROUP
            scenario.send(port, scenario.mcast(port, source(port), group, length=64))
            scenario.idle_until(port, scenario.port_free_ns[port] + 400)
            number += 1

    # SRAM A is reset after the first bank A chunk word and before the
    # second, so the second and the top-level commit are discarded. Spare
    # bank A words go first, so that the command processor is still busy
    # with them when the reset and the last writes arrive, and the
    # read-back of them holds the second chunk word in the table queue.
    change = scenario.builder.add_sg(NEW_GROUP, source(0), 0, 0b100)
    writes = [tuple(operation[1:]) for operation in change if operation[0] == "write"]
    first_a = next(number for number, record in enumerate(writes) if record[0] == tables.TARGET_A)
    spare = [(tables.TARGET_A, SPARE + index, index) for index in range(32)]
    clear = [("write", target, address, 0) for target, address, _ in writes[:-1]]
    scenario.table_change([("write",) + record for record in spare] + clear, "spare")
    scenario.after(10_000)
    scenario.table_batch(spare + writes, "chunk", reset_bits=1 << 10, tail=len(writes) - first_a - 1)
    scenario.read_back([(target, address) for target, address, _ in writes], label="unchanged")

    # the host repeats the change once the abort is cleared, then adds the
    # group's other sources
    scenario.table_change(change, "repeat")
    more = []
    for port in range(1, 8):
        more += scenario.builder.add_sg(NEW_GROUP, source(port), port, 1 << (port + 2) % 8)
    scenario.table_change(more, "more")
    scenario.idle()
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        for number in range(10):
            scenario.send(port, scenario.mcast(port, source(port), NEW_GROUP), label="after")
    scenario.checks.append(("all_forwarded", "after", 80))
    finish(scenario)
    return scenario
