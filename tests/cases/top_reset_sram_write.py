"""SRAM A reset swept in 1 ns steps across one host table write.

A read-back of 32 words holds the table queue, a write to a fresh word waits
behind it, and the RESET_CTRL transfer ends OFFSET_NS + k ns after the write
transfer in point k. From 630 to 810 ns the reset meets the last reads, the
write waiting in the SRAM domain, the write on the bus and the idle bus
after it. Each point must complete
or abort every access once, abort the write and all later accesses together,
and leave the word holding either its old or its new value as reported.
"""

from mfib import spi, tables
from mfib.scenario import Scenario, finish, load_flows, stream

TARGET, RESET_BIT = tables.TARGET_A, 1 << 10
BACKLOG = 0x90000
SCRATCH = 0x90100
BACKLOG_WORDS = 32
POINTS = 181

# Every point starts a whole number of 160 ns apart, the common period of
# clk_core, clk_lookup and clk_sram, so the write meets the bus at the same
# phase each time and only the reset transfer moves, by STEP_NS a point.
FIRST_NS = 1_200_000
POINT_NS = 26_880
OFFSET_NS = 630
STEP_NS = 1


def old_word(index):
    return 0x3_0000_0000 | 0x0A0000 << 8 | index


def new_word(index):
    return 0xC_FFFF_0000 | 0x5F00 | index


def plan(points=POINTS):
    """Delay of the reset transfer of each point after the write transfer, in ns."""
    return [OFFSET_NS + STEP_NS * point for point in range(points)]


def build(long=False):
    scenario = Scenario("reset_sram_write", timeout_ns=FIRST_NS + POINTS * POINT_NS + 4_000_000)
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)

    # the backlog words are read ahead of each write, so all are written first
    setup = [("write", TARGET, BACKLOG + index, old_word(0x80 + index))
             for index in range(BACKLOG_WORDS)]
    setup += [("write", TARGET, SCRATCH + index, old_word(index)) for index in range(POINTS)]
    scenario.table_change(setup, "setup")
    scenario.idle()
    before = scenario.read_registers(spi.TABLE_STATUS, label="sweep-start")

    # one point: a queued read-back holds the table queue, the write waits
    # behind it and the reset transfer ends while the write is on the bus
    points = []
    for point, offset_ns in enumerate(plan()):
        label = f"point{point}"
        start_ns = FIRST_NS + point * POINT_NS
        scenario.until(start_ns)
        first = scenario.queue_read(TARGET, BACKLOG, BACKLOG_WORDS, batch=label)
        record = (TARGET, SCRATCH + point, new_word(point))
        scenario.transfer(spi.table_write([record]), kind="table_write", records=[list(record)],
                          label=label, batch=label)
        scenario.wait(offset_ns)
        reset = scenario.write_registers(spi.RESET_CTRL, [RESET_BIT], label="reset_ctrl")
        scenario.idle()
        after = scenario.read_registers(spi.TABLE_STATUS, label=f"{label}-status")
        scenario.write_registers(spi.TABLE_CTRL, [1], label="table_ctrl")
        scenario.checks.append(("table_batch", label, before, after))
        points.append({"label": label, "before": before, "after": after, "first": first,
                       "reset": reset, "accesses": BACKLOG_WORDS + 1, "start_ns": start_ns,
                       "offset_ns": offset_ns, "address": SCRATCH + point,
                       "old": old_word(point), "new": new_word(point)})
        before = after
    scenario.checks.append(("reset_sweep", "sram_a", points))

    # every table word back, then a lookup pass
    words = [(TARGET, BACKLOG + index) for index in range(BACKLOG_WORDS)]
    words += [(TARGET, SCRATCH + index) for index in range(POINTS)]
    for target in (tables.TARGET_A, tables.TARGET_B, tables.TARGET_TOP):
        words += [(target, address) for address in scenario.builder.memory[target]]
    scenario.read_back(words)
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 10_000, label="after")
    scenario.checks.append(("all_forwarded", "after", 100))
    finish(scenario)
    return scenario
