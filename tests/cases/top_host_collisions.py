"""Colliding requests of the interface reference that no other scenario plays.

A filter register written in the middle of a core and of a lookup reset is
served and kept, and one written behind queued table reads acts while they
still wait. Of two table writes to one word the second stays. PUNT_POP and
PUNT_DATA with no frame queued leave the next frames whole. A read command
that reaches the processor before an earlier table read has all its words
cancels that result. MDIO_DATA read while a read frame runs shows bit 16
clear. ADMIT_CTRL is switched under a two-to-one fan-in, from admitting
every copy to port 0 to refusing every one and back.
"""

from pathlib import Path
import importlib.util
import random

from mfib import packets, spi, tables
from mfib.packets import ip
from mfib.scenario import Scenario, SOURCE_MAC, flow_source

_path = Path(__file__).resolve().parent / "top_host_reset_access_core.py"
_spec = importlib.util.spec_from_file_location("top_host_reset_access_core", _path)
common = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(common)

HOLD = 0xFFE00
HOLD_WORDS = 48
FAN_GROUP = ip("239.7.7.8")
FAN_PORTS = (3, 4)
FAN_OUT = 0
# every copy to a port is admitted while Q + n <= F, and none with reserve 0
# and shift 15
ADMIT_ALL = 0xFF << 8 | 0
ADMIT_NONE = 0 << 8 | 15
PUNT_PORT = 2


def hold_word(index):
    return 0x7_0000_0000 | 0xB0000 | index


def hold(scenario):
    records = [(tables.TARGET_A, HOLD + index, hold_word(index)) for index in range(HOLD_WORDS)]
    return scenario.transfer(spi.table_write(records), kind="table_write",
                             records=[list(record) for record in records], label="hold")


def fan_source(port):
    return ip(f"10.71.{port}.1")


def build(long=False):
    scenario = Scenario("host_collisions", timeout_ns=20_000_000)
    cases = common.ResetAccess(scenario, random.Random(35))
    cases.setup(5_000)
    operations = []
    for port in FAN_PORTS:
        operations += scenario.builder.add_sg(FAN_GROUP, fan_source(port), port, 1 << FAN_OUT)
    scenario.table_change(operations, "fan")
    hold(scenario)
    scenario.idle()
    cases.start_traffic(1_000_000)

    # filter registers in the middle of a core and of a lookup reset
    cases.case(common.CORE, "filter", cycle=-20)
    cases.case(common.LOOKUP, "filter", cycle=-20)
    scenario.until(common.align(cases.time))
    scenario.idle()

    # filter register behind 32 queued table reads, which the processor
    # queues as fast as the queue frees
    value = 0x21
    scenario.queue_read(tables.TARGET_A, HOLD, 32, label="queued")
    scenario.write_registers(spi.ttl_threshold(7), [value], label="ttl-behind-table")
    scenario.read_registers(spi.TABLE_STATUS, label="table-still-busy", expect=[1], mask=[1])
    scenario.read_registers(spi.ttl_threshold(7), label="ttl-acted", expect=[value])
    scenario.idle()
    scenario.write_registers(spi.ttl_threshold(7), [0], label="restore")

    # two table writes to one word, then a read of it
    for generation in (1, 2):
        record = (tables.TARGET_A, HOLD + 44, hold_word(44) | generation << 24)
        scenario.transfer(spi.table_write([record]), kind="table_write", records=[list(record)],
                          label=f"same-word-{generation}")
    scenario.table_read(tables.TARGET_A, HOLD + 44, 1, label="same-word")

    # punt memory empty: a pop and a read of PUNT_DATA, then three frames
    scenario.read_registers(spi.PUNT_STATUS, label="punt-empty", expect=[0])
    scenario.write_registers(spi.PUNT_POP, [1], label="pop-empty")
    scenario.transfer(spi.reg_read_fifo(spi.PUNT_DATA, 8))
    scenario.wait(2_000)
    scenario.fetch(2 + 4 * 8, kind="reg_read", address=spi.PUNT_DATA, words=8,
                   label="punt-data-empty")
    scenario.go()
    mac = SOURCE_MAC.format(PUNT_PORT)
    scenario.idle_until(PUNT_PORT, 1_000)
    for number in range(3):
        scenario.send(PUNT_PORT, packets.igmp_report(mac, flow_source(PUNT_PORT),
                                                     ip(f"239.20.0.{number + 1}"),
                                                     length=80 + 16 * number, ident=0x300 + number),
                      label="punt:igmp")
    scenario.after(40_000)
    scenario.read_registers(spi.PUNT_STATUS, label="punt-three", expect=[3 << 24],
                            mask=[0xFF000000])

    # a register read and a table read, each after a table read of 32 words
    scenario.idle()
    scenario.queue_read(tables.TARGET_A, HOLD, 32, label="cancelled")
    scenario.transfer(spi.reg_read(spi.ID))
    fetches = []
    for _ in range(10):
        scenario.wait(600)
        fetches.append(scenario.transfer(spi.nop(6), label="after-cancel"))
    scenario.checks.append(("ready_data", "register-after-table", fetches,
                            list(spi.ID_VALUE.to_bytes(4, "big"))))
    scenario.idle()
    scenario.queue_read(tables.TARGET_A, HOLD, 32, label="cancelled-by-table")
    scenario.table_read(tables.TARGET_A, HOLD + 40, 1, label="table-after-table")

    # MDIO_DATA while a read frame runs
    word = spi.mdio_ctrl(6, 3, read=True)
    mdio = scenario.transfer(spi.reg_write(spi.MDIO_CTRL, [word]), kind="mdio_ctrl",
                             address=spi.MDIO_CTRL, words=[word], phy=6, register=3, read=True,
                             value=0, label="read-running")
    scenario.wait(6_000)
    scenario.read_registers(spi.MDIO_DATA, label="mdio-data-running", expect=[0],
                            mask=[spi.MDIO_READ_VALID])
    scenario.mdio_wait(label="read-running:wait")
    scenario.read_registers(spi.MDIO_DATA, label="mdio-data-done", expect=[spi.MDIO_READ_VALID],
                            mask=[spi.MDIO_READ_VALID])
    scenario.checks.append(("mdio_started", [mdio]))

    # ADMIT_CTRL switched under a fan-in to port 0, which no other flow reaches
    scenario.write_registers(spi.ADMIT_CTRL, [ADMIT_ALL], label="admit-all")
    scenario.go()
    for port in FAN_PORTS:
        scenario.idle_until(port, 1_000 + 300 * port)
        while scenario.port_free_ns[port] < 160_000:
            scenario.send(port, scenario.mcast(port, fan_source(port), FAN_GROUP, length=1518),
                          label="fan")
    scenario.after(40_000)
    refuse = scenario.write_registers(spi.ADMIT_CTRL, [ADMIT_NONE], label="admit-none")
    scenario.after(100_000)
    admit = scenario.write_registers(spi.ADMIT_CTRL, [ADMIT_ALL], label="admit-all-again")
    scenario.checks.append(("admit_switch", "fan", FAN_OUT, refuse, admit))
    scenario.notes["admission_ports"] = [FAN_OUT]
    scenario.traffic_done()
    scenario.wait(60_000)

    cases.time = 0
    cases.finish()
    return scenario
