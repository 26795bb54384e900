"""Frames around the key's due point, and scoped frames with a MAC error, from the pins.

Ports 0 to 5 send frames of 34 to 37, 63, 64 and 65 bytes whose IPv4
headers are good. A frame of 34 to 36 bytes that holds the whole header in
its first 34 bytes has a wrong FCS, so it is sent both that way and as a
runt with a good FCS and a cut header. A frame of 63 bytes or fewer has no
byte 63, sends no key and retires as RUNT or BAD_FCS (Specification, Lookup
key). A frame of 64 or 65 bytes is looked up and forwarded.

Ports 6 and 7 send frames of two org-local groups that a scope boundary
covers: port 6 enters through the boundary of its group, and port 7's
group lists port 5, which the boundary removes. Each is sent good, with a
corrupted FCS and with RX_ER in the frame. The MAC error wins over
PUNT_RPF, while SCOPE_IN and SCOPE_DROP count at the lookup result, also for
a frame later dropped (Specification, Filters). A scoped runt with a bad FCS
sends no key and counts in neither.

Frames of one port are 3 us apart, so that no more than seven are pending
within t_RETIRE and the replay never has to allow a slot refusal.
"""

from mfib import packets, refmodel, spi
from mfib.packets import ip
from mfib.scenario import (SOURCE_MAC, Scenario, finish, flow_group, flow_out, flow_source,
                           header_runt)

SHORT_PORTS = range(6)
LENGTHS = (34, 35, 36, 37, 63, 64, 65)
SPACING_NS = 3_000
ENTER_PORT = 6
LEAVE_PORT = 7
BOUNDARY_PORTS = (1 << ENTER_PORT) | (1 << 5)
ENTER_GROUP = ip("239.192.6.1")
LEAVE_GROUP = ip("239.193.7.1")
ENTER_SOURCE = ip("10.60.6.1")
LEAVE_SOURCE = ip("10.60.7.1")


def header_frame(scenario, port, length):
    """The first 34 bytes of a good frame and up to two more, ending in a wrong FCS."""
    frame = scenario.mcast(port, flow_source(port), flow_group(port), length=64)
    return frame[:length]


def build(long=False):
    scenario = Scenario("short_frames", timeout_ns=40_000_000 if long else 20_000_000)
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in SHORT_PORTS:
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                              flow_out(port))
    operations += scenario.builder.add_sg(ENTER_GROUP, ENTER_SOURCE, ENTER_PORT, 1 << 2)
    operations += scenario.builder.add_sg(LEAVE_GROUP, LEAVE_SOURCE, LEAVE_PORT,
                                          (1 << 2) | (1 << 5))
    scenario.table_change(operations, "load")
    scenario.idle()
    # 239.192.0.0/14 bounded at ports 5 and 6
    scenario.filters(boundaries=[spi.boundary_word(0xC0, 14, BOUNDARY_PORTS), 0, 0, 0])
    scenario.idle()
    scenario.go()

    rounds = 40 if long else 3
    expect = {port: {"runt": 0, "fcs": 0, "fwd": 0, "octets": 0} for port in range(8)}
    for port in SHORT_PORTS:
        mac = SOURCE_MAC.format(port)
        at = 1_000 + 113 * port
        for _ in range(rounds):
            for length in LENGTHS:
                if length <= 36:
                    sent = [(packets.runt_frame(mac, flow_source(port), flow_group(port), length),
                             "runt"), (header_frame(scenario, port, length), "fcs")]
                elif length < 64:
                    sent = [(header_runt(port, flow_source(port), flow_group(port), length,
                                         ident=scenario.tag()), "runt")]
                else:
                    sent = [(scenario.mcast(port, flow_source(port), flow_group(port),
                                            length=length), "fwd")]
                for frame, kind in sent:
                    scenario.send(port, frame, at_ns=at, label=f"len{length}:{kind}")
                    expect[port][kind] += 1
                    expect[port]["octets"] += len(frame)
                    at += SPACING_NS

    # scoped frames: good, bad FCS, RX_ER, and a scoped runt with a bad FCS
    counts = {"enter": 0, "enter_bad": 0, "leave": 0, "leave_bad": 0}
    for port, source, group, name in ((ENTER_PORT, ENTER_SOURCE, ENTER_GROUP, "enter"),
                                      (LEAVE_PORT, LEAVE_SOURCE, LEAVE_GROUP, "leave")):
        at = 1_500 + 97 * port
        for _ in range(rounds):
            for kind in ("good", "fcs", "rx_er", "runt"):
                if kind == "runt":
                    frame = packets.corrupt_fcs(packets.runt_frame(SOURCE_MAC.format(port), source,
                                                                   group, 40))
                else:
                    frame = scenario.mcast(port, source, group, length=80)
                    if kind == "fcs":
                        frame = packets.corrupt_fcs(frame)
                er_at = 40 if kind == "rx_er" else -1
                scenario.send(port, frame, at_ns=at, er_at=er_at, label=f"{name}:{kind}")
                counts[name if kind == "good" else f"{name}_bad"] += kind != "runt"
                expect[port]["fwd" if kind == "good" else "fcs"] += 1
                expect[port]["octets"] += len(frame)
                at += SPACING_NS

    for port in SHORT_PORTS:
        for name, reason in (("runt", refmodel.RUNT), ("fcs", refmodel.BAD_FCS),
                             ("fwd", refmodel.FWD)):
            scenario.checks.append(("register_range", f"{name}-port{port}",
                                    spi.rx_reason(port, reason), expect[port][name],
                                    expect[port][name]))
    for port in range(8):
        scenario.checks.append(("register_range", f"rx-bytes-port{port}", spi.rx_bytes(port),
                                expect[port]["octets"], expect[port]["octets"]))
        scenario.checks.append(("register_range", f"no-context-port{port}",
                                spi.rx_reason(port, refmodel.NO_CONTEXT), 0, 0))
    for engine in range(2):
        keys = sum(expect[port]["fwd"] for port in range(4 * engine, 4 * engine + 4)
                   if port in SHORT_PORTS)
        keys += sum(counts[name] for name, port in (("enter", ENTER_PORT), ("enter_bad", ENTER_PORT),
                                                    ("leave", LEAVE_PORT), ("leave_bad", LEAVE_PORT))
                    if port // 4 == engine)
        scenario.checks.append(("register_range", f"lookups-engine{engine}", spi.lookups(engine),
                                keys, keys))
    scenario.checks.append(("register_range", "scoped-enter-punted",
                            spi.rx_reason(ENTER_PORT, refmodel.PUNT_RPF),
                            counts["enter"], counts["enter"]))
    scenario.checks.append(("register_range", "scoped-enter-mac-error",
                            spi.rx_reason(ENTER_PORT, refmodel.BAD_FCS),
                            expect[ENTER_PORT]["fcs"], expect[ENTER_PORT]["fcs"]))
    scenario.checks.append(("register_range", "scope-in-counts-mac-errors", spi.scope_in(ENTER_PORT),
                            counts["enter"] + counts["enter_bad"],
                            counts["enter"] + counts["enter_bad"]))
    scenario.checks.append(("register_range", "scope-drop-counts-mac-errors", spi.scope_drop(5),
                            counts["leave"] + counts["leave_bad"],
                            counts["leave"] + counts["leave_bad"]))
    scenario.checks.append(("register_range", "scoped-leave-forwarded", spi.tx_frames(2),
                            counts["leave"] + expect[1]["fwd"], counts["leave"] + expect[1]["fwd"]))
    scenario.checks.append(("all_forwarded", "len64:fwd", 6))
    scenario.checks.append(("all_forwarded", "len65:fwd", 6))
    finish(scenario, settle_ns=40_000)
    return scenario
