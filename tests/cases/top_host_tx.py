"""Host frames to single ports and port masks, sent into line-rate forwarded traffic.

Flows 0 to 5 forward to the next port up, so ports 1 to 6 carry a 64-byte
stream at line rate while each host frame is started. Ports 0 and 7 carry
no forwarded traffic. The last host frame is followed, in the same
transfer, by a second HOST_TX_CTRL word to port 7 alone, so that it lands
a few cycles after the first and long before the first frame can be
queued. The interface reference has that write ignored (Colliding
requests), so port 7 must show no frame and the first frame goes out whole.
"""

from mfib import packets, spi
from mfib.packets import ip
from mfib.scenario import Scenario, finish, load_flows, stream

HOST_MAC = "02:00:00:00:0f:01"
HOST_SOURCE = ip("10.15.0.1")
LOCAL_ETHERTYPE = 0x88B5


def host_frame(length, group, tag, ipv4=True):
    """Host frame without FCS, length bytes; an IPv4 one would show any rewrite."""
    if ipv4:
        return packets.ipv4_mcast_frame(HOST_MAC, HOST_SOURCE, ip(group), length=length + 4,
                                        tag=tag)[:-4]
    header = packets.mcast_mac(ip(group)) + packets.mac(HOST_MAC) + LOCAL_ETHERTYPE.to_bytes(2, "big")
    return header + packets.fill(length - len(header), tag)


def build(long=False):
    scenario = Scenario("host_tx")
    for port, ppm in enumerate([50, -50, 100, -100, 0, 20, -20, 80]):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario, ports=range(6))

    # each send: frame, port mask, streams that feed the masked ports, and
    # their end; the last phase also carries the frame that follows
    sends = [
        ("single-min", host_frame(60, "239.15.0.1", 0xF001), 1 << 1, [0], 30_000),
        ("single-max", host_frame(1514, "239.15.0.2", 0xF002), 1 << 3, [2], 30_000),
        ("mask-odd", host_frame(101, "239.15.0.3", 0xF003, ipv4=False), 0b0010_1010, [0, 2, 4],
         30_000),
        ("mask-all", host_frame(300, "239.15.0.4", 0xF004), 0xFF, [0, 1, 2, 3, 4, 5], 70_000),
    ]
    for label, frame, mask, feeds, end in sends:
        scenario.host_data(frame, label=label)
        scenario.go()
        for port in feeds:
            scenario.idle_until(port, 500 + 100 * port)
            stream(scenario, port, end, label="stream")
        scenario.after(4_000)
        scenario.host_start(frame, mask, label=label)

    # a second frame right behind one already started, on a loaded port
    follow = host_frame(64, "239.15.0.5", 0xF005)
    scenario.host_send(follow, 1 << 5, label="follow")

    # a second HOST_TX_CTRL before the first frame is queued
    pair = host_frame(200, "239.15.0.6", 0xF006)
    scenario.host_data(pair, label="pair")
    scenario.host_start(pair, 1 << 0, label="pair", second=(120, 1 << 7))

    scenario.traffic_done()
    scenario.poll(spi.HOST_TX_STATUS, spi.HOST_TX_BUSY, 0, label="host-tx-done")
    scenario.read_registers(spi.HOST_TX_STATUS, label="host-tx-idle", expect=[0])

    scenario.checks.append(("host_tx_frames",))
    scenario.checks.append(("host_tx_counters",))
    scenario.checks.append(("host_tx_under_load", [send[0] for send in sends] + ["follow"],
                            list(range(1, 7))))
    scenario.checks.append(("host_tx_second", "pair", "ignored"))
    scenario.checks.append(("all_forwarded", "stream", 6))
    finish(scenario)
    return scenario
