# ----------------------------------------------------------------------------
# test_datapath.py  Known answers for the datapath model
# ----------------------------------------------------------------------------
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from smt import tables as table_files  # noqa: E402
from smt.datapath import (  # noqa: E402
    Segment, calibrate, combine, decode_hit, decode_station_field, encode_hit,
    encode_station_field, muon_crossing, neighbour_sum, peak_column, peak_refit, rasterize,
    rasterize_sequential, rotate,
)


# ---- table loader -------------------------------------------------------------
def test_tables_load():
    tables = table_files.Tables()
    assert tables.seed_cos[0] == 131071 and tables.seed_sec[0] == 65536 and tables.seed_ang[0] == 0
    assert tables.column_cos[60] == 131071 and tables.column_sin[60] == -229
    assert tables.t0[0][(4 << 7) | 10] == 282
    assert tables.pos[2][(4 << 7) | 10] == (50400, 16000)
    assert tables.rt[1][43] == 176 and tables.rt[1][1000] == 2336


def test_tables_reject_bad_file(tmp_path):
    for name in table_files.TABLE_LENGTHS:
        with open(os.path.join(table_files.GEN_DIR, name)) as source:
            (tmp_path / name).write_text(source.read())
    table_files.Tables(str(tmp_path))

    short = (tmp_path / "rt_default.mem").read_text().splitlines()[:-1]
    (tmp_path / "rt_default.mem").write_text("\n".join(short) + "\n")
    with pytest.raises(ValueError):
        table_files.Tables(str(tmp_path))

    (tmp_path / "rt_default.mem").write_text("// bad\n" + "0g0\n" * 1024)
    with pytest.raises(ValueError):
        table_files.Tables(str(tmp_path))


# ---- link words ---------------------------------------------------------------
def test_hit_word_fields():
    word = encode_hit(5, 71, 3563, 31, 17)
    assert word == (5 << 29) | (71 << 22) | (3563 << 10) | (31 << 5) | 17
    assert decode_hit(word) == (5, 71, 3563, 31, 17)


def test_station_field_slope_limit():
    assert decode_station_field(encode_station_field(1, 12345, -1024)) == (1, 12345, -1023)
    assert decode_station_field(encode_station_field(0, 0x7FFFF, 1023)) == (0, 0x7FFFF, 1023)


# ---- calibration --------------------------------------------------------------
FIELD = encode_station_field(1, 50000, 0)


def test_calibrate_in_road():
    # layer 4, tube 10: x 50400, y 16000, T0 282, t = 320 + 5 - 282 = 43
    assert calibrate(encode_hit(4, 10, 110, 5), FIELD, 100) == (400, 16000, 176)


def test_calibrate_out_of_road():
    assert calibrate(encode_hit(4, 10, 164, 0), FIELD, 100) is None
    assert calibrate(encode_hit(4, 10, 108, 25), FIELD, 100) is None
    assert calibrate(encode_hit(4, 10, 108, 26), FIELD, 100) == (400, 16000, 0)
    assert calibrate(encode_hit(4, 12, 110, 5), encode_station_field(1, 50000 - 4400, 0), 100) is None
    assert calibrate(encode_hit(4, 10, 110, 5), encode_station_field(0, 50000, 0), 100) is None
    assert calibrate(encode_hit(4, 80, 110, 5), FIELD, 100) is None


def test_calibrate_road_edge_and_slope():
    # xp = xs + (16000 * 512 >> 10) = xs + 8000
    field = encode_station_field(1, 50400 - 8000 - 5760, 512)
    assert calibrate(encode_hit(4, 10, 110, 5), field, 100) == (8000 + 5760, 16000, 176)
    field = encode_station_field(1, 50400 - 8000 - 5761, 512)
    assert calibrate(encode_hit(4, 10, 110, 5), field, 100) is None


def test_calibrate_orbit_wrap():
    mc = muon_crossing(20)
    assert mc == 3544
    assert calibrate(encode_hit(4, 10, 3554, 5), FIELD, mc) == (400, 16000, 176)
    assert calibrate(encode_hit(4, 10, (3544 + 40) % 3564, 0), FIELD, mc) is not None


def test_rotate_sign():
    assert rotate(1000, 0, 0) == (1000, 0)
    a, b = rotate(0, 16000, 1024 - 1)
    assert a < 0 and b > 0
    a_neg, b_neg = rotate(0, 16000, -1023)
    assert (a_neg, b_neg) == (-a, b)


# ---- rasterizer ---------------------------------------------------------------
def test_one_hit_votes():
    maxima, counts = rasterize([(0, 0, 100)], full=True)
    assert all(column == (1, 60) for column in maxima)
    assert counts[5, 60] == 1 and counts[5, 67] == 1 and counts.sum() == 256


def test_both_votes_in_one_bin():
    maxima = rasterize([(320, 0, 0)])
    assert maxima[63] == (2, 74) and maxima[64] == (2, 74)


def test_tie_between_bins():
    for road in ([(0, 0, 0), (640, 0, 0)], [(640, 0, 0), (0, 0, 0)]):
        maxima = rasterize(road)
        assert all(column == (2, 64) for column in maxima)
        assert rasterize_sequential(road)[0] == maxima


def test_saturation():
    maxima, counts = rasterize([(0, 0, 0)] * 64, full=True)
    assert maxima[0] == (127, 64) and counts.max() == 127
    assert rasterize_sequential([(0, 0, 0)] * 64)[0] == maxima


def test_votes_out_of_range():
    maxima, counts = rasterize([(4000, 0, 2336)], full=True)
    assert counts.sum() < 256
    assert maxima == rasterize_sequential([(4000, 0, 2336)])[0]


def test_sequential_matches_histogram():
    generator = random.Random(7)
    for _ in range(20):
        road = [(generator.randint(-3000, 3000), generator.randint(-40000, 40000), generator.randint(0, 2336))
                for _ in range(generator.randint(0, 48))]
        road += road[: generator.randint(0, 5)]
        maxima, counts = rasterize_sequential(road)
        assert maxima == rasterize(road)
        assert (rasterize(road, full=True)[1] == counts).all()


# ---- peak and refit -----------------------------------------------------------
def line_road(column, bin_number, b_values=(-24000, -8000, 8000, 24000)):
    """Hits of zero radius on the line through the centre of a histogram cell."""
    angle = (2 * column - 127) * 250e-6
    offset = (bin_number - 64) * 32 + 16
    return [(int(round((offset - b * math.sin(angle)) / math.cos(angle))), b, 0) for b in b_values]


def test_tie_between_columns():
    maxima = [(0, 0)] * 128
    maxima[20] = (5, 70)
    maxima[10] = (5, 90)
    segment = peak_refit([], maxima)
    assert (segment.column, segment.bin, segment.peak_count) == (10, 90, 5)


def test_tie_broken_by_neighbours():
    maxima = [(0, 0)] * 128
    maxima[10] = (5, 90)
    maxima[29], maxima[30], maxima[31] = (4, 60), (5, 70), (3, 75)
    assert peak_column(maxima) == 30
    maxima[11] = (2, 88)
    maxima[9] = (5, 91)
    assert neighbour_sum(maxima, 10) == 7 and peak_column(maxima) == 10


def test_neighbours_at_the_histogram_edges():
    maxima = [(0, 0)] * 128
    maxima[0], maxima[1], maxima[126], maxima[127] = (6, 1), (2, 1), (3, 1), (6, 1)
    assert neighbour_sum(maxima, 0) == 2 and neighbour_sum(maxima, 127) == 3
    assert peak_column(maxima) == 127


def test_two_tied_peaks_in_one_column():
    # Two parallel lines 20 bins apart tie in column 64. A centre at bin 50
    # would use no hit, so the peak stays on the lower line.
    for road in (line_road(64, 40) + line_road(64, 60), line_road(64, 60) + line_road(64, 40)):
        maxima = rasterize(road)
        assert maxima[64] == (8, 40)
        assert peak_refit(road, maxima) == Segment(1, 250, -752, 4, 8, 64, 40, 0)
        centre = list(maxima)
        centre[64] = (8, 50)
        assert peak_refit(road, centre).valid == 0


def test_two_tied_peaks_in_separate_columns():
    # Lines in columns 40 and 60 tie on count and neighbour sum, and the lower
    # one is taken whole instead of a column between them.
    for road in (line_road(40, 48) + line_road(60, 68), line_road(60, 68) + line_road(40, 48)):
        maxima = rasterize(road)
        assert maxima[40] == (8, 48) and maxima[60] == (8, 68)
        assert neighbour_sum(maxima, 40) == neighbour_sum(maxima, 60) == 16
        assert peak_refit(road, maxima) == Segment(1, -11750, -496, 4, 8, 40, 48, 0)


def test_refit_three_collinear():
    road = [(0, -16000, 0), (0, 0, 0), (0, 16000, 0)]
    maxima = rasterize(road)
    assert maxima[59][0] == 2 and maxima[60] == (4, 64) and maxima[67] == (4, 64) and maxima[68][0] == 2
    # columns 61 to 66 have the full neighbour sum of 8
    # e = 4, -16, -36 at u' = -1000, 0, 1000: b = -1250, a = -16
    assert peak_refit(road, maxima) == Segment(1, 0, 0, 3, 4, 61, 64, 0)


def test_refit_window_edge():
    # a fourth hit at u' = 0 with e = rd - 16, used up to |e| = 160
    road = [(0, -16000, 0), (0, 0, 0), (0, 16000, 0), (0, 0, 176)]
    assert peak_refit(road, rasterize(road)) == Segment(1, 0, 44, 4, 4, 61, 64, 0)
    road[3] = (0, 0, 177)
    assert peak_refit(road, rasterize(road)) == Segment(1, 0, 0, 3, 4, 61, 64, 0)


def test_refit_too_few_hits():
    road = [(0, -16000, 0), (0, 16000, 0)]
    segment = peak_refit(road, rasterize(road))
    assert segment.valid == 0 and segment.peak_count == 2


# ---- combination --------------------------------------------------------------
def flat_fields(xs_values):
    return [encode_station_field(1, xs, 0) if xs is not None else 0 for xs in xs_values]


def test_sagitta_three_stations():
    fields = flat_fields([100000, 103456, 100000])
    segments = [Segment(1, 0, 0, 8, 8, 64, 64, 0)] * 3
    candidate, data = combine(0x5A, 2, fields, segments, (0, 0, 0), 0x123)
    # zM - (zI + zO)/2 = 3456, q = 27 + 64, centre 3520, 69120 / 3520 = 19.6 GeV
    assert candidate.pair == 3 and candidate.measurement == 3456
    assert data == [0x5A, 0x10, 0x23, 0x4E, 0x3E, 0xE8, 0x0D, 0x80]


def test_deflection_two_stations():
    fields = flat_fields([100000, None, 100000])
    segments = [Segment(1, 0, 0, 8, 8, 64, 64, 0), Segment(0, 0, 0, 0, 0, 0, 0, 0),
                Segment(1, -36000, 0, 8, 8, 64, 64, 1)]
    candidate, data = combine(7, 5, fields, segments, (0, 0, 0), 0xFFF, counter_invalid=1)
    # 36000 >> 10 = 35, centre 36352, 720000 / 36352 = 19.8 GeV, measurement saturates
    assert candidate.pair == 1 and candidate.stations_used == 0b101
    assert data == [0x07, 0xFC, 0xFF, 0x4F, 0x36, 0xB4, 0x7F, 0xFF]


def test_lost_station_falls_back():
    fields = flat_fields([100000, 103456, 100000])
    segments = [Segment(1, 0, 0, 8, 8, 64, 64, 0), Segment(1, 0, 0, 8, 8, 64, 64, 0),
                Segment(1, -36000, 0, 8, 8, 64, 64, 0)]
    candidate, data = combine(1, 0, fields, segments, (0, 1, 0), 0)
    assert (candidate.pair, candidate.stations_used, candidate.station_lost) == (1, 0b101, 1)


def test_single_station_gives_no_measurement():
    fields = flat_fields([100000, None, None])
    segments = [Segment(1, 0, 0, 8, 8, 64, 64, 0)] + [Segment(0, 0, 0, 0, 0, 0, 0, 0)] * 2
    candidate, data = combine(1, 0, fields, segments, (0, 0, 0), 0)
    assert data == [0x01, 0, 0, 0, 0, 0x20, 0, 0]
