"""Seven ports send 1,518-byte frames to port 7 while port 2 feeds idle port 3.

Each copy to port 7 must leave port 7 or be counted once in ADMIT_DROP[7],
and port 3 loses nothing. With the reset values a congested port holds at
most (4096 - P) / 3 cells, and one congested queue leaves two thirds of the
buffer free, so no frame may retire as NO_BUFFER.
"""

from mfib.packets import ip
from mfib.scenario import Scenario, finish

FAN_GROUP = ip("239.7.7.7")
STREAM_GROUP, STREAM_SOURCE = ip("239.3.0.2"), ip("10.2.2.2")


def fan_source(port):
    return ip(f"10.70.{port}.1")


def build(long=False):
    scenario = Scenario("admission_fanin")
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(7):
        operations += scenario.builder.add_sg(FAN_GROUP, fan_source(port), port, 1 << 7)
    operations += scenario.builder.add_sg(STREAM_GROUP, STREAM_SOURCE, 2, 1 << 3)
    scenario.table_change(operations, "load")
    scenario.idle()

    scenario.go()
    end = 200_000
    for port in range(7):
        scenario.idle_until(port, 1_000 + 200 * port)
    for port in range(7):
        number = 0
        while scenario.port_free_ns[port] < end:
            if port == 2 and number % 2:
                scenario.send(2, scenario.mcast(2, STREAM_SOURCE, STREAM_GROUP, length=1518),
                              label="stream")
            else:
                scenario.send(port, scenario.mcast(port, fan_source(port), FAN_GROUP, length=1518),
                              label="fan")
            number += 1

    scenario.notes["accounting"] = {"no_buffer": "none", "congested": [7],
                                    "idle": [("stream", 3)],
                                    "latency": [("stream", 2, 3, 20_000)]}
    finish(scenario, settle_ns=150_000)
    return scenario
