"""Punted frames from six ports at once, then a full punt memory and one pop.

First wave. Ports 0 to 5 each send four punted frames back to back
(IGMP, PIM, link-local and a group without an entry, in a different order
on each port, 64 to 700 bytes), with their starts 150 ns apart, so the
punt queue holds frames of several ports ahead of each one. The punt
memory has room for all of them. Each frame must meet the bucket within
t_PUNT of its last byte on the pins, plus one rotation (80 ns) for each
cell and one more for every frame of another port that met the bucket
after that last byte and before it (Specification, Punt path).

Second wave. With the first wave still unread, ports 6, 7, 2 and 4 send
frames that take the memory past its 2,048 words: the frame of port 7
waits at the head of the punt queue and the two behind it wait with it.
The host then reads and pops one frame. Each frame that waited must meet
the bucket within t_ROOM of the issue of that PUNT_POP write, plus the
rotations of every frame that met the bucket between the pop and it, or
within its t_PUNT if that is later. The pop is taken from the command
processor probe (host.log), the decisions from the punt probe (punt.log).
The bucket passes everything, so every punted frame must reach the host.
"""

from mfib import packets, spi
from mfib.scenario import SOURCE_MAC, Scenario, finish, flow_source

PORTS = 6
KINDS = ("igmp", "pim", "linklocal", "noroute")
# Each port's first frame is a little longer than the one of the port
# before, which starts 150 ns earlier, so the frame of port 0 (175 words)
# is the oldest in the punt memory and the one that the host pops.
FIRST = [700 + 24 * port for port in range(PORTS)]
SHORT = (64, 72, 80, 88, 68, 76)
# port, kind, length, start (ns into the phase). Port 6's frame takes the
# memory close to its 2,048 words, port 7's then waits for room, and the
# two after it wait behind it.
SECOND = ((6, "pim", 1518, 40_000), (7, "igmp", 1024, 52_600), (2, "linklocal", 100, 61_200),
          (4, "noroute", 64, 61_400))
MEMORY_WORDS = 2048
UNROUTED = packets.ip("239.9.9.9")


def punted(scenario, port, kind, length):
    mac = SOURCE_MAC.format(port)
    tag = scenario.tag()
    if kind == "igmp":
        return packets.igmp_report(mac, flow_source(port), packets.ip("239.20.0.1"),
                                   length=length, ident=tag & 0xFFFF)
    if kind == "pim":
        return packets.pim_hello(mac, flow_source(port), length=length, ident=tag & 0xFFFF)
    if kind == "linklocal":
        return packets.link_local_frame(mac, flow_source(port), length=length, ident=tag & 0xFFFF)
    return scenario.mcast(port, flow_source(port), UNROUTED, length=length)


def build(long=False):
    scenario = Scenario("punt_ports")
    for port, ppm in enumerate([0, 100, -100, 50, -50, 80, -80, 0]):
        scenario.rxc_ppm(port, ppm)
    scenario.until(5_000)
    # no table is loaded, so every group misses and a routed frame is NO_ROUTE
    scenario.configure()

    scenario.go()
    words = []
    for port in range(PORTS):
        scenario.idle_until(port, 1_000 + 150 * port)
        kinds = KINDS[port % 4:] + KINDS[:port % 4]
        lengths = [FIRST[port]] + [SHORT[(port + number) % len(SHORT)] for number in range(3)]
        for kind, length in zip(kinds, lengths):
            words.append((length + 3) // 4)
            scenario.send(port, punted(scenario, port, kind, length), label=f"first:{kind}")

    # the memory must take port 6's frame, refuse port 7's and, after the pop
    # of port 0's first frame, take the three that waited
    second = [(length + 3) // 4 for _, _, length, _ in SECOND]
    held = sum(words) + second[0]
    popped = (FIRST[0] + 3) // 4
    if not (held <= MEMORY_WORDS < held + second[1]
            and held - popped + sum(second[1:]) <= MEMORY_WORDS):
        raise ValueError(f"the first wave takes {sum(words)} words")
    for port, kind, length, start in SECOND:
        scenario.idle_until(port, start)
        scenario.send(port, punted(scenario, port, kind, length), label=f"second:{kind}")

    # t_PUNT of the second wave, then the read and pop of the oldest frame
    scenario.after(90_000)
    scenario.read_registers(spi.PUNT_STATUS, label="full-status")
    scenario.punt_drain(frames=1, fast=True)
    scenario.traffic_done()
    scenario.punt_drain(fast=True)

    scenario.checks.append(("punt_ports", "first", {"ports": PORTS, "waited": 0}))
    scenario.checks.append(("punt_ports", "second", {"ports": len(SECOND), "waited": 3,
                                                     "status": "full-status"}))
    finish(scenario)
    return scenario
