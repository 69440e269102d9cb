# ----------------------------------------------------------------------------
# datapath.py  Bit-exact integer steps of the trigger datapath
# ----------------------------------------------------------------------------
from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

from .tables import default_tables, signed

# ---- sizes ------------------------------------------------------------------
STATIONS = 3
COLUMNS = 128
BINS = 128
ROAD_HITS = 48
COUNT_MAX = 127
LATENCY = 320

Hit = namedtuple("Hit", "layer tube crossing fine width")
SeedField = namedtuple("SeedField", "valid xs slope")
Segment = namedtuple("Segment", "valid angle offset fit_hits peak_count column bin overflow")
Candidate = namedtuple(
    "Candidate",
    "id muon_crossing counter_invalid overflow station_lost momentum thresholds "
    "pair measured stations_used region measurement",
)

INVALID_SEGMENT = Segment(0, 0, 0, 0, 0, 0, 0, 0)


def layer_y(layer):
    if layer <= 3:
        return -(16000 + (3 - layer) * 4157)
    return 16000 + (layer - 4) * 4157


@dataclass
class Registers:
    orbit: int = 3564
    seed_latency: int = 40
    window_pre: int = 32
    window_post: int = 160
    road_width: int = 5760
    road_y: list = field(default_factory=lambda: [layer_y(layer) for layer in range(8)])
    peak_min: int = 3
    fit_window: int = 160
    z0: tuple = (160000, 240000, 320000)
    shift: tuple = (9, 10, 9, 7)


# ---- integer helpers --------------------------------------------------------
def tdiv(a, b):
    quotient = abs(a) // abs(b)
    return quotient if (a >= 0) == (b >= 0) else -quotient


def saturate(value, limit):
    return max(-limit, min(limit, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# ---- link words -------------------------------------------------------------
def decode_hit(word):
    return Hit((word >> 29) & 7, (word >> 22) & 127, (word >> 10) & 0xFFF, (word >> 5) & 31, word & 31)


def encode_hit(layer, tube, crossing, fine, width=0):
    return (layer << 29) | (tube << 22) | (crossing << 10) | (fine << 5) | width


def decode_station_field(word):
    slope = signed(word, 11)
    if slope == -1024:
        slope = -1023
    return SeedField((word >> 31) & 1, (word >> 12) & 0x7FFFF, slope)


def encode_station_field(valid, xs, slope):
    return (valid << 31) | ((xs & 0x7FFFF) << 12) | (slope & 0x7FF)


def muon_crossing(stamp, regs=None):
    regs = regs or Registers()
    return (stamp - regs.seed_latency) % regs.orbit


def seed_geometry(slope, tables=None):
    """(COS, SIN, SEC, ANG) of a slope, with the sign applied."""
    tables = tables or default_tables()
    m = abs(slope)
    sign = -1 if slope < 0 else 1
    return tables.seed_cos[m], sign * tables.seed_sin[m], tables.seed_sec[m], sign * tables.seed_ang[m]


# ---- calibration and road matching ------------------------------------------
def calibrate(hit_word, field_word, mc, station=0, tables=None, regs=None):
    """None when the hit is out of the road, else (dx, dy, rd)."""
    tables = tables or default_tables()
    regs = regs or Registers()
    hit = decode_hit(hit_word)
    seed = decode_station_field(field_word)
    if not seed.valid or hit.tube >= 72:
        return None
    address = (hit.layer << 7) | hit.tube
    if tables.mask[station][address]:
        return None

    dc = (hit.crossing - mc) % regs.orbit
    if dc >= 64:
        return None

    t = 32 * dc + hit.fine - tables.t0[station][address]
    if not 0 <= t <= 1023:
        return None

    xt, yt = tables.pos[station][address]
    xp = seed.xs + ((regs.road_y[hit.layer] * seed.slope) >> 10)
    if abs(xt - xp) > regs.road_width:
        return None

    rd = tables.rt[station][t]
    return xt - seed.xs, yt, rd


def rotate(dx, dy, slope, tables=None):
    cos_q, sin_q, _, _ = seed_geometry(slope, tables)
    a = (dx * cos_q - dy * sin_q + (1 << 16)) >> 17
    b = (dx * sin_q + dy * cos_q + (1 << 16)) >> 17
    return a, b


def build_road(hit_words, field_word, mc, station=0, tables=None, regs=None):
    """Road of (A, B, rd) from hits in arrival order, with the matched count."""
    seed = decode_station_field(field_word)
    road = []
    matched = 0
    for word in hit_words:
        result = calibrate(word, field_word, mc, station, tables, regs)
        if result is None:
            continue
        matched += 1
        if len(road) < ROAD_HITS:
            dx, dy, rd = result
            road.append(rotate(dx, dy, seed.slope, tables) + (rd,))
    return road, matched


# ---- rasterizer -------------------------------------------------------------
def vote_bins(a, b, rd, tables=None):
    """The 256 votes of one hit as (column, bin) in vote order, bins unbounded."""
    tables = tables or default_tables()
    votes = []
    for k in range(COLUMNS):
        rk = (a * tables.column_cos[k] + b * tables.column_sin[k] + (1 << 16)) >> 17
        for v in (rk + rd, rk - rd):
            votes.append((k, (v >> 5) + 64))
    return votes


def rasterize_sequential(road, tables=None):
    """Vote by vote, with the running maximum rule of the column trackers."""
    counts = [[0] * BINS for _ in range(COLUMNS)]
    maxima = [[0, 0] for _ in range(COLUMNS)]
    for a, b, rd in road:
        for k, j in vote_bins(a, b, rd, tables):
            if not 0 <= j < BINS:
                continue
            n = min(counts[k][j] + 1, COUNT_MAX)
            counts[k][j] = n
            best = maxima[k]
            if n > best[0] or (n == best[0] and j < best[1]):
                best[0], best[1] = n, j
    return [tuple(best) for best in maxima], counts


def histogram(road, tables=None):
    """128 x 128 saturated counts, indexed [column, bin]."""
    tables = tables or default_tables()
    counts = np.zeros(COLUMNS * BINS, dtype=np.int64)
    if road:
        hits = np.array(road, dtype=np.int64)
        ck = np.array(tables.column_cos, dtype=np.int64)
        sk = np.array(tables.column_sin, dtype=np.int64)
        rk = (np.outer(hits[:, 0], ck) + np.outer(hits[:, 1], sk) + (1 << 16)) >> 17
        columns = np.broadcast_to(np.arange(COLUMNS), rk.shape)
        for sign in (1, -1):
            bins = ((rk + sign * hits[:, 2:3]) >> 5) + 64
            inside = (bins >= 0) & (bins < BINS)
            counts += np.bincount((columns[inside] * BINS + bins[inside]), minlength=COLUMNS * BINS)
    return np.minimum(counts, COUNT_MAX).reshape(COLUMNS, BINS)


def rasterize(road, tables=None, full=False):
    """Column maxima (count, bin), ties to the lower bin; optionally the histogram."""
    counts = histogram(road, tables)
    peak = counts.max(axis=1)
    lowest = counts.argmax(axis=1)
    maxima = [(int(n), int(j) if n else 0) for n, j in zip(peak, lowest)]
    return (maxima, counts) if full else maxima


# ---- peak search and refit --------------------------------------------------
def neighbour_sum(maxima, k):
    """Counts of the two columns beside k, zero beyond the histogram."""
    low = maxima[k - 1][0] if k > 0 else 0
    high = maxima[k + 1][0] if k < COLUMNS - 1 else 0
    return low + high


def peak_column(maxima):
    """Largest count, then largest neighbour sum, then the lower column."""
    kp = 0
    best = (maxima[0][0], neighbour_sum(maxima, 0))
    for k in range(1, COLUMNS):
        key = (maxima[k][0], neighbour_sum(maxima, k))
        if key > best:
            kp, best = k, key
    return kp


def peak_refit(road, maxima, overflow=0, tables=None, regs=None):
    tables = tables or default_tables()
    regs = regs or Registers()

    kp = peak_column(maxima)
    count, jp = maxima[kp]
    if count < regs.peak_min:
        return Segment(0, 0, 0, 0, count, kp, jp, overflow)

    # residuals against the peak line
    ck = tables.column_cos[kp]
    sk = tables.column_sin[kp]
    rp = (jp - 64) * 32 + 16
    n = s1 = s2 = se = sue = 0
    for a, b, rd in road:
        c = (a * ck + b * sk + (1 << 16)) >> 17
        u = (b * ck - a * sk + (1 << 16)) >> 17
        w = c - rd if c >= rp else c + rd
        e = w - rp
        if abs(e) > regs.fit_window:
            continue
        uq = u >> 4
        n += 1
        s1 += uq
        s2 += uq * uq
        se += e
        sue += uq * e

    # two-parameter fit
    d = n * s2 - s1 * s1
    if n < 3 or d == 0:
        return Segment(0, 0, 0, n, count, kp, jp, overflow)
    bn = n * sue - s1 * se
    an = s2 * se - s1 * sue
    slope = saturate(tdiv(62500 * bn, d), 32767)
    intercept = saturate(tdiv(an, d), 4095)
    angle = (2 * kp - 127) * 250 - slope
    return Segment(1, angle, rp + intercept, n, count, kp, jp, overflow)


def station_segment(hit_words, field_word, mc, station=0, tables=None, regs=None):
    """Road, matched count and segment of one station for one seed."""
    road, matched = build_road(hit_words, field_word, mc, station, tables, regs)
    if not decode_station_field(field_word).valid:
        return road, matched, INVALID_SEGMENT
    segment = peak_refit(road, rasterize(road, tables), int(matched > ROAD_HITS), tables, regs)
    return road, matched, segment


# ---- station combination ----------------------------------------------------
def combine(seed_id, region, field_words, segments, lost, mc, counter_invalid=0, tables=None, regs=None):
    """Candidate fields and the eight data characters of its frame."""
    tables = tables or default_tables()
    regs = regs or Registers()

    # stations taking part
    alpha, z = {}, {}
    for n in range(STATIONS):
        seed = decode_station_field(field_words[n])
        segment = segments[n]
        if not (seed.valid and segment.valid and not lost[n]):
            continue
        _, _, sec_q, ang_q = seed_geometry(seed.slope, tables)
        alpha[n] = ang_q - segment.angle
        z[n] = regs.z0[n] + seed.xs + ((segment.offset * sec_q + (1 << 15)) >> 16)
    used = sum(1 << n for n in alpha)

    # sagitta or deflection
    if len(alpha) == 3:
        pair = 3
        m = z[1] - ((z[0] + z[2]) >> 1)
    elif len(alpha) == 2:
        inner, outer = sorted(alpha)
        pair = {(0, 1): 0, (0, 2): 1, (1, 2): 2}[(inner, outer)]
        m = alpha[outer] - alpha[inner]
    else:
        pair = 0
        m = None

    # momentum table
    if m is None:
        measured, momentum, thresholds, m = 0, 0, 0, 0
    else:
        q = clamp(m >> regs.shift[pair], -64, 63) + 64
        entry = tables.momentum[(pair << 10) | (region << 7) | q]
        measured, momentum, thresholds = 1, (entry >> 4) & 0xFF, entry & 0xF

    candidate = Candidate(
        seed_id, mc, counter_invalid,
        int(any(segment.overflow for segment in segments)), int(any(lost)),
        momentum, thresholds, pair, measured, used, region, clamp(m, -32768, 32767),
    )
    return candidate, candidate_bytes(candidate)


def candidate_bytes(candidate):
    measurement = candidate.measurement & 0xFFFF
    return [
        candidate.id & 0xFF,
        ((candidate.muon_crossing >> 8) << 4) | (candidate.counter_invalid << 3)
        | (candidate.overflow << 2) | (candidate.station_lost << 1),
        candidate.muon_crossing & 0xFF,
        candidate.momentum,
        (candidate.thresholds << 4) | (candidate.pair << 2) | (candidate.measured << 1),
        (candidate.stations_used << 5) | (candidate.region << 2),
        measurement >> 8,
        measurement & 0xFF,
    ]


# ---- whole seed ---------------------------------------------------------------
def process_seed(seed_id, region, field_words, stamp, station_hits, lost=(0, 0, 0),
                 counter_invalid=0, tables=None, regs=None):
    """Segments and candidate of one seed from the hits of its window."""
    mc = muon_crossing(stamp, regs)
    segments = []
    roads = []
    for n in range(STATIONS):
        road, matched, segment = station_segment(station_hits[n], field_words[n], mc, n, tables, regs)
        roads.append((road, matched))
        segments.append(segment)
    candidate, data = combine(seed_id, region, field_words, segments, lost, mc, counter_invalid, tables, regs)
    return segments, candidate, data, roads
