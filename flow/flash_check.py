#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flash_check.py  Decode the flash file and check both images
# ----------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys
import tempfile

from identity_rom import IMAGES, fill, image_word

FLASH_BYTES = 16 * 1024 * 1024
SLOT_BYTES = 0x400000
SECTOR_BYTES = 4096
DEFAULT_DATABASE = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"

# Flash layout: offset, image, boot address written into the image
LAYOUT = [(0x000000, 0, 0x400000), (0x400000, 1, 0x000000)]

# ecpmulti writes 256 bytes of 0xFF ahead of every image, as the vendor tools do
LEAD_BYTES = 256
PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
MULTIBOOT = 0x00100000

# ============================================================================
# Bitstream commands
# ============================================================================

RESET_CRC        = 0x3B
VERIFY_ID        = 0xE2
PROG_CNTRL0      = 0x22
INIT_ADDRESS     = 0x46
WRITE_COMP_DIC   = 0x02
PROG_INCR_RTI    = 0x82
PROG_INCR_CMP    = 0xB8
PROG_USERCODE    = 0xC2
PROG_SECURITY    = 0xCE
EBR_ADDRESS      = 0xF6
EBR_WRITE        = 0xB2
SPI_MODE         = 0x79
JUMP             = 0x7E
PROG_DONE        = 0x5E
DUMMY            = 0xFF


class CheckError(Exception):
    pass


def device_frames(database):
    with open(os.path.join(database, "devices.json")) as handle:
        info = json.load(handle)["families"]["ECP5"]["devices"][DEVICE]
    bits = info["bits_per_frame"] + info["pad_bits_before_frame"] + info["pad_bits_after_frame"]
    return info["frames"], bits // 8, int(info["idcode"], 16)


def walk(data, start, database):
    """Walk the commands of one image from its .bit header, return its fields."""
    frames, frame_bytes, idcode = device_frames(database)
    if data[start:start + 2] != b"\xff\x00":
        raise CheckError(f"no .bit header at 0x{start:06x}")
    found = data.find(PREAMBLE, start, start + 4096)
    if found < 0:
        raise CheckError(f"no preamble within 4 KB of 0x{start:06x}")
    position = found + len(PREAMBLE)
    fields = {"preamble": found, "ebr_writes": 0, "commands": []}

    def take(count):
        nonlocal position
        if position + count > len(data):
            raise CheckError(f"image at 0x{start:06x} runs past the end of the file")
        chunk = data[position:position + count]
        position += count
        return chunk

    while True:
        command = take(1)[0]
        if command == DUMMY:
            continue
        fields["commands"].append(command)
        if command == RESET_CRC or command == INIT_ADDRESS or command == PROG_SECURITY:
            take(3)
        elif command == VERIFY_ID:
            take(3)
            fields["idcode"] = int.from_bytes(take(4), "big")
        elif command == PROG_CNTRL0:
            take(3)
            fields["control0"] = int.from_bytes(take(4), "big")
        elif command == WRITE_COMP_DIC:
            take(3 + 8)
        elif command == PROG_INCR_RTI:
            parameters = take(3)
            count = parameters[1] << 8 | parameters[2]
            if count != frames:
                raise CheckError(f"{count} configuration frames, the device has {frames}")
            take(count * (frame_bytes + 2 + (parameters[0] & 0x0F)))
        elif command == PROG_INCR_CMP:
            raise CheckError("compressed frames in the flash file, which this walk cannot size")
        elif command == PROG_USERCODE:
            check_crc = take(1)[0] & 0x80
            take(2 + 4 + (2 if check_crc else 0))
        elif command == EBR_ADDRESS:
            take(3 + 4)
        elif command == EBR_WRITE:
            parameters = take(3)
            count = parameters[1] << 8 | parameters[2]
            take(count * 9 + 2)
            fields["ebr_writes"] += 1
        elif command in (SPI_MODE, JUMP):
            fields.setdefault("spi_commands", []).append(take(3).hex())
        elif command == PROG_DONE:
            take(3)
            fields["end"] = position
            return fields
        else:
            raise CheckError(f"unknown command 0x{command:02x} at 0x{position - 1:06x}")


# ============================================================================
# Unpacked configuration
# ============================================================================

def unpack(image, database):
    with tempfile.TemporaryDirectory() as folder:
        bit = os.path.join(folder, "image.bit")
        config = os.path.join(folder, "image.config")
        with open(bit, "wb") as handle:
            handle.write(image)
        result = subprocess.run(["ecpunpack", "--db", database, bit, config],
                                capture_output=True, text=True, timeout=300)
        if result.returncode != 0 or not os.path.isfile(config):
            raise CheckError(f"ecpunpack failed: {result.stderr.strip().splitlines()[-1:]}")
        with open(config) as handle:
            return handle.read()


def boot_address(config):
    lines = config.splitlines()
    for number, line in enumerate(lines):
        if line.startswith(".tile ") and line.endswith(":EFB1_PICB1"):
            for entry in lines[number + 1:]:
                if entry.startswith(".tile") or not entry.strip():
                    break
                if entry.startswith("word: BOOTADDR "):
                    return int(entry.split()[2], 2) << 16
            return 0
    raise CheckError("no EFB1_PICB1 tile in the configuration")


def brams(config):
    blocks = {}
    current = None
    for line in config.splitlines():
        if line.startswith(".bram_init "):
            current = blocks.setdefault(int(line.split()[1]), [])
        elif current is not None and line and not line.startswith("."):
            current.extend(int(word, 16) for word in line.split())
        else:
            current = None
    return blocks


# Same bit slicing as ecpbram: mode width, bits per stored word, bit positions
MODES = [(1, 8, 32), (2, 8, 32), (4, 8, 32), (9, 9, 36), (18, 9, 36), (36, 9, 36)]


def identity_words(config):
    wanted = {}
    for bit in range(32):
        wanted[tuple((word >> bit) & 1 for word in fill())] = bit
    found = []
    for index, data in brams(config).items():
        for width, stored, positions in MODES:
            bits = {}
            for j in range(positions):
                column = []
                for k in range(512):
                    number = k * width + j % width + (j // width) * 512 * width
                    column.append((data[number // stored] >> (number % stored)) & 1)
                bit = wanted.get(tuple(column[2:]))
                if bit is not None:
                    bits[bit] = column[:2]
            if len(bits) == 32:
                words = [sum(bits[b][n] << b for b in range(32)) for n in range(2)]
                found.append((index, words))
                break
    if len(found) != 1:
        raise CheckError(f"{len(found)} block RAMs hold the identity fill, expected 1")
    return found[0]


# ============================================================================
# Main
# ============================================================================

def check(data, build, database):
    errors = []
    report = []
    if len(data) > FLASH_BYTES:
        errors.append(f"flash file is {len(data)} bytes, the flash {FLASH_BYTES}")
    covered = []

    for offset, image, boot in LAYOUT:
        name = IMAGES[image]
        if data[offset:offset + LEAD_BYTES] != b"\xff" * LEAD_BYTES:
            errors.append(f"{name}: the {LEAD_BYTES} bytes at 0x{offset:06x} are not blank")
            continue
        start = offset + LEAD_BYTES
        try:
            fields = walk(data, start, database)
        except CheckError as error:
            errors.append(f"{name}: {error}")
            continue
        end = fields["end"]
        covered.append((offset, end))
        if end > offset + SLOT_BYTES:
            errors.append(f"{name}: image ends at 0x{end:06x}, beyond its slot end 0x{offset + SLOT_BYTES:06x}")
        if fields.get("idcode") != device_frames(database)[2]:
            errors.append(f"{name}: IDCODE 0x{fields.get('idcode', 0):08x}")
        if not fields.get("control0", 0) & MULTIBOOT:
            errors.append(f"{name}: control register 0 0x{fields.get('control0', 0):08x} lacks multiboot")

        try:
            config = unpack(data[start:end], database)
            address = boot_address(config)
            block, words = identity_words(config)
        except CheckError as error:
            errors.append(f"{name}: {error}")
            continue
        if address != boot:
            errors.append(f"{name}: boot address 0x{address:06x}, expected 0x{boot:06x}")
        if words[0] != image_word(image):
            errors.append(f"{name}: IMAGE 0x{words[0]:08x}, expected 0x{image_word(image):08x}")
        if build is not None and words[1] != build:
            errors.append(f"{name}: BUILD 0x{words[1]:08x}, expected 0x{build:08x}")
        report.append(f"{name:<9} 0x{start:06x}-0x{end - 1:06x}  boot 0x{address:06x}  "
                      f"IMAGE 0x{words[0]:08x}  BUILD 0x{words[1]:08x}  EBR {block}  "
                      f"{fields['ebr_writes']} EBR writes")

    # Anything outside the two images, such as jump data, is listed by sector
    outside = []
    for sector in range(0, len(data), SECTOR_BYTES):
        chunk = data[sector:sector + SECTOR_BYTES]
        if chunk.count(0xFF) == len(chunk):
            continue
        if any(first <= sector and sector + SECTOR_BYTES <= end for first, end in covered):
            continue
        if any(first < sector + SECTOR_BYTES and sector < end for first, end in covered):
            tail = [i for i in range(len(chunk)) if chunk[i] != 0xFF
                    and not any(first <= sector + i < end for first, end in covered)]
            if not tail:
                continue
        outside.append(sector)
    for sector in outside:
        report.append(f"data outside the images in sector 0x{sector:06x}")
    report.append(f"file length 0x{len(data):06x}")
    return errors, report


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("flash")
    parser.add_argument("--build", help="expected BUILD word in hex")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", DEFAULT_DATABASE))
    args = parser.parse_args(argv)

    try:
        with open(args.flash, "rb") as handle:
            data = handle.read()
        build = int(args.build, 16) if args.build is not None else None
        errors, report = check(data, build, args.database)
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        errors, report = [f"{type(error).__name__}: {error}"], []

    for line in report:
        print(f"flash_check: {line}")
    for error in errors:
        print(f"flash_check: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
