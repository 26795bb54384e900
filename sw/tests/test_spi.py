import pytest

from mfib import spi


def test_nop_and_fetch():
    assert spi.nop() == [0x00]
    assert spi.nop(4) == [0x00, 0x00, 0x00, 0x00]
    assert spi.fetch_registers(2) == [0x00] * 10
    assert spi.fetch_table(3) == [0x00] * 17
    with pytest.raises(ValueError):
        spi.nop(0)
    with pytest.raises(ValueError):
        spi.fetch(257)


def test_reg_write():
    assert spi.reg_write(0x0021, [0x00000080]) == [0x10, 0x00, 0x21, 0x00, 0x00, 0x00, 0x80]
    assert spi.reg_write(0x0140, [0x01020304, 0xA0B0C0D0]) == \
        [0x10, 0x01, 0x40, 0x01, 0x02, 0x03, 0x04, 0xA0, 0xB0, 0xC0, 0xD0]
    with pytest.raises(ValueError):
        spi.reg_write(0x0021, [])
    with pytest.raises(ValueError):
        spi.reg_write(0x10000, [0])
    with pytest.raises(ValueError):
        spi.reg_write(0x0021, [1 << 32])


def test_reg_write_fifo():
    assert spi.reg_write_fifo(0x0038, [0x01005E01, 0x0101FFFF]) == \
        [0x11, 0x00, 0x38, 0x01, 0x00, 0x5E, 0x01, 0x01, 0x01, 0xFF, 0xFF]


def test_reg_read():
    assert spi.reg_read(0x0007) == [0x20, 0x00, 0x07, 0x01]
    assert spi.reg_read(0x0100, 23) == [0x20, 0x01, 0x00, 0x17]
    assert spi.reg_read(0x0100, 64) == [0x20, 0x01, 0x00, 0x00]
    assert spi.reg_read_fifo(0x0031, 16) == [0x21, 0x00, 0x31, 0x10]
    assert spi.reg_read_fifo(0x0031, 64) == [0x21, 0x00, 0x31, 0x00]
    with pytest.raises(ValueError):
        spi.reg_read(0x0100, 65)
    with pytest.raises(ValueError):
        spi.reg_read(0x0100, 0)


def test_table_write():
    assert spi.table_write([(spi.TARGET_A, 0x12345, 0xABCDEF012)]) == \
        [0x30, 0x01, 0x23, 0x45, 0x0A, 0xBC, 0xDE, 0xF0, 0x12]
    assert spi.table_write([(spi.TARGET_B, 0xFFFFF, (1 << 36) - 1),
                            (spi.TARGET_TOP, 0xF01, 0x000100010)]) == \
        [0x30,
         0x4F, 0xFF, 0xFF, 0x0F, 0xFF, 0xFF, 0xFF, 0xFF,
         0x80, 0x0F, 0x01, 0x00, 0x00, 0x10, 0x00, 0x10]
    with pytest.raises(ValueError):
        spi.table_write([])
    with pytest.raises(ValueError):
        spi.table_write([(3, 0, 0)])
    with pytest.raises(ValueError):
        spi.table_write([(spi.TARGET_TOP, 0x1000, 0)])
    with pytest.raises(ValueError):
        spi.table_write([(spi.TARGET_A, 0x100000, 0)])
    with pytest.raises(ValueError):
        spi.table_write([(spi.TARGET_A, 1, 1 << 36)])
    with pytest.raises(ValueError):
        spi.table_write([(spi.TARGET_A, 1, 0)] * 256)
    assert len(spi.table_write([(spi.TARGET_A, 1, 0)] * 255)) == 2041


def test_table_read():
    assert spi.table_read(spi.TARGET_B, 0x00300, 7) == [0x31, 0x40, 0x03, 0x00, 0x07]
    assert spi.table_read(spi.TARGET_TOP, 0xFE0, 32) == [0x31, 0x80, 0x0F, 0xE0, 0x00]
    assert spi.table_read(spi.TARGET_A, 0x10000) == [0x31, 0x01, 0x00, 0x00, 0x01]
    with pytest.raises(ValueError):
        spi.table_read(spi.TARGET_TOP, 0xFE1, 32)
    with pytest.raises(ValueError):
        spi.table_read(spi.TARGET_A, 0, 33)


def test_register_addresses():
    assert spi.port_mac_hi(7) == 0x004E and spi.port_mac_lo(7) == 0x004F
    assert spi.rx_reason(1, 22) == 0x0136
    assert spi.rx_bytes(7) == 0x01F8
    assert spi.tx_frames(7) == 0x0270
    assert spi.tx_bytes(7) == 0x0271
    assert spi.admit_drop(7) == 0x0273
    assert spi.lookups(1) == 0x0285
    with pytest.raises(ValueError):
        spi.rx_reason(0, 23)


def test_decode_status():
    status = spi.decode_status(0xA5)
    assert status.read_ready and not status.table_busy and status.table_abort
    assert not status.short_xfer and not status.bad_cmd and status.overflow
    assert not status.busy and status.pll_lock
    assert status.errors == ["table_abort", "overflow"]
    assert spi.decode_status(0x5A).errors == ["short_xfer", "bad_cmd"]
    assert spi.decode_status(0x42).table_busy and spi.decode_status(0x42).busy


def test_decode_register_words():
    miso = [0xA5, 0x81, 0x4D, 0x46, 0x49, 0x42, 0x00, 0x01, 0x00, 0x00]
    reply = spi.decode_miso(miso)
    assert reply.sync_ok and reply.status.read_ready
    assert spi.register_words(miso, 2) == [0x4D464942, 0x00010000]
    assert spi.register_words(reply, 1) == [0x4D464942]


def test_decode_table_words():
    miso = [0xA5, 0x80, 0x0A, 0xBC, 0xDE, 0xF0, 0x12, 0x00, 0x00, 0x00, 0x00, 0x01]
    assert spi.table_words(miso, 2) == [0xABCDEF012, 0x000000001]
    with pytest.raises(spi.ReplyError):
        spi.table_words([0xA5, 0x80, 0x1A, 0, 0, 0, 0], 1)


def test_decode_refuses_bad_replies():
    with pytest.raises(spi.ReplyError):
        spi.register_words([0xA5, 0x01, 0, 0, 0, 0], 1)
    with pytest.raises(spi.ReplyError):
        spi.register_words([0xFF, 0x81, 0, 0, 0, 0], 1)
    with pytest.raises(spi.ReplyError):
        spi.register_words([0xA5, 0x81, 0, 0, 0], 1)
    with pytest.raises(spi.ReplyError):
        spi.decode_miso([0xA5])
    assert not spi.decode_miso([0x00, 0x00]).sync_ok


def test_operations_batch_writes():
    operations = [("write", spi.TARGET_B, 0x300 + index, index) for index in range(5)]
    steps = spi.operations_to_transfers(operations, max_records=2)
    assert [len(step) for step in steps] == [17, 17, 9]
    assert steps[0][1:4] == [0x40, 0x03, 0x00] and steps[0][9:12] == [0x40, 0x03, 0x01]
    assert steps[2] == spi.table_write([(spi.TARGET_B, 0x304, 4)])
    assert len(spi.operations_to_transfers(operations)) == 1
    with pytest.raises(ValueError):
        spi.operations_to_transfers(operations, max_records=0)
    with pytest.raises(ValueError):
        spi.operations_to_transfers(operations, max_records=256)


def test_operations_drain_and_waits():
    operations = [
        ("write", spi.TARGET_A, 0x100, 1),
        ("write", spi.TARGET_TOP, 0xF01, 2),
        ("drain",),
        ("free", spi.TARGET_A, 0x040, 2),
        ("free", spi.TARGET_A, 0x044, 2),
        ("write", spi.TARGET_A, 0x040, 3),
        ("drain",),
        ("wait_retire",),
        ("write", spi.TARGET_B, 0x300, 4),
    ]
    steps = spi.operations_to_transfers(operations)
    assert steps[0] == [0x30,
                        0x00, 0x01, 0x00, 0x00, 0x00, 0x00, 0x00, 0x01,
                        0x80, 0x0F, 0x01, 0x00, 0x00, 0x00, 0x00, 0x02]
    assert steps[1] == [0x10, 0x00, 0x06, 0x00, 0x00, 0x00, 0x01]
    poll = steps[2]
    assert isinstance(poll, spi.Poll)
    assert (poll.register, poll.mask, poll.value, poll.wait_idle) == (0x0007, 1, 1, True)
    assert poll.read == [0x20, 0x00, 0x07, 0x01] and poll.fetch == [0x00] * 6
    assert poll.satisfied(3) and poll.satisfied(1) and not poll.satisfied(2)
    assert steps[3] == spi.table_write([(spi.TARGET_A, 0x040, 3)])
    assert steps[4] == spi.reg_write(spi.DRAIN_CTRL, [1])
    assert (steps[5].mask, steps[5].value) == (2, 2)
    assert steps[6] == spi.table_write([(spi.TARGET_B, 0x300, 4)])
    assert len(steps) == 7


def test_operations_refuse_waits_without_drain():
    for kind in ("wait_retire", "wait_lookup", "free"):
        with pytest.raises(ValueError):
            spi.operations_to_transfers([(kind,)])
    with pytest.raises(ValueError):
        spi.operations_to_transfers([("erase", 0)])
