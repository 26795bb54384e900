"""Resets of SRAM A, SRAM B, lookup and core during streams of host table writes."""

import random

from mfib import packets, tables
from mfib.packets import ip
from mfib.scenario import Scenario, finish, load_flows, stream

SCRATCH = 0x80000
TOP_SCRATCH = 0xE00
WORDS = 48
NEW_GROUP, NEW_SOURCE = ip("239.9.0.1"), ip("10.9.0.1")


def pattern(batch, index):
    return (batch << 32) | (0x5A000 + index) << 8 | index


def build(long=False):
    scenario = Scenario("dr3_table_writes_under_reset")
    scenario.until(5_000)
    scenario.configure()
    load_flows(scenario)

    # scratch words that no lookup reaches, first written whole
    regions = {"sram_a": (tables.TARGET_A, SCRATCH), "sram_b": (tables.TARGET_B, SCRATCH),
               "lookup": (tables.TARGET_TOP, TOP_SCRATCH), "core": (tables.TARGET_A, SCRATCH + 0x100),
               "commit": (tables.TARGET_B, SCRATCH + 0x200)}
    initial = []
    for name, (target, base) in regions.items():
        for index in range(WORDS):
            value = 0 if target == tables.TARGET_TOP else pattern(0, index)
            initial.append(("write", target, base + index, value))
    scenario.table_change(initial, "scratch")

    # light traffic on every port through all of it
    scenario.go()
    rng = random.Random(3)
    for port in range(8):
        scenario.idle_until(port, 1_000 + 100 * port)
        while scenario.port_free_ns[port] < 1_000_000:
            scenario.send(port, scenario.mcast(port, packets.ip(f"10.0.{port}.1"),
                                               packets.ip(f"239.1.1.{port + 1}"),
                                               length=rng.choice([64, 200])))
            scenario.idle_until(port, scenario.port_free_ns[port] + 3_000)

    bits = {"sram_a": 1 << 10, "sram_b": 1 << 11, "lookup": 1 << 9, "core": 1 << 8}
    for batch, name in enumerate(("sram_a", "sram_b", "lookup", "core"), start=1):
        target, base = regions[name]
        records = [(target, base + index,
                    (pattern(batch, index) & 0xFFFFF) if target == tables.TARGET_TOP
                    else pattern(batch, index))
                   for index in range(WORDS)]
        scenario.table_batch(records, name, reset_bits=bits[name],
                             expect="complete" if name == "core" else "abort")

    # chunk words of a new (S,G) behind many others, then its commit, with
    # SRAM B reset during the transfer: the commit must not be published
    target, base = regions["commit"]
    operations = scenario.builder.add_sg(NEW_GROUP, NEW_SOURCE, 4, 0b0000_0010)
    records = [(target, base + index, pattern(5, index)) for index in range(WORDS)]
    change = [tuple(operation[1:]) for operation in operations if operation[0] == "write"]
    # the change's free words hold zero first, so that reading back an
    # aborted one reads a written word
    scenario.table_change([("write", target, address, 0) for target, address, _ in change[:-1]],
                          "clear")
    scenario.table_batch(records + change, "commit", reset_bits=1 << 11, tail=len(change))
    scenario.read_back([(target, address) for target, address, _ in records + change],
                       label="commit")

    # the host repeats the change once the abort is cleared
    scenario.table_change(operations, "repeat")
    scenario.idle()

    # every table word read back, then a lookup pass
    words = [(target, base + index) for target, base in regions.values() for index in range(WORDS)]
    for target in (tables.TARGET_A, tables.TARGET_B, tables.TARGET_TOP):
        words += [(target, address) for address in scenario.builder.memory[target]]
    scenario.read_back(words)
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 10_000, label="after")
    for number in range(10):
        scenario.send(4, scenario.mcast(4, NEW_SOURCE, NEW_GROUP), label="after")
    finish(scenario)
    return scenario
