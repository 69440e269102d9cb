# ----------------------------------------------------------------------------
# link.py  8b/10b encoder and link stream builders
# ----------------------------------------------------------------------------
import functools
import math

K_COMMA = 0xBC
K_SOF = 0xFB
K_EOF = 0xFD
VALID_CONTROL = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

# ---- code tables, written abcdei and fghj for a negative running disparity ----
CODE_6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
K28_6B = "001111"
CODE_4B = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
ALTERNATE_7 = "0111"
CONTROL_4B = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]


def disparity(bits):
    return 2 * bits.count("1") - len(bits)


def complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def pick(bits, positive):
    """Code for the running disparity, from its negative-disparity form."""
    if positive and (disparity(bits) != 0 or bits in ("111000", "1100")):
        return complement(bits)
    return bits


class Encoder:
    """Stateful 8b/10b encoder, one per lane, starting at negative disparity."""

    def __init__(self):
        self.positive = False

    def encode(self, byte, control=False):
        low = byte & 31
        high = byte >> 5
        if control and byte not in VALID_CONTROL:
            raise ValueError("K.%d.%d is not a control character" % (low, high))

        # 5b/6b
        six = K28_6B if control and low == 28 else CODE_6B[low]
        six = pick(six, self.positive)
        if disparity(six):
            self.positive = not self.positive

        # 3b/4b
        if control:
            four = CONTROL_4B[high]
        elif high == 7 and ((not self.positive and low in (17, 18, 20)) or (self.positive and low in (11, 13, 14))):
            four = ALTERNATE_7
        else:
            four = CODE_4B[high]
        if control and self.positive:
            four = complement(four)
        else:
            four = pick(four, self.positive)
        if disparity(four):
            self.positive = not self.positive

        bits = six + four
        return sum(1 << index for index, bit in enumerate(bits) if bit == "1")


def decode_table():
    """Every legal code group mapped to (byte, control)."""
    table = {}
    for positive in (False, True):
        for control in (False, True):
            for byte in range(256):
                if control and byte not in VALID_CONTROL:
                    continue
                encoder = Encoder()
                encoder.positive = positive
                table.setdefault(encoder.encode(byte, control), (byte, control))
    return table


# ---- lane streams -------------------------------------------------------------
def encode_lane(characters):
    """Symbols of a lane, given (byte, control) per slot."""
    encoder = Encoder()
    return [encoder.encode(byte, control) for byte, control in characters]


def idle_lane(slots):
    return [(K_COMMA, True)] * slots


# ---- hit link scheduling ------------------------------------------------------
class HitLink:
    """Places hit words on the two lanes of one link, in link slots."""

    def __init__(self, ppm=0.0, offset_ps=0):
        self.ppm = ppm
        self.offset_ps = offset_ps
        self.period_ps = 25000.0 * (1.0 - ppm * 1e-6)

    def link_slot(self, bunch_time):
        return int(math.ceil((bunch_time * 25000.0 - self.offset_ps) / self.period_ps))

    def bunch_slot(self, link_slot):
        return int(math.floor((self.offset_ps + link_slot * self.period_ps) / 25000.0))

    def slots(self, crossings):
        return int(math.ceil((crossings * 25000.0 - self.offset_ps) / self.period_ps))

    def schedule(self, ready_words):
        """Start slots of (ready bunch time, word) pairs, in ready order.

        Returns (lane, start link slot, arrival bunch slot) per word. A word
        starts right after a comma or another word, and every lane sends a
        comma after at most 16 words.
        """
        free = [0, 0]
        count = [16, 16]
        starts = []
        placed = []
        for ready, _ in ready_words:
            earliest = self.link_slot(ready)
            if len(starts) >= 1:
                earliest = max(earliest, starts[-1] + 2)
            if len(starts) >= 2:
                earliest = max(earliest, starts[-2] + 5)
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
            starts.append(start)
            placed.append((lane, start, self.bunch_slot(start + 3)))
        return placed

    def lanes(self, ready_words, crossings):
        """Both lane symbol lists and the arrival bunch slot of every word."""
        placed = self.schedule(ready_words)
        total = self.slots(crossings)
        characters = [idle_lane(total), idle_lane(total)]
        for (lane, start, _), (_, word) in zip(placed, ready_words):
            if start + 3 >= total:
                raise ValueError("hit word at link slot %d runs past the stimulus" % start)
            for index in range(4):
                characters[lane][start + index] = ((word >> (24 - 8 * index)) & 0xFF, False)
        return [encode_lane(characters[0]), encode_lane(characters[1])], [slot for _, _, slot in placed]


# ---- receiver decoding ----------------------------------------------------------
DECODE_6B = {K28_6B: 28, complement(K28_6B): 28}
for _value, _code in enumerate(CODE_6B):
    DECODE_6B[_code] = _value
    if disparity(_code) or _code == "111000":
        DECODE_6B[complement(_code)] = _value
DECODE_4B = {"1011": 0, "0100": 0, "1001": 1, "0101": 2, "1100": 3, "0011": 3, "1101": 4, "0010": 4,
             "1010": 5, "0110": 6, "1110": 7, "0001": 7, "0111": 7, "1000": 7}


def block_class(bits, negative_only, positive_only):
    """(needs negative, needs positive, sets) of one sub-block, sets None when balanced."""
    balance = disparity(bits)
    sets = None if balance == 0 else balance > 0
    return balance > 0 or bits == negative_only, balance < 0 or bits == positive_only, sets


class Decoder:
    """Receiver's 8b/10b decoder, sub-block by sub-block as the lane decodes.

    The running disparity starts unknown and takes the value that the first
    block needs. After a bad group it follows the group's own sub-blocks.
    """

    def __init__(self, positive=None):
        self.positive = positive

    def decode(self, symbol):
        """(byte, control, error) with error None, "code" or "disparity"."""
        bits = "".join("1" if (symbol >> index) & 1 else "0" for index in range(10))
        six, four = bits[:6], bits[6:]
        k28 = six in (K28_6B, complement(K28_6B))
        low = DECODE_6B.get(six)
        lookup = four
        if six == "110000" and four.count("1") == 2 and four not in ("1100", "0011"):
            lookup = complement(four)
        high = DECODE_4B.get(lookup)
        alternate = lookup in ("0111", "1000")
        primary = lookup in ("1110", "0001")
        k_other = alternate and not k28 and low in (23, 27, 29, 30)
        bad = ((alternate and not k28 and not k_other
                and not (four == "0111" and low in (17, 18, 20))
                and not (four == "1000" and low in (11, 13, 14)))
               or (primary and k28)
               or (four == "1110" and low in (17, 18, 20))
               or (four == "0001" and low in (11, 13, 14)))
        code_error = low is None or high is None or bad

        # running disparity
        needs_negative6, needs_positive6, sets6 = block_class(six, "111000", "000111")
        needs_negative4, needs_positive4, sets4 = block_class(four, "1100", "0011")
        start = needs_positive6 if self.positive is None else self.positive
        middle = start if sets6 is None else sets6
        self.positive = middle if sets4 is None else sets4
        mismatch = ((start and needs_negative6) or (not start and needs_positive6)
                    or (middle and needs_negative4) or (not middle and needs_positive4))

        byte = ((high or 0) << 5) | (low or 0)
        error = "code" if code_error else "disparity" if mismatch else None
        return byte, k28 or k_other, error


@functools.lru_cache(maxsize=None)
def decode_step(symbol, positive):
    """Decoded character and the running disparity after it."""
    decoder = Decoder(positive)
    return decoder.decode(symbol), decoder.positive


def decode_lane(symbols, positive=None):
    characters = []
    for symbol in symbols:
        character, positive = decode_step(symbol, positive)
        characters.append(character)
    return characters


# ---- link checks ----------------------------------------------------------------
def crc_step(value):
    for _ in range(8):
        value = ((value << 1) ^ 0x1021) if value & 0x8000 else value << 1
    return value & 0xFFFF


CRC_TABLE = [crc_step(byte << 8) for byte in range(256)]


def crc16(data, value=0xFFFF):
    """CRC-16/CCITT-FALSE, MSB first."""
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ CRC_TABLE[(value >> 8) ^ byte]
    return value


def with_crc(data):
    value = crc16(data)
    return list(data) + [value >> 8, value & 0xFF]


def timing_character(command):
    """Data character of a timing command, the command bits in both sub-blocks."""
    if not 1 <= command <= 7:
        raise ValueError("timing command %d is not sent" % command)
    return (command << 5) | command


def timing_command(byte):
    """Command bits of a timing data character, None when it is invalid."""
    command = byte & 7
    return command if command and byte == timing_character(command) else None


def receive_timing(character):
    """Outcome of one decoded timing character: "idle", "violation", "invalid" or the command."""
    byte, control, error = character
    if error or (control and byte != K_COMMA):
        return "violation"
    if control:
        return "idle"
    command = timing_command(byte)
    return "invalid" if command is None else command


class FrameReceiver:
    """Frame rules of the seed receiver, also those of the candidate's receiver.

    feed() returns None, ("received", data), ("crc", data) or ("malformed",).
    """

    def __init__(self, data_characters):
        self.length = data_characters + 2
        self.data = None

    def feed(self, character):
        byte, control, error = character
        if control and not error and byte == K_SOF:
            broken = self.data is not None
            self.data = []
            return ("malformed",) if broken else None
        if self.data is None:
            return None
        if control and not error and byte == K_EOF:
            data, self.data = self.data, None
            if len(data) != self.length:
                return ("malformed",)
            return ("received" if crc16(data) == 0 else "crc", data[:-2])
        if control or error or len(self.data) == self.length:
            self.data = None
            return ("malformed",)
        self.data.append(byte)
        return None


# ---- seed, timing and candidate links ------------------------------------------------
def seed_data(seed_id, region, field_words):
    data = [seed_id & 0xFF, region & 7]
    for word in field_words:
        data += [(word >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    return data


def framed(data):
    return [(K_SOF, True)] + [(byte, False) for byte in with_crc(data)] + [(K_EOF, True)]


def seed_frame(seed_id, region, field_words):
    return framed(seed_data(seed_id, region, field_words))


def candidate_frame(data):
    if len(data) != 8:
        raise ValueError("a candidate frame carries 8 data characters")
    return framed(data)
