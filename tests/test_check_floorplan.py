import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"


def check(def_name, *configs):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(CASES / def_name),
               "--rules", str(CASES / "rules.json"), "--outline", str(CASES / "outline.tcl"),
               "--config", str(ROOT / "flow" / "config.mk"), "--lef", str(CASES / "macros.lef")]
    for config in configs:
        command += ["--config", str(ROOT / "flow" / config)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, [line for line in result.stdout.splitlines() if "FAIL" in line]


def test_wrong_ring_orientation_fails():
    result, faults = check("bad_orientation.def")
    assert result.returncode == 1
    assert faults == ["check_floorplan: FAIL g_bank\\[0\\].g_slice\\[2\\].u_ram.u_ram is N, not S"]


def test_ring_pair_passes():
    result, faults = check("ring_pair_good.def", "ring2.mk")
    assert faults == [] and result.returncode == 0, result.stdout


def test_ring_pair_wrong_orientation_fails():
    result, faults = check("ring_pair_bad_orientation.def", "ring2.mk")
    assert result.returncode == 1
    assert faults == ["check_floorplan: FAIL u_ring.g_bank\\[1\\].u_ram.u_ram is S, not FS"]


def test_ring_pair_narrow_channel_fails():
    result, faults = check("ring_pair_narrow.def", "ring2.mk")
    assert result.returncode == 1
    assert faults == ["check_floorplan: FAIL the ring channel of 15.000 um leaves no tapped row between the halos",
                      "check_floorplan: FAIL the ring channel is 15.000 um, not the planned 18 um"]


def test_lanes8_pin_band_passes():
    result, faults = check("pin_band_good.def", "lanes8.mk")
    assert faults == [] and result.returncode == 0, result.stdout


def test_lanes8_pins_too_close_fail():
    result, faults = check("pin_band_close.def", "lanes8.mk")
    assert result.returncode == 1
    assert faults == ["check_floorplan: FAIL west pins stand 0.096 um apart, under 3 M4 tracks"]


def test_lanes8_pin_above_band_fails():
    result, faults = check("pin_band_high.def", "lanes8.mk")
    assert result.returncode == 1
    assert faults == ["check_floorplan: FAIL a west pin stands at 93.960 um, above the band's top at 93.840 um"]
