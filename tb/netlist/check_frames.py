#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_frames.py  Netlist pin capture against the case
# ----------------------------------------------------------------------------
"""Check the candidate link and RGMII frames captured from the netlist."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from smt.ethernet import PREAMBLE, REGISTER_PORT, fcs_ok  # noqa: E402
from smt.link import K_COMMA, K_EOF, K_SOF, decode_table  # noqa: E402

LATENCY = 320
FRAME_DATA = 8
SEED_SOF = (0x05B, 0x3A4)
READOUT_IP = 0x0035
READOUT_PORT = 0x0036
READOUT_PORT_DEFAULT = 0xC350C350
OWN_IP = 0x0A000001

# ---- capture lines ----------------------------------------------------------
SLOT_LINE = re.compile(r"slot\s+(\d+)\s+([0-9a-fA-FxXzZ]{3})")
RESET_LINE = re.compile(r"reset\s+(\d+)")
SESSION_LINE = re.compile(r"session\s+([0-9a-f]{8}|none)")
REGISTER_LINE = re.compile(r"register\s+([0-9a-f]{8})\s+([0-9a-f]{8})\s+(ok|refused|none)")
READ_LINE = re.compile(r"read\s+(\d+)\s+([0-9a-f]{8})\s+(ok|refused|none)\s+([0-9a-fxz]{8})")
FRAME_LINE = re.compile(r"frame\s+(\d+)\s+((?:[0-9a-fA-FxXzZ]{2})*)(\s+error)?")
CONTROL_LINE = re.compile(r"control\s+(\d+)\s+unknown")
END_LINE = re.compile(r"end\s+(\d+)")


class Capture:
    def __init__(self):
        self.symbols = []
        self.reset = None
        self.session = None
        self.registers = []
        self.reads = []
        self.frames = []
        self.control_unknown = None
        self.end = None


class CaptureError(Exception):
    pass


def case_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                yield number, line


def read_capture(path):
    capture = Capture()
    for number, line in case_lines(path):
        where = f"{path}:{number}"
        if capture.end is not None:
            raise CaptureError(f"{where}: line after the end line: {line}")
        if match := SLOT_LINE.fullmatch(line):
            if int(match[1]) != len(capture.symbols):
                raise CaptureError(f"{where}: slot {match[1]} out of order")
            capture.symbols.append(match[2].lower())
        elif match := RESET_LINE.fullmatch(line):
            capture.reset = int(match[1])
        elif match := SESSION_LINE.fullmatch(line):
            capture.session = match[1]
        elif match := REGISTER_LINE.fullmatch(line):
            capture.registers.append((int(match[1], 16), int(match[2], 16), match[3]))
        elif match := READ_LINE.fullmatch(line):
            capture.reads.append((int(match[1]), int(match[2], 16), match[3], match[4]))
        elif match := FRAME_LINE.fullmatch(line):
            capture.frames.append((int(match[1]), match[2].lower(), match[3] is not None))
        elif match := CONTROL_LINE.fullmatch(line):
            capture.control_unknown = int(match[1])
        elif match := END_LINE.fullmatch(line):
            capture.end = int(match[1])
            if capture.end != len(capture.symbols):
                raise CaptureError(f"{where}: end after {capture.end} slots, {len(capture.symbols)} written")
        else:
            raise CaptureError(f"{where}: line not understood: {line}")
    if not capture.symbols:
        raise CaptureError(f"{path}: no slot captured")
    if capture.end is None:
        raise CaptureError(f"{path}: no end line, the run stopped early")
    return capture


# CRC-16 of the link frames: polynomial 0x1021 from 0xFFFF, MSB first, no
# final XOR
def frame_crc(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


# ---- case files -------------------------------------------------------------
def read_seed_sof(path):
    return {slot for slot, (_, line) in enumerate(case_lines(path)) if int(line, 16) in SEED_SOF}


def read_expected(path):
    expected = {}
    for number, line in case_lines(path):
        fields = line.split()
        if len(fields) != 9:
            raise CaptureError(f"{path}:{number}: line not understood: {line}")
        expected[int(fields[0])] = bytes(int(field, 16) for field in fields[1:])
    return expected


def read_readout(path):
    if not os.path.exists(path):
        return []
    return [bytes.fromhex(line) for _, line in case_lines(path)]


def read_script(path):
    """Reads of the host script with their packet id, address and expected value."""
    reads = {}
    if not os.path.isfile(path):
        return []
    for number, line in case_lines(path):
        fields = line.split()
        if fields[:3] == ["send", "A", "read"] and len(fields) == 7:
            reads[int(fields[3])] = [int(fields[5], 16), None]
        elif fields[:4] == ["expect", "A", "read", "ok"] and len(fields) == 8 and int(fields[4]) in reads:
            reads[int(fields[4])][1] = int(fields[7], 16)
        elif fields[:3] in (["send", "A", "read"], ["expect", "A", "read"]):
            raise ValueError(f"{path}:{number}: read line not understood: {line}")
    for packet, (address, value) in reads.items():
        if value is None:
            raise ValueError(f"{path}: read {packet} of 0x{address:04x} has no expected value")
    return [(packet, address, value) for packet, (address, value) in sorted(reads.items())]


def read_registers(path):
    registers = []
    for number, line in case_lines(path):
        fields = line.split()
        if fields[0] == "register":
            if len(fields) != 3:
                raise CaptureError(f"{path}:{number}: line not understood: {line}")
            registers.append((int(fields[1], 16), int(fields[2], 16)))
    return registers


# ---- checks -----------------------------------------------------------------
class Checker:
    def __init__(self):
        self.passed = {"candidates": 0, "registers": 0, "reads": 0, "readout frames": 0}
        self.failed = 0

    def fail(self, text):
        print(f"FAIL {text}")
        self.failed += 1

    def unknowns(self, capture):
        # Every slot must be known, those before the reset release included.
        for slot, text in enumerate(capture.symbols):
            if not re.fullmatch(r"[0-9a-f]{3}", text):
                if capture.reset is None:
                    where = "and the transmitter reset was never released"
                elif slot < capture.reset:
                    where = f"before the reset release in slot {capture.reset}"
                else:
                    where = f"after the reset release in slot {capture.reset}"
                self.fail(f"unknown symbol {text} in slot {slot}, {where}")
        if capture.control_unknown is not None:
            self.fail(f"unknown RGMII TX_CTL in slot {capture.control_unknown}")

    def candidates(self, capture, seed_sof, expected):
        table = decode_table()
        seen = set()
        synced = False
        frame_slot = None
        data = []

        def check(slot, frame):
            if slot - LATENCY not in seed_sof:
                self.fail(f"frame in slot {slot}: no seed SOF in slot {slot - LATENCY}")
            elif slot not in expected or slot in seen:
                self.fail(f"extra, early or late frame in slot {slot}: {frame.hex()}")
            elif expected[slot] != frame:
                seen.add(slot)
                self.fail(f"frame in slot {slot}: {frame.hex()}, expected {expected[slot].hex()}")
            else:
                seen.add(slot)
                self.passed["candidates"] += 1

        # framing as in the board-level testbench, on the crossing grid
        for slot, text in enumerate(capture.symbols):
            symbol = int(text, 16) if re.fullmatch(r"[0-9a-f]{3}", text) else None
            code = table.get(symbol)
            if not synced:
                synced = code == (K_COMMA, True)
                continue
            if code is None:
                if frame_slot is not None:
                    self.fail(f"frame from slot {frame_slot} broken by symbol {text}")
                frame_slot = None
                synced = False
                continue
            byte, control = code
            if control and byte == K_SOF:
                if frame_slot is not None:
                    self.fail(f"frame from slot {frame_slot} cut by a new SOF")
                frame_slot, data = slot, []
            elif frame_slot is not None and len(data) < FRAME_DATA + 2 and not control:
                data.append(byte)
            elif frame_slot is not None and len(data) == FRAME_DATA + 2 and control and byte == K_EOF:
                frame, sent = bytes(data[:FRAME_DATA]), data[FRAME_DATA] << 8 | data[FRAME_DATA + 1]
                if sent != frame_crc(frame):
                    self.fail(f"frame in slot {frame_slot}: {frame.hex()} with CRC {sent:04x}, "
                              f"expected {frame_crc(frame):04x}")
                else:
                    check(frame_slot, frame)
                frame_slot = None
            elif frame_slot is not None:
                self.fail(f"frame from slot {frame_slot} broken by {'K' if control else 'D'}{byte:02x}")
                frame_slot = None

        for slot in sorted(set(expected) - seen):
            self.fail(f"missing frame in slot {slot}: {expected[slot].hex()}")

    def registers(self, capture, wanted):
        if wanted and capture.session in (None, "none"):
            self.fail("no answer to the session query")
            return
        got = {(address, value): status for address, value, status in capture.registers}
        for address, value in wanted:
            status = got.get((address, value))
            if status == "ok":
                self.passed["registers"] += 1
            else:
                self.fail(f"register 0x{address:04x} = 0x{value:08x}: {status or 'not sent'}")

    def reads(self, capture, script):
        if script and capture.session in (None, "none"):
            self.fail("no answer to the session query")
            return
        got = {packet: (address, status, value) for packet, address, status, value in capture.reads}
        for packet, address, value in script:
            if packet not in got:
                self.fail(f"read {packet} of 0x{address:04x}: not sent")
                continue
            sent, status, text = got[packet]
            if sent != address or status != "ok":
                self.fail(f"read {packet} of 0x{address:04x}: {status} at 0x{sent:04x}")
            elif text != f"{value:08x}":
                self.fail(f"read {packet} of 0x{address:04x} gave 0x{text}, expected 0x{value:08x}")
            else:
                self.passed["reads"] += 1

    def frames(self, capture, wanted, readout, least):
        settings = dict(wanted)
        readout_ip = settings.get(READOUT_IP, 0)
        readout_port = settings.get(READOUT_PORT, READOUT_PORT_DEFAULT)
        count = 0
        for slot, text, error in capture.frames:
            # A frame with unknown bits fails, and is still sorted on its
            # known bits so that the frames after it keep their places.
            known = re.fullmatch(r"(?:[0-9a-f]{2})*", text) is not None
            if not known:
                first = re.search(r"[xz]", text).start() // 2 - len(PREAMBLE)
                self.fail(f"unknown value in the frame from slot {slot}, first at byte {first}: "
                          f"{text[2 * len(PREAMBLE):][:120]}")
                text = re.sub(r"[xz]", "0", text)
            wire = bytes.fromhex(text)
            if error:
                self.fail(f"TX_ER asserted in the frame from slot {slot}")
            if not wire.startswith(PREAMBLE):
                self.fail(f"frame from slot {slot} without preamble and SFD: {text[:40]}")
                continue
            frame = wire[len(PREAMBLE):]
            if known and not fcs_ok(frame):
                self.fail(f"bad FCS in the frame from slot {slot}: {frame.hex()[:80]}")
                continue
            frame = frame[:-4]
            udp = len(frame) >= 42 and frame[12:14] == b"\x08\x00" and frame[23] == 17
            destination_ip = int.from_bytes(frame[30:34], "big") if udp else None
            ports = int.from_bytes(frame[34:38], "big") if udp else None
            if udp and readout_ip and destination_ip == readout_ip and ports == readout_port:
                # a frame that matches a later line counts the ones between as missing
                if known and frame in readout[count + 1:]:
                    found = readout.index(frame, count + 1)
                    for index in range(count, found):
                        self.fail(f"missing readout frame {index + 1}: {readout[index].hex()[:80]}")
                    count = found
                if count >= len(readout):
                    self.fail(f"extra readout frame in slot {slot}: {frame.hex()[:80]}")
                elif known and frame != readout[count]:
                    self.fail(f"readout frame {count + 1} in slot {slot} differs: {frame.hex()[:80]}")
                elif known:
                    self.passed["readout frames"] += 1
                count += 1
            elif udp and destination_ip == OWN_IP and ports >> 16 == REGISTER_PORT:
                continue
            else:
                self.fail(f"unexpected frame in slot {slot}: {frame.hex()[:80]}")
        for index in range(count, min(least, len(readout))):
            self.fail(f"missing readout frame {index + 1}: {readout[index].hex()[:80]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder, with candidates.exp cut to the run")
    parser.add_argument("capture", help="capture file of the netlist testbench")
    parser.add_argument("--candidates", type=int, default=1, help="fewest candidates the cut case must hold")
    parser.add_argument("--readout", type=int, default=0, help="readout frames that must arrive")
    args = parser.parse_args()

    checker = Checker()
    try:
        capture = read_capture(args.capture)
        seed_sof = read_seed_sof(os.path.join(args.case, "seed.sym"))
        expected = read_expected(os.path.join(args.case, "candidates.exp"))
        wanted = read_registers(os.path.join(args.case, "case.cfg"))
        readout = read_readout(os.path.join(args.case, "readout.exp"))
        script = read_script(os.path.join(args.case, "host.txt"))
    except (CaptureError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if len(expected) < args.candidates:
        checker.fail(f"the cut case holds {len(expected)} candidates, fewer than {args.candidates}")
    if len(readout) < args.readout:
        checker.fail(f"the case holds {len(readout)} readout frames, fewer than {args.readout}")

    checker.unknowns(capture)
    checker.candidates(capture, seed_sof, expected)
    checker.registers(capture, wanted)
    checker.reads(capture, script)
    checker.frames(capture, wanted, readout, args.readout)

    print(", ".join(f"{count} {kind}" for kind, count in checker.passed.items()) + " matched")
    passed = sum(checker.passed.values())
    print(f"{passed} passed, {checker.failed} failed")
    return 0 if passed > 0 and checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
