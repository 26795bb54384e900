"""Top-level commits to a word that lookups read in every cycle."""

from mfib.packets import ip
from mfib.scenario import Scenario, finish

HOT_GROUP, OTHER_GROUP = ip("239.13.0.1"), ip("239.13.32.1")


def source(port):
    return ip(f"10.13.{port}.1")


def build(long=False):
    scenario = Scenario("model_top_collision")
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(HOT_GROUP, source(port), port, 1 << (port + 1) % 8)
    scenario.table_change(operations, "load")
    scenario.idle()

    # every port at line rate on the one top-level word; a second group
    # under that word is added and deleted again five times
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        number = 0
        while scenario.port_free_ns[port] < 110_000:
            group = OTHER_GROUP if number % 16 == 15 and port == 0 else HOT_GROUP
            scenario.send(port, scenario.mcast(port, source(port), group, length=64))
            number += 1

    for round_number in range(5):
        scenario.after(10_000 + 18_000 * round_number)
        scenario.table_change(scenario.builder.add_sg(OTHER_GROUP, source(0), 0, 0b10),
                              f"add{round_number}")
        scenario.after(19_000 + 18_000 * round_number)
        scenario.table_change(scenario.builder.delete_group(OTHER_GROUP),
                              f"delete{round_number}")
    finish(scenario)
    return scenario
