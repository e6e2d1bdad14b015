import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lanes_goals"


def goals(power):
    command = [sys.executable, str(ROOT / "scripts" / "lanes_goals.py"), "--six", str(CASES / "six"),
               "--eight", str(CASES / "eight"), "--six-units", str(CASES / "units_six.csv"),
               "--eight-units", str(CASES / "units_eight.csv"), "--power-units", str(CASES / "units_power.csv"),
               "--power", str(power), "--area-goal", "1000", "--instance-goal", "5000"]
    return subprocess.run(command, capture_output=True, text=True)


def test_goals_from_the_pair():
    result = goals(10.0)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    # lanes grow by 1.25 and add a quarter of their 4 mW; the ring does not grow
    assert "power goal: (10.000 + 1.000) x 1.02 = 11.220 mW, goal 11.2 mW" in lines
    assert "cell area goal: 1000 x 1.05000 = 1050.0 um2, goal 1050 um2" in lines
    assert "placed instance goal: 5000 x 1.10000 = 5500, goal 5500" in lines


def test_power_that_does_not_match_the_units_fails():
    result = goals(12.0)
    assert result.returncode == 1
    assert "sums to 10.000 mW, not 12.000" in result.stderr
