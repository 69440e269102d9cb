# ----------------------------------------------------------------------------
# cases_tubes.py  Top-level cases of tube masks and occupancy
# ----------------------------------------------------------------------------
import zlib

import numpy as np

from make_cases import (
    ADDRESS, COUNTER_ADDRESS, REGS, RESET_SLOTS, SCRIPT_TAIL, WRITE_SETTLE, Case, CaseError,
)
from smt import generator
from smt.datapath import calibrate, encode_hit
from smt.tubes import (
    INTERVAL_DEFAULT, STATUS_BASE, Occupancy, mask_address, mask_bit, occupancy_address,
)

# ---- noisy tube -----------------------------------------------------------------
# The noisy tube lies on NOISY_LAYER inside the road but out of reach of the
# muon, so masking it takes no real hit away. It fires every NOISY_SPACING
# crossings over the drift range of every seed, and each burst is matched to
# that seed's road unless the tube is masked.
NOISY_LAYER = 5
NOISY_SPACING = 3
NOISY_REACH = (16.0, 30.0)
ROAD_FILL = 44

# The board takes no frame until the flash unit has loaded the network
# identity, and the testbench has its session near slot 1,013. Every host
# line waits until NETWORK_READY, because the model takes a write as leaving
# at its own slot.
NETWORK_READY = 1100


def check_network(case):
    early = [action["slot"] for action in case.host if action["slot"] < NETWORK_READY]
    if early:
        raise CaseError("a host line at %d comes before the network is up" % min(early))


class TubeCase(Case):
    """A case whose seeds all follow one track, with a noisy tube in each station's road."""

    def __init__(self, name, crossings, stimulus=None, **options):
        super().__init__(name, crossings, **options)

        # Cases that compare a mask with its absence share their hits and
        # tracks, and keep the link clocks of their own names.
        if stimulus:
            self.rng = np.random.default_rng(zlib.crc32(stimulus.encode()))
        self.track = generator.generate_track(self.rng)
        self.noisy = [self.noisy_tube(station) for station in range(3)]

    def noisy_tube(self, station):
        x = self.track.local_x(station, generator.layer_y_mm(NOISY_LAYER))
        for tube in range(generator.TUBES):
            if NOISY_REACH[0] <= abs(generator.tube_x_mm(NOISY_LAYER, tube) - x) <= NOISY_REACH[1]:
                return tube
        raise CaseError("no tube of layer %d lies beside the track in station %d" % (NOISY_LAYER, station))

    def write(self, directory):
        check_network(self)
        return super().write(directory)

    def noisy_code(self, station):
        return (NOISY_LAYER << 7) | self.noisy[station]

    def mask(self, slot, station, value=1, check=True):
        word = mask_bit(self.noisy[station]) if value else 0
        self.host_write(slot, mask_address(station, NOISY_LAYER, self.noisy[station]), [word], table=True,
                        check=check)

    def noisy_seed(self, slot, road_hits=ROAD_FILL):
        """A seed on the case's track with a burst of the noisy tube in every station."""
        self.seed(slot, road_hits=road_hits, track=self.track)
        index = len(self.seeds) - 1
        seed = self.seeds[index]
        regs = seed["state"].regs
        for station in range(3):
            self.hits[station] = [hit for hit in self.hits[station]
                                  if hit[2] != index or (hit[1] >> 22) & 0x3FF != self.noisy_code(station)]
            t0 = self.drift[station].t0
            words = [generator.hit_word(NOISY_LAYER, self.noisy[station], seed["mc"], time, t0)
                     for time in range(8, 896, 32 * NOISY_SPACING)]
            if any(calibrate(word, seed["fields"][station], seed["mc"], station) is None for word in words):
                raise CaseError("the noisy tube of station %d misses the road of the seed at %d" % (station, slot))
            first = slot - regs.window_pre + 10
            for word in words:
                lead = slot - regs.seed_latency + (((word >> 10) & 0xFFF) - seed["mc"]) % REGS.orbit
                self.hits[station].append([float(max(lead + 5, first)), word, index])


# ---- masks ------------------------------------------------------------------------
def masked_traffic(case, masks):
    case.bcr(310)
    case.background(1e6, 320, case.crossings - 60)
    for station, slot in enumerate(masks):
        case.mask(slot, station)
    for slot in (1700, 1920, 2140, 2360):
        case.noisy_seed(slot)

    # Masks read back, and the overflows that the noisy tubes cause
    for station in range(3):
        address = mask_address(station, NOISY_LAYER, case.noisy[station])
        case.host_read(1500 + 20 * station, address, 1, [mask_bit(case.noisy[station]) if masks else 0])
    case.host_read(2790, COUNTER_ADDRESS["ROAD_OVERFLOWS_0"], 3)
    return case


def tube_mask():
    # Every road holds 41 to 44 real hits and a burst of about ten from the
    # noisy tube. With the tube masked no road overflows, so every real hit
    # keeps its place.
    return masked_traffic(TubeCase("tube_mask", 3900, stimulus="tube_noise", seed_phase_bits=1), (1100, 1200, 1300))


def tube_unmasked():
    # The same hits without a mask. The noisy tube takes places and votes,
    # and every road overflows.
    return masked_traffic(TubeCase("tube_unmasked", 3900, stimulus="tube_noise", seed_phase_bits=5, overflow=True), ())


def tube_mask_write():
    # The mask of the middle station is written 320 crossings after a seed
    # and cleared again later. No seed uses the tables from 64 crossings
    # before its SOF to its candidate within 200 crossings of either write,
    # and the noisy tube fires only in the windows of the seeds, so every
    # hit of it is well away from both writes.
    case = TubeCase("tube_mask_write", 3100, seed_phase_bits=7, overflow=True)
    case.bcr(310)
    case.background(1e6, 320, case.crossings - 60)
    for slot in (400, 620, 840, 1440, 1660, 2260, 2480):
        case.noisy_seed(slot)
    case.mask(1160, 1)
    case.mask(1980, 1, value=0)
    return case


# ---- occupancy ---------------------------------------------------------------------
# ORBIT is cut to 1,024 so that an interval of one or two orbits fits a
# short case. The model keeps no orbit of that length, so no seed or accept
# follows the write. Intervals start at the release of an engine reset, the
# first at ENGINE_RESET, after the start-up reset and its bank scrub. Both
# registers are written after that reset, because the start-up interval,
# timed from a release the case does not know, would otherwise end before
# it and take an interval number. Both land before the first orbit ends.
SHORT_ORBIT = 1024
ENGINE_RESET = 1200
INTERVAL_WRITE = ENGINE_RESET + 40
ORBIT_WRITE = ENGINE_RESET + 140

# Hits stay clear of every interval end by its synchronizer and the path from
# the pins into the history. A read of a few words before the intervals are
# frozen must end before the next interval does. A table word takes about
# 17.5 crossings over UDP, request included, so READ_SLOTS bounds the reads
# at the end of a case.
BOUNDARY_QUIET = (24, 12)
READ_CLEAR = 40
SMALL_READ = 400
READ_SLOTS = 20


class OccupancyCase(Case):
    """A case whose intervals are timed from its engine resets, frozen by a long interval before the long reads."""

    def __init__(self, name, crossings, interval, **options):
        super().__init__(name, crossings, **options)
        self.interval = interval
        self.freeze_slot = None
        self.occupancy_reads = []

        self.bcr(310)
        self.seed(400)
        self.reset(ENGINE_RESET, "engine")
        self.host_write(INTERVAL_WRITE, ADDRESS["OCCUPANCY_INTERVAL"], interval)
        self.bcr(crossings - 300)
        self.host_write(ORBIT_WRITE, ADDRESS["ORBIT"], SHORT_ORBIT)
        if ORBIT_WRITE + WRITE_SETTLE + READ_CLEAR > ENGINE_RESET + RESET_SLOTS + SHORT_ORBIT:
            raise CaseError("ORBIT may land after the first orbit of the interval has ended")

    def probe(self, station, arrival):
        # A hit in the first crossing after a reset may count in either interval.
        pass

    def busy(self, station, layer, tube, first, last, spacing):
        """Hits of one tube every spacing crossings from first to last."""
        for ready in np.arange(first, last, spacing):
            word = encode_hit(layer, tube, self.orbit(int(ready) - 10), int(self.rng.integers(0, 32)),
                              int(self.rng.integers(0, 32)))
            self.hits[station].append([float(ready), word, None])

    def freeze(self, slot):
        self.host_write(slot, ADDRESS["OCCUPANCY_INTERVAL"], INTERVAL_DEFAULT)
        self.freeze_slot = slot

    def read(self, slot, address, count):
        action = {"slot": slot, "kind": "read", "address": address, "count": count, "values": None}
        self.host.append(action)
        self.occupancy_reads.append(action)

    # ---- intervals ------------------------------------------------------------------
    def releases(self):
        return sorted(slot + RESET_SLOTS for slot, name in self.events if name == "reset engine")

    def boundaries(self):
        """Interval ends between each reset release and the next, up to the freeze."""
        length = SHORT_ORBIT * self.interval
        releases = self.releases()
        ends = []
        for release, following in zip(releases, releases[1:] + [self.crossings]):
            boundary = release + length
            while boundary < following:
                if self.freeze_slot is not None and boundary > self.freeze_slot:
                    if boundary < self.freeze_slot + WRITE_SETTLE + READ_CLEAR:
                        raise CaseError("an interval ends at %d, while the freeze at %d may land"
                                        % (boundary, self.freeze_slot))
                    break
                ends.append(boundary)
                boundary += length
        return ends

    def plan(self):
        ends = self.boundaries()
        for station in range(3):
            self.quiet[station] += [(end - BOUNDARY_QUIET[0], end + BOUNDARY_QUIET[1]) for end in ends]
            self.quiet[station] += [(slot - BOUNDARY_QUIET[0], slot + RESET_SLOTS + BOUNDARY_QUIET[1])
                                    for slot, name in self.events if name == "reset engine"]
        for action in self.occupancy_reads:
            slot = action["slot"]
            if self.freeze_slot is not None and slot >= self.freeze_slot + WRITE_SETTLE:
                continue
            if action["count"] > 3:
                raise CaseError("the read at %d of %d words comes before the freeze" % (slot, action["count"]))
            if any(end - SMALL_READ < slot < end + READ_CLEAR for end in ends + self.releases()):
                raise CaseError("the read at %d is near an interval end or reset" % slot)

    def write(self, directory):
        check_network(self)
        self.plan()
        last = max([action["slot"] for action in self.occupancy_reads], default=0)
        words = sum(action["count"] for action in self.occupancy_reads if action["slot"] == last)
        if last + SCRIPT_TAIL + READ_SLOTS * words > self.crossings:
            raise CaseError("the occupancy reads may run past the stimulus")
        return super().write(directory)

    def expected(self, arrivals):
        result = super().expected(arrivals)

        # Hits, interval ends, releases and reads in time order. Quiet zones
        # keep every hit off the ends and resets, so no two of them meet.
        events = [(end, 1, "end", None) for end in self.boundaries()]
        events += [(release, 0, "reset", None) for release in self.releases()]
        events += [(action["slot"], 2, "read", action) for action in self.occupancy_reads]
        for station in range(3):
            events += [(arrival, 1, "hit", (station, hit[1]))
                       for hit, arrival in zip(self.hits[station], arrivals[station])]
        occupancy = Occupancy()
        for _, _, kind, item in sorted(events, key=lambda event: event[:2]):
            if kind == "reset":
                occupancy.reset()
            elif kind == "end":
                occupancy.boundary()
            elif kind == "hit":
                occupancy.hit(*item)
            else:
                item["values"] = occupancy.read(item["address"], item["count"])
        return result


def read_statuses(case, slot):
    case.read(slot, STATUS_BASE, 3)


def pattern(case, station, layer, tube, first, last):
    """Tube tube - 8 + k fires k times between first and last, for k from 0 to 15."""
    for offset in range(16):
        if offset:
            case.busy(station, layer, tube - 8 + offset, first + offset, last, (last - first) / offset)


def occupancy_interval():
    # One orbit of 1,024 crossings an interval, from the engine reset at
    # 1200. The busy tube of each station fires every 5 crossings in the
    # first interval, and the tube 8 below it every 10, and both stay quiet
    # in the second. In the third the busy tube and its neighbours fire 0 to
    # 15 times, the tube 8 below not at all, so a count or a read that kept
    # the first interval, or landed on another tube, reads wrong. The busy
    # tube of the middle station is masked and counts as before.
    case = OccupancyCase("occupancy_interval", 7200, 1, seed_phase_bits=3)
    release = ENGINE_RESET + RESET_SLOTS
    first, second, third = (release + SHORT_ORBIT * index for index in range(1, 4))
    case.background(2e6, 320, third + 200)
    busy = [(2 + station, 20 + 9 * station) for station in range(3)]
    case.host_write(ORBIT_WRITE + 100, mask_address(1, *busy[1]), [mask_bit(busy[1][1])], table=True, check=False)
    for station, (layer, tube) in enumerate(busy):
        case.busy(station, layer, tube, release + 20, first - 30, 5)
        case.busy(station, layer, tube - 8, release + 22.5, first - 30, 10)
        pattern(case, station, layer, tube, second + 30, third - 40)

    for slot in (first + 100, second + 100):
        read_statuses(case, slot)
        for station, (layer, tube) in enumerate(busy):
            case.read(slot + 60 * (station + 1), occupancy_address(station, layer, tube), 1)

    case.freeze(third + 50)
    slot = third + 300
    read_statuses(case, slot)
    for station, (layer, tube) in enumerate(busy):
        case.read(slot, occupancy_address(station, layer, tube - 8), 16)
        case.read(slot, occupancy_address(station, layer, 68), 8)
    read_statuses(case, slot)
    return case


def occupancy_reset():
    # Two orbits an interval. The first interval after the reset at 1200 is
    # held, and the second is counting when the engines are reset again at
    # 3900. Both banks then read empty. The interval from the second release
    # holds only its own hits, is flagged incomplete and takes the number of
    # the interval that the reset cut.
    case = OccupancyCase("occupancy_reset", 8400, 2, seed_phase_bits=6)
    release = ENGINE_RESET + RESET_SLOTS
    first = release + 2 * SHORT_ORBIT
    case.reset(3900, "engine")
    second = 3900 + RESET_SLOTS
    case.background(2e6, 320, second + 2 * SHORT_ORBIT + 200)
    busy = [(6, 40 + 7 * station) for station in range(3)]
    for station, (layer, tube) in enumerate(busy):
        case.busy(station, layer, tube, release + 20, second - 30, 5)
        pattern(case, station, layer, tube, second + 30, second + 1500)

    for slot in (first + 60, second + 150):
        read_statuses(case, slot)
        for station, (layer, tube) in enumerate(busy):
            case.read(slot + 50 * (station + 1), occupancy_address(station, layer, tube), 1)

    case.freeze(second + 2 * SHORT_ORBIT + 50)
    slot = second + 2 * SHORT_ORBIT + 300
    read_statuses(case, slot)
    for station, (layer, tube) in enumerate(busy):
        case.read(slot, occupancy_address(station, layer, tube - 8), 16)
    read_statuses(case, slot)
    return case


CASES = {"tube_mask": tube_mask, "tube_unmasked": tube_unmasked, "tube_mask_write": tube_mask_write,
         "occupancy_interval": occupancy_interval, "occupancy_reset": occupancy_reset}
