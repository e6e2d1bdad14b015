import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"
NETLIST = CASES / "gaeta_ser_chains.v"
CHAINS = CASES / "chains.txt"


def run_shift(tmp_path, chains):
    return subprocess.run(
        ["make", "--no-print-directory", "-C", str(ROOT), "scan-sim", f"BUILD={tmp_path / 'build'}",
         f"SCAN_NETLIST={NETLIST}", f"SCAN_CHAINS={chains}", f"SCAN_SIM_DIR={tmp_path / 'sim'}"],
        capture_output=True, text=True)


def edited_chains(tmp_path, edit):
    """Chain description of the test netlist with edit(words) applied to each line's words."""
    lines = []
    for line in CHAINS.read_text().splitlines():
        words = edit(line.split())
        if words is not None:
            lines.append(" ".join(words))
    path = tmp_path / "chains.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_stitched_chains_pass(tmp_path):
    result = run_shift(tmp_path, CHAINS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN PASS: 16 chains, longest 4" in result.stdout


def test_flipped_output_parity_fails(tmp_path):
    def flip(words):
        if words[:2] == ["chain", "5"]:
            words[4] = str(1 - int(words[4]))
        return words
    result = run_shift(tmp_path, edited_chains(tmp_path, flip))
    assert result.returncode != 0
    assert "MISMATCH scan_out[5]" in result.stdout


def test_chain_one_flop_short_fails(tmp_path):
    # Chain 11 is described one flop short, its last flop left out and its parity made consistent.
    state = {"chain": None}

    def shorten(words):
        if words[0] == "chain":
            state["chain"] = words[1]
            if words[1] == "11":
                words[3] = "3"
                words[4] = "1"
        elif state["chain"] == "11" and words[:2] == ["flop", "3"]:
            return None
        return words
    result = run_shift(tmp_path, edited_chains(tmp_path, shorten))
    assert result.returncode != 0
    assert "MISMATCH scan_out[11]" in result.stdout


def test_flipped_flop_parity_fails(tmp_path):
    state = {"chain": None}

    def flip(words):
        if words[0] == "chain":
            state["chain"] = words[1]
        elif state["chain"] == "15" and words[:2] == ["flop", "2"]:
            words[2] = str(1 - int(words[2]))
        return words
    result = run_shift(tmp_path, edited_chains(tmp_path, flip))
    assert result.returncode != 0
    assert "MISMATCH chain 15 flop 2" in result.stdout


def test_chain_on_the_wrong_clock_fails(tmp_path):
    # Chain 14 is clocked by hclk in the netlist, so it does not move in the clk pass.
    def move(words):
        if words[:2] == ["chain", "14"]:
            words[2] = "clk"
        return words
    result = run_shift(tmp_path, edited_chains(tmp_path, move))
    assert result.returncode != 0
    assert "MISMATCH scan_out[14]" in result.stdout


def test_length_that_disagrees_with_the_flops_is_refused(tmp_path):
    def lengthen(words):
        if words[:2] == ["chain", "2"]:
            words[3] = "4"
        return words
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--chains", str(edited_chains(tmp_path, lengthen)),
         "--netlist", str(NETLIST), "--cell-models", str(tmp_path), "--out", str(tmp_path / "sim")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "chain 2 lists 3 flops for length 4" in result.stderr


def test_flop_missing_from_netlist_is_refused(tmp_path):
    def rename(words):
        if words[:2] == ["flop", "0"] and words[3].startswith("u_chain9."):
            words[3] = "u_chain9.missing"
        return words
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--chains", str(edited_chains(tmp_path, rename)),
         "--netlist", str(NETLIST), "--cell-models", str(tmp_path), "--out", str(tmp_path / "sim")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "1 chain flops are not in" in result.stderr
