import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "footprint.py"
CASES = ROOT / "tests" / "cases" / "footprint"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def edited(tmp_path, name, edit):
    path = tmp_path / Path(name).name
    text = (CASES / name).read_text()
    path.write_text(edit(text))
    assert path.read_text() != text, "the edit changed nothing"
    return path


def lef(abstract, reference=CASES / "reference.lef", level="gaeta_ser_ring2"):
    return run("lef", "--level", level, "--reference", reference, "--abstract", abstract)


def grade_with(tmp_path, old, new):
    return edited(tmp_path, "grade.lef", lambda text: text.replace(old, new))


# Abstract

def test_same_footprint_in_another_order_passes():
    result = lef(CASES / "grade.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "macro tiny 20.16 x 12.96 um, 4 signal pins, supply pins VDD, VSS, obstructions on 4 layers" in result.stdout
    assert "figure: gaeta_ser_ring2 " in result.stdout
    assert "PASS, the abstract of gaeta_ser_ring2 has the reference's footprint" in result.stdout


def test_messages_name_the_level_given(tmp_path):
    result = lef(grade_with(tmp_path, "SIZE 20.16 BY 12.96", "SIZE 20.16 BY 13.5"), level="gaeta_ser_fast")
    assert result.returncode == 1
    assert "SIZE is '20.16 BY 12.96' in the reference and '20.16 BY 13.5' in gaeta_ser_fast" in result.stdout
    assert "in the grade" not in result.stdout


def test_messages_without_a_level_name_the_checked_level():
    result = run("lef", "--reference", CASES / "reference.lef", "--abstract", CASES / "grade.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, the abstract of the checked level has the reference's footprint" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = lef(grade_with(tmp_path, "RECT  0 4.308 0.084 4.332", "RECT  0 4.5 0.084 4.524"))
    assert result.returncode == 1
    assert "pin d[1]: M4 RECT 0 4.308 0.084 4.332 in the reference only, " \
        "M4 RECT 0 4.5 0.084 4.524 in gaeta_ser_ring2 only" in result.stdout


def test_pin_moved_by_one_database_unit_fails(tmp_path):
    result = lef(grade_with(tmp_path, "RECT  10.056 0 10.08 0.084", "RECT  10.057 0 10.081 0.084"))
    assert result.returncode == 1
    assert "pin clk:" in result.stdout


def test_missing_pin_fails(tmp_path):
    def drop_q0(text):
        start = text.index("  PIN q[0]")
        end = text.index("  END q[0]\n") + len("  END q[0]\n")
        return text[:start] + text[end:]
    result = lef(edited(tmp_path, "grade.lef", drop_q0))
    assert result.returncode == 1
    assert "pin q[0] is in the reference only" in result.stdout


def test_extra_pin_fails(tmp_path):
    extra = "  PIN q[1]\n    DIRECTION OUTPUT ;\n    PORT\n      LAYER M4 ;\n        RECT  20.076 7.1 20.16 7.124 ;\n" \
            "    END\n  END q[1]\n  OBS"
    result = lef(grade_with(tmp_path, "  OBS", extra))
    assert result.returncode == 1
    assert "pin q[1] is in gaeta_ser_ring2 only" in result.stdout


def test_changed_pin_layer_fails(tmp_path):
    def clock_on_m3(text):
        return text.replace("      LAYER M5 ;\n        RECT  10.056", "      LAYER M3 ;\n        RECT  10.056")
    result = lef(edited(tmp_path, "grade.lef", clock_on_m3))
    assert result.returncode == 1
    assert "pin clk: M5 RECT 10.056 0 10.08 0.084 in the reference only" in result.stdout
    assert "M3 RECT 10.056 0 10.08 0.084 in gaeta_ser_ring2 only" in result.stdout


def test_changed_size_fails(tmp_path):
    result = lef(grade_with(tmp_path, "SIZE 20.16 BY 12.96", "SIZE 20.16 BY 13.5"))
    assert result.returncode == 1
    assert "SIZE is '20.16 BY 12.96' in the reference and '20.16 BY 13.5' in gaeta_ser_ring2" in result.stdout


def test_size_written_with_more_digits_passes(tmp_path):
    result = lef(grade_with(tmp_path, "SIZE 20.16 BY 12.96", "SIZE 20.160 BY 12.9600"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_origin_and_symmetry_changes_fail(tmp_path):
    grade = grade_with(tmp_path, "CLASS BLOCK ;", "CLASS BLOCK ;\n  ORIGIN 0.5 0 ;\n  SYMMETRY X Y ;")
    result = lef(grade)
    assert result.returncode == 1
    assert "ORIGIN is '0 0' in the reference and '0.5 0' in gaeta_ser_ring2" in result.stdout
    assert "SYMMETRY is absent in the reference and 'X Y' in gaeta_ser_ring2" in result.stdout


def test_supply_pin_changes_fail(tmp_path):
    grade = grade_with(tmp_path, "        RECT  14 0.5 15.6 12.46 ;\n", "")
    grade.write_text(grade.read_text().replace("USE GROUND", "USE POWER"))
    result = lef(grade)
    assert result.returncode == 1
    assert "pin VDD: M9 RECT 14 0.5 15.6 12.46 in the reference only" in result.stdout
    assert "pin VSS USE is 'GROUND' in the reference and 'POWER' in gaeta_ser_ring2" in result.stdout


def test_direction_change_fails(tmp_path):
    result = lef(grade_with(tmp_path, "    DIRECTION OUTPUT ;", "    DIRECTION INOUT ;"))
    assert result.returncode == 1
    assert "pin q[0] DIRECTION is 'OUTPUT' in the reference and 'INOUT' in gaeta_ser_ring2" in result.stdout


def test_missing_obstruction_layer_fails(tmp_path):
    result = lef(grade_with(tmp_path, "    LAYER M1 ;\n     RECT  0 0 20.16 12.96 ;\n", ""))
    assert result.returncode == 1
    assert "M1 is obstructed in the reference only" in result.stdout


def test_moved_feed_through_opening_fails(tmp_path):
    result = lef(grade_with(tmp_path, "RECT  0 0 8.4 12.96", "RECT  0 0 8.5 12.96"))
    assert result.returncode == 1
    assert "obstruction on M7: 0 um2 in the reference only and 1.296 um2 in gaeta_ser_ring2 only" in result.stdout
    assert "first between x 8.4 and 8.5" in result.stdout


def test_unreadable_abstract_fails(tmp_path):
    result = lef(tmp_path / "missing.lef")
    assert result.returncode == 2
    assert "cannot read" in result.stdout


def test_unparsed_obstruction_fails(tmp_path):
    result = lef(grade_with(tmp_path, "     RECT  0 0 20.16 3.2 ;", "     POLYGON 0 0 20.16 0 20.16 3.2 0 3.2 ;"))
    assert result.returncode == 2
    assert "unparsed obstruction 'POLYGON" in result.stdout


def test_unfinished_macro_fails(tmp_path):
    result = lef(grade_with(tmp_path, "END tiny\n\nEND LIBRARY\n", ""))
    assert result.returncode == 2
    assert "macro tiny has no END line" in result.stdout


# Clock arrival

def arrival(ss_mean, ff_mean, ss=CASES / "func_ss.sdc", ff=CASES / "func_ff.sdc"):
    return run("arrival", "--level", "gaeta_ser_fast", "--sdc", ss, f"clk={ss_mean}", "--sdc", ff, f"clk={ff_mean}",
               "--bar", 5)


def test_arrival_within_bar_passes():
    result = arrival(232.8, 140.4)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk early 212.10 late 251.70 mean 231.50 ps, expected 232.80 ps, off by -1.30 ps" in result.stdout
    assert "clk early 130.02 late 152.90 mean 141.46 ps, expected 140.40 ps, off by +1.06 ps" in result.stdout
    assert "figure: gaeta_ser_fast " in result.stdout
    assert "PASS, every mean clock arrival of gaeta_ser_fast within 5 ps of its figure" in result.stdout


def test_arrival_at_bar_passes():
    result = arrival(236.5, 140.4)
    assert result.returncode == 0, result.stdout + result.stderr


def test_arrival_six_ps_off_fails():
    result = arrival(237.5, 140.4)
    assert result.returncode == 1
    assert "clk mean arrival 231.50 ps is 6.00 ps from 237.50 ps, over 5 ps" in result.stdout


def test_arrival_off_at_fast_corner_fails():
    result = arrival(232.8, 147.46)
    assert result.returncode == 1
    assert "func_ff.sdc clk mean arrival 141.46 ps is 6.00 ps" in result.stdout


def test_header_without_clk_fails(tmp_path):
    ss = edited(tmp_path, "func_ss.sdc", lambda text: text.replace(
        "#   clk early 212.10 late 251.70 ps (mean of all registers 231.50)\n", ""))
    result = arrival(232.8, 140.4, ss=ss)
    assert result.returncode == 1
    assert "func_ss.sdc names no clk arrival" in result.stdout


def test_header_without_arrivals_fails(tmp_path):
    ss = edited(tmp_path, "func_ss.sdc", lambda text: text.replace("(mean of all registers", "(mean"))
    result = arrival(232.8, 140.4, ss=ss)
    assert result.returncode == 2
    assert "names no clock arrival" in result.stdout


def test_missing_constraints_fail(tmp_path):
    result = arrival(232.8, 140.4, ff=tmp_path / "missing.sdc")
    assert result.returncode == 2
    assert "cannot read" in result.stdout


def test_file_without_expectation_fails():
    result = run("arrival", "--sdc", CASES / "func_ss.sdc", "--bar", 5)
    assert result.returncode == 2
    assert "no CLOCK=MEAN is given" in result.stdout
