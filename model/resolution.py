#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# resolution.py  Segment resolution and search-space coverage study
# ----------------------------------------------------------------------------
import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from smt import generator  # noqa: E402
from smt.datapath import process_seed  # noqa: E402

SEARCH_ANGLE = 31750.0
SEARCH_OFFSET = 2048.0
ANGLE_TARGET = 1.0
OFFSET_TARGET = 1.0
EXACT_ANGLE = 0.6
EXACT_OFFSET = 0.2


def central_sigma(values, fraction=0.95):
    """Standard deviation of the values between the two tail quantiles."""
    values = np.sort(np.asarray(values, dtype=float))
    if len(values) == 0:
        raise ValueError("no segments")
    cut = int(round(len(values) * (1 - fraction) / 2))
    kept = values[cut:len(values) - cut]
    return float(np.std(kept)), len(kept)


def exact_seed(track, station):
    """Station field placed on the track itself."""
    xs = int(round(track.x0[station] * generator.LSB_PER_MM))
    slope = int(round(1024 * math.tan(track.angle[station])))
    return generator.encode_station_field(1, xs, min(max(slope, -1023), 1023))


def simulate(roads, seed, rate_hz, exact=False):
    rng = np.random.default_rng(seed)
    drift = [generator.DriftTimes(station) for station in range(3)]
    records = []
    for index in range(roads):
        track = generator.generate_track(rng)
        stamp = int(rng.integers(0, 3564))
        mc = (stamp - 40) % 3564
        hits = []
        if exact:
            fields = [exact_seed(track, station) for station in range(3)]
            for station in range(3):
                hits.append(generator.track_hits(rng, track, station, mc, drift[station], efficiency=1.0, sigma=0.0))
        else:
            fields = [generator.smear_seed(rng, track, station) for station in range(3)]
            for station in range(3):
                words = generator.track_hits(rng, track, station, mc, drift[station])
                words += generator.background_hits(rng, rate_hz, mc - 16, 96)
                rng.shuffle(words)
                hits.append(words)
        segments, _, _, roads_made = process_seed(index & 0xFF, 0, fields, stamp, hits)
        for station in range(3):
            delta, offset = generator.true_segment(track, station, fields[station])
            segment = segments[station]
            records.append((station, segment.valid, segment.angle - delta, segment.offset - offset,
                            abs(delta) <= SEARCH_ANGLE and abs(offset) <= SEARCH_OFFSET, roads_made[station][1]))
    return records


def summarize(records):
    rows = []
    for label, chosen in (("inner", [0]), ("middle", [1]), ("outer", [2]), ("all", [0, 1, 2])):
        subset = [record for record in records if record[0] in chosen]
        valid = [record for record in subset if record[1]]
        angles = np.array([record[2] / 1000.0 for record in valid])
        offsets = np.array([record[3] / 160.0 for record in valid])
        sigma_angle, kept = central_sigma(angles)
        sigma_offset, _ = central_sigma(offsets)
        inside = sum(record[4] for record in subset) / len(subset)
        overflow = sum(record[5] > 48 for record in subset)
        tail_angle = float(np.mean(np.abs(angles) > ANGLE_TARGET))
        tail_offset = float(np.mean(np.abs(offsets) > OFFSET_TARGET))
        misses = int(np.sum((np.abs(angles) > EXACT_ANGLE) | (np.abs(offsets) > EXACT_OFFSET)))
        rows.append((label, len(subset), len(valid) / len(subset), kept, sigma_angle, sigma_offset,
                     inside, overflow, tail_angle, tail_offset, misses))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Segment resolution on generated roads.")
    parser.add_argument("--roads", type=int, default=10000, help="seeds, each with three station roads")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rate", type=float, default=16e6, help="background hits/s per station")
    parser.add_argument("--exact", action="store_true",
                        help="every hit found, no radius smearing, seed on the track, no background")
    args = parser.parse_args()

    start = time.time()
    rows = summarize(simulate(args.roads, args.seed, args.rate, args.exact))
    if args.exact:
        print("roads %d seeds, seed %d, exact hits and seeds, %.0f s" % (args.roads, args.seed, time.time() - start))
    else:
        print("roads %d seeds, seed %d, background %.1f M hits/s per station, %.0f s"
              % (args.roads, args.seed, args.rate / 1e6, time.time() - start))
    print("%-7s %6s %8s %6s %10s %9s %8s %9s %8s %8s %7s"
          % ("station", "roads", "valid", "kept", "sigma_mrad", "sigma_mm", "inside", "overflow",
             ">1mrad", ">1mm", "misses"))
    for row in rows:
        print("%-7s %6d %8.4f %6d %10.4f %9.4f %8.4f %9d %8.4f %8.4f %7d" % row)
    print("tails are fractions of valid segments; misses are valid segments beyond %.1f mrad or %.1f mm"
          % (EXACT_ANGLE, EXACT_OFFSET))

    _, _, _, _, sigma_angle, sigma_offset, inside, _, _, _, _ = rows[-1]
    failed = []
    if not sigma_angle <= ANGLE_TARGET:
        failed.append("sigma theta %.4f mrad > %.1f" % (sigma_angle, ANGLE_TARGET))
    if not sigma_offset <= OFFSET_TARGET:
        failed.append("sigma r %.4f mm > %.1f" % (sigma_offset, OFFSET_TARGET))
    if not inside >= 0.95:
        failed.append("inside %.4f < 0.95" % inside)
    print("result: " + ("FAIL, " + "; ".join(failed) if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
