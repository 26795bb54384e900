"""Clause 22 reads and writes through MDIO_CTRL and MDIO_DATA against PHY models on MDC and MDIO.

The testbench holds PHY 1, which drives its data 300 ns after the rising
edge of MDC, PHY 6, which drives them after 10 ns, and the board pull-up.
No PHY answers at address 9, so a read there gives ones. One read is
started and, while it runs, MDIO_CTRL is written again and other registers
are read and written.
"""

from mfib import spi
from mfib.scenario import Scenario, finish

SLOW, FAST, ABSENT = 1, 6, 9


def operation(scenario, phy, register, read=False, data=0, label=None, busy_read=True):
    scenario.mdio(phy, register, read=read, data=data, label=label)
    if busy_read:
        # well inside the frame, which lasts 64 MDC periods (32.8 us)
        scenario.wait(8_000)
        scenario.read_registers(spi.MDIO_CTRL, label=f"{label}:busy")
    scenario.mdio_wait(label=f"{label}:wait")
    if read:
        scenario.read_registers(spi.MDIO_DATA, label=f"{label}:data")


def build(long=False):
    scenario = Scenario("mdio")
    scenario.until(5_000)
    scenario.read_registers(spi.MDIO_CTRL, 2, label="mdio-reset", expect=[0, 0])
    scenario.configure()

    operation(scenario, SLOW, 4, data=0x1E1F, label="write-slow")
    operation(scenario, SLOW, 4, read=True, label="read-slow")
    operation(scenario, SLOW, 2, read=True, label="read-slow-initial")
    operation(scenario, FAST, 0, data=0x8000, label="write-fast")
    operation(scenario, FAST, 0, read=True, label="read-fast")
    operation(scenario, FAST, 31, read=True, label="read-fast-initial")
    operation(scenario, ABSENT, 1, read=True, label="read-absent")
    operation(scenario, ABSENT, 1, data=0x5555, label="write-absent", busy_read=False)

    # a second MDIO_CTRL write and other register accesses during reads
    scenario.mdio(SLOW, 3, read=True, label="held")
    scenario.wait(1_000)
    scenario.mdio(FAST, 4, data=0xBEEF, label="ignored")
    scenario.read_registers(spi.MDIO_CTRL, label="ignored:ctrl")
    scenario.read_registers(spi.ID, 2, label="during-id", expect=[spi.ID_VALUE, spi.VERSION_VALUE])
    scenario.mdio_wait(label="held:wait")
    scenario.read_registers(spi.MDIO_DATA, label="held:data")
    operation(scenario, FAST, 4, read=True, label="read-after-ignored")

    scenario.mdio(FAST, 5, read=True, label="held-2")
    scenario.wait(1_000)
    scenario.write_registers(spi.PUNT_RATE, [0x0123, 0x4567], label="punt_config")
    scenario.read_registers(spi.PUNT_RATE, 2, label="during-punt", expect=[0x0123, 0x4567])
    scenario.mdio_wait(label="held-2:wait")
    scenario.read_registers(spi.MDIO_DATA, label="held-2:data")

    scenario.checks.append(("mdio", {"ignored": {"ignored": "held"},
                                     "during": {"ignored": "held", "ignored:ctrl": "held",
                                                "during-id": "held", "punt_config": "held-2",
                                                "during-punt": "held-2"},
                                     "phys": [SLOW, FAST]}))
    finish(scenario)
    return scenario
