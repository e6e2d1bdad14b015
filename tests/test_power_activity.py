import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_activity.py"
BUDGET = ROOT / "scripts" / "power_budget.py"
CASES = ROOT / "tests" / "cases" / "power_budget"

NETLIST = """module gaeta_ser (clk, rst_n, hresetn, s_axis_tvalid, m_axis_tvalid, ahb_sel, ahb_trans, ahb_addr);
 input clk;
 input rst_n;
 input hresetn;
 input s_axis_tvalid;
 output m_axis_tvalid;
 input ahb_sel;
 input [1:0] ahb_trans;
 input [11:0] ahb_addr;
 wire _000001_;
endmodule
"""


def write_dump(path):
    """20 cycles of 1,000 ps: s_axis_tvalid high from 2,000 to 5,000 ps, an AHB transfer from 12,000 to
    13,000 ps, an AHB address that changes every cycle, and one internal net that toggles every cycle up
    to 10,000 ps."""
    lines = ["$timescale 1ps $end", "$scope module gaeta_ser_tb $end", "$scope module dut $end",
             "$var wire 1 ! clk $end", "$var wire 1 \" s_axis_tvalid $end", "$var wire 1 # m_axis_tvalid $end",
             "$var wire 2 % ahb_trans [1:0] $end", "$var wire 1 & _000001_ $end", "$var wire 1 ' rst_n $end",
             "$var wire 1 ( hresetn $end", "$var wire 1 ) ahb_sel $end", "$var wire 12 * ahb_addr [11:0] $end",
             "$upscope $end", "$upscope $end", "$enddefinitions $end"]
    events = {0: ["0!", "0\"", "0#", "b0 %", "0&", "1'", "1(", "0)", "b0 *"]}
    for time in range(1000, 20001, 1000):
        events.setdefault(time, []).append(f"b{time // 1000:b} *")
    for time in range(500, 20001, 500):
        events.setdefault(time, []).append("1!" if time % 1000 == 500 else "0!")
    for time in range(1000, 10001, 1000):
        events.setdefault(time, []).append("1&" if time % 2000 == 1000 else "0&")
    events[2000].append("1\"")
    events[5000].append("0\"")
    events[12000] += ["b10 %", "1)"]
    events[13000] += ["b0 %", "0)"]
    for time in sorted(events):
        lines.append(f"#{time}")
        lines.extend(events[time])
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--period-ps", "1000", "--out", str(tmp_path / "out.tcl"),
                           *options], capture_output=True, text=True)


def activities(tmp_path):
    found = {}
    for line in (tmp_path / "out.tcl").read_text().splitlines():
        if line.startswith("net_activity"):
            _, name, density, duty = line.split()
            found[name.strip("{}")] = (float(density), float(duty))
    return found


def test_whole_run(tmp_path):
    write_dump(tmp_path / "run.vcd")
    result = run(tmp_path, "--vcd", str(tmp_path / "run.vcd"), "--window", "whole")
    assert result.returncode == 0, result.stderr
    found = activities(tmp_path)
    # the window holds its start and not its end, so the clock edge at 20,000 ps is left out
    assert found["clk"] == (1.95, 0.5)
    assert found["_000001_"] == (0.5, 0.25)
    assert found["s_axis_tvalid"] == (0.1, 0.15)
    assert found["ahb_trans[1]"] == (0.1, 0.05)
    assert found["ahb_trans[0]"] == (0.0, 0.0)


def test_window_between_marks(tmp_path):
    write_dump(tmp_path / "run.vcd")
    (tmp_path / "run.log").write_text("ACTIVITY window_start 4000 ps\nACTIVITY window_end 8000 ps\n")
    result = run(tmp_path, "--vcd", str(tmp_path / "run.vcd"), "--window", "marks", "--log", str(tmp_path / "run.log"))
    assert result.returncode == 0, result.stderr
    found = activities(tmp_path)
    assert found["clk"] == (2.0, 0.5)
    assert found["_000001_"] == (1.0, 0.5)
    assert found["s_axis_tvalid"] == (0.25, 0.25)


def test_idle_spans(tmp_path):
    # quiet from 5,000 to 12,000 and from 13,000 to 20,000 ps; two settling cycles leave 10 cycles,
    # in which the internal net toggles at 7,000, 8,000, 9,000 and 10,000 ps and is high for 2,000 ps
    write_dump(tmp_path / "run.vcd")
    (tmp_path / "netlist.v").write_text(NETLIST)
    result = run(tmp_path, "--vcd", str(tmp_path / "run.vcd"), "--window", "idle", "--netlist",
                 str(tmp_path / "netlist.v"), "--settle-cycles", "2", "--min-cycles", "2", "--min-idle-cycles", "10")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.tcl").read_text()
    assert "# span 7000 to 12000 ps" in text and "# span 15000 to 20000 ps" in text
    found = activities(tmp_path)
    assert found["clk"] == (2.0, 0.5)
    assert found["_000001_"] == (0.4, 0.2)
    assert found["s_axis_tvalid"] == (0.0, 0.0)


def test_too_little_idle_fails(tmp_path):
    write_dump(tmp_path / "run.vcd")
    (tmp_path / "netlist.v").write_text(NETLIST)
    result = run(tmp_path, "--vcd", str(tmp_path / "run.vcd"), "--window", "idle", "--netlist",
                 str(tmp_path / "netlist.v"), "--settle-cycles", "2", "--min-cycles", "2", "--min-idle-cycles", "11")
    assert result.returncode == 1
    assert "idle spans of 10 cycles in all, fewer than 11" in result.stderr


def test_missing_dump_fails(tmp_path):
    result = run(tmp_path, "--vcd", str(tmp_path / "none.vcd"), "--window", "whole")
    assert result.returncode == 1
    assert "No such file" in result.stderr
    assert not (tmp_path / "out.tcl").exists()


def test_missing_mark_fails(tmp_path):
    write_dump(tmp_path / "run.vcd")
    (tmp_path / "run.log").write_text("ACTIVITY window_start 4000 ps\n")
    result = run(tmp_path, "--vcd", str(tmp_path / "run.vcd"), "--window", "marks", "--log", str(tmp_path / "run.log"))
    assert result.returncode == 1
    assert "no line 'ACTIVITY window_end ... ps'" in result.stderr


def budget(*runs):
    return subprocess.run([sys.executable, str(BUDGET), *[f"--run={name}={CASES / file}" for name, file in runs]],
                          capture_output=True, text=True)


def test_budget_table():
    result = budget(("idle", "idle_power.txt"))
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[1].split() == ["idle", "120", "30.00", "2.00", "1.50", "33.50", "1.40"]


def test_budget_that_does_not_add_up_fails():
    result = budget(("idle", "bad_sum_power.txt"))
    assert result.returncode == 1
    assert "do not add up" in result.stderr


def test_timer_script_stops_without_its_activity_file(tmp_path):
    # the static timer's script checks the file before it reads the design
    environment = {"PATH": os.environ["PATH"], "ACTIVITY": str(tmp_path / "none_activity.tcl"),
                   "CORNER_LIBS": "", "NETLIST": "", "SPEF": "", "SDC": ""}
    result = subprocess.run([os.environ.get("STA_EXE", "sta"), "-no_init", "-no_splash", "-exit",
                             str(ROOT / "flow" / "power_budget.tcl")], capture_output=True, text=True,
                            env=environment)
    assert result.returncode != 0
    assert "power_budget: no activity file" in result.stdout + result.stderr
