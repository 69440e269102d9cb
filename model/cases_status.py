# ----------------------------------------------------------------------------
# cases_status.py  Start-up status, timing search and road edge cases
# ----------------------------------------------------------------------------
from make_cases import (
    ACCEPT, ADDRESS, BCR, COUNTER_ADDRESS, ECR, EDGE_MARGIN, LATENCY, REFERENCE_LOCKED, SEED_LEAD, STATUS_RUNNING,
    Case, CaseError, standard,
)
from smt.datapath import calibrate, encode_hit, encode_station_field
from smt.tables import default_tables

# ---- start-up status ------------------------------------------------------------
LINK_LOSSES = COUNTER_ADDRESS["LINK_LOSSES_0"]


def startup_status():
    # Nothing is cleared after configuration. STATUS, STATUS_STICKY and
    # LINK_LOSSES_0 to 2 are read once the links are up and again after an
    # engine reset, which is no loss either.
    case = Case("startup_status", 2400, seed_phase_bits=4)
    standard(case, 0)
    for slot in (1200, 1420, 1640):
        case.seed(slot)
    case.host_read(600, ADDRESS["STATUS"], 2, [STATUS_RUNNING | REFERENCE_LOCKED, 0])
    case.host_read(600, LINK_LOSSES, 3, [0, 0, 0])
    case.reset(700, "engine")
    case.host_read(1100, ADDRESS["STATUS"], 2, [STATUS_RUNNING | REFERENCE_LOCKED, 0])
    case.host_read(1100, LINK_LOSSES, 3, [0, 0, 0])
    return case


def startup_slow_lock():
    # The first bunch clock after configuration arrives 30 us after the
    # oscillator and its PLL takes 6 us to pull in, longer than the late-lock
    # limit after a switch back. It follows no switch, so neither the
    # late-lock counter nor any sticky bit is set. Traffic starts at the BCR
    # in slot 800, after the engines are up.
    case = Case("startup_slow_lock", 2800, seed_phase_bits=2)
    case.relock_ps = 6000000
    standard(case, 0, bcr=800)
    for slot in (1100, 1320):
        case.seed(slot)
    case.host_read(1600, ADDRESS["STATUS"], 2, [STATUS_RUNNING | REFERENCE_LOCKED, 0])
    case.host_read(1600, COUNTER_ADDRESS["BUNCH_LOCK_LATE"], 1, [0])
    return case


# ---- timing commands during a search ----------------------------------------------
# The timing lane sends zeros from MUTE_SLOT for MUTE_LENGTH crossings, loses
# its lock and makes a trial on its stored tap when the line comes back. The
# trial decodes the characters about 30 to 40 crossings after the mute and
# the lane is aligned again about 67 crossings after it, so every command
# sent before SEARCH_END meets a lane that is not aligned.
MUTE_SLOT = 1000
MUTE_LENGTH = 40
MUTE_END = MUTE_SLOT + MUTE_LENGTH
SEARCH_END = MUTE_END + 50
SEARCH_COMMANDS = (BCR, ACCEPT, ECR, BCR | ACCEPT | ECR)


def timing_search():
    # The accepts before the mute leave the event number at 3. During the
    # search every other crossing carries a BCR off the orbit grid, an
    # accept, an event-counter reset or all three, and none of them may
    # change the orbit count, the event number or ACCEPTS_RECEIVED.
    case = Case("timing_search", 3200, seed_phase_bits=3)
    case.send_readout(rxc_ppm=-25)
    case.bcr(310)
    case.background(2e6, 320, 3000)
    case.events.append((MUTE_SLOT, "mute timing %d" % MUTE_LENGTH))
    for slot in range(MUTE_END + 1, SEARCH_END, 2):
        case.unaligned_commands[slot] = SEARCH_COMMANDS[(slot - MUTE_END) // 2 % len(SEARCH_COMMANDS)]
    for slot in (740, 800, 860, 1300, 1450, 1600):
        case.accept(slot)
    for slot in (400, 620, 1200, 1420, 1640):
        case.seed(slot)
    case.host_read(1900, COUNTER_ADDRESS["ACCEPTS_RECEIVED"], 1, [len(case.accepts)])
    case.host_read(1900, COUNTER_ADDRESS["TIMING_INVALID"], 1, [0])
    case.host_read(1900, COUNTER_ADDRESS["LANE_LOCKS_7"], 1, [2])
    return case


# ---- road edges --------------------------------------------------------------------
# Every seed has a level road in each station, placed so that the hits of the
# even or the odd layers lie exactly on one road edge, or one unit beyond it.
# Those hits arrive first and 48 hits inside the road follow them. A hit on
# the edge takes a place among the first 48, so the road overflows and its
# last hits are left out, while a hit beyond the edge does not. The eight
# seeds cover both layer groups, both edges and both distances in every
# station, and ROAD_OVERFLOWS_n reads the four edge roads.
ROAD_EDGE_SEEDS = [(group, side, beyond) for group in (0, 1) for side in (-1, 1) for beyond in (0, 1)]
ROAD_EDGE_SPACING = 200
ROAD_FILL = 48


def road_edge_seed(case, slot, group, side, beyond):
    state = case.settings(slot, SEED_LEAD, LATENCY, "seed")
    regs = state.regs
    tables = default_tables()
    mc = (case.stamp(slot, regs) - regs.seed_latency) % regs.orbit
    fields, words = [], []
    for station in range(3):
        tube = int(case.rng.integers(8, 64))
        xt, _ = tables.pos[station][(group << 7) | tube]
        field_word = encode_station_field(1, xt - side * (regs.road_width + beyond), 0)
        edge_words = []
        for layer in range(group, 8, 2):
            word = encode_hit(layer, tube, (mc + 10 + 2 * layer) % regs.orbit, int(case.rng.integers(0, 32)),
                              int(case.rng.integers(0, 32)))
            inside = calibrate(word, field_word, mc, station, tables, regs) is not None
            if inside != (beyond == 0):
                raise CaseError("road edge hit of layer %d in station %d is placed wrongly" % (layer, station))
            edge_words.append(word)
        fields.append(field_word)
        words.append(edge_words + case.road_fill(field_word, mc, station, ROAD_FILL))

    index = len(case.seeds)
    case.seeds.append({"slot": slot, "id": (index * 37 + 5) & 0xFF, "region": int(case.rng.integers(0, 8)),
                       "fields": fields, "mc": mc, "state": state, "broken": False})

    # in arrival order, 2.5 crossings apart, each after its own crossing
    first = slot - regs.window_pre + EDGE_MARGIN + 6
    for station in range(3):
        ready = first
        for word in words[station]:
            lead = slot - regs.seed_latency + ((((word >> 10) & 0xFFF) - mc) % regs.orbit)
            ready = max(ready, lead + 4)
            case.hits[station].append([float(ready), word, index])
            ready += 2.5
        if ready > slot + regs.window_post - EDGE_MARGIN - 24:
            raise CaseError("road edge hits of the seed at %d end after its window" % slot)


def road_edges():
    case = Case("road_edges", 3400, seed_phase_bits=6, overflow=True)
    standard(case, 0, background=1e6)
    for index, (group, side, beyond) in enumerate(ROAD_EDGE_SEEDS):
        road_edge_seed(case, 400 + ROAD_EDGE_SPACING * index, group, side, beyond)
    case.host_read(2250, COUNTER_ADDRESS["ROAD_OVERFLOWS_0"], 3)
    return case


CASES = {"startup_status": startup_status, "startup_slow_lock": startup_slow_lock, "timing_search": timing_search, "road_edges": road_edges}
