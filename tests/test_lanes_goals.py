import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lanes_goals"


def goals(power, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "lanes_goals.py"), "--six", str(CASES / "six"),
               "--eight", str(CASES / "eight"), "--six-units", str(CASES / "units_six.csv"),
               "--eight-units", str(CASES / "units_eight.csv"), "--power-units", str(CASES / "units_power.csv"),
               "--power", str(power), "--area-goal", "1000", "--instance-goal", "5000", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_goals_from_the_pair():
    result = goals(10.0)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    # lanes grow by 1.25 and add a quarter of their 4 mW; the ring does not grow
    assert "power goal: (10.000 + 1.000) x 1.02 = 11.220 mW, goal 11.2 mW" in lines
    # the synthesized area grows 1.05 with the RAMs' 100 um2, the standard cells 1.10 without them;
    # the cell area goal takes the standard cells' growth, since the figure leaves the RAMs out
    assert "growth: cells 1.10000, area 1.05000, standard-cell area 1.10000" in lines
    assert "cell area goal: 1000 x 1.10000 = 1100.00 um2, goal 1100 um2" in lines
    assert "placed instance goal: 5000 x 1.10000 = 5500, goal 5500" in lines


def test_power_that_does_not_match_the_units_fails():
    result = goals(12.0)
    assert result.returncode == 1
    assert "sums to 10.000 mW, not 12.000" in result.stderr


def test_a_ram_missing_from_the_cell_usage_fails():
    result = goals(10.0, ["--macro", "fakeram_512x64"])
    assert result.returncode == 1
    assert "macro fakeram_512x64 not in cell_usage.txt" in result.stderr
