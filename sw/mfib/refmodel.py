"""Reference model of the multicast router, written from the specification.

The model predicts, frame by frame, what the router transmits, what it punts
to the host and what its counters and registers read. It knows nothing of
the RTL's cycles, so it gives no order between frames of different ingress
ports on one egress port (see check_order).

Tables are held as three dicts of 36-bit words keyed by address: top
(0 to 4095), bank_a and bank_b (20-bit addresses). A word that was never
written is absent. The top level holds zeros after configuration, so an
unwritten top-level word reads as an empty node. An unwritten bank word
raises TableError, because the SRAM contents are undefined at power-up and
such a read in the RTL would return whatever the memory held.
"""

from dataclasses import dataclass, field, replace

from mfib import packets, spi

# reason codes
FWD = 0
FWD_EMPTY = 1
PUNT_IGMP = 2
PUNT_PIM = 3
PUNT_LINK_LOCAL = 4
PUNT_OPTIONS = 5
PUNT_RPF = 6
PUNT_NO_ROUTE = 7
ENTRY_DROP = 8
BAD_FCS = 9
RUNT = 10
GIANT = 11
NON_IPV4 = 12
UNICAST = 13
BAD_DA = 14
HDR_CSUM = 15
TTL = 16
BAD_LENGTH = 17
LOOKUP_ABORT = 18
NO_CONTEXT = 19
NO_BUFFER = 20
RX_ABORT = 21
FIFO_OVERFLOW = 22
# parser-only markers, never counted
LOOKUP_BAD_LENGTH = 25
LOOKUP = 31

REASON_NAMES = {
    FWD: "FWD", FWD_EMPTY: "FWD_EMPTY", PUNT_IGMP: "PUNT_IGMP",
    PUNT_PIM: "PUNT_PIM", PUNT_LINK_LOCAL: "PUNT_LINK_LOCAL",
    PUNT_OPTIONS: "PUNT_OPTIONS", PUNT_RPF: "PUNT_RPF",
    PUNT_NO_ROUTE: "PUNT_NO_ROUTE", ENTRY_DROP: "ENTRY_DROP",
    BAD_FCS: "BAD_FCS", RUNT: "RUNT", GIANT: "GIANT", NON_IPV4: "NON_IPV4",
    UNICAST: "UNICAST", BAD_DA: "BAD_DA", HDR_CSUM: "HDR_CSUM", TTL: "TTL",
    BAD_LENGTH: "BAD_LENGTH", LOOKUP_ABORT: "LOOKUP_ABORT",
    NO_CONTEXT: "NO_CONTEXT", NO_BUFFER: "NO_BUFFER", RX_ABORT: "RX_ABORT",
    FIFO_OVERFLOW: "FIFO_OVERFLOW", LOOKUP_BAD_LENGTH: "LOOKUP_BAD_LENGTH",
    LOOKUP: "LOOKUP",
}

PUNTED_REASONS = {PUNT_IGMP, PUNT_PIM, PUNT_LINK_LOCAL, PUNT_OPTIONS, PUNT_RPF, PUNT_NO_ROUTE}

# lookup result kinds
KIND_CODES = {"FWD": 0, "RPF_FAIL": 1, "NO_ROUTE": 2, "ENTRY_DROP": 3, "ABORT": 4}
KIND_REASONS = {"RPF_FAIL": PUNT_RPF, "NO_ROUTE": PUNT_NO_ROUTE,
                "ENTRY_DROP": ENTRY_DROP, "ABORT": LOOKUP_ABORT}

PORTS = 8
TOP_WORDS = 4096
ADDRESS_MASK = 0xFFFFF
WORD_MASK = (1 << 36) - 1
MIN_FRAME = 64
MAX_FRAME = 1518
# a frame sends its key when its header class is lookup and it has a byte 63
KEY_BYTES = 64
# the key stage takes a port's keys at least 80 clk_core cycles apart, and
# the parser presents a key from the cycle after its due cycle
CORE_NS = 8
KEY_SPACING_NS = 80 * CORE_NS
KEY_PRESENT_NS = CORE_NS
# the lookup end offers a key two cycles after the stage took it, and the
# stage takes again three cycles after the lookup unit took its key
KEY_ARRIVE_NS = 2 * CORE_NS
KEY_RETURN_NS = 3 * CORE_NS
MAX_COUNTED = 65535
CELL_BYTES = 32
PUNT_TICK_NS = 1024

STATUSES = ("ok", "rx_er", "abort", "overflow", "no_buffer", "no_context", "key_busy",
            "lookup_abort")


class TableError(Exception):
    """A lookup met a word that the builder should never have left."""


# filter registers

BOUNDARIES = 4
ADMIN_SCOPE_OCTET = 239
THRESHOLD_BITS = 0xFF
BOUNDARY_BITS = 0xFF1F00FF


# table words

def node_word(bitmap, base):
    if not (0 <= bitmap <= 0xFFFF and 0 <= base <= ADDRESS_MASK):
        raise ValueError("node bitmap is 16 bits and base 20 bits")
    return (bitmap << 20) | base


def record_words(star_valid, star_ptr, root):
    """The two words of a group record; root is a node word."""
    if not 0 <= star_ptr <= ADDRESS_MASK:
        raise ValueError("star_ptr is 20 bits")
    return [(int(bool(star_valid)) << 20) | star_ptr, root]


def entry_word(iif, oif, forward=True, punt_copy=False, drop=False, valid=True):
    if not (0 <= iif < PORTS and 0 <= oif <= 0xFF):
        raise ValueError("iif is 3 bits and oif 8 bits")
    return ((int(bool(valid)) << 35) | (iif << 32) | (oif << 24)
            | (int(bool(forward)) << 23) | (int(bool(punt_copy)) << 22)
            | (int(bool(drop)) << 21))


def decode_entry(word):
    return {
        "valid": bool(word >> 35 & 1), "iif": word >> 32 & 7,
        "oif": word >> 24 & 0xFF, "forward": bool(word >> 23 & 1),
        "punt_copy": bool(word >> 22 & 1), "drop": bool(word >> 21 & 1),
    }


def child_address(node, nibble, size=1):
    """Address of the child for nibble, or None when its bitmap bit is clear.

    The sum is returned unwrapped, so a caller can see a base that runs past
    the end of the bank.
    """
    bitmap = node >> 20 & 0xFFFF
    if not bitmap >> nibble & 1:
        return None
    below = bin(bitmap & ((1 << nibble) - 1)).count("1")
    return (node & ADDRESS_MASK) + size * below


class Tables:
    """Top level and both banks, as dicts of written words."""

    def __init__(self, top=None, bank_a=None, bank_b=None):
        self.top = dict(top or {})
        self.bank_a = dict(bank_a or {})
        self.bank_b = dict(bank_b or {})

    def memory(self, target):
        return {spi.TARGET_A: self.bank_a, spi.TARGET_B: self.bank_b,
                spi.TARGET_TOP: self.top}[target]

    def write(self, target, address, data):
        limit = TOP_WORDS - 1 if target == spi.TARGET_TOP else ADDRESS_MASK
        if not 0 <= address <= limit:
            raise ValueError(f"address {address:#x} out of range for target {target}")
        if not 0 <= data <= WORD_MASK:
            raise ValueError(f"table word out of range: {data:#x}")
        self.memory(target)[address] = data

    def copy(self):
        return Tables(self.top, self.bank_a, self.bank_b)


@dataclass
class LookupResult:
    """Outcome of one lookup, with every table read it made.

    star, punt_copy, forward and oif are the entry's bits (oif as stored,
    with the incoming port still in it). The specification fixes them only
    for FWD, RPF_FAIL and ENTRY_DROP, so for NO_ROUTE the model gives
    False and 0 except star, which tells whether the entry read, if any, was
    the (*,G) entry. entry_address is None when no entry was read.

    After filter_result, oif is the list that the filters leave, and
    scope_removed and ttl_removed are the copies that they took away and
    that SCOPE_DROP and TTL_DROP count. A frame that enters through a
    boundary has kind RPF_FAIL with scope_in set and its other fields as the
    lookup gave them.
    """

    port: int
    kind: str
    star: bool = False
    punt_copy: bool = False
    forward: bool = False
    oif: int = 0
    entry_address: int = None
    reads_a: int = 0
    reads_b: int = 0
    addresses_a: list = field(default_factory=list)
    addresses_b: list = field(default_factory=list)
    top_index: int = None
    scope_in: bool = False
    scope_removed: int = 0
    ttl_removed: int = 0

    @property
    def out_ports(self):
        """Ports that get a forwarded copy."""
        if self.kind != "FWD" or not self.forward:
            return 0
        return self.oif & ~(1 << self.port) & 0xFF

    @property
    def reason(self):
        """Reason code that the frame retires with."""
        if self.kind == "FWD":
            return FWD if self.out_ports or self.punt_copy else FWD_EMPTY
        return KIND_REASONS[self.kind]

    def result_word(self, seq=0):
        """The 20-bit lookup result word of the specification."""
        return ((self.port << 17) | (seq << 14) | (KIND_CODES[self.kind] << 11)
                | (int(self.star) << 10) | (int(self.punt_copy) << 9)
                | (int(self.forward) << 8) | self.oif)


def boundary_fields(word):
    """(range, prefix length as used, port mask) of a SCOPE_BOUNDARY word."""
    length = min(max(word >> 16 & 0x1F, 8), 16)
    return word & 0xFF, length, word >> 24 & 0xFF


def boundary_covers(word, group):
    """Whether the boundary covers the group; group may be the address or G alone."""
    scope, length, ports = boundary_fields(word)
    group = group & 0x0FFFFFFF | 0xE0000000
    if not ports or group >> 24 != ADMIN_SCOPE_OCTET:
        return False
    mask = 0xFF << (16 - length) & 0xFF
    return (group >> 16 ^ scope) & mask == 0


def boundary_ports(boundaries, group):
    """Union of the port masks of every boundary that covers the group."""
    ports = 0
    for word in boundaries:
        if boundary_covers(word, group):
            ports |= boundary_fields(word)[2]
    return ports


def threshold_ports(thresholds, ttl):
    """Ports whose TTL threshold exceeds the received TTL."""
    return sum(1 << port for port, threshold in enumerate(thresholds) if threshold > ttl)


def filter_result(result, ttl, group, thresholds, boundaries):
    """The lookup result as the filter stage passes it on.

    Only FWD is filtered. A frame whose incoming port bounds the scope of
    its group becomes RPF_FAIL. Otherwise the boundary ports and the ports
    whose threshold exceeds the TTL leave oif, and the copies that they
    remove are recorded for the counters: a port that both filters remove
    counts as removed by the boundary. There are no copies to remove, and
    nothing is counted, where forward is clear or for the incoming port.
    """
    if result.kind != "FWD":
        return replace(result)
    bounded = boundary_ports(boundaries, group)
    if bounded >> result.port & 1:
        return replace(result, kind="RPF_FAIL", scope_in=True)
    blocked = threshold_ports(thresholds, ttl)
    copies = result.oif & ~(1 << result.port) & 0xFF if result.forward else 0
    return replace(result, oif=result.oif & ~(bounded | blocked) & 0xFF,
                   scope_removed=copies & bounded, ttl_removed=copies & blocked & ~bounded)


class _Walk:
    def __init__(self, tables, strict):
        self.tables = tables
        self.strict = strict
        self.addresses_a = []
        self.addresses_b = []

    def _read(self, memory, name, address):
        if address not in memory:
            raise TableError(f"{name} word {address:#x} read but never written")
        return memory[address]

    def top(self, index):
        return self.tables.top.get(index, 0)

    def bank_a(self, address):
        self.addresses_a.append(address)
        return self._read(self.tables.bank_a, "bank A", address)

    def bank_b(self, address):
        self.addresses_b.append(address)
        return self._read(self.tables.bank_b, "bank B", address)

    def child(self, node, nibble, size=1):
        address = child_address(node, nibble, size)
        if address is None:
            return None
        if address > ADDRESS_MASK:
            if self.strict:
                raise TableError(f"child address {address:#x} runs past the bank")
            address &= ADDRESS_MASK
        if address == 0 and self.strict:
            raise TableError("child at the null pointer")
        return address

    def result(self, port, kind, **fields):
        return LookupResult(port=port, kind=kind,
                            reads_a=len(self.addresses_a), reads_b=len(self.addresses_b),
                            addresses_a=list(self.addresses_a),
                            addresses_b=list(self.addresses_b), **fields)


def lookup(tables, port, src, group, strict=True):
    """Walk the tables for key (port, S, G) as the lookup procedure says.

    group may be the whole IPv4 group address or G alone, since only its
    low 28 bits are used. With strict set, reserved bits that are not zero,
    a child at address 0 or past the end of a bank, and a star_ptr of 0 with
    star_valid set raise TableError. Without it, they are used as the RTL
    would use them. An unwritten word always raises.
    """
    walk = _Walk(tables, strict)
    key = group & 0x0FFFFFFF
    top_index = key >> 16

    def nibble(value, shift):
        return value >> shift & 0xF

    def no_route(**fields):
        return walk.result(port, "NO_ROUTE", top_index=top_index, **fields)

    # group trie
    address = walk.child(walk.top(top_index), nibble(key, 12))
    if address is None:
        return no_route()
    for shift in (8, 4, 0):
        address = walk.child(walk.bank_a(address), nibble(key, shift), 2 if shift == 0 else 1)
        if address is None:
            return no_route()

    # group record
    head = walk.bank_a(address)
    root = walk.bank_a(address + 1)
    if strict and head >> 21:
        raise TableError(f"group record at {address:#x} has reserved bits set")
    star_valid = bool(head >> 20 & 1)
    star_ptr = head & ADDRESS_MASK
    if strict and star_valid and star_ptr == 0:
        raise TableError(f"group record at {address:#x} has a null star_ptr")

    # source trie
    entry_address = None
    address = walk.child(root, nibble(src, 28))
    if address is not None:
        address = walk.child(walk.bank_a(address), nibble(src, 24))
    if address is not None:
        for shift in (20, 16, 12, 8, 4, 0):
            address = walk.child(walk.bank_b(address), nibble(src, shift))
            if address is None:
                break
        entry_address = address

    # entry
    star = entry_address is None
    if star:
        if not star_valid:
            return no_route()
        entry_address = star_ptr
    word = walk.bank_b(entry_address)
    entry = decode_entry(word)
    if strict and word & 0x1FFFFF:
        raise TableError(f"entry at {entry_address:#x} has reserved bits set")
    if not entry["valid"]:
        return no_route(star=star, entry_address=entry_address)
    if entry["drop"]:
        kind = "ENTRY_DROP"
    elif entry["iif"] != port:
        kind = "RPF_FAIL"
    else:
        kind = "FWD"
    return walk.result(port, kind, star=star, punt_copy=entry["punt_copy"],
                       forward=entry["forward"], oif=entry["oif"],
                       entry_address=entry_address, top_index=top_index)


# frame classes

def mac_error(frame, status="ok"):
    """Frame-level error in priority order, or None.

    status is what the receive side reported: "abort" (RX_ABORT),
    "overflow" (FIFO_OVERFLOW), "rx_er" (RX_ER during the frame, BAD_FCS) or
    "no_buffer" (NO_BUFFER). Runt, giant and FCS errors are found from the
    bytes.
    """
    if status not in STATUSES:
        raise ValueError(f"unknown receive status {status!r}")
    if status == "abort":
        return RX_ABORT
    if status == "overflow":
        return FIFO_OVERFLOW
    if status == "rx_er" or not packets.fcs_ok(frame):
        return BAD_FCS
    if len(frame) < MIN_FRAME:
        return RUNT
    if len(frame) > MAX_FRAME:
        return GIANT
    if status == "no_buffer":
        return NO_BUFFER
    return None


def parser_class(frame):
    """Class that the parser gives from the headers alone, or LOOKUP."""
    frame = bytes(frame)
    if len(frame) < 15 or frame[12:14] != b"\x08\x00" or frame[14] >> 4 != 4:
        return NON_IPV4
    if not frame[0] & 1 or frame[0:6] == packets.BROADCAST_MAC:
        return UNICAST

    ihl = frame[14] & 0xF
    total_length = int.from_bytes(frame[16:18], "big") if len(frame) >= 18 else 0
    if ihl < 5 or total_length < ihl * 4 or len(frame) < 14 + total_length + 4:
        return BAD_LENGTH
    if packets.ones_sum(frame[14:14 + ihl * 4]) != 0xFFFF:
        return HDR_CSUM

    ttl = frame[22]
    proto = frame[23]
    group = int.from_bytes(frame[30:34], "big")
    if group >> 28 != 0xE or frame[0:6] != packets.mcast_mac(group):
        return BAD_DA
    if proto == packets.PROTO_IGMP:
        return PUNT_IGMP
    if proto == packets.PROTO_PIM:
        return PUNT_PIM
    if group >> 8 == 0xE00000:
        return PUNT_LINK_LOCAL
    if ttl <= 1:
        return TTL
    if ihl > 5:
        return PUNT_OPTIONS
    return LOOKUP


def key_sent(frame, status="ok"):
    """Whether the parser sent the frame's key, from its header and length.

    The key is due after byte 63, before the frame's FCS and end are known,
    so a frame of 64 bytes or more later dropped for a MAC error or the
    length rule of BAD_LENGTH still has its lookup. A shorter frame sends no
    key whatever its header holds.
    """
    if status in ("no_context", "key_busy") or len(frame) < KEY_BYTES:
        return False
    frame = bytes(frame)
    padded = frame + bytes(max(0, 14 + int.from_bytes(frame[16:18], "big") + 4 - len(frame)))
    return parser_class(padded) == LOOKUP


def classify(frame, status="ok"):
    """Reason code of a received frame, or LOOKUP when it goes to lookup.

    A "no_context" status is a frame refused for want of a slot. It gives
    NO_CONTEXT whatever the frame holds, because such a frame is never
    stored or checked. A "key_busy" status is a frame that took a slot but
    whose key was due while the parser still held an earlier one. It gives
    NO_CONTEXT only where the frame would otherwise go to lookup, because
    MAC errors and parser classes come first. "lookup_abort" only matters
    once a lookup has been made and is treated here as "ok".
    """
    if status == "no_context":
        return NO_CONTEXT
    error = mac_error(frame, "ok" if status in ("lookup_abort", "key_busy") else status)
    if error is not None:
        return error
    reason = parser_class(frame)
    if status == "key_busy" and reason == LOOKUP:
        return NO_CONTEXT
    return reason


class KeyRule:
    """The key rule of one port, from the due times of its keys.

    A key is due at a time given by the caller, in ns. The parser refuses a
    key that is due while it still holds the port's previous key. The key
    stage takes that key no sooner than the cycle after it was due, no
    sooner than KEY_SPACING_NS after its own previous take, and no sooner
    than KEY_RETURN_NS after the lookup unit took the stage's previous key.
    The lookup unit takes a key KEY_ARRIVE_NS after the stage took it, or,
    when that falls in one of the stalls given, at any time up to the
    stall's end.

    The due times seen through the receive crossing move by a cycle or two
    against the wire, so a key whose margin lies within tolerance_ns of the
    boundary may go either way. The state is kept as a few branches, each
    with an interval of possible times of the stage's last take and one of
    the lookup unit's take of that key, and the caller prunes them with
    settle() once it knows what the frame did.
    """

    MAX_BRANCHES = 8

    def __init__(self, tolerance_ns=0, stalls=()):
        self.tolerance_ns = tolerance_ns
        self.stalls = sorted(stalls)
        never = float("-inf")
        self.branches = [(never, never, never, never)]
        self.wait_ns = 0
        self._pending = None

    def _taken(self, due_ns, branch):
        take_low, take_high, lookup_low, lookup_high = branch
        low = max(due_ns + KEY_PRESENT_NS, take_low + KEY_SPACING_NS, lookup_low + KEY_RETURN_NS)
        high = max(due_ns + KEY_PRESENT_NS, take_high + KEY_SPACING_NS,
                   lookup_high + KEY_RETURN_NS)
        arrive_low, arrive_high = low + KEY_ARRIVE_NS, high + KEY_ARRIVE_NS
        for begin, finish in self.stalls:
            if begin <= arrive_high and arrive_low <= finish:
                arrive_high = max(arrive_high, finish)
        return (low, high, arrive_low, arrive_high)

    def offer(self, due_ns):
        """The outcomes that a key due at due_ns can have: a subset of {"sent", "refused"}.

        wait_ns is then the longest that a sent key can wait in the parser
        beyond the cycle after its due cycle.
        """
        sent, refused = [], []
        for take_low, take_high, lookup_low, lookup_high in self.branches:
            # each outcome bounds the take of the key before
            if take_low - due_ns <= self.tolerance_ns:
                sent.append(self._taken(due_ns, (take_low, min(take_high, due_ns + self.tolerance_ns),
                                                 lookup_low, lookup_high)))
            if take_high - due_ns > -self.tolerance_ns:
                refused.append((max(take_low, due_ns - self.tolerance_ns), take_high,
                                lookup_low, lookup_high))
        self._pending = {"sent": sent, "refused": refused}
        self.wait_ns = max([branch[1] - due_ns - KEY_PRESENT_NS for branch in sent] + [0])
        outcomes = {outcome for outcome, branches in self._pending.items() if branches}
        self._pending["skipped"] = list(self.branches)
        return outcomes

    def settle(self, outcomes=None):
        """Keep the branches of the outcomes given after offer(), both by default.

        "skipped" keeps the state from before the offer, for a frame that
        never reached the rule, such as one refused for want of a slot.
        """
        pending, self._pending = self._pending, None
        if pending is None:
            raise ValueError("settle() without offer()")
        outcomes = {"sent", "refused"} if outcomes is None else set(outcomes)
        branches = sorted({branch for outcome in outcomes for branch in pending.get(outcome, ())})
        if not branches:
            raise ValueError(f"no branch gives {sorted(outcomes)}")
        if len(branches) > self.MAX_BRANCHES:
            branches = [tuple(min(values) if number % 2 == 0 else max(values)
                              for number, values in enumerate(zip(*branches)))]
        self.branches = branches


def key_outcomes(due_times_ns, tolerance_ns=0, stalls=()):
    """Outcome sets of keys due at the times given, with every branch kept."""
    rule = KeyRule(tolerance_ns, stalls)
    outcomes = []
    for due in due_times_ns:
        outcomes.append(rule.offer(due))
        rule.settle()
    return outcomes


# egress rewrite

def _ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def rewrite(frame, port_mac):
    """Frame as transmitted by an egress port, from the frame as received.

    The source MAC becomes port_mac, the TTL is decremented, the header
    checksum is updated as in RFC 1624 (HC' = ~(~HC + ~m + m')) and a new
    FCS replaces the received one.
    """
    body = bytearray(frame[:-4])
    if len(body) < 34:
        raise ValueError("frame too short to rewrite")
    if body[22] == 0:
        raise ValueError("a frame with TTL 0 is never forwarded")
    body[6:12] = packets.mac(port_mac)
    old_word = int.from_bytes(body[22:24], "big")
    body[22] -= 1
    new_word = int.from_bytes(body[22:24], "big")
    checksum = int.from_bytes(body[24:26], "big")
    total = _ones_add(_ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF), new_word)
    body[24:26] = (~total & 0xFFFF).to_bytes(2, "big")
    return packets.with_fcs(body)


# router

class Sent(bytes):
    """A frame expected on an egress port, tagged with where it came from.

    ingress is the receive port, or "host" for a host frame. index is the
    frame's position in Router.log, or its number among host frames.
    source and group are the frame's S and G, or None for a host frame that
    is not IPv4.
    """

    def __new__(cls, data, ingress, index, source=None, group=None):
        sent = super().__new__(cls, data)
        sent.ingress = ingress
        sent.index = index
        sent.source = source
        sent.group = group
        return sent

    def flow(self):
        return (self.ingress, self.source, self.group)


@dataclass
class FrameRecord:
    """What the model did with one received frame."""

    index: int
    port: int
    time_ns: int
    status: str
    reason: int
    length: int
    lookup: LookupResult = None
    out_ports: int = 0
    punted: bool = False
    punt_rate_dropped: bool = False


class Router:
    """The router as seen at its ports and registers.

    Usage: configure, then give every received frame to receive() in
    arrival order, together with table writes (table_write or
    apply_operations) and host frames (host_transmit) at the points where
    the testbench made them. A table change applies to every frame given
    after it. Results:

    * egress[p]: frames transmitted on port p (Sent objects, with FCS), in
      the order of the frames that caused them
    * cut[p]: copies for port p that a core reset stopped before they left
      whole, in the buffer or on the wire. They are not sent and count in
      neither TX_FRAMES nor TX_BYTES.
    * punts: (port, reason, frame) of every frame placed in the punt
      memory, frame as received with its FCS
    * RX_REASON[p][r], RX_BYTES[p], TX_FRAMES[p], TX_BYTES[p],
      ADMIT_DROP[p], SCOPE_IN[p], TTL_DROP[p], SCOPE_DROP[p],
      PUNT_ADMIT_DROP, PUNT_RATE_DROP, PUNT_FRAMES, HOST_TX_FRAMES,
      LOOKUPS[engine]: the counters, unwrapped
    * registers(): the expected register values by address
    * log: a FrameRecord per received frame

    Times are in ns from the reset pin and must not decrease. time_ns of a
    received frame is when its last byte was received. The punt token
    bucket is checked at time_ns + punt_latency_ns, with a tick of
    PUNT_RATE bytes at every whole multiple of 1,024 ns. The bucket is full
    after the reset pin and is cut to PUNT_BURST when that is lowered.

    Not predicted by the model:

    * admission. The only mode is "unlimited": every copy is admitted and
      ADMIT_DROP and PUNT_ADMIT_DROP stay 0. Queue depths depend on egress
      timing, so a test that congests a port must check its drops against
      bounds of its own.
    * NO_CONTEXT, NO_BUFFER, RX_ABORT, FIFO_OVERFLOW and LOOKUP_ABORT,
      which depend on timing or resets. The caller gives them as the
      frame's status.
    * the order of frames from different ingress ports on one egress port,
      or in the punt memory.
    * the exact time that a punted frame reaches the head of the punt
      queue, so a frame within one tick of a token boundary can go either
      way, and a full punt memory (the host is assumed to keep it empty).
    * which frames a table write overtakes when it lands while their
      lookups are in flight, or which frames a filter register write
      reaches within t_FILTER of their keys.
    * HOST_STATUS, DOMAIN_STATUS, COUNTER_HI, MDIO, PUNT_STATUS and
      PUNT_DATA, and the effect of resets other than the reset pin.
    * which copies a core reset stops before they leave whole. The caller
      gives them as cut_ports of receive() and host_transmit().
    """

    def __init__(self, tables=None, port_mac=None, admit_shift=1, admit_reserve=96,
                 punt_rate=0x80, punt_burst=0x2000, admission="unlimited",
                 punt_latency_ns=0, ttl_threshold=None, scope_boundary=None,
                 key_tolerance_ns=0):
        self.tables = Tables()
        self.key_rules = [KeyRule(key_tolerance_ns) for _ in range(PORTS)]
        self.port_mac = [bytes(6)] * PORTS
        self.ttl_threshold = [0] * PORTS
        self.scope_boundary = [0] * BOUNDARIES
        self.admit_shift = admit_shift
        self.admit_reserve = admit_reserve
        self.punt_rate = punt_rate
        self.punt_burst = punt_burst
        self.admission = admission
        self.punt_latency_ns = punt_latency_ns
        self.egress = [[] for _ in range(PORTS)]
        self.cut = [[] for _ in range(PORTS)]
        self.punts = []
        self.log = []
        self.table_accesses = 0
        self._host_frames = 0
        self._time = 0
        self._tokens = punt_burst
        self._tick = 0
        self.clear_counters()
        self.configure(tables=tables, port_mac=port_mac, admit_shift=admit_shift,
                       admit_reserve=admit_reserve, punt_rate=punt_rate,
                       punt_burst=punt_burst, admission=admission,
                       ttl_threshold=ttl_threshold, scope_boundary=scope_boundary)

    def configure(self, port_mac=None, admit_shift=None, admit_reserve=None,
                  punt_rate=None, punt_burst=None, tables=None, admission=None,
                  ttl_threshold=None, scope_boundary=None):
        """Set what the host configures. Arguments left as None keep their value.

        tables replaces the whole table contents without counting table
        accesses (a preload). port_mac is a list of eight MAC addresses.
        ttl_threshold (eight values) and scope_boundary (four words) are
        register words, of which only the bits that the registers hold are
        kept.
        """
        if ttl_threshold is not None:
            if len(ttl_threshold) != PORTS:
                raise ValueError("ttl_threshold needs eight values")
            for port, word in enumerate(ttl_threshold):
                self.register_write(spi.ttl_threshold(port), word)
        if scope_boundary is not None:
            if len(scope_boundary) != BOUNDARIES:
                raise ValueError("scope_boundary needs four words")
            for index, word in enumerate(scope_boundary):
                self.register_write(spi.scope_boundary(index), word)
        if port_mac is not None:
            if len(port_mac) != PORTS:
                raise ValueError("port_mac needs eight addresses")
            self.port_mac = [packets.mac(address) for address in port_mac]
        if admit_shift is not None:
            if not 0 <= admit_shift <= 15:
                raise ValueError("ADMIT_CTRL.shift is 4 bits")
            self.admit_shift = admit_shift
        if admit_reserve is not None:
            if not 0 <= admit_reserve <= 255:
                raise ValueError("ADMIT_CTRL.reserve is 8 bits")
            self.admit_reserve = admit_reserve
        if punt_rate is not None:
            if not 0 <= punt_rate <= 0xFFFF:
                raise ValueError("PUNT_RATE is 16 bits")
            self.punt_rate = punt_rate
        if punt_burst is not None:
            if not 0 <= punt_burst <= 0xFFFFFF:
                raise ValueError("PUNT_BURST is 24 bits")
            self.punt_burst = punt_burst
            self._tokens = min(self._tokens, punt_burst)
        if tables is not None:
            self.tables = tables if isinstance(tables, Tables) else Tables(
                tables.top, tables.bank_a, tables.bank_b)
        if admission is not None:
            if admission != "unlimited":
                raise ValueError(f"admission mode {admission!r} is not modelled")
            self.admission = admission

    def clear_counters(self):
        """COUNTER_CTRL bit 0, or the reset pin."""
        self.RX_REASON = [[0] * 23 for _ in range(PORTS)]
        self.RX_BYTES = [0] * PORTS
        self.TX_FRAMES = [0] * PORTS
        self.TX_BYTES = [0] * PORTS
        self.ADMIT_DROP = [0] * PORTS
        self.SCOPE_IN = [0] * PORTS
        self.TTL_DROP = [0] * PORTS
        self.SCOPE_DROP = [0] * PORTS
        self.PUNT_ADMIT_DROP = 0
        self.PUNT_RATE_DROP = 0
        self.PUNT_FRAMES = 0
        self.HOST_TX_FRAMES = 0
        self.LOOKUPS = [0, 0]

    def register_write(self, address, word):
        """A host write to a filter register; unlisted bits are dropped."""
        if not 0 <= word <= 0xFFFFFFFF:
            raise ValueError(f"register word out of range: {word:#x}")
        if spi.ttl_threshold(0) <= address < spi.ttl_threshold(PORTS):
            self.ttl_threshold[address - spi.ttl_threshold(0)] = word & THRESHOLD_BITS
        elif spi.scope_boundary(0) <= address < spi.scope_boundary(BOUNDARIES):
            self.scope_boundary[address - spi.scope_boundary(0)] = word & BOUNDARY_BITS
        else:
            raise ValueError(f"register {address:#06x} is not modelled as a write")

    def reset_filters(self):
        """The reset values, which filter nothing."""
        self.ttl_threshold = [0] * PORTS
        self.scope_boundary = [0] * BOUNDARIES

    # tables

    def table_write(self, target, address, data):
        """A host table write, counted in TABLE_STATUS."""
        self.tables.write(target, address, data)
        self.table_accesses += 1

    def apply_operations(self, operations):
        """Apply the writes of a list of table-builder operations.

        Drains, waits and frees change nothing in the model.
        """
        for operation in operations:
            if operation[0] == "write":
                self.table_write(*operation[1:])
            elif operation[0] not in ("drain", "wait_retire", "wait_lookup", "free"):
                raise ValueError(f"unknown table operation {operation!r}")

    # traffic

    def _advance(self, time_ns):
        if time_ns < self._time:
            raise ValueError(f"time went back from {self._time} to {time_ns} ns")
        self._time = time_ns

    def _send(self, port, data, ingress, index, source, group, cut=False):
        sent = Sent(data, ingress, index, source, group)
        if cut:
            self.cut[port].append(sent)
            return
        self.egress[port].append(sent)
        self.TX_FRAMES[port] += 1
        self.TX_BYTES[port] += len(sent)

    @staticmethod
    def _cut_mask(cut_ports):
        if not 0 <= cut_ports <= 0xFF:
            raise ValueError("cut_ports is a mask of eight ports")
        return cut_ports

    def _punt(self, port, reason, frame, time_ns):
        tick = (time_ns + self.punt_latency_ns) // PUNT_TICK_NS
        if tick > self._tick:
            self._tokens = min(self.punt_burst,
                               self._tokens + (tick - self._tick) * self.punt_rate)
            self._tick = tick
        if len(frame) > self._tokens:
            self.PUNT_RATE_DROP += 1
            return False
        self._tokens -= len(frame)
        self.PUNT_FRAMES += 1
        self.punts.append((port, reason, bytes(frame)))
        return True

    def _look_up(self, port, frame):
        """Look the frame up and count the lookup and its filter events."""
        source, group = packets.parse_sg(frame)
        result = filter_result(lookup(self.tables, port, source, group), frame[22],
                               group, self.ttl_threshold, self.scope_boundary)
        self.LOOKUPS[port // 4] += 1
        self.SCOPE_IN[port] += int(result.scope_in)
        for egress_port in range(PORTS):
            self.SCOPE_DROP[egress_port] += result.scope_removed >> egress_port & 1
            self.TTL_DROP[egress_port] += result.ttl_removed >> egress_port & 1
        return source, group, result

    def receive(self, port, frame, time_ns, status="ok", key_due_ns=None, cut_ports=0):
        """Take one received frame and return its FrameRecord.

        frame runs from destination MAC to FCS, as far as it was received.
        status is one of "ok", "rx_er", "abort", "overflow", "no_buffer",
        "no_context", "key_busy" or "lookup_abort" (see classify and
        mac_error). A "no_context" frame took no slot, so its bytes are not
        counted in RX_BYTES, and a frame adds at most MAX_COUNTED bytes.
        With key_due_ns, the time at which the frame's key is due, the port's
        KeyRule decides whether a frame that sends a key gets it taken or is
        given "key_busy"; where both can happen, the key is taken.
        cut_ports is a mask of the egress ports whose copy a core reset
        stopped before it left whole. Such a copy goes to cut[p] and is not
        counted.
        """
        if not 0 <= port < PORTS:
            raise ValueError(f"no port {port}")
        cut_ports = self._cut_mask(cut_ports)
        self._advance(time_ns)
        frame = bytes(frame)
        if key_due_ns is not None and status not in ("no_context", "key_busy") \
                and key_sent(frame, status):
            rule = self.key_rules[port]
            outcomes = rule.offer(key_due_ns)
            outcome = "sent" if "sent" in outcomes else "refused"
            rule.settle({outcome})
            if outcome == "refused":
                status = "key_busy"
        index = len(self.log)
        record = FrameRecord(index=index, port=port, time_ns=time_ns, status=status,
                             reason=classify(frame, status), length=len(frame))
        self.log.append(record)

        if record.reason != LOOKUP and status != "lookup_abort" and key_sent(frame, status):
            self._look_up(port, frame)

        if record.reason == LOOKUP:
            if status == "lookup_abort":
                record.reason = LOOKUP_ABORT
            else:
                source, group, result = self._look_up(port, frame)
                record.lookup = result
                record.reason = result.reason
                record.out_ports = result.out_ports
                for egress_port in range(PORTS):
                    if result.out_ports >> egress_port & 1:
                        self._send(egress_port, rewrite(frame, self.port_mac[egress_port]),
                                   port, index, source, group, cut_ports >> egress_port & 1)
                if result.punt_copy and result.kind == "FWD":
                    record.punted = self._punt(port, FWD, frame, time_ns)
                    record.punt_rate_dropped = not record.punted

        if record.reason in PUNTED_REASONS:
            record.punted = self._punt(port, record.reason, frame, time_ns)
            record.punt_rate_dropped = not record.punted

        self.RX_REASON[port][record.reason] += 1
        if status != "no_context":
            self.RX_BYTES[port] += min(len(frame), MAX_COUNTED)
        return record

    def host_transmit(self, frame, port_mask, time_ns=None, cut_ports=0):
        """A host frame, written without FCS, sent as written to every port of the mask.

        cut_ports is a mask of the ports whose copy a core reset stopped
        before it left whole, as in receive().
        """
        cut_ports = self._cut_mask(cut_ports)
        if time_ns is not None:
            self._advance(time_ns)
        frame = bytes(frame)
        if not 1 <= len(frame) <= MAX_FRAME - 4:
            raise ValueError("a host frame holds 1 to 1,514 bytes without FCS")
        if not 0 <= port_mask <= 0xFF:
            raise ValueError("the port mask is 8 bits")
        self.HOST_TX_FRAMES += 1
        index = self._host_frames
        self._host_frames += 1
        sg = packets.parse_sg(frame) or (None, None)
        for port in range(PORTS):
            if port_mask >> port & 1:
                self._send(port, packets.with_fcs(frame), "host", index, *sg,
                           cut=cut_ports >> port & 1)

    # registers

    def registers(self):
        """Expected register values by address, for the registers the model knows."""
        values = {
            spi.ID: spi.ID_VALUE,
            spi.VERSION: spi.VERSION_VALUE,
            spi.DRAIN_STATUS: spi.DRAIN_LOOKUP_DONE | spi.DRAIN_RETIRE_DONE,
            spi.TABLE_STATUS: (self.table_accesses & 0xFFFF) << 16,
            spi.ADMIT_CTRL: (self.admit_reserve << 8) | self.admit_shift,
            spi.PUNT_RATE: self.punt_rate,
            spi.PUNT_BURST: self.punt_burst,
            spi.HOST_TX_STATUS: 0,
            spi.PUNT_ADMIT_DROP: self.PUNT_ADMIT_DROP & 0xFFFFFFFF,
            spi.PUNT_RATE_DROP: self.PUNT_RATE_DROP & 0xFFFFFFFF,
            spi.PUNT_FRAMES: self.PUNT_FRAMES & 0xFFFFFFFF,
            spi.HOST_TX_FRAMES: self.HOST_TX_FRAMES & 0xFFFFFFFF,
        }
        for engine in range(2):
            values[spi.lookups(engine)] = self.LOOKUPS[engine] & 0xFFFFFFFF
        for port in range(PORTS):
            address = int.from_bytes(self.port_mac[port], "big")
            values[spi.port_mac_hi(port)] = address >> 32
            values[spi.port_mac_lo(port)] = address & 0xFFFFFFFF
            for reason in range(23):
                values[spi.rx_reason(port, reason)] = self.RX_REASON[port][reason] & 0xFFFFFFFF
            for low, count in ((spi.rx_bytes(port), self.RX_BYTES[port]),
                               (spi.tx_bytes(port), self.TX_BYTES[port])):
                values[low] = count & 0xFFFFFFFF
                values[low + 1] = count >> 32 & 0xFFFFFFFF
            values[spi.tx_frames(port)] = self.TX_FRAMES[port] & 0xFFFFFFFF
            values[spi.admit_drop(port)] = self.ADMIT_DROP[port] & 0xFFFFFFFF
            values[spi.scope_in(port)] = self.SCOPE_IN[port] & 0xFFFFFFFF
            values[spi.ttl_drop(port)] = self.TTL_DROP[port] & 0xFFFFFFFF
            values[spi.scope_drop(port)] = self.SCOPE_DROP[port] & 0xFFFFFFFF
            values[spi.ttl_threshold(port)] = self.ttl_threshold[port]
        for index in range(BOUNDARIES):
            values[spi.scope_boundary(index)] = self.scope_boundary[index]
        return values


# order checking

@dataclass
class PortReport:
    """Differences between the frames seen on one port and those expected.

    violations: (flow, actual position, expected position, position of the
    later-expected frame that was seen before it). missing: expected
    positions never seen. extra: actual positions that match nothing.
    corrupted: (actual position, expected position, differing byte offsets).
    """

    matched: int = 0
    violations: list = field(default_factory=list)
    missing: list = field(default_factory=list)
    extra: list = field(default_factory=list)
    corrupted: list = field(default_factory=list)

    @property
    def ok(self):
        return not (self.violations or self.missing or self.extra or self.corrupted)


@dataclass
class OrderReport:
    ports: dict

    @property
    def ok(self):
        return all(report.ok for report in self.ports.values())

    def __str__(self):
        lines = []
        for port, report in sorted(self.ports.items()):
            lines.append(f"port {port}: {report.matched} matched, "
                         f"{len(report.violations)} out of order, {len(report.missing)} missing, "
                         f"{len(report.extra)} extra, {len(report.corrupted)} corrupted")
            for flow, actual, expected, before in report.violations:
                lines.append(f"  order: frame {actual} (expected {expected}) of flow {flow} "
                             f"came after expected frame {before}")
            for actual, expected, offsets in report.corrupted:
                lines.append(f"  corrupted: frame {actual} against expected {expected}, "
                             f"bytes {offsets[:8]}")
        return "\n".join(lines)


def _flow_of(frame, flow):
    ingress = getattr(frame, "ingress", None)
    if flow == "port":
        return (ingress,)
    sg = (frame.source, frame.group) if isinstance(frame, Sent) else packets.parse_sg(frame)
    return (ingress,) + tuple(sg or (None, None))


def _differences(first, second):
    return [offset for offset in range(len(first)) if first[offset] != second[offset]]


def check_order(actual, expected, flow="sg"):
    """Compare the frames seen on each port with the model's.

    actual and expected map a port (dict key or list index) to its frames in
    the order seen or predicted. Frames are matched by their bytes, the n-th
    copy of identical bytes to the n-th expected one. Among matched frames,
    those of one flow must keep the expected order; flow "sg" is
    (ingress port, S, G) and flow "port" the ingress port alone, which the
    retirement rule also keeps in order. Frames of different flows may
    interleave freely. Expected frames given as plain bytes rather than
    Sent objects have no ingress port, so their flow is (None, S, G).

    An unmatched actual frame is reported as corrupted when an unmatched
    expected frame has the same length and differs from it, FCS aside, in
    at most one byte in eight. It is paired with the closest such frame.
    Every other unmatched actual frame is extra. This is a guess, so an
    extra frame that closely resembles a missing one (the same flow and
    length, a different tag) is reported as one corrupted frame instead.
    """
    if flow not in ("sg", "port"):
        raise ValueError("flow is 'sg' or 'port'")

    def items(frames):
        return frames.items() if isinstance(frames, dict) else enumerate(frames)

    actual = dict(items(actual))
    expected = dict(items(expected))
    reports = {}
    for port in sorted(set(actual) | set(expected)):
        seen = list(actual.get(port, []))
        wanted = list(expected.get(port, []))
        report = PortReport()

        waiting = {}
        for position, frame in enumerate(wanted):
            waiting.setdefault(bytes(frame), []).append(position)
        pairs = []
        unmatched = []
        for position, frame in enumerate(seen):
            queue = waiting.get(bytes(frame))
            if queue:
                pairs.append((position, queue.pop(0)))
            else:
                unmatched.append(position)
        report.matched = len(pairs)

        latest = {}
        for position, wanted_position in pairs:
            key = _flow_of(wanted[wanted_position], flow)
            if key in latest and latest[key] > wanted_position:
                report.violations.append((key, position, wanted_position, latest[key]))
            else:
                latest[key] = wanted_position

        left = sorted(position for queue in waiting.values() for position in queue)
        for position in unmatched:
            frame = bytes(seen[position])
            best = None
            for candidate in left:
                if len(wanted[candidate]) != len(frame):
                    continue
                offsets = _differences(frame, wanted[candidate])
                close = len([offset for offset in offsets if offset < len(frame) - 4])
                if close <= len(frame) // 8 and (best is None or len(offsets) < len(best[1])):
                    best = (candidate, offsets)
            if best is None:
                report.extra.append(position)
            else:
                left.remove(best[0])
                report.corrupted.append((position, best[0], best[1]))
        report.missing = left
        reports[port] = report
    return OrderReport(reports)
