"""Line rate through the filters into one port.

Ports 0 to 6 send minimum frames at line rate, and every entry lists port
7. Port 7 bounds the scope of the groups of ports 0 to 2 (one /14
boundary), and its TTL threshold removes every frame of ports 3 to 5, whose
TTLs stay below it. Only the stream of port 6 reaches port 7, with TTLs from
the threshold up, so port 7 runs at line rate and must drop nothing for
want of queue space. Without the filters it would be offered seven times
its rate. Port 7 sends 1,518-byte probes to idle port 3 meanwhile, each of
which must leave within 20 us of its first bit.
"""

from mfib import spi
from mfib.packets import ip
from mfib.scenario import Scenario, finish

PPM = [100, -100, 50, -50, 80, -80, 100, 0]
THRESHOLD = 100
IDLE_PORT = 3
PROBE_GROUP, PROBE_SOURCE = ip("239.77.0.1"), ip("10.62.7.1")
PROBE_LIMIT_NS = 20_000


def group(port):
    return ip(f"239.{192 + port}.0.1") if port < 3 else ip(f"239.1.{port}.1")


def source(port):
    return ip(f"10.62.{port}.1")


def ttl(port, count):
    if port < 3:
        return 2 + (37 * count + 11 * port) % 254
    if port < 6:
        return 2 + (37 * count + 11 * port) % (THRESHOLD - 2)
    return THRESHOLD + (37 * count) % (256 - THRESHOLD)


def build(long=False):
    scenario = Scenario("filter_rate", timeout_ns=40_000_000 if long else 20_000_000)
    for port, ppm in enumerate(PPM):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(7):
        operations += scenario.builder.add_sg(group(port), source(port), port, 1 << 7)
    operations += scenario.builder.add_sg(PROBE_GROUP, PROBE_SOURCE, 7, 1 << IDLE_PORT | 1 << 7)
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.filters(thresholds=[0] * 7 + [THRESHOLD],
                     boundaries=[spi.boundary_word(0xC0, 14, 1 << 7), 0, 0, 0])
    scenario.idle()
    scenario.go()

    end = 1_000_000 if long else 60_000
    for port in range(7):
        scenario.idle_until(port, 1_000 + 97 * port)
        count = 0
        while scenario.port_free_ns[port] < end:
            scenario.send(port, scenario.mcast(port, source(port), group(port), ttl=ttl(port, count)),
                          label="permitted" if port == 6 else "blocked")
            count += 1
    probes = 0
    while scenario.port_free_ns[7] + 20_000 < end:
        scenario.idle_until(7, scenario.port_free_ns[7] + 8_000)
        scenario.send(7, scenario.mcast(7, PROBE_SOURCE, PROBE_GROUP, length=1518, ttl=64),
                      label="probe")
        probes += 1

    scenario.after(end + 40_000)
    scenario.checks.append(("all_forwarded", "probe", probes))
    scenario.checks.append(("latency", "probe", 7, IDLE_PORT, PROBE_LIMIT_NS))
    scenario.checks.append(("all_forwarded", "permitted", 50))
    scenario.checks.append(("filter_rate", "permitted", 7, 1.48))
    scenario.checks.append(("register_range", "admit-drop-port7", spi.admit_drop(7), 0, 0))
    scenario.checks.append(("filter_probe",))
    scenario.checks.append(("filter_counters", ["TTL_DROP", "SCOPE_DROP"]))
    finish(scenario, settle_ns=60_000)
    return scenario
