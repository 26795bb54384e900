"""Ethernet and IPv4 frames for the router's tests.

Every builder returns the frame as it is seen on the wire after the preamble
and SFD, from the destination MAC to the FCS. Addresses are given as ints or
in dotted (IPv4) or colon (MAC) notation.
"""

import zlib

ETH_IPV4 = 0x0800
ETH_ARP = 0x0806
ETH_VLAN = 0x8100
ETH_IPV6 = 0x86DD

PROTO_IGMP = 2
PROTO_UDP = 17
PROTO_PIM = 103

MIN_FRAME = 64
MAX_FRAME = 1518

BROADCAST_MAC = b"\xff" * 6
ALL_PIM_ROUTERS = "224.0.0.13"

# router alert (RFC 2113), four bytes
ROUTER_ALERT = b"\x94\x04\x00\x00"


def ip(address):
    """IPv4 address as an int, from an int or a dotted string."""
    if isinstance(address, int):
        if not 0 <= address < 1 << 32:
            raise ValueError(f"IPv4 address out of range: {address:#x}")
        return address
    parts = [int(part) for part in address.split(".")]
    if len(parts) != 4 or any(not 0 <= part < 256 for part in parts):
        raise ValueError(f"bad IPv4 address: {address!r}")
    return int.from_bytes(bytes(parts), "big")


def ip_str(address):
    return ".".join(str(byte) for byte in ip(address).to_bytes(4, "big"))


def mac(address):
    """MAC address as six bytes, from bytes, an int or a colon string."""
    if isinstance(address, (bytes, bytearray)):
        if len(address) != 6:
            raise ValueError("a MAC address has six bytes")
        return bytes(address)
    if isinstance(address, int):
        return address.to_bytes(6, "big")
    parts = address.split(":")
    if len(parts) != 6:
        raise ValueError(f"bad MAC address: {address!r}")
    return bytes(int(part, 16) for part in parts)


def fcs(data):
    """Ethernet FCS of data, as the four bytes sent on the wire."""
    return zlib.crc32(bytes(data)).to_bytes(4, "little")


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def ones_sum(data):
    """16-bit one's-complement sum with end-around carry.

    Data of odd length is padded with a zero byte. The result is 0 only when
    every word is 0.
    """
    data = bytes(data)
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    """Checksum to place in bytes 10 and 11 of an IPv4 header.

    The checksum field of the header given is taken as zero.
    """
    header = bytearray(header)
    if len(header) < 20:
        raise ValueError("an IPv4 header has at least 20 bytes")
    header[10:12] = b"\x00\x00"
    return ~ones_sum(header) & 0xFFFF


def mcast_mac(group):
    """Destination MAC of an IPv4 group: 01:00:5E and the low 23 bits."""
    low = ip(group) & 0x7FFFFF
    return b"\x01\x00\x5e" + low.to_bytes(3, "big")


def build_frame(dst_mac, src_mac, ethertype, payload, pad=True, bad_fcs=False):
    """Frame from its header fields and payload, with FCS.

    The payload is padded with zeros to a 64-byte frame unless pad is false.
    """
    body = mac(dst_mac) + mac(src_mac) + ethertype.to_bytes(2, "big") + bytes(payload)
    if pad and len(body) < MIN_FRAME - 4:
        body += bytes(MIN_FRAME - 4 - len(body))
    return with_fcs(body, bad_fcs)


def with_fcs(body, bad_fcs=False):
    check = bytearray(fcs(body))
    if bad_fcs:
        check[0] ^= 0x01
    return bytes(body) + bytes(check)


def fill(length, tag=0):
    """Payload bytes that start with a 32-bit tag, so frames can be told apart."""
    data = tag.to_bytes(4, "big") + bytes((index * 7 + 3) & 0xFF for index in range(length))
    return data[:length]


def ipv4_header(source, destination, ttl=64, proto=PROTO_UDP, total_length=20,
                options=b"", ihl=None, version=4, tos=0, ident=0,
                flags_fragment=0x4000, checksum=None):
    """IPv4 header with a correct checksum unless one is given."""
    if len(options) % 4:
        raise ValueError("options must fill whole 32-bit words")
    if ihl is None:
        ihl = 5 + len(options) // 4
    header = bytearray(20)
    header[0] = ((version & 0xF) << 4) | (ihl & 0xF)
    header[1] = tos
    header[2:4] = (total_length & 0xFFFF).to_bytes(2, "big")
    header[4:6] = ident.to_bytes(2, "big")
    header[6:8] = flags_fragment.to_bytes(2, "big")
    header[8] = ttl
    header[9] = proto
    header[12:16] = ip(source).to_bytes(4, "big")
    header[16:20] = ip(destination).to_bytes(4, "big")
    header += options
    if checksum is None:
        checksum = ipv4_checksum(header)
    header[10:12] = checksum.to_bytes(2, "big")
    return bytes(header)


def ipv4_mcast_frame(src_mac, source, group, ttl=64, proto=PROTO_UDP, length=64,
                     options=b"", ihl=None, bad_csum=False, payload=None, tag=0,
                     dst_mac=None, total_length=None, version=4, ident=0,
                     flags_fragment=0x4000, ethertype=ETH_IPV4, vlan=None,
                     bad_fcs=False):
    """IPv4 frame to a group, with FCS.

    length is the whole frame from destination MAC to FCS. Without a payload
    the IP packet fills the frame exactly and its payload starts with tag.
    With a payload the frame is padded with zeros up to length, or is longer
    when the payload needs it.

    The header checksum covers the IHL x 4 bytes that the frame holds, so an
    ihl given larger than the real header still has a correct checksum over
    the bytes that a receiver checks. bad_csum inverts its low bit. dst_mac
    defaults to the group's MAC, total_length to the packet's real length.
    vlan (a 12-bit VLAN ID) inserts an 802.1Q tag before the EtherType.
    """
    header_bytes = 20 + len(options)
    ethernet_bytes = 14 + (4 if vlan is not None else 0)
    if payload is None:
        payload_bytes = length - ethernet_bytes - header_bytes - 4
        if payload_bytes < 0:
            raise ValueError(f"{length} bytes cannot hold the headers")
        payload = fill(payload_bytes, tag)
    payload = bytes(payload)

    packet_bytes = header_bytes + len(payload)
    header = ipv4_header(source, group, ttl=ttl, proto=proto,
                         total_length=packet_bytes if total_length is None else total_length,
                         options=options, ihl=ihl, version=version, ident=ident,
                         flags_fragment=flags_fragment, checksum=0)
    packet = bytearray(header + payload)
    covered = max(packet[0] & 0xF, 5) * 4
    checksum = ipv4_checksum(packet[:covered]) if len(packet) >= covered else 0
    if bad_csum:
        checksum ^= 0x0001
    packet[10:12] = checksum.to_bytes(2, "big")

    body = mac(dst_mac if dst_mac is not None else mcast_mac(group)) + mac(src_mac)
    if vlan is not None:
        body += ETH_VLAN.to_bytes(2, "big") + (vlan & 0xFFF).to_bytes(2, "big")
    body += ethertype.to_bytes(2, "big") + packet
    if len(body) + 4 < length:
        body += bytes(length - 4 - len(body))
    return with_fcs(body, bad_fcs)


def igmp_report(src_mac, source, group, router_alert=True, **fields):
    """IGMPv2 membership report for group, sent with TTL 1."""
    message = bytearray(b"\x16\x00\x00\x00" + ip(group).to_bytes(4, "big"))
    message[2:4] = (~ones_sum(message) & 0xFFFF).to_bytes(2, "big")
    options = ROUTER_ALERT if router_alert else b""
    fields.setdefault("ttl", 1)
    return ipv4_mcast_frame(src_mac, source, group, proto=PROTO_IGMP,
                            options=options, payload=message, **fields)


def pim_hello(src_mac, source, **fields):
    """PIMv2 hello to ALL-PIM-ROUTERS with a holdtime option, TTL 1."""
    message = bytearray(b"\x20\x00\x00\x00" + b"\x00\x01\x00\x02\x00\x69")
    message[2:4] = (~ones_sum(message) & 0xFFFF).to_bytes(2, "big")
    fields.setdefault("ttl", 1)
    return ipv4_mcast_frame(src_mac, source, ALL_PIM_ROUTERS, proto=PROTO_PIM,
                            payload=message, **fields)


def link_local_frame(src_mac, source, group="224.0.0.251", **fields):
    fields.setdefault("ttl", 1)
    return ipv4_mcast_frame(src_mac, source, group, **fields)


def options_frame(src_mac, source, group, **fields):
    """Routed multicast with IHL 6 (a router alert option)."""
    return ipv4_mcast_frame(src_mac, source, group, options=ROUTER_ALERT, **fields)


def unicast_frame(src_mac, source, group, dst_mac="02:00:00:00:00:01", **fields):
    return ipv4_mcast_frame(src_mac, source, group, dst_mac=dst_mac, **fields)


def broadcast_frame(src_mac, source, group, **fields):
    return ipv4_mcast_frame(src_mac, source, group, dst_mac=BROADCAST_MAC, **fields)


def non_ipv4_frame(src_mac, ethertype=ETH_ARP, length=64):
    """Frame to the broadcast MAC with another EtherType (ARP by default)."""
    return build_frame(BROADCAST_MAC, src_mac, ethertype, fill(length - 18))


def ip_version_frame(src_mac, source, group, version=6, **fields):
    """EtherType 0x0800 carrying an IP version other than 4."""
    return ipv4_mcast_frame(src_mac, source, group, version=version, **fields)


def vlan_frame(src_mac, source, group, vlan=100, **fields):
    fields.setdefault("length", 68)
    return ipv4_mcast_frame(src_mac, source, group, vlan=vlan, **fields)


def runt_frame(src_mac, source, group, length=60):
    """Well-formed frame below 64 bytes with a correct FCS."""
    if length >= MIN_FRAME:
        raise ValueError("a runt is shorter than 64 bytes")
    frame = ipv4_mcast_frame(src_mac, source, group, length=MIN_FRAME)
    return with_fcs(frame[:length - 4])


def giant_frame(src_mac, source, group, length=1522):
    if length <= MAX_FRAME:
        raise ValueError("a giant is longer than 1,518 bytes")
    return ipv4_mcast_frame(src_mac, source, group, length=length)


def corrupt_fcs(frame):
    frame = bytearray(frame)
    frame[-1] ^= 0x80
    return bytes(frame)


def bad_checksum_frame(src_mac, source, group, **fields):
    return ipv4_mcast_frame(src_mac, source, group, bad_csum=True, **fields)


def bad_length_frame(src_mac, source, group, excess=1, **fields):
    """Frame whose IPv4 total length runs past its end by excess bytes."""
    length = fields.pop("length", 64)
    return ipv4_mcast_frame(src_mac, source, group, length=length,
                            total_length=length - 18 + excess, **fields)


def bad_da_frame(src_mac, source, group, **fields):
    """Multicast frame whose MAC does not match its group's low 23 bits."""
    wrong = bytearray(mcast_mac(group))
    wrong[5] ^= 0x01
    return ipv4_mcast_frame(src_mac, source, group, dst_mac=bytes(wrong), **fields)


def ttl1_frame(src_mac, source, group, **fields):
    return ipv4_mcast_frame(src_mac, source, group, ttl=1, **fields)


def parse_sg(frame):
    """(S, G) of an untagged IPv4 frame as ints, or None."""
    if len(frame) < 34 or frame[12:14] != b"\x08\x00":
        return None
    return (int.from_bytes(frame[26:30], "big"), int.from_bytes(frame[30:34], "big"))
