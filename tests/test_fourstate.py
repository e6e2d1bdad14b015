import json
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = json.loads((ROOT / "design.json").read_text())["files"]


def simulate(tmp_path, files):
    return subprocess.run(
        ["make", "--no-print-directory", "-C", str(ROOT), "fourstate-rtl", f"BUILD={tmp_path / 'build'}",
         f"FOURSTATE_RTL={' '.join(str(path) for path in files)}", f"FOURSTATE_DIR={tmp_path / 'sim'}"],
        capture_output=True, text=True)


def test_unreset_control_register_is_found(tmp_path):
    # A copy of the RTL whose AHB slave leaves ahb_readyout out of its reset: the register then holds
    # its unknown start value, since every later assignment depends on it.
    copy = tmp_path / "rtl"
    copy.mkdir()
    files = []
    for name in RTL:
        text = (ROOT / name).read_text()
        if name.endswith("ser_ahb_regs.sv"):
            reset_branch = "      phase_word <= '0;\n      ahb_readyout <= 1'b1;\n"
            assert reset_branch in text
            text = text.replace(reset_branch, "      phase_word <= '0;\n")
        path = copy / Path(name).name
        path.write_text(text)
        files.append(path)

    broken = simulate(tmp_path / "broken", files)
    assert broken.returncode != 0
    log = (tmp_path / "broken" / "sim" / "rtl" / "sim.log").read_text()
    assert "fourstate: ahb_readyout unknown" in log
    assert "FOURSTATE FAIL" in log

    # The same run on the unchanged RTL keeps ahb_readyout known.
    simulate(tmp_path / "clean", [ROOT / name for name in RTL])
    log = (tmp_path / "clean" / "sim" / "rtl" / "sim.log").read_text()
    assert "resets released" in log
    assert "ahb_readyout unknown" not in log
