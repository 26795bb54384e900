"""Stimulus for the top-level testbench of the router.

A Scenario holds what the testbench plays: a frame list per receive port and
one host program, which runs the SPI bus and the testbench's own actions
(clocks, reset pin, marks). Table changes come from the table builder and
are recorded with the program steps that carry them, so that the checker can
replay them in the reference model at the times that the simulation logged.

Frame times are in ns from the start of their traffic phase (go()), and
the reset pin is released 1 us into the simulation.
"""

import json
from dataclasses import dataclass, field

from mfib import packets, spi, tables

BYTE_NS = 8
GAP_BYTES = 12
PREAMBLE_BYTES = 8

PORT_MACS = [f"02:4d:46:49:42:{port:02x}" for port in range(8)]
SOURCE_MAC = "02:00:00:00:00:{:02x}"

# register blocks read back at the end of a run
COUNTER_BLOCKS = [(0x0000, 12), (0x0020, 3), (0x0040, 16), (0x0050, 12), (0x0100, 64),
                  (0x0140, 64), (0x0180, 64), (0x01C0, 64), (0x0200, 64), (0x0240, 64), (0x0280, 6)]


@dataclass
class Frame:
    port: int
    data: bytes
    phase: int
    start_ns: int = 0
    er_at: int = -1
    label: str = ""


@dataclass
class Step:
    """One line of the host program."""

    text: str
    kind: str
    info: dict = field(default_factory=dict)


class Scenario:
    def __init__(self, name, timeout_ns=20_000_000):
        self.name = name
        self.timeout_ns = timeout_ns
        self.builder = tables.TableBuilder()
        self.frames = [[] for _ in range(8)]
        self.steps = []
        self.next_tag = 1
        self.port_free_ns = [0] * 8
        self.punt_rate = 0x0080
        self.punt_burst = 0x2000
        self.phase = 0
        self.checks = []
        self.notes = {}

    # program

    def _add(self, text, kind, **info):
        self.steps.append(Step(text, kind, info))
        return len(self.steps) - 1

    def transfer(self, data, bits=None, kind="xfer", **info):
        data = list(data)
        bits = 8 * len(data) if bits is None else bits
        text = f"XFER {bits} {len(data)} " + " ".join(f"{byte:02x}" for byte in data)
        return self._add(text, kind, data=data, bits=bits, **info)

    def fetch(self, count, kind="fetch", timeout_ns=200_000, **info):
        return self._add(f"FETCH {count} {timeout_ns}", kind, count=count, **info)

    def read_registers(self, address, count=1, label=None, expect=None, mask=None):
        """REG_READ and its fetch; the checker compares the words with expect."""
        self.transfer(spi.reg_read(address, count))
        return self.fetch(2 + 4 * count, kind="reg_read", address=address, words=count,
                          label=label, expect=expect, mask=mask)

    def write_registers(self, address, words, label=None):
        return self.transfer(spi.reg_write(address, list(words)), kind="reg_write",
                             address=address, words=list(words), label=label)

    def wait(self, ns):
        self._add(f"WAIT {int(ns)}", "wait")

    def until(self, ns):
        """Wait until ns from the start of the simulation."""
        self._add(f"UNTIL {int(ns)}", "until", time=int(ns))

    def go(self):
        """Start a traffic phase; its frame times and after() count from here.

        Frames queued after this call wait for it, so a phase can follow
        host steps of unknown length.
        """
        self.phase += 1
        for port in range(8):
            self.port_free_ns[port] = 0
        return self._add(f"PHASE {self.phase}", "go", phase=self.phase)

    def after(self, ns):
        """Wait until ns after the start of the current phase."""
        return self._add(f"AFTER {int(ns)}", "after", time=int(ns))

    def mark(self, name):
        return self._add(f"MARK {name}", "mark", name=name)

    def idle(self, timeout_ns=2_000_000):
        return self._add(f"IDLE {timeout_ns}", "idle")

    def poll(self, register, mask, value, timeout_ns=2_000_000, label=None):
        return self._add(f"POLL {register:04x} {mask:08x} {value:08x} {timeout_ns}", "poll",
                         register=register, mask=mask, value=value, label=label)

    def stop_rxc(self, port):
        return self._add(f"STOP_RXC {port}", "clock", port=port, action="stop")

    def start_rxc(self, port):
        return self._add(f"START_RXC {port}", "clock", port=port, action="start")

    def rxc_ppm(self, port, ppm):
        period_fs = round(8_000_000 * (1 - ppm * 1e-6))
        return self._add(f"PERIOD {port} {period_fs}", "clock", port=port, action="period",
                         period_fs=period_fs)

    def reset_pin(self, ns=2000):
        return self._add(f"RST_N {ns}", "reset_pin", length=ns)

    def traffic_done(self, timeout_ns=5_000_000):
        return self._add(f"TRAFFIC {timeout_ns}", "traffic")

    def punt_drain(self, frames=256, timeout_ns=200_000, fast=False):
        """Read and pop up to frames punted frames; fast waits out each read's turnaround first."""
        return self._add(f"{'PUNT_FAST' if fast else 'PUNT_DRAIN'} {frames} {timeout_ns}",
                         "punt_drain")

    def end(self):
        return self._add("END", "end")

    # setup

    def configure(self, punt_rate=0xFFFF, punt_burst=0xFFFFFF):
        """Port MAC addresses and a token bucket that never limits."""
        words = []
        for address in PORT_MACS:
            value = int.from_bytes(packets.mac(address), "big")
            words += [value >> 32, value & 0xFFFFFFFF]
        self.write_registers(spi.port_mac_hi(0), words, label="port_mac")
        self.write_registers(spi.PUNT_RATE, [punt_rate, punt_burst], label="punt_config")
        self.punt_rate = punt_rate
        self.punt_burst = punt_burst

    def table_change(self, operations, label):
        """Play builder operations; the checker replays every TABLE_WRITE."""
        for item in spi.operations_to_transfers(operations):
            if isinstance(item, spi.Poll):
                self.poll(item.register, item.mask, item.value, label=f"{label}:drain")
            elif item[0] == spi.TABLE_WRITE:
                records = [(item[1 + 8 * index] >> 6,
                            (item[1 + 8 * index] & 0xF) << 16 | item[2 + 8 * index] << 8
                            | item[3 + 8 * index],
                            (item[4 + 8 * index] & 0xF) << 32
                            | int.from_bytes(bytes(item[5 + 8 * index:9 + 8 * index]), "big"))
                           for index in range((len(item) - 1) // 8)]
                self.transfer(item, kind="table_write", records=records, label=label)
            else:
                self.transfer(item, kind="drain_ctrl", label=label)
        return operations

    def table_batch(self, records, label, reset_bits=0, expect="abort", tail=3, drain=False):
        """Table writes with a domain reset landing in the middle of them.

        TABLE_STATUS is read before and after, so the checker knows how many
        of the accesses completed; since they execute in order, those are the
        first ones. The abort is then cleared with TABLE_CTRL.
        """
        self.idle()
        before = self.read_registers(spi.TABLE_STATUS, label=f"{label}-before")
        # A write finishes at its target in about 18 clk_core cycles, while
        # the command processor needs about 64 to check and queue a record,
        # so writes never wait in the table queue and a reset written behind
        # them arrives after the last one. A read-back of bulk words in the
        # reset's own memory is queued at one word a cycle and takes about 24
        # cycles a word, so the first tail write and the reset are taken
        # while it drains. The reset then ends one of those reads, with the
        # first tail write queued behind it.
        tail = tail if reset_bits else 0
        bulk, last = records[:len(records) - tail], records[len(records) - tail:]
        for start in range(0, len(bulk), spi.RECORDS_PER_TRANSFER):
            chunk = bulk[start:start + spi.RECORDS_PER_TRANSFER]
            self.transfer(spi.table_write(chunk), kind="table_write",
                          records=[list(record) for record in chunk], label=label, batch=label)
        words = 0
        if reset_bits:
            target, address, words = reset_backlog(bulk, reset_bits)
            self.queue_read(target, address, words, batch=label)
            if last:
                self.transfer(spi.table_write(last[:1]), kind="table_write",
                              records=[list(last[0])], label=label, batch=label)
            self.write_registers(spi.RESET_CTRL, [reset_bits], label="reset_ctrl")
        for start in range(1 if reset_bits else 0, len(last), spi.RECORDS_PER_TRANSFER):
            chunk = last[start:start + spi.RECORDS_PER_TRANSFER]
            self.transfer(spi.table_write(chunk), kind="table_write",
                          records=[list(record) for record in chunk], label=label, batch=label)
        if drain:
            self.write_registers(spi.DRAIN_CTRL, [1], label=f"{label}-drain")
        self.idle()
        after = self.read_registers(spi.TABLE_STATUS, label=f"{label}-after")
        self.write_registers(spi.TABLE_CTRL, [1], label="table_ctrl")
        self.checks.append(("table_batch", label, before, after))
        self.checks.append(("batch_outcome", label, before, after, len(records) + words, expect,
                            len(bulk), len(bulk) + words))

    def read_back(self, words, label="readback"):
        """TABLE_READ of every (target, address), in runs of up to 32 words."""
        runs = []
        for target, address in sorted(set(words)):
            if runs and runs[-1][0] == target and runs[-1][1] + runs[-1][2] == address \
                    and runs[-1][2] < spi.TABLE_READ_MAX:
                runs[-1][2] += 1
            else:
                runs.append([target, address, 1])
        for target, address, count in runs:
            self.table_read(target, address, count, label=label)

    def queue_read(self, target, address, count, **info):
        """TABLE_READ without a fetch, which only occupies the table queue."""
        return self.transfer(spi.table_read(target, address, count), kind="table_read_cmd",
                             target=target, address=address, words=count, **info)

    def table_read(self, target, address, count, label=None):
        self.transfer(spi.table_read(target, address, count), kind="table_read_cmd")
        return self.fetch(2 + 5 * count, kind="table_read", target=target, address=address,
                          words=count, label=label)

    # host transmit, management and punt settings

    def host_send(self, frame, mask, label=None, wait_idle=True, second=None):
        """Write a frame without FCS to HOST_TX_DATA, then start it with HOST_TX_CTRL.

        With wait_idle the program first polls HOST_TX_STATUS until the host
        buffer is free. second, a (length, mask) pair, adds a second
        HOST_TX_CTRL word to the same transfer, so that it lands a few cycles
        after the first, before the first frame can be queued.
        """
        self.host_data(frame, label=label, wait_idle=wait_idle)
        return self.host_start(frame, mask, label=label, second=second)

    def host_data(self, frame, label=None, wait_idle=True):
        """The HOST_TX_DATA half of host_send.

        The command processor takes a long transfer at about 65 ns a byte,
        and every transfer waits in one of its eight places meanwhile, so the
        program waits that long before its next transfer.
        """
        if wait_idle:
            self.poll(spi.HOST_TX_STATUS, spi.HOST_TX_BUSY, 0, label=f"{label}:idle")
        transfer = spi.reg_write_fifo(spi.HOST_TX_DATA, spi.host_tx_words(frame))
        step = self.transfer(transfer, kind="host_tx_data", label=label)
        self.wait(2_000 + 65 * len(transfer))
        return step

    def host_start(self, frame, mask, label=None, second=None):
        """The HOST_TX_CTRL half of host_send, for the frame last written."""
        frame = bytes(frame)
        words = [spi.host_tx_ctrl(len(frame), mask)]
        if second is not None:
            words.append(spi.host_tx_ctrl(*second))
        return self.transfer(spi.reg_write_fifo(spi.HOST_TX_CTRL, words), kind="host_tx",
                             frame=frame.hex(), mask=mask,
                             second=list(second) if second is not None else None, label=label)

    def filters(self, thresholds=None, boundaries=None, label="filter"):
        """TTL_THRESHOLD words from port 0 and SCOPE_BOUNDARY words from boundary 0,
        each list in one REG_WRITE; the checker replays every write to these registers."""
        steps = []
        if thresholds is not None:
            steps.append(self.write_registers(spi.TTL_THRESHOLD, list(thresholds), label=label))
        if boundaries is not None:
            steps.append(self.write_registers(spi.SCOPE_BOUNDARY, list(boundaries), label=label))
        return steps

    def mdio(self, phy, register, read=False, data=0, label=None):
        """MDIO_CTRL write that starts one clause 22 frame."""
        word = spi.mdio_ctrl(phy, register, read=read, data=data)
        return self.transfer(spi.reg_write(spi.MDIO_CTRL, [word]), kind="mdio_ctrl",
                             address=spi.MDIO_CTRL, words=[word], phy=phy, register=register,
                             read=read, value=data, label=label)

    def mdio_wait(self, timeout_ns=200_000, label=None):
        """Poll MDIO_CTRL until bit 31 reads 0."""
        return self.poll(spi.MDIO_CTRL, spi.MDIO_START, 0, timeout_ns=timeout_ns, label=label)

    def punt_bucket(self, rate, burst, settle_ns=3_000):
        """Set PUNT_RATE and PUNT_BURST with the bucket full.

        PUNT_RATE is held at its maximum for settle_ns first, at least two
        ticks, so a bucket of up to 131,070 bytes is full when the new rate
        takes over.
        """
        if burst > 2 * 0xFFFF:
            raise ValueError("two ticks fill at most 131,070 bytes")
        self.write_registers(spi.PUNT_RATE, [0xFFFF, burst], label="punt_config")
        self.wait(settle_ns)
        step = self.write_registers(spi.PUNT_RATE, [rate, burst], label="punt_config")
        self.punt_rate = rate
        self.punt_burst = burst
        return step

    # traffic

    def tag(self):
        self.next_tag += 1
        return self.next_tag - 1

    def send(self, port, frame, at_ns=None, er_at=-1, label=""):
        """Queue a frame; without a time it follows the previous one at line rate."""
        frame = bytes(frame)
        start = self.port_free_ns[port] if at_ns is None else max(int(at_ns), 0)
        if self.phase == 0:
            raise ValueError("frames are queued after go()")
        self.frames[port].append(Frame(port, frame, self.phase, start, er_at, label))
        wire = (PREAMBLE_BYTES + len(frame) + GAP_BYTES) * BYTE_NS
        self.port_free_ns[port] = max(self.port_free_ns[port], start) + wire
        return frame

    def mcast(self, port, source, group, length=64, **fields):
        return packets.ipv4_mcast_frame(SOURCE_MAC.format(port), source, group,
                                        length=length, tag=self.tag(), **fields)

    def idle_until(self, port, ns):
        self.port_free_ns[port] = max(self.port_free_ns[port], int(ns))

    # output

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        for port in range(8):
            data = bytearray()
            lines = []
            for frame in self.frames[port]:
                er_at = 0xFFFF if frame.er_at < 0 else frame.er_at
                lines.append(f"{frame.phase:02x}{frame.start_ns * 1000:014x}{len(data):08x}"
                             f"{len(frame.data):04x}{er_at:04x}")
                data += frame.data
            (directory / f"rx{port}.desc").write_text("".join(line + "\n" for line in lines))
            (directory / f"rx{port}.hex").write_text(
                "".join(f"{byte:02x}\n" for byte in data) or "00\n")
        (directory / "program.txt").write_text("".join(step.text + "\n" for step in self.steps))
        (directory / "timeout.txt").write_text(f"{self.timeout_ns}\n")
        record = {
            "name": self.name,
            "frames": [[{"data": frame.data.hex(), "start_ns": frame.start_ns,
                         "er_at": frame.er_at, "label": frame.label}
                        for frame in self.frames[port]] for port in range(8)],
            "steps": [{"kind": step.kind, "info": step.info} for step in self.steps],
            "checks": self.checks,
            "notes": self.notes,
            "punt_rate": self.punt_rate,
            "punt_burst": self.punt_burst,
        }
        (directory / "scenario.json").write_text(json.dumps(record))


def finish(scenario, settle_ns=40_000):
    """Wait for the traffic to leave, empty the punt memory and read every counter."""
    scenario.traffic_done()
    scenario.wait(settle_ns)
    scenario.mark("final")
    scenario.punt_drain()
    for address, count in COUNTER_BLOCKS:
        scenario.read_registers(address, count, label="final")
    scenario.end()


def resume_and_pop(scenario, source, group, pops):
    """One stream per port to the next port up, then pop the punt memory empty
    without reading it, check it is empty and read every counter. A pop waits
    for the next 1,518-byte frame to be copied into the memory, about 4 us."""
    scenario.go()
    for port in range(8):
        scenario.idle_until(port, 1_000 + 50 * port)
        for count in range(16):
            scenario.send(port, scenario.mcast(port, source(port), group(port),
                                               length=64 + 20 * count), label="after")
    scenario.traffic_done()
    scenario.wait(20_000)
    for count in range(pops):
        scenario.write_registers(spi.PUNT_POP, [1], label="pop")
        scenario.wait(2_000)
    scenario.wait(10_000)
    scenario.read_registers(spi.PUNT_STATUS, label="punt-empty", expect=[0], mask=[0xFF000000])
    scenario.mark("final")
    for address, count in COUNTER_BLOCKS:
        scenario.read_registers(address, count, label="final")
    scenario.end()


# shared stimulus

def flow_group(port):
    """Group of port's own flow; the eight records sit under one G[3:0] node."""
    return packets.ip(f"239.1.1.{port + 1}")


def flow_source(port):
    return packets.ip(f"10.0.{port}.1")


def flow_out(port):
    return 1 << (port + 1) % 8


def load_flows(scenario, ports=range(8)):
    """One (S,G) entry per port, forwarding to the next port up."""
    operations = []
    for port in ports:
        operations += scenario.builder.add_sg(flow_group(port), flow_source(port), port,
                                              flow_out(port))
    scenario.table_change(operations, "load")
    scenario.idle()


def stream(scenario, port, until_ns, length=64, label="", source=None, group=None,
           lengths=None, rng=None):
    """Frames of one flow at line rate until until_ns (relative to GO)."""
    source = flow_source(port) if source is None else source
    group = flow_group(port) if group is None else group
    count = 0
    while scenario.port_free_ns[port] < until_ns:
        size = rng.choice(lengths) if lengths else length
        scenario.send(port, scenario.mcast(port, source, group, length=size), label=label)
        count += 1
    return count


def header_runt(port, source, group, length, ident=0):
    """A runt of 37 to 63 bytes whose first 34 bytes are a good IPv4 header
    and whose FCS is good.

    At 37 bytes the FCS overlaps the header's last byte, so the IP
    identification is stepped from ident until the first FCS byte equals
    it. Shorter frames would need two or more bytes to agree.
    """
    if not 37 <= length <= 63:
        raise ValueError("a runt with a whole header and a good FCS has 37 to 63 bytes")
    overlap = max(0, 38 - length)
    for step in range(1 << 16):
        frame = packets.ipv4_mcast_frame(SOURCE_MAC.format(port), source, group, length=64,
                                         ident=(ident + step) & 0xFFFF)
        body = frame[:length - 4]
        check = packets.fcs(body)
        if check[:overlap] == frame[length - 4:34]:
            return body + check
    raise ValueError(f"no identification gives a {length}-byte runt with a good header")


def punt_mix(scenario, port, count, rng, lengths=(64,), label="punt", rpf_port=None):
    """count punted frames (IGMP, PIM and RPF-fail in turn) at line rate, every fourth frame forwarded.

    The forwarded frames belong to port's own flow and the RPF-fail frames
    to rpf_port's, which must not be port; each punted frame is labelled
    label:igmp, label:pim or label:rpf and the others label:forward.
    """
    rpf_port = (port + 7) % 8 if rpf_port is None else rpf_port
    if rpf_port == port:
        raise ValueError("an RPF-fail frame needs another port's flow")
    mac = SOURCE_MAC.format(port)
    kinds = ["igmp", "pim", "rpf"]
    sent = 0
    number = 0
    while sent < count:
        if number % 4 == 3:
            scenario.send(port, scenario.mcast(port, flow_source(port), flow_group(port)),
                          label=f"{label}:forward")
        else:
            kind = kinds[sent % 3]
            length = rng.choice(lengths)
            tag = scenario.tag()
            if kind == "igmp":
                frame = packets.igmp_report(mac, flow_source(port), packets.ip("239.20.0.1"),
                                            length=length, ident=tag & 0xFFFF)
            elif kind == "pim":
                frame = packets.pim_hello(mac, flow_source(port), length=length, ident=tag & 0xFFFF)
            else:
                frame = scenario.mcast(port, flow_source(rpf_port), flow_group(rpf_port), length=length)
            scenario.send(port, frame, label=f"{label}:{kind}")
            sent += 1
        number += 1


def reset_domains(scenario, bits):
    """RESET_CTRL write; each bit starts one 64-cycle reset of its domain."""
    return scenario.write_registers(spi.RESET_CTRL, [bits], label="reset_ctrl")


def reset_backlog(records, reset_bits, words=spi.TABLE_READ_MAX):
    """Read-back that fills the table queue ahead of a reset: bulk words of the reset's memory.

    The words must all have been written, because the SRAM models flag a
    read of an unwritten word.
    """
    target = {1 << 9: spi.TARGET_TOP, 1 << 10: spi.TARGET_A, 1 << 11: spi.TARGET_B}.get(
        reset_bits, records[0][0])
    written = {address for record_target, address, _ in records if record_target == target}
    for first in sorted(written):
        if all(first + offset in written for offset in range(words)):
            return target, first, words
    raise ValueError(f"no {words} consecutive written words of target {target} for the read-back")
