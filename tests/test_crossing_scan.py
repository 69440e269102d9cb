# ----------------------------------------------------------------------------
# test_crossing_scan.py  Netlist scan for unlisted clock crossings
# ----------------------------------------------------------------------------
import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import crossing_scan  # noqa: E402
import report  # noqa: E402

FF_PINS = {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}
LUT_PINS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}


def flop(clock, data, output):
    return {"type": "TRELLIS_FF", "port_directions": FF_PINS, "parameters": {},
            "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [output]}}


# A system flop drives the first flop of an engine crossing through a LUT
# (nets: 2 system_clk, 3 engine_clk, 4 and 5 data, 6 the first flop output).
def netlist(tmp_path, first_flop, clock_name="engine_clk"):
    cells = {
        "engine_copy.update_toggle_TRELLIS_FF_Q": flop(2, "0", 4),
        "engine_copy.update_LUT4_Z": {"type": "LUT4", "port_directions": LUT_PINS, "parameters": {},
                                      "connections": {"A": [4], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [5]}},
        first_flop: flop(3, 5, 6),
    }
    nets = {"system_clk": {"bits": [2]}, clock_name: {"bits": [3]}}
    path = tmp_path / "smt_top.json"
    path.write_text(json.dumps({"modules": {"smt_top": {"ports": {}, "cells": cells, "netnames": nets}}}))
    return str(path)


def test_listed_crossing(tmp_path):
    scanned = crossing_scan.Netlist(netlist(tmp_path, "engine_copy.update_sync_TRELLIS_FF_Q"), "smt_top")
    matched, unlisted = crossing_scan.scan(scanned, report.load_crossings())
    assert matched["10"] == 1
    assert not unlisted


def test_unlisted_crossing(tmp_path):
    scanned = crossing_scan.Netlist(netlist(tmp_path, "station[0].engine.seed_ready_TRELLIS_FF_Q"), "smt_top")
    matched, unlisted = crossing_scan.scan(scanned, report.load_crossings())
    assert unlisted == [("system", "engine", "engine_copy.update_toggle_TRELLIS_FF_Q",
                         "station[0].engine.seed_ready_TRELLIS_FF_Q.DI")]


def test_unlisted_crossing_fails_the_scan(tmp_path, capsys, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["crossing_scan.py", netlist(tmp_path, "station[0].engine.seed_ready_TRELLIS_FF_Q")])
    assert crossing_scan.main() == 1
    assert "unlisted system -> engine: engine_copy.update_toggle_TRELLIS_FF_Q -> " \
        "station[0].engine.seed_ready_TRELLIS_FF_Q.DI" in capsys.readouterr().out


def test_unknown_clock_fails(tmp_path):
    scanned = crossing_scan.Netlist(netlist(tmp_path, "engine_copy.update_sync_TRELLIS_FF_Q", "spare_clk"), "smt_top")
    with pytest.raises(report.ReportError, match="no clock net"):
        crossing_scan.scan(scanned, report.load_crossings())


def rom(clock_a):
    pins = {"CLKA": "input", "CLKB": "input", "ADA5": "input", "ADB5": "input", "DOB0": "output"}
    return {"type": "DP16KD", "port_directions": pins, "parameters": {"DATA_WIDTH_A": "00000000000000000000000000010010"},
            "connections": {"CLKA": [clock_a], "CLKB": [2], "ADA5": ["0"], "ADB5": ["1"], "DOB0": [7]}}


def test_constant_clock_port_is_skipped(tmp_path):
    # a ROM's unused write port has a constant clock and captures nothing
    path = tmp_path / "smt_top.json"
    nets = {"system_clk": {"bits": [2]}}
    path.write_text(json.dumps({"modules": {"smt_top": {"ports": {}, "cells": {"image.rom": rom("0")},
                                                        "netnames": nets}}}))
    matched, unlisted = crossing_scan.scan(crossing_scan.Netlist(str(path), "smt_top"), report.load_crossings())
    assert not unlisted


def test_port_on_unknown_clock_fails(tmp_path):
    path = tmp_path / "smt_top.json"
    nets = {"system_clk": {"bits": [2]}, "spare_clk": {"bits": [8]}}
    path.write_text(json.dumps({"modules": {"smt_top": {"ports": {}, "cells": {"image.rom": rom(8)},
                                                        "netnames": nets}}}))
    with pytest.raises(report.ReportError, match="no clock net"):
        crossing_scan.scan(crossing_scan.Netlist(str(path), "smt_top"), report.load_crossings())


def test_registered_multiplier_fails(tmp_path):
    path = netlist(tmp_path, "engine_copy.update_sync_TRELLIS_FF_Q")
    design = json.loads(open(path).read())
    design["modules"]["smt_top"]["cells"]["station[0].rotate"] = {
        "type": "MULT18X18D", "port_directions": {"CLK0": "input", "A0": "input", "P0": "output"},
        "parameters": {}, "connections": {"CLK0": [3], "A0": [4], "P0": [7]}}
    with open(path, "w") as handle:
        json.dump(design, handle)
    with pytest.raises(report.ReportError, match="does not model"):
        crossing_scan.Netlist(path, "smt_top")


# Two system flops decoded by one LUT into the first flop of a listed crossing
def test_decoded_crossing_fails_the_scan(tmp_path, capsys, monkeypatch):
    path = netlist(tmp_path, "engine_copy.update_sync_TRELLIS_FF_Q")
    design = json.loads(open(path).read())
    cells = design["modules"]["smt_top"]["cells"]
    cells["engine_copy.update_state_TRELLIS_FF_Q"] = flop(2, "0", 7)
    cells["engine_copy.update_LUT4_Z"]["connections"]["B"] = [7]
    with open(path, "w") as handle:
        json.dump(design, handle)
    decoded = []
    matched, unlisted = crossing_scan.scan(crossing_scan.Netlist(path, "smt_top"), report.load_crossings(), decoded)
    assert matched["10"] == 2 and not unlisted
    assert decoded == [("engine_copy.update_sync_TRELLIS_FF_Q.DI",
                        ["engine_copy.update_state_TRELLIS_FF_Q", "engine_copy.update_toggle_TRELLIS_FF_Q"])]
    monkeypatch.setattr(sys, "argv", ["crossing_scan.py", path])
    assert crossing_scan.main() == 1
    assert "decoded engine_copy.update_sync_TRELLIS_FF_Q.DI from 2 cells" in capsys.readouterr().out


# The write ready of a FIFO named after an unrelated net, cleared by the
# system reset (nets: 2 system_clk, 3 engine_clk, 4 the reset, 6 the ready)
def ready_netlist(tmp_path, attributes):
    ready = flop(3, "0", 6)
    ready["connections"]["LSR"] = [4]
    ready["attributes"] = attributes
    cells = {"readout_reset.rst_TRELLIS_FF_Q": flop(2, "0", 4),
             "readout.record_fifo.write_enable_LUT4_Z_C_TRELLIS_FF_Q": ready}
    nets = {"system_clk": {"bits": [2]}, "engine_clk": {"bits": [3]}}
    path = tmp_path / "smt_top.json"
    path.write_text(json.dumps({"modules": {"smt_top": {"ports": {}, "cells": cells, "netnames": nets}}}))
    return str(path)


def test_first_flop_matched_by_attribute(tmp_path):
    scanned = crossing_scan.Netlist(ready_netlist(tmp_path, {"crossing": "dcfifo.wr_ready"}), "smt_top")
    matched, unlisted = crossing_scan.scan(scanned, report.load_crossings())
    assert matched["28"] == 1 and not unlisted

    scanned = crossing_scan.Netlist(ready_netlist(tmp_path, {"src": "rtl/dcfifo.sv:112.3"}), "smt_top")
    matched, unlisted = crossing_scan.scan(scanned, report.load_crossings())
    assert unlisted == [("system", "engine", "readout_reset.rst_TRELLIS_FF_Q",
                         "readout.record_fifo.write_enable_LUT4_Z_C_TRELLIS_FF_Q.LSR")]


# The last system reset flop takes the name of one of its many nets
def test_first_flop_matched_by_net_name(tmp_path):
    path = netlist(tmp_path, "access_reset.rst_in_TRELLIS_FF_Q")
    design = json.loads(open(path).read())
    design["modules"]["smt_top"]["netnames"]["engine_copy.update_sync"] = {"bits": [6, 7]}
    with open(path, "w") as handle:
        json.dump(design, handle)
    matched, unlisted = crossing_scan.scan(crossing_scan.Netlist(path, "smt_top"), report.load_crossings())
    assert matched["10"] == 1 and not unlisted
