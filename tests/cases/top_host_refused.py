"""Punt and host transmit registers across a core datapath reset.

Each access is issued in the last clk_core cycle of a core reset, where it
must be refused with REFUSED and have no effect, or in the first cycle after
it, where it must be served. A refused access is followed by a write of 0 to
HOST_STATUS_CLEAR, which must clear REFUSED. PUNT_STATUS and HOST_TX_STATUS
read in the reset read zero and set no flag. The timing and the probe are
those of the core datapath reset scenario.
"""

from pathlib import Path
import importlib.util
import random

from mfib import packets, spi
from mfib.scenario import Scenario

_path = Path(__file__).resolve().parent / "top_host_reset_access_core.py"
_spec = importlib.util.spec_from_file_location("top_host_reset_access_core", _path)
common = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(common)

READ_LEAD, WRITE_LEAD = common.LEAD_NS["id"], common.LEAD_NS["punt"]
REFUSED = 0x100
JUNK = 0xDEAD_BEEF


class Refusals(common.ResetAccess):
    def timed(self, access, cycle, lead):
        self.cycle = cycle
        if access == "host_tx_ctrl":
            self.frame = self._host_frame()
            self._transfer(spi.reg_write_fifo(spi.HOST_TX_DATA, spi.host_tx_words(self.frame)),
                           kind="host_tx_data", label="ctrl-data")
            self._wait(2_000)
        self.case(common.CORE, access, cycle=cycle, lead=lead)

    def _host_frame(self):
        self.tags += 1
        return packets.ipv4_mcast_frame("02:00:00:00:0f:03", packets.ip("10.15.0.3"),
                                        packets.ip("239.15.2.1"), length=72,
                                        tag=0xF000 + self.tags)[:-4]

    def _status(self, label):
        """REFUSED as the access must have left it, then cleared by any write."""
        refused = self.cycle < 0
        self._read(spi.HOST_STATUS, 1, f"{label}:status", expect=[0x002 | (REFUSED if refused else 0)],
                   mask=[0x182])
        if refused:
            self._write(spi.HOST_STATUS_CLEAR, [0], f"{label}:clear")
            self._read(spi.HOST_STATUS, 1, f"{label}:cleared", expect=[0x002], mask=[0x182])

    def _punt_pop(self, domain, label):
        step = self._write(spi.PUNT_POP, [1], label)
        self._status(label)
        return {"access_step": step}

    def _host_tx_data(self, domain, label):
        frame = self._host_frame()
        words = spi.host_tx_words(frame)
        refused = self.cycle < 0
        # a refused word must neither land nor move the write position
        step = self._transfer(spi.reg_write_fifo(spi.HOST_TX_DATA, [JUNK if refused else words[0]]),
                              kind="xfer", label=label)
        rest = words if refused else words[1:]
        self._transfer(spi.reg_write_fifo(spi.HOST_TX_DATA, rest), kind="host_tx_data", label=label)
        self._wait(2_000)
        self._start(frame, label)
        self._status(label)
        return {"access_step": step}

    def _start(self, frame, label):
        word = spi.host_tx_ctrl(len(frame), 1 << common.HOST_PORT)
        return self._transfer(spi.reg_write_fifo(spi.HOST_TX_CTRL, [word]), kind="host_tx",
                              frame=frame.hex(), mask=1 << common.HOST_PORT, second=None,
                              label=label)

    def _host_tx_ctrl(self, domain, label):
        # the words written before the reset are in the memory, and a refused
        # start sends nothing, which the egress check of port 0 sees
        if self.cycle < 0:
            word = spi.host_tx_ctrl(len(self.frame), 1 << common.HOST_PORT)
            step = self._transfer(spi.reg_write_fifo(spi.HOST_TX_CTRL, [word]), kind="xfer",
                                  label=label)
        else:
            step = self._start(self.frame, label)
        self._wait(2_000)
        self._read(spi.HOST_TX_STATUS, 1, f"{label}:idle", expect=[0])
        self._status(label)
        return {"access_step": step}

    def _punt_data(self, domain, label):
        refused = self.cycle < 0
        command, _ = self._access_read(spi.PUNT_DATA, 1, label, expect=[0] if refused else None)
        self._status(label)
        return {"access_step": command}

    def _punt_status(self, domain, label):
        command, _ = self._access_read(spi.PUNT_STATUS, 1, label, expect=[0])
        self.cycle = 0
        self._status(label)
        return {"access_step": command}

    def _host_tx_status(self, domain, label):
        command, _ = self._access_read(spi.HOST_TX_STATUS, 1, label, expect=[0])
        self.cycle = 0
        self._status(label)
        return {"access_step": command}


def build(long=False):
    scenario = Scenario("host_refused", timeout_ns=20_000_000)
    cases = Refusals(scenario, random.Random(34))
    cases.setup(5_000)
    cases.start_traffic(1_000_000)
    for access, lead in (("punt_pop", WRITE_LEAD), ("host_tx_data", WRITE_LEAD),
                         ("host_tx_ctrl", WRITE_LEAD), ("punt_data", READ_LEAD)):
        for cycle in (-1, 0):
            cases.timed(access, cycle, lead)
    cases.timed("punt_data", -20, READ_LEAD)
    cases.timed("punt_status", -1, READ_LEAD)
    cases.timed("host_tx_status", -1, READ_LEAD)
    cases.finish()
    return scenario
