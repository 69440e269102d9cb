# ----------------------------------------------------------------------------
# test_netlist_check.py  Netlist pin capture checker on small captures
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from smt.ethernet import BOARD_IP, BOARD_MAC, host_mac, on_wire, readout_frame, response_frame  # noqa: E402
from smt.link import K_COMMA, K_EOF, K_SOF, Encoder  # noqa: E402

CHECKER = os.path.join(os.path.dirname(__file__), "..", "tb", "netlist", "check_frames.py")

SEED_SLOT = 10
CANDIDATE_SLOT = SEED_SLOT + 320
SLOTS = 360
RESET_SLOT = 50
CANDIDATE = bytes([0x05, 0x00, 0x32, 0x82, 0x7E, 0xE0, 0xF7, 0xD2])
READOUT_IP = 0x0A000064
READOUT_PORT = 0xC351C352
REGISTERS = [(0x0035, READOUT_IP), (0x0036, READOUT_PORT)]
OWN_IP = 0x0A000001


def readout():
    return readout_frame([0x00001000, 0x0DB26B00], BOARD_MAC, BOARD_IP, host_mac(READOUT_IP),
                         READOUT_IP, READOUT_PORT)


def response():
    payload = bytes([0x01, 0x82, 0x00, 0x02]) + bytes(12)
    return response_frame(payload, BOARD_MAC, BOARD_IP, host_mac(OWN_IP), OWN_IP, 50000)


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def candidate_lane(data, check=None):
    encoder = Encoder()
    lane = [encoder.encode(K_COMMA, True) for _ in range(CANDIDATE_SLOT)]
    if data is not None:
        check = crc16(data) if check is None else check
        lane.append(encoder.encode(K_SOF, True))
        lane += [encoder.encode(byte) for byte in data + bytes([check >> 8, check & 0xFF])]
        lane.append(encoder.encode(K_EOF, True))
    while len(lane) < SLOTS:
        lane.append(encoder.encode(K_COMMA, True))
    return [f"{symbol:03x}" for symbol in lane]


def capture_lines(symbols=None, frames=None, registers="ok", end=True):
    symbols = symbols or candidate_lane(CANDIDATE)
    if frames is None:
        frames = [(120, on_wire(response()).hex()), (900, on_wire(readout()).hex())]
    lines = ["session 00050001"]
    lines += [f"register {address:08x} {value:08x} {registers}" for address, value in REGISTERS]
    lines += [f"slot {slot} {text}" for slot, text in enumerate(symbols)]
    lines.insert(RESET_SLOT + 3, f"reset {RESET_SLOT}")
    lines += [f"frame {slot} {text}" for slot, text in frames]
    if end:
        lines.append(f"end {len(symbols)}")
    return lines


@pytest.fixture
def case_dir(tmp_path):
    folder = tmp_path / "case"
    folder.mkdir()
    seed = ["17c"] * SLOTS
    seed[SEED_SLOT] = "05b"
    (folder / "seed.sym").write_text("\n".join(seed) + "\n")
    (folder / "candidates.exp").write_text(
        f"# cut\n{CANDIDATE_SLOT} " + " ".join(f"{byte:02X}" for byte in CANDIDATE) + "\n")
    (folder / "case.cfg").write_text(
        "crossings 360\n" + "".join(f"register 0x{a:04X} 0x{v:08X}\n" for a, v in REGISTERS))
    (folder / "readout.exp").write_text(readout().hex() + "\n")
    return folder


def run(case_dir, lines, readout_frames=1):
    capture = case_dir.parent / "capture.txt"
    capture.write_text("".join(line + "\n" for line in lines))
    result = subprocess.run([sys.executable, CHECKER, str(case_dir), str(capture), "--candidates", "1",
                             "--readout", str(readout_frames)], capture_output=True, text=True)
    return result.returncode, result.stdout


# ---- good capture -------------------------------------------------------------
def test_good_capture_passes(case_dir):
    code, output = run(case_dir, capture_lines())
    assert code == 0, output
    assert "1 candidates, 2 registers, 0 reads, 1 readout frames matched" in output


# ---- unknown values -------------------------------------------------------------
def test_unknown_before_reset_release_fails(case_dir):
    symbols = candidate_lane(CANDIDATE)
    symbols[2] = "xxx"
    code, output = run(case_dir, capture_lines(symbols))
    assert code == 1
    assert f"FAIL unknown symbol xxx in slot 2, before the reset release in slot {RESET_SLOT}" in output


def test_unknown_after_reset_release_fails(case_dir):
    symbols = candidate_lane(CANDIDATE)
    symbols[200] = "1x3"
    code, output = run(case_dir, capture_lines(symbols))
    assert code == 1
    assert "FAIL unknown symbol 1x3 in slot 200, after the reset release" in output


def test_unknown_in_frame_fails(case_dir):
    text = on_wire(readout()).hex()
    frames = [(900, text[:40] + "xx" + text[42:])]
    code, output = run(case_dir, capture_lines(frames=frames))
    assert code == 1
    assert "FAIL unknown value in the frame from slot 900" in output


# ---- candidates -----------------------------------------------------------------
def test_wrong_candidate_fails(case_dir):
    wrong = bytes([CANDIDATE[0] ^ 1]) + CANDIDATE[1:]
    code, output = run(case_dir, capture_lines(candidate_lane(wrong)))
    assert code == 1
    assert f"FAIL frame in slot {CANDIDATE_SLOT}: {wrong.hex()}, expected {CANDIDATE.hex()}" in output


def test_candidate_crc_mismatch_fails(case_dir):
    bad = crc16(CANDIDATE) ^ 0x0100
    code, output = run(case_dir, capture_lines(candidate_lane(CANDIDATE, bad)))
    assert code == 1
    assert f"FAIL frame in slot {CANDIDATE_SLOT}: {CANDIDATE.hex()} with CRC {bad:04x}" in output


def test_candidate_without_crc_fails(case_dir):
    encoder = Encoder()
    lane = [encoder.encode(K_COMMA, True) for _ in range(CANDIDATE_SLOT)]
    lane += [encoder.encode(K_SOF, True)] + [encoder.encode(byte) for byte in CANDIDATE]
    lane.append(encoder.encode(K_EOF, True))
    lane += [encoder.encode(K_COMMA, True) for _ in range(SLOTS - len(lane))]
    code, output = run(case_dir, capture_lines([f"{symbol:03x}" for symbol in lane]))
    assert code == 1
    assert f"FAIL frame from slot {CANDIDATE_SLOT} broken by Kfd" in output


def test_crc_check_value():
    sys.path.insert(0, os.path.dirname(CHECKER))
    import check_frames
    assert crc16(b"123456789") == 0x29B1
    assert check_frames.frame_crc(b"123456789") == 0x29B1


def test_missing_candidate_fails(case_dir):
    code, output = run(case_dir, capture_lines(candidate_lane(None)))
    assert code == 1
    assert f"FAIL missing frame in slot {CANDIDATE_SLOT}" in output


# ---- readout and registers --------------------------------------------------------
def test_missing_readout_frame_fails(case_dir):
    code, output = run(case_dir, capture_lines(frames=[(120, on_wire(response()).hex())]))
    assert code == 1
    assert "FAIL missing readout frame 1" in output


def test_skipped_readout_frame_fails(case_dir):
    second = readout_frame([0x00001001, 0x0DB26B00], BOARD_MAC, BOARD_IP, host_mac(READOUT_IP),
                           READOUT_IP, READOUT_PORT)
    (case_dir / "readout.exp").write_text(readout().hex() + "\n" + second.hex() + "\n")
    code, output = run(case_dir, capture_lines(frames=[(900, on_wire(second).hex())]), readout_frames=2)
    assert code == 1
    assert "FAIL missing readout frame 1" in output
    assert "1 readout frames matched" in output


def test_wrong_readout_frame_fails(case_dir):
    frame = bytearray(readout())
    frame[-1] ^= 0x40
    code, output = run(case_dir, capture_lines(frames=[(900, on_wire(bytes(frame)).hex())]))
    assert code == 1
    assert "FAIL readout frame 1 in slot 900 differs" in output


def test_bad_fcs_fails(case_dir):
    wire = bytearray(on_wire(readout()))
    wire[-1] ^= 0x01
    code, output = run(case_dir, capture_lines(frames=[(900, wire.hex())]))
    assert code == 1
    assert "FAIL bad FCS in the frame from slot 900" in output


def test_refused_register_fails(case_dir):
    code, output = run(case_dir, capture_lines(registers="refused"))
    assert code == 1
    assert "FAIL register 0x0035 = 0x0a000064: refused" in output


# ---- host script reads --------------------------------------------------------------
SCRIPT = ["host A 10.0.0.101 50003", "send A query 1 S0", "expect A query ok 1 S0 S1", "at 200",
          "send A read 2 S1 0x0111 1", "expect A read ok 2 S1 S1 0x2"]


def test_good_read_passes(case_dir):
    (case_dir / "host.txt").write_text("\n".join(SCRIPT) + "\n")
    lines = capture_lines()
    lines.insert(3, "read 2 00000111 ok 00000002")
    code, output = run(case_dir, lines)
    assert code == 0, output
    assert "1 reads" in output


def test_wrong_read_value_fails(case_dir):
    (case_dir / "host.txt").write_text("\n".join(SCRIPT) + "\n")
    lines = capture_lines()
    lines.insert(3, "read 2 00000111 ok 00000001")
    code, output = run(case_dir, lines)
    assert code == 1
    assert "FAIL read 2 of 0x0111 gave 0x00000001, expected 0x00000002" in output


def test_unanswered_read_fails(case_dir):
    (case_dir / "host.txt").write_text("\n".join(SCRIPT) + "\n")
    lines = capture_lines()
    lines.insert(3, "read 2 00000111 none 00000000")
    code, output = run(case_dir, lines)
    assert code == 1
    assert "FAIL read 2 of 0x0111: none" in output


def test_missing_read_fails(case_dir):
    (case_dir / "host.txt").write_text("\n".join(SCRIPT) + "\n")
    code, output = run(case_dir, capture_lines())
    assert code == 1
    assert "FAIL read 2 of 0x0111: not sent" in output


# ---- broken captures --------------------------------------------------------------
def test_empty_capture_fails(case_dir):
    code, output = run(case_dir, [])
    assert code == 1
    assert "no slot captured" in output


def test_unparsable_line_fails(case_dir):
    lines = capture_lines()
    lines.insert(5, "slot 3 17c trailing")
    code, output = run(case_dir, lines)
    assert code == 1
    assert "line not understood: slot 3 17c trailing" in output


def test_capture_without_end_fails(case_dir):
    code, output = run(case_dir, capture_lines(end=False))
    assert code == 1
    assert "no end line" in output
