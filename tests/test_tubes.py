# ----------------------------------------------------------------------------
# test_tubes.py  Tube masks and occupancy in the model
# ----------------------------------------------------------------------------
import copy
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from smt import generator, tubes  # noqa: E402
from smt.datapath import (  # noqa: E402
    ROAD_HITS, build_road, calibrate, decode_hit, encode_station_field, station_segment,
)
from smt.tables import default_tables  # noqa: E402

FIELD = encode_station_field(1, 50000, 0)
MC = 1000


def road_word(layer, tube, time=300, station=0):
    return generator.hit_word(layer, tube, MC, time, default_tables().t0[station])


def masked_tables(*entries, station=0):
    tables = copy.deepcopy(default_tables())
    for layer, tube in entries:
        address = tubes.mask_address(station, layer, tube)
        tubes.write_mask(tables, address, [tubes.read_mask(tables, address) | tubes.mask_bit(tube)])
    return tables


# ---- mask windows -------------------------------------------------------------
def test_mask_addresses():
    assert tubes.mask_address(0, 0, 0) == 0x6E00
    assert tubes.mask_address(1, 3, 20) == 0x6E80 + 48 + 2 and tubes.mask_bit(20) == 0x10
    assert tubes.mask_address(2, 7, 71) == 0x6F00 + 112 + 8 and tubes.mask_bit(71) == 0x80
    assert tubes.is_mask_address(0x6E00) and tubes.is_mask_address(0x6F7F)
    for address in (0x1C00, 0x2FFF, 0x6C00, 0x6DFF, 0x6F80, 0x6FFF):
        assert not tubes.is_mask_address(address)
    with pytest.raises(ValueError):
        tubes.write_mask(copy.deepcopy(default_tables()), 0x6F7F, [1, 1])


def test_mask_word_holds_eight_tubes():
    tables = copy.deepcopy(default_tables())
    address = tubes.mask_address(1, 3, 20)
    tubes.write_mask(tables, address, [0xFFFFFF05])
    assert [tables.mask[1][3 * 128 + tube] for tube in range(16, 24)] == [1, 0, 1, 0, 0, 0, 0, 0]
    assert sum(map(sum, tables.mask)) == 2 and tubes.read_mask(tables, address) == 0x05
    tubes.write_mask(tables, address, [0x10])
    assert sum(map(sum, tables.mask)) == 1 and tables.mask[1][3 * 128 + 20] == 1
    assert sum(map(sum, default_tables().mask)) == 0


# ---- mask in the road ---------------------------------------------------------
def test_masked_tube_not_matched():
    word = road_word(4, 10)
    assert calibrate(word, FIELD, MC) is not None
    assert calibrate(word, FIELD, MC, tables=masked_tables((4, 10))) is None
    assert calibrate(word, FIELD, MC, tables=masked_tables((4, 11))) is not None
    assert calibrate(word, FIELD, MC, station=1, tables=masked_tables((4, 10))) is not None


def test_masked_hits_take_no_place():
    # 48 real hits behind 12 of a masked tube: all 48 are placed and the
    # road does not overflow. Without the mask the noisy tube takes 12
    # places and pushes the last real hits out.
    noisy = [road_word(5, 10, time) for time in range(8, 800, 64)]
    pairs = [(layer, tube) for layer in range(8) for tube in range(72)
             if (layer, tube) != (5, 10) and calibrate(road_word(layer, tube), FIELD, MC) is not None]
    real = [road_word(layer, tube, 100 + 10 * (index // len(pairs)))
            for index, (layer, tube) in enumerate((pairs * 3)[:ROAD_HITS])]
    tables = masked_tables((5, 10))

    road, matched = build_road(noisy + real, FIELD, MC, tables=tables)
    assert matched == ROAD_HITS
    assert road == build_road(real, FIELD, MC)[0]
    assert station_segment(noisy + real, FIELD, MC, tables=tables)[2].overflow == 0

    road, matched = build_road(noisy + real, FIELD, MC)
    assert matched == ROAD_HITS + len(noisy)
    assert road[:len(noisy)] == build_road(noisy, FIELD, MC)[0]
    assert station_segment(noisy + real, FIELD, MC)[2].overflow == 1


def test_masked_tube_does_not_vote():
    rng = np.random.default_rng(5)
    track = generator.generate_track(rng)
    field = generator.smear_seed(rng, track, 0)
    words = generator.track_hits(rng, track, 0, MC)
    hit_tubes = {(decode_hit(word).layer, decode_hit(word).tube) for word in words}
    tube = max(tube for tube in range(72) if (5, tube) not in hit_tubes
               and calibrate(road_word(5, tube), field, MC) is not None)
    noisy = [road_word(5, tube, 400) for _ in range(10)]

    clean = station_segment(words, field, MC)[2]
    assert clean.valid
    assert station_segment(words + noisy, field, MC)[2] != clean
    assert station_segment(words + noisy, field, MC, tables=masked_tables((5, tube)))[2] == clean


# ---- occupancy ----------------------------------------------------------------
def word(layer, tube):
    return road_word(layer, tube)


def test_occupancy_addresses():
    assert tubes.occupancy_address(0) == 0x6000
    assert tubes.occupancy_address(2, 7, 71) == 0x6800 + 7 * 128 + 71
    assert [tubes.status_address(station) for station in range(3)] == [0x6C00, 0x6C01, 0x6C02]
    assert tubes.interval_value(0) == 1 and tubes.interval_value(0x1000005) == 5


def test_occupancy_counts_per_station_and_tube():
    occupancy = tubes.Occupancy()
    for _ in range(5):
        occupancy.hit(0, word(2, 30))
    occupancy.hit(1, word(2, 30))
    occupancy.hit(2, word(7, 71))
    occupancy.hit(2, word(7, 72))
    assert occupancy.read(tubes.occupancy_address(0, 2, 30)) == [0]
    occupancy.boundary()
    assert occupancy.read(tubes.occupancy_address(0, 2, 29), 3) == [0, 5, 0]
    assert occupancy.read(tubes.occupancy_address(1, 2, 30)) == [1]
    assert occupancy.read(tubes.occupancy_address(2, 7, 71), 2) == [1, 0]


def test_occupancy_saturates():
    occupancy = tubes.Occupancy()
    for _ in range(tubes.COUNT_MAX + 10):
        occupancy.hit(1, word(0, 0))
    occupancy.boundary()
    assert occupancy.read(tubes.occupancy_address(1, 0, 0)) == [65535]


def test_occupancy_interval_starts_at_zero():
    # 30,000 hits in one interval and 100 two intervals later read 100.
    occupancy = tubes.Occupancy()
    for count in (30000, 7, 100):
        for _ in range(count):
            occupancy.hit(0, word(3, 3))
        occupancy.boundary()
    assert occupancy.read(tubes.occupancy_address(0, 3, 3)) == [100]


def test_occupancy_after_reset():
    # Interval 0 is held, interval 1 is cut by the reset and hands its
    # number to the interval that starts at the release.
    occupancy = tubes.Occupancy()
    assert occupancy.read(tubes.status_address(2)) == [tubes.STATUS_EMPTY]
    occupancy.hit(0, word(1, 1))
    occupancy.boundary()
    assert occupancy.read(tubes.status_address(0)) == [tubes.STATUS_INCOMPLETE]
    occupancy.hit(0, word(1, 1))
    occupancy.reset()
    assert occupancy.read(tubes.occupancy_address(0, 1, 1)) == [0]
    assert occupancy.read(tubes.status_address(0)) == [tubes.STATUS_EMPTY]

    for _ in range(3):
        occupancy.hit(0, word(1, 1))
    occupancy.boundary()
    assert occupancy.read(tubes.occupancy_address(0, 1, 1)) == [3]
    assert occupancy.read(tubes.status_address(0), 3) == [tubes.STATUS_INCOMPLETE | 1] * 3
    occupancy.boundary()
    assert occupancy.read(tubes.occupancy_address(0, 1, 1)) == [0]
    assert occupancy.read(tubes.status_address(1)) == [2]
