import random
import re
from pathlib import Path

import pytest

from mfib import packets, refmodel, spi
from mfib.refmodel import Tables, TableError, lookup, classify

HOST = "02:00:00:00:00:09"
SOURCE = "10.1.2.3"
GROUP = "239.1.1.1"
PORT_MACS = [f"02:00:00:00:01:{port:02x}" for port in range(8)]
DEFS = Path(__file__).resolve().parents[2] / "rtl" / "include" / "mfib_defs.vh"


# hand-packed words, with the bit positions of the specification's tables

def node(bits, base):
    bitmap = 0
    for bit in bits:
        bitmap |= 1 << bit
    return bitmap << 20 | base


def record(star_valid, star_ptr):
    return star_valid << 20 | star_ptr


def entry(iif, ports, forward=1, punt=0, drop=0, valid=1):
    oif = 0
    for port in ports:
        oif |= 1 << port
    return valid << 35 | iif << 32 | oif << 24 | forward << 23 | punt << 22 | drop << 21


def small_tables():
    """Three groups under one G[3:0] node, written word by word.

    239.1.1.1 has (*,G) at B 0x100 and sources 10.1.2.3 (entry at B 0x300)
    and 10.1.2.4 (invalid entry at B 0x301). 239.1.1.2 has no (*,G) and
    source 10.1.2.3 (entry at B 0x266). 239.1.1.5 has only (*,G) at B 0x101.
    Source 10.1.2.3 is 0x0A010203, so its nibbles are 0 A 0 1 0 2 0 3.
    """
    top = {0xF01: node([0], 0x010), 0xF02: node([], 0)}
    bank_a = {
        0x010: node([1], 0x020),
        0x020: node([0], 0x030),
        0x030: node([1, 2, 5], 0x040),
        # records, two words each
        0x040: record(1, 0x100), 0x041: node([0], 0x050),
        0x042: record(0, 0), 0x043: node([0], 0x058),
        0x044: record(1, 0x101), 0x045: node([], 0),
        # S[27:24] nodes
        0x050: node([0xA], 0x200),
        0x058: node([0xA], 0x260),
    }
    bank_b = {
        0x100: entry(3, [0, 3, 6]),
        0x101: entry(4, [4]),
        0x200: node([0], 0x210),
        0x210: node([1], 0x220),
        0x220: node([0], 0x230),
        0x230: node([2], 0x240),
        0x240: node([0], 0x250),
        0x250: node([3, 4], 0x300),
        0x300: entry(2, [1, 2, 5]),
        0x301: entry(2, [1], valid=0),
        0x260: node([0], 0x261),
        0x261: node([1], 0x262),
        0x262: node([0], 0x263),
        0x263: node([2], 0x264),
        0x264: node([0], 0x265),
        0x265: node([3], 0x266),
        0x266: entry(2, [7], punt=1),
    }
    return Tables(top, bank_a, bank_b)


def ip(text):
    return packets.ip(text)


# shared definitions

def defines():
    text = DEFS.read_text()
    return dict(re.findall(r"`define\s+(MFIB_\w+)\s+(\S+)", text))


def test_reason_codes_match_header():
    found = {name[len("MFIB_RSN_"):]: int(value.split("'d")[1])
             for name, value in defines().items()
             if name.startswith("MFIB_RSN_") and "'d" in value}
    assert len(found) == 25
    for name, code in found.items():
        assert getattr(refmodel, name) == code, name
        assert refmodel.REASON_NAMES[code] == name


def test_kinds_and_fields_match_header():
    values = defines()
    for kind, code in refmodel.KIND_CODES.items():
        assert values[f"MFIB_KIND_{kind}"] == f"3'd{code}"
    assert values["MFIB_NODE_BITMAP"] == "35:20"
    assert values["MFIB_NODE_BASE"] == "19:0"
    assert values["MFIB_REC_STAR_VALID"] == "20"
    assert values["MFIB_ENT_IIF"] == "34:32"
    assert values["MFIB_ENT_OIF"] == "31:24"
    assert [values[f"MFIB_ENT_{name}"] for name in ("VALID", "FORWARD", "PUNT", "DROP")] == \
        ["35", "23", "22", "21"]
    assert values["MFIB_RES_KIND"] == "13:11"


def test_word_encoders():
    assert refmodel.node_word(0x8001, 0x12345) == node([0, 15], 0x12345)
    assert refmodel.record_words(True, 0x100, node([0], 0x50)) == [record(1, 0x100), node([0], 0x50)]
    assert refmodel.entry_word(5, 0x81, forward=True, punt_copy=True) == entry(5, [0, 7], punt=1)
    assert refmodel.entry_word(0, 0, forward=False, drop=True, valid=False) == entry(0, [], 0, 0, 1, 0)
    assert refmodel.decode_entry(entry(6, [1, 4], forward=0, punt=1)) == {
        "valid": True, "iif": 6, "oif": 0x12, "forward": False, "punt_copy": True, "drop": False}


def test_child_address_counts_bits_below():
    word = node([0, 2, 3, 9, 15], 0x1000)
    assert refmodel.child_address(word, 0) == 0x1000
    assert refmodel.child_address(word, 1) is None
    assert refmodel.child_address(word, 3) == 0x1002
    assert refmodel.child_address(word, 15) == 0x1004
    assert refmodel.child_address(word, 15, size=2) == 0x1008


# frame classes

def frame_classes():
    mcast = packets.ipv4_mcast_frame
    return [
        ("lookup", mcast(HOST, SOURCE, GROUP), refmodel.LOOKUP),
        ("igmp", packets.igmp_report(HOST, SOURCE, GROUP), refmodel.PUNT_IGMP),
        ("igmp no option", packets.igmp_report(HOST, SOURCE, GROUP, router_alert=False), refmodel.PUNT_IGMP),
        ("pim", packets.pim_hello(HOST, SOURCE), refmodel.PUNT_PIM),
        ("link local", packets.link_local_frame(HOST, SOURCE), refmodel.PUNT_LINK_LOCAL),
        ("link local top", packets.link_local_frame(HOST, SOURCE, "224.0.0.255"), refmodel.PUNT_LINK_LOCAL),
        ("above link local", mcast(HOST, SOURCE, "224.0.1.1"), refmodel.LOOKUP),
        ("options", packets.options_frame(HOST, SOURCE, GROUP), refmodel.PUNT_OPTIONS),
        ("unicast", packets.unicast_frame(HOST, SOURCE, GROUP), refmodel.UNICAST),
        ("broadcast", packets.broadcast_frame(HOST, SOURCE, GROUP), refmodel.UNICAST),
        ("arp", packets.non_ipv4_frame(HOST), refmodel.NON_IPV4),
        ("ipv6 ethertype", packets.non_ipv4_frame(HOST, packets.ETH_IPV6), refmodel.NON_IPV4),
        ("version 6", packets.ip_version_frame(HOST, SOURCE, GROUP), refmodel.NON_IPV4),
        ("vlan", packets.vlan_frame(HOST, SOURCE, GROUP), refmodel.NON_IPV4),
        ("runt", packets.runt_frame(HOST, SOURCE, GROUP, 63), refmodel.RUNT),
        ("giant", packets.giant_frame(HOST, SOURCE, GROUP, 1519), refmodel.GIANT),
        ("largest", mcast(HOST, SOURCE, GROUP, length=1518), refmodel.LOOKUP),
        ("bad fcs", packets.corrupt_fcs(mcast(HOST, SOURCE, GROUP)), refmodel.BAD_FCS),
        ("bad checksum", packets.bad_checksum_frame(HOST, SOURCE, GROUP), refmodel.HDR_CSUM),
        ("short packet", packets.bad_length_frame(HOST, SOURCE, GROUP), refmodel.BAD_LENGTH),
        ("ihl 4", mcast(HOST, SOURCE, GROUP, ihl=4), refmodel.BAD_LENGTH),
        ("total below header", mcast(HOST, SOURCE, GROUP, total_length=19), refmodel.BAD_LENGTH),
        ("padded", mcast(HOST, SOURCE, GROUP, payload=b"\x00" * 8, length=80), refmodel.LOOKUP),
        ("bad da mac", packets.bad_da_frame(HOST, SOURCE, GROUP), refmodel.BAD_DA),
        ("bad da ip", mcast(HOST, SOURCE, "10.1.1.1", dst_mac=packets.mcast_mac("10.1.1.1")), refmodel.BAD_DA),
        ("class e", mcast(HOST, SOURCE, "240.1.1.1", dst_mac=packets.mcast_mac("240.1.1.1")), refmodel.BAD_DA),
        ("aliased mac", mcast(HOST, SOURCE, "239.129.1.1", dst_mac=packets.mcast_mac(GROUP)), refmodel.LOOKUP),
        ("ttl 1", packets.ttl1_frame(HOST, SOURCE, GROUP), refmodel.TTL),
        ("ttl 0", mcast(HOST, SOURCE, GROUP, ttl=0), refmodel.TTL),
        ("ttl 2", mcast(HOST, SOURCE, GROUP, ttl=2), refmodel.LOOKUP),
        ("later fragment", mcast(HOST, SOURCE, GROUP, flags_fragment=0x00B9), refmodel.LOOKUP),
    ]


@pytest.mark.parametrize("name,frame,reason", frame_classes(), ids=[case[0] for case in frame_classes()])
def test_frame_class(name, frame, reason):
    assert classify(frame) == reason


def both(frame, *changes):
    for change in changes:
        frame = change(frame)
    return frame


def priority_cases():
    mcast = packets.ipv4_mcast_frame
    unicast_mac = "02:00:00:00:00:01"
    return [
        # each frame matches two rules; the earlier one in the table wins
        ("non-ipv4 over unicast", packets.build_frame(unicast_mac, HOST, 0x0806, b""), refmodel.NON_IPV4),
        ("unicast over length", mcast(HOST, SOURCE, GROUP, dst_mac=unicast_mac, total_length=100), refmodel.UNICAST),
        ("length over checksum", mcast(HOST, SOURCE, GROUP, total_length=100, bad_csum=True), refmodel.BAD_LENGTH),
        ("checksum over da", mcast(HOST, SOURCE, GROUP, dst_mac=packets.mcast_mac("239.1.1.2"), bad_csum=True),
         refmodel.HDR_CSUM),
        ("da over igmp", packets.igmp_report(HOST, SOURCE, GROUP, dst_mac=packets.mcast_mac("239.1.1.2")),
         refmodel.BAD_DA),
        ("igmp over link local", packets.igmp_report(HOST, SOURCE, "224.0.0.22"), refmodel.PUNT_IGMP),
        ("pim over link local", packets.pim_hello(HOST, SOURCE), refmodel.PUNT_PIM),
        ("link local over ttl", packets.link_local_frame(HOST, SOURCE, ttl=1), refmodel.PUNT_LINK_LOCAL),
        ("igmp over ttl and options", packets.igmp_report(HOST, SOURCE, GROUP, ttl=0), refmodel.PUNT_IGMP),
        ("ttl over options", packets.options_frame(HOST, SOURCE, GROUP, ttl=1), refmodel.TTL),
        # frame-level errors override every parser class
        ("fcs over unicast", packets.corrupt_fcs(packets.unicast_frame(HOST, SOURCE, GROUP)), refmodel.BAD_FCS),
        ("fcs over runt", packets.corrupt_fcs(packets.runt_frame(HOST, SOURCE, GROUP)), refmodel.BAD_FCS),
        ("fcs over giant", packets.corrupt_fcs(packets.giant_frame(HOST, SOURCE, GROUP)), refmodel.BAD_FCS),
        ("runt over igmp", packets.with_fcs(packets.igmp_report(HOST, SOURCE, GROUP)[:56]), refmodel.RUNT),
        ("giant over non-ipv4", packets.non_ipv4_frame(HOST, length=1600), refmodel.GIANT),
    ]


@pytest.mark.parametrize("name,frame,reason", priority_cases(), ids=[case[0] for case in priority_cases()])
def test_class_priority(name, frame, reason):
    assert classify(frame) == reason


def test_receive_status_priority():
    good = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP)
    bad = packets.corrupt_fcs(good)
    runt = packets.runt_frame(HOST, SOURCE, GROUP)
    assert classify(bad, "abort") == refmodel.RX_ABORT
    assert classify(bad, "overflow") == refmodel.FIFO_OVERFLOW
    assert classify(good, "rx_er") == refmodel.BAD_FCS
    assert classify(runt, "no_buffer") == refmodel.RUNT
    assert classify(good, "no_buffer") == refmodel.NO_BUFFER
    assert classify(packets.igmp_report(HOST, SOURCE, GROUP), "no_buffer") == refmodel.NO_BUFFER
    assert classify(bad, "no_context") == refmodel.NO_CONTEXT
    assert classify(good, "key_busy") == refmodel.NO_CONTEXT
    assert classify(bad, "key_busy") == refmodel.BAD_FCS
    assert classify(packets.igmp_report(HOST, SOURCE, GROUP), "key_busy") == refmodel.PUNT_IGMP
    assert classify(good, "lookup_abort") == refmodel.LOOKUP
    with pytest.raises(ValueError):
        classify(good, "late")


# egress rewrite

def full_checksum(body):
    header = bytearray(body[14:14 + (body[14] & 0xF) * 4])
    header[10:12] = b"\x00\x00"
    return ~packets.ones_sum(header) & 0xFFFF


def test_rewrite_fields():
    frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, ttl=64, length=90, tag=7)
    sent = refmodel.rewrite(frame, PORT_MACS[3])
    assert len(sent) == len(frame)
    assert sent[0:6] == frame[0:6]
    assert sent[6:12] == packets.mac(PORT_MACS[3])
    assert sent[22] == 63
    assert sent[12:22] == frame[12:22] and sent[23:24] == frame[23:24] and sent[26:-4] == frame[26:-4]
    assert int.from_bytes(sent[24:26], "big") == full_checksum(sent)
    assert packets.fcs_ok(sent)


def test_rewrite_checksum_matches_recomputation():
    generator = random.Random(1624)
    checked = 0
    for ttl in range(1, 256):
        for _ in range(20):
            frame = packets.ipv4_mcast_frame(
                HOST, generator.getrandbits(32), 0xE0000000 | generator.getrandbits(28),
                ttl=ttl, proto=generator.getrandbits(8), ident=generator.getrandbits(16),
                flags_fragment=generator.getrandbits(16), length=generator.randint(64, 200))
            sent = refmodel.rewrite(frame, PORT_MACS[0])
            assert int.from_bytes(sent[24:26], "big") == full_checksum(sent), frame.hex()
            checked += 1
    assert checked == 255 * 20


def test_rewrite_checksum_edge_values():
    # find headers whose checksum before or after the rewrite is 0x0000, and
    # one sent with 0xFFFF, the other form of zero, which still passes the
    # receive check
    seen_zero_after = seen_zero_before = False
    for ident in range(1 << 16):
        frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, ttl=5, ident=ident)
        before = int.from_bytes(frame[24:26], "big")
        sent = refmodel.rewrite(frame, PORT_MACS[0])
        after = int.from_bytes(sent[24:26], "big")
        assert after == full_checksum(sent)
        if before == 0:
            seen_zero_before = True
            body = bytearray(frame[:-4])
            body[24:26] = b"\xff\xff"
            odd = packets.with_fcs(body)
            assert classify(odd) == refmodel.LOOKUP
            resent = refmodel.rewrite(odd, PORT_MACS[0])
            assert int.from_bytes(resent[24:26], "big") == full_checksum(resent)
        seen_zero_after |= after == 0
    assert seen_zero_before and seen_zero_after


def test_rewrite_refuses_ttl_zero():
    with pytest.raises(ValueError):
        refmodel.rewrite(packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, ttl=0), PORT_MACS[0])


# lookup

def test_sg_hit_reads_worst_case():
    result = lookup(small_tables(), 2, ip("10.1.2.3"), ip(GROUP))
    assert result.kind == "FWD" and not result.star
    assert result.oif == 0x26 and result.forward and not result.punt_copy
    assert result.out_ports == 0x22
    assert result.reason == refmodel.FWD
    assert (result.reads_a, result.reads_b) == (6, 7)
    assert result.addresses_a == [0x010, 0x020, 0x030, 0x040, 0x041, 0x050]
    assert result.addresses_b == [0x200, 0x210, 0x220, 0x230, 0x240, 0x250, 0x300]
    assert result.entry_address == 0x300
    assert result.top_index == 0xF01


def test_second_child_of_last_source_node():
    result = lookup(small_tables(), 2, ip("10.1.2.4"), ip(GROUP))
    assert result.entry_address == 0x301
    # an invalid (S,G) entry is no route; the (*,G) entry is not read
    assert result.kind == "NO_ROUTE" and not result.star
    assert result.reads_b == 7


@pytest.mark.parametrize("source,reads_a,reads_b", [
    ("26.1.2.3", 5, 1),     # S[31:28]
    ("11.1.2.3", 6, 1),     # S[27:24]
    ("10.17.2.3", 6, 2),    # S[23:20]
    ("10.2.2.3", 6, 3),     # S[19:16]
    ("10.1.18.3", 6, 4),    # S[15:12]
    ("10.1.3.3", 6, 5),     # S[11:8]
    ("10.1.2.19", 6, 6),    # S[7:4]
    ("10.1.2.5", 6, 7),     # S[3:0]
])
def test_star_fallback_at_each_source_level(source, reads_a, reads_b):
    result = lookup(small_tables(), 3, ip(source), ip(GROUP))
    assert result.kind == "FWD" and result.star
    assert result.entry_address == 0x100
    assert result.addresses_b[-1] == 0x100
    assert (result.reads_a, result.reads_b) == (reads_a, reads_b)
    assert result.out_ports == 0x41


@pytest.mark.parametrize("group,reads_a", [
    ("239.2.0.1", 0),      # top-level word with an empty bitmap
    ("239.1.16.1", 0),     # G[15:12]
    ("239.1.2.1", 1),      # G[11:8]
    ("239.1.1.17", 2),     # G[7:4]
    ("239.1.1.3", 3),      # G[3:0]
])
def test_no_route_at_each_group_level(group, reads_a):
    result = lookup(small_tables(), 0, ip(SOURCE), ip(group))
    assert result.kind == "NO_ROUTE"
    assert (result.reads_a, result.reads_b) == (reads_a, 0)
    assert result.reason == refmodel.PUNT_NO_ROUTE


def test_source_miss_without_star_is_no_route():
    result = lookup(small_tables(), 2, ip("10.1.2.5"), ip("239.1.1.2"))
    assert result.kind == "NO_ROUTE" and not result.star
    assert (result.reads_a, result.reads_b) == (6, 6)
    assert result.entry_address is None


def test_adjacent_group_records():
    # records of 239.1.1.1, .2 and .5 sit at 0x40, 0x42 and 0x44: the
    # offset is twice the count of set bits below
    second = lookup(small_tables(), 2, ip(SOURCE), ip("239.1.1.2"))
    assert second.addresses_a == [0x010, 0x020, 0x030, 0x042, 0x043, 0x058]
    assert second.kind == "FWD" and second.entry_address == 0x266
    assert second.oif == 0x80 and second.punt_copy

    fifth = lookup(small_tables(), 4, ip(SOURCE), ip("239.1.1.5"))
    assert fifth.addresses_a == [0x010, 0x020, 0x030, 0x044, 0x045]
    assert fifth.star and fifth.entry_address == 0x101
    assert fifth.out_ports == 0 and fifth.reason == refmodel.FWD_EMPTY


def test_group_key_uses_low_28_bits():
    tables = small_tables()
    assert lookup(tables, 2, ip(SOURCE), ip(GROUP) & 0x0FFFFFFF).addresses_b == \
        lookup(tables, 2, ip(SOURCE), ip(GROUP)).addresses_b


def with_entry(word, address=0x300):
    tables = small_tables()
    tables.bank_b[address] = word
    return tables


@pytest.mark.parametrize("word,port,kind,reason,out_ports", [
    (entry(2, [1, 2, 5]), 0, "RPF_FAIL", refmodel.PUNT_RPF, 0),
    (entry(2, [1, 5], drop=1), 2, "ENTRY_DROP", refmodel.ENTRY_DROP, 0),
    (entry(2, [1, 5], drop=1), 0, "ENTRY_DROP", refmodel.ENTRY_DROP, 0),
    (entry(2, [1, 5], forward=0, punt=1), 2, "FWD", refmodel.FWD, 0),
    (entry(2, [1, 5], forward=0), 2, "FWD", refmodel.FWD_EMPTY, 0),
    (entry(2, [2]), 2, "FWD", refmodel.FWD_EMPTY, 0),
    (entry(2, [2], punt=1), 2, "FWD", refmodel.FWD, 0),
    (entry(2, range(8)), 2, "FWD", refmodel.FWD, 0xFB),
    (entry(7, range(8)), 7, "FWD", refmodel.FWD, 0x7F),
    (entry(2, [1], valid=0, drop=1), 2, "NO_ROUTE", refmodel.PUNT_NO_ROUTE, 0),
])
def test_entry_outcomes(word, port, kind, reason, out_ports):
    result = lookup(with_entry(word), port, ip(SOURCE), ip(GROUP))
    assert result.kind == kind
    assert result.reason == reason
    assert result.out_ports == out_ports


def test_result_word():
    result = lookup(small_tables(), 2, ip(SOURCE), ip(GROUP))
    assert result.result_word(seq=5) == (2 << 17) | (5 << 14) | (0 << 11) | (1 << 8) | 0x26
    star = lookup(small_tables(), 0, ip("10.1.2.5"), ip(GROUP))
    assert star.result_word(seq=1) == (0 << 17) | (1 << 14) | (1 << 11) | (1 << 10) | (1 << 8) | 0x49


def test_reads_never_exceed_the_limits():
    tables = small_tables()
    generator = random.Random(83)
    groups = [ip(text) for text in ("239.1.1.1", "239.1.1.2", "239.1.1.5", "239.1.1.3", "239.1.2.1")]
    worst = (0, 0)
    for _ in range(4000):
        # random sources, and sources sharing a prefix with 10.1.2.3
        keep = generator.randint(0, 32)
        source = (ip(SOURCE) >> (32 - keep) << (32 - keep) if keep else 0) | \
            (generator.getrandbits(32) & ((1 << (32 - keep)) - 1))
        result = lookup(tables, generator.randrange(8), source, generator.choice(groups))
        assert result.reads_a <= 6 and result.reads_b <= 7
        assert len(result.addresses_a) == result.reads_a and len(result.addresses_b) == result.reads_b
        worst = max(worst, (result.reads_a, result.reads_b))
    assert worst == (6, 7)


def test_unwritten_word_raises():
    tables = small_tables()
    del tables.bank_b[0x230]
    with pytest.raises(TableError):
        lookup(tables, 2, ip(SOURCE), ip(GROUP))


def test_unwritten_top_word_is_empty():
    result = lookup(small_tables(), 2, ip(SOURCE), ip("239.3.1.1"))
    assert result.kind == "NO_ROUTE" and result.reads_a == 0


def test_strict_checks():
    tables = small_tables()
    tables.bank_a[0x040] |= 1 << 30
    with pytest.raises(TableError):
        lookup(tables, 2, ip(SOURCE), ip(GROUP))
    assert lookup(tables, 2, ip(SOURCE), ip(GROUP), strict=False).kind == "FWD"

    tables = with_entry(entry(2, [1]) | 1)
    with pytest.raises(TableError):
        lookup(tables, 2, ip(SOURCE), ip(GROUP))
    assert lookup(tables, 2, ip(SOURCE), ip(GROUP), strict=False).kind == "FWD"

    tables = small_tables()
    tables.bank_a[0x044] = record(1, 0)
    with pytest.raises(TableError, match="null star_ptr"):
        lookup(tables, 4, ip(SOURCE), ip("239.1.1.5"))

    tables = small_tables()
    tables.bank_a[0x030] = node([1, 2, 5], 0xFFFFE)
    with pytest.raises(TableError, match="runs past"):
        lookup(tables, 4, ip(SOURCE), ip("239.1.1.5"))
    tables.bank_a[0x002] = record(0, 0)
    tables.bank_a[0x003] = node([], 0)
    assert lookup(tables, 4, ip(SOURCE), ip("239.1.1.5"), strict=False).addresses_a[-2:] == [2, 3]

    tables = small_tables()
    tables.bank_a[0x010] = node([1], 0)
    tables.bank_a[0x000] = node([0], 0x030)
    with pytest.raises(TableError, match="null pointer"):
        lookup(tables, 4, ip(SOURCE), ip("239.1.1.5"))


# router

def make_router(**settings):
    router = refmodel.Router(tables=small_tables(), port_mac=PORT_MACS, **settings)
    return router


def sg_frame(tag=0, source=SOURCE, group=GROUP, length=64, ttl=64):
    return packets.ipv4_mcast_frame(HOST, source, group, length=length, tag=tag, ttl=ttl)


def test_router_forwards_and_counts():
    router = make_router()
    frame = sg_frame(length=100)
    record = router.receive(2, frame, 1000)
    assert record.reason == refmodel.FWD and record.out_ports == 0x22
    assert router.egress[1] == [refmodel.rewrite(frame, PORT_MACS[1])]
    assert router.egress[5] == [refmodel.rewrite(frame, PORT_MACS[5])]
    assert [len(router.egress[port]) for port in range(8)] == [0, 1, 0, 0, 0, 1, 0, 0]
    assert router.egress[5][0].flow() == (2, ip(SOURCE), ip(GROUP))
    assert router.RX_REASON[2][refmodel.FWD] == 1
    assert router.RX_BYTES[2] == 100
    assert router.TX_FRAMES[1] == 1 and router.TX_BYTES[1] == 100
    assert router.LOOKUPS == [1, 0]
    assert router.punts == []

    router.receive(6, frame, 2000)
    assert router.punts == [(6, refmodel.PUNT_RPF, frame)]
    assert router.LOOKUPS == [1, 1]
    assert router.RX_REASON[6][refmodel.PUNT_RPF] == 1
    assert router.PUNT_FRAMES == 1


def test_router_classes_and_statuses():
    router = make_router()
    frame = sg_frame()
    igmp = packets.igmp_report(HOST, SOURCE, GROUP)
    router.receive(0, igmp, 100)
    router.receive(0, packets.corrupt_fcs(frame), 200)
    router.receive(0, frame[:30], 300, status="abort")
    router.receive(0, frame, 400, status="overflow")
    router.receive(0, frame, 500, status="no_context")
    router.receive(0, frame, 600, status="lookup_abort")
    router.receive(0, igmp, 700, status="lookup_abort")
    router.receive(0, packets.vlan_frame(HOST, SOURCE, GROUP), 800)
    router.receive(1, sg_frame(group="239.1.1.3"), 900)
    counts = router.RX_REASON[0]
    assert counts[refmodel.PUNT_IGMP] == 2
    assert counts[refmodel.BAD_FCS] == 1
    assert counts[refmodel.RX_ABORT] == 1
    assert counts[refmodel.FIFO_OVERFLOW] == 1
    assert counts[refmodel.NO_CONTEXT] == 1
    assert counts[refmodel.LOOKUP_ABORT] == 1
    assert counts[refmodel.NON_IPV4] == 1
    assert sum(counts) == 8
    assert router.RX_BYTES[0] == 64 * 5 + 30 + 68
    # the keys of the bad-FCS and overflow frames left with their headers
    assert router.LOOKUPS == [3, 0]
    assert router.punts == [(0, refmodel.PUNT_IGMP, igmp), (0, refmodel.PUNT_IGMP, igmp),
                            (1, refmodel.PUNT_NO_ROUTE, sg_frame(group="239.1.1.3"))]
    assert all(not frames for frames in router.egress)


def test_router_no_context_bytes():
    # a frame refused for want of a slot adds no bytes, one that took a slot
    # and lost its key adds all of them
    router = make_router()
    frame = sg_frame(length=100)
    refused = router.receive(2, frame, 100, status="no_context")
    assert refused.reason == refmodel.NO_CONTEXT
    assert router.RX_BYTES[2] == 0
    keyless = router.receive(2, frame, 200, status="key_busy")
    assert keyless.reason == refmodel.NO_CONTEXT
    assert router.RX_BYTES[2] == 100
    assert router.RX_REASON[2][refmodel.NO_CONTEXT] == 2
    assert router.LOOKUPS == [0, 0]
    assert all(not frames for frames in router.egress)
    igmp = packets.igmp_report(HOST, SOURCE, GROUP)
    assert router.receive(2, igmp, 300, status="key_busy").reason == refmodel.PUNT_IGMP
    assert router.punts == [(2, refmodel.PUNT_IGMP, igmp)]
    assert router.RX_BYTES[2] == 100 + len(igmp)
    assert router.registers()[spi.rx_bytes(2)] == 100 + len(igmp)


def test_router_giant_bytes():
    router = make_router()
    for length in (1519, 20_000, 65_535, 70_000):
        record = router.receive(3, packets.giant_frame(HOST, SOURCE, GROUP, length=length), length)
        assert record.reason == refmodel.GIANT
    assert router.RX_BYTES[3] == 1519 + 20_000 + 65_535 + refmodel.MAX_COUNTED


def test_router_punt_copy_and_forward():
    router = make_router()
    frame = sg_frame(group="239.1.1.2")
    record = router.receive(2, frame, 0)
    assert record.reason == refmodel.FWD and record.punted
    assert router.punts == [(2, refmodel.FWD, frame)]
    assert router.egress[7] == [refmodel.rewrite(frame, PORT_MACS[7])]


def test_router_fwd_empty():
    router = make_router()
    record = router.receive(4, sg_frame(group="239.1.1.5"), 0)
    assert record.reason == refmodel.FWD_EMPTY
    assert router.RX_REASON[4][refmodel.FWD_EMPTY] == 1
    assert router.TX_FRAMES == [0] * 8 and router.punts == []


def test_table_change_applies_to_later_frames():
    router = make_router()
    router.receive(2, sg_frame(tag=1), 0)
    router.table_write(spi.TARGET_B, 0x300, entry(2, [3]))
    router.receive(2, sg_frame(tag=2), 700)
    router.apply_operations([("write", spi.TARGET_B, 0x300, entry(2, [3], drop=1)),
                             ("drain",), ("wait_retire",)])
    router.receive(2, sg_frame(tag=3), 1400)
    assert [len(router.egress[port]) for port in (1, 3, 5)] == [1, 1, 1]
    assert router.egress[3][0] == refmodel.rewrite(sg_frame(tag=2), PORT_MACS[3])
    assert router.RX_REASON[2][refmodel.ENTRY_DROP] == 1
    assert router.registers()[spi.TABLE_STATUS] == 2 << 16


def test_punt_token_bucket():
    router = make_router(punt_rate=64, punt_burst=200)
    igmp = packets.igmp_report(HOST, SOURCE, GROUP)
    outcomes = [router.receive(0, igmp, time).punted for time in (0, 0, 0, 0, 1023, 1024, 1100)]
    assert outcomes == [True, True, True, False, False, True, False]
    assert router.PUNT_FRAMES == 4 and router.PUNT_RATE_DROP == 3
    # three ticks refill 8 + 192 bytes, capped at the burst of 200
    outcomes = [router.receive(0, igmp, 4096).punted for _ in range(4)]
    assert outcomes == [True, True, True, False]
    router.configure(punt_burst=100)
    assert not router.receive(0, igmp, 4096).punted
    assert router.receive(0, igmp, 1 << 20).punted
    assert not router.receive(0, igmp, 1 << 20).punted
    assert router.RX_REASON[0][refmodel.PUNT_IGMP] == 14


def test_punt_latency_moves_the_check():
    router = make_router(punt_rate=64, punt_burst=64, punt_latency_ns=100)
    igmp = packets.igmp_report(HOST, SOURCE, GROUP)
    assert [router.receive(0, igmp, time).punted for time in (0, 923, 924)] == [True, False, True]


def test_host_transmit():
    router = make_router()
    frame = sg_frame()[:-4]
    router.host_transmit(frame, 0b101, 10)
    assert router.egress[0] == [frame + packets.fcs(frame)]
    assert router.egress[2] == [frame + packets.fcs(frame)]
    assert router.egress[0][0].ingress == "host"
    assert router.HOST_TX_FRAMES == 1 and router.TX_BYTES[2] == 64
    with pytest.raises(ValueError):
        router.host_transmit(bytes(1515), 1)
    with pytest.raises(ValueError):
        router.receive(0, sg_frame(), 5)


def test_cut_copy_is_not_sent():
    router = make_router()
    frame = sg_frame(length=100)
    record = router.receive(2, frame, 1000, cut_ports=0x20)
    assert record.reason == refmodel.FWD and record.out_ports == 0x22
    assert router.egress[1] == [refmodel.rewrite(frame, PORT_MACS[1])]
    assert router.egress[5] == []
    assert router.cut[5] == [refmodel.rewrite(frame, PORT_MACS[5])]
    assert router.TX_FRAMES[1] == 1 and router.TX_BYTES[1] == 100
    assert router.TX_FRAMES[5] == 0 and router.TX_BYTES[5] == 0
    # the frame was received and looked up whole
    assert router.RX_REASON[2][refmodel.FWD] == 1 and router.RX_BYTES[2] == 100
    assert router.LOOKUPS == [1, 0]
    values = router.registers()
    assert values[spi.tx_frames(5)] == 0 and values[spi.tx_bytes(5)] == 0
    assert values[spi.tx_frames(1)] == 1 and values[spi.tx_bytes(1)] == 100

    host = sg_frame()[:-4]
    router.host_transmit(host, 0b110, 2000, cut_ports=0b100)
    assert router.egress[1][-1] == host + packets.fcs(host)
    assert router.cut[2] == [host + packets.fcs(host)]
    assert router.HOST_TX_FRAMES == 1
    assert router.TX_FRAMES[2] == 0 and router.TX_BYTES[2] == 0
    assert router.TX_FRAMES[1] == 2 and router.TX_BYTES[1] == 164

    with pytest.raises(ValueError):
        router.receive(2, frame, 3000, cut_ports=0x100)
    with pytest.raises(ValueError):
        router.host_transmit(host, 1, cut_ports=-1)


def test_registers():
    router = make_router(admit_shift=2, admit_reserve=0x40)
    router.receive(2, sg_frame(length=100), 0)
    router.host_transmit(bytes(60), 0x80)
    router.RX_BYTES[0] = (1 << 32) + 5
    router.TX_FRAMES[3] = (1 << 32) + 3
    router.TX_BYTES[4] = (1 << 64) + (7 << 32) + 9
    values = router.registers()
    assert values[0x0000] == 0x4D464942
    assert values[0x0007] == 3
    assert values[0x0020] == 0x4002
    assert values[0x0021] == 0x80 and values[0x0022] == 0x2000
    assert values[0x0046] == 0x0200 and values[0x0047] == 0x00000103
    assert values[0x0140] == 1
    assert values[0x0158] == 100 and values[0x0159] == 0
    assert values[0x0118] == 5 and values[0x0119] == 1
    assert values[0x0210] == 1 and values[0x0211] == 100
    assert values[0x0230] == 3
    assert values[0x0241] == 9 and values[0x0242] == 7
    assert values[0x0270] == 1 and values[0x0271] == 64
    assert values[0x0283] == 1
    assert values[0x0284] == 1 and values[0x0285] == 0
    assert values[0x0253] == 0 and values[0x0280] == 0
    assert 0x0117 not in values and 0x0002 not in values

    router.clear_counters()
    values = router.registers()
    assert values[0x0140] == 0 and values[0x0210] == 0 and values[0x0020] == 0x4002


def test_router_reset_values():
    values = refmodel.Router().registers()
    assert values[0x0020] == 0x00006001
    assert values[0x0021] == 0x00000080
    assert values[0x0022] == 0x00002000
    assert values[0x0008] == 0
    assert values[0x0040] == 0 and values[0x004F] == 0
    with pytest.raises(ValueError):
        refmodel.Router(admission="dynamic")


# order checker

def expected_stream():
    router = make_router()
    router.tables.bank_b[0x100] = entry(3, [1, 5])
    time = 0
    for tag in range(6):
        router.receive(2, sg_frame(tag=tag), time)
        router.receive(3, sg_frame(tag=100 + tag, source="10.9.9.9"), time + 1)
        time += 1000
    return router.egress


def test_order_checker_accepts_model_order():
    expected = expected_stream()
    assert len(expected[1]) == 12
    report = refmodel.check_order({port: [bytes(frame) for frame in frames]
                                   for port, frames in enumerate(expected)}, expected)
    assert report.ok


def test_order_checker_allows_interleave_of_ingress_ports():
    expected = expected_stream()
    actual = [list(frames) for frames in expected]
    actual[1] = [frame for frame in expected[1] if frame.ingress == 3] + \
                [frame for frame in expected[1] if frame.ingress == 2]
    assert refmodel.check_order(actual, expected).ok
    assert refmodel.check_order(actual, expected, flow="port").ok


def test_order_checker_reports_each_fault():
    expected = expected_stream()
    actual = [list(frames) for frames in expected]
    actual[1][0], actual[1][2] = actual[1][2], actual[1][0]
    del actual[5][3]
    actual[5].append(sg_frame(tag=999, length=70))
    corrupted = bytearray(actual[5][0])
    corrupted[40] ^= 0x10
    actual[5][0] = bytes(corrupted)
    report = refmodel.check_order(actual, expected)
    assert not report.ok
    first, fifth = report.ports[1], report.ports[5]
    assert len(first.violations) == 1 and first.violations[0][0] == (2, ip(SOURCE), ip(GROUP))
    assert not (first.missing or first.extra or first.corrupted)
    assert fifth.missing == [3]
    assert fifth.extra == [11]
    assert fifth.corrupted == [(0, 0, [40])]
    assert not fifth.violations
    assert "1 out of order" in str(report)


def test_order_checker_pairs_look_alikes_as_corrupted():
    expected = expected_stream()
    actual = [list(frames) for frames in expected]
    actual[5][2] = refmodel.rewrite(sg_frame(tag=999), PORT_MACS[5])
    report = refmodel.check_order(actual, expected).ports[5]
    assert report.corrupted == [(2, 2, [36, 37, 60, 61, 62, 63])]
    assert not (report.missing or report.extra)


def test_order_checker_by_ingress_port():
    # two frames of port 3 with different sources swap places: fine per
    # (S,G) but not per ingress port
    router = make_router()
    router.tables.bank_b[0x100] = entry(3, [1])
    router.receive(3, sg_frame(tag=1, source="10.9.9.9"), 0)
    router.receive(3, sg_frame(tag=2, source="10.9.9.8"), 1)
    expected = router.egress
    actual = [list(frames) for frames in expected]
    actual[1].reverse()
    assert refmodel.check_order(actual, expected).ok
    assert not refmodel.check_order(actual, expected, flow="port").ok


def test_order_checker_duplicates():
    expected = {0: [b"a" * 64, b"a" * 64]}
    assert refmodel.check_order({0: [b"a" * 64]}, expected).ports[0].missing == [1]
    assert refmodel.check_order({0: [b"a" * 64] * 3}, expected).ports[0].extra == [2]


# key rule

def test_key_needs_byte_63():
    for length in (34, 35, 36, 37, 60, 63):
        runt = packets.runt_frame(HOST, SOURCE, GROUP, length)
        assert not refmodel.key_sent(runt), length
        assert classify(runt) == refmodel.RUNT
        assert not refmodel.key_sent(packets.corrupt_fcs(runt))
    for length in (64, 65, 1518, 1519):
        frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, length=length)
        assert refmodel.key_sent(frame), length
        assert refmodel.key_sent(packets.corrupt_fcs(frame))
        assert not refmodel.key_sent(frame, "key_busy")
    # a 64-byte frame aborted after its last byte still had byte 63
    assert refmodel.key_sent(sg_frame(), "abort")
    assert not refmodel.key_sent(sg_frame()[:63], "abort")


def test_router_runts_take_no_lookup():
    router = make_router()
    for length in (34, 36, 37, 63):
        record = router.receive(2, packets.runt_frame(HOST, SOURCE, GROUP, length), length)
        assert record.reason == refmodel.RUNT and record.lookup is None
    router.receive(2, packets.corrupt_fcs(packets.runt_frame(HOST, SOURCE, GROUP, 40)), 100)
    assert router.RX_REASON[2][refmodel.RUNT] == 4
    assert router.RX_REASON[2][refmodel.BAD_FCS] == 1
    assert router.RX_BYTES[2] == 34 + 36 + 37 + 63 + 40
    assert router.LOOKUPS == [0, 0]
    record = router.receive(2, packets.corrupt_fcs(sg_frame()), 200)
    assert record.reason == refmodel.BAD_FCS and router.LOOKUPS == [1, 0]


def test_key_rule_well_formed_traffic_never_refused():
    # minimum frames 84 byte times apart, at 100 ppm fast
    dues = [number * 84 * 8 * (1 - 100e-6) for number in range(200)]
    assert all(outcome == {"sent"} for outcome in refmodel.key_outcomes(dues))
    assert all(outcome == {"sent"} for outcome in refmodel.key_outcomes(dues, 24))


def test_key_rule_spacing_boundary():
    # the stage takes key 0 in cycle 1, the cycle after it is due, and key 1
    # in cycle 81, so key 2 is refused when due before that take
    cycle = refmodel.CORE_NS
    for gap in (1, 79, 80, 81):
        assert refmodel.key_outcomes([0, gap * cycle])[1] == {"sent"}
    for due, wanted in ((81, {"sent"}), (82, {"sent"}), (80, {"refused"}), (10, {"refused"})):
        assert refmodel.key_outcomes([0, 10 * cycle, due * cycle])[2] == wanted, due
    # the take in the due cycle leaves room, one cycle later refuses
    assert refmodel.key_outcomes([0, cycle])[1] == {"sent"}
    assert refmodel.key_outcomes([0, cycle - 1])[1] == {"refused"}
    assert refmodel.key_outcomes([0, cycle, 81 * cycle])[2] == {"sent"}
    assert refmodel.key_outcomes([0, cycle, 80 * cycle])[2] == {"refused"}
    # near the boundary both, away from it one
    assert refmodel.key_outcomes([0, 10 * cycle, 81 * cycle], 24)[2] == {"sent", "refused"}
    assert refmodel.key_outcomes([0, 10 * cycle, 84 * cycle], 24)[2] == {"sent"}
    assert refmodel.key_outcomes([0, 10 * cycle, 77 * cycle], 24)[2] == {"refused"}


def test_key_rule_broken_sender():
    # 64-byte frames with an SFD-only preamble and a one-byte gap are 66
    # byte times apart: five keys wait a little longer each, the sixth is
    # refused, and so on
    dues = [number * 66 * 8 for number in range(30)]
    refused = [number for number, outcome in enumerate(refmodel.key_outcomes(dues))
               if outcome == {"refused"}]
    assert refused == [6, 12, 18, 23, 29]


def test_key_rule_settle():
    rule = refmodel.KeyRule(tolerance_ns=24)
    assert rule.offer(0) == {"sent"}
    rule.settle({"sent"})
    assert rule.offer(80) == {"sent"}
    rule.settle()
    assert [branch[:2] for branch in rule.branches] == [(648, 648)]
    assert rule.offer(81 * 8) == {"sent", "refused"}
    rule.settle({"refused"})
    assert [branch[:2] for branch in rule.branches] == [(648, 648)]
    assert rule.offer(82 * 8) == {"sent", "refused"}
    rule.settle({"sent"})
    assert [branch[:2] for branch in rule.branches] == [(1288, 1288)]
    with pytest.raises(ValueError):
        rule.settle()
    rule.offer(5000)
    with pytest.raises(ValueError):
        rule.settle({"never"})


def test_key_rule_lookup_stall():
    # minimum frames while the lookup unit may take nothing from 1.5 to
    # 10 us: the stage can hold the first key due in the stall and the
    # parser the second, so every later key due in the stall, and the next
    # two, may be refused, and the keys after that are sent again
    dues = [1000 + number * 84 * 8 for number in range(30)]
    outcomes = refmodel.key_outcomes(dues, 24, stalls=[(1500, 10_000)])
    assert outcomes[:3] == [{"sent"}] * 3
    assert outcomes[3:16] == [{"sent", "refused"}] * 13
    assert outcomes[16:] == [{"sent"}] * 14
    # without the stall nothing is refused
    assert all(outcome == {"sent"} for outcome in refmodel.key_outcomes(dues, 24))


def test_router_key_rule_refuses_and_counts():
    router = make_router()
    frame = sg_frame(length=64)
    reasons = [router.receive(2, frame, 1000 * number, key_due_ns=66 * 8 * number).reason
               for number in range(8)]
    assert reasons == [refmodel.FWD] * 6 + [refmodel.NO_CONTEXT, refmodel.FWD]
    assert router.RX_REASON[2][refmodel.NO_CONTEXT] == 1
    assert router.RX_BYTES[2] == 8 * 64
    assert router.LOOKUPS == [7, 0]
    assert len(router.egress[1]) == 7
    # a refused frame with a MAC error keeps its error and is not punted
    router = make_router()
    for number in range(6):
        router.receive(2, frame, 1000 * number, key_due_ns=66 * 8 * number)
    record = router.receive(2, packets.corrupt_fcs(frame), 7000, key_due_ns=66 * 8 * 6)
    assert record.reason == refmodel.BAD_FCS and router.punts == []
    assert router.LOOKUPS == [6, 0]


def test_key_rule_wait():
    rule = refmodel.KeyRule()
    rule.offer(0)
    rule.settle()
    assert rule.wait_ns == 0
    # due 66 cycles later, taken 80 after the first take
    assert rule.offer(66 * 8) == {"sent"}
    assert rule.wait_ns == 14 * 8
    rule.settle()
    assert rule.offer(200 * 8) == {"sent"} and rule.wait_ns == 0
