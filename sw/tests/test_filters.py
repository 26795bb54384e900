import pytest

from mfib import packets, refmodel, spi
from mfib.refmodel import Router, Tables, boundary_covers, boundary_ports, filter_result
from mfib.tables import TableBuilder

HOST = "02:00:00:00:00:09"
SOURCE = packets.ip("10.1.2.3")
PORT_MACS = [f"02:00:00:00:01:{port:02x}" for port in range(8)]

SCOPED = packets.ip("239.192.1.1")
LOCAL = packets.ip("239.255.0.9")
GLOBAL = packets.ip("232.1.1.1")


def boundary(scope, length, ports):
    return spi.boundary_word(scope, length, ports)


def bits(*ports):
    return sum(1 << port for port in ports)


def router(entries, thresholds=None, boundaries=None):
    """A router whose tables hold entries [(kind, group, iif, oif, fields)], kind 'sg' or 'star'."""
    builder = TableBuilder()
    for kind, group, iif, oif, fields in entries:
        if kind == "sg":
            builder.add_sg(group, SOURCE, iif, oif, **fields)
        else:
            builder.add_star(group, iif, oif, **fields)
    image = builder.image()
    return Router(tables=Tables(image.top, image.bank_a, image.bank_b), port_mac=PORT_MACS,
                  punt_rate=0xFFFF, punt_burst=0xFFFFFF, ttl_threshold=thresholds,
                  scope_boundary=boundaries)


def frame(group, ttl=64, source=SOURCE, tag=1, length=64):
    return packets.ipv4_mcast_frame(HOST, source, group, ttl=ttl, length=length, tag=tag)


def sent_ports(model):
    return sum(1 << port for port in range(8) if model.egress[port])


def fwd_result(port, oif, forward=True, punt_copy=False, star=False):
    return refmodel.LookupResult(port=port, kind="FWD", oif=oif, forward=forward,
                                 punt_copy=punt_copy, star=star)


# register fields

def test_boundary_word_layout():
    assert boundary(0xC0, 14, 0x81) == 0x810E00C0
    with pytest.raises(ValueError):
        boundary(0x100, 8, 1)
    with pytest.raises(ValueError):
        boundary(0, 32, 1)
    with pytest.raises(ValueError):
        boundary(0, 8, 0x100)


def test_register_addresses():
    assert [spi.ttl_threshold(port) for port in (0, 7)] == [0x0050, 0x0057]
    assert [spi.scope_boundary(index) for index in (0, 3)] == [0x0058, 0x005B]
    assert [spi.scope_in(port) for port in (0, 7)] == [0x011A, 0x01FA]
    assert [spi.ttl_drop(port) for port in (0, 7)] == [0x0204, 0x0274]
    assert [spi.scope_drop(port) for port in (0, 7)] == [0x0205, 0x0275]
    assert spi.VERSION_VALUE == 0x00010300
    # none of them lands on another counter
    others = {spi.rx_reason(port, reason) for port in range(8) for reason in range(23)}
    others |= {spi.rx_bytes(port) + half for port in range(8) for half in (0, 1)}
    others |= {spi.tx_frames(port) for port in range(8)} | {spi.admit_drop(port) for port in range(8)}
    others |= {spi.tx_bytes(port) + half for port in range(8) for half in (0, 1)}
    new = {function(port) for function in (spi.scope_in, spi.ttl_drop, spi.scope_drop)
           for port in range(8)}
    assert len(new) == 24 and not new & others


def test_filter_registers_keep_only_their_bits():
    model = Router()
    model.register_write(spi.ttl_threshold(3), 0xFFFFFF40)
    model.register_write(spi.scope_boundary(2), 0xFFFFFFFF)
    values = model.registers()
    assert values[spi.ttl_threshold(3)] == 0x40
    assert values[spi.scope_boundary(2)] == 0xFF1F00FF
    with pytest.raises(ValueError):
        model.register_write(spi.PUNT_RATE, 1)


def test_reset_values_filter_nothing():
    values = Router().registers()
    assert all(values[spi.ttl_threshold(port)] == 0 for port in range(8))
    assert all(values[spi.scope_boundary(index)] == 0 for index in range(4))
    model = router([("sg", SCOPED, 2, 0xFF, {}), ("star", LOCAL, 2, 0xFF, {})])
    model.receive(2, frame(SCOPED, ttl=2), 0)
    model.receive(2, frame(LOCAL, ttl=2), 1000)
    assert [len(model.egress[port]) for port in range(8)] == [2, 2, 0, 2, 2, 2, 2, 2]
    assert model.TTL_DROP == [0] * 8 and model.SCOPE_DROP == [0] * 8 and model.SCOPE_IN == [0] * 8


# scope coverage

@pytest.mark.parametrize("length,inside,outside", [
    (8, ["239.0.0.1", "239.255.255.255", "239.77.1.1"], ["238.255.0.1", "224.1.1.1", "232.192.0.1"]),
    (14, ["239.192.0.1", "239.193.9.9", "239.195.255.255"], ["239.196.0.1", "239.191.255.255"]),
    (16, ["239.192.0.1", "239.192.255.255"], ["239.193.0.1", "239.208.0.1"]),
])
def test_prefix_lengths(length, inside, outside):
    word = boundary(0xC0, length, bits(5))
    for group in inside:
        assert boundary_covers(word, packets.ip(group)), (length, group)
    for group in outside:
        assert not boundary_covers(word, packets.ip(group)), (length, group)


@pytest.mark.parametrize("written,used", [(0, 8), (1, 8), (7, 8), (17, 16), (24, 16), (31, 16)])
def test_prefix_length_clamped(written, used):
    assert refmodel.boundary_fields(boundary(0xC0, written, 1))[1] == used
    clamped = boundary(0xC0, used, 1)
    for group in ("239.192.0.1", "239.193.0.1", "239.1.0.1", "239.200.0.1", "238.192.0.1"):
        assert boundary_covers(boundary(0xC0, written, 1), packets.ip(group)) == \
            boundary_covers(clamped, packets.ip(group)), (written, group)


def test_range_bits_below_the_prefix_are_ignored():
    # 239.192.0.0/14 written with the low two range bits set
    word = boundary(0xC3, 14, bits(1))
    assert boundary_covers(word, packets.ip("239.192.4.4"))
    assert boundary_covers(word, packets.ip("239.195.4.4"))
    assert not boundary_covers(word, packets.ip("239.196.4.4"))


def test_group_given_as_g_alone():
    word = boundary(0xFF, 16, bits(1))
    assert boundary_covers(word, LOCAL & 0x0FFFFFFF)
    assert not boundary_covers(word, packets.ip("238.255.0.1") & 0x0FFFFFFF)


def test_zero_port_mask_covers_nothing():
    word = boundary(0xC0, 8, 0)
    assert not boundary_covers(word, SCOPED)
    assert boundary_ports([word, 0, 0, 0], SCOPED) == 0
    model = router([("sg", SCOPED, 2, bits(3, 4), {})], boundaries=[word, 0, 0, 0])
    record = model.receive(2, frame(SCOPED), 0)
    assert record.reason == refmodel.FWD and sent_ports(model) == bits(3, 4)


def test_boundary_ports_are_the_union():
    words = [boundary(0x00, 8, bits(1)), boundary(0xC0, 14, bits(2)),
             boundary(0xC0, 16, bits(3)), boundary(0xFF, 16, bits(4))]
    assert boundary_ports(words, SCOPED) == bits(1, 2, 3)
    assert boundary_ports(words, packets.ip("239.193.0.1")) == bits(1, 2)
    assert boundary_ports(words, LOCAL) == bits(1, 4)
    assert boundary_ports(words, GLOBAL) == 0


@pytest.mark.parametrize("index", range(4))
def test_every_boundary_register_acts(index):
    words = [0] * 4
    words[index] = boundary(0xC0, 16, bits(6))
    model = router([("sg", SCOPED, 2, bits(5, 6), {})], boundaries=words)
    model.receive(2, frame(SCOPED), 0)
    assert sent_ports(model) == bits(5) and model.SCOPE_DROP[6] == 1


# TTL threshold

@pytest.mark.parametrize("threshold,ttl,kept", [
    (0, 2, True), (1, 2, True), (2, 2, True), (3, 2, False),
    (64, 63, False), (64, 64, True), (64, 65, True),
    (255, 2, False), (255, 254, False), (255, 255, True), (0, 255, True),
])
def test_threshold_against_ttl(threshold, ttl, kept):
    thresholds = [0] * 8
    thresholds[5] = threshold
    model = router([("sg", SCOPED, 2, bits(4, 5), {})], thresholds=thresholds)
    record = model.receive(2, frame(SCOPED, ttl=ttl), 0)
    assert bool(model.egress[5]) == kept and model.egress[4]
    assert model.TTL_DROP[5] == int(not kept) and record.reason == refmodel.FWD


def test_thresholds_per_port():
    thresholds = [10, 20, 30, 40, 50, 60, 70, 80]
    model = router([("star", GLOBAL, 0, 0xFF, {})], thresholds=thresholds)
    model.receive(0, frame(GLOBAL, ttl=45), 0)
    assert sent_ports(model) == bits(1, 2, 3)
    assert model.TTL_DROP == [0, 0, 0, 0, 1, 1, 1, 1]


def test_threshold_applies_to_groups_outside_239():
    thresholds = [0, 0, 0, 100, 0, 0, 0, 0]
    model = router([("sg", GLOBAL, 2, bits(3, 4), {})], thresholds=thresholds)
    model.receive(2, frame(GLOBAL, ttl=99), 0)
    assert sent_ports(model) == bits(4) and model.TTL_DROP[3] == 1


# leaving and entering through a boundary

@pytest.mark.parametrize("kind", ["sg", "star"])
def test_scoped_group_leaving_through_boundary(kind):
    words = [boundary(0xC0, 14, bits(6, 7)), 0, 0, 0]
    model = router([(kind, SCOPED, 2, bits(1, 6, 7), {})], boundaries=words)
    record = model.receive(2, frame(SCOPED), 0)
    assert record.reason == refmodel.FWD and sent_ports(model) == bits(1)
    assert record.lookup.star == (kind == "star")
    assert model.SCOPE_DROP == [0, 0, 0, 0, 0, 0, 1, 1]
    assert model.SCOPE_IN == [0] * 8 and model.TTL_DROP == [0] * 8


@pytest.mark.parametrize("kind", ["sg", "star"])
def test_scoped_group_entering_through_boundary(kind):
    words = [0, 0, boundary(0xFF, 16, bits(2, 5)), 0]
    model = router([(kind, LOCAL, 2, bits(1, 5), {"punt_copy": True})], boundaries=words)
    data = frame(LOCAL)
    record = model.receive(2, data, 0)
    assert record.reason == refmodel.PUNT_RPF
    assert record.lookup.kind == "RPF_FAIL" and record.lookup.scope_in
    assert sent_ports(model) == 0
    assert model.punts == [(2, refmodel.PUNT_RPF, data)]
    assert model.SCOPE_IN == [0, 0, 1, 0, 0, 0, 0, 0]
    assert model.SCOPE_DROP == [0] * 8 and model.TTL_DROP == [0] * 8
    assert model.RX_REASON[2][refmodel.PUNT_RPF] == 1


def test_entering_through_boundary_ignores_the_ttl():
    words = [boundary(0xFF, 16, bits(2)), 0, 0, 0]
    model = router([("sg", LOCAL, 2, bits(1), {})], thresholds=[255] * 8, boundaries=words)
    record = model.receive(2, frame(LOCAL, ttl=2), 0)
    assert record.reason == refmodel.PUNT_RPF and model.TTL_DROP == [0] * 8


def test_unscoped_group_on_a_boundary_port_is_forwarded():
    words = [boundary(0xC0, 16, bits(2, 3)), 0, 0, 0]
    model = router([("sg", LOCAL, 2, bits(3, 4), {})], boundaries=words)
    record = model.receive(2, frame(LOCAL), 0)
    assert record.reason == refmodel.FWD and sent_ports(model) == bits(3, 4)


# every output removed

def test_every_output_removed_is_fwd_empty():
    thresholds = [0, 0, 0, 200, 0, 0, 0, 0]
    words = [boundary(0xC0, 14, bits(4)), 0, 0, 0]
    model = router([("sg", SCOPED, 2, bits(2, 3, 4), {})], thresholds=thresholds, boundaries=words)
    record = model.receive(2, frame(SCOPED), 0)
    assert record.reason == refmodel.FWD_EMPTY and sent_ports(model) == 0 and not model.punts
    assert model.TTL_DROP[3] == 1 and model.SCOPE_DROP[4] == 1


def test_every_output_removed_keeps_the_punt_copy():
    words = [boundary(0xC0, 14, bits(3, 4)), 0, 0, 0]
    model = router([("star", SCOPED, 2, bits(3, 4), {"punt_copy": True})],
                   thresholds=[255] * 8, boundaries=words)
    data = frame(SCOPED, ttl=3)
    record = model.receive(2, data, 0)
    assert record.reason == refmodel.FWD and sent_ports(model) == 0
    assert model.punts == [(2, refmodel.FWD, data)]
    assert model.SCOPE_DROP[3] == 1 and model.SCOPE_DROP[4] == 1 and sum(model.TTL_DROP) == 0


def test_punt_copy_is_never_filtered():
    # the punt copy goes out with forward clear too, and with every threshold at 255
    model = router([("sg", SCOPED, 2, bits(3), {"punt_copy": True, "forward": False})],
                   thresholds=[255] * 8, boundaries=[boundary(0, 8, bits(3)), 0, 0, 0])
    data = frame(SCOPED, ttl=2)
    record = model.receive(2, data, 0)
    assert record.reason == refmodel.FWD and model.punts == [(2, refmodel.FWD, data)]


# counters

def test_drop_counts_skip_the_incoming_port_and_ports_outside_oif():
    thresholds = [100] * 8
    words = [boundary(0xC0, 14, bits(0, 1)), 0, 0, 0]
    # port 2 is the incoming port and in oif; ports 0 and 5 are not in oif
    model = router([("sg", SCOPED, 2, bits(1, 2, 3), {})], thresholds=thresholds, boundaries=words)
    model.receive(2, frame(SCOPED, ttl=50), 0)
    assert model.SCOPE_DROP == [0, 1, 0, 0, 0, 0, 0, 0]
    assert model.TTL_DROP == [0, 0, 0, 1, 0, 0, 0, 0]


def test_copy_removed_by_both_counts_in_scope_drop_only():
    thresholds = [0, 0, 0, 0, 0, 0, 0, 255]
    words = [boundary(0xC0, 16, bits(7)), 0, 0, 0]
    model = router([("sg", SCOPED, 2, bits(6, 7), {})], thresholds=thresholds, boundaries=words)
    model.receive(2, frame(SCOPED, ttl=10), 0)
    assert model.SCOPE_DROP[7] == 1 and model.TTL_DROP[7] == 0 and sent_ports(model) == bits(6)


def test_forward_clear_counts_no_drop():
    model = router([("sg", SCOPED, 2, bits(3, 4), {"forward": False})], thresholds=[255] * 8,
                   boundaries=[boundary(0xC0, 16, bits(4)), 0, 0, 0])
    record = model.receive(2, frame(SCOPED, ttl=9), 0)
    assert record.reason == refmodel.FWD_EMPTY
    assert model.TTL_DROP == [0] * 8 and model.SCOPE_DROP == [0] * 8


def test_drop_counters_in_register_map_and_wrap():
    model = router([("sg", SCOPED, 2, bits(3, 4), {}), ("star", LOCAL, 5, bits(1), {})],
                   thresholds=[0, 0, 0, 100, 0, 0, 0, 0],
                   boundaries=[boundary(0xC0, 16, bits(4)), boundary(0xFF, 16, bits(5)), 0, 0])
    model.receive(2, frame(SCOPED, ttl=9), 0)
    model.receive(5, frame(LOCAL, ttl=9), 1000)
    values = model.registers()
    assert values[spi.ttl_drop(3)] == 1 and values[spi.scope_drop(4)] == 1
    assert values[spi.scope_in(5)] == 1 and values[spi.scope_in(2)] == 0
    model.TTL_DROP[3] = (1 << 32) + 6
    model.SCOPE_IN[5] = 1 << 32
    assert model.registers()[spi.ttl_drop(3)] == 6
    assert model.registers()[spi.scope_in(5)] == 0
    model.clear_counters()
    assert model.registers()[spi.ttl_drop(3)] == 0
    assert model.registers()[spi.ttl_threshold(3)] == 100


# results other than FWD

@pytest.mark.parametrize("kind", ["RPF_FAIL", "NO_ROUTE", "ENTRY_DROP", "ABORT"])
def test_other_results_pass_unchanged(kind):
    result = refmodel.LookupResult(port=2, kind=kind, oif=0xFF, forward=True, punt_copy=True)
    filtered = filter_result(result, 2, SCOPED, [255] * 8, [boundary(0, 8, 0xFF)] * 4)
    assert filtered == result


def test_rpf_fail_and_drop_entries_pass_the_filters():
    words = [boundary(0xC0, 16, 0xFF), 0, 0, 0]
    model = router([("sg", SCOPED, 3, bits(1, 2), {}), ("star", LOCAL, 2, bits(1), {"drop": True})],
                   thresholds=[255] * 8, boundaries=words)
    assert model.receive(2, frame(SCOPED), 0).reason == refmodel.PUNT_RPF
    assert model.receive(2, frame(LOCAL), 1000).reason == refmodel.ENTRY_DROP
    assert model.receive(2, frame(GLOBAL), 2000).reason == refmodel.PUNT_NO_ROUTE
    assert model.SCOPE_IN == [0] * 8 and sum(model.SCOPE_DROP) == 0 and sum(model.TTL_DROP) == 0


def test_filtered_word_keeps_every_other_field():
    result = fwd_result(6, bits(1, 3, 5, 6), punt_copy=True, star=True)
    filtered = filter_result(result, 40, SCOPED, [0, 50, 0, 0, 0, 0, 0, 0],
                             [boundary(0xC0, 16, bits(3)), 0, 0, 0])
    word = filtered.result_word(seq=5)
    assert word >> 11 & 7 == 0 and word & 0xFF == bits(5, 6)
    assert word >> 17 == 6 and word >> 14 & 7 == 5 and word >> 8 & 7 == 0b111
    scope_in = filter_result(result, 40, SCOPED, [0] * 8, [boundary(0xC0, 16, bits(6)), 0, 0, 0])
    assert scope_in.result_word(seq=5) == result.result_word(seq=5) & ~(7 << 11) | 1 << 11


def test_filters_follow_register_writes():
    model = router([("sg", SCOPED, 2, bits(3, 4), {})])
    model.receive(2, frame(SCOPED, tag=1), 0)
    model.register_write(spi.scope_boundary(1), boundary(0xC0, 10, bits(4)))
    model.receive(2, frame(SCOPED, tag=2), 1000)
    model.register_write(spi.ttl_threshold(3), 65)
    model.receive(2, frame(SCOPED, tag=3), 2000)
    model.reset_filters()
    model.receive(2, frame(SCOPED, tag=4), 3000)
    assert [len(model.egress[3]), len(model.egress[4])] == [3, 2]
    assert model.SCOPE_DROP[4] == 2 and model.TTL_DROP[3] == 1
