import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "own_checks.py"
CASES = ROOT / "tests" / "cases" / "own_checks"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def edited(tmp_path, name, edit):
    path = tmp_path / name
    path.write_text(edit((CASES / name).read_text()))
    return path


def utilization(start, final):
    return run("utilization", "--start-def", start, "--def", final, "--lef", CASES / "cells.lef")


def test_utilization_at_target_passes():
    result = utilization(CASES / "start.def", CASES / "final.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "start 50.00%" in result.stdout
    assert "placed 53.00%" in result.stdout


def test_start_utilization_off_target_fails(tmp_path):
    # Six more buffers in the floorplan take the start to 56%.
    def add_buffers(text):
        extra = "".join(f"    - u_extra_{index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n" for index in range(6))
        return text.replace("END COMPONENTS", extra + "END COMPONENTS")
    result = utilization(edited(tmp_path, "start.def", add_buffers), CASES / "final.def")
    assert result.returncode == 1
    assert "start utilization 56.00% is off 50%" in result.stdout


def test_master_missing_from_lef_fails(tmp_path):
    final = edited(tmp_path, "final.def", lambda text: text.replace("u_buffer_7 BUFx2_ASAP7_75t_L", "u_buffer_7 BUFx4_ASAP7_75t_L"))
    result = utilization(CASES / "start.def", final)
    assert result.returncode == 1
    assert "1 masters are in no LEF, such as BUFx4_ASAP7_75t_L" in result.stdout


def test_slvt_share_under_limit_passes():
    result = run("slvt", "--def", CASES / "final.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "5 of 28 standard cells (17.86%)" in result.stdout


def test_slvt_share_over_limit_fails(tmp_path):
    # Three more SLVT buffers make 8 of 28; taps and fillers stay out of the count.
    def more_slvt(text):
        return re.sub(r"(u_buffer_(?:5|6|7)) BUFx2_ASAP7_75t_L", r"\1 BUFx2_ASAP7_75t_SL", text)
    result = run("slvt", "--def", edited(tmp_path, "final.def", more_slvt))
    assert result.returncode == 1
    assert "8 of 28 standard cells (28.57%)" in result.stdout
    assert "SLVT share 28.57% is over 25%" in result.stdout


def test_insertion_under_limit_passes():
    result = run("insertion", "--log", CASES / "route.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk slow 232.4 ps" in result.stdout
    assert "clk fast 142.9 ps" in result.stdout


def test_insertion_over_limit_fails(tmp_path):
    log = edited(tmp_path, "route.log", lambda text: text.replace("insertion 124.9 to 142.9", "insertion 124.9 to 351.5"))
    result = run("insertion", "--log", log)
    assert result.returncode == 1
    assert "clk insertion delay 351.5 ps at the fast corner is over 350 ps" in result.stdout


def test_late_ram_clock_counts(tmp_path):
    # A RAM clock pin 130 ps behind the registers' mean of 222 ps is the latest sink.
    log = edited(tmp_path, "route.log", lambda text: text.replace("slow +4.5", "slow +130.0"))
    result = run("insertion", "--log", log)
    assert result.returncode == 1
    assert "clk insertion delay 352.0 ps at the slow corner" in result.stdout


def test_missing_corner_fails(tmp_path):
    log = edited(tmp_path, "route.log", lambda text: text.replace("clock: clk fast", "clock: clk typical"))
    result = run("insertion", "--log", log)
    assert result.returncode == 1
    assert "no clk insertion delay for the fast corner" in result.stdout


HOLD = CASES / "hold"


def hold_buffers(netlist, *extra):
    return run("hold-buffers", "--netlist", netlist, "--lef", HOLD / "pins.lef", *extra)


def test_hold_buffers_counted_by_what_they_serve():
    result = hold_buffers(HOLD / "netlist.v", "--max-scan", "3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "5 hold buffers in 4 chains" in result.stdout
    assert "3 drive only scan inputs" in result.stdout
    assert "2 reach a data input" in result.stdout
    assert "1 chains from an input port to data inputs" in result.stdout
    assert "2 scan input chains in u_unit" in result.stdout


def test_scan_hold_buffers_over_limit_fail():
    result = hold_buffers(HOLD / "netlist.v", "--max-scan", "2")
    assert result.returncode == 1
    assert "3 hold buffers drive only scan inputs, over 2" in result.stdout


def test_unparsed_netlist_statement_fails(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text((HOLD / "netlist.v").read_text().replace("endmodule", " assign scan_out = net1;\nendmodule"))
    result = hold_buffers(netlist)
    assert result.returncode == 1
    assert "unparsed" in result.stdout


def test_master_without_pins_fails(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text((HOLD / "netlist.v").read_text().replace("INVx1_ASAP7_75t_L inverter1", "INVx2_ASAP7_75t_L inverter1"))
    result = hold_buffers(netlist)
    assert result.returncode == 1
    assert "master INVx2_ASAP7_75t_L of inverter1 is in no LEF" in result.stdout


def test_placed_instances_under_limit_pass():
    result = run("instances", "--def", CASES / "final.def", "--max", "28")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "28 standard cells" in result.stdout


def test_placed_instances_over_limit_fail():
    result = run("instances", "--def", CASES / "final.def", "--max", "27")
    assert result.returncode == 1
    assert "28 placed instances are over 27" in result.stdout
