#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_long_runs.py  Full-length cases for the production eye search
# ----------------------------------------------------------------------------
import argparse
import bisect
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases_tubes import BOUNDARY_QUIET, READ_CLEAR, READ_SLOTS, SMALL_READ  # noqa: E402
from make_cases import (  # noqa: E402
    ADDRESS, CLOCK_RETURN, READOUT_HOST, READOUT_PORT, REGS, RESET_SLOTS, SCRIPT_TAIL, WRITE_SETTLE, Case,
    CaseError,
)
from smt.datapath import LATENCY, ROAD_HITS, STATIONS, calibrate, encode_hit  # noqa: E402
from smt.ethernet import BOARD_IP, BOARD_MAC, host_mac, readout_frame  # noqa: E402
from smt.link import HitLink  # noqa: E402
from smt.readout import (  # noqa: E402
    STORE_SEEDS, WINDOW, Accept, Readout, Reset, Undecided, in_window, status_words, take_records,
)
from smt.tubes import INTERVAL_DEFAULT, STATUS_BASE, TUBES, Occupancy, occupancy_address  # noqa: E402

OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "long", "cases")

# ---- traffic, in crossings -----------------------------------------------------
FIRST_BCR      = 18000             # every lane has finished its first eye scan
TRAFFIC_START  = FIRST_BCR + 40
TRAFFIC        = 42000
SPACING        = 2.5
SEED_SPACINGS  = (200, 333)
ACCEPT_RATE    = 100e3
EVICTION_GAP   = 1500
LINK_PPM       = (60, 100, 25)
LINK_OFFSETS   = (0, 9130, 17870)

# ---- link loss --------------------------------------------------------------------
# A muted link aligns again no sooner than the dwell of its stored-tap trial
# and two settles after its return, and no later than the worst case of
# "Sector Trigger Specification", section 11 (336.6 us), with 100 crossings
# of margin.
MUTE           = 4000
LOSS_DETECT    = 160
REALIGN_FIRST  = 128 + 16
REALIGN_LIMIT  = 13464 + 100

# ---- worst-case realignment ---------------------------------------------------------
# Every hit lane gets an eye of 48 taps, the 1,212 ps that the budget of
# "Sector Trigger Specification", section 13 leaves, from tap 8 so that both
# fine edges take all seven trials. Taps outside it fail from the last
# character of the dwell on. Link 1 carries random bits while absent and comes
# back once its lanes have left tap 48, the eye's last coarse tap, between
# ABSENT_FIRST and ABSENT_LAST crossings after the start. Seeds come before
# the absence and from 1 ms after the latest return.
EYE            = (8, 55)
EYE_LATE       = 1
ABSENT_FIRST   = 40
ABSENT_LAST    = 2000
WORST_LIMIT    = 40000

# ---- stopped forwarded clock ---------------------------------------------------------
# The forwarded clock stops for CLOCK_STOP crossings while the line goes
# absent, and returns with random bits on the line, so the lanes fail their
# stored tap on noise and scan. The line is valid again once both lanes have
# passed the eye, which they do within STOPPED_LAST crossings of the stop.
# From the return of the clock until FULL_SPAN after the latest return of the
# line, the stopped links send full blocks at the link capacity, 16 words
# back to back on each lane and then a comma.
CLOCK_STOP     = 2000
STOPPED_LAST   = CLOCK_STOP + CLOCK_RETURN + 4000
FULL_SPACING   = 2.0
FULL_SPAN      = 14000

# ---- bunch clock loss ---------------------------------------------------------------
# Both bunch lanes align again within RESUME crossings after the clock returns,
# at most 37.2 us by section 12 when the stored taps pass and the pull-in ends
# within the 16.4 us that the supervisor waits after the switch back.
STOP           = 4000
RESUME         = (1100, 1600)
RESUME_LIMIT   = 40000
BUNCH_REALIGN  = 600
RESET_GAP      = 16

# ---- tube occupancy -----------------------------------------------------------------
# An engine reset before the traffic starts the intervals at a known slot.
# Seeds keep their roads, from 64 crossings before the SOF to 240 after it,
# away from the quiet zone of every interval end. The read of one layer
# takes two requests, because a read carries at most 64 words.
OCCUPANCY_RESET  = FIRST_BCR - 400
OCCUPANCY_ORBITS = 2
OCCUPANCY_ENDS   = 3
ROAD_SPAN        = (64, 240)
READ_AFTER_END   = 100
FREEZE_AFTER_END = 100
FULL_READ_AFTER  = 300
READ_WORDS       = TUBES // 2
LAYERS           = 8


class BlockLink(HitLink):
    """A transmitter that fills both lanes back to back, without the 2.5-crossing spacing."""

    def schedule(self, ready_words):
        free = [0, 0]
        count = [16, 16]
        placed = []
        last = None
        for ready, _ in ready_words:
            earliest = self.link_slot(ready)
            if last is not None:
                earliest = max(earliest, last + 2)
            options = []
            for lane in range(2):
                if earliest > free[lane]:
                    start = earliest
                elif count[lane] < 16:
                    start = free[lane]
                else:
                    start = free[lane] + 1
                options.append((start, lane))
            start, lane = min(options)
            back_to_back = start == free[lane] and count[lane] < 16
            count[lane] = count[lane] + 1 if back_to_back else 1
            free[lane] = start + 4
            last = start
            placed.append((lane, start, self.bunch_slot(start + 3)))
        return placed


class LongCase(Case):
    """A case with hits every 2.5 crossings on every link."""

    def __init__(self, name, crossings, **options):
        super().__init__(name, crossings, **options)
        self.gaps = []
        self.resets = []
        self.status = []
        self.bcrs_every_orbit(FIRST_BCR)

    def bcrs_every_orbit(self, first):
        for slot in range(first, self.crossings - 40, REGS.orbit):
            self.bcr(slot)

    def seeds_from(self, first, last, road_hits=ROAD_HITS):
        slot, index = first, 0
        while slot <= last:
            self.seed(slot, road_hits=road_hits)
            slot += SEED_SPACINGS[index % 2]
            index += 1

    def accepts_between(self, first, last):
        count = int(round(ACCEPT_RATE * 25e-9 * (last - first)))
        slots = self.rng.choice(np.arange(first, last), count, replace=False)
        self.accepts = sorted(set(self.accepts) | {int(slot) for slot in slots})

    # ---- hit stream ---------------------------------------------------------------
    def traffic(self, start, stop):
        """Background in every free 2.5-crossing slot around the road hits.

        A background word is drawn again until it matches no road whose
        window may hold it, so only road hits are voted and their arrival
        near a window edge is the only one that matters.
        """
        slots = [seed["slot"] for seed in self.seeds]
        for station in range(3):
            roads = sorted(hit[0] for hit in self.hits[station])
            quiet = self.quiet[station] + self.gaps
            ready, index = float(start), 0
            while ready < stop:
                if index < len(roads) and roads[index] < ready + SPACING:
                    ready = max(ready, roads[index]) + SPACING
                    index += 1
                    continue
                if not any(low <= ready <= high for low, high in quiet):
                    low = bisect.bisect_left(slots, ready - 200)
                    high = bisect.bisect_right(slots, ready + 60)
                    self.hits[station].append([ready, self.background_word(station, ready, self.seeds[low:high]), None])
                ready += SPACING

    def background_word(self, station, ready, nearby):
        while True:
            lead = int(ready - self.rng.uniform(6, 40))
            word = encode_hit(int(self.rng.integers(0, 8)), int(self.rng.integers(0, 72)), self.orbit(lead),
                              int(self.rng.integers(0, 32)), int(self.rng.integers(0, 32)))
            if all(calibrate(word, seed["fields"][station], seed["mc"], station) is None for seed in nearby):
                return word

    def schedule(self, station):
        # Window edges are checked for road hits only, since no background
        # word matches a road.
        hits = sorted(self.hits[station], key=lambda hit: hit[0])
        hits = [hit for hit in hits if hit[0] < self.crossings - 40]
        while True:
            placed = self.links[station].schedule([(hit[0], hit[1]) for hit in hits])
            bad = set()
            for index, (_, _, arrival) in enumerate(placed):
                hit = hits[index]
                quiet = any(low <= arrival <= high for low, high in self.quiet[station] + self.gaps)
                if not quiet and (hit[2] is None or not self.near_edge(arrival, station)):
                    continue
                if hit[2] is not None and not self.quiet_road_hit(station, hit):
                    raise CaseError("road hit of seed %d on link %d arrives at %d, near a window edge"
                                    % (hit[2], station, arrival))
                bad.add(index)
            if not bad:
                break
            hits = [hit for index, hit in enumerate(hits) if index not in bad]
        self.hits[station] = hits
        return placed

    # ---- link loss ----------------------------------------------------------------
    def mute_link(self, slot, station, length):
        self.events.append((slot, "mute link%d %d" % (station, length)))
        self.lost[station].append((slot, slot + length))
        self.quiet[station].append((slot - 8, slot + length + 8))

    def station_lost(self, slot, station):
        lost = 0
        for low, back in self.lost[station]:
            clean = slot + LATENCY < low or slot - REGS.window_pre > back + REALIGN_LIMIT
            surely = slot - REGS.window_pre >= low + LOSS_DETECT and slot + REGS.window_post <= back + REALIGN_FIRST
            if not (clean or surely):
                raise CaseError("seed at %d is ambiguous against the loss of link %d" % (slot, station))
            lost |= int(surely)
        return lost

    def absent_link(self, slot, station, length):
        # Random bits replace the line in the testbench, which needs no
        # event of its own in case.cfg. Hits are still sent, so the line
        # carries words from the moment the testbench lets it return.
        self.lost[station].append((slot, slot + length))

    def stop_absent(self, slot, station, length, latest):
        """The forwarded clock stops, and the line stays absent until the testbench lets it return."""
        self.events.append((slot, "stop link%d %d" % (station, length)))
        self.lost[station].append((slot, latest))

    def full_blocks(self, station, first, last):
        """Background words every FULL_SPACING crossings from first to last, sent in full blocks."""
        self.links[station] = BlockLink(self.ppm[station], self.offsets[station])
        self.hits[station] = [hit for hit in self.hits[station] if hit[2] is not None or not first <= hit[0] < last]
        ready = float(first)
        while ready < last:
            self.hits[station].append([ready, self.background_word(station, ready, []), None])
            ready += FULL_SPACING

    # ---- bunch clock loss -----------------------------------------------------------
    def stop_bunch(self, slot, length):
        """The bunch clock stops, and its return is resolved by the next BCR."""
        back = slot + length
        self.events.append((slot, "stop bunch %d" % length))
        realign = (back + RESUME[0] - 100, back + RESUME[1] + 100)
        if any(realign[0] <= bcr <= realign[1] for bcr in self.bcrs):
            raise CaseError("a BCR falls while the bunch lanes realign after %d" % back)
        following = [bcr for bcr in self.bcrs if bcr > realign[1]]
        self.silent.append((slot - 330, back + RESUME[1] + BUNCH_REALIGN))
        self.invalid.append((slot, min(following)))

        # The readout model takes a reset inside the true one, because the
        # release depends on the hold-over. No hit, accept or build comes
        # near either end.
        start, end = slot + 10, back + 200
        self.resets.append(Reset(start, end, end + 64))
        self.gaps += [(start - RESET_GAP, start + RESET_GAP), (end - RESET_GAP, end + RESET_GAP)]
        self.status.append((slot, back))
        return min(following)

    # ---- expected results -------------------------------------------------------------
    def expected(self, *args, **options):
        """Candidates, then every accept moved off two kinds of seed.

        The testbench compares only part of an invalid segment, so no readout
        record may carry one. The segment store spans more than two orbits at
        150 kHz, so a window also holds seeds of earlier orbits, and none of
        them may leave the store near the build.
        """
        result = super().expected(*args, **options)
        latency = self.readout.latency() if self.readout else 400
        stored = self.stored

        def clear(slot):
            first = (self.orbit(slot) - latency) % REGS.orbit
            for index, seed in enumerate(stored):
                if not in_window(seed.muon_crossing, first, REGS.orbit):
                    continue
                if not all(segment.valid for segment in seed.segments):
                    return False
                later = index + STORE_SEEDS
                if later < len(stored) and abs(stored[later].stamp - slot) < EVICTION_GAP:
                    return False
            return True

        moved = []
        for slot in self.accepts:
            while not clear(slot) or slot in moved:
                slot += WINDOW + 8
            moved.append(slot)
        self.accepts = sorted(moved)
        return result

    def readout_frames(self, arrivals):
        # The event number restarts at 0 after a stop, because the bunch
        # gearing reset clears it.
        accepts = []
        for slot in sorted(self.accepts):
            number = sum(1 for accept in accepts if not any(accept.time < stop <= slot for stop, _ in self.status))
            accepts.append(Accept(slot, self.orbit(slot), number, int(self.counter_invalid(slot))))
        hits = [[(arrival, hit[1]) for hit, arrival in zip(self.hits[station], arrivals[station])]
                for station in range(3)]
        try:
            records = Readout(hits, accepts, self.stored, self.resets, self.lost, self.readout).run_all()
        except Undecided as error:
            raise CaseError("readout of %s: %s" % (self.name, error))
        self.records = records
        if records and records[-1].end[1] > self.crossings - 40:
            raise CaseError("the last readout frame may end at %.0f, after the stimulus" % records[-1].end[1])

        # Status records of a stop and of the engines ready again, both with
        # flag 7, and one lock loss counted from the stop on.
        words = [record.words for record in records]
        flagged = set()
        for stop, back in self.status:
            before = sum(1 for record in records if record.end[1] + 40 < stop)
            if before < len(records) and records[before].start[0] < back + RESUME[1] + 200:
                raise CaseError("an event record is sent near the bunch clock stop at %d" % stop)
            words[before:before] = [status_words(True), status_words(True)]
            flagged |= {before, before + 1}
        taken = take_records(words, bunch_lost=flagged)
        if self.status:
            first = min(flagged)
            for record in taken[first:]:
                record[3] = (len(self.status) << 16) | (record[3] & 0xFFFF)
        return [readout_frame(record, BOARD_MAC, BOARD_IP, host_mac(READOUT_HOST), READOUT_HOST, READOUT_PORT).hex()
                for record in taken]


def interval_ends():
    release = OCCUPANCY_RESET + RESET_SLOTS
    return release, [release + index * OCCUPANCY_ORBITS * REGS.orbit for index in range(1, OCCUPANCY_ENDS + 1)]


class OccupancyRun(LongCase):
    """Full-rate traffic whose occupancy intervals are timed from an engine reset."""

    def __init__(self, name, crossings, **options):
        super().__init__(name, crossings, **options)
        self.occupancy_reads = []
        self.release, self.ends = interval_ends()
        self.freeze = self.ends[-1] + FREEZE_AFTER_END

        self.reset(OCCUPANCY_RESET, "engine")
        self.host_write(OCCUPANCY_RESET + 40, ADDRESS["OCCUPANCY_INTERVAL"], OCCUPANCY_ORBITS)
        self.host_write(self.freeze, ADDRESS["OCCUPANCY_INTERVAL"], INTERVAL_DEFAULT)
        for station in range(STATIONS):
            self.quiet[station] += [(end - BOUNDARY_QUIET[0], end + BOUNDARY_QUIET[1]) for end in self.ends]

    def probe(self, station, arrival):
        # A hit at the release may or may not be counted, so none is sent.
        pass

    def seeds_from(self, first, last, road_hits=ROAD_HITS):
        # A seed whose road would meet an interval end is left out, and the
        # spacing goes on as if it had been sent.
        slot, index = first, 0
        while slot <= last:
            if all(slot + ROAD_SPAN[1] < end - BOUNDARY_QUIET[0] or slot - ROAD_SPAN[0] > end + BOUNDARY_QUIET[1]
                   for end in self.ends):
                self.seed(slot, road_hits=road_hits)
            slot += SEED_SPACINGS[index % 2]
            index += 1

    def read(self, slot, address, count):
        action = {"slot": slot, "kind": "read", "address": address, "count": count, "values": None}
        self.host.append(action)
        self.occupancy_reads.append(action)

    def read_layer(self, slot, station, layer):
        for first in range(0, TUBES, READ_WORDS):
            self.read(slot, occupancy_address(station, layer, first), READ_WORDS)

    def read_statuses(self, slot):
        self.read(slot, STATUS_BASE, STATIONS)

    # ---- reads and expected counts ----------------------------------------------------
    def check_reads(self):
        if TRAFFIC_START < self.release + BOUNDARY_QUIET[1] or self.freeze < self.ends[-1] + READ_CLEAR:
            raise CaseError("the traffic or the freeze comes too close to the reset or the last interval end")
        for slot in sorted({action["slot"] for action in self.occupancy_reads}):
            words = sum(action["count"] for action in self.occupancy_reads if action["slot"] == slot)
            finish = slot + READ_SLOTS * words
            if slot >= self.freeze + WRITE_SETTLE + READ_CLEAR:
                if finish + SCRIPT_TAIL > self.crossings:
                    raise CaseError("the reads at %d may run past the stimulus" % slot)
            elif any(end - SMALL_READ < finish and slot < end + READ_CLEAR for end in self.ends + [self.release]):
                raise CaseError("the reads at %d may meet an interval end or the reset" % slot)

    def write(self, directory):
        self.check_reads()
        return super().write(directory)

    def expected(self, *args, **options):
        result = super().expected(*args, **options)
        arrivals = args[0]

        # The quiet zones keep every hit off the ends and the release, so
        # the order of events in one slot does not matter.
        events = [(self.release, 0, "reset", None)]
        events += [(end, 1, "end", None) for end in self.ends]
        events += [(action["slot"], 2, "read", action) for action in self.occupancy_reads]
        for station in range(STATIONS):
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


# ---- runs -------------------------------------------------------------------------
def rates():
    # Roads of 48 hits, seeds alternately 200 and 333 crossings apart
    # (150 kHz), accepts at 100 kHz, after the first full eye scan.
    stop = TRAFFIC_START + TRAFFIC
    case = LongCase("long_rates", stop + 400, seed_phase_bits=4, ppm=LINK_PPM, offsets=LINK_OFFSETS)
    case.send_readout(rxc_ppm=70)
    case.seeds_from(TRAFFIC_START + 260, stop - 400)
    case.accepts_between(TRAFFIC_START + 60, stop - 300)
    case.traffic(TRAFFIC_START, stop)
    return case


def occupancy():
    # Intervals of two orbits from the engine reset at 17,600. One layer of
    # every station is read after each of the first two ends, and the third
    # interval is held by the write back to 11,223 and read in full while
    # the traffic goes on. No readout frame shares the wire with the reads.
    release, ends = interval_ends()
    full_read = ends[-1] + FREEZE_AFTER_END + FULL_READ_AFTER
    stop = full_read + SCRIPT_TAIL + READ_SLOTS * (STATIONS * LAYERS * TUBES + 2 * STATIONS)
    case = OccupancyRun("long_occupancy", stop + 400, seed_phase_bits=5, ppm=LINK_PPM, offsets=LINK_OFFSETS)
    case.seeds_from(TRAFFIC_START + 260, stop - 400)
    case.traffic(TRAFFIC_START, stop)

    case.read_statuses(release + 1000)
    for index, end in enumerate(ends[:-1]):
        slot = end + READ_AFTER_END
        case.read_statuses(slot)
        for station in range(STATIONS):
            case.read_layer(slot, station, (3 * index + station) % LAYERS)
        case.read_statuses(slot)

    case.read_statuses(full_read)
    for station in range(STATIONS):
        for layer in range(LAYERS):
            case.read_layer(full_read, station, layer)
    case.read_statuses(full_read)
    return case


def link_loss():
    # Link 1 is muted for 100 us. Seeds come before the mute, while it lasts,
    # and after the latest realignment.
    mute = TRAFFIC_START + 2000
    back = mute + MUTE
    stop = back + REALIGN_LIMIT + 3000
    case = LongCase("long_link_loss", stop + 400, seed_phase_bits=6, ppm=LINK_PPM, offsets=LINK_OFFSETS)
    case.mute_link(mute, 1, MUTE)
    case.seeds_from(TRAFFIC_START + 260, mute - LATENCY - 20)
    case.seeds_from(mute + LOSS_DETECT + REGS.window_pre + 20, back + REALIGN_FIRST - REGS.window_post - 20)
    case.seeds_from(back + REALIGN_LIMIT + REGS.window_pre + 20, stop - 400)
    case.traffic(TRAFFIC_START, stop)
    return case


def bunch_loss():
    # The bunch clock stops for 100 us so that the first BCR after its return
    # comes before the lanes can have realigned, and the engines resume on
    # the one after it, nearly an orbit later. Traffic goes on for 1 ms
    # after the return.
    first_valid = FIRST_BCR + 5 * REGS.orbit
    back = first_valid - REGS.orbit - RESUME[0] + 200
    stopped = back - STOP
    stop = back + RESUME_LIMIT + 400
    case = LongCase("long_bunch_loss", stop + 400, seed_phase_bits=8, ppm=LINK_PPM, offsets=LINK_OFFSETS)
    case.send_readout(rxc_ppm=-40)
    if case.stop_bunch(stopped, STOP) != first_valid:
        raise CaseError("the engines would resume on another BCR")
    case.seeds_from(TRAFFIC_START + 260, stopped - 340)
    silent_end = back + RESUME[1] + BUNCH_REALIGN
    case.seeds_from(max(first_valid + 20 - 2 * sum(SEED_SPACINGS), silent_end + 20), stop - 400)
    case.accepts_between(TRAFFIC_START + 60, stopped - 1500)
    case.accepts_between(first_valid + 60, stop - 300)
    case.traffic(TRAFFIC_START, stop)
    return case


def realign_worst():
    absent = TRAFFIC_START + 2000
    latest = absent + ABSENT_LAST
    stop = latest + WORST_LIMIT + 3000
    case = LongCase("long_realign_worst", stop + 400, seed_phase_bits=3, ppm=LINK_PPM, offsets=LINK_OFFSETS)
    case.absent_link(absent, 1, ABSENT_LAST)
    case.seeds_from(TRAFFIC_START + 260, absent - LATENCY - 20)
    case.seeds_from(latest + WORST_LIMIT + REGS.window_pre + 20, stop - 400)
    case.traffic(TRAFFIC_START, stop)
    case.eye_lines = ["eye %d %d" % EYE, "late %d" % EYE_LATE,
                      "absent 1 %d %d %d" % (absent, absent + ABSENT_FIRST, latest)]
    return case


def realign_stopped(name, stations):
    # The forwarded clocks stop and return with noise on the lines, as a
    # cable that is pulled and then plugged into a transmitter still starting
    # up. Seeds come before the stop and from 1 ms after the latest return.
    stopped = TRAFFIC_START + 2000
    back = stopped + CLOCK_STOP
    latest = stopped + STOPPED_LAST
    stop = latest + WORST_LIMIT + 3000
    case = LongCase(name, stop + 400, seed_phase_bits=3, ppm=LINK_PPM, offsets=LINK_OFFSETS)
    case.seeds_from(TRAFFIC_START + 260, stopped - LATENCY - 20)
    case.seeds_from(latest + WORST_LIMIT + REGS.window_pre + 20, stop - 400)
    case.traffic(TRAFFIC_START, stop)
    case.eye_lines = ["eye %d %d" % EYE, "late %d" % EYE_LATE]
    for station in stations:
        case.stop_absent(stopped, station, CLOCK_STOP, latest)
        case.full_blocks(station, back, latest + FULL_SPAN)
        case.eye_lines.append("absent %d %d %d %d" % (station, stopped, back + CLOCK_RETURN + 40, latest))
    return case


RUNS = {"long_rates": rates, "long_link_loss": link_loss, "long_bunch_loss": bunch_loss,
        "long_occupancy": occupancy,
        "long_realign_worst": realign_worst,
        "long_realign_stop": lambda: realign_stopped("long_realign_stop", (1,)),
        "long_realign_all": lambda: realign_stopped("long_realign_all", (0, 1, 2))}


def write_eye(directory, lines):
    banner = "# " + "-" * 76
    with open(os.path.join(directory, "eye.cfg"), "w") as handle:
        handle.write("%s\n# eye.cfg  generated by model/make_long_runs.py, do not edit\n%s\n" % (banner, banner))
        handle.write("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description="Write the full-length cases.")
    parser.add_argument("names", nargs="*", help="runs to write, all when omitted")
    parser.add_argument("--out", default=OUT_DIR)
    args = parser.parse_args()

    for name in args.names or sorted(RUNS):
        if name not in RUNS:
            sys.exit("unknown run %s" % name)
        case = RUNS[name]()
        candidates, hits = case.write(os.path.join(args.out, name))
        if getattr(case, "eye_lines", None):
            write_eye(os.path.join(args.out, name), case.eye_lines)
        print("%-16s %6d crossings %4d seeds %4d candidates %4d accepts %6d hits" % (
            name, case.crossings, len(case.seeds), candidates, len(case.accepts), hits))


if __name__ == "__main__":
    main()
