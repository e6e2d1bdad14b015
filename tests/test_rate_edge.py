import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def log_text(beats, rate, cycles_x10, short_x10, end="BENCH PASS"):
    return "\n".join([
        f"[0.000 ns cyc 0] test rate_edge, seed 1, 6 lanes, clk 0.909 ns",
        f"[0.000 ns cyc 0] rate edge: records of {beats} beats, body {32 * beats - 1} bytes, 8 measured",
        f"FIGURE rate_body_bytes {32 * beats - 1}",
        f"FIGURE rate_out_bytes_per_kcycle {rate}",
        f"FIGURE rate_cycles_per_record_x10 {cycles_x10}",
        f"FIGURE rate_output_short_cycles_per_record_x10 {short_x10}",
        f"FIGURE rate_input_held_cycles_per_record_x10 {short_x10}",
        end,
        "",
    ])


def run_table(tmp_path, logs):
    paths = []
    for i, text in enumerate(logs):
        path = tmp_path / f"L{i}.log"
        path.write_text(text)
        paths.append(str(path))
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "rate_edge.py"), "--out", str(tmp_path / "rate.txt")] + paths,
        capture_output=True, text=True)


def test_table_finds_where_full_rate_ends(tmp_path):
    result = run_table(tmp_path, [
        log_text(496, 31875, 4980, 20),
        log_text(494, 32000, 4940, 0),
        log_text(495, 32000, 4950, 0),
        log_text(497, 32000, 4970, 0),
    ])
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "rate.txt").read_text()
    assert "  496      15,871                  31,875            498.0                    2.0" in text
    # 497 reads full rate again, but the run of full-rate lengths ends at 495
    assert text.rstrip().endswith("records of 495 beats, a body of 15,839 bytes, reads 32,000 bytes per 1,000 cycles")


def test_failed_bench_fails(tmp_path):
    result = run_table(tmp_path, [log_text(495, 32000, 4950, 0, end="BENCH FAIL (1 errors)")])
    assert result.returncode == 1
    assert "did not end in BENCH PASS" in result.stderr
    assert not (tmp_path / "rate.txt").exists()


def test_missing_figure_fails(tmp_path):
    text = log_text(495, 32000, 4950, 0).replace("FIGURE rate_cycles_per_record_x10 4950\n", "")
    result = run_table(tmp_path, [text])
    assert result.returncode == 1
    assert "figures missing: rate_cycles_per_record_x10" in result.stderr


def test_unparsed_figure_fails(tmp_path):
    text = log_text(495, 32000, 4950, 0).replace("FIGURE rate_out_bytes_per_kcycle 32000", "FIGURE rate_out_bytes_per_kcycle 32,000")
    result = run_table(tmp_path, [text])
    assert result.returncode == 1
    assert "figure line not understood" in result.stderr


def test_two_runs_of_one_length_fail(tmp_path):
    result = run_table(tmp_path, [log_text(495, 32000, 4950, 0), log_text(495, 32000, 4950, 0)])
    assert result.returncode == 1
    assert "a second run with records of 495 beats" in result.stderr


def test_no_log_fails(tmp_path):
    result = run_table(tmp_path, [])
    assert result.returncode == 1
    assert "no log given" in result.stderr
