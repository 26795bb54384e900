"""Core datapath reset in mid-traffic, with one access of each register group
executed in the first clk_core cycle after the reset ends.

An access transfer is longer on the bus than a reset, so it cannot be sent
after the reset has started. Every case therefore starts on a 160 ns
boundary, where clk_core, clk_lookup, clk_sram and SCK stand in the same
phase, holds the command processor with reads of PUNT_DATA (32 ns a word,
and the punt memory stays empty because no frame is punted), queues the
RESET_CTRL write behind them and sends the access a measured time after it.
The command processor probe of the testbench (host.log) shows the cycle in
which the access was issued, and the first_cycle check compares it with the
release of the reset in events.log. The other scenarios of this kind load
this file for their cases.
"""

import random

from mfib import packets, spi, tables
from mfib.scenario import PORT_MACS, Scenario, finish, flow_group, flow_source

CORE, LOOKUP, SRAM_A, SRAM_B = "core", "lookup", "sram_a", "sram_b"
RESET_BITS = {CORE: 1 << 8, LOOKUP: 1 << 9, SRAM_A: 1 << 10, SRAM_B: 1 << 11}
DOMAIN_BITS = {CORE: 1 << 16, LOOKUP: 1 << 17, SRAM_A: 1 << 18, SRAM_B: 1 << 19}

ACCESSES = ["id", "domain", "reset_ctrl", "drain", "table_write", "table_read", "counter",
            "mdio", "admit", "punt", "host_tx", "port_mac", "filter"]

ALIGN_NS = 160
BACKLOG = 8
BACKLOG_WORDS = 64
CASE_MARGIN_NS = 4_000
READ_READY_NS = 1_100
TABLE_READY_NS = 1_600

# Measured with the probe: the release of each reset after the end of its
# RESET_CTRL transfer, and the issue of each access after the start of its
# own transfer, both in ns. A case waits the difference between them.
# Every wait is a whole number of clk_core cycles, so every CS_N edge falls
# 4 ns from a clk_core edge. The lookup cases start a cycle late, because a
# lookup reset released from the 160 ns boundary ends on a clk_lookup edge
# that meets a clk_core edge, and the first cycle after it would be a matter
# of picoseconds.
START_NS = {LOOKUP: 8}
RELEASE_NS = {CORE: 6_392, LOOKUP: 6_704, SRAM_A: 6_432, SRAM_B: 6_432,
              **{port: 6_480 for port in range(8)}}
LEAD_NS = {"id": 1_528, "domain": 1_528, "reset_ctrl": 2_552, "drain": 1_528,
           "table_write": 3_512, "table_read": 1_984, "counter": 1_528, "mdio": 2_552,
           "admit": 2_552, "punt": 2_552, "host_tx": 2_552, "port_mac": 3_832,
           "filter": 3_832}

# spare table words, never reached by a lookup
SPARE = {tables.TARGET_A: 0xFFF00, tables.TARGET_B: 0xFFF00, tables.TARGET_TOP: 0x3C0}
SPARE_WORDS = 8

# flows: port p forwards to p + 1, port 7 to port 1, so port 0 sends only
# host frames and its MAC address can change
HOST_PORT = 0


def flow_out(port):
    return 1 << (1 if port == 7 else port + 1)


def transfer_ns(count):
    return 20 + 320 * count + 120


def align(time_ns):
    return -(-int(time_ns) // ALIGN_NS) * ALIGN_NS


def spare_word(target, index, generation):
    return (0x5 << 32) | (target << 28) | (generation << 12) | index


class ResetAccess:
    """Cases of one scenario, and the time at which the next may start."""

    def __init__(self, scenario, rng, traffic_ports=4):
        self.scenario = scenario
        self.rng = rng
        self.traffic_ports = traffic_ports
        self.cases = []
        self.time = 0
        self.go_ns = None
        self.generation = 0
        self.mdio_count = 0
        self.tags = 0

    # setup

    def setup(self, start_ns):
        scenario = self.scenario
        scenario.until(start_ns)
        scenario.configure()
        operations = []
        for port in range(8):
            operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                                  flow_out(port))
        scenario.table_change(operations, "load")
        records = [(target, SPARE[target] + index, spare_word(target, index, 0))
                   for target in SPARE for index in range(SPARE_WORDS)]
        scenario.transfer(spi.table_write(records), kind="table_write",
                          records=[list(record) for record in records], label="spare")
        scenario.idle()

    def start_traffic(self, go_ns):
        self.go_ns = align(go_ns)
        self.scenario.until(self.go_ns)
        self.scenario.go()
        self.time = self.go_ns + 2_000

    def burst(self, ports, centre_ns, span_ns=4_000):
        """Frames at line rate on each port from span_ns before centre_ns to span_ns after it."""
        scenario = self.scenario
        for port in ports:
            start = centre_ns - span_ns - self.go_ns + 37 * port
            scenario.idle_until(port, start)
            while scenario.port_free_ns[port] < centre_ns + span_ns - self.go_ns:
                length = self.rng.choice([64, 64, 128, 300, 600])
                scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port),
                                                   length=length), label="burst")

    # one case

    def case(self, domain, access, cycle=0, lead=None):
        """One reset and one access; cycle -1 issues the access in the reset's last cycle."""
        scenario = self.scenario
        label = f"{domain if isinstance(domain, str) else f'port{domain}'}-{access}"
        label += {0: "", -1: "-last"}.get(cycle, f"{cycle:+d}")
        bits = RESET_BITS[domain] if isinstance(domain, str) else 1 << domain
        start = align(self.time) + START_NS.get(domain, 0)
        scenario.until(start)
        for _ in range(BACKLOG):
            scenario.transfer(spi.reg_read_fifo(spi.PUNT_DATA, BACKLOG_WORDS), kind="backlog")
        reset = scenario.write_registers(spi.RESET_CTRL, [bits], label=f"{label}:reset")
        self.time = start + BACKLOG * transfer_ns(4) + transfer_ns(7)
        release = self.time + RELEASE_NS[domain]
        wait = RELEASE_NS[domain] - (lead or LEAD_NS[access]) + 8 * cycle
        scenario.wait(wait)
        self.time += wait

        ports = [domain] if not isinstance(domain, str) else []
        ports += [port for port in self.rng.sample(range(8), 8) if port not in ports]
        self.burst(ports[:self.traffic_ports], release)

        record = {"label": label, "domain": domain, "bits": bits, "access": access,
                  "reset": reset, "cycle": cycle}
        record.update(getattr(self, f"_{access}")(domain, label))
        self.cases.append(record)
        self.time += CASE_MARGIN_NS

    # scenario steps with their time on the bus

    def _transfer(self, data, **info):
        step = self.scenario.transfer(data, **info)
        self.time += transfer_ns(len(data))
        return step

    def _wait(self, ns):
        self.scenario.wait(ns)
        self.time += ns

    def _read(self, address, count, label, expect=None, mask=None, wait=READ_READY_NS):
        self._transfer(spi.reg_read(address, count))
        self._wait(wait)
        step = self.scenario.fetch(2 + 4 * count, kind="reg_read", address=address, words=count,
                                   label=label, expect=expect, mask=mask)
        self.time += transfer_ns(2 + 4 * count)
        return step

    def _write(self, address, words, label, kind="reg_write"):
        return self._transfer(spi.reg_write(address, words), kind=kind, address=address,
                              words=list(words), label=label)

    def _access_read(self, address, count, label, expect=None, mask=None):
        """A read whose first word is the timed access; returns (command step, fetch step)."""
        command = self._transfer(spi.reg_read(address, count))
        self._wait(READ_READY_NS)
        fetch = self.scenario.fetch(2 + 4 * count, kind="reg_read", address=address, words=count,
                                    label=label, expect=expect, mask=mask)
        self.time += transfer_ns(2 + 4 * count)
        return command, fetch

    def _refused_clear(self, label):
        """REFUSED (HOST_STATUS bit 8) must read clear after the access."""
        return self._read(spi.HOST_STATUS, 1, f"{label}:not-refused", expect=[0x002],
                          mask=[0x182])

    # accesses, one per register group

    def _id(self, domain, label):
        command, _ = self._access_read(spi.ID, 3, label,
                                       expect=[spi.ID_VALUE, spi.VERSION_VALUE, 0x002],
                                       mask=[0xFFFFFFFF, 0xFFFFFFFF, 0x182])
        return {"access_step": command}

    def _domain(self, domain, label):
        # the lookup and SRAM bits pass a synchronizer, so their own bit may
        # still be set; after a core reset the ports may still be emptying
        # their receive FIFOs and counting edges of their clocks
        if domain == CORE:
            expect, mask = 0, DOMAIN_BITS[CORE] | 0xE0000
        elif isinstance(domain, str):
            expect, mask = 0xFF00, 0xFFFFF & ~DOMAIN_BITS[domain]
        else:
            expect, mask = 0xFF00, 0xFFFFF
        command, _ = self._access_read(spi.DOMAIN_STATUS, 1, label, expect=[expect], mask=[mask])
        return {"access_step": command}

    def _reset_ctrl(self, domain, label):
        bits = RESET_BITS[domain] if isinstance(domain, str) else 1 << domain
        step = self._write(spi.RESET_CTRL, [bits], label)
        self._wait(2_000)
        return {"access_step": step, "restart": True}

    def _drain(self, domain, label):
        command, _ = self._access_read(spi.DRAIN_STATUS, 2, label, expect=[0x3, 0x0],
                                       mask=[0x3, 0x2])
        return {"access_step": command}

    def _table_target(self, domain):
        return {LOOKUP: tables.TARGET_TOP, SRAM_B: tables.TARGET_B}.get(domain, tables.TARGET_A)

    def _table_write(self, domain, label):
        target = self._table_target(domain)
        self.generation += 1
        record = (target, SPARE[target] + self.generation % SPARE_WORDS,
                  spare_word(target, self.generation % SPARE_WORDS, self.generation))
        step = self._transfer(spi.table_write([record]), kind="table_write",
                              records=[list(record)], label=label)
        self._wait(2_000)
        self._table_read_back(target, record[1], label)
        return {"access_step": step}

    def _table_read(self, domain, label):
        target = self._table_target(domain)
        address = SPARE[target] + (self.generation + 7) % SPARE_WORDS
        step = self._transfer(spi.table_read(target, address, 1), kind="table_read_cmd")
        self._wait(TABLE_READY_NS)
        self.scenario.fetch(2 + spi.TABLE_WORD_BYTES, kind="table_read", target=target,
                            address=address, words=1, label=label)
        self.time += transfer_ns(2 + spi.TABLE_WORD_BYTES)
        self._read(spi.TABLE_STATUS, 1, f"{label}:status", expect=[0], mask=[0x2])
        self._write(spi.TABLE_CTRL, [1], f"{label}:table-ctrl")
        return {"access_step": step}

    def _table_read_back(self, target, address, label):
        self._transfer(spi.table_read(target, address, 1), kind="table_read_cmd")
        self._wait(TABLE_READY_NS)
        self.scenario.fetch(2 + spi.TABLE_WORD_BYTES, kind="table_read", target=target,
                            address=address, words=1, label=f"{label}:readback")
        self.time += transfer_ns(2 + spi.TABLE_WORD_BYTES)
        self._read(spi.TABLE_STATUS, 1, f"{label}:status", expect=[0], mask=[0x2])
        self._write(spi.TABLE_CTRL, [1], f"{label}:table-ctrl")

    def _counter(self, domain, label):
        port = domain if not isinstance(domain, str) else 1
        command, fetch = self._access_read(spi.rx_bytes(port), 1, label)
        self._read(spi.COUNTER_HI, 1, f"{label}:hi", expect=[0])
        return {"access_step": command, "counter": [fetch, spi.rx_bytes(port)]}

    def _mdio(self, domain, label):
        self.mdio_count += 1
        register = self.mdio_count % 32
        word = spi.mdio_ctrl(6, register, read=True)
        step = self._transfer(spi.reg_write(spi.MDIO_CTRL, [word]), kind="mdio_ctrl",
                              address=spi.MDIO_CTRL, words=[word], phy=6, register=register,
                              read=True, value=0, label=label)
        self._wait(2_000)
        self._read(spi.MDIO_CTRL, 1, f"{label}:busy", expect=[word])
        return {"access_step": step}

    def _admit(self, domain, label):
        self.generation += 1
        word = (0x60 - self.generation % 8) << 8 | 1 + self.generation % 2
        step = self._write(spi.ADMIT_CTRL, [word], label)
        self._read(spi.ADMIT_CTRL, 1, f"{label}:readback", expect=[word])
        return {"access_step": step}

    def _punt(self, domain, label):
        step = self._write(spi.PUNT_POP, [1], label)
        self._refused_clear(label)
        self._read(spi.PUNT_STATUS, 1, f"{label}:empty", expect=[0])
        return {"access_step": step}

    def _host_tx(self, domain, label):
        self.tags += 1
        frame = packets.ipv4_mcast_frame("02:00:00:00:0f:02", packets.ip("10.15.0.2"),
                                         packets.ip("239.15.1.1"), length=68,
                                         tag=0xE000 + self.tags)[:-4]
        words = spi.host_tx_words(frame)
        step = self._transfer(spi.reg_write_fifo(spi.HOST_TX_DATA, words[:1]), kind="xfer",
                              label=label)
        self._transfer(spi.reg_write_fifo(spi.HOST_TX_DATA, words[1:]), kind="host_tx_data",
                       label=label)
        self._wait(2_000)
        self._transfer(spi.reg_write_fifo(spi.HOST_TX_CTRL, [spi.host_tx_ctrl(len(frame),
                                                                              1 << HOST_PORT)]),
                       kind="host_tx", frame=frame.hex(), mask=1 << HOST_PORT, second=None,
                       label=label)
        self._refused_clear(label)
        return {"access_step": step}

    def _port_mac(self, domain, label):
        self.generation += 1
        words = [0x0000_0200 | self.generation & 0xFF, 0x4D46_0000 | self.generation]
        step = self._write(spi.port_mac_hi(HOST_PORT), words, label)
        self._read(spi.port_mac_hi(HOST_PORT), 2, f"{label}:readback", expect=words)
        return {"access_step": step}

    def _filter(self, domain, label):
        # a threshold at most the frames' TTL of 64 and a boundary of no port
        # filter nothing
        self.generation += 1
        words = [2 + self.generation % 60, spi.boundary_word(self.generation & 0xFF, 12, 0)]
        step = self._write(spi.ttl_threshold(7), words, label, kind="xfer")
        self._read(spi.ttl_threshold(7), 2, f"{label}:readback", expect=words)
        return {"access_step": step}

    def finish(self):
        scenario = self.scenario
        scenario.until(align(self.time))
        scenario.read_registers(spi.HOST_STATUS, label="no-refusal", expect=[0x002],
                                mask=[0x182])

        # the final register read is compared with the model's reset values
        mac = int.from_bytes(packets.mac(PORT_MACS[HOST_PORT]), "big")
        scenario.write_registers(spi.ADMIT_CTRL, [0x6001], label="restore")
        scenario.write_registers(spi.port_mac_hi(HOST_PORT), [mac >> 32, mac & 0xFFFFFFFF],
                                 label="restore")
        scenario.write_registers(spi.ttl_threshold(7), [0, 0], label="restore")
        scenario.checks.append(("first_cycle", self.cases))
        if any(case["access"].startswith("host_tx") for case in self.cases):
            scenario.checks.append(("host_tx_frames",))
        mdio = [case["access_step"] for case in self.cases if case["access"] == "mdio"]
        if mdio:
            scenario.checks.append(("mdio_started", mdio))
        counters = [case["counter"] for case in self.cases if "counter" in case]
        if counters:
            scenario.checks.append(("counter_reads", counters))
        finish(scenario)


def build_domains(name, domains, seed):
    scenario = Scenario(name, timeout_ns=40_000_000)
    cases = ResetAccess(scenario, random.Random(seed))
    cases.setup(5_000)
    cases.start_traffic(1_000_000)
    for domain in domains:
        for access in ACCESSES:
            cases.case(domain, access)
    cases.finish()
    return scenario


def build(long=False):
    return build_domains("host_reset_access_core", [CORE], 31)
