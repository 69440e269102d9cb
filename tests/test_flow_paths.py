# ----------------------------------------------------------------------------
# test_flow_paths.py  Worst-path listing of one domain of a routed seed
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import paths  # noqa: E402
import report  # noqa: E402
from test_flow_report import flop, lut, net, seed_folder  # noqa: E402

SYSTEM = "$glbnet$system_clk"
ENGINE = "$glbnet$engine_clk"

# nets: 10 start output, 11 LUT output, 12 short end output, 13 long end output,
# 14 engine flop output
CELLS = {
    "unit.start_TRELLIS_FF_Q": flop(SYSTEM, 20, 10),
    "unit.decode_LUT4_Z": lut([10], 11),
    "unit.short_TRELLIS_FF_Q": flop(SYSTEM, 10, 12),
    "unit.long_TRELLIS_FF_Q": flop(SYSTEM, 11, 13),
    "other.engine_TRELLIS_FF_Q": flop(ENGINE, 21, 14),
    "unit.crossing_TRELLIS_FF_Q": flop(SYSTEM, 14, 15),
}
NETS = [
    net("unit.start_TRELLIS_FF_Q", "Q", "unit.short_TRELLIS_FF_Q", "DI", 1.0),
    net("unit.start_TRELLIS_FF_Q", "Q", "unit.decode_LUT4_Z", "A", 2.0),
    net("unit.decode_LUT4_Z", "F", "unit.long_TRELLIS_FF_Q", "DI", 3.0),
    net("other.engine_TRELLIS_FF_Q", "Q", "unit.crossing_TRELLIS_FF_Q", "DI", 9.0),
]


def design(tmp_path, nets):
    folder = seed_folder(tmp_path, [], CELLS, nets)
    return folder, report.Design(report.load_json(os.path.join(folder, "routed.json")),
                                 report.sdf_arcs(os.path.join(folder, "routed.sdf")))


def test_paths_ranked_within_the_domain(tmp_path):
    _, routed = design(tmp_path, NETS)
    rows = paths.worst_paths(routed, "system")
    ff = report.CLOCK_TO_OUT["TRELLIS_FF"]
    assert [row[2] for row in rows] == ["unit.long_TRELLIS_FF_Q.DI", "unit.short_TRELLIS_FF_Q.DI"]
    assert rows[0][0] == pytest.approx(ff + 2.0 + 0.180 + 3.0)
    assert rows[0][3] == 1 and rows[1][3] == 0
    # the engine launch into a system flop is a crossing, not a system path
    assert all(row[1] != "other.engine_TRELLIS_FF_Q" for row in rows)


def test_missing_net_delay_fails(tmp_path):
    folder, routed = design(tmp_path, NETS[:1] + NETS[2:])
    with pytest.raises(report.ReportError, match="no routed delay"):
        paths.worst_paths(routed, "system")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "paths.py"), folder, "--limit", "0"],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "no routed delay" in result.stderr


def test_listing_groups_by_unit(tmp_path):
    folder, _ = design(tmp_path, NETS)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "paths.py"), folder, "--limit", "0"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "unit.start -> unit.long" in result.stdout and "unit.start -> unit.short" in result.stdout
    # no path of an absent domain is no listing
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "paths.py"), folder, "--limit", "0",
                             "--domain", "rgmii_rx"], capture_output=True, text=True)
    assert result.returncode == 1
