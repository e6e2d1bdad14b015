import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "unit_cells.py"
CASES = ROOT / "tests" / "cases" / "unit_cells"


def run(tmp_path, netlist=CASES / "tiny.v", *options):
    table = tmp_path / "units.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--lef", str(CASES / "cells.lef"),
                             "--csv", str(table), *map(str, options)], capture_output=True, text=True)
    rows = {}
    if result.returncode == 0:
        with open(table) as handle:
            rows = {row.pop("unit"): {key: float(value) for key, value in row.items()} for row in csv.DictReader(handle)}
    return result, rows


def edited(tmp_path, name, edit):
    path = tmp_path / name
    text = (CASES / name).read_text()
    path.write_text(edit(text))
    assert path.read_text() != text, "the edit changed nothing"
    return path


# Attribution

def test_shared_cell_is_split_between_units(tmp_path):
    result, rows = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows["u_ingest"]["cells"] == pytest.approx(5.5)
    assert rows["u_ingest"]["area_um2"] == pytest.approx(1.1)
    assert rows["u_egress"]["cells"] == pytest.approx(4.5)
    assert rows["u_egress"]["area_um2"] == pytest.approx(40.65)
    assert rows["clock tree"]["cells"] == pytest.approx(1.0)
    assert rows["other"]["cells"] == pytest.approx(1.0)
    assert "total                  12.0      41.900" in result.stdout
    assert "1 logic cells shared between units" in result.stdout


def test_clock_buffer_follows_its_registers(tmp_path):
    result, rows = run(tmp_path, CASES / "tiny.v", "--clock-cells", "sinks")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock tree" not in rows
    assert rows["u_egress"]["cells"] == pytest.approx(5.5)


def test_power_by_unit(tmp_path):
    result, rows = run(tmp_path, CASES / "tiny.v", "--power", CASES / "power.tsv", "--add-power", "RAM_T=3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows["u_ingest"]["power_mw"] == pytest.approx(9.0)
    assert rows["u_egress"]["power_mw"] == pytest.approx(19.0)
    assert rows["clock tree"]["power_mw"] == pytest.approx(3.0)
    assert rows["other"]["power_mw"] == pytest.approx(0.5)
    assert sum(row["share"] for row in rows.values()) == pytest.approx(1.0, abs=1e-5)
    assert "power 31.500 mW" in result.stdout


# Bad inputs

def test_master_missing_from_lef_fails(tmp_path):
    netlist = edited(tmp_path, "tiny.v", lambda text: text.replace("INV_T _7_", "INV_X _7_"))
    result, _ = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "instance _7_: master INV_X is in none of the LEFs" in result.stderr


def test_register_outside_every_unit_fails(tmp_path):
    netlist = edited(tmp_path, "tiny.v", lambda text: text.replace("\\u_egress.last_reg", "\\u_spare.last_reg"))
    result, _ = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "u_spare.last_reg is in no known unit" in result.stderr


def test_power_of_another_netlist_fails(tmp_path):
    report = edited(tmp_path, "power.tsv", lambda text: text.replace("_7_\t", "_8_\t"))
    result, _ = run(tmp_path, CASES / "tiny.v", "--power", report)
    assert result.returncode == 1
    assert "lacks 1 instances of the netlist, such as _7_" in result.stderr
