import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "rules"


def run_rules(tmp_path, tech="tech.lef", cells="cells.lef"):
    return subprocess.run(
        [sys.executable, str(ROOT / "flow" / "rules.py"), "--tech-lef", str(CASES / tech),
         "--cell-lef", str(CASES / cells), "--tracks", str(CASES / "tracks.tcl"),
         "--outline", str(CASES / "outline.tcl"), "--out", str(tmp_path / "rules")],
        capture_output=True, text=True)


def test_rule_set(tmp_path):
    result = run_rules(tmp_path)
    assert result.returncode == 0, result.stderr
    rules = json.loads((tmp_path / "rules" / "rules.json").read_text())
    assert rules["padding"]["masters"] == ["AO22x1"]
    # Every fourth track from the first: M6 rows at 0.016 + 0.256 k up to 6 um, M7 columns up to 10 um
    assert rules["reserved"]["M6"]["coordinates"][:3] == [0.016, 0.272, 0.528]
    assert len(rules["reserved"]["M6"]["coordinates"]) == 24
    assert len(rules["reserved"]["M7"]["coordinates"]) == 40
    assert rules["clock_layers"] == ["M5", "M6", "M7"]


def test_missing_layer_fails(tmp_path):
    result = run_rules(tmp_path, tech="tech_no_m7.lef")
    assert result.returncode == 1
    assert "M7 is missing" in result.stderr
    assert not (tmp_path / "rules").exists()


def test_missing_site_fails(tmp_path):
    result = run_rules(tmp_path, cells="cells_no_site.lef")
    assert result.returncode == 1
    assert "no placement site" in result.stderr


def test_unreadable_lef_fails(tmp_path):
    result = run_rules(tmp_path, cells="absent.lef")
    assert result.returncode == 1
    assert "cannot read" in result.stderr
