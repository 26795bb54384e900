import importlib.util
from pathlib import Path

import pytest

from mfib import packets, refmodel, scenario, spi

ROOT = Path(__file__).resolve().parents[2]


def load_checker():
    spec = importlib.util.spec_from_file_location("top_check", ROOT / "tb" / "top" / "check.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check = load_checker()


def small_scenario():
    run = scenario.Scenario("small")
    run.until(5_000)
    run.configure()
    scenario.load_flows(run, ports=[0])
    run.go()
    run.idle_until(0, 1_000)
    for _ in range(3):
        run.send(0, run.mcast(0, scenario.flow_source(0), scenario.flow_group(0)))
    scenario.finish(run)
    return run


def fake_run(run, directory):
    """Logs of a simulation that did exactly what the model predicts."""
    run.write(directory)
    router = refmodel.Router(port_mac=scenario.PORT_MACS, punt_rate=run.punt_rate,
                             punt_burst=run.punt_burst)
    time = 10_000
    spi_lines = []
    for index, step in enumerate(run.steps):
        time += 1_000
        if step.kind == "table_write":
            for target, address, data in step.info["records"]:
                router.table_write(target, address, data)
        if step.kind == "go":
            spi_lines.append(f"G {index} {time * 1000} {step.info['phase']}")
            rx_lines, tx_lines = [], []
            start = time + 20_000
            for number, frame in enumerate(run.frames[0]):
                end = start + 8 * (8 + len(frame.data))
                rx_lines += [f"S 0 {number} {start * 1000}", f"E 0 {number} {end * 1000} ok"]
                router.receive(0, frame.data, end)
                start = end + 96
            for port in range(8):
                lines = [f"F {port} {(start + 500 * number) * 1000} 12 0 0 {len(sent)} {sent.hex()}"
                         for number, sent in enumerate(router.egress[port])]
                (directory / f"txlog{port}.txt").write_text("".join(l + "\n" for l in lines))
                text = "".join(l + "\n" for l in rx_lines) if port == 0 else ""
                (directory / f"rxlog{port}.txt").write_text(text)
            time = start + 10_000
        elif step.kind in ("xfer", "table_write", "reg_write", "drain_ctrl", "table_read_cmd",
                           "short"):
            spi_lines.append(f"X {index} {time * 1000} 2 a581")
        elif step.kind in ("fetch", "reg_read"):
            data = b""
            if step.kind == "reg_read":
                values = step.info.get("expect") or [
                    router.registers().get(step.info["address"] + offset, 0)
                    for offset in range(step.info["words"])]
                data = b"".join(value.to_bytes(4, "big") for value in values)
            miso = (bytes([spi.SYNC, 0x81]) + data).hex()
            spi_lines.append(f"R {index} {time * 1000} 1 {2 + len(data)} {miso}")
        elif step.kind in ("idle", "traffic"):
            spi_lines.append(f"{'I' if step.kind == 'idle' else 'T'} {index} {time * 1000} 1")
        elif step.kind == "poll":
            spi_lines.append(f"P {index} {time * 1000} 1 1 {step.info['value']:08x}")
        elif step.kind == "mark":
            spi_lines.append(f"M {index} {time * 1000} {step.info['name']}")
        elif step.kind == "punt_drain":
            spi_lines.append(f"D {index} {time * 1000} 0 00000000")
    (directory / "spi.log").write_text("".join(line + "\n" for line in spi_lines))
    (directory / "events.log").write_text(
        "SRAM a 0 0 0 0 10 10 0\nSRAM b 0 0 0 0 10 10 0\nTXACTIVE 00000000\n"
        f"END {time * 1000}\n")
    return router


def results_of(directory, tmp_path):
    path = tmp_path / f"results_{directory.name}.txt"
    check.check_run(directory, "small", path)
    lines = path.read_text().splitlines()
    return {line.split()[1].split(":")[-1]: line.split()[0] for line in lines}


@pytest.fixture
def clean(tmp_path):
    directory = tmp_path / "clean"
    fake_run(small_scenario(), directory)
    return directory


def test_descriptors_carry_phase_and_start(tmp_path):
    run = small_scenario()
    run.write(tmp_path)
    lines = (tmp_path / "rx0.desc").read_text().split()
    assert len(lines) == 3
    assert lines[0][:2] == "01"
    assert int(lines[0][2:16], 16) == 1_000_000
    assert int(lines[1][16:24], 16) == len(run.frames[0][0].data)
    assert (tmp_path / "program.txt").read_text().splitlines()[-1] == "END"


def test_frames_need_a_phase():
    run = scenario.Scenario("none")
    with pytest.raises(ValueError):
        run.send(0, b"\x00" * 64)


def test_clean_run_passes(clean, tmp_path):
    results = results_of(clean, tmp_path)
    assert results and all(status == "PASS" for status in results.values()), results


def test_corrupted_byte_fails(clean, tmp_path):
    path = clean / "txlog1.txt"
    lines = path.read_text().splitlines()
    fields = lines[1].split()
    fields[7] = fields[7][:60] + ("0" if fields[7][60] != "0" else "1") + fields[7][61:]
    lines[1] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")
    assert results_of(clean, tmp_path)["egress-port1"] == "FAIL"


def test_missing_frame_fails(clean, tmp_path):
    path = clean / "txlog1.txt"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines()[1:]))
    results = results_of(clean, tmp_path)
    assert results["egress-port1"] == "FAIL"
    assert results["counters"] == "FAIL"


def test_wrong_counter_fails(clean, tmp_path):
    run = small_scenario()
    index = next(number for number, step in enumerate(run.steps)
                 if step.kind == "reg_read" and step.info.get("address") == 0x0100)
    path = clean / "spi.log"
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "R" and int(fields[1]) == index:
            value = int(fields[5][4:12], 16) + 1
            fields[5] = fields[5][:4] + f"{value:08x}" + fields[5][12:]
            lines[number] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")
    assert results_of(clean, tmp_path)["counters"] == "FAIL"


def test_missing_end_fails(clean, tmp_path):
    path = clean / "events.log"
    path.write_text("".join(line + "\n" for line in path.read_text().splitlines()
                            if not line.startswith("END")))
    assert results_of(clean, tmp_path)["ran"] == "FAIL"


def test_sram_flag_fails(clean, tmp_path):
    path = clean / "events.log"
    path.write_text(path.read_text().replace("SRAM a 0 0", "SRAM a 0 1"))
    assert results_of(clean, tmp_path)["sram-a-flags"] == "FAIL"


def test_unparsed_log_line_is_a_failure(clean, tmp_path):
    path = clean / "rxlog0.txt"
    path.write_text(path.read_text() + "garbage\n")
    assert results_of(clean, tmp_path) == {"logs": "FAIL"}


def test_header_runt():
    source, group = packets.ip("10.0.3.1"), packets.ip("239.1.1.4")
    for length in (37, 38, 50, 63):
        runt = scenario.header_runt(3, source, group, length, ident=length)
        assert len(runt) == length and packets.fcs_ok(runt)
        assert refmodel.classify(runt) == refmodel.RUNT
        # the first 34 bytes are a whole header of class lookup
        assert refmodel.parser_class(runt[:34] + bytes(30)) == refmodel.LOOKUP
        assert not refmodel.key_sent(runt)
    for length in (36, 64):
        with pytest.raises(ValueError):
            scenario.header_runt(3, source, group, length)
