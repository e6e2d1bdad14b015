import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "signoff_summary.py"
OWN_STEPS = ["gds", "rule_report", "scan_sim", "fourstate", "utilization", "slvt_share", "insertion_delay"]


def summary(tmp_path, failing=(), verdict="PASS", pending="", files=None):
    build = tmp_path / "build"
    build.mkdir(exist_ok=True)
    steps = tmp_path / "steps.txt"
    steps.write_text("".join(f"{key} {'fail' if key in failing else 'pass'} 3 s\n" for key in OWN_STEPS))
    log = tmp_path / "signoff.log"
    log.write_text("checks ...\n" + (f"SIGNOFF {verdict}\n" if verdict else "Traceback: killed\n"))
    pending_path = tmp_path / "pending"
    pending_path.write_text(pending)
    files = files or {"synth": "build/synth/gaeta_ser.v", "def": "build/final/gaeta_ser.def"}
    config = tmp_path / "gaeta_ser.toml"
    config.write_text("[files]\n" + "".join(f'{key} = "{value}"\n' for key, value in files.items()))
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--steps", str(steps), "--signoff-log", str(log), "--pending", str(pending_path),
         "--config", str(config), "--build", str(build), "--root", str(tmp_path)],
        capture_output=True, text=True)
    return result, result.stdout.strip().splitlines()[-1]


def test_everything_passes(tmp_path):
    result, last = summary(tmp_path)
    assert result.returncode == 0, result.stdout
    assert last == "SIGNOFF PASS"


def test_own_failure_on_pending_list_is_open(tmp_path):
    pending = "gaeta_ser:ir   drop over 3% on VDD\ninsertion_delay   362 ps at the slow corner, the tree is being rebuilt\n"
    result, last = summary(tmp_path, failing={"insertion_delay"}, pending=pending)
    assert result.returncode == 0, result.stdout
    assert last == "SIGNOFF OPEN"
    assert "pending: 362 ps at the slow corner" in result.stdout


def test_open_command_with_passing_own_checks_is_open(tmp_path):
    result, last = summary(tmp_path, verdict="OPEN", pending="gaeta_ser:ir   drop over 3% on VDD\n")
    assert result.returncode == 0
    assert last == "SIGNOFF OPEN"


def test_own_failure_not_pending_fails(tmp_path):
    # A signoff row does not cover an own check of the same name.
    result, last = summary(tmp_path, failing={"fourstate"}, verdict="OPEN", pending="gaeta_ser:fourstate   not ours\n")
    assert result.returncode == 1
    assert last == "SIGNOFF FAIL"
    assert "fault: fourstate failed and is not pending" in result.stdout


def test_failing_command_fails(tmp_path):
    result, last = summary(tmp_path, verdict="FAIL")
    assert result.returncode == 1
    assert last == "SIGNOFF FAIL"


def test_missing_verdict_fails(tmp_path):
    result, last = summary(tmp_path, verdict=None)
    assert result.returncode == 1
    assert "the sign-off command gave no verdict" in result.stdout


def test_pending_row_over_passing_check_fails(tmp_path):
    result, last = summary(tmp_path, pending="slvt_share   31% SLVT\n")
    assert result.returncode == 1
    assert "pending row slvt_share: nothing fails under it" in result.stdout


def test_partial_command_run_is_partial(tmp_path):
    result, last = summary(tmp_path, verdict="PARTIAL")
    assert result.returncode == 0
    assert last == "SIGNOFF PARTIAL"


def test_configuration_outside_build_fails(tmp_path):
    result, last = summary(tmp_path, files={"def": "elsewhere/final/gaeta_ser.def"})
    assert result.returncode == 1
    assert "def file elsewhere/final/gaeta_ser.def is not in" in result.stdout
