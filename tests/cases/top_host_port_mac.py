"""PORT_MAC of port 3 changed under a line-rate stream to it, one register at a time.

The high word changes first and the low word 10 us later, then the low word
first and the high word after it. Every frame on port 3 must carry a source
address that the two registers held together at one instant between its
last byte in and its first byte out, in the order of the writes, and the
frames rewritten between two writes carry one new and one old part.
"""

from mfib import packets, spi
from mfib.scenario import PORT_MACS, Scenario, finish, flow_group, flow_source

SOURCE_PORT, PORT = 2, 3
CHANGES = [("hi", 0x0000_0A11), ("lo", 0x2233_4455), ("lo", 0x6677_8899), ("hi", 0x0000_0ABB)]


def build(long=False):
    scenario = Scenario("host_port_mac")
    scenario.until(5_000)
    scenario.configure()
    operations = scenario.builder.add_sg(flow_group(SOURCE_PORT), flow_source(SOURCE_PORT),
                                         SOURCE_PORT, 1 << PORT)
    scenario.table_change(operations, "load")
    scenario.idle()

    scenario.go()
    scenario.idle_until(SOURCE_PORT, 1_000)
    while scenario.port_free_ns[SOURCE_PORT] < 70_000:
        scenario.send(SOURCE_PORT, scenario.mcast(SOURCE_PORT, flow_source(SOURCE_PORT),
                                                  flow_group(SOURCE_PORT), length=64),
                      label="stream")
    writes = []
    for number, (part, word) in enumerate(CHANGES):
        scenario.after(10_000 + 12_000 * number)
        address = spi.port_mac_hi(PORT) if part == "hi" else spi.port_mac_lo(PORT)
        writes.append([scenario.write_registers(address, [word], label=f"mac-{part}"), part, word])
    old = int.from_bytes(packets.mac(PORT_MACS[PORT]), "big")
    scenario.notes["mac_change"] = {"port": PORT, "source": SOURCE_PORT, "old": old,
                                    "writes": writes}
    scenario.traffic_done()

    # the model's address again, for the final register read
    scenario.write_registers(spi.port_mac_hi(PORT), [old >> 32, old & 0xFFFFFFFF], label="restore")
    finish(scenario)
    return scenario
