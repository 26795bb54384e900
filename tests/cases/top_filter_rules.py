"""Every rule and edge of the TTL and scope filters, seen from the pins.

The same frames are sent in five register settings, each set while no frame
is in flight: the reset values (release 1.0 behaviour), a different
threshold on every port, two sets of scope boundaries that between them take
prefix lengths 8, 14 and 16, lengths below 8 and above 16 and a zero port
mask, both filters at once, and the reset values again. Frames leave and
enter through boundaries from (S,G) and (*,G) entries, lose every output
with and without a punt copy, and carry TTLs 2 and 255 and TTLs equal to
their thresholds. RPF failures, dropping entries and missing groups pass
the filters unchanged. The registers are read back with their unlisted bits
written as ones.
"""

from mfib import packets, spi
from mfib.packets import ip
from mfib.scenario import Scenario, finish

SOURCE = "10.50.{}.1"


def ports(*numbers):
    return sum(1 << number for number in numbers)


# name: (kind, group, iif, oif, fields)
ENTRIES = {
    "org": ("sg", "239.192.1.1", 0, ports(1, 2, 3, 4, 5, 6, 7), {}),
    "local_star": ("star", "239.255.0.1", 1, ports(0, 2, 5, 7), {}),
    "ssm": ("sg", "232.1.1.1", 2, 0xFF, {}),
    "admin_star": ("star", "239.1.2.3", 3, ports(0, 1, 2, 4, 5, 6, 7), {}),
    "org_copy": ("sg", "239.193.7.7", 4, ports(5, 6), {"punt_copy": True}),
    "punt_only": ("sg", "239.192.9.9", 5, ports(5, 7), {"punt_copy": True, "forward": False}),
    "local_sg": ("sg", "239.255.8.8", 6, ports(0, 3), {}),
    "empty": ("sg", "239.192.50.1", 2, ports(2, 5), {}),
    "empty_copy": ("star", "239.192.51.1", 7, ports(5), {"punt_copy": True}),
    "dropped": ("sg", "239.192.60.1", 1, ports(3), {"drop": True}),
    "site": ("star", "239.193.20.1", 7, ports(0, 1, 3), {}),
}
MISSING = "239.192.99.99"

TTLS = [2, 3, 63, 64, 65, 99, 100, 101, 199, 200, 254, 255]
# entries whose frames are punted in some setting send fewer, because the
# host reads every punted frame
PUNTED = {"org_copy": [2, 100, 255], "punt_only": [2, 255], "empty_copy": [2, 255],
          "local_star": [2, 99, 100, 255], "local_sg": [2, 64, 255]}


def boundary(scope, length, mask):
    return spi.boundary_word(scope, length, mask)


# thresholds, boundaries; None keeps the registers as they stand
SETTINGS = [
    ("release", None, None),
    ("thresholds", [0, 1, 255, 2, 64, 100, 3, 200], None),
    ("scopes", [0] * 8, [boundary(0xC0, 14, ports(5)), boundary(0xFF, 16, ports(1, 6)),
                         boundary(0x5A, 4, ports(7)), boundary(0xC1, 20, 0)]),
    ("scopes_again", None, [boundary(0xC0, 16, ports(2, 3)), boundary(0xFF, 16, 0),
                            boundary(0x01, 8, 0), boundary(0xC1, 24, ports(3))]),
    ("both", [0, 0, 0, 0, 0, 100, 0, 255], [boundary(0xC0, 14, ports(5, 4)), 0, 0,
                                          boundary(0x00, 8, ports(7))]),
    ("cleared", [0] * 8, [0] * 4),
]


def source_of(name):
    return ip(SOURCE.format(list(ENTRIES).index(name)))


def frames_of(name):
    """(port, source, group, ttl) of the frames sent for one entry in every setting."""
    kind, group, iif, oif, fields = ENTRIES[name]
    source = source_of(name)
    frames = [(iif, source, ip(group), ttl) for ttl in PUNTED.get(name, TTLS)]
    if name in ("org", "site"):
        frames += [((iif + 3) % 8, source, ip(group), 64)]
    return frames


def build(long=False):
    scenario = Scenario("filter_rules")
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for name, (kind, group, iif, oif, fields) in ENTRIES.items():
        if kind == "sg":
            operations += scenario.builder.add_sg(ip(group), source_of(name), iif, oif, **fields)
        else:
            operations += scenario.builder.add_star(ip(group), iif, oif, **fields)
    scenario.table_change(operations, "load")
    scenario.idle()

    # unlisted bits read as zero
    scenario.write_registers(spi.TTL_THRESHOLD, [0xFFFFFF00 | port for port in range(8)],
                             label="filter")
    scenario.write_registers(spi.SCOPE_BOUNDARY, [0xFFFFFFFF, 0x00E0FF00, 0x1F, 0xFFE00000],
                             label="filter")
    scenario.idle()
    scenario.read_registers(spi.TTL_THRESHOLD, 12, label="filter-unlisted-bits",
                            expect=list(range(8)) + [0xFF1F00FF, 0, 0x1F, 0xFF000000])
    scenario.filters(thresholds=[0] * 8, boundaries=[0] * 4)
    scenario.idle()

    for label, thresholds, boundaries in SETTINGS:
        scenario.filters(thresholds=thresholds, boundaries=boundaries)
        scenario.idle()
        scenario.go()
        for port in range(8):
            scenario.idle_until(port, 1_000 + 90 * port)
        for name in ENTRIES:
            for port, source, group, ttl in frames_of(name):
                scenario.send(port, scenario.mcast(port, source, group, ttl=ttl), label=label)
        scenario.send(3, scenario.mcast(3, source_of("org"), ip(MISSING), ttl=9), label=label)
        for port in range(8):
            scenario.send(port, packets.ttl1_frame(f"02:00:00:00:00:{port:02x}", source_of("org"),
                                                   ip("239.192.1.1"), tag=scenario.tag()),
                          label=label)
        scenario.after(max(scenario.port_free_ns) + 30_000)
        scenario.punt_drain(fast=True)

    scenario.checks.append(("filter_probe",))
    scenario.checks.append(("filter_counters",))
    finish(scenario)
    return scenario
