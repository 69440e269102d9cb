#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# regproto.py  Reference responses of the register access protocol
# ----------------------------------------------------------------------------
import struct

# ---- packet layout ----------------------------------------------------------
VERSION = 0x01
HEADER = struct.Struct(">BBHIIHH")
RESPONSE_HEADER = struct.Struct(">BBHIIBBH")
MAX_WORDS = 64
RESPONSE_FLAG = 0x80

OPCODES = {"read": 0x01, "write": 0x02, "table": 0x03, "query": 0x04, "reset": 0x05}
OPCODE_NAMES = {value: name for name, value in OPCODES.items()}

STATUS = {
    "ok": 0x00,
    "no_session": 0x01,
    "stale": 0x02,
    "busy": 0x03,
    "timeout": 0x04,
    "bad_request": 0x05,
    "bad_address": 0x06,
}
STATUS_NAMES = {value: name for name, value in STATUS.items()}

# ---- board constants --------------------------------------------------------
STORE_DEPTH = 8
SYSTEM_CLOCK_MHZ = 125
CYCLE_MS = 1e-3 / SYSTEM_CLOCK_MHZ

# An entry ages by one at every tick and expires at age 3, so its lease
# lies between two and three ticks after its last use.
LEASE_TICK_LOG2 = 26
TICK_MS = 2**LEASE_TICK_LOG2 * CYCLE_MS
LEASE_MIN_MS = 2 * TICK_MS
LEASE_MAX_MS = 3 * TICK_MS

# A reset pulse lasts 64 cycles and the engine then clears its banks, so
# the state of a domain is left open for this long after it changes.
SETTLE_CYCLES = 1000
SETTLE_MS = SETTLE_CYCLES * CYCLE_MS

# reset request mask bits
DOMAIN_BITS = {"engine": 0, "bunch": 1, "link0": 2, "link1": 3, "link2": 4, "rgmii": 5}
SYSTEM_BIT = 7


class Undecided(ValueError):
    """A request whose outcome the board does not fix."""


# ============================================================================
# Register map
# ============================================================================

class Register:
    def __init__(self, name, access, reset, mask, live=False):
        self.name = name
        self.access = access
        self.reset = reset & mask
        self.mask = mask
        self.live = live


ROAD_Y_DEFAULTS = (-28471, -24314, -20157, -16000, 16000, 20157, 24314, 28471)
Z0_DEFAULTS = (160000, 240000, 320000)

REGISTERS = {
    0x0000: Register("BOARD_ID", "RO", 0x534D5431, 0xFFFFFFFF),
    0x0001: Register("STATUS", "RO", 0, 0x00001FFF, live=True),
    0x0002: Register("STATUS_STICKY", "W1C", 0, 0x00001FD2, live=True),
    0x0003: Register("RESET_CONTROL", "RW", 0, 0x0000007F),
    0x0004: Register("RESET_STATE", "RO", 0, 0x000000BF, live=True),
    0x0005: Register("COUNTER_CLEAR", "WO", 0, 0xFFFFFFFF),
    0x0006: Register("VERSION", "RO", 0x00010002, 0xFFFFFFFF),
    0x0007: Register("IMAGE", "RO", 0, 0xFFFFFFFF, live=True),
    0x0008: Register("BUILD", "RO", 0, 0xFFFFFFFF, live=True),
    0x0010: Register("ORBIT", "RW", 3564, 0x00000FFF),
    0x0011: Register("SEED_LATENCY", "RW", 40, 0x00000FFF),
    0x0012: Register("WINDOW", "RW", 0x00A00020, 0x01FF00FF),
    0x0013: Register("ROAD_WIDTH", "RW", 5760, 0x0000FFFF),
    0x0014: Register("PEAK", "RW", 0x00A00003, 0x01FF007F),
    0x0015: Register("ACCEPT_LATENCY", "RW", 400, 0x000001FF),
    0x0016: Register("OCCUPANCY_INTERVAL", "RW", 11223, 0x00FFFFFF),
    0x0023: Register("SHIFT", "RW", 0x000079A9, 0x0000FFFF),
    0x0030: Register("BOARD_MAC_HIGH", "RW", 0x00000200, 0x0000FFFF),
    0x0031: Register("BOARD_MAC_LOW", "RW", 0x00000001, 0xFFFFFFFF),
    0x0032: Register("BOARD_IP", "RW", 0x0A000002, 0xFFFFFFFF),
    0x0033: Register("READOUT_MAC_HIGH", "RW", 0, 0x0000FFFF),
    0x0034: Register("READOUT_MAC_LOW", "RW", 0, 0xFFFFFFFF),
    0x0035: Register("READOUT_IP", "RW", 0, 0xFFFFFFFF),
    0x0036: Register("READOUT_PORT", "RW", 0xC350C350, 0xFFFFFFFF),
    0x0040: Register("MDIO_COMMAND", "RW", 0, 0xFFF0FFFF, live=True),
    0x0041: Register("MDIO_DATA", "RO", 0, 0x0000FFFF, live=True),
    0x0042: Register("PHY_CONTROL", "RW", 0, 0x00000001),
}
for layer, value in enumerate(ROAD_Y_DEFAULTS):
    REGISTERS[0x0018 + layer] = Register("ROAD_Y%d" % layer, "RW", value, 0x0001FFFF)
for station, value in enumerate(Z0_DEFAULTS):
    REGISTERS[0x0020 + station] = Register("Z0_%d" % station, "RW", value, 0x001FFFFF)

COUNTERS = [
    "SEEDS_RECEIVED", "SEEDS_MALFORMED", "SEEDS_COUNTER_INVALID", "SEEDS_LOST_RESET", "CANDIDATES_SENT",
    "LAUNCHES_MISSED", "ACCEPTS_RECEIVED", "ACCEPTS_QUEUE_FULL", "EVENTS_OVERWRITTEN", "ACCEPTS_LOST_RESET",
    "BUNCH_CLOCK_LOSSES", "TIMING_VIOLATIONS", "SEED_VIOLATIONS", "BUNCH_LOCK_LATE", "TIMING_INVALID",
    "SEEDS_CRC_ERRORS",
]
for index, name in enumerate(COUNTERS):
    REGISTERS[0x0100 + index] = Register(name, "RO", 0, 0xFFFFFFFF)
for station in range(3):
    for base, name in ((0x0110, "LINK_LOSSES"), (0x0114, "LINK_VIOLATIONS"), (0x0118, "HITS_DROPPED"),
                       (0x011C, "ROAD_OVERFLOWS")):
        REGISTERS[base + station] = Register("%s_%d" % (name, station), "RO", 0, 0xFFFFFFFF)
for fifo in range(7):
    REGISTERS[0x0120 + fifo] = Register("FIFO_WRITES_DROPPED_%d" % fifo, "RO", 0, 0xFFFFFFFF)
for index in range(8):
    REGISTERS[0x0128 + index] = Register("NETWORK_%d" % index, "RO", 0, 0xFFFFFFFF)
REGISTERS[0x0130] = Register("REFERENCE_LOCK_LOSSES", "RO", 0, 0xFFFFFFFF)
REGISTERS[0x0131] = Register("FLASH_REFUSALS", "RO", 0, 0xFFFFFFFF)
REGISTERS[0x0132] = Register("REBOOTS_REFUSED", "RO", 0, 0xFFFFFFFF)
for lane in range(8):
    REGISTERS[0x0140 + lane] = Register("LANE_EYE_%d" % lane, "RO", 0x01000000, 0x037F7F7F, live=True)
    REGISTERS[0x0148 + lane] = Register("LANE_LOCKS_%d" % lane, "RO", 0, 0xFFFFFFFF)

ADDRESSES = {register.name: address for address, register in REGISTERS.items()}


# ---- table windows -----------------------------------------------------------
# Word masks of one entry. A multi-word entry is staged until its last word.
class Window:
    def __init__(self, name, first, length, masks, station=None):
        self.name = name
        self.first = first
        self.length = length
        self.masks = masks
        self.station = station

    def holds(self, address):
        return self.first <= address < self.first + self.length


WINDOWS = []
for station in range(3):
    base = 0x1000 * (station + 1)
    WINDOWS.append(Window("T0_%d" % station, base, 0x400, (0x3FF,), station))
    WINDOWS.append(Window("RT_%d" % station, base + 0x400, 0x400, (0xFFF,), station))
    WINDOWS.append(Window("POS_%d" % station, base + 0x800, 0x800, (0x7FFFF, 0x1FFFF), station))
WINDOWS.append(Window("SEED_GEOMETRY", 0x4000, 0x1000, (0x3FFFF, 0x3FFFF, 0x3FFFF, 0xFFFFF)))
WINDOWS.append(Window("MOMENTUM", 0x5000, 0x1000, (0xFFF,)))


def window_of(address):
    for window in WINDOWS:
        if window.holds(address):
            return window
    return None


def domain_of(address):
    if 0x0000 <= address <= 0x023F:
        return "system"
    if 0x1000 <= address <= 0x6FFF:
        return "engine"
    return None


def mapped(address):
    return address in REGISTERS or window_of(address) is not None


def default_table_words():
    """Word of every table address at configuration, from the committed files."""
    from smt.tables import read_mem
    words = {}
    t0 = read_mem("t0_default.mem")
    rt = read_mem("rt_default.mem")
    pos = read_mem("pos_default.mem")
    for station in range(3):
        base = 0x1000 * (station + 1)
        for index in range(1024):
            words[base + index] = t0[index] & 0x3FF
            words[base + 0x400 + index] = rt[index] & 0xFFF
            words[base + 0x800 + 2 * index] = (pos[index] >> 17) & 0x7FFFF
            words[base + 0x800 + 2 * index + 1] = pos[index] & 0x1FFFF
    for index, word in enumerate(read_mem("seed_geom.mem")):
        for part, (shift, mask) in enumerate(((0, 0x3FFFF), (18, 0x3FFFF), (36, 0x3FFFF), (54, 0xFFFFF))):
            words[0x4000 + 4 * index + part] = (word >> shift) & mask
    for index, word in enumerate(read_mem("momentum_default.mem")):
        words[0x5000 + index] = word & 0xFFF
    return words


def id_newer(new, old):
    return 0 < ((new - old) & 0xFFFF) < 0x8000


# ============================================================================
# Packets
# ============================================================================

def encode_request(opcode, packet_id, session, address=0, words=(), count=None):
    words = list(words)
    if count is None:
        count = len(words)
    header = HEADER.pack(VERSION, OPCODES[opcode], packet_id, session, address, count, 0)
    return header + b"".join(struct.pack(">I", word) for word in words)


def decode_response(payload):
    if len(payload) < RESPONSE_HEADER.size:
        raise ValueError("response shorter than its header")
    version, opcode, packet_id, echo, board, status, _, count = RESPONSE_HEADER.unpack_from(payload)
    body = payload[RESPONSE_HEADER.size:]
    if version != VERSION or not opcode & RESPONSE_FLAG or len(body) != 4 * count:
        raise ValueError("malformed response")
    words = list(struct.unpack(">%dI" % count, body))
    return {
        "opcode": OPCODE_NAMES.get(opcode & ~RESPONSE_FLAG),
        "id": packet_id,
        "echo": echo,
        "board": board,
        "status": STATUS_NAMES[status],
        "words": words,
    }


# ============================================================================
# Board
# ============================================================================

class Entry:
    def __init__(self, key, packet_id, response, now):
        self.key = key
        self.packet_id = packet_id
        self.response = response
        self.used = now


class Board:
    def __init__(self, nonce=0x5A5A):
        self.nonce = nonce & 0xFFFF
        self.resets = 0
        self.session = self._session_value(1)
        self.registers = {address: register.reset for address, register in REGISTERS.items()}
        self.tables = default_table_words()
        self.staging = {}
        self.held = set()
        self.changed = {}
        self.pulses = {}
        self.store = []
        self.executions = 0

    # ---- sessions ------------------------------------------------------------
    def _session_value(self, count):
        value = (self.nonce << 16) | (count & 0xFFFF)
        return value if value else 1

    def next_session(self):
        return self._session_value(self.resets + 2)

    def system_reset(self, now=0):
        self.resets += 1
        self.session = self._session_value(self.resets + 1)
        self.store = []
        if self.registers[ADDRESSES["RESET_CONTROL"]]:
            self.changed["control"] = now
        self.registers = {address: register.reset for address, register in REGISTERS.items()}

    # ---- domains ---------------------------------------------------------------
    def in_reset(self, domain):
        control = self.registers[ADDRESSES["RESET_CONTROL"]]
        return domain in self.held or (domain in DOMAIN_BITS and control >> DOMAIN_BITS[domain] & 1)

    def hold(self, domain, now=0):
        if domain not in DOMAIN_BITS:
            raise ValueError("domain %r cannot be held" % domain)
        self.held.add(domain)
        self.changed[domain] = now

    def release(self, domain, now=0):
        self.held.discard(domain)
        self.changed[domain] = now

    def _settling(self, now, names, times=None):
        times = self.changed if times is None else times
        return any(now - times[name] < SETTLE_MS - 1e-9 for name in names if name in times)

    def reset_state(self, now):
        held = [domain for domain in DOMAIN_BITS if self.in_reset(domain)]
        if not held or self._settling(now, list(DOMAIN_BITS) + ["control"]):
            raise Undecided("RESET_STATE is read while no domain is held steady")
        return sum(1 << DOMAIN_BITS[domain] for domain in held)

    # ---- registers and tables ----------------------------------------------------
    def _read(self, address, now):
        register = REGISTERS.get(address)
        if register is None:
            return self.tables[address]
        if register.name == "RESET_STATE":
            return self.reset_state(now)
        if register.live:
            raise Undecided("%s is live and has no reference value" % register.name)
        if register.access == "WO":
            return 0
        return self.registers[address]

    def _write(self, address, value, now):
        register = REGISTERS.get(address)
        if register is None:
            self._table_write(address, value)
        elif register.name == "RESET_CONTROL":
            if value & 0x40:
                raise Undecided("a system reset through RESET_CONTROL is not modelled")
            if (value ^ self.registers[address]) & register.mask:
                self.changed["control"] = now
            self.registers[address] = value & register.mask
        elif register.access == "RW":
            self.registers[address] = value & register.mask

    def _table_write(self, address, value):
        window = window_of(address)
        offset = (address - window.first) % len(window.masks)
        staged = self.staging.setdefault(window.name, [0] * len(window.masks))
        staged[offset] = value & window.masks[offset]
        if offset == len(window.masks) - 1:
            entry = address - offset
            for part, word in enumerate(staged):
                self.tables[entry + part] = word

    def _address_status(self, opcode, address, count):
        addresses = range(address, address + count)
        if address >> 16 or not all(mapped(item) for item in addresses):
            return "bad_address"
        if len({domain_of(item) for item in addresses}) != 1:
            return "bad_address"
        if opcode == "table" and (domain_of(address) != "engine"
                                  or len({window_of(item) for item in addresses}) != 1):
            return "bad_address"
        if opcode in ("write", "table") and any(REGISTERS[item].access == "RO"
                                                for item in addresses if item in REGISTERS):
            return "bad_address"
        return None

    # ---- execution -------------------------------------------------------------
    def _execute(self, opcode, address, count, words, now):
        self.executions += 1
        if opcode == "reset":
            for name, bit in DOMAIN_BITS.items():
                if address & (1 << bit):
                    self.changed[name] = now
                    self.pulses[name] = now
            return "ok", []

        status = self._address_status(opcode, address, count)
        if status:
            return status, []
        if domain_of(address) == "engine":
            if self.in_reset("engine"):
                return "timeout", []
            if self._settling(now, ["engine"], self.pulses):
                raise Undecided("engine access within %d cycles of an engine reset request" % SETTLE_CYCLES)
        if opcode == "read":
            return "ok", [self._read(address + index, now) for index in range(count)]
        for index, word in enumerate(words):
            self._write(address + index, word, now)
        return "ok", []

    def _response(self, opcode_value, packet_id, echo, status, words=(), board=None):
        if board is None:
            board = self.session
        words = list(words)
        header = RESPONSE_HEADER.pack(VERSION, opcode_value | RESPONSE_FLAG, packet_id, echo,
                                      board, STATUS[status], 0, len(words))
        return header + b"".join(struct.pack(">I", word) for word in words)

    def _lookup(self, key):
        for entry in self.store:
            if entry.key == key:
                return entry
        return None

    def _claim(self, key, now):
        if len(self.store) < STORE_DEPTH:
            entry = Entry(key, None, None, now)
            self.store.append(entry)
            return entry
        for entry in self.store:
            if LEASE_MIN_MS <= now - entry.used < LEASE_MAX_MS:
                raise ValueError("lease of an entry undecided at %.1f ms" % now)
        expired = [entry for entry in self.store if now - entry.used >= LEASE_MAX_MS]
        if not expired:
            return None
        entry = min(expired, key=lambda item: item.used)
        entry.key = key
        return entry

    def receive(self, source, payload, now=0):
        """Return the responses to one request datagram, in order of sending."""
        if self._settling(now, ["rgmii"], self.pulses):
            raise Undecided("datagram within %d cycles of an RGMII receive reset" % SETTLE_CYCLES)
        if len(payload) < HEADER.size:
            return []
        version, opcode_value, packet_id, session, address, count, _ = HEADER.unpack_from(payload)
        if version != VERSION:
            return []
        opcode = OPCODE_NAMES.get(opcode_value)
        body = payload[HEADER.size:]
        if opcode is None:
            return [(source, self._response(opcode_value, packet_id, session, "bad_request"))]

        if opcode == "query":
            return [(source, self._response(opcode_value, packet_id, session, "ok"))]

        carries_words = opcode in ("write", "table")
        if (len(body) % 4 or (len(body) // 4 != count if carries_words else body)
                or (opcode != "reset" and not 1 <= count <= MAX_WORDS)):
            return [(source, self._response(opcode_value, packet_id, session, "bad_request"))]
        words = list(struct.unpack(">%dI" % (len(body) // 4), body))

        if session != self.session:
            return [(source, self._response(opcode_value, packet_id, session, "no_session"))]

        # ---- response store --------------------------------------------------
        entry = self._lookup(source)
        if entry is not None:
            if packet_id == entry.packet_id:
                entry.used = now
                return [(source, entry.response)]
            if not id_newer(packet_id, entry.packet_id):
                return [(source, self._response(opcode_value, packet_id, session, "stale"))]
        else:
            entry = self._claim(source, now)
            if entry is None:
                return [(source, self._response(opcode_value, packet_id, session, "busy"))]

        status, data = self._execute(opcode, address, count, words, now)
        system = opcode == "reset" and address & (1 << SYSTEM_BIT)
        board = self.next_session() if system else self.session
        response = self._response(opcode_value, packet_id, session, status, data, board)
        entry.packet_id = packet_id
        entry.response = response
        entry.used = now

        # The response leaves before the reset, which then empties the store.
        if system:
            self.system_reset(now)
        return [(source, response)]
