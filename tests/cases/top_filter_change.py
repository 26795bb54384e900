"""Filter registers written under line-rate traffic.

Every port sends one (S,G) stream of minimum frames at line rate to the
next port up, each stream in its own /16 of 239/8 and with a TTL that moves
on by 37 from frame to frame, so a key names its frame. Thresholds and scope
boundaries are then written one at a time, two boundaries in one transfer,
and back again. Each of them removes the copies of one stream, or of its
frames below a TTL, and one turns the stream of port 7 into punts for a
short while by bounding its group at its own port. Each frame must show the
outcome of a filter state that stood between its key and t_FILTER later,
and the states seen by the frames of one stream must never go back.
"""

from mfib import spi
from mfib.packets import ip
from mfib.scenario import Scenario, finish

END_NS = 150_000


def group(port):
    return ip(f"239.{16 + port}.0.1")


def source(port):
    return ip(f"10.60.{port}.1")


def boundary(scope, length, ports):
    return spi.boundary_word(scope, length, ports)


# (time from the start of traffic, first register, words)
WRITES = [
    (20_000, spi.ttl_threshold(1), [128]),
    (40_000, spi.scope_boundary(0), [boundary(18, 16, 1 << 3)]),
    (60_000, spi.scope_boundary(1), [boundary(20, 16, 1 << 5), boundary(22, 16, 1 << 7)]),
    (80_000, spi.ttl_threshold(1), [0]),
    (90_000, spi.scope_boundary(0), [0]),
    (100_000, spi.scope_boundary(3), [boundary(23, 16, 1 << 7)]),
    (112_000, spi.scope_boundary(3), [boundary(23, 16, 0)]),
    (125_000, spi.ttl_threshold(0), [2, 255, 3]),
]


def build(long=False):
    scenario = Scenario("filter_change")
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(group(port), source(port), port, 1 << (port + 1) % 8)
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.go()

    for port in range(8):
        scenario.idle_until(port, 1_000 + 83 * port)
        count = 0
        while scenario.port_free_ns[port] < END_NS:
            ttl = 2 + (37 * count + 11 * port) % 254
            scenario.send(port, scenario.mcast(port, source(port), group(port), ttl=ttl),
                          label="load")
            count += 1

    for time, address, words in WRITES:
        scenario.after(time)
        scenario.write_registers(address, words, label="filter")
    scenario.after(END_NS + 30_000)
    scenario.punt_drain(fast=True)

    scenario.checks.append(("filter_probe",))
    scenario.checks.append(("filter_changeover", "load"))
    scenario.checks.append(("filter_counters",))
    finish(scenario)
    return scenario
