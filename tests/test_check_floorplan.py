import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"


def test_wrong_ring_orientation_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(CASES / "bad_orientation.def"),
         "--rules", str(CASES / "rules.json"), "--outline", str(CASES / "outline.tcl"),
         "--config", str(ROOT / "flow" / "config.mk"), "--lef", str(CASES / "macros.lef")],
        capture_output=True, text=True)
    assert result.returncode == 1
    faults = [line for line in result.stdout.splitlines() if "FAIL" in line]
    assert faults == ["check_floorplan: FAIL g_bank\\[0\\].g_slice\\[2\\].u_ram.u_ram is N, not S"]
