"""Each domain reset alone under traffic, with a filter register written in
the first clk_core cycle after the reset ends.

Receive port 3, the core datapath, the lookup domain, SRAM A and SRAM B are
reset in turn while every port sends minimum frames at line rate. A
REG_WRITE_FIFO of RESET_CTRL words holds the domain in reset, because every
word starts its count again, for longer than the next transfer takes on
the bus. That transfer writes TTL_THRESHOLD[1], which the stream of port 0
depends on, and ends at a time chosen so that the command processor
executes it as the reset ends. The times are swept a few nanoseconds apart
around the one that lands in the first cycle, and the probe must see at
least one write land there for every domain. A write is taken as executed
in the cycle before the register output first shows its value, and the
first cycle after a reset is the first that begins at or after its release,
which for a receive port is its DOMAIN_STATUS bit falling.
"""

from mfib import spi
from mfib.packets import ip
from mfib.scenario import Scenario, finish

# RESET_CTRL bit, probe domain, words that hold the reset, and ns from the
# end of that transfer to the start of the write. The delays come from a
# sweep of 100 ns steps, in which the write moved by 12.5 cycles a step as
# it should. A change of the command processor's timing moves them, and
# filter_first_cycle.txt then gives the offset of every write in cycles.
DOMAINS = [
    (1 << 3, "port3", 16, 184),
    (1 << 8, "core", 16, 96),
    (1 << 9, "lookup", 16, 400),
    (1 << 10, "sram_a", 16, 136),
    (1 << 11, "sram_b", 16, 136),
]
SWEEP = range(-12, 13, 4)
ATTEMPT_NS = 40_000


def group(port):
    return ip(f"239.{16 + port}.0.1")


def source(port):
    return ip(f"10.61.{port}.1")


def build(long=False):
    scenario = Scenario("filter_resets")
    scenario.until(5_000)
    scenario.configure()
    operations = []
    for port in range(8):
        operations += scenario.builder.add_sg(group(port), source(port), port, 1 << (port + 1) % 8)
    scenario.table_change(operations, "load")
    scenario.idle()
    scenario.go()

    attempts = [(bits, name, words, delay + step) for bits, name, words, delay in DOMAINS
                for step in SWEEP]
    end = 20_000 + ATTEMPT_NS * len(attempts)
    for port in range(8):
        scenario.idle_until(port, 1_000 + 83 * port)
        count = 0
        while scenario.port_free_ns[port] < end:
            ttl = 2 + (37 * count + 11 * port) % 254
            scenario.send(port, scenario.mcast(port, source(port), group(port), ttl=ttl),
                          label="load")
            count += 1

    threshold = 0
    for number, (bits, name, words, delay) in enumerate(attempts):
        scenario.after(20_000 + ATTEMPT_NS * number)
        scenario.transfer(spi.reg_write_fifo(spi.RESET_CTRL, [bits] * words), kind="reset_hold",
                          label=name)
        scenario.wait(delay)
        threshold = 128 if threshold == 0 else 0
        scenario.write_registers(spi.ttl_threshold(1), [threshold], label="filter")
    scenario.after(end + 30_000)
    scenario.punt_drain(fast=True)

    scenario.checks.append(("filter_probe",))
    scenario.checks.append(("filter_first_cycle", [name for _, name, *_ in DOMAINS], 10_000))
    scenario.checks.append(("filter_changeover", "load"))
    finish(scenario)
    return scenario
