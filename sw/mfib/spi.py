"""Host side of the router's SPI bus.

A transfer is the list of bytes sent on MOSI while CS_N is low. The
encoders below return one transfer each and check every argument against
the command formats, so a bad command is never built by accident. To build
one on purpose, edit the bytes of a good transfer.
"""

from dataclasses import dataclass, field

NOP = 0x00
REG_WRITE = 0x10
REG_WRITE_FIFO = 0x11
REG_READ = 0x20
REG_READ_FIFO = 0x21
TABLE_WRITE = 0x30
TABLE_READ = 0x31

TARGET_A = 0
TARGET_B = 1
TARGET_TOP = 2

SYNC = 0xA5
COMMAND_RING = 2048
READ_BUFFER = 256
REG_READ_MAX = 64
TABLE_READ_MAX = 32
TABLE_WORD_BYTES = 5
RECORDS_PER_TRANSFER = 64

# registers
ID = 0x0000
VERSION = 0x0001
HOST_STATUS = 0x0002
HOST_STATUS_CLEAR = 0x0003
RESET_CTRL = 0x0004
DOMAIN_STATUS = 0x0005
DRAIN_CTRL = 0x0006
DRAIN_STATUS = 0x0007
TABLE_STATUS = 0x0008
TABLE_CTRL = 0x0009
COUNTER_CTRL = 0x000A
COUNTER_HI = 0x000B
MDIO_CTRL = 0x0010
MDIO_DATA = 0x0011
ADMIT_CTRL = 0x0020
PUNT_RATE = 0x0021
PUNT_BURST = 0x0022
PUNT_STATUS = 0x0030
PUNT_DATA = 0x0031
PUNT_POP = 0x0032
HOST_TX_DATA = 0x0038
HOST_TX_CTRL = 0x0039
HOST_TX_STATUS = 0x003A
TTL_THRESHOLD = 0x0050
SCOPE_BOUNDARY = 0x0058
PUNT_ADMIT_DROP = 0x0280
PUNT_RATE_DROP = 0x0281
PUNT_FRAMES = 0x0282
HOST_TX_FRAMES = 0x0283
LOOKUPS = 0x0284

DRAIN_LOOKUP_DONE = 0x1
DRAIN_RETIRE_DONE = 0x2

MDIO_START = 1 << 31
MDIO_READ = 1 << 26
MDIO_READ_VALID = 1 << 16
HOST_TX_BUSY = 0x1
HOST_TX_MAX = 1514

ID_VALUE = 0x4D464942
VERSION_VALUE = 0x00010300


def port_mac_hi(port):
    return 0x0040 + 2 * port


def port_mac_lo(port):
    return 0x0041 + 2 * port


def rx_reason(port, reason):
    if not 0 <= reason <= 22:
        raise ValueError(f"no counter for reason {reason}")
    return 0x0100 + 32 * port + reason


def rx_bytes(port):
    return 0x0118 + 32 * port


def tx_frames(port):
    return 0x0200 + 16 * port


def tx_bytes(port):
    return 0x0201 + 16 * port


def admit_drop(port):
    return 0x0203 + 16 * port


def lookups(engine):
    return LOOKUPS + engine


def ttl_threshold(port):
    return TTL_THRESHOLD + port


def scope_boundary(index):
    return SCOPE_BOUNDARY + index


def scope_in(port):
    return 0x011A + 32 * port


def ttl_drop(port):
    return 0x0204 + 16 * port


def scope_drop(port):
    return 0x0205 + 16 * port


# register words

def mdio_ctrl(phy, register, read=False, data=0, start=True):
    """MDIO_CTRL word of one clause 22 frame."""
    _check(0 <= phy <= 31 and 0 <= register <= 31, "PHY and register addresses are 5 bits")
    _check(0 <= data <= 0xFFFF, "MDIO data are 16 bits")
    return (MDIO_START if start else 0) | (MDIO_READ if read else 0) | phy << 21 | register << 16 | data


def boundary_word(scope, length, ports):
    """SCOPE_BOUNDARY word: bits 23:16 of the range, prefix length as written, port mask."""
    _check(0 <= scope <= 0xFF, "the range field holds bits 23:16 of the group, 8 bits")
    _check(0 <= length <= 31, "the prefix length field is 5 bits")
    _check(0 <= ports <= 0xFF, "the port mask is 8 bits")
    return ports << 24 | length << 16 | scope


def host_tx_ctrl(length, mask):
    """HOST_TX_CTRL word: length without FCS and port mask."""
    _check(1 <= length <= HOST_TX_MAX, f"a host frame holds 1 to {HOST_TX_MAX} bytes without FCS")
    _check(0 <= mask <= 0xFF, "the port mask is 8 bits")
    return mask << 16 | length


def host_tx_words(frame):
    """HOST_TX_DATA words of a frame without FCS, first byte in 31:24, last word zero-padded."""
    frame = bytes(frame)
    _check(1 <= len(frame) <= HOST_TX_MAX, f"a host frame holds 1 to {HOST_TX_MAX} bytes without FCS")
    padded = frame + bytes(-len(frame) % 4)
    return [int.from_bytes(padded[index:index + 4], "big") for index in range(0, len(padded), 4)]


# command encoders

def _check(condition, message):
    if not condition:
        raise ValueError(message)


def _address(address):
    _check(0 <= address <= 0xFFFF, f"register address out of range: {address:#x}")
    return [address >> 8, address & 0xFF]


def _words(words):
    words = list(words)
    _check(len(words) >= 1, "a register write needs at least one word")
    data = []
    for word in words:
        _check(0 <= word <= 0xFFFFFFFF, f"register word out of range: {word:#x}")
        data += list(word.to_bytes(4, "big"))
    return data


def nop(length=1):
    """NOP transfer of length bytes in all, command byte included."""
    _check(length >= 1, "a transfer holds at least the command byte")
    return [NOP] * length


def fetch(count_bytes):
    """NOP that clocks out the status and count_bytes of the read buffer."""
    _check(0 <= count_bytes <= READ_BUFFER, "the read buffer holds 256 bytes")
    return nop(2 + count_bytes)


def fetch_registers(count):
    return fetch(4 * count)


def fetch_table(count):
    return fetch(TABLE_WORD_BYTES * count)


def reg_write(address, words):
    return [REG_WRITE] + _address(address) + _words(words)


def reg_write_fifo(address, words):
    return [REG_WRITE_FIFO] + _address(address) + _words(words)


def _count(count, limit):
    _check(1 <= count <= limit, f"count must be 1 to {limit}")
    return count % limit


def reg_read(address, count=1):
    return [REG_READ] + _address(address) + [_count(count, REG_READ_MAX)]


def reg_read_fifo(address, count=1):
    return [REG_READ_FIFO] + _address(address) + [_count(count, REG_READ_MAX)]


def _record_header(target, address):
    _check(target in (TARGET_A, TARGET_B, TARGET_TOP), f"bad table target {target}")
    limit = 0xFFF if target == TARGET_TOP else 0xFFFFF
    _check(0 <= address <= limit, f"table address out of range: {address:#x}")
    return [(target << 6) | (address >> 16), (address >> 8) & 0xFF, address & 0xFF]


def table_record(target, address, data):
    _check(0 <= data < 1 << 36, f"table word out of range: {data:#x}")
    return _record_header(target, address) + [data >> 32] + list((data & 0xFFFFFFFF).to_bytes(4, "big"))


def table_write(records):
    """TABLE_WRITE of records [(target, address, data36), ...]."""
    records = list(records)
    _check(len(records) >= 1, "a table write needs at least one record")
    transfer = [TABLE_WRITE]
    for target, address, data in records:
        transfer += table_record(target, address, data)
    _check(len(transfer) <= COMMAND_RING, "transfer larger than the command ring")
    return transfer


def table_read(target, address, count=1):
    limit = 0x1000 if target == TARGET_TOP else 0x100000
    _check(address + count <= limit, "table read runs past the end of the table")
    return [TABLE_READ] + _record_header(target, address) + [_count(count, TABLE_READ_MAX)]


# reply decoding

@dataclass
class Status:
    """Status byte of MISO byte 1."""

    raw: int
    read_ready: bool
    table_busy: bool
    table_abort: bool
    short_xfer: bool
    bad_cmd: bool
    overflow: bool
    busy: bool
    pll_lock: bool

    @property
    def errors(self):
        """Names of the sticky error bits that are set."""
        names = ("table_abort", "short_xfer", "bad_cmd", "overflow")
        return [name for name in names if getattr(self, name)]


def decode_status(byte):
    _check(0 <= byte <= 0xFF, "status is one byte")
    return Status(raw=byte,
                  read_ready=bool(byte & 0x80), table_busy=bool(byte & 0x40),
                  table_abort=bool(byte & 0x20), short_xfer=bool(byte & 0x10),
                  bad_cmd=bool(byte & 0x08), overflow=bool(byte & 0x04),
                  busy=bool(byte & 0x02), pll_lock=bool(byte & 0x01))


@dataclass
class Reply:
    """MISO of one transfer: sync byte check, status and read-buffer bytes."""

    sync_ok: bool
    status: Status
    data: bytes


class ReplyError(Exception):
    pass


def decode_miso(miso):
    miso = bytes(miso)
    if len(miso) < 2:
        raise ReplyError("a reply holds at least the sync and status bytes")
    return Reply(sync_ok=miso[0] == SYNC, status=decode_status(miso[1]), data=miso[2:])


def _ready_data(reply, count_bytes):
    if not reply.sync_ok:
        raise ReplyError("MISO byte 0 is not 0xA5")
    if not reply.status.read_ready:
        raise ReplyError("READ_READY clear, the fetch must be repeated")
    if len(reply.data) < count_bytes:
        raise ReplyError(f"reply holds {len(reply.data)} data bytes, {count_bytes} expected")
    return reply.data[:count_bytes]


def register_words(miso, count):
    """Register words of a fetch reply, most significant byte first."""
    reply = miso if isinstance(miso, Reply) else decode_miso(miso)
    data = _ready_data(reply, 4 * count)
    return [int.from_bytes(data[4 * index:4 * index + 4], "big") for index in range(count)]


def table_words(miso, count):
    """36-bit table words of a fetch reply, five bytes each."""
    reply = miso if isinstance(miso, Reply) else decode_miso(miso)
    data = _ready_data(reply, TABLE_WORD_BYTES * count)
    words = []
    for index in range(count):
        chunk = data[TABLE_WORD_BYTES * index:TABLE_WORD_BYTES * (index + 1)]
        if chunk[0] & 0xF0:
            raise ReplyError(f"table word {index} has bits set above bit 35")
        words.append(int.from_bytes(chunk, "big"))
    return words


# table-builder operations

@dataclass
class Poll:
    """A wait that the testbench carries out between transfers.

    Repeat read then fetch until READ_READY is set and
    (word & mask) == value. wait_idle asks the testbench to wait first until
    the status byte shows TABLE_BUSY and BUSY clear, because DRAIN_STATUS
    still shows the previous drain until the DRAIN_CTRL write that precedes
    the poll has been carried out.
    """

    register: int
    mask: int
    value: int
    wait_idle: bool = True
    read: list = field(default_factory=list)
    fetch: list = field(default_factory=list)

    def satisfied(self, word):
        return (word & self.mask) == self.value


def drain_poll(mask):
    return Poll(register=DRAIN_STATUS, mask=mask, value=mask,
                read=reg_read(DRAIN_STATUS), fetch=fetch_registers(1))


def operations_to_transfers(operations, max_records=RECORDS_PER_TRANSFER):
    """Transfers and polls for a list of table-builder operations.

    Operations and what each becomes:

    * ('write', target, address, data): one table record, batched with its
      neighbours up to max_records per TABLE_WRITE transfer
    * ('drain',): REG_WRITE of 1 to DRAIN_CTRL
    * ('wait_retire',): a Poll of DRAIN_STATUS bit 1
    * ('wait_lookup',): a Poll of DRAIN_STATUS bit 0
    * ('free', ...): a Poll of DRAIN_STATUS bit 0, once after each drain, so
      that no freed word is written again before every lookup that could
      still read it has ended

    The result is a list whose items are either a transfer (list of bytes)
    or a Poll. A wait or free without a drain before it is an error, because
    DRAIN_STATUS would then show a drain that is not the one asked for.
    """
    _check(1 <= max_records <= (COMMAND_RING - 1) // 8,
           f"max_records must be 1 to {(COMMAND_RING - 1) // 8}")
    steps = []
    batch = []
    drained = False
    freed = False

    def flush():
        if batch:
            steps.append(table_write(batch))
            batch.clear()

    for operation in operations:
        kind = operation[0]
        if kind == "write":
            _, target, address, data = operation
            batch.append((target, address, data))
            if len(batch) == max_records:
                flush()
            continue

        flush()
        if kind == "drain":
            steps.append(reg_write(DRAIN_CTRL, [1]))
            drained = True
            freed = False
        elif kind in ("wait_retire", "wait_lookup", "free"):
            _check(drained, f"{kind} without a drain before it")
            if kind == "wait_retire":
                steps.append(drain_poll(DRAIN_RETIRE_DONE))
            elif kind == "wait_lookup" or not freed:
                steps.append(drain_poll(DRAIN_LOOKUP_DONE))
                freed = True
        else:
            raise ValueError(f"unknown table operation {operation!r}")

    flush()
    return steps
