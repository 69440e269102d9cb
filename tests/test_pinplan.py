# ----------------------------------------------------------------------------
# test_pinplan.py  Drive and slew rules of the constraint check
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PINPLAN = os.path.join(ROOT, "flow", "pinplan.py")
LPF = os.path.join(ROOT, "constraints", "smt_top.lpf")


def check(tmp_path, old=None, new=None):
    with open(LPF) as handle:
        text = handle.read()
    if old is not None:
        assert old in text
        text = text.replace(old, new, 1)
    path = tmp_path / "smt_top.lpf"
    path.write_text(text)
    result = subprocess.run([sys.executable, PINPLAN, "--check", "--lpf", str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stderr


def test_committed_constraints_pass(tmp_path):
    assert check(tmp_path) == (0, "")


@pytest.mark.parametrize("old, new, message", [
    ('"rgmii_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;', '"rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;',
     "output rgmii_txd[2] needs both DRIVE and SLEWRATE"),
    ('"led[1]"       IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;', '"led[1]"       IO_TYPE=LVCMOS33 DRIVE=4;',
     "output led[1] needs both DRIVE and SLEWRATE"),
    ('"mdio"         IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;', '"mdio"         IO_TYPE=LVCMOS25;',
     "output mdio needs both DRIVE and SLEWRATE"),
    ('"rgmii_txc"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;', '"rgmii_txc"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=SLOW;',
     "rgmii_txc DRIVE=8 SLEWRATE=SLOW, planned (8, 'FAST')"),
    ('"mdc"          IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;', '"mdc"          IO_TYPE=LVCMOS25 DRIVE=6 SLEWRATE=SLOW;',
     "mdc DRIVE=6 SLEWRATE=SLOW is not a setting"),
    ('"rgmii_rxc"    IO_TYPE=LVCMOS25;', '"rgmii_rxc"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;',
     "rgmii_rxc is no LVCMOS output and takes no DRIVE or SLEWRATE"),
])
def test_drive_and_slew_faults_fail(tmp_path, old, new, message):
    status, errors = check(tmp_path, old, new)
    assert status == 1
    assert message in errors


def test_flash_pin_outside_bank_8_fails(monkeypatch, tmp_path, capsys):
    sys.path.insert(0, os.path.dirname(PINPLAN))
    import pinplan

    moved = [("flash_mosi", "out", "A14", 1, "LVCMOS33", None, "serial data to the flash")
             if row[0] == "flash_mosi" else row for row in pinplan.PLAN]
    monkeypatch.setattr(pinplan, "PLAN", moved)
    status = pinplan.main(["--check", "--lpf", str(tmp_path / "unused.lpf"), "--rst", str(tmp_path / "unused.rst")])
    assert status == 1
    assert ("flash_mosi: ball A14 is in bank 1, flash pins need the configuration balls of bank 8"
            in capsys.readouterr().err)
