#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py  Top-level test cases for the testbench
# ----------------------------------------------------------------------------
import argparse
import copy
import dataclasses
import math
import os
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import regproto  # noqa: E402
from smt import generator  # noqa: E402
from smt.datapath import (  # noqa: E402
    LATENCY, ROAD_HITS, Registers, calibrate, decode_station_field, encode_hit, encode_station_field, layer_y,
    process_seed,
)
from smt.ethernet import (  # noqa: E402
    BOARD_IP, BOARD_MAC, MIN_FRAME, PREAMBLE, arp_request, board_receive, board_reply, ethernet, fcs, host_mac,
    pad, ping_request, readout_frame, request_frame,
)
from smt.link import (  # noqa: E402
    K_COMMA, Decoder, Encoder, HitLink, decode_table, encode_lane, idle_lane, seed_frame, timing_character,
)
from smt.readout import (  # noqa: E402
    BYTE, FLAG_OVERWRITTEN, Accept, Readout, ReadoutRegisters, Reset, StoredSeed, Undecided, status_words,
    take_records,
)
from smt.tables import default_tables, signed  # noqa: E402
from smt.tubes import is_mask_address, write_mask  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
REGS = Registers()
BIT_PS = 2500
EDGE_MARGIN = 4
ENGINE_RESET_BEFORE = 330
ENGINE_RESET_AFTER = 20
RESET_SLOTS = 4
COMMA_TIMEOUT = 160
LOSS_DETECT = COMMA_TIMEOUT
REALIGN = 1000
BANK_CLEAR = 64
LAUNCH_AHEAD = 4
SEED_FRAME = 18
BUNCH_REALIGN = 600
LAUNCH_LOAD = 4
LATE_SLACK = 16

# ---- hit link clock stop --------------------------------------------------------
# The forwarded clock is seen again at the end of the second presence window
# after its return at the latest (2 x 1,024 system cycles, 655.4 crossings),
# and the edge clock start takes 64 system cycles more. Hits stay away from
# the stop by STOP_EDGE, because the characters in the gearing pipeline when
# the clock stops are never decoded and the link reset drops them.
CLOCK_RETURN = 680
STOP_EDGE = 16
WINDOW_SCAN = 32 + 160
BCR = 0x01
ACCEPT = 0x02
ECR = 0x04

# ---- bunch clock stop -----------------------------------------------------------
# STOP_RESUME bounds the crossing after the clock's return from which seeds
# are taken again, with the shortened hold-over and tap scan of the testbench.
STOP_RESUME = 800
STOP_DETECT = 8
STOP_QUIET = 40
STATUS_PERIOD = 40000

# A late lock delays the resume by the pull-in beyond that of the PLL model
# (1 us), in whole crossings. LATE_RELOCK_PS keeps the pull-in well past the
# testbench's late-lock limit, 320 system cycles (2.56 us) after the switch.
RELOCK_PS = 1000000
LATE_RELOCK_PS = 4000000
VERSION = 0x00010002

# STATUS bit of hit link n lost
STATUS_LINK_LOST = 6

# ---- readout through the RGMII port -------------------------------------------
READOUT_HOST = 0x0A000064
READOUT_PORT = 0xC351C352
REGISTER_SLOTS = (200, 20)
HISTORY_STOP = 5630

# A register line takes about 75 slots in the testbench, and the first is
# done near slot 242, so line k (from 1) is taken as done by slot 170 + 80 k.
# Its value then reaches the bunch gearing or engine copy within 1 us.
LINE_SLOTS = (170, 80)
COPY_UPDATE = 40

ADDRESS = {"STATUS": 0x0001, "STATUS_STICKY": 0x0002, "RESET_CONTROL": 0x0003, "COUNTER_CLEAR": 0x0005,
           "ORBIT": 0x0010, "SEED_LATENCY": 0x0011, "WINDOW": 0x0012, "ROAD_WIDTH": 0x0013, "PEAK": 0x0014,
           "ACCEPT_LATENCY": 0x0015, "OCCUPANCY_INTERVAL": 0x0016,
           "Z0_1": 0x0021, "SHIFT": 0x0023,
           "READOUT_MAC_HIGH": 0x0033, "READOUT_MAC_LOW": 0x0034, "READOUT_IP": 0x0035, "READOUT_PORT": 0x0036}

# ---- host script --------------------------------------------------------------
HOST_IP = 0x0A000065
HOST_PORT = 50003
WRITE_SETTLE = 200
WORD_SETTLE = 82
SEED_LEAD = 64
ACCEPT_SPAN = 8
COUNTER_SETTLE = 80
READ_SPACING = 240
SCRIPT_TAIL = 1000
REQUEST_SLOTS = 80
CLEAR_LEAD = 600

# ---- resets written by the host ---------------------------------------------------
# A write of RESET_CONTROL changes the request of its domain 40.2 to 40.5
# slots after the at slot of its line, as the NOTE lines of the testbench
# show. Taken at RESET_REACH slots, a request cuts the candidate frame of a
# seed from SOF_LOAD to EOF_LOAD - 1 crossings after the seed's SOF, which
# is when the transmitter loads the frame's first and last characters, and
# keeps LOAD_MARGIN slots from both. A bunch gearing reset also stops the
# characters in the output path, which reach the pins from 320 to 332
# crossings after the seed's SOF, so only a request from FRAME_SEEN on
# leaves a SOF at the pins.
RESET_REACH = 40
RESET_HOLD = 120
SOF_LOAD = 317
EOF_LOAD = 328
FRAME_END = 332
FRAME_SEEN = 321
LOAD_MARGIN = 2

# ---- single-bit errors ----------------------------------------------------------
CODES = frozenset(decode_table())
COMMA_PATTERNS = ("0011111", "1100000")
ERROR_SPACING = 300

# Tubes whose first hit word character starts with an unbalanced 5b/6b
# sub-block, which puts a receiver out of step back in step.
UNBALANCED_TUBES = [tube for tube in range(72) if (tube >> 2) in (0, 1, 2, 4, 8, 15, 16)]
ERROR_CLEARANCE = 16
SEED_ERROR_CHARACTER = 5

COUNTERS = {0x0100 + index: name for index, name in enumerate((
    "SEEDS_RECEIVED", "SEEDS_MALFORMED", "SEEDS_COUNTER_INVALID", "SEEDS_LOST_RESET", "CANDIDATES_SENT",
    "LAUNCHES_MISSED", "ACCEPTS_RECEIVED", "ACCEPTS_QUEUE_FULL", "EVENTS_OVERWRITTEN", "ACCEPTS_LOST_RESET",
    "BUNCH_CLOCK_LOSSES", "TIMING_VIOLATIONS", "SEED_VIOLATIONS", "BUNCH_LOCK_LATE", "TIMING_INVALID",
    "SEEDS_CRC_ERRORS"))}
for _station in range(3):
    for _base, _name in ((0x0110, "LINK_LOSSES"), (0x0114, "LINK_VIOLATIONS"), (0x0118, "HITS_DROPPED"),
                         (0x011C, "ROAD_OVERFLOWS")):
        COUNTERS[_base + _station] = "%s_%d" % (_name, _station)
for _fifo in range(7):
    COUNTERS[0x0120 + _fifo] = "FIFO_WRITES_DROPPED_%d" % _fifo
COUNTERS.update({0x0128 + index: name for index, name in enumerate((
    "RX_FRAMES", "RX_FCS_ERRORS", "RX_LENGTH_ERRORS", "RX_FOREIGN", "RX_UNSUPPORTED", "REQUESTS_DROPPED",
    "TX_FRAMES", "RECORDS_SENT"))})
COUNTERS[0x0130] = "REFERENCE_LOCK_LOSSES"
for _lane in range(8):
    COUNTERS[0x0148 + _lane] = "LANE_LOCKS_%d" % _lane
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}

# ---- lane reports and status ------------------------------------------------------
# Lane k is hit link n lane m at k = 2n + m, the seed lane at 6 and the timing
# lane at 7. Every lane of the testbench has INITIAL_TAP stored, away from the
# taps where the DDR input model samples the bit edges, so its first trial
# passes and every lock keeps the stale edges of no full search.
STORED_TAP = 24
LANES = 8
STATUS_RUNNING = 0x003D
REFERENCE_LOCKED = 1 << 12


def lane_eye_word(tap, low=0, high=0, stale=True, aligned=True):
    """LANE_EYE_k as the board reports it."""
    return tap | low << 8 | high << 16 | int(stale) << 24 | int(aligned) << 25
RECEIVE_COUNTERS = {"fcs": "RX_FCS_ERRORS", "runt": "RX_LENGTH_ERRORS", "oversize": "RX_LENGTH_ERRORS",
                    "destination": "RX_FOREIGN", "arp ignored": "RX_UNSUPPORTED", "ethertype": "RX_UNSUPPORTED",
                    "ipv4": "RX_UNSUPPORTED", "udp port": "RX_UNSUPPORTED", "ignored": "RX_UNSUPPORTED"}


class CaseError(Exception):
    pass


# ---- hit link clocks ------------------------------------------------------------
def link_clocks(name):
    """Frequency offset in ppm and start offset in ps of each hit link, fixed by the case name."""
    rng = np.random.default_rng(zlib.crc32(("clocks " + name).encode()))
    ppm = []
    while len(ppm) < 3:
        value = int(rng.integers(-100, 101))
        if value and value not in ppm:
            ppm.append(value)
    return tuple(ppm), tuple(int(value) for value in rng.integers(0, 25000, 3))


# ---- code violations --------------------------------------------------------------
def disparity_after(symbol, positive, special=True):
    """Running disparity after a code group, sub-block by sub-block."""
    for block, half, negative_form, positive_form in ((symbol & 0x3F, 3, 0x07, 0x38), (symbol >> 6, 2, 0x3, 0xC)):
        ones = bin(block).count("1")
        if ones != half:
            positive = ones > half
        elif special and block in (negative_form, positive_form):
            positive = block == positive_form
    return positive


def comma_positions(symbols):
    stream = "".join(str((symbol >> bit) & 1) for symbol in symbols for bit in range(10))
    return {position for position in range(len(stream) - 6) if stream[position:position + 7] in COMMA_PATTERNS}


def bit_error(symbols, index):
    """The code group at index with one bit flipped into a code violation.

    The new group is no code group of either disparity, leaves the running
    disparity where the sent group left it, and forms no comma with its
    neighbours, so the characters after it decode without error.
    """
    positive = False
    for symbol in symbols[:index]:
        positive = disparity_after(symbol, positive)
    original = symbols[index]
    after = disparity_after(original, positive)
    low = max(index - 2, 0)
    around = list(symbols[low:index + 3])
    commas = comma_positions(around)
    for step in range(10):
        symbol = original ^ (1 << ((index + step) % 10))
        around[index - low] = symbol
        if (symbol not in CODES and disparity_after(symbol, positive) == after
                and disparity_after(symbol, positive, special=False) == after
                and comma_positions(around) <= commas):
            return symbol
    raise CaseError("no single-bit code violation for group %03x" % original)


def clean_after(symbols, index, flips, disparity_error):
    """The code group at index with the given bits flipped, if it decodes as another data character.

    With disparity_error set the next character must show a disparity error,
    which puts the receiver back in step, and otherwise none may. The two
    characters after that decode as sent, and no comma is formed.
    """
    positive = False
    for symbol in symbols[:index]:
        positive = disparity_after(symbol, positive)
    low = max(index - 2, 0)
    around = list(symbols[low:index + 4])
    commas = comma_positions(around)
    decoder = Decoder(positive)
    sent = [decoder.decode(symbol) for symbol in symbols[index:index + 4]]
    symbol = symbols[index]
    for bit in flips:
        symbol ^= 1 << bit
    around[index - low] = symbol
    decoder = Decoder(positive)
    received = [decoder.decode(symbol)] + [decoder.decode(other) for other in symbols[index + 1:index + 4]]
    byte, control, error = received[0]
    if control or error or (byte, control) == sent[0][:2] or not comma_positions(around) <= commas:
        return None
    following = 1 if disparity_error else 0
    if disparity_error and (received[1][:2] != sent[1][:2] or received[1][2] != "disparity"):
        return None
    if received[1 + following:] != sent[1 + following:]:
        return None
    return symbol, byte


def data_error(symbols, index, prefer=lambda byte: 0):
    """The code group at index with one bit flipped into another data character, and the byte it gives.

    A single flip always changes the weight of a sub-block, so the next
    character shows a disparity error. Bytes that prefer() ranks lower are
    taken first.
    """
    options = [option for option in (clean_after(symbols, index, (bit,), True) for bit in range(10)) if option]
    if not options:
        raise CaseError("no single flip of group %03x gives a data character" % symbols[index])
    return min(options, key=lambda option: prefer(option[1]))


def substitution(symbols, index):
    """The code group at index with two bits of one sub-block flipped into another data character.

    The two flips keep the weight of the sub-block, so no disparity error
    follows and only a check over the data can see the change.
    """
    for first, second in [(a, b) for a in range(10) for b in range(a + 1, 10) if (a < 6) == (b < 6)]:
        option = clean_after(symbols, index, (first, second), False)
        if option:
            return option[0]
    raise CaseError("no weight-keeping flip of group %03x gives a data character" % symbols[index])


# ---- register and table writes ----------------------------------------------------
@dataclasses.dataclass
class Settings:
    regs: Registers
    tables: object
    accept_latency: int


def write_register(settings, address, value):
    regs = settings.regs
    if address == ADDRESS["SEED_LATENCY"]:
        regs = dataclasses.replace(regs, seed_latency=value & 0xFFF)
    elif address == ADDRESS["WINDOW"]:
        regs = dataclasses.replace(regs, window_pre=value & 0xFF, window_post=(value >> 16) & 0x1FF)
    elif address == ADDRESS["ROAD_WIDTH"]:
        regs = dataclasses.replace(regs, road_width=value & 0xFFFF)
    elif address == ADDRESS["PEAK"]:
        regs = dataclasses.replace(regs, peak_min=value & 0x7F, fit_window=(value >> 16) & 0x1FF)
    elif address == ADDRESS["ACCEPT_LATENCY"]:
        return dataclasses.replace(settings, accept_latency=value & 0x1FF)
    elif 0x0018 <= address <= 0x001F:
        road_y = list(regs.road_y)
        road_y[address - 0x0018] = signed(value, 17)
        regs = dataclasses.replace(regs, road_y=road_y)
    elif 0x0020 <= address <= 0x0022:
        z0 = list(regs.z0)
        z0[address - 0x0020] = value & 0x1FFFFF
        regs = dataclasses.replace(regs, z0=tuple(z0))
    elif address == ADDRESS["SHIFT"]:
        regs = dataclasses.replace(regs, shift=tuple((value >> (4 * pair)) & 0xF for pair in range(4)))
    else:
        raise CaseError("register 0x%04X is not modelled under traffic" % address)
    return dataclasses.replace(settings, regs=regs)


def write_table(settings, address, words):
    """Whole entries of one table window, as a table write request gives them."""
    tables = copy.deepcopy(settings.tables)
    end = address + len(words)
    if is_mask_address(address) and is_mask_address(end - 1):
        return dataclasses.replace(settings, tables=write_mask(tables, address, words))
    if 0x1000 <= address and end <= 0x4000 and (address >> 12) == ((end - 1) >> 12):
        station = (address >> 12) - 1
        offset = address & 0xFFF
        if end - (address & ~0xFFF) <= 0x400:
            for index, word in enumerate(words):
                tables.t0[station][offset + index] = word & 0x3FF
        elif offset >= 0x400 and end - (address & ~0xFFF) <= 0x800:
            for index, word in enumerate(words):
                tables.rt[station][offset - 0x400 + index] = word & 0xFFF
        elif offset >= 0x800 and offset % 2 == 0 and len(words) % 2 == 0:
            for index in range(0, len(words), 2):
                entry = (offset - 0x800 + index) // 2
                tables.pos[station][entry] = (words[index] & 0x7FFFF, signed(words[index + 1], 17))
        else:
            raise CaseError("table write at 0x%04X does not hold whole entries of one table" % address)
    elif 0x4000 <= address and end <= 0x5000 and address % 4 == 0 and len(words) % 4 == 0:
        for index in range(0, len(words), 4):
            slope = (address - 0x4000 + index) // 4
            tables.seed_cos[slope] = words[index] & 0x3FFFF
            tables.seed_sin[slope] = signed(words[index + 1], 18)
            tables.seed_sec[slope] = words[index + 2] & 0x3FFFF
            tables.seed_ang[slope] = words[index + 3] & 0xFFFFF
    elif 0x5000 <= address and end <= 0x6000:
        for index, word in enumerate(words):
            tables.momentum[address - 0x5000 + index] = word & 0xFFF
    else:
        raise CaseError("table write at 0x%04X does not hold whole entries of one table" % address)
    return dataclasses.replace(settings, tables=tables)


# ---- readout frames behind responses ---------------------------------------------
class SharedWireReadout(Readout):
    """Readout whose frames share the wire with register responses.

    The transmitter serves its sources in turn at frame boundaries, so one
    response can go ahead of every readout frame. The framer copies a record
    only after the previous frame has been sent, 8 ns a word.
    """

    def __init__(self, *args, response_slots=0.0, **options):
        super().__init__(*args, **options)
        self.response_slots = response_slots

    def transmit(self, words, scanned, pop):
        super().transmit(words, scanned, pop)
        record = self.records[-1]
        later = self.response_slots + len(words) * BYTE
        self.records[-1] = record._replace(start=(record.start[0], record.start[1] + later),
                                           end=(record.end[0], record.end[1] + later))


class Case:
    def __init__(self, name, crossings, ppm=None, offsets=None, seed_phase_bits=0, seed_skew_ps=0, overflow=False):
        self.name = name
        self.overflow = overflow
        self.crossings = crossings
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        clocks = link_clocks(name)
        self.ppm = clocks[0] if ppm is None else ppm
        self.offsets = clocks[1] if offsets is None else offsets
        self.links = [HitLink(self.ppm[n], self.offsets[n]) for n in range(3)]
        self.seed_phase_bits = seed_phase_bits
        self.seed_skew_ps = seed_skew_ps
        self.bunch_data_delay_ps = 0
        self.bunch_stored_tap = None
        self.bunch_return_shift_ps = 0
        self.production = False
        self.timing_first_lock = None
        self.stored_lock_from = None
        self.sample_windows = {}
        self.bcrs = []
        self.ecrs = []
        self.stops = []
        self.relock_ps = None
        self.invalid = []
        self.unsettled = []
        self.accepts = []
        self.broken_accepts = set()
        self.seeds = []
        self.hits = [[] for _ in range(3)]
        self.events = []
        self.quiet = [[] for _ in range(3)]
        self.lost = [[] for _ in range(3)]
        self.held = {}
        self.silent = []
        self.ambiguous = []
        self.drift = [generator.DriftTimes(station) for station in range(3)]
        self.regs = REGS
        self.readout = None
        self.registers = []
        self.rxc_ppm = 0
        self.stored = []
        self.host = []
        self.writes = []
        self.hit_errors = [[] for _ in range(3)]
        self.comma_errors = [[] for _ in range(3)]
        self.lane_errors = {"timing": [], "seed": []}
        self.data_errors = set()
        self.unaligned_commands = {}
        self.overflows = [0, 0, 0]
        self.records = []
        self.readout_model = None
        self.shared_wire = False
        self.reset_writes = []

    # ---- crossing numbers -----------------------------------------------------
    def orbit(self, slot):
        earlier = [bcr for bcr in self.bcrs if bcr <= slot]
        if not earlier:
            raise CaseError("slot %d lies before the first BCR" % slot)
        return (slot - max(earlier)) % self.regs.orbit

    def counter_invalid(self, slot):
        for low, high in self.unsettled:
            if low <= slot < high:
                raise CaseError("slot %d lies where the write of ORBIT at %d may not have arrived" % (slot, low))
        return any(low <= slot < high for low, high in self.invalid)

    def stamp(self, slot, regs):
        # A seed stamped while the orbit count is invalid carries muon crossing 0.
        return regs.seed_latency if self.counter_invalid(slot) else self.orbit(slot)

    def seed_lead(self):
        """Crossings by which a seed frame is sent ahead of the crossing it is stamped with.

        The stamp follows the pins, where the SOF starts seed_phase_bits bits
        plus the skew after the timing character. A distance that is not a
        whole number of bits may be taken as either neighbour, and both must
        give the same crossing.
        """
        distance = self.seed_phase_bits + self.seed_skew_ps / BIT_PS
        crossings = {int(np.floor(bits)) // 10 for bits in (np.floor(distance), np.ceil(distance))}
        if len(crossings) != 1:
            raise CaseError("a seed %d ps and %d bits after its timing character has no single stamp"
                            % (self.seed_skew_ps, self.seed_phase_bits))
        return crossings.pop()

    # ---- settings in effect ------------------------------------------------------
    def settings(self, slot, lead, span, what, skip=None):
        """Registers and tables for an item that uses them from slot - lead to slot + span."""
        latency = self.readout.accept_latency if self.readout else 400
        state = Settings(self.regs, default_tables(), latency)
        for write in self.writes:
            if skip is not None and write["slot"] == skip:
                continue
            if write["slot"] + write["settle"] <= slot - lead:
                state = write["apply"](state)
            elif write["slot"] < slot + span:
                raise CaseError("%s at %d may see the old or the new contents written at %d"
                                % (what, slot, write["slot"]))
        return state

    # ---- stimulus ---------------------------------------------------------------
    def bcr(self, slot):
        self.bcrs.append(slot)

    def ecr(self, slot):
        self.ecrs.append(slot)

    def accepts_at_rate(self, rate_hz, first, last):
        count = self.rng.poisson(rate_hz * 25e-9 * (last - first))
        self.accepts += sorted(int(slot) for slot in self.rng.integers(first, last, count))

    def seed(self, slot, invalid=(), road_hits=None, efficiency=generator.EFFICIENCY, broken=False, track=None,
             fields=None):
        state = self.settings(slot, SEED_LEAD, LATENCY, "seed")
        regs = state.regs
        track = track or generator.generate_track(self.rng)
        if fields is None:
            fields = [0 if station in invalid else generator.smear_seed(self.rng, track, station)
                      for station in range(3)]
        mc = (self.stamp(slot, regs) - regs.seed_latency) % regs.orbit
        index = len(self.seeds)
        self.seeds.append({"slot": slot, "id": (index * 37 + 5) & 0xFF, "region": int(self.rng.integers(0, 8)),
                           "fields": fields, "mc": mc, "state": state, "broken": broken})
        for station in range(3):
            if station in invalid:
                continue
            drift = self.drift[station]
            words = generator.track_hits(self.rng, track, station, mc, drift, efficiency, orbit=regs.orbit)
            if road_hits:
                words += self.road_fill(fields[station], mc, station, road_hits - len(words))
            first = slot - regs.window_pre + EDGE_MARGIN + 6
            last = slot + regs.window_post - EDGE_MARGIN - 24
            for low, high in self.quiet[station]:
                if low - 8 <= first <= high:
                    first = high + 8
            if first >= last:
                continue
            leads = [slot - regs.seed_latency + (((word >> 10) & 0xFFF) - mc) % regs.orbit for word in words]
            words = [word for _, word in sorted(zip(leads, words))]
            leads.sort()
            if road_hits:
                times = first + 2.5 * np.arange(len(words))
            else:
                times = np.sort(self.rng.uniform(first, last, len(words)))
            times = np.maximum.accumulate(np.maximum(times, np.array(leads, dtype=float) + 4))
            for ready, word in zip(times, words):
                self.hits[station].append([float(ready), word, index])

    def road_fill(self, field_word, mc, station, count):
        seed = decode_station_field(field_word)
        words = []
        while len(words) < count:
            layer = int(self.rng.integers(0, 8))
            xp = seed.xs + ((layer_y(layer) * seed.slope) >> 10)
            tube = int((xp + self.rng.integers(-5000, 5000) - 2400) // 4800)
            if not 0 <= tube < 72:
                continue
            word = generator.hit_word(layer, tube, mc, int(self.rng.integers(0, 896)), self.drift[station].t0)
            if calibrate(word, field_word, mc, station) is not None:
                words.append(word)
        return words

    def background(self, rate_hz, first, last):
        for station in range(3):
            count = self.rng.poisson(rate_hz * 25e-9 * (last - first))
            for _ in range(count):
                lead = float(self.rng.uniform(first, last))
                ready = lead + float(self.rng.uniform(6, 40))
                layer, tube = int(self.rng.integers(0, 8)), int(self.rng.integers(0, 72))
                word = encode_hit(layer, tube, self.orbit(int(lead)), int(self.rng.integers(0, 32)),
                                  int(self.rng.integers(0, 32)))
                self.hits[station].append([ready, word, None])

    def word_pair(self, station, slot):
        """Two background words sent back to back on lane 0 from about slot on.

        The link puts a word directly behind another only on lane 0, when it
        is ready exactly four slots after the start of the word before it
        and lane 1 took the word before that. Other words are kept away.
        """
        link = self.links[station]
        first = link.link_slot(slot)
        self.hits[station] = [hit for hit in self.hits[station] if not slot - 40 <= hit[0] <= slot + 40]
        for offset in (0, 2, 5, 9):
            ready = ((first + offset) * link.period_ps + link.offset_ps - 1) / 25000.0
            layer, tube = int(self.rng.integers(0, 8)), int(self.rng.integers(0, 72))
            word = encode_hit(layer, tube, self.orbit(int(ready) - 20), int(self.rng.integers(0, 32)),
                              int(self.rng.integers(0, 32)))
            self.hits[station].append([ready, word, None])

    def block_pair(self, station, slot, data=False):
        """Two full blocks of 16 words on lane 0 from about slot on, with a bit error on the comma between them.

        Words ready every four link slots run back to back on lane 0. A word
        sent on lane 1 during the sixteenth keeps lane 1 busy while lane 0
        closes its block, so lane 0 sends one comma and the next 16 words.
        The error on that comma is a code violation, or with data set a flip
        into a data character. The first word behind the comma starts with a
        sub-block that is not balanced, so the disparity error of the flip
        falls on it.
        """
        link = self.links[station]
        first = link.link_slot(slot)
        self.hits[station] = [hit for hit in self.hits[station] if not slot - 40 <= hit[0] <= slot + 200]
        starts = [first + 4 * index for index in range(16)] + [first + 62]
        starts += [first + 65 + 4 * index for index in range(16)]
        for number, start in enumerate(starts):
            ready = (start * link.period_ps + link.offset_ps - 1) / 25000.0
            tube = int(self.rng.choice(UNBALANCED_TUBES)) if number == 17 else int(self.rng.integers(0, 72))
            word = encode_hit(int(self.rng.integers(0, 8)), tube, self.orbit(int(ready) - 20),
                              int(self.rng.integers(0, 32)), int(self.rng.integers(0, 32)))
            self.hits[station].append([ready, word, None])
        self.comma_errors[station].append((first, data))

    def wide_tube(self, slot, station):
        """A hit with a tube above 71, which the engine drops and counts."""
        word = encode_hit(int(self.rng.integers(0, 8)), int(self.rng.integers(72, 128)), self.orbit(slot - 12),
                          int(self.rng.integers(0, 32)), int(self.rng.integers(0, 32)))
        self.hits[station].append([float(slot), word, None])

    # ---- single-bit errors ---------------------------------------------------------
    def hit_error(self, station, lane, slot, character, followed=False):
        """Code violation in one character of the first word on the lane that arrives from slot on.

        With followed set, the word is the first with another word directly
        behind it, and character -1 is the comma just before it.
        """
        self.hit_errors[station].append((slot, lane, character, followed))

    def lane_error(self, lane, slot, data=False):
        """Code violation in the idle character of the timing or seed lane at slot.

        With data set the idle is turned into a data character instead, and
        the disparity error that this leaves falls on the idle after it.
        """
        self.lane_errors[lane].append(slot)
        if data:
            self.data_errors.add((lane, slot))

    # ---- host script -----------------------------------------------------------------
    def host_write(self, slot, address, words, table=False, check=True):
        """A write from the host script at slot, applied to the seeds and accepts after it."""
        words = list(words) if isinstance(words, (list, tuple)) else [words]
        if any(action["slot"] == slot and action["kind"] in ("write", "table") for action in self.host):
            raise CaseError("two writes at slot %d, the second would not settle in time" % slot)
        write = {"slot": slot, "kind": "table" if table else "write", "address": address, "words": words,
                 "check": check, "settle": WRITE_SETTLE + WORD_SETTLE * (len(words) - 1)}
        if address == ADDRESS["ORBIT"]:
            following = [bcr for bcr in self.bcrs if bcr > slot]
            if not following:
                raise CaseError("a write of ORBIT needs a later BCR")
            self.unsettled.append((slot, slot + WRITE_SETTLE))
            self.invalid.append((slot + WRITE_SETTLE, min(following)))
        elif table:
            write["apply"] = lambda state: write_table(state, address, words)
            self.writes.append(write)
        elif address not in (ADDRESS["COUNTER_CLEAR"], ADDRESS["STATUS_STICKY"], ADDRESS["OCCUPANCY_INTERVAL"],
                             ADDRESS["RESET_CONTROL"]):
            def apply(state):
                for offset, value in enumerate(words):
                    state = write_register(state, address + offset, value)
                return state
            write["apply"] = apply
            self.writes.append(write)
        self.host.append(write)

    def host_frame(self, slot, frame, kind="frame"):
        """A frame from the host, with the board's reply if it gives one."""
        if kind == "frame":
            wire = pad(frame) + fcs(pad(frame))
        elif kind == "frame_badfcs":
            wire = pad(frame) + bytes(byte ^ 0xFF for byte in fcs(pad(frame)))
        else:
            wire = frame
        verdict, fields = board_receive(wire)
        if verdict == "register":
            payload = fields["udp"]["payload"]
            if len(payload) >= 16 and payload[0] == regproto.VERSION:
                raise CaseError("a register request goes through host_write or host_read")
            verdict = "request"
        reply = board_reply(fields).hex() if verdict in ("arp", "ping") else None
        self.host.append({"slot": slot, "kind": kind, "frame": frame.hex(), "verdict": verdict, "reply": reply})

    def host_read(self, slot, address, count, values=None):
        """A read of counters, or of registers whose values are given."""
        self.host.append({"slot": slot, "kind": "read", "address": address, "count": count, "values": values})

    def response_slots(self):
        """Wire time of the longest response, with its preamble and gap."""
        words = max([action["count"] for action in self.host if action["kind"] == "read"], default=0)
        frame = max(14 + 20 + 8 + regproto.RESPONSE_HEADER.size + 4 * words, MIN_FRAME)
        return (len(PREAMBLE) + frame + 4 + 12) * BYTE

    def script_end(self):
        """Latest end of the host script's requests, each behind at most one readout frame."""
        time = 0.0
        for action in self.host:
            time = max(time, action["slot"])
            if action["kind"] in ("write", "table", "read"):
                frames = [record.end[0] - record.start[0] for record in self.records
                          if record.start[0] < time + REQUEST_SLOTS and record.end[1] > time]
                time += REQUEST_SLOTS + max(frames, default=0.0)
        return time

    def script(self, counters):
        """Host script lines, with read values from the counters."""
        address = ".".join(str((HOST_IP >> shift) & 0xFF) for shift in (24, 16, 8, 0))
        lines = ["host A %s %d" % (address, HOST_PORT), "send A query 1 S0", "expect A query ok 1 S0 S1"]
        packet = 1
        sent = None
        previous = None
        for action in self.host:
            if action["slot"] != previous:
                lines.append("at %d" % action["slot"])
            previous = action["slot"]

            if action["kind"] in ("write", "table", "read"):
                packet += 1
                if action["kind"] == "read" and action.get("values") is not None:
                    arguments = "0x%04X %d" % (action["address"], action["count"])
                    answer = " " + " ".join("0x%X" % value for value in action["values"])
                elif action["kind"] == "read":
                    arguments = "0x%04X %d" % (action["address"], action["count"])
                    names = [COUNTERS.get(action["address"] + offset) for offset in range(action["count"])]
                    if "TX_FRAMES" in names:
                        if sent is None:
                            raise CaseError("TX_FRAMES is read without a counter clear before it")
                        counters["TX_FRAMES"] = sent + len(self.records)
                    if None in names or any(counters.get(name) is None for name in names):
                        raise CaseError("read at 0x%04X covers a register without a model value" % action["address"])
                    answer = " " + " ".join("0x%X" % counters[name] for name in names)
                else:
                    arguments = "0x%04X %s" % (action["address"], " ".join("0x%X" % word for word in action["words"]))
                    answer = ""
                lines.append("send A %s %d S1 %s" % (action["kind"], packet, arguments))
                lines.append("expect A %s ok %d S1 S1%s" % (action["kind"], packet, answer))
                if action["kind"] == "write" and action["address"] == ADDRESS["COUNTER_CLEAR"]:
                    sent = 0
                if sent is not None:
                    sent += 1
            else:
                lines.append("%s %s" % (action["kind"], action["frame"]))
                if action["reply"]:
                    lines.append("expect_frame %s" % action["reply"])
                    if sent is not None:
                        sent += 1
        return lines

    # ---- register lines -------------------------------------------------------------
    def register(self, address, value):
        """A register line, written once from the host before any traffic."""
        if address == ADDRESS["ORBIT"]:
            if not 1024 <= value <= 0xFFF:
                raise CaseError("ORBIT %d is not supported" % value)
            self.regs = dataclasses.replace(self.regs, orbit=value)
        elif address == ADDRESS["SEED_LATENCY"]:
            self.regs = dataclasses.replace(self.regs, seed_latency=value & 0xFFF)
        self.registers.append((address, value))

    def registers_landed(self):
        """Check that the register lines are done before the traffic that depends on them.

        ORBIT must be in place before the first BCR, SEED_LATENCY before
        the first seed uses it and ACCEPT_LATENCY before the first accept.
        """
        if not self.registers:
            return
        quiet = REGISTER_SLOTS[0] + REGISTER_SLOTS[1] * len(self.registers)
        if min(self.accepts + [seed["slot"] for seed in self.seeds]) < quiet:
            raise CaseError("accepts and seeds must wait until slot %d for the register lines" % quiet)
        users = {ADDRESS["ORBIT"]: ("the first BCR", min(self.bcrs, default=self.crossings)),
                 ADDRESS["SEED_LATENCY"]: ("the first seed", min([seed["slot"] for seed in self.seeds],
                                                                 default=self.crossings) - SEED_LEAD),
                 ADDRESS["ACCEPT_LATENCY"]: ("the first accept", min(self.accepts, default=self.crossings))}
        for line, (address, _) in enumerate(self.registers, 1):
            landed = LINE_SLOTS[0] + LINE_SLOTS[1] * line + COPY_UPDATE
            if address in users and users[address][1] < landed:
                raise CaseError("%s comes before register line %d has landed at slot %d"
                                % (users[address][0], line, landed))

    # ---- readout -----------------------------------------------------------------
    def send_readout(self, rxc_ppm, accept_latency=400, seed_latency=40):
        """Register lines that turn on the readout, with the latencies first."""
        self.rxc_ppm = rxc_ppm
        self.readout = ReadoutRegisters(self.regs.orbit, accept_latency, seed_latency)
        if seed_latency != REGS.seed_latency:
            self.register(ADDRESS["SEED_LATENCY"], seed_latency)
        if accept_latency != 400:
            self.registers.append((ADDRESS["ACCEPT_LATENCY"], accept_latency))
        mac = host_mac(READOUT_HOST)
        self.registers += [(ADDRESS["READOUT_MAC_HIGH"], mac >> 32), (ADDRESS["READOUT_MAC_LOW"], mac & 0xFFFFFFFF),
                           (ADDRESS["READOUT_PORT"], READOUT_PORT), (ADDRESS["READOUT_IP"], READOUT_HOST)]

    def accept(self, slot, broken=False):
        """An accept, broken by a code violation or, with broken "data", turned into an invalid character."""
        self.accepts.append(slot)
        if broken:
            self.broken_accepts.add(slot)
        if broken == "data":
            self.data_errors.add(("timing", slot))

    def readout_frames(self, arrivals):
        """Readout frames in the order the board sends them."""
        if self.reset_writes:
            raise CaseError("the readout model takes no reset written by the host")
        accepts = []
        seed_latency = set()
        for slot in sorted(slot for slot in self.accepts if slot not in self.broken_accepts):
            state = self.settings(slot, 0, ACCEPT_SPAN, "accept")
            seed_latency.add(state.regs.seed_latency)
            if any(stop - 2 * EDGE_MARGIN < slot < valid for stop, _, valid, _ in self.stops):
                raise CaseError("the accept at %d finds the orbit count restarted after a stop" % slot)

            # An event-counter reset in the accept's own character applies
            # first. A bunch gearing reset, and so a bunch clock stop, clears
            # the event number as well.
            cleared = max([ecr for ecr in self.ecrs + self.bunch_resets() if ecr <= slot], default=None)
            number = sum(1 for accept in accepts if cleared is None or accept.time >= cleared)
            accepts.append(Accept(slot, self.orbit(slot), number, int(self.counter_invalid(slot)),
                                  state.accept_latency))
        if len(seed_latency) > 1:
            raise CaseError("the seed latency changes while accepts are queued")
        regs = dataclasses.replace(self.readout, seed_latency=seed_latency.pop()) if seed_latency else self.readout
        hits = [[(arrival, hit[1]) for hit, arrival in zip(self.hits[station], arrivals[station])]
                for station in range(3)]
        lost = [[(low, high) for low, high in self.lost[station]] for station in range(3)]
        resets = [Reset(stop + STOP_DETECT, resume, resume + BANK_CLEAR) for stop, _, _, resume in self.stops]
        try:
            if self.shared_wire:
                self.readout_model = SharedWireReadout(hits, accepts, self.stored, resets, lost, regs,
                                                       response_slots=self.response_slots())
            else:
                self.readout_model = Readout(hits, accepts, self.stored, resets, lost, regs)
            records = self.readout_model.run_all()
        except Undecided as error:
            raise CaseError("readout of %s: %s" % (self.name, error))
        if records and records[-1].end[1] > self.crossings - 40:
            raise CaseError("the last readout frame may end at %.0f, after the stimulus" % records[-1].end[1])

        # The segment of an invalid station is compared only in part, so no
        # record may carry one.
        partial = {(seed.seed_id << 24) | (seed.muon_crossing << 12) for seed in self.stored
                   if not all(segment.valid for segment in seed.segments)}
        for record in records:
            if len(record.words) == 4:
                continue
            index = 4
            for _ in range(3):
                index += 1 + (record.words[index] & 0xFF)
            if any(word & 0xFFFFF000 in partial for word in record.words[index::7]):
                raise CaseError("a readout record carries a seed with an invalid segment")

        # A response on the wire would delay a readout frame past the model's bounds.
        for action in [] if self.shared_wire else self.host:
            if action["kind"] in ("write", "table", "read") or action.get("reply"):
                for record in records:
                    settled = action["slot"] + action.get("settle", WRITE_SETTLE)
                    if action["slot"] < record.end[1] + 4 and record.start[0] < settled:
                        raise CaseError("host request at %d meets the readout frame sent from %.0f"
                                        % (action["slot"], record.start[0]))

        self.records = records
        frames = []
        words, flagged, late, losses = self.status_records(records)
        for index, record in enumerate(take_records(words, bunch_lost=flagged, lock_late=late)):
            record[3] |= min(sum(1 for position in losses if position <= index), 0xFFFF) << 16
            frame = readout_frame(record, BOARD_MAC, BOARD_IP, host_mac(READOUT_HOST), READOUT_HOST, READOUT_PORT)
            frames.append(frame.hex())
        return frames

    def bunch_resets(self):
        """Slots at which the bunch gearing domain is reset or its clock stops."""
        return sorted([slot for slot, name in self.events if name == "reset bunch"]
                      + [stop for stop, _, _, _ in self.stops])

    def status_records(self, records):
        """Records with two status records for every stop, the records with flags 7 and 0, and the losses."""
        words = [record.words for record in records]
        flagged = set()
        late = set()
        losses = []
        for stop, back, _, resume in self.stops:
            if resume - stop >= STATUS_PERIOD:
                raise CaseError("the stop at %d would send a status record every 1 ms" % stop)
            before = sum(1 for record in records if record.start[0] < stop)
            if before and records[before - 1].end[1] + EDGE_MARGIN > stop:
                raise CaseError("a readout frame may still be on the wire at the stop at %d" % stop)
            if before < len(records) and records[before].start[0] < resume + EDGE_MARGIN:
                raise CaseError("an event record may come before the engines are back after %d" % back)
            # The status record of the resume is the first record taken after
            # the return, so it carries flag 7 and the event record after it
            # does not. A late lock ends before the resume and marks that
            # record alone with flag 0.
            position = before + 2 * len(losses)
            words[position:position] = [status_words(True), status_words(True)]
            flagged |= {position, position + 1}
            if resume > back + STOP_RESUME:
                late.add(position + 1)
            losses.append(position)
        return words, flagged, late, losses

    def stream(self, start, stop, windows):
        """Hits every 2.5 crossings on every link.

        A window is given as (first lead, lead after the last, first arrival,
        arrival after the last). The hits arriving in its arrival range take
        their leading edges from its lead range in turn. Every other hit has
        its leading edge 10 crossings before arrival, moved out of all windows.
        """
        spans = [(self.orbit(lead_first), lead_end - lead_first) for lead_first, lead_end, _, _ in windows]

        def outside(lead):
            crossing = self.orbit(lead)
            return all((crossing - first + 3) % REGS.orbit >= span + 6 for first, span in spans)

        for station in range(3):
            taken = [0] * len(windows)
            for index in range(int((stop - start) / 2.5)):
                ready = start + 2.5 * index
                layer, tube = int(self.rng.integers(0, 8)), int(self.rng.integers(0, 72))
                lead = int(ready) - 10
                for number, (lead_first, lead_end, arrive_first, arrive_end) in enumerate(windows):
                    if arrive_first <= ready < arrive_end:
                        lead = lead_first + taken[number] % (lead_end - lead_first)
                        taken[number] += 1
                        break
                else:
                    while not outside(lead):
                        lead -= 16
                word = encode_hit(layer, tube, self.orbit(lead), int(self.rng.integers(0, 32)),
                                  int(self.rng.integers(0, 32)))
                self.hits[station].append([ready, word, None])

    # ---- events -----------------------------------------------------------------
    def reset(self, slot, domain):
        self.events.append((slot, "reset %s" % domain))
        end = slot + RESET_SLOTS
        if domain == "engine":
            self.silent.append((slot - ENGINE_RESET_BEFORE, end + ENGINE_RESET_AFTER))
            self.ambiguous.append((end + ENGINE_RESET_AFTER, end + BANK_CLEAR + ENGINE_RESET_AFTER + 4))
            for station in range(3):
                self.probe(station, end)
        elif domain == "bunch":
            following = [bcr for bcr in self.bcrs if bcr > slot]
            if not following:
                raise CaseError("a bunch reset needs a later BCR")
            self.silent.append((slot - ENGINE_RESET_BEFORE, end + BUNCH_REALIGN))
            self.invalid.append((slot, min(following)))
        elif domain.startswith("link"):
            station = int(domain[4:])
            self.lost[station].append((slot, end + REALIGN))
            self.probe(station, end)

    def reset_write(self, slot, domain, length=RESET_HOLD):
        """A reset of the engine or bunch gearing domain set by a write of RESET_CONTROL at slot.

        A second write clears it length slots later. Neither is a case event,
        so the testbench drives no reset net of its own.
        """
        following = [bcr for bcr in self.bcrs if bcr > slot]
        if domain == "bunch" and not following:
            raise CaseError("a bunch reset needs a later BCR")
        mask = {"engine": 0x1, "bunch": 0x2}[domain]
        self.host_write(slot, ADDRESS["RESET_CONTROL"], mask, check=False)
        self.host_write(slot + length, ADDRESS["RESET_CONTROL"], 0, check=False)
        start = slot + RESET_REACH
        self.reset_writes.append((start, start + length, domain))
        if domain == "bunch":
            self.invalid.append((start, min(following)))

    def stop_bunch(self, slot, length, relock_ps=None, resume_after=STOP_RESUME):
        """The bunch clock held low, with the engines back no later than resume_after after its return.

        A relock_ps of at least LATE_RELOCK_PS makes the lock late and moves
        the resume back by its excess over the default pull-in.
        """
        back = slot + length
        resume = back + resume_after
        if relock_ps is not None:
            if relock_ps < LATE_RELOCK_PS or self.relock_ps is not None:
                raise CaseError("a late lock needs one pull-in of at least %d ps" % LATE_RELOCK_PS)
            self.relock_ps = relock_ps
            resume += -(-(relock_ps - RELOCK_PS) // 25000)
        following = [bcr for bcr in self.bcrs if bcr > resume]
        if not following:
            raise CaseError("a bunch clock stop needs a BCR after the engines are back")
        self.events.append((slot, "stop bunch %d" % length))
        self.silent.append((slot - ENGINE_RESET_BEFORE, resume))
        self.invalid.append((slot, min(following)))
        self.stops.append((slot, back, min(following), resume))

        # No hit arrives near the start of the reset or while the release is
        # open, so the history holds the same words whenever it ends.
        for station in range(3):
            self.quiet[station] += [(slot - STOP_QUIET, slot + STOP_QUIET),
                                    (back - STOP_QUIET, resume + STOP_QUIET)]

    def probe(self, station, arrival):
        """A hit whose last character arrives in the given slot if the link is free."""
        word = encode_hit(int(self.rng.integers(0, 8)), int(self.rng.integers(0, 72)), self.orbit(arrival - 20),
                          int(self.rng.integers(0, 32)))
        self.hits[station].append([arrival - 3.5, word, None])

    def mute(self, slot, station, length):
        self.events.append((slot, "mute link%d %d" % (station, length)))
        self.lost[station].append((slot, slot + length + REALIGN))
        self.quiet[station].append((slot - 8, slot + length + 8))

    def stop_link(self, slot, station, length):
        """The forwarded clock and both lanes of a hit link stop, the link lost until it has realigned."""
        if length < CLOCK_RETURN:
            raise CaseError("a stop of %d slots may leave the forwarded clock present" % length)
        back = slot + length
        self.events.append((slot, "stop link%d %d" % (station, length)))
        self.lost[station].append((slot, back + CLOCK_RETURN + REALIGN))
        self.held[(station, slot)] = back
        self.quiet[station].append((slot - STOP_EDGE, back + CLOCK_RETURN + REALIGN + STOP_EDGE))

    def accepts_off_stops(self, margin=20):
        """Drop the accepts whose scan may meet the uncertain start or end of a stopped link's loss."""
        latency = self.readout.accept_latency if self.readout else 400
        uncertain = []
        for station in range(3):
            for low, high in self.lost[station]:
                back = self.held.get((station, low))
                if back is not None:
                    uncertain += [(low, low + LOSS_DETECT), (back, high)]
        self.accepts = [slot for slot in self.accepts
                        if all(slot - latency + WINDOW_SCAN + margin < low or slot - latency - margin > high
                               for low, high in uncertain)]

    # ---- outcome rules ------------------------------------------------------------
    def written_outcome(self, slot):
        """What the resets written by the host leave of the seed at slot: None, "cut" or "lost".

        A frame that the reset cuts has no EOF, so its seed is lost. A seed
        not yet launched is lost where it is held, and its frame must have
        ended 10 crossings before the reset. A bunch gearing reset stops the
        frame at the pins as well, where a request before FRAME_SEEN leaves
        no SOF.
        """
        outcome = None
        for start, end, domain in self.reset_writes:
            lead = start - slot
            bounds = (SOF_LOAD, EOF_LOAD) if domain == "engine" else (SOF_LOAD, FRAME_SEEN, FRAME_END)
            if any(-LOAD_MARGIN <= lead - bound < LOAD_MARGIN for bound in bounds):
                raise CaseError("the reset written for slot %d comes within %d slots of a frame bound of the seed "
                                "at %d" % (start, LOAD_MARGIN, slot))
            recovered = end + (BANK_CLEAR + ENGINE_RESET_AFTER + 14 if domain == "engine" else BUNCH_REALIGN + 10)
            last = EOF_LOAD if domain == "engine" else FRAME_END
            if lead >= last or slot >= recovered:
                continue
            if outcome is not None:
                raise CaseError("the seed at %d meets two resets written by the host" % slot)
            if lead >= SOF_LOAD:
                outcome = "cut" if domain == "engine" or lead >= FRAME_SEEN else "lost"
            elif lead >= SEED_FRAME + 10:
                outcome = "lost"
            else:
                raise CaseError("the seed at %d is received near or after the reset written for slot %d"
                                % (slot, start))
        return outcome

    def written_counts(self, before):
        """Seed counters of a case with resets written by the host, for the seeds before a slot."""
        if self.events or any(self.lost):
            raise CaseError("written resets are counted only without events and link losses")
        good = [seed for seed in self.seeds if not seed["broken"] and seed["slot"] + LATENCY + 20 < before]
        if len(good) != sum(seed["slot"] < before for seed in self.seeds):
            raise CaseError("a seed before the read at %d is broken or not yet launched" % before)
        outcomes = [self.written_outcome(seed["slot"]) for seed in good]
        return {"SEEDS_RECEIVED": len(good), "SEEDS_MALFORMED": 0,
                "SEEDS_COUNTER_INVALID": sum(self.counter_invalid(seed["slot"]) for seed in good),
                "SEEDS_LOST_RESET": sum(outcome is not None for outcome in outcomes),
                "CANDIDATES_SENT": sum(outcome is None for outcome in outcomes),
                "LAUNCHES_MISSED": 0, "FIFO_WRITES_DROPPED_3": 0, "FIFO_WRITES_DROPPED_4": 0}

    def candidate_expected(self, slot):
        outcome = self.written_outcome(slot)
        if outcome is not None:
            return outcome == "cut"
        for low, high in self.ambiguous:
            if low - 10 < slot < high + 10:
                raise CaseError("seed at %d falls where the reset bound depends on the bank clear" % slot)
        for low, high in self.silent:
            if low - 10 < slot < low + 10 or high - 10 < slot < high + 10:
                raise CaseError("seed at %d is within 10 slots of a reset bound" % slot)
            if low < slot < high:
                return False
        return True

    def lost_at_bunch_reset(self):
        """Seeds counted in SEEDS_LOST_RESET at the bunch gearing resets of the case.

        A seed whose SOF came before the reset and whose candidate was not yet
        loaded for launch is lost. It is counted by the bunch gearing domain
        while its frame is received, while it is handed to the engines or
        while its candidate waits in the launch queue, and by the engine
        domain as a stale candidate otherwise.
        """
        resets = sorted(slot for slot, name in self.events if name == "reset bunch")
        lost = 0
        for reset in resets:
            loaded = reset - (LATENCY - LAUNCH_LOAD)
            for seed in self.seeds:
                slot = seed["slot"]
                if any(other <= slot < other + RESET_SLOTS + BUNCH_REALIGN for other in resets):
                    continue
                if reset - 10 < slot < reset or abs(slot - loaded) < 10:
                    raise CaseError("seed at %d is within 10 slots of a bound of the bunch reset at %d"
                                    % (slot, reset))
                lost += loaded < slot < reset and not seed["broken"]
        return lost

    def lost_at_engine_reset(self):
        """Seeds counted in SEEDS_LOST_RESET at the engine resets of the case.

        A seed whose candidate was not yet taken for launch (316 crossings
        after its SOF) when the reset started is lost. Held in the seed FIFO,
        the engines or the launch FIFO, it is counted at the release, and
        stamped too early for the seed gate, it is counted as discarded. A
        frame that ends during the reset is refused by the seed FIFO and
        counted in FIFO_WRITES_DROPPED_3 instead.
        """
        if any(not name.startswith(("reset engine", "reset link", "reset system")) for _, name in self.events):
            raise CaseError("seeds lost at other resets are not modelled here")
        resets = sorted(slot for slot, name in self.events if name == "reset engine")
        lost = 0
        for reset in resets:
            end = reset + RESET_SLOTS
            taken = reset - (LATENCY - LAUNCH_AHEAD)
            for seed in self.seeds:
                slot, done = seed["slot"], seed["slot"] + SEED_FRAME
                if abs(slot - taken) < 10 or reset - 10 < done < end + 10:
                    raise CaseError("seed at %d is within 10 slots of a bound of the engine reset at %d"
                                    % (slot, reset))
                lost += taken < slot < end + ENGINE_RESET_AFTER and not seed["broken"]
        return lost

    def station_lost(self, slot, station):
        lost = 0
        for low, high in self.lost[station]:
            realign_end = high
            loss_end = self.held.get((station, low), high - REALIGN)
            clean = slot + LATENCY < low or slot - 32 > realign_end
            surely = slot - 32 >= low + LOSS_DETECT and slot + 160 <= loss_end
            if not (clean or surely):
                raise CaseError("seed at %d is ambiguous against the loss of link %d" % (slot, station))
            lost |= int(surely)
        return lost

    # ---- schedule -----------------------------------------------------------------
    def near_edge(self, arrival, station):
        for seed in self.seeds:
            regs = seed["state"].regs
            if abs(arrival - seed["slot"] + regs.window_pre) < EDGE_MARGIN:
                return True
            late = seed["slot"] + regs.window_post
            if late - EDGE_MARGIN < arrival < late + LATE_SLACK + EDGE_MARGIN:
                return True
        return any(low <= arrival <= high for low, high in self.quiet[station])

    def schedule(self, station):
        hits = sorted(self.hits[station], key=lambda hit: hit[0])
        hits = [hit for hit in hits if hit[0] < self.crossings - 40]
        while True:
            placed = self.links[station].schedule([(hit[0], hit[1]) for hit in hits])
            bad = [index for index, (_, _, arrival) in enumerate(placed) if self.near_edge(arrival, station)]
            if not bad:
                break
            for index in bad:
                if hits[index][2] is not None and not self.quiet_road_hit(station, hits[index]):
                    raise CaseError("road hit of seed %d on link %d arrives at %d, near a window edge"
                                    % (hits[index][2], station, placed[index][2]))
            hits = [hit for index, hit in enumerate(hits) if index not in set(bad)]
        self.hits[station] = hits
        return placed

    def quiet_road_hit(self, station, hit):
        # A road hit near a window edge or in a mute is dropped only when its
        # seed expects no candidate or has lost that station.
        seed = self.seeds[hit[2]]
        slot = seed["slot"]
        return seed["broken"] or not self.candidate_expected(slot) or self.station_lost(slot, station) == 1

    def break_words(self, station, placed, symbols):
        """Apply the hit lane errors, return the indices of the words dropped and the errors.

        A lane drops its framing at a bad character until the next comma, so
        the words sent directly behind a broken word or a broken comma are
        dropped with it and counted.
        """
        behind = {}
        for lane in range(2):
            order = sorted((start, index) for index, (word_lane, start, _) in enumerate(placed) if word_lane == lane)
            for (start, index), (following, other) in zip(order, order[1:]):
                if following == start + 4:
                    behind[index] = other
        in_chain = set(behind.values())

        dropped, positions = set(), [[], []]
        for slot, lane, character, followed in sorted(self.hit_errors[station]):
            choices = [index for index, (word_lane, _, arrival) in enumerate(placed)
                       if word_lane == lane and arrival >= slot and index not in dropped]
            if followed:
                choices = [index for index in choices if index in behind and index not in in_chain]
                offsets = [character]
            else:
                offsets = [(character + step) % 4 for step in range(4)]
            if not choices:
                raise CaseError("no word on link %d lane %d after slot %d" % (station, lane, slot))

            # Some code groups have no single flip that meets the rule, so the
            # next character of the word, or the next word, is taken.
            for index, offset in [(index, offset) for index in choices[:4] for offset in offsets]:
                position = placed[index][1] + offset
                try:
                    symbols[lane][position] = bit_error(symbols[lane], position)
                except CaseError:
                    continue
                positions[lane].append(position)
                while index is not None:
                    dropped.add(index)
                    index = behind.get(index)
                break
            else:
                raise CaseError("no word on link %d lane %d after slot %d takes an error" % (station, lane, slot))
        for first, data in self.comma_errors[station]:
            lane_zero = {start: index for index, (word_lane, start, _) in enumerate(placed) if word_lane == 0}
            blocks = [first + 4 * index for index in range(16)] + [first + 65 + 4 * index for index in range(16)]
            if (sorted(start for start in lane_zero if first - 5 < start < first + 133) != blocks
                    or not any(word_lane == 1 and start == first + 62 for word_lane, start, _ in placed)):
                raise CaseError("link %d lane 0 does not carry two full blocks from link slot %d" % (station, first))
            position = first + 64
            if data:
                symbols[0][position] = data_error(symbols[0], position)[0]
                positions[0].append(position + 1)
            else:
                symbols[0][position] = bit_error(symbols[0], position)
                positions[0].append(position)
            dropped |= {lane_zero[start] for start in blocks[16:]}

        for lane in range(2):
            lane_positions = sorted(positions[lane])
            if any(later - earlier < ERROR_SPACING for earlier, later in zip(lane_positions, lane_positions[1:])):
                raise CaseError("errors on link %d lane %d closer than %d characters" % (station, lane, ERROR_SPACING))
        return dropped, len(positions[0]) + len(positions[1])

    # ---- expected results ---------------------------------------------------------
    def seed_result(self, seed, arrivals, state):
        slot = seed["slot"]
        regs = state.regs
        window = (slot - regs.window_pre, slot + regs.window_post)
        station_hits = []
        for station in range(3):
            chosen = [(arrival, hit[1]) for hit, arrival in zip(self.hits[station], arrivals[station])
                      if window[0] <= arrival <= window[1]]
            station_hits.append([word for _, word in sorted(chosen, key=lambda item: item[0])])
        lost = [self.station_lost(slot, station) for station in range(3)]
        segments, _, data, roads = process_seed(seed["id"], seed["region"], seed["fields"], self.stamp(slot, regs),
                                                station_hits, lost, int(self.counter_invalid(slot)),
                                                tables=state.tables, regs=regs)
        return segments, data, roads, lost

    def expected(self, arrivals):
        candidates, segment_lines = [], []
        unseen = [write for write in self.writes if write["check"]]
        for index, seed in enumerate(self.seeds):
            slot = seed["slot"]
            if seed["broken"] or not self.candidate_expected(slot):
                continue
            segments, data, roads, lost = self.seed_result(seed, arrivals, seed["state"])

            # The writes at one slot must change the first candidate that sees them.
            seen = {write["slot"] for write in unseen if write["slot"] + write["settle"] <= slot - SEED_LEAD}
            for write_slot in sorted(seen):
                state = self.settings(slot, SEED_LEAD, LATENCY, "seed", skip=write_slot)
                if self.seed_result(seed, arrivals, state)[1] == data:
                    raise CaseError("the write at %d leaves the candidate of the seed at %d unchanged"
                                    % (write_slot, slot))
                unseen = [write for write in unseen if write["slot"] != write_slot]

            self.stored.append(StoredSeed(slot, seed["id"], seed["region"], seed["mc"],
                                          int(self.counter_invalid(slot)), tuple(segments)))
            for station in range(3):
                if roads[station][1] > ROAD_HITS:
                    if not self.overflow:
                        raise CaseError("seed %d station %d has %d matched hits" % (index, station, roads[station][1]))
                    self.overflows[station] += 1
            line = "%d %s" % (slot + LATENCY, " ".join("%02X" % byte for byte in data))
            candidates.append(line + " cut" if self.written_outcome(slot) == "cut" else line)
            for station, segment in enumerate(segments):
                segment_lines.append("%d %d %d %d %d %d %d %d %d %d %d %d" % (
                    slot + LATENCY, station, segment.valid, segment.angle, segment.offset, segment.fit_hits,
                    segment.peak_count, segment.column, segment.bin, segment.overflow, roads[station][1],
                    lost[station]))
        if unseen:
            raise CaseError("no seed with a candidate follows the write at %d" % unseen[0]["slot"])
        return candidates, segment_lines

    def trim_matched(self):
        """Drop background hits that would push a road past 48 matched hits."""
        for station in range(3):
            for seed in self.seeds:
                state = seed["state"]
                matched = [hit for hit in self.hits[station]
                           if seed["slot"] - 40 <= hit[0] <= seed["slot"] + 170
                           and calibrate(hit[1], seed["fields"][station], seed["mc"], station,
                                         state.tables, state.regs) is not None]
                extra = len(matched) - ROAD_HITS + 2
                for hit in [hit for hit in matched if hit[2] is None][:max(extra, 0)]:
                    self.hits[station].remove(hit)

    def counters(self, candidates, dropped, violations):
        """Counter values at the end of the case, None where the model cannot fix one."""
        values = dict.fromkeys(COUNTERS.values(), 0)
        if any(self.lost) or self.events or self.reset_writes:
            raise CaseError("counters are modelled only without resets and link losses")
        good = [seed for seed in self.seeds if not seed["broken"]]
        values["SEEDS_RECEIVED"] = len(good)
        values["SEEDS_CRC_ERRORS"] = sum(seed["broken"] == "crc" for seed in self.seeds)
        values["SEEDS_MALFORMED"] = len(self.seeds) - len(good) - values["SEEDS_CRC_ERRORS"]
        values["SEEDS_COUNTER_INVALID"] = sum(self.counter_invalid(seed["slot"]) for seed in good)
        values["CANDIDATES_SENT"] = len(candidates)
        values["ACCEPTS_RECEIVED"] = len(set(self.accepts) - self.broken_accepts)
        if self.readout_model:
            values["ACCEPTS_QUEUE_FULL"] = self.readout_model.queue_full
            values["ACCEPTS_LOST_RESET"] = self.readout_model.lost_reset
            values["EVENTS_OVERWRITTEN"] = sum(record.words[0] >> 28 == 1 and (record.words[1] >> 24) & FLAG_OVERWRITTEN
                                               != 0 for record in self.records)
            values["RECORDS_SENT"] = len(self.records)
        # A character turned into data is invalid, and the disparity error
        # behind it is one violation, as a code violation would have been.
        values["TIMING_VIOLATIONS"] = len(self.lane_errors["timing"]) + len(self.broken_accepts)
        values["TIMING_INVALID"] = sum(lane == "timing" for lane, _ in self.data_errors)
        values["SEED_VIOLATIONS"] = len(self.lane_errors["seed"]) + values["SEEDS_MALFORMED"]
        for station in range(3):
            values["LINK_VIOLATIONS_%d" % station] = violations[station]
            values["HITS_DROPPED_%d" % station] = len(dropped[station]) + sum(
                (hit[1] >> 22) & 0x7F >= 72 for hit in self.hits[station])
            values["ROAD_OVERFLOWS_%d" % station] = self.overflows[station]
        for action in self.host:
            if action.get("verdict") in RECEIVE_COUNTERS:
                values[RECEIVE_COUNTERS[action["verdict"]]] += 1
            elif action.get("verdict") == "request":
                values["REQUESTS_DROPPED"] += 1

        # The frame that carries a read is itself counted within the 2 µs
        # before the read, so RX_FRAMES has no exact value.
        values["RX_FRAMES"] = None
        values["TX_FRAMES"] = None
        return values

    # ---- files --------------------------------------------------------------------
    def write(self, directory):
        self.registers_landed()
        self.host.sort(key=lambda action: action["slot"])
        for seed in self.seeds:
            state = self.settings(seed["slot"], SEED_LEAD, LATENCY, "seed")
            mc = (self.stamp(seed["slot"], state.regs) - state.regs.seed_latency) % state.regs.orbit
            if state.regs != seed["state"].regs or mc != seed["mc"]:
                raise CaseError("a register write follows the seed at %d that it changes" % seed["slot"])
            seed["state"] = state
        self.trim_matched()
        arrivals, lanes, dropped, violations = [], [], [], []
        for station in range(3):
            self.schedule(station)
            ready_words = [(hit[0], hit[1]) for hit in self.hits[station]]
            symbols, arrival = self.links[station].lanes(ready_words, self.crossings)
            broken, errors = self.break_words(station, self.links[station].schedule(ready_words), symbols)

            # A slow link has fewer slots than the stimulus, and the testbench
            # wants a symbol for every crossing, so the lanes go on in idles.
            for lane in symbols:
                encoder = Encoder()
                for symbol in lane:
                    encoder.positive = disparity_after(symbol, encoder.positive)
                lane += [encoder.encode(K_COMMA, True) for _ in range(self.crossings - len(lane))]
            self.hits[station] = [hit for index, hit in enumerate(self.hits[station]) if index not in broken]
            arrivals.append([slot for index, slot in enumerate(arrival) if index not in broken])
            lanes.append(symbols)
            dropped.append(broken)
            violations.append(errors)
        candidates, segment_lines = self.expected(arrivals)
        frames = self.readout_frames(arrivals) if self.readout else None

        # timing link
        timing = idle_lane(self.crossings)
        commands = {}
        for slot in self.bcrs:
            commands[slot] = commands.get(slot, 0) | BCR
        for slot in self.accepts:
            commands[slot] = commands.get(slot, 0) | ACCEPT
        for slot in self.ecrs:
            commands[slot] = commands.get(slot, 0) | ECR
        # sent while the timing lane searches, so never taken
        for slot, command in self.unaligned_commands.items():
            if slot in commands:
                raise CaseError("the command at %d sent during the search shares its character" % slot)
            commands[slot] = command
        for slot, command in commands.items():
            timing[slot] = (timing_character(command), False)
        timing_symbols = encode_lane(timing)
        for slot in sorted(self.broken_accepts):
            if commands[slot] != ACCEPT:
                raise CaseError("the broken accept at %d shares its character with a BCR" % slot)
            if ("timing", slot) in self.data_errors and slot + 1 in commands:
                raise CaseError("the accept at %d turned into data needs an idle behind it" % slot)
        busy = sorted(commands) + [seed["slot"] for seed in self.seeds]
        for slot in self.lane_errors["timing"]:
            if any(abs(slot - other) < ERROR_CLEARANCE for other in busy):
                raise CaseError("timing lane error at %d is near a command or a seed" % slot)

        # A character turned into data is taken first where its bits 2:0
        # would have read as a BCR at a receiver of release 1.0. An accept
        # turned into data also keeps bits 4:3 zero where it can, so that only
        # the compare of the two copies rejects it.
        for slot in sorted(self.lane_errors["timing"] + list(self.broken_accepts)):
            if ("timing", slot) in self.data_errors:
                if slot in self.broken_accepts:
                    prefer = lambda byte: (byte & 0x18 != 0, 1 - (byte & 1))
                else:
                    prefer = lambda byte: 1 - (byte & 1)
                timing_symbols[slot] = data_error(timing_symbols, slot, prefer)[0]
            else:
                timing_symbols[slot] = bit_error(timing_symbols, slot)

        # seed link
        seed_characters = idle_lane(self.crossings)
        lead = self.seed_lead()
        for seed in self.seeds:
            for offset, character in enumerate(seed_frame(seed["id"], seed["region"], seed["fields"])):
                seed_characters[seed["slot"] - lead + offset] = character
        seed_symbols = encode_lane(seed_characters)
        for slot in self.lane_errors["seed"]:
            if any(-ERROR_CLEARANCE < slot - seed["slot"] < SEED_FRAME + ERROR_CLEARANCE for seed in self.seeds):
                raise CaseError("seed lane error at %d is near a seed frame" % slot)
        errors = self.lane_errors["seed"] + [seed["slot"] + SEED_ERROR_CHARACTER
                                             for seed in self.seeds if seed["broken"]]
        substituted = {seed["slot"] + SEED_ERROR_CHARACTER for seed in self.seeds if seed["broken"] == "crc"}
        for slot in sorted(errors):
            if slot in substituted:
                seed_symbols[slot] = substitution(seed_symbols, slot)
            elif ("seed", slot) in self.data_errors:
                seed_symbols[slot] = data_error(seed_symbols, slot)[0]
            else:
                seed_symbols[slot] = bit_error(seed_symbols, slot)
        for lane, slots in (("timing", self.lane_errors["timing"] + list(self.broken_accepts)), ("seed", errors)):
            slots = sorted(slots)
            if any(later - earlier < ERROR_SPACING for earlier, later in zip(slots, slots[1:])):
                raise CaseError("errors on the %s lane closer than %d characters" % (lane, ERROR_SPACING))

        # host script and counter reads
        host_lines = []
        clears = [action["slot"] for action in self.host if action["kind"] == "write"
                  and action["address"] == ADDRESS["COUNTER_CLEAR"]]
        if clears:
            counted = self.accepts + [seed["slot"] for seed in self.seeds] + errors + self.lane_errors["timing"]
            counted += [error[0] for station in range(3) for error in self.hit_errors[station]]
            counted += [hit[0] for station in range(3) for hit in self.hits[station] if (hit[1] >> 22) & 0x7F >= 72]
            if min(counted) < clears[-1] + CLEAR_LEAD:
                raise CaseError("traffic at %d may come before the counter clear at %d" % (min(counted), clears[-1]))
        if self.host:
            values = {}
            reads = [action["slot"] for action in self.host
                     if action["kind"] == "read" and action.get("values") is None]
            if reads:
                values = self.counters(candidates, dropped, violations)
                busy = [int(line.split()[0]) + 10 for line in candidates] + [record.end[1] for record in self.records]
                busy += [hit[0] + 8 for station in range(3) for hit in self.hits[station]
                         if (hit[1] >> 22) & 0x7F >= 72]
                busy += [slot + 8 for slots in self.lane_errors.values() for slot in slots]
                busy += [action["slot"] + 40 for action in self.host
                         if action["kind"] not in ("write", "table", "read")]
                if reads[0] < max(busy) + COUNTER_SETTLE + EDGE_MARGIN:
                    raise CaseError("counters are read at %d, before the last event at %.0f has settled"
                                    % (reads[0], max(busy)))
                for earlier, action in zip(self.host, self.host[1:]):
                    if (action["kind"] == "read" and action["address"] <= 0x012E < action["address"] + action["count"]
                            and action["slot"] < earlier["slot"] + READ_SPACING):
                        raise CaseError("TX_FRAMES is read within %d slots of the host line before it" % READ_SPACING)
            last = self.host[-1]["slot"]
            requests = sum(action["slot"] == last for action in self.host)
            end = self.script_end() if self.shared_wire else last + REQUEST_SLOTS * requests
            if end + SCRIPT_TAIL > self.crossings:
                raise CaseError("the host script may run until %.0f, past the stimulus" % end)
            host_lines = self.script(values)

        os.makedirs(directory, exist_ok=True)
        for old in os.listdir(directory):
            os.remove(os.path.join(directory, old))

        def emit(name, lines, comment="#"):
            banner = "%s %s" % (comment, "-" * 76)
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("%s\n%s %s  generated by model/make_cases.py, do not edit\n%s\n"
                             % (banner, comment, name, banner))
                handle.write("".join(line + "\n" for line in lines))

        config = ["crossings %d" % self.crossings]
        config += ["hit_ppm %d %d" % (n, self.ppm[n]) for n in range(3)]
        config += ["hit_offset_ps %d %d" % (n, self.offsets[n]) for n in range(3)]
        config += ["seed_phase_bits %d" % self.seed_phase_bits]
        if self.relock_ps is not None:
            config += ["bunch_relock_ps %d" % self.relock_ps]
        if self.seed_skew_ps:
            config += ["seed_skew_ps %d" % self.seed_skew_ps]
        if self.bunch_data_delay_ps:
            config += ["bunch_data_delay_ps %d" % self.bunch_data_delay_ps]
        if self.bunch_stored_tap is not None:
            config += ["bunch_stored_tap %d" % self.bunch_stored_tap]
        if self.production:
            config += ["parameters production"]
        if self.bunch_return_shift_ps:
            config += ["bunch_return_shift_ps %d" % self.bunch_return_shift_ps]
        if self.timing_first_lock is not None:
            config += ["timing_first_lock %d %d %d" % self.timing_first_lock]
        if self.stored_lock_from is not None:
            config += ["bunch_stored_lock %d" % self.stored_lock_from]
        config += ["sample_window_ps %s %d" % item for item in sorted(self.sample_windows.items())]
        config += ["event %d %s" % event for event in sorted(self.events)]
        if self.readout:
            config += ["rxc_ppm %d" % self.rxc_ppm]
        config += ["register 0x%04X 0x%08X" % register for register in self.registers]
        if host_lines:
            config += ["host host.txt"]
        emit("case.cfg", config)
        if host_lines:
            emit("host.txt", host_lines)
        emit("timing.sym", ["%03x" % symbol for symbol in timing_symbols])
        emit("seed.sym", ["%03x" % symbol for symbol in seed_symbols])
        for station in range(3):
            for lane in range(2):
                emit("hit%d_lane%d.sym" % (station, lane), ["%03x" % symbol for symbol in lanes[station][lane]])
        emit("candidates.exp", candidates)
        emit("segments.exp", segment_lines)
        if frames is not None:
            emit("readout.exp", frames)
        return len(candidates), sum(len(hits) for hits in self.hits)


# ---- case list ----------------------------------------------------------------------
def standard(case, seeds, first=400, spacing=220, background=2e6, bcr=310):
    case.bcr(bcr)
    case.accepts_at_rate(100e3, bcr + 20, case.crossings - 40)
    case.background(background, bcr + 10, case.crossings - 60)
    for index in range(seeds):
        case.seed(first + spacing * index)


def basic():
    case = Case("basic", 1860)
    standard(case, 0)
    for index, slot in enumerate(range(400, 1520, 220)):
        case.seed(slot, invalid={3: (1,), 5: (0, 2)}.get(index, ()))
    return case


def worst_road():
    case = Case("worst_road", 1100, seed_phase_bits=1)
    case.bcr(310)
    for slot in (400, 600, 800):
        case.seed(slot, road_hits=ROAD_HITS)
    return case


def road_overflow():
    # Road hits 2.5 crossings apart arrive in a fixed order on either lane, so
    # the first 48 kept by the engine are the first 48 in arrival order.
    case = Case("road_overflow", 900, seed_phase_bits=3, overflow=True)
    case.bcr(310)
    for slot, road_hits in ((400, ROAD_HITS + 1), (620, ROAD_HITS + 8)):
        case.seed(slot, road_hits=road_hits)
    return case


def orbit_wrap():
    # The orbit wraps only 3,564 crossings after the BCR, so this case is the
    # longest. The hit links stay idle through the middle of the orbit.
    case = Case("orbit_wrap", 4460, seed_phase_bits=2)
    case.bcr(310)
    case.accepts_at_rate(100e3, 330, 4420)
    case.seed(400)
    for offset in (3370, 3584, 3800):
        case.seed(310 + offset)
    case.background(2e6, 320, 700)
    case.background(4e6, 310 + 3250, 4400)
    return case


def link_loss():
    case = Case("link_loss", 3000, seed_phase_bits=3)
    case.mute(1000, 1, 400)
    standard(case, 0)
    for slot in (400, 620, 1200, 2440, 2660):
        case.seed(slot)
    return case


def reset_engine():
    # At the first reset the candidate of the seed at 900 waits in the launch
    # FIFO and the seed at 1110 is still in the engines. At the second the
    # candidate of the seed at 1520 waits for launch and the seed at 1744 is
    # discarded by the seed gate. All four are counted.
    case = Case("reset_engine", 3400, seed_phase_bits=4)
    standard(case, 0)
    case.reset(1200, "engine")
    case.reset(1740, "engine")
    for slot in (400, 620, 900, 1110, 1320, 1520, 1744, 1960, 2180):
        case.seed(slot)
    case.host_read(2300, 0x0103, 1, values=[case.lost_at_engine_reset()])
    return case


def netlist_events():
    # Short enough for the gate-level run. Link 1 is lost and comes back, an
    # engine reset falls between two seeds, and two counters are read.
    case = Case("netlist_events", 2480, seed_phase_bits=2)
    standard(case, 0)
    case.mute(740, 1, 360)
    case.reset(1300, "engine")
    for slot in (400, 940, 2140):
        case.seed(slot)
    # Both seeds before the reset are taken for launch before it starts.
    case.host_read(1200, 0x0111, 1, values=[1])
    case.host_read(1400, 0x0103, 1, values=[0])
    return case


def reset_bunch():
    # The seed at 1720 is stamped while the orbit count is invalid, and the
    # BCR that validates it comes 80 crossings later, before its launch. At
    # the first reset the seed at 1000 is in the engines, and at the second
    # the candidate of the seed at 2160 waits in the launch queue while the
    # frame of the seed at 2428 is being received.
    case = Case("reset_bunch", 3700, seed_phase_bits=5)
    case.bcr(310)
    case.bcr(1800)
    case.bcr(3100)
    case.reset(1100, "bunch")
    case.reset(2440, "bunch")
    case.accepts_at_rate(100e3, 330, 3660)
    case.background(2e6, 320, 3640)
    for slot in (400, 620, 1000, 1720, 1940, 2160, 2428):
        case.seed(slot)
    case.host_read(2600, 0x0103, 1, values=[case.lost_at_bunch_reset()])
    return case


def reset_system():
    case = Case("reset_system", 1500, seed_phase_bits=6)
    standard(case, 0)
    case.reset(900, "system")
    for slot in range(400, 1200, 200):
        case.seed(slot)
    return case


def reset_link(station):
    def build():
        case = Case("reset_link%d" % station, 2500, seed_phase_bits=7 + station)
        standard(case, 0)
        case.reset(900, "link%d" % station)
        for slot in (360, 570, 1940, 2160):
            case.seed(slot)
        return case
    return build


def stopped_traffic(case):
    """BCR, accepts and hits of a stop case.

    Nothing is cleared after the start-up, so the loss counts and sticky bits
    that the case reads hold the stop alone.
    """
    case.bcr(310)
    case.accepts_at_rate(100e3, 820, case.crossings - 800)
    case.background(2e6, 320, case.crossings - 60)


def stop_link(station):
    # The forwarded clock of one link stops for 25 us under traffic. The
    # seeds at 1600 to 2040 see the station lost and those from 4120 see it
    # back. The readout is on, with the accepts whose scan may meet either
    # end of the loss left out. The host reads the status in the stop and
    # after the return.
    def build():
        case = Case("stop_link%d" % station, 5400, seed_phase_bits=2 + 3 * station)
        case.send_readout(rxc_ppm=(-60, 35, 90)[station])
        stopped_traffic(case)
        case.stop_link(1400, station, 1000)
        for slot in (2100, 2500, 4560):
            case.accept(slot)
        case.accepts_off_stops()
        for slot in (820, 1040, 1600, 1820, 2040, 4120, 4340):
            case.seed(slot)
        lost = 1 << (STATUS_LINK_LOST + station)
        case.host_read(1900, 0x0001, 2, [STATUS_RUNNING | REFERENCE_LOCKED | lost, lost])
        case.host_read(4200, 0x0001, 2, [STATUS_RUNNING | REFERENCE_LOCKED, lost])
        case.host_read(4200, COUNTER_ADDRESS["LINK_LOSSES_0"], 3, [int(n == station) for n in range(3)])
        return case
    return build


def stop_links():
    # Links 0 and 2 stop together and return apart, so the seeds at 1800 and
    # 2020 keep station 1 alone, those at 4200 and 4420 stations 0 and 1, and
    # those from 6320 all three.
    case = Case("stop_links", 7500, seed_phase_bits=6)
    stopped_traffic(case)
    case.stop_link(1400, 0, 1000)
    case.stop_link(1500, 2, 3100)
    for slot in (820, 1040, 1800, 2020, 4200, 4420, 6320, 6540):
        case.seed(slot)
    link0, link2 = 1 << STATUS_LINK_LOST, 1 << (STATUS_LINK_LOST + 2)
    case.host_read(1900, 0x0001, 2, [STATUS_RUNNING | REFERENCE_LOCKED | link0 | link2, link0 | link2])
    case.host_read(4300, 0x0001, 2, [STATUS_RUNNING | REFERENCE_LOCKED | link2, link0 | link2])
    case.host_read(6300, 0x0001, 2, [STATUS_RUNNING | REFERENCE_LOCKED, link0 | link2])
    case.host_read(6300, COUNTER_ADDRESS["LINK_LOSSES_0"], 3, [1, 0, 1])
    return case


def stale_votes():
    case = Case("stale_votes", 3320)
    standard(case, 0)
    case.reset(1800, "engine")
    for index in range(6):
        case.seed(400 + 210 * index)
    for index in range(6):
        case.seed(1920 + 210 * index, efficiency=0.6)
    return case


def bcr_after_reset():
    # The BCR comes in the first crossing after an engine reset ends, so the
    # seeds after it are stamped on the new orbit count.
    case = Case("bcr_after_reset", 1900, seed_phase_bits=3)
    case.bcr(310)
    case.bcr(1004)
    case.reset(1000, "engine")
    case.accepts_at_rate(100e3, 330, 1860)
    case.background(2e6, 320, 1840)
    for slot in (400, 620, 820, 1120, 1340, 1560):
        case.seed(slot)
    return case


def seed_phase():
    case = Case("seed_phase", 1860, seed_phase_bits=9)
    standard(case, 6)
    return case


# ---- seeds in the crossing of a BCR -----------------------------------------------
# The seeds at 400, 901 and 1300 start their SOF a phase of bits after the
# first bit of a BCR while the orbit count is invalid, at start-up for lack
# of a BCR and twice after a write of ORBIT, and the seed at 680 is stamped on
# the invalid count. A crossing is 2.5 gearing words, so character
# boundaries alternate between two bit positions of a word, and 901 lies on
# the other kind of crossing than 400 and 1300. A SOF up to 3 bits behind its
# BCR can then complete in the same gearing word, and one 4 bits behind never
# does. At phase 0 the BCR one orbit after 1300 finds the count valid and
# carries a seed too.
def bcr_seed(phase):
    def build():
        bcrs = [400, 901, 1300] + ([1300 + REGS.orbit] if phase == 0 else [])
        case = Case("bcr_seed%d" % phase, bcrs[-1] + 1500, seed_phase_bits=phase)
        for slot in bcrs:
            case.bcr(slot)
        case.host_write(450, ADDRESS["ORBIT"], REGS.orbit, check=False)
        case.host_write(960, ADDRESS["ORBIT"], REGS.orbit, check=False)
        case.background(2e6, 410, case.crossings - 60)
        for slot in sorted(bcrs + [680]):
            case.seed(slot)
        read_counters(case, bcrs[-1] + 420, ((0x0100, 6),))
        return case
    return build


# ---- frames cut by a reset ----------------------------------------------------------
# Twelve seeds, every second one with an engine reset set through
# RESET_CONTROL and cleared 3 us later. The set write leaves the host 47 to 17
# crossings (1.175 to 0.425 us) before the candidate is due at the pins, in
# steps of 6, and its request is taken 40 slots later. The first reset comes
# before the launch, the next two cut the frame on the wire and the last
# three come after its EOF. The seed after each reset follows the bank clear.
# A bunch gearing reset then cuts the frame of the seed at 6280, and the seed
# at 7400 follows the BCR after the realignment. The seed counters are read
# after each part.
def reset_cut():
    case = Case("reset_cut", 9000, seed_phase_bits=5)
    case.bcr(310)
    case.bcr(7350)
    case.background(2e6, 320, case.crossings - 60)
    slot = 400
    for ahead in range(47, 16, -6):
        case.seed(slot)
        case.seed(slot + 380)
        case.reset_write(slot + 380 + LATENCY - ahead, "engine")
        slot += 980
    case.seed(6280)
    case.reset_write(6280 + 324 - RESET_REACH, "bunch")
    case.seed(7400)

    names = [COUNTERS[0x0100 + offset] for offset in range(6)] + ["FIFO_WRITES_DROPPED_3", "FIFO_WRITES_DROPPED_4"]
    for read in (6200, 7800):
        values = case.written_counts(read)
        case.host_read(read, 0x0100, 6, [values[name] for name in names[:6]])
        case.host_read(read, 0x0123, 2, [values[name] for name in names[6:]])
    return case


# ---- seed skew against the tap correction -------------------------------------
# Both bunch pairs reach the pins 550 ps after the bunch clock, so their bit
# edges sit at tap 78. The timing lane keeps its stored tap 24. The seed eye
# is closed to taps 79 to 118, so the seed lane centres on tap 98 and samples
# one bit earlier than the timing lane at the same edge. Only the tap
# correction (74 taps, one bit) stamps these seeds in the crossing of their
# pins.
SKEW_DATA_DELAY_PS = 550
SKEW_SEED_WINDOW_PS = 1500


# The full search of the seed lane ends near crossing 1100, so the seeds
# start at 1320.
def skewed(case):
    case.bunch_data_delay_ps = SKEW_DATA_DELAY_PS
    case.sample_windows["seed"] = SKEW_SEED_WINDOW_PS
    standard(case, 5, first=1320)
    return case


def seed_skew_late():
    # The seed pair lags the timing pair by one bit, so a SOF sent 8 bits into
    # a crossing reaches the pins in its last bit.
    return skewed(Case("seed_skew_late", 2600, seed_phase_bits=8, seed_skew_ps=BIT_PS))


def seed_skew_early():
    # The seed pair leads the timing pair by one bit, so a SOF sent at the
    # start of a crossing reaches the pins in the last bit of the one before.
    return skewed(Case("seed_skew_early", 2600, seed_phase_bits=0, seed_skew_ps=-BIT_PS))


def clock_phase():
    # Links 0 and 1 run at the ends of the allowed range.
    case = Case("clock_phase", 1800, ppm=(100, -100, 57), offsets=(3170, 11230, 19990), seed_phase_bits=7)
    standard(case, 6, background=8e6)
    return case


# ---- candidate SOF against the timing grid -------------------------------------
# Both bunch pairs reach the pins the given phase after the bunch clock, and
# the candidate SOF must still start in the first bit of crossing stamp + 320
# of the timing grid. The bunch lanes keep the configured tap 24 where no
# stored tap is given. A stored tap that puts the bit edge inside the sample
# window fails its trial, so the lanes lock after a full search (tap 24 at
# 1,147 ps is the last phase before the search's centre tap wraps to the top
# of the delay line). A small stored tap has the lanes sample on the edge
# clock edge before the one that the search would take. No phase is a
# multiple of 25 ps, so no tap puts a bit edge in the time step of an edge
# clock edge, where the sampling model leaves the bit to the simulator. On
# tap 24 the bit edges at 2,107 ps and 3,007 ps are sampled on the same edge
# clock edge, and their SOFs must leave one bit apart.
SOF_PHASES = (
    # phase ps, stored tap, seed_phase_bits
    (68,   None, 1),
    (508,  None, 9),
    (707,  68,   6),
    (1147, 50,   4),
    (1415, None, 0),
    (1643, None, 7),
    (2074, 8,    3),
    (2107, None, 2),
    (2310, 0,    5),
    (3007, None, 8),
)
SEARCH_SEEDS = 1320


def sof_phase(phase, stored_tap, seed_phase_bits):
    def build():
        first = 400 if stored_tap is None or stored_tap < 24 else SEARCH_SEEDS
        case = Case("sof_phase_%d" % phase, first + 800, seed_phase_bits=seed_phase_bits)
        case.bunch_data_delay_ps = phase
        case.bunch_stored_tap = stored_tap
        standard(case, 3, first=first, bcr=first - 90)
        return case
    return build


# ---- launch after a lock on the stored tap ----------------------------------------
# The production build searches every lane in full at configuration, with
# both bunch pairs the given phase after the bunch clock, and the timing lane
# must lock on the listed tap and eye. After three seeds the bunch clock stops
# for 800 crossings and comes back shifted (positive later) while every pair
# keeps its timing, as after a change of the timing cable. Both bunch lanes
# must then lock on their stored taps, and every SOF must still start in the
# first bit of its crossing. The last bunch lane of these cases locks 4,025
# crossings after the links start and 1,405 after the return, so the BCRs at
# SEARCH_DONE and RETURN_RESUME keep at least 255 crossings in hand.
SOF_RETURNS = (
    # phase ps, shift at the return ps, tap, low edge, high edge, seed_phase_bits
    (4628, -450, 62, 17, 108, 3),
    (9621, -475, 63, 17, 109, 6),
    (5625, 725, 34, 0, 69, 1),
    (2528, 150, 46, 0, 92, 8),
)
SEARCH_DONE = 4400
RETURN_STOP = 800
RETURN_RESUME = 1650
RETURN_SPACING = 230


def sof_return(phase, shift, tap, low, high, seed_phase_bits):
    def build():
        first = SEARCH_DONE + 100
        stop = first + 2 * RETURN_SPACING + LATENCY + 60
        back = stop + RETURN_STOP
        again = back + RETURN_RESUME + 100
        case = Case("sof_return_%d" % phase, again + 2 * RETURN_SPACING + LATENCY + 40,
                    seed_phase_bits=seed_phase_bits)
        case.production = True
        case.bunch_data_delay_ps = phase
        case.bunch_return_shift_ps = shift
        case.timing_first_lock = (tap, low, high)
        case.stored_lock_from = stop
        case.bcr(SEARCH_DONE)
        case.bcr(back + RETURN_RESUME + 10)
        case.stop_bunch(stop, RETURN_STOP, resume_after=RETURN_RESUME)
        case.background(2e6, SEARCH_DONE + 10, case.crossings - 60)
        for start in (first, again):
            for index in range(3):
                case.seed(start + RETURN_SPACING * index)
        return case
    return build


# The ordinary build configures tap 24 in both bunch lanes, which passes at
# 1,147 ps, so neither lane searches and the launch learns of the eye only
# from the trials after the stored one. The seeds start where those of the
# searching sof_phase cases do, which leaves room for those trials.
def sof_stored():
    case = Case("sof_stored_1147", SEARCH_SEEDS + 800, seed_phase_bits=4)
    case.bunch_data_delay_ps = 1147
    case.stored_lock_from = 0
    standard(case, 3, first=SEARCH_SEEDS, spacing=RETURN_SPACING, bcr=SEARCH_SEEDS - 90)
    return case


# ---- readout cases ------------------------------------------------------------------
def window_around(seed_slot, offset, latency=400, seed_latency=40):
    """Accept slot whose window holds the seed's muon crossing at the given offset."""
    return seed_slot - seed_latency - offset + latency


def segment_select():
    # Seeds 220 apart. The windows hold a muon crossing at their first and
    # last crossing, stop one crossing short of it, or start one after it.
    case = Case("segment_select", 2150, seed_phase_bits=8)
    case.send_readout(rxc_ppm=-60)
    case.bcr(310)
    case.background(2e6, 320, 2090)
    for slot in (600, 820, 1040, 1260):
        case.seed(slot)
    for seed_slot, offset in ((600, 0), (600, 31), (820, -1), (820, 32), (1040, 12), (1260, 31)):
        case.accept(window_around(seed_slot, offset))
    return case


def queue_full():
    # With no accept latency the head waits 409 crossings. The accept at 600
    # and fifteen more from 700 fill the queue, twenty in consecutive
    # crossings form one run, and the accept at 1060 comes between the first
    # two builds and starts a second run.
    case = Case("queue_full", 2900, seed_phase_bits=2)
    case.send_readout(rxc_ppm=45, accept_latency=0)
    case.bcr(310)
    case.background(2e6, 320, 2840)
    for slot in (560, 1300, 1700):
        case.seed(slot)
    case.accept(600)
    for slot in range(700, 735):
        case.accept(slot)
    for slot in (1060, 1700, 1950):
        case.accept(slot)
    return case


def accept_burst():
    # Sixteen accepts in consecutive crossings all hold the muon crossing of
    # one full road. Every record is sent before the history wraps.
    case = Case("accept_burst", 4400, seed_phase_bits=4)
    case.send_readout(rxc_ppm=-95)
    case.bcr(310)
    case.background(8e6, 320, 560)
    case.background(8e6, 900, 4340)
    case.seed(700, road_hits=ROAD_HITS)
    first = window_around(700, 15)
    for slot in range(first, first + 16):
        case.accept(slot)
    return case


def readout_rate():
    # Accepts at about 100 kHz, each window holding the muon crossing of a
    # full road, over 4 M background hits/s.
    case = Case("readout_rate", 4450, seed_phase_bits=6)
    case.send_readout(rxc_ppm=80)
    case.bcr(310)
    slot = 560
    for _ in range(8):
        case.seed(slot, road_hits=ROAD_HITS)
        case.accept(window_around(slot, int(case.rng.integers(0, 24))))
        slot += 300 + int(case.rng.integers(0, 200))
    case.background(4e6, 320, 4390)
    return case


def history_overwrite():
    # Seven accepts at slot 600 without accept latency come ahead of one at
    # 820, which follows a write of 400 and so has the earliest window. With
    # a seed latency of 3,500 the builds start near slot 4,470, and the last
    # event waits for the seven records before it to be sent. The hit stream
    # stops at slot 5,630, when the history has taken 2,048 words and a few
    # more since the last window began, but fewer since the other seven.
    case = Case("history_overwrite", 7250, seed_phase_bits=1)
    case.send_readout(rxc_ppm=-30, accept_latency=0, seed_latency=3500)
    case.bcr(310)
    for slot in range(600, 607):
        case.accept(slot)
    case.host_write(620, ADDRESS["ACCEPT_LATENCY"], 400, check=False)
    case.accept(820)
    case.stream(380, HISTORY_STOP, [(420, 452, 540, 600), (606, 632, 612, 780)])
    case.seed(6800)
    return case


def readout_interleave():
    # Full roads 220 to 320 crossings apart, each with an accept whose window
    # starts near its muon crossing, keep the readout source busy most of the
    # time. A host reads BOARD_ID and the readout registers in turn all the
    # while. The transmitter serves the readout and the responses round robin
    # at frame boundaries ("Board Interface", section 1.4), so the order
    # between the two streams is free and each is compared in its own order.
    case = Case("readout_interleave", 7000, seed_phase_bits=2)
    case.send_readout(rxc_ppm=35)
    case.shared_wire = True
    case.bcr(310)
    slot = 400
    while slot < 4900:
        case.seed(slot, road_hits=ROAD_HITS)
        case.accept(window_around(slot, int(case.rng.integers(0, 4))))
        slot += 220 + int(case.rng.integers(0, 100))
    case.background(2e6, 320, 6900)

    written = dict(case.registers)
    readout_words = [written.get(address, regproto.REGISTERS[address].reset) for address in range(0x0033, 0x0037)]
    for index, slot in enumerate(range(600, 4400, 200)):
        if index % 2:
            case.host_read(slot, 0x0033, 4, readout_words)
        else:
            case.host_read(slot, 0x0000, 1, [regproto.REGISTERS[0x0000].reset])
    return case


def bunch_stop():
    # The bunch clock stops for 100 us from slot 2000. The BCR of the next
    # orbit, at 3874, falls in the stop, so the seeds after the engines are
    # back are stamped on an invalid count until the BCR at 7438. The
    # bunch gearing reset of the stop restarts the event numbers at 0.
    case = Case("bunch_stop", 9000, seed_phase_bits=8)
    case.send_readout(rxc_ppm=-25)
    for orbit in range(3):
        case.bcr(310 + orbit * REGS.orbit)
    case.stop_bunch(2000, 4000)
    case.background(2e6, 320, 8940)

    # before the stop, in flight at it, in the stop, before the resume
    for slot in (400, 620, 840, 1060, 1280, 1500, 1800, 3000, 4500, 6020):
        case.seed(slot)
    for seed_slot, offset in ((620, 5), (840, 20), (1060, 12)):
        case.accept(window_around(seed_slot, offset))
    case.accepts_at_rate(100e3, 900, 1550)

    # invalid count, then valid from the BCR at 7438
    for slot in (6880, 7080, 7280, 7500, 7720, 7940, 8160):
        case.seed(slot)
    for seed_slot, offset in ((7500, 8), (7720, 30), (7940, 0), (8160, 17)):
        case.accept(window_around(seed_slot, offset))
    case.accepts_at_rate(100e3, 7460, 8500)
    return case


def bunch_late_lock():
    # The bunch clock stops for 25 us from slot 1500, and after its return
    # the PLL model takes 6 us to pull in, past the late-lock limit of the
    # testbench. The resume status record carries flags 7 and 0, and the
    # seeds before the BCR at 3874 are stamped on an invalid count. The
    # accepts after the stop are numbered from 0 again. The host reads
    # VERSION and the loss and late-lock counters at the end.
    case = Case("bunch_late_lock", 6600, seed_phase_bits=3)
    case.send_readout(rxc_ppm=48)
    for orbit in range(2):
        case.bcr(310 + orbit * REGS.orbit)
    case.stop_bunch(1500, 1000, relock_ps=6000000)
    case.background(2e6, 320, 5000)

    for slot in (400, 620, 840, 1060, 3600, 3820, 4040, 4260, 4480):
        case.seed(slot)
    for seed_slot, offset in ((400, 7), (620, 21), (4040, 3), (4260, 14), (4480, 28)):
        case.accept(window_around(seed_slot, offset))

    case.host_read(5300, 0x0006, 1, [VERSION])
    case.host_read(5380, COUNTER_ADDRESS["BUNCH_CLOCK_LOSSES"], 1, [1])
    case.host_read(5460, COUNTER_ADDRESS["BUNCH_LOCK_LATE"], 1, [1])
    return case


def lane_eye():
    # Every lane locks once on its stored tap, and the lanes of link 1 again
    # after its reset. The host reads each lane's report and lock count.
    case = Case("lane_eye", 3300, seed_phase_bits=2)
    standard(case, 0)
    case.reset(900, "link1")
    for slot in (360, 570, 1940):
        case.seed(slot)
    locks = [1] * LANES
    locks[2] = locks[3] = 2
    case.host_read(2100, 0x0140, LANES, [lane_eye_word(STORED_TAP)] * LANES)
    case.host_read(2100, 0x0148, LANES, locks)
    return case


def search_eye(skew_ps, phase_bits, step=16, taps=128, window_ps=150, tap_ps=25):
    """Centre and edges that a full search of the seed lane finds, or None for a pass on the stored tap.

    The bunch edge clock samples at every bit boundary of the timing
    characters, and the DDR input model gives a random bit where the delayed
    line changed less than window_ps before an edge, so a trial there fails.
    A trial that keeps the framing of a passing trial before it also fails
    when the delay between them carried the line across an edge, because
    every bit then moves by one sample.
    """
    delay = [phase_bits * BIT_PS + skew_ps + tap * tap_ps for tap in range(taps)]
    if any(late % BIT_PS in (0, BIT_PS - window_ps) for late in delay):
        raise CaseError("a skew of %d ps puts a tap on the edge of the sampling window" % skew_ps)

    state = {"held": None}

    def trial(tap, loadn=False):
        held = None if loadn else state["held"]
        passed = delay[tap] % BIT_PS < BIT_PS - window_ps
        passed = passed and (held is None or delay[held] // BIT_PS == delay[tap] // BIT_PS)
        state["held"] = tap if passed else None
        return passed

    if trial(STORED_TAP, loadn=True):
        return None
    best, run = [], []
    for tap in range(0, taps, step):
        run = run + [tap] if trial(tap, loadn=tap == 0) else []
        if len(run) > len(best):
            best = list(run)
    first, last = best[0], best[-1]
    low, position = first, list(range(0, taps, step))[-1]
    if first > 0:
        for tap in range(first - step + 1, first):
            position = tap
            if trial(tap, loadn=tap == first - step + 1):
                low = tap
                break
    limit = min(last + step - 1, taps - 1)
    high = limit
    for tap in range(last + 1, limit + 1):
        if not trial(tap, loadn=tap == last + 1 and position > last + 1):
            high = tap - 1
            break
    return (low + high) // 2, low, high


def seed_lane_search():
    # The seed pair leads the timing pair by 640 ps, which puts the stored
    # tap in the sampling window of the DDR input model, so the seed lane
    # makes a full search and reports fresh edges. The other lanes lock on
    # the stored tap. The seeds wait until the search is surely done.
    case = Case("seed_lane_search", 3300, seed_phase_bits=2, seed_skew_ps=-640)
    case.bcr(310)
    case.accepts_at_rate(100e3, 330, 3260)
    case.background(2e6, 320, 3240)
    for slot in (1300, 1520, 1740):
        case.seed(slot)
    centre, low, high = search_eye(case.seed_skew_ps, case.seed_phase_bits)
    reports = [lane_eye_word(STORED_TAP)] * LANES
    reports[6] = lane_eye_word(centre, low, high, stale=False)
    case.host_read(2100, 0x0140, LANES, reports)
    case.host_read(2100, 0x0148, LANES, [1] * LANES)
    return case


def reference_drop():
    # The lock output of the local reference PLL falls for 10 us. STATUS is
    # read before, during and after the drop, and the sticky bit and the loss
    # count after it. The drop sets the only sticky bit since the start-up.
    case = Case("reference_drop", 2800, seed_phase_bits=1)
    standard(case, 3, first=400, spacing=300)
    case.events.append((1000, "drop reference 400"))
    case.host_read(800, ADDRESS["STATUS"], 1, [STATUS_RUNNING | REFERENCE_LOCKED])
    case.host_read(1200, ADDRESS["STATUS"], 1, [STATUS_RUNNING])
    case.host_read(1600, ADDRESS["STATUS"], 2, [STATUS_RUNNING | REFERENCE_LOCKED, REFERENCE_LOCKED])
    case.host_read(1600, COUNTER_ADDRESS["REFERENCE_LOCK_LOSSES"], 1, [1])
    return case


# ---- errors, counters and writes under traffic --------------------------------------
def read_counters(case, slot, blocks):
    for address, count in blocks:
        case.host_read(slot, address, count)


def bit_errors():
    # Three words on every link lose a character, among them road hits of the
    # seeds at 600 and 1320. The seed frame at 1080 and the accept at 1450 are
    # hit, and idle characters on both bunch lanes. Lane 0 of every link then
    # loses a word with another directly behind it, and the comma before
    # another such pair, and each time both words are dropped.
    case = Case("bit_errors", 4000, seed_phase_bits=5)
    case.send_readout(rxc_ppm=-72)
    case.bcr(310)
    case.background(4e6, 320, 3000)
    for index, slot in enumerate(range(600, 2300, 240)):
        case.seed(slot, broken=index == 2)
    for seed_slot, offset in ((600, 10), (840, 20), (1320, 6), (1560, 12), (2040, 25)):
        case.accept(window_around(seed_slot, offset))
    case.accept(1450, broken=True)
    for station in range(3):
        case.hit_error(station, 0, 700 + 40 * station, station)
        case.hit_error(station, 1, 1330 + 10 * station, 3 - station)
        case.hit_error(station, 0, 1900 + 20 * station, 1)
        case.word_pair(station, 2330 + 10 * station)
        case.hit_error(station, 0, 2320 + 10 * station, 1 + station, followed=True)
        case.word_pair(station, 2650 + 10 * station)
        case.hit_error(station, 0, 2640 + 10 * station, -1, followed=True)
    case.lane_error("timing", 1050)
    case.lane_error("timing", 1760)
    case.lane_error("seed", 1500)
    read_counters(case, 2760, ((0x0100, 13), (0x0114, 3), (0x0118, 3)))
    return case


def link_checks():
    # The accept at 1450 and an idle at 1050 are turned into data characters,
    # which are invalid, and an idle at 1900 takes a code violation. The
    # seed frame at 1080 has two bits of one character flipped into another
    # data character, which only its CRC catches, and the frame at 1560 a
    # code violation. An idle of the seed lane is turned into data at 1950.
    case = Case("link_checks", 4300, seed_phase_bits=6)
    case.send_readout(rxc_ppm=38)
    case.bcr(310)
    case.background(2e6, 320, 3000)
    for index, slot in enumerate(range(600, 2300, 240)):
        case.seed(slot, broken={2: "crc", 4: True}.get(index, False))
    for seed_slot, offset in ((600, 10), (840, 20), (1320, 6), (1800, 12), (2040, 25)):
        case.accept(window_around(seed_slot, offset))
    case.accept(1450, broken="data")
    case.lane_error("timing", 1050, data=True)
    case.lane_error("timing", 1900)
    case.lane_error("seed", 1950, data=True)
    read_counters(case, 3000, ((0x0100, 16), (0x0114, 3), (0x0118, 3)))
    return case


def comma_errors():
    # Lane 0 of every link sends two full blocks with one comma between
    # them, twice. The first comma takes a code violation and the second is
    # turned into a data character, and each time the 16 words behind it are
    # dropped while the lane stays locked. Idles of the timing and seed lanes
    # take a violation and a flip into data. The sticky status and
    # LINK_LOSSES_n are read at the end without a clear since the start-up.
    case = Case("comma_errors", 4200, seed_phase_bits=4)
    case.bcr(310)
    case.background(2e6, 320, 3200)
    for slot in (400, 2000, 2220, 2440):
        case.seed(slot)
    for station in range(3):
        case.block_pair(station, 800 + 40 * station)
        case.block_pair(station, 1300 + 40 * station, data=True)
    case.lane_error("timing", 900)
    case.lane_error("timing", 1400, data=True)
    case.lane_error("seed", 950)
    case.lane_error("seed", 1450, data=True)
    read_counters(case, 2880, ((0x0100, 16), (0x0110, 3), (0x0114, 3), (0x0118, 3)))
    case.host_read(2960, ADDRESS["STATUS"], 2, [STATUS_RUNNING | REFERENCE_LOCKED, 0])
    return case


def counters():
    # Every counter that the model fixes is read back. The trigger traffic
    # waits until the counter clear is surely done, the host's frames come
    # before the first readout frame or where no response is due, and the
    # write of ORBIT follows the last frame of the queue-full burst.
    case = Case("counters", 6300, seed_phase_bits=7, overflow=True)
    case.send_readout(rxc_ppm=66, accept_latency=0)
    case.bcr(310)
    case.bcr(4100)
    case.host_write(330, ADDRESS["COUNTER_CLEAR"], 1, check=False)
    case.background(2e6, 320, 5000)

    # replies before the first record
    host = HOST_IP
    case.host_frame(560, arp_request(host_mac(host), host, BOARD_IP))
    case.host_frame(560, ping_request(host_mac(host), host, BOARD_MAC, BOARD_IP, 0x0101, 1, bytes(range(24))))

    # seeds, one broken, one over a full road, one stamped on an invalid count
    case.host_write(3500, ADDRESS["ORBIT"], REGS.orbit, check=False)
    for slot, kind in ((1000, None), (1220, "overflow"), (1440, "broken"), (1660, None), (1880, None),
                       (2320, None), (2920, None), (3140, None), (3800, None), (4300, None)):
        case.seed(slot, road_hits=ROAD_HITS + 3 if kind == "overflow" else None, broken=kind == "broken")

    # sixteen accepts fill the queue, five more form a run
    case.accept(1000)
    for slot in range(1040, 1060):
        case.accept(slot)
    case.accept(3820)
    case.accept(1780, broken=True)

    # link and lane errors, tubes above 71
    for station in range(3):
        case.hit_error(station, 0, 1300 + 30 * station, station)
        case.hit_error(station, 1, 2100 + 30 * station, 2)
        case.wide_tube(1500 + 30 * station, station)
    case.lane_error("timing", 2500)
    case.lane_error("seed", 2150)

    # frames the board drops and counts
    query = regproto.encode_request("query", 50, 0)
    good = request_frame(query, host_mac(host), host, HOST_PORT, BOARD_MAC, BOARD_IP)
    version = request_frame(b"\x02" + query[1:], host_mac(host), host, HOST_PORT, BOARD_MAC, BOARD_IP)
    short = request_frame(query[:12], host_mac(host), host, HOST_PORT, BOARD_MAC, BOARD_IP)
    foreign = request_frame(query, host_mac(host), host, HOST_PORT, 0x020000000002, BOARD_IP)
    other_port = good[:36] + struct.pack(">H", 50011) + good[38:]
    checksum = good[:24] + bytes([good[24] ^ 0x01]) + good[25:]
    ethertype = ethernet(BOARD_MAC, host_mac(host), 0x88B5, bytes(range(46)))
    runt = good[:58] + fcs(good[:58])
    for frame, kind in ((good, "frame_badfcs"), (runt, "frame_raw"), (foreign, "frame"), (other_port, "frame"),
                        (checksum, "frame"), (ethertype, "frame"),
                        (arp_request(host_mac(host), host, 0x0A000003), "frame"),
                        (version, "frame"), (short, "frame")):
        case.host_frame(1600, frame, kind)

    read_counters(case, 4740, ((0x0129, 7), (0x0100, 13), (0x0110, 3), (0x0114, 3), (0x0118, 3), (0x011C, 3),
                               (0x0120, 7)))
    return case


def table_write():
    # Each write comes 320 crossings after a seed, and the seed after it uses
    # the entry written. A longer write leaves a longer gap, because every
    # word may take up to the timeout of its access. Each entry is picked so
    # that the change reaches the candidate, from the hits as they are ready,
    # and the check of the expected results confirms the pick.
    case = Case("table_write", 4700, seed_phase_bits=0)
    case.bcr(310)
    case.accepts_at_rate(100e3, 330, 4660)
    case.background(2e6, 320, 4640)
    slots = [400, 1000, 1700, 2400, 3250, 3850]
    for slot in slots:
        case.seed(slot)
    defaults = default_tables()

    def candidate(index, tables=defaults):
        seed = case.seeds[index]
        window = [[word for ready, word, _ in sorted(case.hits[station])
                   if seed["slot"] - 28 <= ready <= seed["slot"] + 156] for station in range(3)]
        return process_seed(seed["id"], seed["region"], seed["fields"], case.orbit(seed["slot"]), window,
                            tables=tables)[1:3]

    def pick(index, station, change):
        """The first road hit whose table entry, changed, alters the candidate."""
        seed = case.seeds[index]
        for hit in case.hits[station]:
            if hit[2] != index or calibrate(hit[1], seed["fields"][station], seed["mc"], station) is None:
                continue
            entry = ((hit[1] >> 29) << 7) | ((hit[1] >> 22) & 0x7F)
            time = 32 * ((((hit[1] >> 10) & 0xFFF) - seed["mc"]) % REGS.orbit) + ((hit[1] >> 5) & 31)
            time -= defaults.t0[station][entry]
            tables = copy.deepcopy(defaults)
            address, words = change(tables, entry, time)
            if candidate(index, tables)[1] != candidate(index)[1]:
                return address, words
        raise CaseError("no table entry of seed %d station %d changes its candidate" % (index, station))

    def t0(tables, entry, time):
        tables.t0[0][entry] = min(tables.t0[0][entry] + 60, 1023)
        return 0x1000 + entry, [tables.t0[0][entry]]

    def radii(tables, entry, time):
        tables.rt[1][time:time + 2] = [min(radius + 60, 4095) for radius in tables.rt[1][time:time + 2]]
        return 0x2400 + time, tables.rt[1][time:time + 2]

    def position(tables, entry, time):
        x, y = tables.pos[2][entry]
        tables.pos[2][entry] = (x + 240, y)
        return 0x3800 + 2 * entry, [x + 240, y & 0x1FFFF]

    for slot, index, station, change in ((slots[0], 1, 0, t0), (slots[1], 2, 1, radii), (slots[2], 3, 2, position)):
        address, words = pick(index, station, change)
        case.host_write(slot + 320, address, words, table=True)

    # seed geometry of the middle station's slope
    slope = abs(decode_station_field(case.seeds[4]["fields"][1]).slope)
    words = [defaults.seed_cos[slope], defaults.seed_sin[slope] & 0x3FFFF,
             min(defaults.seed_sec[slope] + 9000, 0x3FFFF), (defaults.seed_ang[slope] + 3000) & 0xFFFFF]
    case.host_write(slots[3] + 320, 0x4000 + 4 * slope, words, table=True)

    # the momentum entry of the last seed
    last = candidate(5)[0]
    q = min(max(last.measurement >> REGS.shift[last.pair], -64), 63) + 64
    index = (last.pair << 10) | (case.seeds[5]["region"] << 7) | q
    case.host_write(slots[4] + 320, 0x5000 + index, defaults.momentum[index] ^ 0xFF5, table=True)
    return case


def register_change():
    # Each write lands between two seeds 600 crossings apart. The accepts
    # come 10 crossings after each seed, so their records are sent before the
    # next write.
    case = Case("register_change", 5800, seed_phase_bits=4)
    case.send_readout(rxc_ppm=-41)
    case.bcr(310)
    case.background(2e6, 320, 5640)
    slots = list(range(800, 5100, 600))
    writes = (("SEED_LATENCY", 52, False), ("WINDOW", (150 << 16) | 48, True), ("Z0_1", 240800, True),
              ("SHIFT", 0x000089A9, True), ("ROAD_WIDTH", 1600, True), ("PEAK", (40 << 16) | 5, True),
              ("ACCEPT_LATENCY", 360, False))
    for slot, (name, value, check) in zip(slots, writes):
        case.host_write(slot + 320, ADDRESS[name], value, check=check)
    for slot in slots:
        case.seed(slot)
    for slot in slots[1:]:
        case.accept(slot + 10)
    return case


# ---- seed angle and seed latency ------------------------------------------------------
def straight_seed(case, slot, lines):
    """A seed whose track runs exactly along its seed line in every station of lines.

    lines gives the (xs, slope) of each valid station, and the other stations
    are not valid.
    """
    angle, x0, fields = [0.0] * 3, [0.0] * 3, [0] * 3
    for station, (xs, slope) in lines.items():
        angle[station] = math.atan(slope / 1024)
        x0[station] = xs / generator.LSB_PER_MM
        fields[station] = encode_station_field(1, xs, slope)
    track = generator.Track(1, 0.0, tuple(angle), tuple(x0))
    invalid = [station for station in range(3) if station not in lines]
    case.seed(slot, invalid=invalid, track=track, fields=fields, efficiency=1.0)


def steep_slopes():
    # Two-station seeds with slopes above 592, whose ANG of 524,911 urad or
    # more needs the 21st bit, of both signs and all three pair codes. The
    # seeds at 840 and 1060 put one station on either side of that boundary,
    # and the one at 1280 has both at or below it.
    case = Case("steep_slopes", 1720, seed_phase_bits=5)
    case.bcr(310)
    case.background(2e6, 320, 1660)
    straight_seed(case, 400, {0: (150000, 580), 1: (153000, 600)})
    straight_seed(case, 620, {1: (160000, -580), 2: (170000, -600)})
    straight_seed(case, 840, {0: (145000, 592), 2: (150000, 593)})
    straight_seed(case, 1060, {0: (165000, -593), 1: (160000, -592)})
    straight_seed(case, 1280, {1: (150000, 560), 2: (155000, 592)})
    return case


def latency_wrap():
    # SEED_LATENCY above ORBIT, 4,000 from the register lines and 4,095 from
    # the write at 1070. The seed at 745 has muon crossing 3,563, so its hits
    # cross the orbit end, the one at 1340 is stamped past the reduced
    # latency, and the one at 2031 exactly on it. The BCR at 1500 brings the
    # stamps back below SEED_LATENCY - ORBIT.
    case = Case("latency_wrap", 2460, seed_phase_bits=3)
    case.register(ADDRESS["SEED_LATENCY"], 4000)
    case.bcr(310)
    case.bcr(1500)
    case.background(2e6, 320, 2400)
    case.host_write(1070, ADDRESS["SEED_LATENCY"], 4095)
    for slot in (400, 745, 1340, 1560, 1800, 2031):
        case.seed(slot)
    return case


def latency_short_orbit():
    # The shortest orbit with SEED_LATENCY 4,095, three orbits and 1,023
    # crossings, so the muon crossing is one after the stamp. The seed at
    # 1310 has its hits across the orbit end, and the one at 1560 is stamped
    # after the orbit count has wrapped by itself.
    case = Case("latency_short_orbit", 1990, seed_phase_bits=7)
    case.register(ADDRESS["ORBIT"], 1024)
    case.register(ADDRESS["SEED_LATENCY"], 4095)
    case.bcr(310)
    case.background(2e6, 320, 1930)
    for slot in (500, 720, 1000, 1310, 1560):
        case.seed(slot)
    return case


def full_rate():
    # Every link carries a word in every 2.5-crossing slot (16 M hits/s) from
    # slot 360 on, with no gap at any window edge, so the history write
    # pointer of every station moves through every window end. Roads hold 48
    # hits, seeds come alternately 200 and 333 crossings apart (150 kHz) and
    # accepts at 100 kHz. The long runs build on this module, so their case
    # class is imported here.
    from make_long_runs import LongCase

    case = LongCase("full_rate", 4000, seed_phase_bits=6)
    case.send_readout(rxc_ppm=-25)
    case.bcr(310)
    case.seeds_from(600, 3300)
    case.accepts_between(620, 3600)
    case.traffic(360, 3700)
    return case


CASES = {
    "basic": basic, "worst_road": worst_road, "road_overflow": road_overflow, "orbit_wrap": orbit_wrap, "link_loss": link_loss,
    "reset_engine": reset_engine, "reset_bunch": reset_bunch, "reset_system": reset_system,
    "reset_link0": reset_link(0), "reset_link1": reset_link(1), "reset_link2": reset_link(2),
    "stop_link0": stop_link(0), "stop_link1": stop_link(1), "stop_link2": stop_link(2), "stop_links": stop_links,
    "stale_votes": stale_votes, "bcr_after_reset": bcr_after_reset, "seed_phase": seed_phase,
    "bcr_seed0": bcr_seed(0), "bcr_seed1": bcr_seed(1), "bcr_seed2": bcr_seed(2), "bcr_seed3": bcr_seed(3),
    "bcr_seed4": bcr_seed(4),
    "reset_cut": reset_cut,
    "seed_skew_late": seed_skew_late, "seed_skew_early": seed_skew_early,
    "clock_phase": clock_phase, "segment_select": segment_select, "queue_full": queue_full,
    "accept_burst": accept_burst, "readout_rate": readout_rate, "history_overwrite": history_overwrite,
    "bit_errors": bit_errors, "link_checks": link_checks, "comma_errors": comma_errors, "counters": counters,
    "table_write": table_write, "register_change": register_change,
    "readout_interleave": readout_interleave, "bunch_stop": bunch_stop, "bunch_late_lock": bunch_late_lock,
    "full_rate": full_rate, "lane_eye": lane_eye, "reference_drop": reference_drop,
    "seed_lane_search": seed_lane_search, "netlist_events": netlist_events,
    "steep_slopes": steep_slopes, "latency_wrap": latency_wrap, "latency_short_orbit": latency_short_orbit,
}
CASES.update({"sof_phase_%d" % phase: sof_phase(phase, tap, bits) for phase, tap, bits in SOF_PHASES})
CASES.update({"sof_return_%d" % item[0]: sof_return(*item) for item in SOF_RETURNS})
CASES["sof_stored_1147"] = sof_stored


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all when omitted")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()

    # tube mask and occupancy cases
    from cases_tubes import CASES as TUBE_CASES
    cases = dict(CASES, **TUBE_CASES)

    # start-up status, timing search and road edge cases
    from cases_status import CASES as STATUS_CASES
    cases.update(STATUS_CASES)

    for name in args.names or sorted(cases):
        if name not in cases:
            sys.exit("unknown case %s" % name)
        case = cases[name]()
        candidates, hits = case.write(os.path.join(args.out, name))
        print("%-16s %5d crossings %3d seeds %3d candidates %5d hits" % (
            name, case.crossings, len(case.seeds), candidates, hits))


if __name__ == "__main__":
    main()
