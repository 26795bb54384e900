"""Free list run out behind a stalled punt queue, then the cells counted back.

The punt queue is the one queue that can be held: it drains only while the
punt memory has room, and the host leaves that memory full. With ADMIT_CTRL
at reserve 255 and shift 0 the limit of a queue is max(255, F), where F is
the free count with the frame's own cells already taken. A frame of n cells
is admitted to a queue of Q cells when Q + n <= F = 4096 - Q - n - P, with P
the cells of other frames still being stored. With P = 0 that is
Q + n <= 2048, so the stalled punt queue settles at exactly 2048 cells once
frames of two cells top it up one at a time.

Seven ports then send 1,518-byte frames to port 7, 6, 5 and so on down to
port 0, while the port being filled sends to the next one. Port 7 may take
half of the 2048 cells left, port 6 half of the rest, and every later port
up to its reserve of 255 cells whatever F is. Without any drain the queues
could hold 1024 + 512 + 6 x 255 cells, more than the 2048 left. Each busy
port drains 3.9 cells/us, though, and eight ports store at most 31 cells/us,
so once most ports are busy the queues stop growing. Whether the free list
runs out is decided by the drain during the fill, which the rule does not
bound; this run requires at least one NO_BUFFER frame.

With the reset values (reserve 96, shift 1) each queue stops at a third of
what is free: the punt queue at (4096 - P) / 3, about 1,365 cells, then
ports 7 to 2 at 910, 607, 404, 270, 180 and 120, and ports 1 and 0 at their
reserve of 96, which leaves about 48 cells if no queue drains meanwhile.
Eight 1,518-byte frames in reception hold up to 384 cells, so the
specification does not exclude NO_BUFFER at the reset values either. This
run sets ADMIT_CTRL to the largest limits that it can hold.

After the traffic the punt queue is opened by two pops, which move two
1,518-byte frames (96 cells) out of it, and the same top-up must admit
exactly 48 two-cell frames again. A cell lost during the run lowers F and
admits fewer, so this is the free count as the register map shows it.
"""

from mfib import spi
from mfib.packets import ip
from mfib.scenario import Scenario, resume_and_pop

LOOSE = 255 << 8
TARGETS = (7, 6, 5, 4, 3, 2, 1, 0)
PHASE_NS = {7: 50_000, 6: 40_000, 5: 15_000, 4: 15_000, 3: 15_000, 2: 15_000, 1: 15_000,
            0: 15_000}
FILL_PORTS = range(4)
FILL_NS = 140_000
TOP_UP = 60
TOP_UP_GAP_NS = 2_000
MISS_SOURCE = ip("10.99.0.1")
POPS = 150


def fan_group(target, port):
    return ip(f"239.20.{target}.{port}")


def after_group(port):
    return ip(f"239.21.0.{port}")


def miss_group(number):
    return ip(f"239.99.{number >> 8 & 0xFF}.{number & 0xFF}")


def source(port):
    return ip(f"10.20.{port}.1")


def top_up(scenario, label, start_ns):
    """Two-cell frames, each stored and retired before the next begins."""
    for number in range(TOP_UP):
        frame = scenario.mcast(0, MISS_SOURCE, miss_group(number), length=64)
        scenario.send(0, frame, at_ns=start_ns + number * TOP_UP_GAP_NS, label=label)
    return start_ns + TOP_UP * TOP_UP_GAP_NS


def punt_drops(scenario, label):
    return scenario.read_registers(spi.PUNT_ADMIT_DROP, label=label)


def build(long=False):
    scenario = Scenario("no_buffer", timeout_ns=12_000_000)
    scenario.until(5_000)
    scenario.configure()
    scenario.write_registers(spi.ADMIT_CTRL, [LOOSE], label="admit_ctrl")
    operations = []
    for target in TARGETS:
        for port in range(8):
            if port != target:
                operations += scenario.builder.add_star(fan_group(target, port), port, 1 << target)
    for port in range(8):
        operations += scenario.builder.add_star(after_group(port), port, 1 << (port + 1) % 8)
    scenario.table_change(operations, "load")
    scenario.idle()

    # fill the punt queue to its limit, then top it up to exactly 2048 cells
    scenario.go()
    number = 0
    for port in FILL_PORTS:
        scenario.idle_until(port, 1_000 + 300 * port)
        while scenario.port_free_ns[port] < FILL_NS:
            scenario.send(port, scenario.mcast(port, MISS_SOURCE, miss_group(0x100 + number),
                                               length=1518), label="fill")
            number += 1
    scenario.after(FILL_NS + 20_000)
    fill_read = punt_drops(scenario, "fill")
    end = top_up(scenario, "top_up", FILL_NS + 40_000)
    scenario.after(end + 5_000)
    top_read = punt_drops(scenario, "top_up")

    # fan-in to each port in turn, the port itself feeding the next one
    scenario.go()
    start = 1_000
    for number, target in enumerate(TARGETS):
        end = start + PHASE_NS[target]
        for port in range(8):
            goal = target if port != target else TARGETS[number + 1] if number + 1 < len(TARGETS) \
                else None
            if goal is None:
                continue
            scenario.idle_until(port, start + 100 * port)
            while scenario.port_free_ns[port] < end:
                scenario.send(port, scenario.mcast(port, source(port), fan_group(goal, port),
                                                   length=1518), label=f"fan{goal}")
        start = end

    # queues drain; two pops free 96 cells of the punt queue for the top-up
    scenario.after(start + 300_000)
    scenario.write_registers(spi.PUNT_POP, [1], label="pop")
    scenario.write_registers(spi.PUNT_POP, [1], label="pop")
    scenario.go()
    again = punt_drops(scenario, "again-before")
    end = top_up(scenario, "top_up_again", 10_000)
    scenario.after(end + 5_000)
    again_read = punt_drops(scenario, "again")

    # forwarding resumes, and the punt memory is emptied without reading it
    resume_and_pop(scenario, source, after_group, POPS)

    scenario.notes["accounting"] = {
        "no_buffer": "reached",
        "free_probe": {"fill": fill_read, "top_up": top_read, "again_before": again,
                       "again": again_read, "frames": TOP_UP, "limit_cells": 2048,
                       "big_cells": 48, "small_cells": 2, "memory_frames": 5, "popped": 2},
        "resume": "after",
        "congested": list(TARGETS),
    }
    return scenario
