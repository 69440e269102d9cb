#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# smt_update.py  Firmware update and board settings over UDP
# ----------------------------------------------------------------------------
import argparse
import os
import random
import shlex
import socket
import struct
import subprocess
import sys
import time
import zlib

# ============================================================================
# Board constants
# ============================================================================

REGISTER_PORT = 50010
VERSION = 0x01
HEADER = struct.Struct(">BBHIIHH")
RESPONSE_HEADER = struct.Struct(">BBHIIBBH")

OPCODES = {"read": 0x01, "write": 0x02, "table": 0x03, "query": 0x04, "reset": 0x05}
STATUS_NAMES = {0x00: "ok", 0x01: "no session", 0x02: "stale", 0x03: "busy", 0x04: "timeout",
                0x05: "bad request", 0x06: "bad address"}

# ---- registers ----
BOARD_ID         = 0x0000
VERSION_REGISTER = 0x0006
IMAGE            = 0x0007
BUILD            = 0x0008
BOARD_MAC_HIGH   = 0x0030
READOUT_PORT     = 0x0036
FLASH_COMMAND    = 0x0050
FLASH_ADDRESS    = 0x0051
FLASH_STATUS     = 0x0053
BOOT_CONTROL     = 0x0056
BOOT_STATUS      = 0x0057
PAGE_BUFFER      = 0x0200
OCCUPANCY        = 0x6000
OCCUPANCY_STATUS = 0x6C00
MASK             = 0x6E00

BOARD_ID_VALUE = 0x534D5431
IMAGE_MAGIC    = 0x5349
GOLDEN         = 0
UPDATABLE      = 1

REBOOT = 0x52454254
TRIAL  = 0x54524941

# ---- flash operations and status ----
READ_ID       = 1
READ_STATUS   = 2
READ_PAGE     = 3
PAGE_PROGRAM  = 4
SECTOR_ERASE  = 5
BLOCK_ERASE   = 6
CRC           = 7

OPERATION_NAMES = {READ_ID: "read ID", READ_STATUS: "read status", READ_PAGE: "read page",
                   PAGE_PROGRAM: "page program", SECTOR_ERASE: "sector erase",
                   BLOCK_ERASE: "block erase", CRC: "CRC"}

STATUS_BUSY      = 1 << 0
STATUS_DONE      = 1 << 1
STATUS_REFUSED   = 1 << 2
STATUS_TIMED_OUT = 1 << 3

BOOT_HELD            = 1 << 4
BOOT_DECIDED         = 1 << 5
BOOT_PENDING         = 1 << 6
BOOT_REFUSED         = 1 << 7

# ---- flash layout ----
PAGE        = 256
SECTOR      = 4096
BLOCK       = 65536
IMAGE_START = 0x400000
IMAGE_LIMIT = 0x400000
IDENTITY    = 0xFFD000
CONFIRM     = 0xFFE000

IDENTITY_MAGIC     = 0x53494431
CONFIRMATION_MAGIC = 0x53434631

# Unit timeouts of the specification, with margin for the polls.
OPERATION_LIMIT_S = {READ_ID: 3.5, READ_STATUS: 3.5, READ_PAGE: 3.5, PAGE_PROGRAM: 3.5,
                     SECTOR_ERASE: 4.0, BLOCK_ERASE: 6.5}
CRC_RATE_BYTES_S = 31.25e6 / 8

DEFAULT_IDENTITY = {"board_mac": 0x020000000001, "board_ip": 0x0A000002, "readout_mac": 0,
                    "readout_ip": 0, "readout_port": 0xC350C350}


class UpdateError(Exception):
    pass


class BootError(UpdateError):
    """The board restarted, but not into the image expected."""


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


# ============================================================================
# Records
# ============================================================================

def words_bytes(words):
    return b"".join(struct.pack(">I", word & 0xFFFFFFFF) for word in words)


def identity_record(identity):
    words = [IDENTITY_MAGIC,
             identity["board_mac"] >> 32, identity["board_mac"] & 0xFFFFFFFF, identity["board_ip"],
             identity["readout_mac"] >> 32, identity["readout_mac"] & 0xFFFFFFFF,
             identity["readout_ip"], identity["readout_port"]]
    return words_bytes(words + [crc32(words_bytes(words))])


def parse_identity(data):
    """Identity of a sector's first 36 bytes, or None where the board takes its defaults."""
    if len(data) < 36:
        return None
    words = struct.unpack(">9I", data[:36])
    if words[0] != IDENTITY_MAGIC or crc32(data[:32]) != words[8]:
        return None
    return {"board_mac": (words[1] & 0xFFFF) << 32 | words[2], "board_ip": words[3],
            "readout_mac": (words[4] & 0xFFFF) << 32 | words[5], "readout_ip": words[6],
            "readout_port": words[7]}


def confirmation_record(length, image_crc, address=IMAGE_START):
    words = [CONFIRMATION_MAGIC, address, length, image_crc]
    return words_bytes(words + [crc32(words_bytes(words))])


def parse_confirmation(data):
    """Length and CRC of the confirmed image, or None when the record is not valid."""
    if len(data) < 20:
        return None
    magic, address, length, image_crc, check = struct.unpack(">5I", data[:20])
    if magic != CONFIRMATION_MAGIC or address != IMAGE_START or crc32(data[:16]) != check:
        return None
    return length, image_crc


def page_words(data):
    data = data.ljust(PAGE, b"\xff")
    return list(struct.unpack(">64I", data))


def mac_value(text):
    parts = text.split(":")
    if len(parts) != 6:
        raise argparse.ArgumentTypeError("MAC address %s is not six bytes" % text)
    return int("".join("%02x" % int(part, 16) for part in parts), 16)


def ip_value(text):
    try:
        return struct.unpack(">I", socket.inet_aton(text))[0]
    except OSError:
        raise argparse.ArgumentTypeError("%s is not an IPv4 address" % text)


def mac_text(value):
    return ":".join("%02x" % ((value >> shift) & 0xFF) for shift in range(40, -8, -8))


def ip_text(value):
    return socket.inet_ntoa(struct.pack(">I", value))


# ============================================================================
# Transports
# ============================================================================

class UdpTransport:
    """A board on the network. Times are wall-clock seconds."""

    time_scale = 1.0

    def __init__(self, board_ip):
        self.address = (board_ip, REGISTER_PORT)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", 0))

    def retarget(self, board_ip):
        self.address = (board_ip, REGISTER_PORT)

    def send(self, payload):
        self.socket.sendto(payload, self.address)

    def receive(self, limit_s):
        deadline = time.monotonic() + limit_s
        while True:
            left = deadline - time.monotonic()
            if left <= 0:
                return None
            self.socket.settimeout(left)
            try:
                payload, source = self.socket.recvfrom(2048)
            except socket.timeout:
                return None
            if source == self.address:
                return payload

    def wait(self, seconds):
        time.sleep(seconds)

    def now(self):
        return time.monotonic()

    def close(self):
        self.socket.close()


class SimTransport:
    """The testbench board, one line per command through a board process.

    The process answers every line with one line that starts with the
    simulated time in ps. Times of the host are board seconds, multiplied
    by time_scale to give simulated seconds.
    """

    def __init__(self, command, board_ip, time_scale):
        self.time_scale = time_scale
        self.board_ip = board_ip
        self.process = subprocess.Popen(shlex.split(command), stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.time_ps = 0

    def retarget(self, board_ip):
        self.board_ip = board_ip

    def command(self, line):
        try:
            self.process.stdin.write(line + "\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            raise UpdateError("the simulated board has stopped")
        answer = self.process.stdout.readline().split()
        if len(answer) < 2 or not answer[1].isdigit():
            raise UpdateError("the simulated board gave %r to %r" % (" ".join(answer), line[:40]))
        self.time_ps = int(answer[1])
        return answer

    def send(self, payload):
        self.command("send %s %s" % (self.board_ip, payload.hex()))

    def receive(self, limit_s):
        answer = self.command("receive %d" % int(limit_s * self.time_scale * 1e12))
        if answer[0] == "frame" and len(answer) == 3:
            return bytes.fromhex(answer[2])
        if answer[0] != "none":
            raise UpdateError("the simulated board gave %r" % " ".join(answer))
        return None

    def wait(self, seconds):
        self.command("wait %d" % int(seconds * self.time_scale * 1e12))

    def now(self):
        return self.time_ps * 1e-12 / self.time_scale

    def close(self):
        try:
            self.command("end")
        except UpdateError:
            pass
        self.process.stdin.close()
        self.process.wait()


# ============================================================================
# Register protocol
# ============================================================================

class Board:
    """One requester key of the register protocol, with one request outstanding."""

    # Every copy of a request leaves within 500 ms of the first, well inside
    # the shortest lease of 1,073.7 ms.
    RETRY_S = 0.1
    ATTEMPTS = 5

    def __init__(self, transport):
        self.transport = transport
        self.session = 0
        self.packet_id = random.randrange(1, 0x8000)

    def exchange(self, opcode, address=0, count=0, words=(), session=None, attempts=ATTEMPTS):
        """Status, board session and words of one request, repeated until answered."""
        session = self.session if session is None else session
        self.packet_id = (self.packet_id + 1) & 0xFFFF
        words = list(words)
        payload = HEADER.pack(VERSION, OPCODES[opcode], self.packet_id, session, address,
                              len(words) if words else count, 0) + words_bytes(words)
        for _ in range(attempts):
            self.transport.send(payload)
            deadline = self.transport.now() + self.RETRY_S
            while True:
                left = deadline - self.transport.now()
                reply = self.transport.receive(left) if left > 0 else None
                if reply is None:
                    break
                answer = self.accept(reply, opcode, session)
                if answer is not None:
                    return answer
        raise UpdateError("%s of 0x%04x not answered after %d attempts" % (opcode, address, attempts))

    def accept(self, reply, opcode, session):
        if len(reply) < RESPONSE_HEADER.size:
            return None
        version, code, packet_id, echo, board, status, _, count = RESPONSE_HEADER.unpack_from(reply)
        if (version != VERSION or code != OPCODES[opcode] | 0x80 or packet_id != self.packet_id
                or echo != session or len(reply) != RESPONSE_HEADER.size + 4 * count):
            return None
        return status, board, list(struct.unpack(">%dI" % count, reply[RESPONSE_HEADER.size:]))

    def connect(self):
        _, board, _ = self.exchange("query", session=0)
        self.session = board
        return board

    def request(self, opcode, address, count=0, words=()):
        status, board, data = self.exchange(opcode, address, count, words)
        if status == 0x01:
            raise UpdateError("the board was reset (session 0x%08x, now 0x%08x)" % (self.session, board))
        if status != 0x00:
            raise UpdateError("%s of 0x%04x answered %s" % (opcode, address,
                                                            STATUS_NAMES.get(status, hex(status))))
        return data

    def read(self, address, count=1):
        data = self.request("read", address, count=count)
        if len(data) != count:
            raise UpdateError("read of 0x%04x gave %d words, expected %d" % (address, len(data), count))
        return data

    def write(self, address, words):
        self.request("write", address, words=words if isinstance(words, (list, tuple)) else [words])


# ============================================================================
# Flash unit
# ============================================================================

class Flash:
    POLL_S = 0.002

    def __init__(self, board):
        self.board = board
        self.idle = False

    def wait_idle(self, limit_s=OPERATION_LIMIT_S[BLOCK_ERASE]):
        """An erase may still run from before a reset, and a command written now would be refused."""
        transport = self.board.transport
        deadline = transport.now() + limit_s
        while self.board.read(FLASH_STATUS)[0] & STATUS_BUSY:
            if transport.now() > deadline:
                raise UpdateError("the flash unit stays busy")
            transport.wait(self.POLL_S)
        self.idle = True

    def run(self, operation, address=0, length=0, limit_s=None):
        """Result word of one operation. Anything but done stops the program."""
        name = OPERATION_NAMES[operation]
        if limit_s is None:
            limit_s = OPERATION_LIMIT_S[operation]
        if not self.idle:
            self.wait_idle()
        self.idle = False
        self.board.write(FLASH_ADDRESS, [address, length])
        self.board.write(FLASH_COMMAND, operation)
        transport = self.board.transport
        deadline = transport.now() + limit_s
        while True:
            status, result = self.board.read(FLASH_STATUS, 2)
            finished = status & (STATUS_DONE | STATUS_REFUSED | STATUS_TIMED_OUT)
            if not status & STATUS_BUSY and finished and (status >> 16) & 0xF == operation:
                break
            if transport.now() > deadline:
                raise UpdateError("%s at 0x%06x still busy after %.3f s (status 0x%08x)" % (
                    name, address, limit_s, status))
            transport.wait(self.POLL_S)
        self.idle = True
        if status & STATUS_REFUSED:
            raise UpdateError("%s at 0x%06x refused by the board" % (name, address))
        if status & STATUS_TIMED_OUT:
            raise UpdateError("%s at 0x%06x timed out in the flash unit (flash status 0x%02x)" % (
                name, address, (status >> 8) & 0xFF))
        return result

    def read_page(self, address):
        self.run(READ_PAGE, address)
        return words_bytes(self.board.read(PAGE_BUFFER, 64))

    def program_page(self, address, data):
        self.board.write(PAGE_BUFFER, page_words(data))
        self.run(PAGE_PROGRAM, address)

    def verify_page(self, address, data):
        data = data.ljust(PAGE, b"\xff")
        found = self.read_page(address)
        if found != data:
            offset = next(i for i in range(PAGE) if found[i] != data[i])
            raise UpdateError("flash byte 0x%06x reads 0x%02x, written 0x%02x" % (
                address + offset, found[offset], data[offset]))

    def erase(self, first, length):
        """Erases [first, first + length) in blocks where aligned, otherwise sectors."""
        address = first - first % SECTOR
        end = first + length
        while address < end:
            if address % BLOCK == 0 and address + BLOCK <= (end + SECTOR - 1) // SECTOR * SECTOR:
                self.run(BLOCK_ERASE, address)
                address += BLOCK
            else:
                self.run(SECTOR_ERASE, address)
                address += SECTOR

    def crc(self, address, length):
        return self.run(CRC, address, length, limit_s=3.5 + 1.5 * length / CRC_RATE_BYTES_S)

    def write_record(self, address, record):
        self.run(SECTOR_ERASE, address)
        self.program_page(address, record)
        self.verify_page(address, record)


# ============================================================================
# Steps
# ============================================================================

# ============================================================================
# Tube masks and occupancy
# ============================================================================

STATIONS = 3
LAYERS   = 8
TUBES    = 72
MASK_WORDS_PER_LAYER = 16
READ_LIMIT = 64

INTERVAL_INCOMPLETE = 1 << 24
INTERVAL_EMPTY      = 1 << 25


def tube_value(text):
    """A tube given as layer:tube, for example 3:17."""
    try:
        layer, tube = (int(part, 0) for part in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError("%r is not layer:tube" % text)
    if not (0 <= layer < LAYERS and 0 <= tube < TUBES):
        raise argparse.ArgumentTypeError("%r is outside layers 0-%d and tubes 0-%d" % (text, LAYERS - 1, TUBES - 1))
    return layer, tube


def mask_address(station, layer, word):
    return MASK + 0x80 * station + MASK_WORDS_PER_LAYER * layer + word


def masked_tubes(words):
    """Tubes of one layer's mask words that are masked."""
    return [8 * word + bit for word in range(TUBES // 8) for bit in range(8) if words[word] >> bit & 1]


def apply_mask(words, set_tubes, clear_tubes):
    """Mask words of one layer with tubes set and cleared, clear winning."""
    words = list(words)
    for tube in set_tubes:
        words[tube // 8] |= 1 << tube % 8
    for tube in clear_tubes:
        words[tube // 8] &= ~(1 << tube % 8) & 0xFF
    return words


def read_interval(read, station, attempts=5):
    """Counts of one held interval, read between two equal status words."""
    for _ in range(attempts):
        first, = read(OCCUPANCY_STATUS + station, 1)
        counts = []
        for layer in range(LAYERS):
            base = OCCUPANCY + 0x400 * station + 128 * layer
            words = []
            while len(words) < TUBES:
                count = min(READ_LIMIT, TUBES - len(words))
                words += read(base + len(words), count)
            counts.append([word & 0xFFFF for word in words])
        last, = read(OCCUPANCY_STATUS + station, 1)
        if first == last and not first & INTERVAL_EMPTY:
            return first, counts
        if first == last:
            raise UpdateError("station %d holds no complete interval yet" % station)
    raise UpdateError("station %d changed interval during %d reads" % (station, attempts))


class Updater:
    # The board drives PROGRAMN 4,098 cycles (33 us) after its last response.
    PROGRAMN_WAIT_S = 0.05

    def __init__(self, transport, args):
        self.transport = transport
        self.args = args
        self.board = Board(transport)
        self.flash = Flash(self.board)
        self.board_ip = ip_value(args.board)

    def step(self, name, action, *arguments):
        start = self.transport.now()
        print("%-34s" % name, end="", flush=True)
        try:
            result = action(*arguments)
        except UpdateError:
            print(" failed after %.3f s" % (self.transport.now() - start), flush=True)
            raise
        print(" %8.3f s" % (self.transport.now() - start))
        return result

    # ---- identification ----
    def identify(self):
        self.board.connect()
        board_id, = self.board.read(BOARD_ID)
        if board_id != BOARD_ID_VALUE:
            raise UpdateError("BOARD_ID reads 0x%08x, not a sector trigger board" % board_id)
        version, image, build = self.board.read(VERSION_REGISTER, 3)
        boot_status, = self.board.read(BOOT_STATUS)
        if image >> 16 != IMAGE_MAGIC:
            raise UpdateError("IMAGE reads 0x%08x, the board runs no identified image" % image)
        jedec = self.flash.run(READ_ID) & 0xFFFFFF
        flash_status = self.flash.run(READ_STATUS) & 0xFF
        return {"version": version, "image": image, "build": build, "boot_status": boot_status,
                "jedec": jedec, "flash_status": flash_status}

    def show(self, info):
        names = {GOLDEN: "golden", UPDATABLE: "updatable"}
        print("  session      0x%08x" % self.board.session)
        print("  version      %d.%d" % (info["version"] >> 16, info["version"] & 0xFFFF))
        print("  image        %s (0x%08x)" % (names.get(info["image"] & 0xFF, "unknown"), info["image"]))
        print("  build        %08x" % info["build"])
        print("  boot status  0x%02x" % info["boot_status"])
        print("  flash        JEDEC ID 0x%06x, status 0x%02x" % (info["jedec"], info["flash_status"]))

    def current_identity(self):
        words = self.board.read(BOARD_MAC_HIGH, READOUT_PORT - BOARD_MAC_HIGH + 1)
        return {"board_mac": (words[0] & 0xFFFF) << 32 | words[1], "board_ip": words[2],
                "readout_mac": (words[3] & 0xFFFF) << 32 | words[4], "readout_ip": words[5],
                "readout_port": words[6]}

    # ---- image ----
    def clear_confirmation(self):
        self.flash.run(SECTOR_ERASE, CONFIRM)
        if parse_confirmation(self.flash.read_page(CONFIRM)) is not None:
            raise UpdateError("the confirmation record is still valid after its erase")

    def program_image(self, image):
        for offset in range(0, len(image), PAGE):
            self.flash.program_page(IMAGE_START + offset, image[offset:offset + PAGE])

    def verify_image(self, image):
        for offset in range(0, len(image), PAGE):
            self.flash.verify_page(IMAGE_START + offset, image[offset:offset + PAGE])
        found = self.flash.crc(IMAGE_START, len(image))
        if found != crc32(image):
            raise UpdateError("CRC-32 of the image in flash is 0x%08x, expected 0x%08x" % (
                found, crc32(image)))

    def boot(self, value, expect_image, image_length=0):
        """Reboot or trial boot, then wait for the board to come back as expect_image, or any image for None."""
        old = self.board.session
        self.board.write(BOOT_CONTROL, value)

        # The board pulls PROGRAMN shortly after the response, so this read
        # is answered only by a board that refused the request.
        try:
            status, board, data = self.board.exchange("read", BOOT_STATUS, count=1, attempts=1)
        except UpdateError:
            status = None
        if status == 0x00 and board == old and data[0] & BOOT_REFUSED:
            raise UpdateError("boot request refused while the flash is busy (BOOT_STATUS 0x%02x)" % data[0])

        # No request may reach the golden image within its holding time, or
        # it holds itself instead of entering the updatable image.
        # Every response restarts the board's wait before PROGRAMN, so the
        # host stays silent first and then polls more slowly than that wait.
        args = self.args
        # The golden image takes a request as a hold until its CRC-32 of the
        # image has ended, which runs at the SPI rate also in a testbench.
        self.transport.wait(args.config_time)
        if expect_image == UPDATABLE and value == REBOOT:
            self.transport.wait(args.hold_time)
            self.transport.wait(1.5 * image_length / CRC_RATE_BYTES_S / self.transport.time_scale)
        deadline = (self.transport.now() + 2 * args.config_time + args.hold_time
                    + 2 * image_length / CRC_RATE_BYTES_S)
        image = None
        while True:
            try:
                if self.board.connect() != old:
                    self.flash.idle = False
                    image, = self.board.read(IMAGE)
                    if expect_image is None or image & 0xFF == expect_image:
                        break
                    status, = self.board.read(BOOT_STATUS)
                    if status & BOOT_HELD:
                        raise BootError("the golden image was held by a request in its holding time "
                                          "(BOOT_STATUS 0x%02x)" % status)
                    if status & BOOT_DECIDED and not status & BOOT_PENDING:
                        raise BootError("the golden image stays (BOOT_STATUS 0x%02x)" % status)
            except BootError:
                raise
            except UpdateError:
                pass
            if self.transport.now() > deadline:
                raise UpdateError("the board did not come back as image %s (IMAGE %s)" % (
                    expect_image, "not read" if image is None else "0x%08x" % image))
            self.transport.wait(max(args.config_time / 10, self.PROGRAMN_WAIT_S))

        if image >> 16 != IMAGE_MAGIC:
            raise UpdateError("IMAGE reads 0x%08x after the restart" % image)
        if expect_image == UPDATABLE and args.build is not None:
            build, = self.board.read(BUILD)
            if build != args.build:
                raise UpdateError("BUILD reads %08x, expected %08x" % (build, args.build))
        return image

    def confirm(self, image):
        record = confirmation_record(len(image), crc32(image))
        self.flash.write_record(CONFIRM, record)

    # ---- identity ----
    def write_identity(self, identity):
        record = identity_record(identity)
        self.flash.write_record(IDENTITY, record)
        if parse_identity(self.flash.read_page(IDENTITY)) != identity:
            raise UpdateError("the identity sector does not read back as written")

    def identity_from(self, base):
        identity = dict(base)
        for field in identity:
            value = getattr(self.args, field, None)
            if value is not None:
                identity[field] = value
        return identity


def load_image(path):
    with open(path, "rb") as handle:
        image = handle.read()
    if not image:
        raise UpdateError("%s is empty" % path)
    if len(image) > IMAGE_LIMIT:
        raise UpdateError("%s has %d bytes, the updatable image holds at most %d" % (
            path, len(image), IMAGE_LIMIT))
    return image


# ============================================================================
# Commands
# ============================================================================

def command_info(updater, args):
    info = updater.step("identification and status", updater.identify)
    updater.show(info)
    identity = parse_identity(updater.flash.read_page(IDENTITY))
    print("  identity     %s" % ("stored, " + ip_text(identity["board_ip"]) if identity else "defaults"))
    confirmation = parse_confirmation(updater.flash.read_page(CONFIRM))
    print("  confirmation %s" % ("%d bytes, CRC-32 0x%08x" % confirmation if confirmation else "none"))


def command_update(updater, args):
    image = load_image(args.image)
    info = updater.step("identification and status", updater.identify)
    updater.show(info)
    identity = updater.identity_from(updater.current_identity())

    updater.step("clear confirmation", updater.clear_confirmation)
    if info["image"] & 0xFF != GOLDEN:
        updater.step("reboot into the golden image", updater.boot, REBOOT, GOLDEN)

    updater.step("erase %d bytes" % len(image), updater.flash.erase, IMAGE_START, len(image))
    updater.step("program %d pages" % ((len(image) + PAGE - 1) // PAGE), updater.program_image, image)
    updater.step("verify pages and CRC-32", updater.verify_image, image)
    updater.step("trial boot", updater.boot, TRIAL, UPDATABLE)
    updater.step("write confirmation", updater.confirm, image)
    updater.step("write network identity", updater.write_identity, identity)
    if identity["board_ip"] != updater.board_ip:
        updater.transport.retarget(ip_text(identity["board_ip"]))
    updater.step("reboot into the confirmed image", updater.boot, REBOOT, UPDATABLE, len(image))


def command_confirm(updater, args):
    image = load_image(args.image)
    updater.step("identification and status", updater.identify)
    updater.step("verify pages and CRC-32", updater.verify_image, image)
    updater.step("write confirmation", updater.confirm, image)


def command_identity(updater, args):
    updater.step("identification and status", updater.identify)
    identity = updater.identity_from(DEFAULT_IDENTITY if args.defaults else updater.current_identity())
    if args.clear:
        updater.step("erase network identity", updater.flash.run, SECTOR_ERASE, IDENTITY)
        return
    updater.step("write network identity", updater.write_identity, identity)
    print("  stored       MAC %s IP %s, readout MAC %s IP %s port 0x%08x" % (
        mac_text(identity["board_mac"]), ip_text(identity["board_ip"]), mac_text(identity["readout_mac"]),
        ip_text(identity["readout_ip"]), identity["readout_port"]))


def command_hold(updater, args):
    """Asks until the board answers, so a golden image that is starting holds itself."""
    def wait_for_board():
        deadline = updater.transport.now() + args.limit
        while True:
            try:
                return updater.board.connect()
            except UpdateError:
                if updater.transport.now() > deadline:
                    raise UpdateError("no answer within %g s" % args.limit)

    updater.step("wait for the board", wait_for_board)
    info = updater.step("identification and status", updater.identify)
    updater.show(info)
    if info["image"] & 0xFF == GOLDEN and info["boot_status"] & BOOT_HELD:
        print("  the golden image is held until the next start")


def command_reboot(updater, args):
    """The golden image boots the updatable one on a reboot, which then comes back through the golden one."""
    info = updater.step("identification and status", updater.identify)
    confirmation = parse_confirmation(updater.flash.read_page(CONFIRM))
    if info["image"] & 0xFF == GOLDEN:
        image = updater.step("reboot", updater.boot, REBOOT, None)
    elif confirmation is None:
        image = updater.step("reboot into the golden image", updater.boot, REBOOT, GOLDEN)
    else:
        image = updater.step("reboot into the confirmed image", updater.boot, REBOOT, UPDATABLE, confirmation[0])
    print("  running      %s image" % ("golden" if image & 0xFF == GOLDEN else "updatable"))


def command_occupancy(updater, args):
    updater.board.connect()
    for station in args.station:
        status, counts = read_interval(updater.board.read, station)
        flag = ", incomplete" if status & INTERVAL_INCOMPLETE else ""
        total = sum(map(sum, counts))
        print("station %d  interval %d%s  %d hits" % (station, status & 0xFFFFFF, flag, total))
        for layer, row in enumerate(counts):
            print("  layer %d  %s" % (layer, " ".join("%d" % count for count in row)))


def command_mask(updater, args):
    updater.board.connect()
    station = args.station
    for layer in range(LAYERS):
        address = mask_address(station, layer, 0)
        words = updater.board.read(address, TUBES // 8)
        set_tubes = [tube for where, tube in args.set if where == layer]
        clear_tubes = [tube for where, tube in args.clear if where == layer]
        if set_tubes or clear_tubes:
            words = apply_mask(words, set_tubes, clear_tubes)
            updater.board.request("table", address, count=len(words), words=words)
            words = updater.board.read(address, TUBES // 8)
        tubes = masked_tubes(words)
        print("station %d layer %d  masked: %s" % (station, layer, " ".join(map(str, tubes)) or "none"))


def arguments(argv):
    parser = argparse.ArgumentParser(description="Update, confirm and configure a sector trigger board.")
    parser.add_argument("--board", default="10.0.0.2", help="IPv4 address of the board")
    parser.add_argument("--sim", metavar="COMMAND", help="board process of the testbench instead of UDP")
    parser.add_argument("--time-scale", type=float, default=1.0,
                        help="simulated seconds per board second of the testbench board")
    parser.add_argument("--hold-time", type=float, default=10.0, help="holding time of the golden image, s")
    parser.add_argument("--config-time", type=float, default=2.0, help="configuration time of an image, s")
    parser.add_argument("--build", type=lambda text: int(text, 16), help="expected BUILD of the new image")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("info", help="identification, status and stored records")
    update = commands.add_parser("update", help="write, verify, try, confirm and start a new image")
    update.add_argument("image")
    confirm = commands.add_parser("confirm", help="confirm the image in flash after checking it")
    confirm.add_argument("image")
    identity = commands.add_parser("identity", help="store the network identity")
    identity.add_argument("--defaults", action="store_true", help="start from the defaults, not the registers")
    identity.add_argument("--clear", action="store_true", help="erase the sector, so the defaults apply")
    commands.add_parser("reboot", help="restart the board")
    hold = commands.add_parser("hold", help="ask until the board answers, holding a starting golden image")
    hold.add_argument("--limit", type=float, default=120.0, help="seconds to keep asking")
    occupancy = commands.add_parser("occupancy", help="hit counts of every tube in the last complete interval")
    occupancy.add_argument("--station", type=int, choices=range(STATIONS), action="append")
    mask = commands.add_parser("mask", help="show, set or clear tube masks of one station")
    mask.add_argument("--station", type=int, choices=range(STATIONS), required=True)
    mask.add_argument("--set", type=tube_value, action="append", default=[], metavar="LAYER:TUBE")
    mask.add_argument("--clear", type=tube_value, action="append", default=[], metavar="LAYER:TUBE")
    for command in (update, identity):
        command.add_argument("--mac", dest="board_mac", type=mac_value)
        command.add_argument("--ip", dest="board_ip", type=ip_value)
        command.add_argument("--readout-mac", type=mac_value)
        command.add_argument("--readout-ip", type=ip_value)
        command.add_argument("--readout-port", type=lambda text: int(text, 0))
    args = parser.parse_args(argv)
    if args.command == "occupancy" and not args.station:
        args.station = list(range(STATIONS))
    return args


def main(argv=None):
    args = arguments(argv)
    if args.sim:
        transport = SimTransport(args.sim, args.board, args.time_scale)
    else:
        transport = UdpTransport(args.board)
    updater = Updater(transport, args)
    handlers = {"info": command_info, "update": command_update, "confirm": command_confirm,
                "identity": command_identity, "reboot": command_reboot, "hold": command_hold,
                "occupancy": command_occupancy, "mask": command_mask}
    start = transport.now()
    try:
        handlers[args.command](updater, args)
    except UpdateError as error:
        print("smt_update: %s" % error, file=sys.stderr)
        return 1
    finally:
        transport.close()
    print("%-34s %8.3f s" % ("total", transport.now() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
