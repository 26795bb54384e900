"""First transfer after the reset pin, and a transfer cut short inside a byte."""

from mfib import spi
from mfib.scenario import Scenario, finish, load_flows, stream


def build(long=False):
    scenario = Scenario("dr4_spi")

    # the very first transfer after power-up is a register write
    scenario.until(2_000)
    scenario.write_registers(spi.PUNT_RATE, [0x1234], label="first")
    scenario.read_registers(spi.PUNT_RATE, label="first-readback", expect=[0x1234])
    scenario.configure()
    load_flows(scenario)

    # and again after the reset pin; tables survive it, registers do not
    scenario.reset_pin(2_000)
    scenario.wait(200)
    scenario.write_registers(spi.PUNT_RATE, [0x2345], label="after-pin")
    scenario.read_registers(spi.PUNT_RATE, label="after-pin-readback", expect=[0x2345])
    scenario.read_registers(spi.port_mac_hi(0), 2, label="mac-cleared", expect=[0, 0])

    # a write cut three bits before its end is discarded and flagged
    good = spi.reg_write(spi.PUNT_RATE, [0x5555])
    scenario.transfer(good, bits=8 * len(good) - 3, kind="short", label="short")
    scenario.read_registers(spi.HOST_STATUS, label="short-flagged", expect=[0x10], mask=[0x10])
    scenario.read_registers(spi.PUNT_RATE, label="short-discarded", expect=[0x2345])
    scenario.write_registers(spi.PUNT_RATE, [0x4321], label="good")
    scenario.read_registers(spi.PUNT_RATE, label="good-readback", expect=[0x4321])
    scenario.write_registers(spi.HOST_STATUS_CLEAR, [0x10], label="clear")
    scenario.read_registers(spi.HOST_STATUS, label="short-cleared", expect=[0x00], mask=[0x10])

    # forwarding with the tables loaded before the reset pin
    scenario.configure()
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000)
        stream(scenario, port, 20_000, label="after")
    scenario.checks.append(("all_forwarded", "after", 100))
    finish(scenario)
    return scenario
