#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cases_flash.py  Flash, boot and network identity cases
# ----------------------------------------------------------------------------
import argparse
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from smt.ethernet import crc32  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "flash")
BANNER = "# " + "-" * 76

# ---- registers ----
VERSION_ADDRESS = 0x0006
BOARD_MAC_HIGH  = 0x0030
FLASH_COMMAND   = 0x0050
FLASH_ADDRESS   = 0x0051
FLASH_STATUS    = 0x0053
FLASH_RESULT    = 0x0054
BOOT_CONTROL    = 0x0056
BOOT_STATUS     = 0x0057
FLASH_REFUSALS  = 0x0131
PAGE_BUFFER     = 0x0200

VERSION = 0x00010002
REBOOT  = 0x52454254
TRIAL   = 0x54524941

READ_ID, READ_STATUS, READ_PAGE, PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE, CRC = range(1, 8)

BUSY, DONE, REFUSED, TIMED_OUT, FLASH_BUSY = 0x01, 0x02, 0x04, 0x08, 0x10
RESULT_MASK = 0x000F000F

IDENTITY_LOADED, IDENTITY_DONE, CONFIRMED, CRC_MATCHED, HELD, DECIDED, PENDING, BOOT_REFUSED = (
    1 << bit for bit in range(8))

# ---- flash model ----
JEDEC_ID = 0xEF4018
SPI_BYTE_US = 8 / 31.25
OPCODE_PROGRAM, OPCODE_SECTOR, OPCODE_BLOCK = 0x02, 0x20, 0xD8

# ---- layout ----
GOLDEN = 0x000000
UPDATE = 0x400000
IDENTITY = 0xFFD000
CONFIRM = 0xFFE000
JUMP = 0xFFF000

# ---- testbench images ----
IMAGE_MAGIC = 0x534D5442
GOLDEN_PAYLOAD = 236
UPDATE_PAYLOAD = 748

# One script millisecond is 2^-10 ms, because the testbench builds the board
# with a lease tick of 2^16 cycles.
SCRIPT_MS_US = 1000 / 1024
HOLD_US = 100
PROGRAMN_US = 131.1


def script_ms(microseconds):
    return int(microseconds / SCRIPT_MS_US) + 1


# ============================================================================
# Flash contents
# ============================================================================

def testbench_image(address, kind, boot_address, payload_length):
    """Header and payload in the format of the configuration model."""
    payload = bytes((i * 151 + kind * 89 + (address >> 16)) & 0xFF for i in range(payload_length))
    header = struct.pack(">4I", IMAGE_MAGIC, kind, boot_address, payload_length)
    return header + struct.pack(">I", crc32(header + payload)) + payload


def build_word(image):
    return struct.unpack(">I", image[16:20])[0]


def words_bytes(words):
    return b"".join(struct.pack(">I", word) for word in words)


def identity_record(board_mac, board_ip, readout_mac, readout_ip, readout_port):
    words = [0x53494431, board_mac >> 32, board_mac & 0xFFFFFFFF, board_ip, readout_mac >> 32,
             readout_mac & 0xFFFFFFFF, readout_ip, readout_port]
    return words_bytes(words + [crc32(words_bytes(words))])


def confirmation_record(image, address=UPDATE):
    words = [0x53434631, address, len(image), crc32(image)]
    return words_bytes(words + [crc32(words_bytes(words))])


def page_words(data):
    return list(struct.unpack(">64I", data.ljust(256, b"\xff")))


GOLDEN_IMAGE = testbench_image(GOLDEN, 0, UPDATE, GOLDEN_PAYLOAD)
UPDATE_IMAGE = testbench_image(UPDATE, 1, GOLDEN, UPDATE_PAYLOAD)


class Flash:
    def __init__(self):
        self.bytes = {}

    def put(self, address, data):
        for offset, value in enumerate(data):
            self.bytes[address + offset] = value

    def hex_lines(self):
        lines = []
        for page in sorted({address >> 8 for address in self.bytes}):
            data = [self.bytes.get((page << 8) + offset, 0xFF) for offset in range(256)]
            lines.append("@%06x" % (page << 8))
            lines += [" ".join("%02x" % value for value in data[row:row + 32]) for row in range(0, 256, 32)]
        return lines


# ============================================================================
# Host script
# ============================================================================

class Script:
    """Lines of one start, with packet ids and the session of host A."""

    def __init__(self, quiet_start=False):
        self.lines = []
        if quiet_start:
            self.lines.append("quiet_start")
        self.lines.append("host A 10.0.0.10 50001")
        self.session = 1
        self.packet = 0

    def comment(self, text):
        self.lines += ["", "# " + text]

    def line(self, text):
        self.lines.append(text)

    def query(self):
        self.packet += 1
        self.lines.append("send A query %d S0" % self.packet)
        self.lines.append("expect A query ok %d S0 S%d" % (self.packet, self.session))

    def write(self, address, words):
        words = words if isinstance(words, (list, tuple)) else [words]
        self.packet += 1
        self.lines.append("send A write %d S%d 0x%04X %s" % (self.packet, self.session, address,
                                                              " ".join("0x%X" % word for word in words)))
        self.lines.append("expect A write ok %d S%d S%d" % (self.packet, self.session, self.session))

    def read(self, address, values):
        self.packet += 1
        self.lines.append("send A read %d S%d 0x%04X %d" % (self.packet, self.session, address, len(values)))
        self.lines.append("expect A read ok %d S%d S%d %s" % (self.packet, self.session, self.session,
                                                               " ".join("0x%X" % value for value in values)))

    def poll(self, address, mask, value, microseconds):
        self.lines.append("poll S%d 0x%04X 0x%08X 0x%08X %d" % (self.session, address, mask, value,
                                                                 script_ms(microseconds)))

    def wait(self, microseconds):
        self.lines.append("wait %d" % script_ms(microseconds))

    def reset(self):
        self.lines.append("reset")
        self.session += 1
        self.packet = 0

    # ---- flash operations ----
    def start(self, operation, address=0, length=0):
        self.write(FLASH_ADDRESS, [address, length])
        self.write(FLASH_COMMAND, operation)

    def finish(self, operation, microseconds, outcome=DONE):
        self.poll(FLASH_STATUS, RESULT_MASK, (operation << 16) | outcome, microseconds)

    def run(self, operation, address=0, length=0, microseconds=200):
        self.start(operation, address, length)
        self.finish(operation, microseconds)

    def program(self, address, data):
        self.write(PAGE_BUFFER, page_words(data))
        self.run(PAGE_PROGRAM, address, microseconds=120)

    def read_back(self, address, data):
        self.run(READ_PAGE, address, microseconds=120)
        self.read(PAGE_BUFFER, page_words(data))


def write_case(directory, starts, flash=None):
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))
    files = {"start%d.txt" % index: script.lines for index, script in enumerate(starts)}
    if flash is not None:
        files["flash.hex"] = flash.hex_lines()
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("%s\n# %s  generated by model/cases_flash.py, do not edit\n%s\n" % (BANNER, name, BANNER))
            handle.write("\n".join(lines).strip("\n") + "\n")


def standard_flash(confirmed=False, corrupt=None, identity=None):
    flash = Flash()
    flash.put(GOLDEN, GOLDEN_IMAGE)
    flash.put(UPDATE, UPDATE_IMAGE)
    if confirmed:
        flash.put(CONFIRM, confirmation_record(UPDATE_IMAGE))
    if corrupt is not None:
        flash.put(UPDATE + corrupt, bytes([UPDATE_IMAGE[corrupt] ^ 0xFF]))
    if identity is not None:
        flash.put(IDENTITY, identity)
    return flash


# The golden image reads the confirmation and the image at the SPI rate
# after its identity load, then waits out the holding time.
BOOT_DECISION_US = HOLD_US + (36 + 20 + len(UPDATE_IMAGE) + 16) * SPI_BYTE_US + 40


# ============================================================================
# Cases
# ============================================================================

def identify():
    script = Script()
    script.comment("identification and the registers after configuration")
    script.read(VERSION_ADDRESS, [VERSION, 0x53490100, build_word(GOLDEN_IMAGE)])
    script.poll(BOOT_STATUS, IDENTITY_LOADED | IDENTITY_DONE | CONFIRMED, IDENTITY_DONE, 100)
    script.poll(FLASH_STATUS, BUSY, 0, 100)
    script.read(FLASH_REFUSALS, [0, 0])

    script.comment("read ID and read status")
    script.run(READ_ID)
    script.read(FLASH_RESULT, [JEDEC_ID])
    script.run(READ_STATUS)
    script.read(FLASH_RESULT, [0])

    script.comment("read page and CRC-32 of the golden image")
    script.read_back(GOLDEN, GOLDEN_IMAGE[:256])
    script.run(CRC, GOLDEN, len(GOLDEN_IMAGE), microseconds=150)
    script.read(FLASH_RESULT, [crc32(GOLDEN_IMAGE)])
    script.run(CRC, GOLDEN + 0x11, 3, microseconds=20)
    script.read(FLASH_RESULT, [crc32(GOLDEN_IMAGE[0x11:0x14])])

    script.comment("unknown operations and CRC ranges outside the flash are refused and counted")
    for operation in (0, 8, 15):
        script.write(FLASH_COMMAND, operation)
        script.poll(FLASH_STATUS, RESULT_MASK, (operation << 16) | REFUSED, 50)
    for address, length in ((GOLDEN, 0), (0xFFFFFF, 2)):
        script.start(CRC, address, length)
        script.poll(FLASH_STATUS, RESULT_MASK, (CRC << 16) | REFUSED, 50)
    script.read(FLASH_REFUSALS, [5])
    script.line("flash_ignored 0")
    return [script], None


def golden_refused():
    script = Script()
    refusals = [(PAGE_PROGRAM, GOLDEN), (PAGE_PROGRAM, 0x3FFF00), (PAGE_PROGRAM, 0x3FFFFF),
                (SECTOR_ERASE, GOLDEN), (SECTOR_ERASE, 0x3FF000), (SECTOR_ERASE, 0x3FFFFF),
                (BLOCK_ERASE, GOLDEN), (BLOCK_ERASE, 0x3F0000), (BLOCK_ERASE, 0x3FFFFF),
                (PAGE_PROGRAM, JUMP), (PAGE_PROGRAM, 0xFFFFFF), (SECTOR_ERASE, JUMP),
                (SECTOR_ERASE, 0xFFFFFF), (BLOCK_ERASE, 0xFF0000), (BLOCK_ERASE, 0xFFFFFF)]
    script.comment("every aligned size inside the golden image and the jump data")
    script.write(PAGE_BUFFER, [0] * 64)
    for count, (operation, address) in enumerate(refusals, 1):
        script.start(operation, address)
        script.poll(FLASH_STATUS, RESULT_MASK, (operation << 16) | REFUSED, 50)
        script.read(FLASH_REFUSALS, [count])
    script.line("flash_count 0x%02X 0" % OPCODE_PROGRAM)
    script.line("flash_count 0x%02X 0" % OPCODE_SECTOR)
    script.line("flash_count 0x%02X 0" % OPCODE_BLOCK)
    script.line("flash_expect 0x%06X %s" % (GOLDEN, GOLDEN_IMAGE[:32].hex()))

    script.comment("the first page, sector and block after the golden image are taken")
    script.run(SECTOR_ERASE, UPDATE, microseconds=150)
    script.program(UPDATE, bytes(range(256)))
    script.run(BLOCK_ERASE, UPDATE, microseconds=300)
    script.run(SECTOR_ERASE, CONFIRM, microseconds=150)
    script.line("flash_count 0x%02X 1" % OPCODE_PROGRAM)
    script.line("flash_count 0x%02X 2" % OPCODE_SECTOR)
    script.line("flash_count 0x%02X 1" % OPCODE_BLOCK)

    script.comment("the address is latched when the command starts")
    script.start(SECTOR_ERASE, UPDATE)
    script.write(FLASH_ADDRESS, GOLDEN)
    script.finish(SECTOR_ERASE, 150)
    script.line("flash_count 0x%02X 3" % OPCODE_SECTOR)
    script.line("flash_expect 0x%06X %s" % (GOLDEN, GOLDEN_IMAGE[:32].hex()))
    script.read(FLASH_REFUSALS, [len(refusals)])
    return [script], None


def timeout():
    script = Script()
    script.comment("the flash stays busy after a page program")
    script.line("flash_stick")
    script.write(PAGE_BUFFER, page_words(bytes(range(256))))
    script.start(PAGE_PROGRAM, UPDATE)
    script.poll(FLASH_STATUS, RESULT_MASK | FLASH_BUSY, (PAGE_PROGRAM << 16) | TIMED_OUT | FLASH_BUSY, 150)

    script.comment("the flash is released, and the next operation waits for it")
    script.line("flash_busy 0")
    script.run(READ_ID)
    script.read(FLASH_RESULT, [JEDEC_ID])
    script.line("flash_expect 0x%06X %s" % (UPDATE, bytes(range(16)).hex()))
    script.line("flash_ignored 0")
    return [script], None


def reboot_mid_erase():
    script = Script()
    script.comment("reboot and trial boot while a block erase runs")
    script.start(BLOCK_ERASE, UPDATE)
    script.write(BOOT_CONTROL, REBOOT)
    script.poll(BOOT_STATUS, BOOT_REFUSED | PENDING, BOOT_REFUSED, 20)
    script.write(BOOT_CONTROL, TRIAL)
    script.read(FLASH_REFUSALS, [0, 2])
    script.finish(BLOCK_ERASE, 300)
    script.line("flash_count 0x%02X 1" % OPCODE_BLOCK)
    script.line("flash_expect 0x%06X %s" % (UPDATE, "ff" * 32))

    script.comment("an unknown BOOT_CONTROL value is ignored")
    script.write(BOOT_CONTROL, 0x12345678)
    script.wait(PROGRAMN_US + 50)
    script.read(FLASH_REFUSALS, [0, 2])
    return [script], standard_flash()


def reset_mid_erase():
    script = Script()
    data = bytes((7 * i + 1) & 0xFF for i in range(256))
    script.comment("a system reset in the middle of a block erase")
    script.start(BLOCK_ERASE, UPDATE)
    script.wait(20)
    script.line("hold system")
    script.wait(3)
    script.line("release system")
    script.session += 1
    script.packet = 0

    script.comment("the unit waits for the erase before the identity load, so the network is held")
    script.packet += 1
    script.line("send A query %d S0" % script.packet)
    script.line("quiet")
    script.wait(200)
    script.query()
    script.poll(FLASH_STATUS, BUSY | FLASH_BUSY, 0, 20)
    script.poll(BOOT_STATUS, IDENTITY_DONE, IDENTITY_DONE, 20)
    script.line("flash_expect 0x%06X %s" % (UPDATE, "ff" * 32))

    script.comment("the next command completes")
    script.program(UPDATE, data)
    script.read_back(UPDATE, data)
    script.line("flash_count 0x%02X 1" % OPCODE_BLOCK)
    script.line("flash_count 0x%02X 1" % OPCODE_PROGRAM)
    script.line("flash_ignored 0")
    return [script], standard_flash()


def trial_boot():
    golden = Script()
    golden.comment("trial boot of the updatable image without a confirmation")
    golden.write(BOOT_CONTROL, TRIAL)
    golden.line("expect_reboot %d" % script_ms(PROGRAMN_US + 50))

    updatable = Script()
    updatable.read(VERSION_ADDRESS, [VERSION, 0x53490101, build_word(UPDATE_IMAGE)])
    updatable.poll(BOOT_STATUS, CONFIRMED, 0, 50)
    updatable.comment("trial boot is refused in the updatable image")
    updatable.write(BOOT_CONTROL, TRIAL)
    updatable.wait(PROGRAMN_US + 50)
    updatable.comment("a reboot returns to the golden image")
    updatable.write(BOOT_CONTROL, REBOOT)
    updatable.line("expect_reboot %d" % script_ms(PROGRAMN_US + 50))

    again = Script(quiet_start=True)
    again.comment("no confirmation, so the golden image stays")
    again.wait(BOOT_DECISION_US + PROGRAMN_US)
    again.query()
    again.read(VERSION_ADDRESS, [VERSION, 0x53490100, build_word(GOLDEN_IMAGE)])
    again.poll(BOOT_STATUS, CONFIRMED | HELD | DECIDED, DECIDED, 20)
    return [golden, updatable, again], standard_flash()


def confirmed_boot():
    golden = Script(quiet_start=True)
    golden.comment("a confirmed image is entered after the holding time")
    golden.line("expect_reboot %d" % script_ms(BOOT_DECISION_US + PROGRAMN_US + 100))
    updatable = Script()
    updatable.read(VERSION_ADDRESS, [VERSION, 0x53490101, build_word(UPDATE_IMAGE)])
    return [golden, updatable], standard_flash(confirmed=True)


def confirmed_corrupt():
    golden = Script(quiet_start=True)
    golden.comment("one byte of the third page differs from the confirmed CRC")
    golden.wait(BOOT_DECISION_US + PROGRAMN_US)
    golden.query()
    golden.read(VERSION_ADDRESS, [VERSION, 0x53490100, build_word(GOLDEN_IMAGE)])
    golden.poll(BOOT_STATUS, CONFIRMED | CRC_MATCHED | HELD | DECIDED, CONFIRMED | DECIDED, 20)
    return [golden], standard_flash(confirmed=True, corrupt=0x2A5)


def hold_request():
    golden = Script(quiet_start=True)
    golden.comment("a request in the holding time holds the golden image")
    golden.wait(HOLD_US / 2)
    golden.query()
    golden.wait(BOOT_DECISION_US + PROGRAMN_US)
    golden.read(VERSION_ADDRESS, [VERSION, 0x53490100, build_word(GOLDEN_IMAGE)])
    golden.poll(BOOT_STATUS, HELD | DECIDED, HELD | DECIDED, 20)
    return [golden], standard_flash(confirmed=True)


STORED = (0x02000000000B, 0x0A00000B, 0x020000000064, 0x0A000064, 0xC351C352)
DEFAULTS = (0x020000000001, 0x0A000002, 0, 0, 0xC350C350)


def identity_words(identity):
    return [identity[0] >> 32, identity[0] & 0xFFFFFFFF, identity[1], identity[2] >> 32,
            identity[2] & 0xFFFFFFFF, identity[3], identity[4]]


def board_line(identity):
    mac = ":".join("%02x" % ((identity[0] >> shift) & 0xFF) for shift in range(40, -8, -8))
    ip = ".".join(str((identity[1] >> shift) & 0xFF) for shift in (24, 16, 8, 0))
    return mac, ip


def identity():
    script = Script()
    record = identity_record(*STORED)
    script.comment("blank sector, defaults")
    script.read(BOARD_MAC_HIGH, identity_words(DEFAULTS))
    script.poll(BOOT_STATUS, IDENTITY_LOADED | IDENTITY_DONE, IDENTITY_DONE, 20)

    script.comment("identity stored, then a system reset")
    script.run(SECTOR_ERASE, IDENTITY, microseconds=150)
    script.program(IDENTITY, record)
    script.read_back(IDENTITY, record)
    script.reset()
    script.wait(20)
    script.line("board %s %s" % board_line(DEFAULTS))
    script.packet += 1
    script.line("send A query %d S0" % script.packet)
    script.line("quiet")
    script.line("board %s %s" % board_line(STORED))
    script.query()
    script.read(BOARD_MAC_HIGH, identity_words(STORED))
    script.poll(BOOT_STATUS, IDENTITY_LOADED | IDENTITY_DONE, IDENTITY_LOADED | IDENTITY_DONE, 20)

    script.comment("a bad record gives the defaults")
    bad = record[:35] + bytes([record[35] ^ 1])
    script.run(SECTOR_ERASE, IDENTITY, microseconds=150)
    script.program(IDENTITY, bad)
    script.reset()
    script.wait(20)
    script.line("board %s %s" % board_line(STORED))
    script.packet += 1
    script.line("send A query %d S0" % script.packet)
    script.line("quiet")
    script.line("board %s %s" % board_line(DEFAULTS))
    script.query()
    script.read(BOARD_MAC_HIGH, identity_words(DEFAULTS))
    script.poll(BOOT_STATUS, IDENTITY_LOADED | IDENTITY_DONE, IDENTITY_DONE, 20)
    return [script], None


def repeat_program():
    script = Script()
    data = bytes((i * 37 + 11) & 0xFF for i in range(256))
    script.comment("a page program request and its copy, executed once")
    script.run(SECTOR_ERASE, UPDATE, microseconds=150)
    script.write(PAGE_BUFFER, page_words(data))
    script.write(FLASH_ADDRESS, [UPDATE, 0])
    script.packet += 1
    for _ in range(2):
        script.line("send A write %d S1 0x%04X 0x%X" % (script.packet, FLASH_COMMAND, PAGE_PROGRAM))
        script.line("cycles 1")
    for _ in range(2):
        script.line("expect A write ok %d S1 S1" % script.packet)
    script.finish(PAGE_PROGRAM, 120)

    script.comment("a late copy after the program ended is answered from the store")
    script.line("send A write %d S1 0x%04X 0x%X" % (script.packet, FLASH_COMMAND, PAGE_PROGRAM))
    script.line("expect A write ok %d S1 S1" % script.packet)
    script.wait(20)
    script.finish(PAGE_PROGRAM, 20)
    script.line("flash_count 0x%02X 1" % OPCODE_PROGRAM)
    script.read(FLASH_REFUSALS, [0])
    script.read_back(UPDATE, data)
    script.line("flash_expect 0x%06X %s" % (UPDATE, data.hex()))
    return [script], standard_flash()


# The stimulus of the full-rate case at 7,000 crossings. At 8,000 the
# model's readout frames no longer match the board's. The SPI
# transfers of one page take 66 us, so the writes and the reads run under
# traffic in two cases, and each script ends before the stimulus does.
TRAFFIC_CROSSINGS = 7000
TRAFFIC_START = 300


def traffic(name):
    from make_long_runs import LongCase

    case = LongCase("full_rate", TRAFFIC_CROSSINGS, seed_phase_bits=6)
    case.send_readout(rxc_ppm=-25)
    case.bcr(310)
    case.seeds_from(600, TRAFFIC_CROSSINGS - 700)
    case.accepts_between(620, TRAFFIC_CROSSINGS - 400)
    case.traffic(360, TRAFFIC_CROSSINGS - 300)

    data = bytes((i * 73 + 5) & 0xFF for i in range(256))
    script = Script()
    script.line("at %d" % TRAFFIC_START)
    if name == "traffic_write":
        script.comment("erase and program a page under full traffic")
        script.run(SECTOR_ERASE, UPDATE + 0x1000, microseconds=150)
        script.program(UPDATE + 0x1000, data)
        script.line("flash_expect 0x%06X %s" % (UPDATE + 0x1000, data.hex()))
    else:
        script.comment("read back and CRC-32 of the golden image under full traffic")
        script.read_back(GOLDEN, GOLDEN_IMAGE[:256])
        script.run(CRC, GOLDEN, 64, microseconds=40)
        script.read(FLASH_RESULT, [crc32(GOLDEN_IMAGE[:64])])
    return case, script


def write_traffic(name, directory):
    case, script = traffic(name)
    case.write(directory)
    for file_name in os.listdir(directory):
        path = os.path.join(directory, file_name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("generated by model/make_cases.py", "generated by model/cases_flash.py", 1))
    with open(os.path.join(directory, "case.cfg"), "a") as handle:
        handle.write("host host.txt\n")
    with open(os.path.join(directory, "host.txt"), "w") as handle:
        handle.write("%s\n# host.txt  generated by model/cases_flash.py, do not edit\n%s\n" % (BANNER, BANNER))
        handle.write("\n".join(script.lines) + "\n")


TRAFFIC_CASES = ("traffic_read", "traffic_write")


CASES = {
    "identify": identify, "golden_refused": golden_refused, "timeout": timeout,
    "reboot_mid_erase": reboot_mid_erase, "reset_mid_erase": reset_mid_erase, "trial_boot": trial_boot,
    "confirmed_boot": confirmed_boot, "confirmed_corrupt": confirmed_corrupt, "hold_request": hold_request,
    "identity": identity, "repeat_program": repeat_program,
}


def main():
    parser = argparse.ArgumentParser(description="Write the flash and boot cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all when omitted")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()

    for name in args.names or sorted(CASES) + list(TRAFFIC_CASES):
        if name in TRAFFIC_CASES:
            write_traffic(name, os.path.join(args.out, name))
            print("%-18s case folder" % name)
            continue
        if name not in CASES:
            sys.exit("unknown case %s" % name)
        starts, flash = CASES[name]()
        write_case(os.path.join(args.out, name), starts, flash)
        print("%-18s %d start%s" % (name, len(starts), "s" if len(starts) > 1 else ""))


if __name__ == "__main__":
    main()
