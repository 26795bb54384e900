"""Smoke run: every frame class, every lookup outcome and a table change under load."""

import random

from mfib import packets, spi
from mfib.scenario import Scenario, finish
from mfib.packets import ip


def group_of(port):
    # eight records side by side under one G[3:0] node
    return ip(f"239.1.1.{port + 1}")


def source_of(port):
    return ip(f"10.0.{port}.1")


STAR_GROUP = ip("239.2.2.2")
STAR_SOURCE = ip("10.9.9.9")
STAR_MISSES = [ip("10.9.9.8"), ip("10.9.1.1"), ip("11.0.0.1"), ip("10.9.9.250")]
DROP_GROUP, DROP_SOURCE = ip("232.1.2.3"), ip("10.3.3.3")
PUNT_COPY_GROUP = ip("239.5.5.5")
EMPTY_GROUP, EMPTY_SOURCE = ip("239.6.6.6"), ip("10.5.5.5")
WIDE_GROUP = ip("239.3.3.3")
ADDED_SOURCE = ip("10.7.7.7")
DELETED_GROUP, DELETED_SOURCE = ip("239.4.4.4"), ip("10.8.8.8")
UNKNOWN_GROUP = ip("239.99.0.1")


def build(long=False):
    scenario = Scenario("smoke")
    rng = random.Random(1)
    builder = scenario.builder
    for port, ppm in enumerate([100, -100, 60, -60, 30, -30, 0, 90]):
        scenario.rxc_ppm(port, ppm)

    scenario.until(5_000)
    scenario.read_registers(spi.ID, 2, label="id", expect=[spi.ID_VALUE, spi.VERSION_VALUE])
    scenario.configure()

    # tables
    operations = []
    for port in range(8):
        operations += builder.add_sg(group_of(port), source_of(port), port, 1 << (port + 1) % 8)
    operations += builder.add_star(STAR_GROUP, 1, 0b0010_0100)
    operations += builder.add_sg(STAR_GROUP, STAR_SOURCE, 1, 0b0100_0000)
    operations += builder.add_sg(DROP_GROUP, DROP_SOURCE, 3, 0b0000_0001, drop=True)
    operations += builder.add_star(PUNT_COPY_GROUP, 4, 0b0000_0001, punt_copy=True)
    operations += builder.add_sg(EMPTY_GROUP, EMPTY_SOURCE, 5, 0b0010_0000)
    operations += builder.add_star(WIDE_GROUP, 6, 0b1011_1111)
    operations += builder.add_sg(DELETED_GROUP, DELETED_SOURCE, 7, 0b0000_0001)
    scenario.table_change(operations, "load")
    scenario.idle()

    # traffic, every port at line rate with stalls
    scenario.go()
    start = 2_000
    for port in range(8):
        scenario.idle_until(port, start + 100 * port)

    for port in range(8):
        mac = f"02:00:00:00:00:{port:02x}"
        plan = []
        plan += ["flow"] * 40
        plan += ["rpf", "miss_group", "miss_source", "long", "long", "giant", "bad_fcs", "rx_er",
                 "runt", "non_ipv4", "unicast", "broadcast", "vlan", "bad_length", "hdr_csum",
                 "bad_da", "ttl", "version"]
        plan += {0: ["igmp", "options"], 1: ["star"] * 4 + ["star_hit"] * 2 + ["pim"],
                 2: ["link_local", "igmp"], 3: ["drop"] * 3, 4: ["punt_copy"] * 3,
                 5: ["empty"] * 3, 6: ["wide"] * 2 + ["added"] * 6, 7: ["deleted"] * 8}[port]
        rng.shuffle(plan)
        for number, kind in enumerate(plan):
            if number and number % 16 == 0:
                scenario.idle_until(port, scenario.port_free_ns[port] + 1_500)
            source, group = source_of(port), group_of(port)
            tag = scenario.tag()
            common = dict(tag=tag)
            if kind == "flow":
                frame = packets.ipv4_mcast_frame(mac, source, group, length=64 + rng.randrange(0, 60), **common)
            elif kind == "long":
                frame = packets.ipv4_mcast_frame(mac, source, group, length=1518, **common)
            elif kind == "rpf":
                other = (port + 3) % 8
                frame = packets.ipv4_mcast_frame(mac, source_of(other), group_of(other), **common)
            elif kind == "miss_group":
                frame = packets.ipv4_mcast_frame(mac, source, UNKNOWN_GROUP, **common)
            elif kind == "miss_source":
                frame = packets.ipv4_mcast_frame(mac, ip("172.16.0.9"), group, **common)
            elif kind == "giant":
                frame = packets.ipv4_mcast_frame(mac, source, group, length=1522, **common)
            elif kind == "bad_fcs":
                frame = packets.corrupt_fcs(packets.ipv4_mcast_frame(mac, source, group, **common))
            elif kind == "rx_er":
                frame = packets.ipv4_mcast_frame(mac, source, group, **common)
                scenario.send(port, frame, er_at=40, label=kind)
                continue
            elif kind == "runt":
                frame = packets.runt_frame(mac, source, group, length=60)
            elif kind == "non_ipv4":
                frame = packets.non_ipv4_frame(mac)
            elif kind == "unicast":
                frame = packets.unicast_frame(mac, source, group, **common)
            elif kind == "broadcast":
                frame = packets.broadcast_frame(mac, source, group, **common)
            elif kind == "vlan":
                frame = packets.vlan_frame(mac, source, group, **common)
            elif kind == "bad_length":
                frame = packets.bad_length_frame(mac, source, group, **common)
            elif kind == "hdr_csum":
                frame = packets.bad_checksum_frame(mac, source, group, **common)
            elif kind == "bad_da":
                frame = packets.bad_da_frame(mac, source, group, **common)
            elif kind == "ttl":
                frame = packets.ttl1_frame(mac, source, group, **common)
            elif kind == "version":
                frame = packets.ip_version_frame(mac, source, group, **common)
            elif kind == "igmp":
                frame = packets.igmp_report(mac, source, group)
            elif kind == "pim":
                frame = packets.pim_hello(mac, source)
            elif kind == "link_local":
                frame = packets.link_local_frame(mac, source, **common)
            elif kind == "options":
                frame = packets.options_frame(mac, source, group, **common)
            elif kind == "star":
                frame = packets.ipv4_mcast_frame(mac, rng.choice(STAR_MISSES), STAR_GROUP, **common)
            elif kind == "star_hit":
                frame = packets.ipv4_mcast_frame(mac, STAR_SOURCE, STAR_GROUP, **common)
            elif kind == "drop":
                frame = packets.ipv4_mcast_frame(mac, DROP_SOURCE, DROP_GROUP, **common)
            elif kind == "punt_copy":
                frame = packets.ipv4_mcast_frame(mac, ip("10.4.0.1"), PUNT_COPY_GROUP, **common)
            elif kind == "empty":
                frame = packets.ipv4_mcast_frame(mac, EMPTY_SOURCE, EMPTY_GROUP, **common)
            elif kind == "wide":
                frame = packets.ipv4_mcast_frame(mac, ip("10.6.0.1"), WIDE_GROUP, **common)
            elif kind == "added":
                frame = packets.ipv4_mcast_frame(mac, ADDED_SOURCE, WIDE_GROUP, **common)
            elif kind == "deleted":
                frame = packets.ipv4_mcast_frame(mac, DELETED_SOURCE, DELETED_GROUP, **common)
            else:
                raise ValueError(kind)
            scenario.send(port, frame, label=kind)

    # table changes in the middle of the traffic
    scenario.after(start + 15_000)
    scenario.table_change(builder.add_sg(WIDE_GROUP, ADDED_SOURCE, 6, 0b0000_1000), "add")
    scenario.table_change(builder.delete_sg(DELETED_GROUP, DELETED_SOURCE), "delete")

    finish(scenario)
    return scenario
