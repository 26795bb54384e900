import zlib

import pytest

from mfib import packets

HOST = "02:00:00:00:00:09"
SOURCE = "10.1.2.3"
GROUP = "239.1.1.1"


def test_fcs_check_value():
    # CRC-32 check value of "123456789" is 0xCBF43926, sent low byte first
    assert packets.fcs(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])


def test_fcs_residue():
    frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, length=100)
    assert zlib.crc32(frame) == 0x2144DF1C
    assert packets.fcs_ok(frame)
    assert not packets.fcs_ok(packets.corrupt_fcs(frame))


def test_ipv4_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert packets.ipv4_checksum(header) == 0xB861
    # the checksum field of the input is ignored
    assert packets.ipv4_checksum(header[:10] + b"\x12\x34" + header[12:]) == 0xB861


def test_ones_sum_folds_carries():
    assert packets.ones_sum(b"\xff\xff\x00\x01") == 0x0001
    assert packets.ones_sum(b"\x80\x00\x80\x00") == 0x0001
    assert packets.ones_sum(b"\x00\x00") == 0
    assert packets.ones_sum(b"\x01") == 0x0100


def test_mcast_mac():
    assert packets.mcast_mac("239.1.1.1") == bytes.fromhex("01005e010101")
    assert packets.mcast_mac("224.128.1.1") == bytes.fromhex("01005e000101")
    assert packets.mcast_mac("239.255.255.255") == bytes.fromhex("01005e7fffff")


def test_addresses():
    assert packets.ip("10.1.2.3") == 0x0A010203
    assert packets.ip_str(0xEF010101) == "239.1.1.1"
    assert packets.mac("01:00:5e:00:00:01") == bytes.fromhex("01005e000001")
    assert packets.mac(0x0200_0000_0001) == bytes.fromhex("020000000001")
    with pytest.raises(ValueError):
        packets.ip("1.2.3")
    with pytest.raises(ValueError):
        packets.ip("1.2.3.256")
    with pytest.raises(ValueError):
        packets.mac("01:02:03")


def test_build_frame_pads_to_minimum():
    frame = packets.build_frame("ff:ff:ff:ff:ff:ff", HOST, 0x0806, b"\x01\x02")
    assert len(frame) == 64
    assert frame[12:14] == b"\x08\x06"
    assert frame[16:60] == bytes(44)
    assert packets.fcs_ok(frame)
    short = packets.build_frame("ff:ff:ff:ff:ff:ff", HOST, 0x0806, b"\x01\x02", pad=False)
    assert len(short) == 20


@pytest.mark.parametrize("length", [64, 65, 100, 1518])
def test_ipv4_mcast_frame_layout(length):
    frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, ttl=17, length=length, tag=0x1234)
    assert len(frame) == length
    assert frame[0:6] == packets.mcast_mac(GROUP)
    assert frame[6:12] == packets.mac(HOST)
    assert frame[12:14] == b"\x08\x00"
    assert frame[14] == 0x45
    assert int.from_bytes(frame[16:18], "big") == length - 18
    assert frame[22] == 17
    assert frame[23] == 17
    assert frame[26:30] == bytes([10, 1, 2, 3])
    assert frame[30:34] == bytes([239, 1, 1, 1])
    assert frame[34:38] == (0x1234).to_bytes(4, "big")
    assert packets.ones_sum(frame[14:34]) == 0xFFFF
    assert packets.fcs_ok(frame)
    assert packets.parse_sg(frame) == (0x0A010203, 0xEF010101)


def test_ipv4_mcast_frame_with_payload_pads():
    frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, payload=b"\xaa" * 8)
    assert len(frame) == 64
    assert int.from_bytes(frame[16:18], "big") == 28
    assert frame[42:60] == bytes(18)
    longer = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, payload=b"\xaa" * 100)
    assert len(longer) == 14 + 120 + 4


def test_ipv4_mcast_frame_options_and_overrides():
    frame = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, options=packets.ROUTER_ALERT)
    assert frame[14] == 0x46
    assert frame[34:38] == packets.ROUTER_ALERT
    assert packets.ones_sum(frame[14:38]) == 0xFFFF

    wide = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, ihl=7)
    assert wide[14] == 0x47
    assert packets.ones_sum(wide[14:42]) == 0xFFFF

    bad = packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, bad_csum=True)
    assert packets.ones_sum(bad[14:34]) != 0xFFFF
    assert packets.fcs_ok(bad)

    with pytest.raises(ValueError):
        packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, length=37)
    with pytest.raises(ValueError):
        packets.ipv4_mcast_frame(HOST, SOURCE, GROUP, options=b"\x01")


def test_vlan_frame_layout():
    frame = packets.vlan_frame(HOST, SOURCE, GROUP, vlan=0x123)
    assert len(frame) == 68
    assert frame[12:16] == bytes.fromhex("81000123")
    assert frame[16:18] == b"\x08\x00"
    assert packets.fcs_ok(frame)


def test_control_frames():
    report = packets.igmp_report(HOST, SOURCE, GROUP)
    assert report[23] == packets.PROTO_IGMP
    assert report[22] == 1
    assert report[14] == 0x46
    assert packets.ones_sum(report[38:46]) == 0xFFFF
    assert len(report) == 64

    hello = packets.pim_hello(HOST, SOURCE)
    assert hello[23] == packets.PROTO_PIM
    assert hello[30:34] == bytes([224, 0, 0, 13])
    assert hello[0:6] == bytes.fromhex("01005e00000d")
    assert packets.ones_sum(hello[34:44]) == 0xFFFF


def test_error_frames():
    runt = packets.runt_frame(HOST, SOURCE, GROUP, length=63)
    assert len(runt) == 63 and packets.fcs_ok(runt)
    giant = packets.giant_frame(HOST, SOURCE, GROUP, length=1519)
    assert len(giant) == 1519 and packets.fcs_ok(giant)
    longer = packets.bad_length_frame(HOST, SOURCE, GROUP, excess=1)
    assert int.from_bytes(longer[16:18], "big") == 47
    wrong = packets.bad_da_frame(HOST, SOURCE, GROUP)
    assert wrong[0:5] == packets.mcast_mac(GROUP)[0:5] and wrong[5] != 0x01
    with pytest.raises(ValueError):
        packets.runt_frame(HOST, SOURCE, GROUP, length=64)
    with pytest.raises(ValueError):
        packets.giant_frame(HOST, SOURCE, GROUP, length=1518)
