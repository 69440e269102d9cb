# ----------------------------------------------------------------------------
# test_cases.py  Independent check of the top-level test cases
# ----------------------------------------------------------------------------
import copy
import dataclasses
import math
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from smt.datapath import LATENCY, ROAD_HITS, Registers, calibrate, muon_crossing, process_seed  # noqa: E402
from smt.link import K_COMMA, K_EOF, K_SOF, Encoder, decode_table  # noqa: E402
from smt.tables import default_tables, signed  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
OWN_CASES = sorted(name for name in os.listdir(CASES) if name not in ("regproto", "flash")
                   and not name.startswith("net_")) if os.path.isdir(CASES) else []
ORBIT = 3564
TABLE = decode_table()
COMMAS = ("0011111", "1100000")

# ---- writes under traffic and counters ------------------------------------------
SETTLE = 200
WORD_SETTLE = 82
SEED_LEAD = 64
STOP_RESUME = 800
CLOCK_RETURN = 680
RELOCK_PS = 1000000
# A muted timing lane takes no command until TIMING_SEARCH slots after the
# mute, and is surely aligned again TIMING_ALIGNED slots after it.
TIMING_SEARCH = 50
TIMING_ALIGNED = 80
# A reset written to RESET_CONTROL is taken 40 slots after its at line. The
# transmitter loads a candidate's first and last characters 317 and 328
# crossings after the seed's SOF, and the frame is at the pins from 320 to
# 332. No request comes within 2 slots of these bounds.
RESET_REACH = 40
SOF_LOAD = 317
EOF_LOAD = 328
FRAME_SEEN = 321
FRAME_END = 332
LOAD_MARGIN = 2
COUNTER_NAMES = {0x0100: "SEEDS_RECEIVED", 0x0101: "SEEDS_MALFORMED", 0x0102: "SEEDS_COUNTER_INVALID",
                 0x0103: "SEEDS_LOST_RESET", 0x0104: "CANDIDATES_SENT", 0x0106: "ACCEPTS_RECEIVED", 0x010B: "TIMING_VIOLATIONS",
                 0x010C: "SEED_VIOLATIONS", 0x010E: "TIMING_INVALID", 0x010F: "SEEDS_CRC_ERRORS"}
for _station in range(3):
    COUNTER_NAMES[0x0114 + _station] = "LINK_VIOLATIONS_%d" % _station
    COUNTER_NAMES[0x0118 + _station] = "HITS_DROPPED_%d" % _station
    COUNTER_NAMES[0x011C + _station] = "ROAD_OVERFLOWS_%d" % _station


class CaseFault(Exception):
    pass


# ---- file readers -----------------------------------------------------------------
def data_lines(path):
    if not os.path.isfile(path):
        raise CaseFault("missing %s" % path)
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def read_config(directory):
    config = {"ppm": [0, 0, 0], "offset": [0, 0, 0], "phase": 0, "skew": 0, "events": [], "seed_latency": 40,
              "orbit": ORBIT, "host": None, "relock_ps": RELOCK_PS}
    for fields in data_lines(os.path.join(directory, "case.cfg")):
        if fields[0] == "crossings" and len(fields) == 2:
            config["crossings"] = int(fields[1])
        elif fields[0] == "hit_ppm" and len(fields) == 3:
            config["ppm"][int(fields[1])] = float(fields[2])
        elif fields[0] == "hit_offset_ps" and len(fields) == 3:
            config["offset"][int(fields[1])] = float(fields[2])
        elif fields[0] == "seed_phase_bits" and len(fields) == 2 and 0 <= int(fields[1]) <= 9:
            config["phase"] = int(fields[1])
        elif fields[0] == "seed_skew_ps" and len(fields) == 2:
            config["skew"] = int(fields[1])
        elif fields[0] == "event" and fields[2] == "reset" and len(fields) == 4:
            config["events"].append((int(fields[1]), "reset", fields[3], 4))
        elif fields[0] == "event" and fields[2] == "mute" and len(fields) == 5:
            config["events"].append((int(fields[1]), "mute", fields[3], int(fields[4])))
        elif fields[0] == "event" and fields[2] == "stop" and len(fields) == 5 \
                and fields[3] in ("bunch", "link0", "link1", "link2"):
            config["events"].append((int(fields[1]), "stop", fields[3], int(fields[4])))
        elif fields[0] == "event" and fields[2:4] == ["drop", "reference"] and len(fields) == 5:
            config["events"].append((int(fields[1]), "drop", "reference", int(fields[4])))
        elif fields[0] == "register" and len(fields) == 3:
            if int(fields[1], 0) == 0x0010:
                config["orbit"] = int(fields[2], 0) & 0xFFF
            elif int(fields[1], 0) == 0x0011:
                config["seed_latency"] = int(fields[2], 0) & 0xFFF
        elif fields[0] == "host" and len(fields) == 2:
            config["host"] = fields[1]
        elif fields[0] == "rxc_ppm" and len(fields) == 2:
            pass
        elif fields[0] == "bunch_relock_ps" and len(fields) == 2 and int(fields[1]) > RELOCK_PS:
            config["relock_ps"] = int(fields[1])
        elif fields[0] == "bunch_data_delay_ps" and len(fields) == 2 and 0 <= int(fields[1]) < 25000:
            pass
        elif fields[0] == "bunch_stored_tap" and len(fields) == 2 and 0 <= int(fields[1]) <= 127:
            pass
        elif fields[0] == "sample_window_ps" and len(fields) == 3 and fields[1] in ("timing", "seed"):
            pass
        elif fields[0] == "bunch_return_shift_ps" and len(fields) == 2 and -12500 < int(fields[1]) < 12500:
            pass
        elif fields[0] == "parameters" and fields[1:] == ["production"]:
            pass
        elif fields[0] == "timing_first_lock" and len(fields) == 4:
            pass
        elif fields[0] == "bunch_stored_lock" and len(fields) == 2 and int(fields[1]) >= 0:
            pass
        else:
            raise CaseFault("unparsed case.cfg line: %s" % " ".join(fields))
    if "crossings" not in config:
        raise CaseFault("case.cfg has no crossings")
    return config


def read_host(directory, name):
    """Writes with the slot of their at line, and reads with the values expected."""
    writes, reads = [], []
    if name is None:
        return writes, reads
    slot = 0
    lines = data_lines(os.path.join(directory, name))
    for index, fields in enumerate(lines):
        if fields[0] == "at":
            slot = int(fields[1])
        elif fields[0] == "send" and fields[2] in ("write", "table"):
            writes.append((slot, fields[2], int(fields[5], 0), [int(word, 0) for word in fields[6:]]))
        elif fields[0] == "send" and fields[2] == "read":
            answer = lines[index + 1] if index + 1 < len(lines) else []
            if answer[:2] != ["expect", fields[1]] or answer[3] != "ok":
                raise CaseFault("read at slot %d has no ok response after it" % slot)
            reads.append((slot, int(fields[5], 0), [int(word, 0) for word in answer[7:]]))
    return writes, reads


def read_symbols(path, count):
    symbols = []
    for fields in data_lines(path):
        if len(fields) != 1 or len(fields[0]) != 3:
            raise CaseFault("%s: bad symbol line %r" % (path, fields))
        symbols.append(int(fields[0], 16))
    if len(symbols) != count:
        raise CaseFault("%s: %d symbols, expected %d" % (path, len(symbols), count))
    return symbols


def disparity_after(symbol, positive):
    for block, half, negative_form, positive_form in ((symbol & 0x3F, 3, 0x07, 0x38), (symbol >> 6, 2, 0x3, 0xC)):
        ones = bin(block).count("1")
        if ones != half:
            positive = ones > half
        elif block in (negative_form, positive_form):
            positive = block == positive_form
    return positive


def decode_strict(symbols, name):
    """Characters of a symbol stream, None for a code violation or a disparity error.

    A bad group leaves the disparity as its own sub-blocks set it.
    """
    positive = False
    characters = []
    for symbol in symbols:
        if symbol in TABLE:
            byte, control = TABLE[symbol]
            encoder = Encoder()
            encoder.positive = positive
            if encoder.encode(byte, control) == symbol:
                positive = encoder.positive
                characters.append((byte, control))
                continue
        positive = disparity_after(symbol, positive)
        characters.append(None)
    return characters


def crc16(data):
    value = 0xFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((value >> 15) ^ (byte >> bit)) & 1
            value = ((value << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
    return value


def timing_command(character):
    """Command bits of a good timing data character, 0 when it is invalid."""
    if character is None or character[1]:
        return 0
    command = character[0] & 7
    return command if character[0] == (command << 5) | command else 0


def decode_aligned(symbols):
    """Characters by comma alignment on the bit stream, with the slot of each first bit."""
    stream = "".join(str((symbol >> index) & 1) for symbol in symbols for index in range(10))
    characters = []
    position = stream.find(COMMAS[0])
    while position >= 0 and position + 10 <= len(stream):
        group = stream[position:position + 10]
        symbol = int(group[::-1], 2)
        characters.append((position // 10, TABLE.get(symbol)))
        following = [stream.find(comma, position + 1, position + 17) for comma in COMMAS]
        following = [index for index in following if index >= 0 and (index - position) % 10]
        position = min(following) if following else position + 10
    return characters


# ---- link contents -----------------------------------------------------------------
def hit_words(characters, name):
    """Complete words with their slot, and the count of words lost to violations.

    After a violation the lane drops its framing until the next comma. It
    counts on in the grid of four characters, with the violation taken as a
    data character, and counts the group holding the violation, unless a
    comma follows it directly, and every later group that it completes.
    """
    words, partial, since_comma, broken, dropping = [], [], 0, 0, False
    for slot, character in enumerate(characters):
        if character is not None and character[1]:
            if character[0] != K_COMMA or (partial and not dropping):
                raise CaseFault("%s slot %d: control character inside a word" % (name, slot))
            # A comma turned into data is framed as a word start, and the
            # disparity error behind it makes the lane drop to the next comma.
            if dropping and None in partial and partial != [None]:
                broken += 1
            partial, since_comma, dropping = [], 0, False
            continue
        partial.append(None if character is None else character[0])
        dropping = dropping or character is None
        if len(partial) == 4:
            since_comma += 1
            if since_comma > 16 and not dropping:
                raise CaseFault("%s slot %d: more than 16 words without a comma" % (name, slot))
            if dropping:
                broken += 1
            else:
                words.append((slot, (partial[0] << 24) | (partial[1] << 16) | (partial[2] << 8) | partial[3]))
            partial = []
    return words, broken


def seed_frames(symbols):
    """Good frames with their slot, and the counts of frames broken by a violation and by their CRC."""
    frames, current, broken, crc_errors = [], None, 0, 0
    for slot, character in decode_aligned(symbols):
        if character == (K_SOF, True):
            if current:
                raise CaseFault("seed frame at %d has no EOF" % current[0])
            current = (slot, [])
        elif character == (K_EOF, True) and current:
            if current[1] is None:
                broken += 1
            elif len(current[1]) != 16:
                raise CaseFault("seed frame at %d has %d characters" % (current[0], len(current[1])))
            elif crc16(current[1]):
                crc_errors += 1
            else:
                frames.append((current[0], current[1][:14]))
            current = None
        elif current and character is None:
            current = (current[0], None)
        elif current and not character[1]:
            if current[1] is not None:
                current[1].append(character[0])
        elif current:
            raise CaseFault("seed frame at %d broken" % current[0])
    return frames, broken, crc_errors


# ---- registers and tables ----------------------------------------------------------
def apply_write(regs, tables, address, words):
    regs = dataclasses.replace(regs, road_y=list(regs.road_y), z0=list(regs.z0), shift=list(regs.shift))
    if address >= 0x1000:
        tables = copy.deepcopy(tables)
    staged = []
    for offset, value in enumerate(words):
        target = address + offset
        if target == 0x0011:
            regs.seed_latency = value & 0xFFF
        elif target == 0x0012:
            regs.window_pre, regs.window_post = value & 0xFF, (value >> 16) & 0x1FF
        elif target == 0x0013:
            regs.road_width = value & 0xFFFF
        elif target == 0x0014:
            regs.peak_min, regs.fit_window = value & 0x7F, (value >> 16) & 0x1FF
        elif 0x0018 <= target <= 0x001F:
            regs.road_y[target - 0x0018] = signed(value, 17)
        elif 0x0020 <= target <= 0x0022:
            regs.z0[target - 0x0020] = value & 0x1FFFFF
        elif target == 0x0023:
            regs.shift = [(value >> (4 * pair)) & 0xF for pair in range(4)]
        elif 0x1000 <= target < 0x4000:
            station, local = (target >> 12) - 1, target & 0xFFF
            if local < 0x400:
                tables.t0[station][local] = value & 0x3FF
            elif local < 0x800:
                tables.rt[station][local - 0x400] = value & 0xFFF
            elif local % 2 == 0:
                staged = [value]
            else:
                tables.pos[station][(local - 0x800) // 2] = (staged[0] & 0x7FFFF, signed(value, 17))
        elif 0x4000 <= target < 0x5000:
            staged = [value] if target % 4 == 0 else staged + [value]
            if target % 4 == 3:
                slope = (target - 0x4000) // 4
                tables.seed_cos[slope], tables.seed_sin[slope] = staged[0] & 0x3FFFF, signed(staged[1], 18)
                tables.seed_sec[slope], tables.seed_ang[slope] = staged[2] & 0x3FFFF, staged[3] & 0xFFFFF
        elif 0x5000 <= target < 0x6000:
            tables.momentum[target - 0x5000] = value & 0xFFF
        elif 0x6E00 <= target < 0x6F80:
            station, local = divmod(target - 0x6E00, 0x80)
            for bit in range(8):
                tables.mask[station][(local // 16) * 128 + 8 * (local % 16) + bit] = (value >> bit) & 1
        elif target not in (0x0002, 0x0003, 0x0005, 0x0010, 0x0015, 0x0016):
            raise CaseFault("write of 0x%04X under traffic has no rule" % target)
    regs.z0, regs.shift = tuple(regs.z0), tuple(regs.shift)
    return regs, tables


def seed_settings(writes, slot, seed_latency, orbit=ORBIT):
    regs, tables = Registers(orbit=orbit, seed_latency=seed_latency), default_tables()
    for at, _, address, words in writes:
        if at + SETTLE + WORD_SETTLE * (len(words) - 1) <= slot - SEED_LEAD:
            regs, tables = apply_write(regs, tables, address, words)
        elif at < slot + LATENCY and address not in (0x0002, 0x0003, 0x0005, 0x0010, 0x0015, 0x0016):
            raise CaseFault("seed at %d may see the old or the new contents written at %d" % (slot, at))
    return regs, tables


def written_resets(writes, bcrs):
    """Engine and bunch gearing resets held through RESET_CONTROL, as (start, end, domain)."""
    resets, held = [], {}
    for slot, _, address, words in writes:
        if address != 0x0003:
            continue
        for bit, domain in ((0, "engine"), (1, "bunch")):
            if words[0] >> bit & 1 and domain not in held:
                held[domain] = slot + RESET_REACH
            elif not words[0] >> bit & 1 and domain in held:
                resets.append((held.pop(domain), slot + RESET_REACH, domain))
        if words[0] & ~0x3:
            raise CaseFault("RESET_CONTROL 0x%X at %d has no rule" % (words[0], slot))
    if held:
        raise CaseFault("a reset through RESET_CONTROL is never cleared")
    for start, _, domain in resets:
        if domain == "bunch" and not any(bcr > start for bcr in bcrs):
            raise CaseFault("no BCR follows the bunch reset at %d" % start)
    return resets


def written_outcome(resets, slot):
    """None when the written resets leave the seed at slot its candidate, else "cut" or "lost"."""
    outcome = None
    for start, end, domain in resets:
        lead = start - slot
        bounds = [SOF_LOAD, EOF_LOAD] if domain == "engine" else [SOF_LOAD, FRAME_SEEN, FRAME_END]
        if any(abs(lead - bound + 0.5) <= LOAD_MARGIN for bound in bounds):
            raise CaseFault("seed at %d is within %d slots of a frame bound of the reset at %d"
                            % (slot, LOAD_MARGIN, start))
        recovered = end + (88 if domain == "engine" else 600) + 10
        if lead >= (EOF_LOAD if domain == "engine" else FRAME_END) or slot >= recovered:
            continue
        if outcome or lead < 18 + 10:
            raise CaseFault("seed at %d is received too close to the reset at %d" % (slot, start))
        outcome = "cut" if SOF_LOAD <= lead and (domain == "engine" or lead >= FRAME_SEEN) else "lost"
    return outcome


# ---- whole case --------------------------------------------------------------------
def check_case(directory):
    config = read_config(directory)
    crossings = config["crossings"]
    writes, reads = read_host(directory, config["host"])
    counts = {}

    timing = decode_strict(read_symbols(os.path.join(directory, "timing.sym"), crossings), "timing")
    searching = set()
    for slot, kind, target, length in config["events"]:
        if kind == "mute" and target == "timing":
            searching.update(range(slot, slot + length + TIMING_SEARCH))
            for late in range(slot + length + TIMING_SEARCH, slot + length + TIMING_ALIGNED):
                if late < crossings and timing[late] is not None and not timing[late][1]:
                    raise CaseFault("timing character at %d may meet the lane aligned or not" % late)
    timing = [(K_COMMA, True) if slot in searching else character for slot, character in enumerate(timing)]
    commands = [timing_command(character) for character in timing]
    bcrs = [slot for slot, command in enumerate(commands) if command & 1]
    if not bcrs or bcrs[0] < 300:
        raise CaseFault("first BCR missing or before slot 300")
    counts["TIMING_VIOLATIONS"] = sum(character is None or (character[1] and character[0] != K_COMMA)
                                      for character in timing)
    counts["TIMING_INVALID"] = sum(character is not None and not character[1] and not command
                                   for character, command in zip(timing, commands))
    counts["ACCEPTS_RECEIVED"] = sum(1 for command in commands if command & 2)
    seed_symbols = read_symbols(os.path.join(directory, "seed.sym"), crossings)
    counts["SEED_VIOLATIONS"] = decode_strict(seed_symbols, "seed").count(None)
    frames, counts["SEEDS_MALFORMED"], counts["SEEDS_CRC_ERRORS"] = seed_frames(seed_symbols)

    # a seed belongs to the crossing in which its SOF starts at the pins
    shift = (config["phase"] * 2500 + config["skew"]) // 25000
    frames = [(slot + shift, data) for slot, data in frames]

    # hits by arrival bunch slot
    station_hits = []
    for station in range(3):
        period = 25000.0 * (1 - config["ppm"][station] * 1e-6)
        count = max(int(math.ceil((crossings * 25000.0 - config["offset"][station]) / period)), crossings)
        hits, violations, broken = [], 0, 0
        for lane in range(2):
            name = "hit%d_lane%d.sym" % (station, lane)
            characters = decode_strict(read_symbols(os.path.join(directory, name), count), name)
            violations += characters.count(None)
            words, lane_broken = hit_words(characters, name)
            broken += lane_broken
            for slot, word in words:
                arrival = int(math.floor((config["offset"][station] + slot * period) / 25000.0))
                hits.append((arrival, word))
        station_hits.append(sorted(hits))
        counts["LINK_VIOLATIONS_%d" % station] = violations
        counts["HITS_DROPPED_%d" % station] = broken + sum((word >> 22) & 0x7F >= 72 for _, word in hits)
        counts["ROAD_OVERFLOWS_%d" % station] = 0

    # outcome rules
    silent, invalid, unsettled, lost = [], [], [], [[], [], []]
    for slot, kind, target, length in config["events"]:
        if kind == "reset" and target == "engine":
            silent.append((slot - 330, slot + 4 + 20))
        elif kind == "reset" and target == "bunch":
            silent.append((slot - 330, slot + 4 + 600))
            invalid.append((slot, min(bcr for bcr in bcrs if bcr > slot)))
        elif kind == "stop" and target.startswith("link"):
            lost[int(target[4:])].append((slot, slot + length + CLOCK_RETURN + 1000))
        elif kind == "stop":
            back = slot + length + STOP_RESUME + -(-(config["relock_ps"] - RELOCK_PS) // 25000)
            silent.append((slot - 330, back))
            invalid.append((slot, min(bcr for bcr in bcrs if bcr > back)))
        elif target.startswith("link"):
            lost[int(target[4:])].append((slot, slot + length + 1000))
    for slot, _, address, _ in writes:
        if address == 0x0010:
            unsettled.append((slot, slot + SETTLE))
            invalid.append((slot + SETTLE, min(bcr for bcr in bcrs if bcr > slot)))
    resets = written_resets(writes, bcrs)
    for start, _, domain in resets:
        if domain == "bunch":
            invalid.append((start, min(bcr for bcr in bcrs if bcr > start)))

    # no hit may arrive in a mute or a stop of its link
    for slot, kind, target, length in config["events"]:
        for station in [int(target[4:])] if target.startswith("link") and kind in ("mute", "stop") else []:
            if any(slot - 4 <= arrival <= slot + length + 8 for arrival, _ in station_hits[station]):
                raise CaseFault("hit on link %d arrives during the %s at %d" % (station, kind, slot))

    # seeds received before a bunch reset and not yet loaded for launch, and
    # seeds not yet taken for launch at an engine reset, less the frames that
    # end while it lasts
    counts["SEEDS_LOST_RESET"] = 0
    bunch_resets = [slot for slot, kind, target, _ in config["events"] if (kind, target) == ("reset", "bunch")]
    for reset in bunch_resets:
        counts["SEEDS_LOST_RESET"] += sum(
            reset - (LATENCY - 4) < slot < reset
            and not any(other <= slot < other + 4 + 600 for other in bunch_resets) for slot, _ in frames)
    engine_resets = [slot for slot, kind, target, _ in config["events"] if (kind, target) == ("reset", "engine")]
    for reset in engine_resets:
        counts["SEEDS_LOST_RESET"] += sum(reset - (LATENCY - 4) < slot < reset + 4 + 20
                                          and not reset <= slot + 18 <= reset + 4 for slot, _ in frames)
    if any(address <= 0x0103 < address + len(values) for _, address, values in reads):
        if bunch_resets and len(bunch_resets) != len(config["events"]):
            raise CaseFault("SEEDS_LOST_RESET is read in a case with resets other than of the bunch gearing domain")
        if any(event[1:3] == ("stop", "bunch") for event in config["events"]):
            raise CaseFault("SEEDS_LOST_RESET is read in a case with a bunch clock stop")

    # seeds counted by slot, so that a read sees those before it
    seed_counts = {"SEEDS_RECEIVED": [slot for slot, _ in frames], "SEEDS_COUNTER_INVALID": [],
                   "SEEDS_LOST_RESET": [], "CANDIDATES_SENT": []}
    expected = []
    seeds = [slot for slot, _ in frames]
    if any(later - earlier < 200 for earlier, later in zip(seeds, seeds[1:])):
        raise CaseFault("seeds closer than 200 crossings")
    for slot, data in frames:
        if any(low <= slot < high for low, high in unsettled):
            raise CaseFault("seed at %d meets a write of ORBIT" % slot)
        if any(low < slot < high for low, high in silent):
            continue
        outcome = written_outcome(resets, slot)
        if outcome:
            seed_counts["SEEDS_LOST_RESET"].append(slot)
        if outcome == "lost":
            continue
        regs, tables = seed_settings(writes, slot, config["seed_latency"], config["orbit"])
        window = (slot - regs.window_pre, slot + regs.window_post)
        stamp = (slot - max(bcr for bcr in bcrs if bcr <= slot)) % regs.orbit
        counter_invalid = int(any(low <= slot < high for low, high in invalid))
        if counter_invalid:
            seed_counts["SEEDS_COUNTER_INVALID"].append(slot)
        if counter_invalid:
            stamp = regs.seed_latency
        flags = [int(any(low <= window[1] and window[0] <= high for low, high in lost[n])) for n in range(3)]
        # A hit that matches no road cannot change the candidate, wherever
        # it arrives.
        fields = [int.from_bytes(bytes(data[2 + 4 * n:6 + 4 * n]), "big") for n in range(3)]
        road = []
        for station in range(3):
            for arrival, word in station_hits[station]:
                if not (abs(arrival - window[0]) < 4 or window[1] - 4 < arrival < window[1] + 20):
                    continue
                if calibrate(word, fields[station], muon_crossing(stamp, regs), station, tables, regs) is not None:
                    raise CaseFault("road hit at %d within 4 crossings of a window edge" % arrival)
            road.append([word for arrival, word in station_hits[station] if window[0] <= arrival <= window[1]])
        segments, _, candidate, roads = process_seed(data[0], data[1] & 7, fields, stamp, road, flags,
                                                     counter_invalid, tables=tables, regs=regs)
        # The engine keeps the first 48 matched hits in arrival order, which the
        # streams fix only when no two matched hits share an arrival crossing.
        for station in range(3):
            if roads[station][1] <= ROAD_HITS:
                continue
            counts["ROAD_OVERFLOWS_%d" % station] += 1
            arrivals = [arrival for arrival, word in station_hits[station]
                        if window[0] <= arrival <= window[1]
                        and calibrate(word, fields[station], muon_crossing(stamp, regs), station, tables,
                                      regs) is not None]
            if len(set(arrivals)) != len(arrivals):
                raise CaseFault("seed at %d has more than 48 matched hits in an open order" % slot)
        expected.append([str(slot + LATENCY)] + ["%02X" % byte for byte in candidate] + ["cut"] * (outcome == "cut"))
        if not outcome:
            seed_counts["CANDIDATES_SENT"].append(slot)

    listed = data_lines(os.path.join(directory, "candidates.exp"))
    if listed != expected:
        raise CaseFault("candidates.exp differs from the streams: %s against %s" % (listed, expected))
    data_lines(os.path.join(directory, "segments.exp"))

    # counters read back that the streams fix
    if any(violations for name, violations in counts.items() if "VIOLATIONS" in name) and not reads:
        raise CaseFault("a case with code violations must read its counters back")
    for read, address, values in reads:
        for offset, value in enumerate(values):
            name = COUNTER_NAMES.get(address + offset)
            if name in seed_counts:
                count = sum(slot < read for slot in seed_counts[name])
                count += counts[name] if name == "SEEDS_LOST_RESET" else 0
            else:
                count = counts.get(name)
            if name and value != count:
                raise CaseFault("%s is read as %d, the streams give %d" % (name, value, count))
    return len(expected)


# ---- tests ---------------------------------------------------------------------------
@pytest.mark.parametrize("name", OWN_CASES)
def test_case_consistent(name):
    assert check_case(os.path.join(CASES, name)) > 0


def test_all_cases_present():
    phase_cases = tuple("sof_phase_%d" % phase for phase in (68, 508, 707, 1147, 1415, 1643, 2074, 2107, 2310, 3007))
    for name in phase_cases + ("basic", "worst_road", "orbit_wrap", "link_loss", "reset_engine", "reset_bunch", "reset_system",
                 "reset_link0", "reset_link1", "reset_link2", "stale_votes", "bcr_after_reset", "seed_phase", "road_overflow",
                 "clock_phase", "bit_errors", "counters", "table_write", "register_change", "readout_interleave",
                 "bunch_stop", "bunch_late_lock", "full_rate", "lane_eye", "reference_drop", "seed_lane_search",
                 "stop_link0", "stop_link1", "stop_link2", "stop_links", "startup_status", "timing_search",
                 "road_edges", "steep_slopes", "latency_wrap", "latency_short_orbit",
                 "bcr_seed0", "bcr_seed1", "bcr_seed2", "bcr_seed3", "bcr_seed4", "reset_cut",
                 "sof_return_4628", "sof_return_9621", "sof_return_5625", "sof_return_2528", "sof_stored_1147"):
        assert name in OWN_CASES


def test_link_clocks_differ():
    triples = set()
    for name in OWN_CASES:
        config = read_config(os.path.join(CASES, name))
        ppm = tuple(config["ppm"])
        assert all(value and -100 <= value <= 100 for value in ppm), name
        assert len(set(ppm)) == 3, name
        assert all(0 <= offset < 25000 for offset in config["offset"]), name
        assert len(set(config["offset"])) == 3, name
        triples.add(ppm)
    assert len(triples) == len(OWN_CASES)


def test_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--out", str(tmp_path)],
                   check=True, stdout=subprocess.DEVNULL)
    for name in OWN_CASES:
        for file_name in sorted(os.listdir(os.path.join(CASES, name))):
            with open(os.path.join(CASES, name, file_name)) as committed, \
                    open(os.path.join(tmp_path, name, file_name)) as fresh:
                assert committed.read() == fresh.read(), "%s/%s is stale" % (name, file_name)


def corrupt(tmp_path, file_name, change, case="basic"):
    directory = tmp_path / case
    shutil.copytree(os.path.join(CASES, case), directory)
    path = directory / file_name
    lines = path.read_text().splitlines()
    change(lines)
    path.write_text("\n".join(lines) + "\n")
    return str(directory)


def test_checker_rejects_changed_candidate(tmp_path):
    def change(lines):
        lines[-1] = lines[-1][:-2] + ("00" if not lines[-1].endswith("00") else "01")
    with pytest.raises(CaseFault):
        check_case(corrupt(tmp_path, "candidates.exp", change))


def test_checker_rejects_changed_hit_symbol(tmp_path):
    def change(lines):
        for index, line in enumerate(lines):
            if not line.startswith("#") and line not in ("0fa", "305") and index > 500:
                lines[index] = "%03x" % (int(line, 16) ^ 0x3)
                return
    with pytest.raises(CaseFault):
        check_case(corrupt(tmp_path, "hit0_lane0.sym", change))


def test_checker_rejects_short_stream(tmp_path):
    with pytest.raises(CaseFault):
        check_case(corrupt(tmp_path, "seed.sym", lambda lines: lines.pop()))


def test_checker_rejects_missing_file(tmp_path):
    directory = corrupt(tmp_path, "case.cfg", lambda lines: None)
    os.remove(os.path.join(directory, "segments.exp"))
    with pytest.raises(CaseFault):
        check_case(directory)


def test_checker_rejects_changed_counter(tmp_path):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("expect A read ok"):
                fields = line.split()
                fields[-1] = "0x%X" % (int(fields[-1], 0) + 1)
                lines[index] = " ".join(fields)
                return
    with pytest.raises(CaseFault, match="is read as"):
        check_case(corrupt(tmp_path, "host.txt", change, case="bit_errors"))


def test_checker_rejects_changed_lost_count(tmp_path):
    def change(lines):
        lines[-1] = lines[-1].replace("0x3", "0x2")
    with pytest.raises(CaseFault, match="SEEDS_LOST_RESET is read as 2"):
        check_case(corrupt(tmp_path, "host.txt", change, case="reset_bunch"))


def test_checker_rejects_unshifted_skew(tmp_path):
    def change(lines):
        lines[:] = [line for line in lines if not line.startswith("seed_skew_ps")]
    with pytest.raises(CaseFault, match="candidates.exp differs"):
        check_case(corrupt(tmp_path, "case.cfg", change, case="seed_skew_early"))


def test_checker_rejects_uncounted_words_behind(tmp_path):
    # Each link loses two pairs, so a count of the broken words alone is two short.
    def change(lines):
        fields = lines[-1].split()
        lines[-1] = " ".join(fields[:7] + ["0x%X" % (int(value, 0) - 2) for value in fields[7:]])
    with pytest.raises(CaseFault, match="HITS_DROPPED_0 is read as"):
        check_case(corrupt(tmp_path, "host.txt", change, case="bit_errors"))


def test_checker_rejects_engine_lost_count(tmp_path):
    def change(lines):
        lines[-1] = lines[-1].replace("0x4", "0x1")
    with pytest.raises(CaseFault, match="SEEDS_LOST_RESET is read as 1"):
        check_case(corrupt(tmp_path, "host.txt", change, case="reset_engine"))


def test_checker_rejects_seed_at_bcr_flagged(tmp_path):
    # The seeds in the crossing of their BCR counted as stamped on the invalid count.
    def change(lines):
        lines[-1] = lines[-1].replace("S1 S1 0x4 0x0 0x1", "S1 S1 0x4 0x0 0x4")
    with pytest.raises(CaseFault, match="SEEDS_COUNTER_INVALID is read as 4"):
        check_case(corrupt(tmp_path, "host.txt", change, case="bcr_seed1"))


def test_checker_rejects_complete_frame_for_cut(tmp_path):
    def change(lines):
        for index, line in enumerate(lines):
            if line.endswith(" cut"):
                lines[index] = line[:-4]
                return
    with pytest.raises(CaseFault, match="candidates.exp differs"):
        check_case(corrupt(tmp_path, "candidates.exp", change, case="reset_cut"))


def test_checker_rejects_cut_frames_counted_sent(tmp_path):
    # The two cut frames of the engine resets counted as sent, and not as lost.
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("expect A read ok 14 "):
                lines[index] = line.replace("0x0 0x0 0x3 0x9 0x0", "0x0 0x0 0x1 0xB 0x0")
                return
    with pytest.raises(CaseFault, match="SEEDS_LOST_RESET is read as 1"):
        check_case(corrupt(tmp_path, "host.txt", change, case="reset_cut"))


def test_generator_refuses_reset_at_frame_load():
    import make_cases
    case = make_cases.Case("load_margin", 1200)
    case.bcr(310)
    case.seed(400)
    case.reset_write(400 + make_cases.SOF_LOAD - make_cases.RESET_REACH, "engine")
    with pytest.raises(make_cases.CaseError, match="frame bound"):
        case.written_outcome(400)


def test_checker_rejects_repaired_word(tmp_path):
    # A hit word without its error reaches the roads and the counters, so
    # either the candidates or the read-back no longer match.
    def change(lines):
        for index, line in enumerate(lines):
            if not line.startswith("#") and int(line, 16) not in TABLE:
                for bit in range(10):
                    if int(line, 16) ^ (1 << bit) in TABLE:
                        lines[index] = "%03x" % (int(line, 16) ^ (1 << bit))
                        break
                return
    with pytest.raises(CaseFault):
        check_case(corrupt(tmp_path, "hit1_lane0.sym", change, case="bit_errors"))


def test_checker_rejects_shortened_stop(tmp_path):
    # The seed 20 crossings after the return would then be due a candidate.
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("event ") and " stop bunch " in line:
                fields = line.split()
                lines[index] = " ".join(fields[:4] + [str(int(fields[4]) - 1000)])
                return
    with pytest.raises(CaseFault, match="candidates.exp differs"):
        check_case(corrupt(tmp_path, "case.cfg", change, case="bunch_stop"))


def test_checker_rejects_missing_link_stop(tmp_path):
    # The seeds in the stop would then keep all three stations.
    def change(lines):
        lines[:] = [line for line in lines if not (line.startswith("event ") and " stop link1 " in line)]
    with pytest.raises(CaseFault, match="candidates.exp differs"):
        check_case(corrupt(tmp_path, "case.cfg", change, case="stop_link1"))


def test_checker_rejects_dropped_orbit_line(tmp_path):
    def change(lines):
        lines.remove("register 0x0010 0x00000400")
    with pytest.raises(CaseFault, match="candidates.exp differs"):
        check_case(corrupt(tmp_path, "case.cfg", change, case="latency_short_orbit"))


def test_checker_rejects_moved_write(tmp_path):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("at ") and index + 1 < len(lines) and lines[index + 1].startswith("send A table"):
                lines[index] = "at %d" % (int(line.split()[1]) + 100)
                return
    with pytest.raises(CaseFault, match="old or the new"):
        check_case(corrupt(tmp_path, "host.txt", change, case="table_write"))


def test_checker_rejects_uncounted_crc_error(tmp_path):
    # SEEDS_CRC_ERRORS is the last word of the first read of link_checks.
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("expect A read ok 2 "):
                fields = line.split()
                lines[index] = " ".join(fields[:-1] + ["0x0"])
                return
    with pytest.raises(CaseFault, match="SEEDS_CRC_ERRORS is read as 0"):
        check_case(corrupt(tmp_path, "host.txt", change, case="link_checks"))


def test_checker_rejects_accept_in_one_sub_block(tmp_path):
    # An accept sent as 0x02, as release 1.0 did, is an invalid character and
    # no accept.
    def change(lines):
        encoder = Encoder()
        for index, line in enumerate(lines):
            if line.startswith("#"):
                continue
            symbol = int(line, 16)
            byte, control = TABLE[symbol]
            positive = encoder.positive
            if (byte, control) == (0x42, False):
                encoder.positive = positive
                lines[index] = "%03x" % encoder.encode(0x02)
                return
            encoder.encode(byte, control)
    with pytest.raises(CaseFault, match="ACCEPTS_RECEIVED is read as 5, the streams give 4"):
        check_case(corrupt(tmp_path, "timing.sym", change, case="link_checks"))
