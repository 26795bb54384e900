import importlib.util
import random
import sys
from pathlib import Path

import pytest

from mfib import packets, refmodel, scenario, spi

ROOT = Path(__file__).resolve().parents[2]


def load_check_host():
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    spec = importlib.util.spec_from_file_location("check_host", ROOT / "tb" / "top" / "check_host.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check_host = load_check_host()


# register words

def test_mdio_ctrl_fields():
    word = spi.mdio_ctrl(9, 17, read=True)
    assert word == 0x8000_0000 | 1 << 26 | 9 << 21 | 17 << 16
    assert spi.mdio_ctrl(1, 4, data=0x1E1F) == 0x8024_1E1F
    assert spi.mdio_ctrl(1, 4, data=0x1E1F, start=False) == 0x0024_1E1F
    with pytest.raises(ValueError):
        spi.mdio_ctrl(32, 0)
    with pytest.raises(ValueError):
        spi.mdio_ctrl(0, 0, data=0x10000)


def test_host_tx_words_and_ctrl():
    assert spi.host_tx_words(bytes([1, 2, 3, 4, 5])) == [0x01020304, 0x05000000]
    assert len(spi.host_tx_words(bytes(1514))) == 379
    assert spi.host_tx_ctrl(101, 0b0010_1010) == 0x002A_0065
    for length in (0, 1515):
        with pytest.raises(ValueError):
            spi.host_tx_ctrl(length, 1)
    with pytest.raises(ValueError):
        spi.host_tx_words(bytes(1515))
    with pytest.raises(ValueError):
        spi.host_tx_ctrl(64, 0x100)


# program steps

def test_host_send_steps():
    run = scenario.Scenario("steps")
    frame = bytes(range(61))
    run.host_send(frame, 0x05, label="one", second=(40, 0x80))
    kinds = [step.kind for step in run.steps]
    assert kinds == ["poll", "host_tx_data", "wait", "host_tx"]
    data, ctrl = run.steps[1].info["data"], run.steps[3].info
    assert data[:3] == [spi.REG_WRITE_FIFO, 0x00, spi.HOST_TX_DATA]
    assert data[3:7] == [0, 1, 2, 3] and len(data) == 3 + 4 * 16
    assert run.steps[3].info["data"] == [spi.REG_WRITE_FIFO, 0x00, spi.HOST_TX_CTRL,
                                         0x00, 0x05, 0x00, 61, 0x00, 0x80, 0x00, 40]
    assert bytes.fromhex(ctrl["frame"]) == frame and ctrl["mask"] == 5 and ctrl["second"] == [40, 0x80]
    # the wait covers the command processor's time for the data transfer
    assert int(run.steps[2].text.split()[1]) >= 65 * len(data)


def test_mdio_and_bucket_steps():
    run = scenario.Scenario("steps")
    run.mdio(6, 4, data=0xBEEF, label="write")
    run.mdio_wait(label="write:wait")
    run.punt_bucket(16, 256)
    run.punt_drain(fast=True)
    run.punt_drain()
    assert run.steps[0].info["words"] == [spi.mdio_ctrl(6, 4, data=0xBEEF)]
    assert run.steps[1].text.startswith("POLL 0010 80000000 00000000")
    rate_steps = [step for step in run.steps if step.info.get("label") == "punt_config"]
    assert [step.info["words"] for step in rate_steps] == [[0xFFFF, 256], [16, 256]]
    assert run.punt_rate == 16 and run.punt_burst == 256
    assert run.steps[-2].text.startswith("PUNT_FAST ") and run.steps[-1].text.startswith("PUNT_DRAIN ")
    with pytest.raises(ValueError):
        run.punt_bucket(16, 2 * 0xFFFF + 1)


def test_punt_mix_classes():
    run = scenario.Scenario("mix")
    run.go()
    scenario.punt_mix(run, 1, 9, random.Random(1), lengths=(64, 100), label="x", rpf_port=0)
    labels = [frame.label for frame in run.frames[1]]
    assert labels.count("x:forward") == 2 and len(labels) == 11
    reasons = {"x:igmp": refmodel.PUNT_IGMP, "x:pim": refmodel.PUNT_PIM,
               "x:rpf": refmodel.LOOKUP, "x:forward": refmodel.LOOKUP}
    for frame in run.frames[1]:
        assert refmodel.classify(frame.data) == reasons[frame.label]
        assert packets.fcs_ok(frame.data)
    assert len({frame.data for frame in run.frames[1]}) == 11
    with pytest.raises(ValueError):
        scenario.punt_mix(run, 1, 1, random.Random(1), rpf_port=1)


# token-rule bounds

def bucket_run(rng, rate, burst, count, latency_ns):
    """Exact bucket with a random tick phase and random decision delays; frames in arrival order."""
    phase = rng.uniform(0, check_host.TICK_NS)
    tokens = burst
    tick = 0
    frames = []
    end = 5_000.0
    last_decision = 0.0
    for _ in range(count):
        length = rng.choice((64, 80, 100))
        end += (8 + length + 12) * 8
        decision = max(last_decision, end + rng.uniform(0, latency_ns))
        last_decision = decision
        while phase + check_host.TICK_NS * tick <= decision:
            tokens = min(burst, tokens + rate)
            tick += 1
        accepted = length <= tokens
        if accepted:
            tokens -= length
        frames.append((end, length, accepted))
    return frames


@pytest.mark.parametrize("burst", [256, 1536])
def test_bucket_bounds_hold_for_every_timing(burst):
    rng = random.Random(burst)
    for _ in range(40):
        frames = bucket_run(rng, 16, burst, 50, check_host.T_PUNT_NS)
        bounds = check_host.bucket_bounds(frames, 16, burst, burst)
        for (_, length, accepted), (least, most) in zip(frames, bounds):
            assert least <= most
            assert (most >= length) if accepted else (least < length)
        low, high, clamped = check_host.phase_bounds(frames, 16, burst, burst, bounds)
        total = sum(length for _, length, accepted in frames if accepted)
        assert low <= total <= high


def test_bucket_bounds_catch_an_extra_frame():
    rng = random.Random(3)
    frames = bucket_run(rng, 16, 256, 50, 0)
    # every frame taken: far more bytes than the bucket and its ticks hold
    greedy = [(end, length, True) for end, length, _ in frames]
    bounds = check_host.bucket_bounds(greedy, 16, 256, 256)
    assert any(most < length for (_, length, _), (_, most) in zip(greedy, bounds))
    # every frame dropped: the full bucket would have passed the first one
    none = [(end, length, False) for end, length, _ in frames]
    least, _ = check_host.bucket_bounds(none, 16, 256, 256)[0]
    assert least >= none[0][1]
