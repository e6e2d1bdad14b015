import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "rule_report"


def run_report(tmp_path, layout):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "rule_report.py"), "--def", str(CASES / layout),
         "--lef", str(CASES / "tech.lef"), "--lef", str(CASES / "cells.lef"), "--rules", str(CASES / "rules.json"),
         "--json", str(tmp_path / "figures.json")],
        capture_output=True, text=True)


def test_clean_layout_passes(tmp_path):
    result = run_report(tmp_path, "good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    figures = json.loads((tmp_path / "figures.json").read_text())
    assert figures["trunk_nets"] == 1
    assert abs(figures["trunk_wire_um"]["M6"] - 4.045) < 1e-6
    assert abs(figures["trunk_wire_um"]["M5"] - 2.207) < 1e-6
    # The M2 stub at the buffer's input is pin access
    assert abs(figures["trunk_wire_off_layers_um"] - 0.015) < 1e-6
    assert figures["padded_cells"] == 2
    assert figures["reserved_track_shapes"] == 0


def test_trunk_below_clock_layers_fails(tmp_path):
    result = run_report(tmp_path, "trunk_on_m2.def")
    assert result.returncode == 1
    assert "clk M2 (1.000 2.192) to (5.045 2.192)" in result.stdout
    assert result.stdout.rstrip().endswith("rule_report: FAIL")


def test_missing_padding_fails(tmp_path):
    result = run_report(tmp_path, "no_padding.def")
    assert result.returncode == 1
    assert "flop_a (SDFHx1): right 0.000 um to inv_a" in result.stdout


def test_shape_on_reserved_track_fails(tmp_path):
    result = run_report(tmp_path, "reserved_track.def")
    assert result.returncode == 1
    assert json.loads((tmp_path / "figures.json").read_text())["reserved_track_shapes"] == 1
    assert "on the track at 2.064" in result.stdout


def test_unknown_master_is_an_input_error(tmp_path):
    layout = (CASES / "good.def").read_text().replace("flop_b SDFHx1", "flop_b SDFHx9")
    (tmp_path / "unknown.def").write_text(layout)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "rule_report.py"), "--def", str(tmp_path / "unknown.def"),
         "--lef", str(CASES / "tech.lef"), "--lef", str(CASES / "cells.lef"), "--rules", str(CASES / "rules.json")],
        capture_output=True, text=True)
    assert result.returncode == 2
    assert "SDFHx9" in result.stderr
