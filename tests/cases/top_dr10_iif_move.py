"""An (S,G) moves its incoming port from 5 to 2 in mid-stream by the builder's procedure.

The same case as the iif_move counterexample of the commit-protocol models.
"""

from mfib.packets import ip
from mfib.scenario import Scenario, finish, load_flows, stream

GROUP, SOURCE = ip("239.10.0.1"), ip("10.10.0.5")


def build(long=False):
    scenario = Scenario("dr10_iif_move")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=(0, 1, 3, 4, 6, 7))
    operations = scenario.builder.add_star(GROUP, 5, 1 << 7)
    scenario.table_change(operations, "star")
    scenario.idle()

    # long frames from port 5 are still in flight when the move starts;
    # short ones from port 2 arrive before, between and after its commits
    scenario.go()
    move = 30_000
    for port in (0, 1, 3, 4, 6, 7):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, move + 60_000, length=128)
    scenario.idle_until(5, 1_000)
    stream(scenario, 5, move + 2_000, length=1518, source=SOURCE, group=GROUP, label="old")
    scenario.idle_until(2, move - 6_000)
    while scenario.port_free_ns[2] < move + 60_000:
        scenario.send(2, scenario.mcast(2, SOURCE, GROUP), label="new")
        scenario.idle_until(2, scenario.port_free_ns[2] + 1_200)

    scenario.after(move)
    scenario.table_change(scenario.builder.add_sg(GROUP, SOURCE, 2, 1 << 7), "move")
    scenario.checks.append(("sg_order", "move", SOURCE, GROUP, 5, 2, 7))
    finish(scenario)
    return scenario
