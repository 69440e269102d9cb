# ----------------------------------------------------------------------------
# test_vectors.py  Unit vector files read back and rechecked
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from smt.datapath import Registers, Segment, calibrate, combine, peak_refit, rasterize, rotate  # noqa: E402
from smt.tables import default_tables, signed  # noqa: E402


def write(tmp_path, kind, records=40, directed=0):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "vectors.py"), kind, "--roads", str(records),
                    "--seed", "3", "--out", str(tmp_path)], check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(tmp_path, kind + ".hex")) as handle:
        lines = handle.read().splitlines()
    assert int(lines[0], 16) == records + directed
    return lines


def unpack_segment(word):
    fields = []
    for width in (1, 7, 7, 7, 6, 14, 17, 1):
        value = word & ((1 << width) - 1)
        fields.append(signed(value, width) if width in (14, 17) else value)
        word >>= width
    return Segment(*reversed(fields))


def read_roads(lines, with_segment):
    index, roads = 1, []
    while index < len(lines):
        count = int(lines[index], 16)
        words = [int(line, 16) for line in lines[index + 1:index + 1 + count]]
        road = [(signed(word >> 30, 18), signed(word >> 12, 18), word & 0xFFF) for word in words]
        maxima = [(int(line, 16) >> 7, int(line, 16) & 127) for line in lines[index + 1 + count:index + 129 + count]]
        index += 129 + count
        segment = None
        if with_segment:
            segment = unpack_segment(int(lines[index], 16))
            index += 1
        roads.append((road, maxima, segment))
    return roads


def test_raster_vectors(tmp_path):
    roads = read_roads(write(tmp_path, "raster"), False)
    assert len(roads) == 40 and max(len(road) for road, _, _ in roads) == 48
    for road, maxima, _ in roads:
        assert maxima == rasterize(road)


def test_peak_vectors(tmp_path):
    roads = read_roads(write(tmp_path, "peak", directed=255), True)
    assert len(roads) == 295
    assert any(segment.valid for _, _, segment in roads) and not all(segment.valid for _, _, segment in roads)
    for road, maxima, segment in roads:
        assert segment == peak_refit(road, maxima)

    # every column wins one directed tie through each neighbour it has
    winners = [segment.column for _, _, segment in roads[40:-1]]
    assert winners == sorted([0, 127] + [k for k in range(1, 127) for _ in (0, 1)])
    assert roads[-1][2].column == 64


def test_calib_vectors(tmp_path):
    # 32 directed seeds follow the random ones
    lines = write(tmp_path, "calib", directed=32)
    matches = 0
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 4:
            field_word, mc = int(fields[0], 16), int(fields[1], 16)
            slope = signed(field_word, 11)
            continue
        result = calibrate(int(fields[0], 16), field_word, mc)
        assert int(fields[1]) == (result is not None)
        if result:
            matches += 1
            dx, dy, rd = signed(int(fields[2], 16), 20), signed(int(fields[3], 16), 17), int(fields[4], 16)
            assert (dx, dy, rd) == result
            a, b = rotate(dx, dy, max(slope, -1023))
            assert int(fields[5], 16) == ((a & 0x3FFFF) << 30) | ((b & 0x3FFFF) << 12) | rd
    assert matches > 20


def test_calib_road_edges(tmp_path):
    """Every directed seed is level, and its hits lie exactly on a road edge
    (matched in some crossing) or one unit beyond it (never matched)."""
    lines = write(tmp_path, "calib", directed=32)
    records, index = [], 1
    while index < len(lines):
        head = lines[index].split()
        count = int(head[3], 16)
        records.append((int(head[0], 16), [line.split() for line in lines[index + 1:index + 1 + count]]))
        index += 1 + count
    width, pos = Registers().road_width, default_tables().pos[0]
    beyond = {0: 0, 1: 0}
    for field_word, hits in records[40:]:
        assert signed(field_word, 11) == 0
        xs = (field_word >> 12) & 0x7FFFF
        offsets = {pos[(int(fields[0], 16) >> 22) & 0x3FF][0] - xs for fields in hits}
        assert len(offsets) == 1
        outside = abs(offsets.pop()) - width
        assert outside in (0, 1)
        beyond[outside] += 1
        assert any(int(fields[1]) for fields in hits) == (outside == 0)
    assert beyond == {0: 16, 1: 16}


def test_combine_vectors(tmp_path):
    for line in write(tmp_path, "combine")[1:]:
        fields = [int(value, 16) for value in line.split()]
        segments = [unpack_segment(word) for word in fields[8:11]]
        lost = [(fields[4] >> n) & 1 for n in range(3)]
        _, data = combine(fields[0], fields[1], fields[5:8], segments, lost, fields[2], fields[3])
        assert fields[11] == int.from_bytes(bytes(data), "big")

