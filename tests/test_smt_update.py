# ----------------------------------------------------------------------------
# test_smt_update.py  Record formats of the update program
# ----------------------------------------------------------------------------
import os
import struct
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "host"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import smt_update  # noqa: E402
from smt.ethernet import crc32 as bitwise_crc32  # noqa: E402

IDENTITY = {"board_mac": 0x02000000000B, "board_ip": 0x0A00000B, "readout_mac": 0x020000000064,
            "readout_ip": 0x0A000064, "readout_port": 0xC351C352}


def words(data):
    return struct.unpack(">%dI" % (len(data) // 4), data)


# ---- CRC-32 ----
def test_crc_check_value():
    assert smt_update.crc32(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("length", [0, 1, 20, 32, 256, 1000])
def test_crc_against_bitwise(length):
    data = bytes((7 * i + 3) & 0xFF for i in range(length))
    assert smt_update.crc32(data) == bitwise_crc32(data)


# ---- identity sector ----
def test_identity_layout():
    record = smt_update.identity_record(IDENTITY)
    assert len(record) == 36
    assert words(record) == (0x53494431, 0x0200, 0x0000000B, 0x0A00000B, 0x0200, 0x00000064, 0x0A000064,
                             0xC351C352, bitwise_crc32(record[:32]))


def test_identity_round_trip():
    assert smt_update.parse_identity(smt_update.identity_record(IDENTITY) + b"\xff" * 220) == IDENTITY


@pytest.mark.parametrize("fault", ["blank", "magic", "crc", "field", "short"])
def test_identity_refused(fault):
    record = bytearray(smt_update.identity_record(IDENTITY))
    if fault == "blank":
        record = bytearray(b"\xff" * 36)
    elif fault == "magic":
        record[3] ^= 0x02
    elif fault == "crc":
        record[35] ^= 0x80
    elif fault == "field":
        record[15] ^= 0x01
    else:
        record = record[:32]
    assert smt_update.parse_identity(bytes(record)) is None


# ---- confirmation sector ----
def test_confirmation_layout():
    record = smt_update.confirmation_record(1536, 0x89ABCDEF)
    assert words(record) == (0x53434631, 0x00400000, 1536, 0x89ABCDEF, bitwise_crc32(record[:16]))


def test_confirmation_round_trip():
    record = smt_update.confirmation_record(0x1AB7CC, 0x01234567)
    assert smt_update.parse_confirmation(record + b"\xff" * 236) == (0x1AB7CC, 0x01234567)


@pytest.mark.parametrize("fault", ["blank", "magic", "address", "crc", "length"])
def test_confirmation_refused(fault):
    if fault == "address":
        record = bytearray(smt_update.confirmation_record(1536, 0x89ABCDEF, address=0))
    else:
        record = bytearray(smt_update.confirmation_record(1536, 0x89ABCDEF))
    if fault == "blank":
        record = bytearray(b"\xff" * 20)
    elif fault == "magic":
        record[0] ^= 0x10
    elif fault == "crc":
        record[19] ^= 0x01
    elif fault == "length":
        record[11] ^= 0x04
    assert smt_update.parse_confirmation(bytes(record)) is None


# ---- page buffer words ----
def test_page_words_order():
    page = bytes(range(256))
    found = smt_update.page_words(page)
    assert len(found) == 64
    assert found[0] == 0x00010203 and found[63] == 0xFCFDFEFF


def test_short_page_padded_blank():
    found = smt_update.page_words(b"\x12\x34")
    assert found[0] == 0x1234FFFF and found[1:] == [0xFFFFFFFF] * 63


# ---- flash cases ----
def test_flash_cases_as_generated(tmp_path):
    import filecmp
    import subprocess

    subprocess.run([sys.executable, os.path.join(ROOT, "model", "cases_flash.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases", "flash")
    names = sorted(os.listdir(committed))
    assert names == sorted(os.listdir(tmp_path))
    for name in names:
        files = sorted(os.listdir(os.path.join(committed, name)))
        assert files == sorted(os.listdir(tmp_path / name))
        _, mismatch, errors = filecmp.cmpfiles(os.path.join(committed, name), tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


@pytest.mark.parametrize("name", ["traffic_read", "traffic_write"])
def test_traffic_case_consistent(tmp_path, name):
    """Streams and expected frames of the traffic case, whose host script touches only the flash."""
    import shutil
    from test_cases import check_case

    directory = tmp_path / name
    shutil.copytree(os.path.join(ROOT, "tests", "cases", "flash", name), directory)
    with open(directory / "host.txt") as handle:
        addresses = {int(line.split()[5], 16) for line in handle if line.startswith("send ") and " query " not in line}
    assert addresses and all(0x0050 <= address <= 0x0054 or address == 0x0200 for address in addresses)
    os.remove(directory / "host.txt")
    with open(directory / "case.cfg") as handle:
        config = [line for line in handle if not line.startswith("host ")]
    with open(directory / "case.cfg", "w") as handle:
        handle.writelines(config)
    assert check_case(str(directory)) > 0


# ---- tube masks ----
def test_mask_set_and_clear():
    words = smt_update.apply_mask([0] * 9, [0, 9, 71], [])
    assert words == [0x01, 0x02, 0, 0, 0, 0, 0, 0, 0x80]
    assert smt_update.masked_tubes(words) == [0, 9, 71]
    assert smt_update.apply_mask(words, [], [9, 71]) == [0x01] + [0] * 8
    assert smt_update.mask_address(2, 7, 8) == 0x6E00 + 0x100 + 0x70 + 8


@pytest.mark.parametrize("text", ["8:0", "0:72", "3", "a:b"])
def test_tube_outside_the_station_refused(text):
    with pytest.raises(smt_update.argparse.ArgumentTypeError):
        smt_update.tube_value(text)


# ---- occupancy ----
class Occupancy:
    """Board side of the occupancy window with the interval changing after some reads."""

    def __init__(self, statuses):
        self.statuses = list(statuses)
        self.status_reads = 0
        self.reads = []

    def read(self, address, count):
        self.reads.append((address, count))
        if address >= smt_update.OCCUPANCY_STATUS:
            status = self.statuses[min(self.status_reads, len(self.statuses) - 1)]
            self.status_reads += 1
            return [status]
        tube = address & 0x7F
        return [(address >> 7 & 7) * 1000 + tube + k for k in range(count)]


def test_interval_read_between_equal_status_words():
    board = Occupancy([5, 5])
    status, counts = smt_update.read_interval(board.read, 1)
    assert status == 5
    assert counts[3][:3] == [3000, 3001, 3002] and counts[7][71] == 7071
    assert all(count <= smt_update.READ_LIMIT for _, count in board.reads)
    assert board.reads[1] == (0x6400, 64) and board.reads[2] == (0x6440, 8)


def test_interval_read_repeated_after_a_swap():
    board = Occupancy([5, 6, 6, 6])
    status, _ = smt_update.read_interval(board.read, 0)
    assert status == 6 and board.status_reads == 4


def test_interval_read_fails_without_a_held_interval():
    with pytest.raises(smt_update.UpdateError, match="no complete interval"):
        smt_update.read_interval(Occupancy([0x02000000]).read, 0)


def test_interval_read_fails_while_it_keeps_changing():
    with pytest.raises(smt_update.UpdateError, match="changed interval"):
        smt_update.read_interval(Occupancy(range(100)).read, 2)
