# ----------------------------------------------------------------------------
# test_flash_check.py  Flash file decode and its boot address rule
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import flash_check  # noqa: E402
import identity_rom  # noqa: E402

BUILD = 0x1234ABCD


def config_text(image):
    # One block RAM in 512 x 36 mode holding the identity ROM, as nextpnr
    # writes it, with bit b of word k at bit 36k + b of the block.
    words = identity_rom.contents(image, BUILD)
    bits = [0] * (2048 * 9)
    for k, word in enumerate(words):
        for b in range(32):
            bits[36 * k + b] = (word >> b) & 1
    stored = [sum(bits[9 * n + i] << i for i in range(9)) for n in range(2048)]
    lines = [".device LFE5U-85F", "", ".bram_init 0"]
    for row in range(0, 2048, 8):
        lines.append(" ".join(f"{value:03x}" for value in stored[row:row + 8]))
    return "\n".join(lines) + "\n"


def pack(folder, name, image, boot, compress=True):
    config = folder / f"{name}.config"
    config.write_text(config_text(image))
    bit = folder / f"{name}.bit"
    options = ["--compress"] if compress else []
    subprocess.run(["ecppack", *options, "--bootaddr", hex(boot), "--input", str(config), "--bit", str(bit)],
                   check=True, capture_output=True, timeout=300)
    return bit


@pytest.fixture(scope="module")
def flash(tmp_path_factory):
    folder = tmp_path_factory.mktemp("flash")
    golden = pack(folder, "golden", 0, 0x400000)
    updatable = pack(folder, "updatable", 1, 0)
    output = folder / "flash.bin"
    subprocess.run(["ecpmulti", "--flashsize", "128", "--input", str(golden), "--input", str(updatable),
                    "--address", "0x400000", "--output", str(output)],
                   check=True, capture_output=True, timeout=300)
    return folder, output.read_bytes()


def run_check(path):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "flash_check.py"),
                           "--build", f"{BUILD:08x}", str(path)], capture_output=True, text=True, timeout=600)


def test_assembled_file_passes(flash):
    folder, data = flash
    path = folder / "good.bin"
    path.write_bytes(data)
    result = run_check(path)
    assert result.returncode == 0, result.stderr
    assert "updatable 0x400100" in result.stdout


def test_wrong_boot_address_fails(flash):
    # The updatable image is spliced in again, packed with the boot address
    # 0x100000 and without compression, the form ecpmulti writes.
    folder, data = flash
    wrong = pack(folder, "wrong", 1, 0x100000, compress=False).read_bytes()
    start = 0x400000 + flash_check.LEAD_BYTES
    spliced = data[:start] + wrong
    path = folder / "wrong.bin"
    path.write_bytes(spliced)
    result = run_check(path)
    assert result.returncode == 1
    assert "updatable: boot address 0x100000, expected 0x000000" in result.stderr
