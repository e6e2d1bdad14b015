import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ring2"
SUMMARY = re.compile(r"mismatches: ports (\d+), ring (\d+), RAM image (\d+)")


@pytest.fixture(scope="module")
def build(tmp_path_factory):
    return tmp_path_factory.mktemp("ring2") / "build"


def lockstep(build, name, *settings):
    folder = build / name
    result = subprocess.run(
        ["make", "--no-print-directory", "-C", str(ROOT), "VARIANT=ring2", f"BUILD={build}",
         f"LOCKSTEP_DIR={folder}", "ring2-lockstep", *settings],
        capture_output=True, text=True)
    log = folder / "sim.log"
    return result, log.read_text() if log.is_file() else ""


def mismatches(log):
    found = SUMMARY.search(log)
    assert found, log[-2000:]
    return tuple(int(count) for count in found.groups())


def test_derivative_runs_in_lock_step(build):
    result, log = lockstep(build, "clean")
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    line = next(line for line in log.splitlines() if line.startswith("LOCKSTEP PASS"))
    counts = dict((name, int(value)) for name, value in re.findall(r"(\w+) (\d+)", line.split("counts", 1)[1]))
    for name in ("cut_records", "bank_conflicts", "pending_writes", "buffer_reads", "write_waits", "output_stalls",
                 "input_gaps", "clk_resets", "hclk_resets", "both_resets"):
        assert counts[name] > 0, name
    assert counts["recovered"] == counts["clk_resets"] + counts["hclk_resets"] + counts["both_resets"]


def test_slices_swapped_on_both_sides_show_only_in_the_ram_image(build):
    # Slices 1 and 2 trade places in the wide word and trade back on the way out, so every port and
    # the ring's read data agree and only the RAM image can tell.
    result, log = lockstep(build, "swapped", f"LOCKSTEP_RING_PATCH={CASES / 'slices_swapped.patch'}")
    assert result.returncode != 0
    assert "LOCKSTEP PASS" not in log
    assert re.search(r"RAM image bank \d word \d+ differs", log)
    ports, ring, image = mismatches(log)
    assert (ports, ring) == (0, 0)
    assert image > 0


def test_slices_swapped_on_write_only_reach_the_output(build):
    result, log = lockstep(build, "write_swapped", f"LOCKSTEP_RING_PATCH={CASES / 'write_slices_swapped.patch'}")
    assert result.returncode != 0
    assert "ring rd_data differs" in log
    assert "port m_axis_tdata differs" in log
    ports, ring, image = mismatches(log)
    assert ports > 0 and ring > 0 and image > 0


def test_run_without_resets_fails_on_its_counts(build):
    result, log = lockstep(build, "short", "LOCKSTEP_PLUSARGS=+cycles=5000 +rounds=0")
    assert result.returncode != 0
    assert "a count is short" in log
    assert "clk_resets 0" in log
    assert mismatches(log) == (0, 0, 0)


def sources(tmp_path, reference, derivative):
    for side, text in (("reference", reference), ("derivative", derivative)):
        (tmp_path / side / "rtl").mkdir(parents=True)
        (tmp_path / side / "rtl" / "top.sv").write_text(text)
    bench = tmp_path / "bench.sv"
    bench.write_text("module bench;\nendmodule\n")
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "lockstep_sources.py"), "--out", str(tmp_path / "out"),
         "--reference-root", str(tmp_path / "reference"), "--reference", "rtl/top.sv",
         "--derivative-root", str(tmp_path / "derivative"), "--derivative", "rtl/top.sv", "--bench", str(bench)],
        capture_output=True, text=True)


def test_sources_rename_declarations_and_instances(tmp_path):
    result = sources(tmp_path, "module top;\n  leaf u_leaf ();\nendmodule\nmodule leaf;\nendmodule\n",
                     "module top;\nendmodule\n")
    assert result.returncode == 0, result.stderr
    renamed = (tmp_path / "out" / "reference" / "rtl" / "top.sv").read_text()
    assert renamed == "module b_top;\n  b_leaf u_leaf ();\nendmodule\nmodule b_leaf;\nendmodule\n"
    listed = (tmp_path / "out" / "files.f").read_text().split()
    assert [Path(name).parent.parent.name for name in listed[:2]] == ["reference", "derivative"]


def test_sources_refuse_a_module_on_both_sides(tmp_path):
    result = sources(tmp_path, "module top;\nendmodule\n", "module b_top;\nendmodule\n")
    assert result.returncode == 1
    assert "module b_top is declared on both sides" in result.stderr
    assert not (tmp_path / "out" / "files.f").exists()
