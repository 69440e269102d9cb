# ----------------------------------------------------------------------------
# test_flow_report.py  Clock crossing checks of the full-size report
# ----------------------------------------------------------------------------
import json
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import report  # noqa: E402

CLOCKS = {"$glbnet$engine_clk": 80.0, "$glbnet$system_clk": 125.0, "$glbnet$bunch_gear_clk": 100.0}


def path(source, sink, start, end, port, delay):
    return {
        "from": f"posedge {source}" if source != "<async>" else source,
        "to": f"posedge {sink}" if sink != "<async>" else sink,
        "path": [
            {"delay": 0.5, "from": {"cell": start, "port": "Q"}, "to": {"cell": start, "port": "Q"}},
            {"delay": delay - 0.5, "from": {"cell": start, "port": "Q"}, "to": {"cell": end, "port": port}},
        ],
    }


def seed_folder(tmp_path, paths, cells=None):
    folder = tmp_path / "seed1"
    folder.mkdir()
    (folder / "status").write_text("0\n")
    (folder / "nextpnr.log").write_text("Info: Routing complete.\nInfo: Program finished normally.\n")
    (folder / "report.json").write_text(json.dumps({
        "fmax": {clock: {"achieved": 2 * mhz, "constraint": mhz} for clock, mhz in CLOCKS.items()},
        "critical_paths": paths,
        "utilization": {},
    }))
    (folder / "routed.json").write_text(json.dumps({"modules": {"smt_top": {"cells": cells or {}}}}))
    return str(folder)


def summary(tmp_path, paths, cells=None):
    table = report.load_crossings()
    result = report.summarize_seed(seed_folder(tmp_path, paths, cells), table)
    return result, report.render([result], "1", table)


# ============================================================================
# Worst path of a pair
# ============================================================================

def test_listed_crossing_within_bound(tmp_path):
    result, _ = summary(tmp_path, [path("$glbnet$engine_clk", "$glbnet$system_clk", "registers.engine_count[3].crossing.gray_TRELLIS_FF_Q",
                                        "registers.engine_count[3].crossing.gray_meta_TRELLIS_FF_Q_1", "M", 7.5)])
    assert result["crossings"][0]["row"] == "14"
    assert result["crossings"][0]["bound"] == pytest.approx(8.0)
    assert report.seed_passes(result)


def test_listed_crossing_over_bound_fails(tmp_path):
    result, _ = summary(tmp_path, [path("$glbnet$engine_clk", "$glbnet$system_clk", "registers.engine_count[3].crossing.gray_TRELLIS_FF_Q",
                                        "registers.engine_count[3].crossing.gray_meta_TRELLIS_FF_Q_1", "M", 8.5)])
    assert not result["crossings"][0]["met"]
    assert not report.seed_passes(result)


def test_unlisted_crossing_fails_and_is_named(tmp_path):
    result, text = summary(tmp_path, [path("$glbnet$engine_clk", "$glbnet$system_clk", "station[1].engine.peak_TRELLIS_FF_Q",
                                           "network.framer.length_TRELLIS_FF_Q_4", "DI", 3.0)])
    assert result["crossings"][0]["row"] is None
    assert not report.seed_passes(result)
    assert "station[1].engine.peak_TRELLIS_FF_Q -> network.framer.length_TRELLIS_FF_Q_4.DI is no listed crossing  FAILED" in text


def test_pin_of_reset_row_needs_reset(tmp_path):
    result, _ = summary(tmp_path, [path("$glbnet$system_clk", "$glbnet$engine_clk", "clocks.holdover.bunch_lost_TRELLIS_FF_Q",
                                        "clocks.engine_sync_TRELLIS_FF_Q_1", "DI", 3.0)])
    assert result["crossings"][0]["row"] is None


def test_crossing_six_bound(tmp_path):
    result, _ = summary(tmp_path, [path("$glbnet$bunch_gear_clk", "$glbnet$engine_clk", "timing.crossing_toggle_TRELLIS_FF_Q",
                                        "timing.toggle_sync_TRELLIS_FF_Q", "DI", 5.5)])
    assert result["crossings"][0]["row"] == "6"
    assert not report.seed_passes(result)


def test_reset_path_checks_crossing_six_by_its_pair(tmp_path):
    short = path("$glbnet$bunch_gear_clk", "$glbnet$engine_clk", "bunch_copy.dest_rst_TRELLIS_FF_Q", "timing.copy_rst_TRELLIS_FF_Q", "LSR", 4.5)
    result, text = summary(tmp_path, [short])
    assert report.seed_passes(result)
    assert "6 (bunch_gear to engine)" not in text

    long = path("$glbnet$bunch_gear_clk", "$glbnet$engine_clk", "bunch_copy.dest_rst_TRELLIS_FF_Q", "timing.copy_rst_TRELLIS_FF_Q", "LSR", 6.0)
    (tmp_path / "long").mkdir()
    result, text = summary(tmp_path / "long", [long])
    assert report.seed_passes(result)
    assert "6 (bunch_gear to engine)" in text


def test_reset_path_over_period_fails(tmp_path):
    result, _ = summary(tmp_path, [path("$glbnet$system_clk", "$glbnet$engine_clk", "clocks.holdover.bunch_lost_TRELLIS_FF_Q",
                                        "clocks.engine_sync_TRELLIS_FF_Q_1", "LSR", 8.5)])
    assert result["crossings"][0]["row"] == "24"
    assert not report.seed_passes(result)


def test_pin_path_is_listed_only(tmp_path):
    pin = path("$glbnet$system_clk", "<async>", "network.management.drive_TRELLIS_FF_Q", "mdio$tr_io", "T", 2.0)
    listed = path("$glbnet$engine_clk", "$glbnet$system_clk", "registers.engine_count[3].crossing.gray_TRELLIS_FF_Q",
                  "registers.engine_count[3].crossing.gray_meta_TRELLIS_FF_Q_1", "M", 3.0)
    result, text = summary(tmp_path, [pin, listed])
    assert report.seed_passes(result)
    assert "mdio$tr_io.T at a pin" in text


def test_crossing_matched_by_rtl_line(tmp_path):
    start, end = "combine.write_now_LUT4_D_Z_TRELLIS_FF_Q", "combine.write_now_LUT4_C_Z_TRELLIS_FF_Q_1"
    cells = {start: {"type": "TRELLIS_FF", "attributes": {"src": "rtl/reg_bridge.sv:129.3|cells_map_trellis.v:63.1"}},
             end: {"type": "TRELLIS_FF", "attributes": {"src": "rtl/reg_bridge.sv:66.3"}}}
    crossing = path("$glbnet$engine_clk", "$glbnet$system_clk", start, end, "DI", 3.0)
    result, _ = summary(tmp_path, [crossing], cells)
    assert result["crossings"][0]["row"] == "13"
    (tmp_path / "unnamed").mkdir()
    result, _ = summary(tmp_path / "unnamed", [crossing])
    assert result["crossings"][0]["row"] is None


def test_unknown_clock_fails(tmp_path):
    with pytest.raises(report.ReportError, match="no domain"):
        summary(tmp_path, [path("$glbnet$engine_clk", "$glbnet$spare_clk", "a_TRELLIS_FF_Q", "b_TRELLIS_FF_Q", "DI", 1.0)])


def test_probe_checks_periods_only(tmp_path):
    folder = seed_folder(tmp_path, [path("$glbnet$engine_clk", "$glbnet$system_clk", "probe_a_TRELLIS_FF_Q", "probe_b_TRELLIS_FF_Q", "DI", 7.0)])
    assert report.seed_passes(report.summarize_seed(folder, None))


# ============================================================================
# Crossing table
# ============================================================================

def test_malformed_table_fails(tmp_path):
    table = tmp_path / "crossings.txt"
    table.write_text("1  hit_gear  engine  *  link\\.(  data  10\n")
    with pytest.raises(report.ReportError):
        report.load_crossings(str(table))
    table.write_text("1  hit_gear  engine  *  link  data\n")
    with pytest.raises(report.ReportError, match="columns"):
        report.load_crossings(str(table))


# Terms of the From and To columns of the document, by table domain
TERMS = {
    "engine": {"engine"},
    "bunch gearing": {"bunch_gear"},
    "hit gearing n": {"hit_gear"},
    "system": {"system"},
    "RGMII receive": {"rgmii_rx"},
    "RGMII transmit": {"rgmii_tx"},
    "bunch PLL lock": {"async"},
    "system PLL lock": {"async"},
    "local reference PLL lock": {"async"},
    "bunch clock pin": {"async"},
    "bunch PLL reference": {"async"},
    "every edge clock": {"async", "bunch_gear", "hit_gear"},
    "every other domain": {"engine", "bunch_gear", "hit_gear", "rgmii_rx"},
    "every domain": {"engine", "bunch_gear", "hit_gear", "rgmii_rx", "system"},
}


def document_rows():
    with open(os.path.join(ROOT, "doc", "clock_reset_plan.rst")) as handle:
        text = handle.read()
    section = text[text.index("3. Clock crossings"):text.index("3.1 First flops")]
    lines = section.splitlines()
    rules = [n for n, line in enumerate(lines) if re.fullmatch(r"(=+ )+=+", line)][:3]
    assert len(rules) == 3 and lines[rules[0] + 1].startswith("No."), "crossing table not found"
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:end if index < len(columns) - 1 else None].strip()
                 for index, (start, end) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def domains(cell):
    found = set()
    for term in cell.split(", "):
        assert term in TERMS, f"unknown term {term!r}"
        found |= TERMS[term]
    return found


def test_table_follows_document():
    document = {cells[0]: cells for cells in document_rows()}
    table = report.load_crossings()
    assert set(document) == {entry["row"] for entry in table}
    for entry in table:
        number, sources, sinks, _, _, bound = document[entry["row"]]
        sources, sinks = domains(sources), domains(sinks)
        pair = (entry["from"], entry["to"])
        assert pair[0] in sources and pair[1] in sinks or pair[1] in sources and pair[0] in sinks, number
        expected = None if bound == "none" else float(bound.removesuffix(" ns"))
        assert entry["bound"] == expected, number
