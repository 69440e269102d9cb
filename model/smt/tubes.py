# ----------------------------------------------------------------------------
# tubes.py  Tube masks and tube occupancy
# ----------------------------------------------------------------------------
from .datapath import STATIONS, decode_hit

# ---- table windows ------------------------------------------------------------
TUBES = 72
ENTRIES = 1024
OCCUPANCY_BASE = 0x6000
OCCUPANCY_STRIDE = 0x400
STATUS_BASE = 0x6C00
MASK_BASE = 0x6E00
MASK_STRIDE = 0x80
MASK_TUBES = 8

# ---- occupancy words ------------------------------------------------------------
COUNT_MAX = 65535
NUMBER_MASK = 0xFFFFFF
STATUS_INCOMPLETE = 1 << 24
STATUS_EMPTY = 1 << 25
INTERVAL_DEFAULT = 11223


def entry(layer, tube):
    return (layer << 7) | tube


def occupancy_address(station, layer=0, tube=0):
    return OCCUPANCY_BASE + OCCUPANCY_STRIDE * station + entry(layer, tube)


def status_address(station):
    return STATUS_BASE + station


# ---- masks ------------------------------------------------------------------------
# A mask word holds eight tubes of one layer, tube 8j + b in bit b of word j.
def mask_address(station, layer, tube):
    return MASK_BASE + MASK_STRIDE * station + 16 * layer + tube // MASK_TUBES


def mask_bit(tube):
    return 1 << (tube % MASK_TUBES)


def is_mask_address(address):
    return MASK_BASE <= address < MASK_BASE + 3 * MASK_STRIDE


def write_mask(tables, address, words):
    """Mask words written from address on, eight tubes a word."""
    for offset, word in enumerate(words):
        target = address + offset
        if not is_mask_address(target):
            raise ValueError("0x%04X is not in a mask window" % target)
        station, local = divmod(target - MASK_BASE, MASK_STRIDE)
        layer, group = divmod(local, 16)
        for bit in range(MASK_TUBES):
            tables.mask[station][entry(layer, MASK_TUBES * group + bit)] = (word >> bit) & 1
    return tables


def read_mask(tables, address):
    station, local = divmod(address - MASK_BASE, MASK_STRIDE)
    layer, group = divmod(local, 16)
    return sum(tables.mask[station][entry(layer, MASK_TUBES * group + bit)] << bit for bit in range(MASK_TUBES))


def masked(tables, station, hit_word):
    hit = decode_hit(hit_word)
    return hit.tube < TUBES and tables.mask[station][entry(hit.layer, hit.tube)] == 1


# ---- occupancy --------------------------------------------------------------------
def interval_value(register):
    """OCCUPANCY_INTERVAL in orbits, with 0 taken as 1."""
    return max(register & 0xFFFFFF, 1)


class Occupancy:
    """Held and counting banks of the three stations.

    Events go in time order: hit() for every word written into a station's
    history, boundary() at the end of an interval and reset() at the release
    of an engine reset. read() gives the words of a register read.
    """

    def __init__(self):
        # The interval number survives every reset, and an interval cut by
        # a reset hands its number to the next one.
        self.number = 0
        self.held_number = 0
        self.reset()

    def reset(self):
        self.counting = [[0] * ENTRIES for _ in range(STATIONS)]
        self.held = [[0] * ENTRIES for _ in range(STATIONS)]
        self.empty = True
        self.first = True
        self.held_incomplete = False

    def hit(self, station, word):
        hit = decode_hit(word)
        if hit.tube >= TUBES:
            return
        index = entry(hit.layer, hit.tube)
        self.counting[station][index] = min(self.counting[station][index] + 1, COUNT_MAX)

    def boundary(self):
        self.held = self.counting
        self.counting = [[0] * ENTRIES for _ in range(STATIONS)]
        self.held_number = self.number
        self.held_incomplete = self.first
        self.number = (self.number + 1) & NUMBER_MASK
        self.first = False
        self.empty = False

    def status(self):
        if self.empty:
            return STATUS_EMPTY
        return self.held_number | (STATUS_INCOMPLETE if self.held_incomplete else 0)

    def read(self, address, count=1):
        words = []
        for target in range(address, address + count):
            if STATUS_BASE <= target < STATUS_BASE + STATIONS:
                words.append(self.status())
            elif OCCUPANCY_BASE <= target < OCCUPANCY_BASE + STATIONS * OCCUPANCY_STRIDE:
                station, index = divmod(target - OCCUPANCY_BASE, OCCUPANCY_STRIDE)
                words.append(self.held[station][index])
            else:
                raise ValueError("0x%04X is not in an occupancy window" % target)
        return words
