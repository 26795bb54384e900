"""Every reason code reached and counted at the top level.

Ports 0 to 3 send one frame of every parser class and of every lookup
outcome. Port 5 is reset in the middle of a 1,518-byte frame (RX_ABORT). A
lookup reset lands while ports 4, 6 and 7 send (LOOKUP_ABORT). Port 6 sends,
lookup frames each followed by fifteen one-byte frames, which take slots
behind the frame waiting for its result, so a ninth frame finds all eight
slots busy (NO_CONTEXT) whenever a lookup takes more than about 1.4 us, and
those frames add no bytes to RX_BYTES. Port 7 sends 64-byte frames at line
rate through the same reset: eight of them pending would need the oldest to
wait 4.7 us for its result, so port 7 must count no NO_CONTEXT. NO_BUFFER and
FIFO_OVERFLOW are reached in their own scenarios.
"""

import random

from mfib import packets, refmodel
from mfib.packets import ip
from mfib.scenario import SOURCE_MAC, Scenario, finish, flow_group, flow_source, load_flows, \
    reset_domains, stream

LOOKUP, PORT_5 = 1 << 9, 1 << 5
DROP_GROUP, DROP_SOURCE = ip("232.1.2.3"), ip("10.3.3.3")
EMPTY_GROUP, EMPTY_SOURCE = ip("239.6.6.6"), ip("10.5.5.5")
COPY_GROUP = ip("239.5.5.5")
UNKNOWN_GROUP = ip("239.99.0.1")
LOOKUP_RESET_NS = 60_000
PORT_RESET_NS = 30_000
TINY = 15

CLASSES = ("flow", "rpf", "miss", "giant", "bad_fcs", "rx_er", "runt", "non_ipv4", "unicast",
           "bad_length", "hdr_csum", "bad_da", "ttl", "igmp", "pim", "link_local", "options",
           "drop", "empty", "punt_copy")


def frame_of(scenario, port, kind):
    mac = SOURCE_MAC.format(port)
    source, group = flow_source(port), flow_group(port)
    tag = dict(tag=scenario.tag())
    other = (port + 3) % 8
    frames = {
        "flow": lambda: packets.ipv4_mcast_frame(mac, source, group, **tag),
        "rpf": lambda: packets.ipv4_mcast_frame(mac, flow_source(other), flow_group(other), **tag),
        "miss": lambda: packets.ipv4_mcast_frame(mac, source, UNKNOWN_GROUP, **tag),
        "giant": lambda: packets.giant_frame(mac, source, group, length=1530),
        "bad_fcs": lambda: packets.corrupt_fcs(packets.ipv4_mcast_frame(mac, source, group, **tag)),
        "rx_er": lambda: packets.ipv4_mcast_frame(mac, source, group, **tag),
        "runt": lambda: packets.runt_frame(mac, source, group, length=60),
        "non_ipv4": lambda: packets.non_ipv4_frame(mac),
        "unicast": lambda: packets.unicast_frame(mac, source, group, **tag),
        "bad_length": lambda: packets.bad_length_frame(mac, source, group, **tag),
        "hdr_csum": lambda: packets.bad_checksum_frame(mac, source, group, **tag),
        "bad_da": lambda: packets.bad_da_frame(mac, source, group, **tag),
        "ttl": lambda: packets.ttl1_frame(mac, source, group, **tag),
        "igmp": lambda: packets.igmp_report(mac, source, group),
        "pim": lambda: packets.pim_hello(mac, source),
        "link_local": lambda: packets.link_local_frame(mac, source, **tag),
        "options": lambda: packets.options_frame(mac, source, group, **tag),
        "drop": lambda: packets.ipv4_mcast_frame(mac, DROP_SOURCE, DROP_GROUP, **tag),
        "empty": lambda: packets.ipv4_mcast_frame(mac, EMPTY_SOURCE, EMPTY_GROUP, **tag),
        "punt_copy": lambda: packets.ipv4_mcast_frame(mac, ip("10.4.0.1"), COPY_GROUP, **tag),
    }
    return frames[kind]()


def build(long=False):
    scenario = Scenario("reasons")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)
    operations = []
    for port in range(4):
        operations += scenario.builder.add_sg(DROP_GROUP + port, DROP_SOURCE, port, 0b0001_0000,
                                              drop=True)
        operations += scenario.builder.add_sg(EMPTY_GROUP + port, EMPTY_SOURCE, port, 1 << port)
        operations += scenario.builder.add_star(COPY_GROUP + port, port, 1 << (port + 4),
                                                punt_copy=True)
    scenario.table_change(operations, "load")
    scenario.idle()

    scenario.go()
    rng = random.Random(5)
    for port in range(4):
        scenario.idle_until(port, 1_000 + 150 * port)
        kinds = list(CLASSES)
        rng.shuffle(kinds)
        for kind in kinds:
            frame = frame_of(scenario, port, kind)
            if kind in ("drop", "empty", "punt_copy"):
                frame = packets.ipv4_mcast_frame(
                    SOURCE_MAC.format(port),
                    {"drop": DROP_SOURCE, "empty": EMPTY_SOURCE, "punt_copy": ip("10.4.0.1")}[kind],
                    {"drop": DROP_GROUP, "empty": EMPTY_GROUP, "punt_copy": COPY_GROUP}[kind] + port,
                    tag=scenario.tag())
            scenario.send(port, frame, er_at=30 if kind == "rx_er" else -1, label=kind)
            scenario.idle_until(port, scenario.port_free_ns[port] + 500)

    # port 5 reset inside a long frame
    scenario.idle_until(5, PORT_RESET_NS - 20_000)
    stream(scenario, 5, PORT_RESET_NS + 20_000, length=1518, label="long")
    stream(scenario, 5, PORT_RESET_NS + 40_000, label="after")

    # lookup reset under traffic; the reset lands about 2.7 us after its transfer starts
    landing = LOOKUP_RESET_NS + 2_700
    for port in (4, 7):
        scenario.idle_until(port, landing - 20_000 + 50 * port)
        stream(scenario, port, landing + 20_000, label="line")
    scenario.idle_until(6, landing - 6_000)
    for burst in range(8):
        scenario.send(6, frame_of(scenario, 6, "flow"), label="head")
        for number in range(TINY):
            scenario.send(6, bytes([0x01]), label="tiny")
        scenario.idle_until(6, scenario.port_free_ns[6] + 200)
    stream(scenario, 6, landing + 20_000, label="line")

    scenario.after(PORT_RESET_NS)
    reset_domains(scenario, PORT_5)
    scenario.after(LOOKUP_RESET_NS)
    reset_domains(scenario, LOOKUP)

    codes = [code for code in range(23) if code not in (refmodel.NO_BUFFER, refmodel.FIFO_OVERFLOW)]
    scenario.checks.append(("reason_coverage", codes))
    scenario.checks.append(("reason_counts", 7, refmodel.NO_CONTEXT, 0, 0))
    scenario.checks.append(("reason_counts", 4, refmodel.NO_CONTEXT, 0, 0))
    scenario.checks.append(("reason_counts", 6, refmodel.NO_CONTEXT, 1, 8 * TINY))
    scenario.checks.append(("refused_bytes", 6))
    scenario.notes["slots_full"] = ["tiny", "head"]
    finish(scenario)
    return scenario
