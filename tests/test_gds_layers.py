import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_layers.py"
METAL_ONLY = "M1,M2,M3,M4,M5,V1,V2,V3,V4"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def write_block(path, edit=None):
    """A small block: an inverter placed three times, a M5 to M6 via cell and some top wiring."""
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {name: layout.layer(*pair) for name, pair in {
        "GATE": (7, 0), "M1": (19, 0), "M1.PIN": (19, 251), "M2": (20, 0), "M4": (40, 0), "M4.LABEL": (40, 2),
        "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "M9": (90, 0), "M9.LABEL": (90, 2)}.items()}

    inverter = layout.create_cell("INVx1")
    inverter.shapes(layer["GATE"]).insert(db.Box(200, 0, 288, 1080))
    inverter.shapes(layer["M1"]).insert(db.Box(100, 200, 172, 880))
    inverter.shapes(layer["M1.PIN"]).insert(db.Text("A", 136, 540))

    via = layout.create_cell("VIA56")
    via.shapes(layer["M5"]).insert(db.Box(-60, -60, 60, 60))
    via.shapes(layer["V5"]).insert(db.Box(-40, -40, 40, 40))
    via.shapes(layer["M6"]).insert(db.Box(-60, -60, 60, 60))

    top = layout.create_cell("block")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 2000, 2160)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(4000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(6000, 3000)))
    top.shapes(layer["M2"]).insert(db.Path([db.Point(136, 540), db.Point(4136, 540)], 72))
    top.shapes(layer["M4"]).insert(db.Box(0, 7920, 96, 8000))
    top.shapes(layer["M4.LABEL"]).insert(db.Text("in[0]", 48, 7960))
    top.shapes(layer["M5"]).insert(db.Box(5940, 1000, 6060, 3060))
    top.shapes(layer["M6"]).insert(db.Box(5940, 2940, 9000, 3060))
    top.shapes(layer["M9"]).insert(db.Box(0, 10000, 9000, 10800))
    top.shapes(layer["M9.LABEL"]).insert(db.Text("VDD", 4500, 10400))

    if edit:
        edit(layout, top, layer)
    layout.write(str(path))
    return path


def compare(tmp_path, edit, *options):
    before = write_block(tmp_path / "before.gds")
    after = write_block(tmp_path / "after.gds", edit)
    return run("--before", before, "--after", after, "--allow", METAL_ONLY, *options)


def test_identical_files_pass(tmp_path):
    result = compare(tmp_path, None, "--out", tmp_path / "report.txt", "--json", tmp_path / "report.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "changed layers: none" in result.stdout
    assert result.stdout.endswith("GDS LAYERS PASS\n")
    assert (tmp_path / "report.txt").read_text() == result.stdout
    figures = json.loads((tmp_path / "report.json").read_text())
    assert figures["pass"]
    m1 = next(row for row in figures["layers"] if row["name"] == "M1")
    assert (m1["shapes_before"], m1["shapes_after"]) == (3, 3)


def test_change_on_allowed_layers_passes(tmp_path):
    def reroute(layout, top, layer):
        top.shapes(layer["M2"]).clear()
        top.shapes(layer["M2"]).insert(db.Path([db.Point(136, 540), db.Point(136, 1200), db.Point(4136, 1200)], 72))
        top.shapes(layer["M4"]).insert(db.Box(1000, 1000, 1072, 3000))
    result = compare(tmp_path, reroute)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "changed layers: M2, M4" in result.stdout
    assert result.stdout.endswith("GDS LAYERS PASS\n")


def add_v5(layout, top, layer):
    top.shapes(layer["V5"]).insert(db.Box(7000, 2960, 7080, 3040))


def remove_m6(layout, top, layer):
    top.shapes(layer["M6"]).clear()


def move_m6(layout, top, layer):
    wire = next(iter(top.shapes(layer["M6"]).each()))
    wire.box = wire.box.moved(0, 80)


@pytest.mark.parametrize("edit, failed", [(add_v5, "V5"), (remove_m6, "M6"), (move_m6, "M6")])
def test_change_on_disallowed_layer_fails(tmp_path, edit, failed):
    result = compare(tmp_path, edit)
    assert result.returncode == 1
    assert result.stdout.endswith(f"GDS LAYERS FAIL: {failed}\n")


def test_moved_wire_area(tmp_path):
    # The 3060-unit M6 wire moves up by 80. The via's own M6 square still covers 120 units of the
    # strip that it leaves, so 3060 + 2940 units by 80 differ.
    result = compare(tmp_path, move_m6, "--json", tmp_path / "report.json")
    m6 = next(row for row in json.loads((tmp_path / "report.json").read_text())["layers"] if row["name"] == "M6")
    assert m6["xor_area_um2"] == pytest.approx((3060 + 2940) * 80 * 0.00025 ** 2)
    assert m6["changed"]


@pytest.mark.parametrize("label", [db.Text("VSS", 4500, 10400), db.Text("VDD", 4600, 10400)])
def test_changed_label_fails(tmp_path, label):
    def relabel(layout, top, layer):
        top.shapes(layer["M9.LABEL"]).clear()
        top.shapes(layer["M9.LABEL"]).insert(label)
    result = compare(tmp_path, relabel)
    assert result.returncode == 1
    assert result.stdout.endswith("GDS LAYERS FAIL: M9.LABEL\n")


def test_change_inside_subcell_fails(tmp_path):
    def wider_gate(layout, top, layer):
        layout.cell("INVx1").shapes(layer["GATE"]).clear()
        layout.cell("INVx1").shapes(layer["GATE"]).insert(db.Box(200, 0, 300, 1080))
    result = compare(tmp_path, wider_gate)
    assert result.returncode == 1
    assert "changed layers: GATE" in result.stdout
    assert result.stdout.endswith("GDS LAYERS FAIL: GATE\n")


def test_moved_via_instance_fails(tmp_path):
    def move_via(layout, top, layer):
        via = next(instance for instance in top.each_inst() if instance.cell.name == "VIA56")
        via.trans = db.Trans(6000, 2000)
    # The via's M5 pad lies on the M5 wire in both places, so M5 as drawn stays the same
    result = compare(tmp_path, move_via)
    assert result.returncode == 1
    assert "changed layers: V5, M6" in result.stdout
    assert result.stdout.endswith("GDS LAYERS FAIL: V5, M6\n")


def test_unnamed_layer_fails(tmp_path):
    def marker(layout, top, layer):
        top.shapes(layout.layer(63, 0)).insert(db.Box(0, 0, 100, 100))
    result = compare(tmp_path, marker)
    assert result.returncode == 1
    assert "unnamed layers: 63/0" in result.stdout
    assert result.stdout.endswith("GDS LAYERS FAIL: 63/0 unnamed\n")


@pytest.mark.parametrize("content", [b"", b"not a layout", None])
def test_unreadable_file_fails(tmp_path, content):
    before = write_block(tmp_path / "before.gds")
    after = tmp_path / "after.gds"
    if content is None:
        after.write_bytes(before.read_bytes()[:300])
    else:
        after.write_bytes(content)
    result = run("--before", before, "--after", after, "--out", tmp_path / "report.txt")
    assert result.returncode == 2
    assert "cannot read" in result.stderr
    assert "PASS" not in result.stdout
    assert not (tmp_path / "report.txt").exists()


def test_missing_file_and_top_fail(tmp_path):
    before = write_block(tmp_path / "before.gds")
    assert run("--before", before, "--after", tmp_path / "missing.gds").returncode == 2
    result = run("--before", before, "--after", before, "--top", "other")
    assert result.returncode == 2
    assert "has no cell other" in result.stderr


def test_unknown_allowed_layer_fails(tmp_path):
    before = write_block(tmp_path / "before.gds")
    result = run("--before", before, "--after", before, "--allow", "M1,M10")
    assert result.returncode == 2
    assert "unknown layers in --allow: M10" in result.stderr
