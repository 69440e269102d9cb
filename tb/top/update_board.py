#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# update_board.py  Testbench board runs across PROGRAMN restarts
# ----------------------------------------------------------------------------
import argparse
import os
import re
import struct
import subprocess
import sys
import zlib

IMAGE_MAGIC = 0x534D5442
PASS_LINE = re.compile(r"^[0-9]+ passed, 0 failed$")


class BoardError(Exception):
    pass


# ============================================================================
# Testbench images
# ============================================================================

def testbench_image(kind, boot_address, payload_length, address):
    """Header and payload as the configuration model of the testbench reads them."""
    payload = bytes((i * 151 + kind * 89 + (address >> 16)) & 0xFF for i in range(payload_length))
    header = struct.pack(">4I", IMAGE_MAGIC, kind, boot_address, payload_length)
    crc = zlib.crc32(header + payload) & 0xFFFFFFFF
    return header + struct.pack(">I", crc) + payload


def bare_hex(path, copy):
    """A copy without comment lines, which the flash model does not take, or None."""
    if not os.path.exists(path):
        return None
    with open(path) as source, open(copy, "w") as target:
        target.writelines(line for line in source if not line.startswith("#"))
    return copy


# ============================================================================
# One start of the board
# ============================================================================

class Start:
    def __init__(self, args, index, flash, boot_from, extra):
        self.index = index
        work = args.work
        self.log_path = os.path.join(work, "start%d.log" % index)
        self.flash_save = os.path.join(work, "flash%d.hex" % index)
        self.boot_save = os.path.join(work, "boot%d.txt" % index)
        for path in (self.flash_save, self.boot_save):
            if os.path.exists(path):
                os.remove(path)
        self.command = ["timeout", str(args.limit), args.bin, "+verilator+quiet",
                        "+flash_save=" + self.flash_save, "+boot_save=" + self.boot_save] + extra
        if flash:
            self.command.append("+flash_hex=" + flash)
        if boot_from is not None:
            self.command.append("+boot_from=%06x" % boot_from)

    def run(self):
        with open(self.log_path, "w") as log:
            return subprocess.run(self.command, stdout=log, stderr=subprocess.STDOUT).returncode

    def restart(self):
        """Boot address and image of the next start, or None without a PROGRAMN pulse."""
        if not os.path.exists(self.boot_save):
            return None
        with open(self.boot_save) as handle:
            fields = handle.read().split()
        return int(fields[0], 16), int(fields[1]), float(fields[2])

    def last_line(self):
        with open(self.log_path) as handle:
            lines = handle.read().splitlines()
        return lines[-1] if lines else ""


# ============================================================================
# Scripted starts of a case
# ============================================================================

def run_case(args):
    scripts = sorted(name for name in os.listdir(args.case) if re.fullmatch(r"start[0-9]+\.txt", name))
    if not scripts or scripts != ["start%d.txt" % k for k in range(len(scripts))]:
        raise BoardError("%s: no start0.txt, or starts are not numbered from 0" % args.case)
    os.makedirs(args.work, exist_ok=True)
    flash = bare_hex(os.path.join(args.case, "flash.hex"), os.path.join(args.work, "flash.hex"))
    boot_from = None
    for index, script in enumerate(scripts):
        extra = ["+script=" + os.path.join(args.case, script)] + args.plusarg
        coverage = os.path.join(args.work, "coverage%d.dat" % index)
        if os.path.exists(coverage):
            os.remove(coverage)
        if args.coverage:
            extra.append("+verilator+coverage+file+" + coverage)
        start = Start(args, index, flash, boot_from, extra)
        status = start.run()
        last = start.last_line()
        if status != 0 or not PASS_LINE.match(last):
            raise BoardError("start %d: exit %d, last line: %s" % (index, status, last))
        if args.coverage and not (os.path.isfile(coverage) and os.path.getsize(coverage) > 0):
            raise BoardError("start %d wrote no coverage data to %s" % (index, coverage))
        print("  start %d (%s): %s" % (index, script, last))
        restart = start.restart()
        if index + 1 < len(scripts):
            if restart is None:
                raise BoardError("start %d ended without the PROGRAMN pulse of start %d" % (index, index + 1))
            boot_from, image, _ = restart
            if image < 0:
                raise BoardError("no image loads after start %d" % index)
            flash = start.flash_save
    return len(scripts)


# ============================================================================
# Live board for the host program
# ============================================================================

class LiveBoard:
    """Relays host lines to one simulation after another, with one time axis."""

    def __init__(self, args):
        os.makedirs(args.work, exist_ok=True)
        self.args = args
        self.index = 0
        self.base_ps = 0.0
        self.flash = bare_hex(args.flash, os.path.join(args.work, "flash.hex")) if args.flash else None
        self.boot_from = None
        self.process = None

    def launch(self):
        work = self.args.work
        requests = os.path.join(work, "requests%d" % self.index)
        responses = os.path.join(work, "responses%d" % self.index)
        for path in (requests, responses):
            if os.path.exists(path):
                os.remove(path)
            os.mkfifo(path)
        extra = ["+live_requests=" + requests, "+live_responses=" + responses] + self.args.plusarg
        if self.index == 0 and self.args.corrupt_program:
            extra.append("+corrupt_program=%d" % self.args.corrupt_program)
        self.start = Start(self.args, self.index, self.flash, self.boot_from, extra)
        self.log = open(self.start.log_path, "w")
        self.process = subprocess.Popen(self.start.command, stdout=self.log, stderr=subprocess.STDOUT)
        self.requests = open(requests, "w")
        self.responses = open(responses)
        self.last_ps = 0.0

    def ask(self, line):
        self.requests.write(line + "\n")
        self.requests.flush()
        answer = self.responses.readline().split()
        if not answer:
            self.process.wait()
            raise BoardError("start %d stopped (exit %s), see %s" % (self.index, self.process.returncode,
                                                                     self.start.log_path))
        return answer

    def restart(self, answer):
        """The run ended on PROGRAMN. The next one starts from its saved flash."""
        boot_from, image, time_ps = int(answer[2], 16), int(answer[3]), float(answer[1])
        self.requests.close()
        self.responses.close()
        self.process.wait()
        self.log.close()
        if image < 0:
            raise BoardError("no image loads after start %d" % self.index)
        with open(os.path.join(self.args.work, "restarts.txt"), "a") as notes:
            notes.write("start %d ended by PROGRAMN at %.1f us, start %d runs image %d\n" % (
                self.index, (self.base_ps + time_ps) * 1e-6, self.index + 1, image))
        self.base_ps += time_ps
        self.flash = self.start.flash_save
        self.boot_from = boot_from
        self.index += 1
        self.launch()
        return time_ps

    def command(self, line):
        words = line.split()
        issued_ps = self.last_ps
        answer = self.ask(line)
        while answer[0] == "reboot":
            elapsed = self.restart(answer) - issued_ps
            issued_ps = 0.0
            if words[0] in ("receive", "wait"):
                left = float(words[1]) - elapsed
                if left > 0:
                    answer = self.ask("%s %.0f" % (words[0], left))
                    continue
                answer = ["none" if words[0] == "receive" else "time", "0"]
            else:
                answer = ["sent" if words[0] == "send" else answer[0], "0"]
        self.last_ps = float(answer[1])
        answer[1] = "%.0f" % (self.base_ps + self.last_ps)
        return " ".join(answer)

    def serve(self):
        self.launch()
        for line in sys.stdin:
            if not line.strip():
                continue
            answer = self.command(line.strip())
            print(answer, flush=True)
            if line.split()[0] == "end":
                break
        self.requests.close()
        self.responses.close()
        self.process.wait()
        self.log.close()


def main():
    parser = argparse.ArgumentParser(description="Run the testbench board across restarts.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("case", "live"):
        command = commands.add_parser(name)
        command.add_argument("--bin", required=True, help="top-level testbench binary")
        command.add_argument("--work", required=True, help="folder for logs and saved flash contents")
        command.add_argument("--limit", type=int, default=900, help="seconds for one start")
        command.add_argument("--plusarg", action="append", default=[], help="further plusarg of every start")
    commands.choices["case"].add_argument("case", help="case folder with start0.txt and an optional flash.hex")
    commands.choices["case"].add_argument("--coverage", action="store_true",
                                          help="every start writes coverage<k>.dat (binary built with coverage)")
    commands.choices["live"].add_argument("--flash", help="flash contents at power-up")
    commands.choices["live"].add_argument("--corrupt-program", type=int, default=0,
                                          help="corrupt the page of this page program in the flash model")
    image = commands.add_parser("image", help="write a testbench image")
    image.add_argument("--out", required=True)
    image.add_argument("--kind", type=int, default=1)
    image.add_argument("--boot", type=lambda text: int(text, 0), default=0)
    image.add_argument("--address", type=lambda text: int(text, 0), default=0x400000)
    image.add_argument("--payload", type=int, required=True)
    args = parser.parse_args()

    try:
        if args.command == "image":
            with open(args.out, "wb") as handle:
                handle.write(testbench_image(args.kind, args.boot, args.payload, args.address))
        elif args.command == "case":
            starts = run_case(args)
            print("%s: passed in %d start%s" % (os.path.basename(os.path.normpath(args.case)), starts,
                                                "s" if starts > 1 else ""))
        else:
            LiveBoard(args).serve()
    except BoardError as error:
        print("update_board: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
