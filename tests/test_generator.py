# ----------------------------------------------------------------------------
# test_generator.py  Track generator and resolution estimator
# ----------------------------------------------------------------------------
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import resolution  # noqa: E402
from smt import generator  # noqa: E402
from smt.datapath import muon_crossing, station_segment  # noqa: E402
from smt.tables import default_tables  # noqa: E402


def test_bending_follows_momentum_table():
    z = [generator.track_z(0.3, 1, 10.0, radius)[0] for radius in generator.PLANE_R]
    angles = generator.track_z(0.3, 1, 10.0, 9600.0)[1]
    sagitta = z[1] - (z[0] + z[2]) / 2
    assert sagitta == pytest.approx(-43.2 / math.cos(angles[1]) ** 2, rel=0.05)
    assert angles[1] - angles[0] == pytest.approx(0.036)
    assert angles[2] - angles[0] == pytest.approx(0.072)


def test_drift_time_inversion():
    drift = generator.DriftTimes(0)
    rt = default_tables().rt[0]
    for radius in np.linspace(0.0, 14.5, 30):
        assert abs(rt[drift.time(radius)] - radius * 160) <= 3


def test_exact_seed_gives_true_segment():
    # A perfect road can still pick the wrong side of a small drift circle
    # when the peak sits at the low edge of a plateau, so a few miss.
    rng = np.random.default_rng(11)
    close = 0
    for _ in range(30):
        track = generator.generate_track(rng)
        mc = muon_crossing(1000)
        for station in range(3):
            xs = int(round(track.x0[station] * 160))
            slope = int(round(1024 * math.tan(track.angle[station])))
            field = (1 << 31) | (xs << 12) | (slope & 0x7FF)
            words = generator.track_hits(rng, track, station, mc, efficiency=1.0, sigma=0.0)
            _, matched, segment = station_segment(words, field, mc, station)
            delta, offset = generator.true_segment(track, station, field)
            assert matched >= 6
            close += segment.valid and abs(segment.angle - delta) < 600 and abs(segment.offset - offset) < 32
    assert close >= 81


def test_central_sigma():
    values = [0.0] * 38 + [-1000.0, 1000.0]
    assert resolution.central_sigma(values) == (0.0, 38)
    with pytest.raises(ValueError):
        resolution.central_sigma([])


def test_small_study():
    rows = resolution.summarize(resolution.simulate(300, 4, 16e6))
    label, count, valid, kept, sigma_angle, sigma_offset, inside, overflow, tail_angle, tail_offset, _ = rows[-1]
    assert label == "all" and count == 900
    assert sigma_angle < 0.5 and sigma_offset < 0.1 and inside > 0.95
    assert 0 < tail_angle < 0.05 and tail_offset < 0.05


def test_exact_study():
    rows = resolution.summarize(resolution.simulate(40, 1, 0, exact=True))
    label, count, valid, _, sigma_angle, sigma_offset, inside, _, _, _, misses = rows[-1]
    assert label == "all" and count == 120 and valid == 1.0 and inside == 1.0
    assert sigma_angle < 0.2 and sigma_offset < 0.05 and misses < 12
