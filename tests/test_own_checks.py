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
    path = tmp_path / Path(name).name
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


def test_start_utilization_under_bound_passes():
    result = run("utilization", "--start-def", CASES / "start.def", "--def", CASES / "final.def",
                 "--lef", CASES / "cells.lef", "--start-max", "53")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "start 50.00% (" in result.stdout
    assert "at most 53%" in result.stdout


def test_start_utilization_over_bound_fails(tmp_path):
    # Six more buffers in the floorplan take the start to 56%, over a bound of 53%.
    def add_buffers(text):
        extra = "".join(f"    - u_extra_{index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n" for index in range(6))
        return text.replace("END COMPONENTS", extra + "END COMPONENTS")
    result = run("utilization", "--start-def", edited(tmp_path, "start.def", add_buffers), "--def", CASES / "final.def",
                 "--lef", CASES / "cells.lef", "--start-max", "53")
    assert result.returncode == 1
    assert "start utilization 56.00% is over 53%" in result.stdout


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


SPARES = CASES / "spares"


def spares(final, start=SPARES / "start.def", *extra):
    return run("spares", "--def", final, "--start-def", start, "--mix", SPARES / "mix.txt",
               "--lef", SPARES / "cells.lef", "--min-groups", "2", *extra)


def test_spares_in_place_pass_and_are_listed(tmp_path):
    listing = tmp_path / "spares.csv"
    result = spares(SPARES / "final.def", SPARES / "start.def", "--list", listing)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 groups, 2 complete, 6 spare instances" in result.stdout
    # The tie cell is the farthest logic cell; the tap, filler, decap and macro further out are not logic.
    assert "worst distance 7.257 um from u_tie_0 (TIELOx1_ASAP7_75t_L) at (14.081, 1.215) to group 01" in result.stdout
    assert "mean distance 4.184 um over 4 logic cells" in result.stdout
    lines = listing.read_text().splitlines()
    assert lines[0].startswith("# ") and "scripts/own_checks.py" in lines[0]
    assert lines[1] == "instance,cell,group,x_um,y_um,orientation,use"
    assert lines[2] == "spare_g00_inv1_0,INVx1_ASAP7_75t_L,00,2.000,1.080,N,free"
    assert lines[-1] == "spare_g01_tielo_0,TIELOx1_ASAP7_75t_L,01,12.324,8.100,FS,free"


def rewired(text):
    # spare_g01_inv1_0 drives the buffer's input in place of the flop
    text = text.replace("( spare_g01_tielo_0 L ) ( spare_g01_inv1_0 A )", "( spare_g01_tielo_0 L )")
    text = text.replace("- n_flop ( u_flop_0 QN ) ( u_buffer_0 A )", "- n_flop ( u_flop_0 QN ) ( spare_g01_inv1_0 A )")
    return text.replace("NETS 4 ;", "NETS 5 ;\n    - eco_fix ( spare_g01_inv1_0 Y ) ( u_buffer_0 A ) + USE SIGNAL ;")


def test_wired_spare_without_a_fix_fails(tmp_path):
    result = spares(edited(tmp_path, "spares/final.def", rewired))
    assert result.returncode == 1
    assert "spare_g01_inv1_0 is wired (A=n_flop Y=eco_fix) but no fix names it" in result.stdout


def test_spares_of_a_fix_are_reported_and_listed(tmp_path):
    fix = tmp_path / "fix.txt"
    fix.write_text("# gate role cluster instance\nflop_inverse inv1 fix spare_g01_inv1_0\n")
    listing = tmp_path / "spares.csv"
    result = spares(edited(tmp_path, "spares/final.def", rewired), SPARES / "start.def", "--min-groups", "1",
                    "--fix", fix, "--list", listing)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare_g01_inv1_0 used by the fix as flop_inverse, A=n_flop Y=eco_fix" in result.stdout
    assert "2 groups, 1 complete, 6 spare instances, 1 used" in result.stdout
    assert "not held to a limit after a fix" in result.stdout
    assert "spare_g01_inv1_0,INVx1_ASAP7_75t_L,01,12.000,8.100,FS,flop_inverse" in listing.read_text()


def test_spare_named_by_a_fix_but_not_wired_fails(tmp_path):
    fix = tmp_path / "fix.txt"
    fix.write_text("flop_inverse inv1 fix spare_g00_inv1_1\n")
    result = spares(SPARES / "final.def", SPARES / "start.def", "--fix", fix)
    assert result.returncode == 1
    assert "spare_g00_inv1_1 is named by the fix as flop_inverse but is not wired" in result.stdout


def test_spares_without_nets_fail(tmp_path):
    final = edited(tmp_path, "spares/final.def", lambda text: re.sub(r"NETS 4 ;.*END NETS\n", "", text, flags=re.S))
    result = spares(final)
    assert result.returncode != 0
    assert "no NETS section" in result.stdout + result.stderr


def test_logic_cell_beyond_radius_fails(tmp_path):
    listing = tmp_path / "spares.csv"
    result = spares(SPARES / "final.def", SPARES / "start.def", "--radius", "7", "--list", listing)
    assert result.returncode == 1
    assert "u_tie_0 at (14.081, 1.215) is 7.257 um from the nearest complete spare group, over 7 um" in result.stdout
    assert not listing.exists()


def test_too_few_spare_groups_fail():
    result = spares(SPARES / "final.def", SPARES / "start.def", "--min-groups", "3")
    assert result.returncode == 1
    assert "2 complete spare groups, fewer than 3" in result.stdout


def test_spare_of_wrong_cell_fails(tmp_path):
    final = edited(tmp_path, "spares/final.def", lambda text: text.replace(
        "spare_g01_inv1_1 INVx1_ASAP7_75t_L", "spare_g01_inv1_1 BUFx2_ASAP7_75t_L"))
    result = spares(final)
    assert result.returncode == 1
    assert "spare group 01: spare_g01_inv1_1 is a BUFx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L" in result.stdout
    assert "1 complete spare groups, fewer than 2" in result.stdout


def test_missing_spare_fails(tmp_path):
    final = edited(tmp_path, "spares/final.def", lambda text: re.sub(r" *- spare_g01_inv1_1 .*\n", "", text))
    result = spares(final)
    assert result.returncode == 1
    assert "spare group 01: spare_g01_inv1_1 is missing" in result.stdout
    assert "spare_g01_inv1_1 of the start DEF is missing from the routed DEF" in result.stdout


def test_group_without_a_role_fails(tmp_path):
    final = edited(tmp_path, "spares/final.def", lambda text: re.sub(r" *- spare_g00_tielo_0 .*\n", "", text))
    result = spares(final)
    assert result.returncode == 1
    assert "spare group 00: no tielo cell" in result.stdout


def test_extra_spare_and_unknown_role_fail(tmp_path):
    extra = ("    - spare_g00_inv1_2 INVx1_ASAP7_75t_L + FIXED ( 2486 1080 ) N ;\n"
             "    - spare_g00_nand2_0 INVx1_ASAP7_75t_L + FIXED ( 2648 1080 ) N ;\n")
    final = edited(tmp_path, "spares/final.def", lambda text: text.replace("END COMPONENTS", extra + "END COMPONENTS"))
    result = spares(final)
    assert result.returncode == 1
    assert "spare group 00: spare_g00_inv1_2 is extra, the mix has 2 inv1" in result.stdout
    assert "spare group 00: spare_g00_nand2_0 has role nand2, which is not in the mix" in result.stdout


def test_spare_not_fixed_fails(tmp_path):
    final = edited(tmp_path, "spares/final.def", lambda text: text.replace(
        "spare_g00_inv1_0 INVx1_ASAP7_75t_L + FIXED", "spare_g00_inv1_0 INVx1_ASAP7_75t_L + PLACED"))
    result = spares(final)
    assert result.returncode == 1
    assert "spare_g00_inv1_0 is PLACED, not FIXED" in result.stdout


def test_moved_or_flipped_spare_fails(tmp_path):
    def move(text):
        text = text.replace("spare_g00_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 2000 1080 ) N",
                            "spare_g00_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 2054 1080 ) N")
        return text.replace("spare_g01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 12324 8100 ) FS",
                            "spare_g01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 12324 8100 ) N")
    result = spares(edited(tmp_path, "spares/final.def", move))
    assert result.returncode == 1
    assert "spare_g00_inv1_0 moved from (2.000, 1.080) N to (2.054, 1.080) N" in result.stdout
    assert "spare_g01_tielo_0 moved from (12.324, 8.100) FS to (12.324, 8.100) N" in result.stdout


def test_unparsed_mix_fails(tmp_path):
    mix = edited(tmp_path, "spares/mix.txt", lambda text: text + "nand2 NAND2x1_ASAP7_75t_L\n")
    result = run("spares", "--def", SPARES / "final.def", "--start-def", SPARES / "start.def", "--mix", mix,
                 "--lef", SPARES / "cells.lef", "--min-groups", "2")
    assert result.returncode == 1
    assert "mix.txt:4: unparsed line" in result.stdout


DECAP = CASES / "decap"


def decap(final=DECAP / "final.def", *extra):
    return run("decap", "--def", final, "--lef", DECAP / "cells.lef", *extra)


def test_decap_share_over_minimum_passes():
    result = decap()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "decap: 7 DECAPx10_ASAP7_75t_L" in result.stdout
    assert "decap: 2 DECAPx1_ASAP7_75t_L" in result.stdout
    assert "9 decap cells, decap area 2.129 um2" in result.stdout
    # 360 sites of 0.01458 um2, less taps, buffers, a buffer half off the rows and the macro's overlap
    assert "row area 5.249 um2, free row area 4.739 um2" in result.stdout
    assert "share 0.449 of the free row area" in result.stdout


def test_decap_share_under_minimum_fails():
    result = decap(DECAP / "final.def", "--min-share", "0.5")
    assert result.returncode == 1
    assert "decap share 0.449 is under 0.5" in result.stdout


def test_no_decap_fails(tmp_path):
    final = edited(tmp_path, "decap/final.def", lambda text: re.sub(r"DECAPx1?0?_ASAP7", "FILLER_ASAP7", text))
    result = decap(final, "--min-share", "0")
    assert result.returncode == 1
    assert "no decap cells (DECAP*) are placed" in result.stdout


def test_decap_capacitance_estimate():
    result = decap(DECAP / "final.def", "--cap-table", DECAP / "caps.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "capacitance estimate 0.0172 pF" in result.stdout


def test_decap_master_missing_from_cap_table_fails(tmp_path):
    table = edited(tmp_path, "decap/caps.txt", lambda text: text.replace("DECAPx1_ASAP7_75t_L 0.2\n", ""))
    result = decap(DECAP / "final.def", "--cap-table", table)
    assert result.returncode == 1
    assert "decap master DECAPx1_ASAP7_75t_L has no entry" in result.stdout


def test_decap_cap_table_with_later_figures_passes(tmp_path):
    # The estimate's table carries leakage and a second corner after the capacitance.
    table = edited(tmp_path, "decap/caps.txt", lambda text: text.replace("DECAPx1_ASAP7_75t_L 0.2\n",
                                                                        "DECAPx1_ASAP7_75t_L 0.2 0.17 0.002\n"))
    result = decap(DECAP / "final.def", "--cap-table", table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "capacitance estimate 0.0172 pF" in result.stdout


def test_decap_cap_table_line_without_capacitance_fails(tmp_path):
    table = edited(tmp_path, "decap/caps.txt", lambda text: text.replace("DECAPx1_ASAP7_75t_L 0.2\n",
                                                                        "DECAPx1_ASAP7_75t_L\n"))
    result = decap(DECAP / "final.def", "--cap-table", table)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_decap_without_site_fails(tmp_path):
    lef = edited(tmp_path, "decap/cells.lef", lambda text: text.replace("coresite", "othersite"))
    result = run("decap", "--def", DECAP / "final.def", "--lef", lef)
    assert result.returncode == 1
    assert "site coresite is in no LEF" in result.stdout


CHAINS = CASES / "chains"
CHAIN_NETLIST = CHAINS / "netlist.v"
CHAIN_LIST = CHAINS / "scan_chains.txt"


def chains(netlist=CHAIN_NETLIST, chain_list=CHAIN_LIST, clock_ports=("clk=0-1", "hclk=2"), extra=()):
    ports = [word for item in clock_ports for word in ("--clock-ports", item)]
    return run("chains", "--netlist", netlist, "--chains", chain_list, "--lef", CHAINS / "pins.lef", *ports, *extra)


def test_chains_traced_in_the_netlist_pass():
    # The clk chains differ by two flops, which one synchronizer pair allows.
    result = chains()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk 2 chains of 2 to 4 flops, 1 synchronizer pairs" in result.stdout
    assert "hclk 1 chains of 2 to 2 flops, 1 synchronizer pairs" in result.stdout
    assert "8 scan flops on 3 chains, 1 spare scan flops left out" in result.stdout


def test_chain_order_differing_from_the_list_fails(tmp_path):
    def swap(text):
        text = text.replace("flop 0 0 u_core.count_reg\\[0\\]", "flop 0 0 u_core.count_reg\\[x\\]")
        text = text.replace("flop 1 1 u_core.count_reg\\[1\\]", "flop 1 1 u_core.count_reg\\[0\\]")
        return text.replace("count_reg\\[x\\]", "count_reg\\[1\\]")
    result = chains(chain_list=edited(tmp_path, "chains/scan_chains.txt", swap))
    assert result.returncode == 1
    assert ("chain 1: position 0 is u_core.count_reg[0]$_DFF_P_ in the netlist and u_core.count_reg[1]$_DFF_P_ "
            "in the chain list") in result.stdout


def test_hop_to_two_scan_inputs_fails(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace(".SI(q_count0)", ".SI(scan_in[1])"))
    result = chains(netlist)
    assert result.returncode == 1
    assert "chain 1: scan_in[1] reaches 2 scan inputs or outputs" in result.stdout


def test_hop_through_a_logic_gate_fails(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace(".SI(n_rx_buf)", ".SI(n_and)"))
    result = chains(netlist)
    assert result.returncode == 1
    assert ("chain 0: u_core.u_rx_sync.stage2$_DFF_P_ reaches no scan input and no scan_out through buffers and "
            "inverters, and the SI of the listed u_core.flag$_DFF_P_ is driven by AND2x2_ASAP7_75t_L and_flag (Y)") in result.stdout


def test_hop_through_one_inverter_fails(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace(".SI(n_rx_buf)", ".SI(n_rx_bar)"))
    result = chains(netlist)
    assert result.returncode == 1
    assert ("chain 0: u_core.u_rx_sync.stage2$_DFF_P_ reaches u_core.flag$_DFF_P_ through an odd number of "
            "inverters") in result.stdout


def test_chain_count_per_clock_differing_from_the_ports_fails():
    result = chains(clock_ports=("clk=0", "hclk=1-2"))
    assert result.returncode == 1
    assert "clk: 2 chains on ports 0-1, where 1 ports are given (0)" in result.stdout
    assert "hclk: 1 chains on ports 2, where 2 ports are given (1-2)" in result.stdout


def test_chain_clock_without_ports_fails():
    result = chains(clock_ports=("clk=0-1",))
    assert result.returncode == 1
    assert "chains 2 shift on hclk, for which no ports are given" in result.stdout


def test_flop_on_the_wrong_clock_fails(tmp_path):
    def reclock(text):
        text = text.replace("stage2$_DFF_P_  (.CLK(hclk_leaf)", "stage2$_DFF_P_  (.CLK(clk_leaf)")
        return text.replace("count_reg[1]$_DFF_P_  (.CLK(clk_gated)", "count_reg[1]$_DFF_P_  (.CLK(n_count)")
    result = chains(edited(tmp_path, "chains/netlist.v", reclock))
    assert result.returncode == 1
    assert "1 flops of hclk chains are clocked from port clk, such as u_ahb.u_ack_sync.stage2$_DFF_P_" in result.stdout
    assert ("1 flops of clk chains are clocked from AND2x2_ASAP7_75t_L and_count, such as "
            "u_core.count_reg[1]$_DFF_P_") in result.stdout


def test_unbalanced_chains_fail(tmp_path):
    # Without the synchronizer pair, lengths of 2 and 4 are one flop too far apart.
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace("u_rx_sync", "u_rx_hold"))
    chain_list = edited(tmp_path, "chains/scan_chains.txt", lambda text: text.replace("u_rx_sync", "u_rx_hold"))
    result = chains(netlist, chain_list)
    assert result.returncode == 1
    assert "clk: chain lengths 2 to 4 differ by more than 1" in result.stdout


def test_scan_flop_on_no_chain_fails(tmp_path):
    extra = (" SDFHx1_ASAP7_75t_L \\u_core.extra$_DFF_P_  (.CLK(clk_leaf),\n    .D(data_in),\n    .SE(scan_en),\n"
             "    .SI(data_in),\n    .QN());\nendmodule")
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace("endmodule", extra))
    result = chains(netlist)
    assert result.returncode == 1
    assert "1 scan flops are on no chain, such as u_core.extra$_DFF_P_" in result.stdout


def test_flop_on_two_chains_fails(tmp_path):
    def twice(text):
        text = text.replace("chain 2 hclk 2 0", "chain 2 hclk 3 1")
        return text + "flop 2 0 u_core.count_reg\\[0\\]$_DFF_P_\n"
    result = chains(chain_list=edited(tmp_path, "chains/scan_chains.txt", twice))
    assert result.returncode == 1
    assert "flop u_core.count_reg[0]$_DFF_P_ is on chains 1 and 2" in result.stdout


def test_spare_flop_on_a_chain_fails(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace("u_core.flag$_DFF_P_", "spare_g01_sdfh_0"))
    chain_list = edited(tmp_path, "chains/scan_chains.txt", lambda text: text.replace("u_core.flag$_DFF_P_", "spare_g01_sdfh_0"))
    result = chains(netlist, chain_list)
    assert result.returncode == 1
    assert "spare flop spare_g01_sdfh_0 is on chain 0" in result.stdout


def test_spare_flop_of_a_fix_on_a_chain_passes(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace("u_core.flag$_DFF_P_", "spare_g01_sdfh_0"))
    chain_list = edited(tmp_path, "chains/scan_chains.txt", lambda text: text.replace("u_core.flag$_DFF_P_", "spare_g01_sdfh_0"))
    fix = tmp_path / "fix.txt"
    fix.write_text("# gate role cluster instance\nflag sdfh fix spare_g01_sdfh_0\n")
    result = chains(netlist, chain_list, extra=("--fix", fix))
    assert result.returncode == 0, result.stdout + result.stderr


def test_spare_flop_of_a_fix_off_the_chains_fails(tmp_path):
    fix = tmp_path / "fix.txt"
    fix.write_text("flag sdfh fix spare_g00_sdfh_0\n")
    result = chains(extra=("--fix", fix))
    assert result.returncode == 1
    assert "1 scan flops are on no chain, such as spare_g00_sdfh_0" in result.stdout


def test_chain_ending_on_a_first_stage_fails(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace(
        "u_core.count_reg[1]$_DFF_P_", "u_core.u_tx_sync.stage1$_DFF_P_"))
    chain_list = edited(tmp_path, "chains/scan_chains.txt", lambda text: text.replace(
        "u_core.count_reg\\[1\\]$_DFF_P_", "u_core.u_tx_sync.stage1$_DFF_P_"))
    result = chains(netlist, chain_list)
    assert result.returncode == 1
    assert "chain 1 ends on the synchronizer first stage u_core.u_tx_sync.stage1$_DFF_P_" in result.stdout


def test_first_stage_followed_by_another_flop_fails(tmp_path):
    netlist = edited(tmp_path, "chains/netlist.v", lambda text: text.replace("u_rx_sync.stage2", "u_tx_sync.stage2"))
    chain_list = edited(tmp_path, "chains/scan_chains.txt", lambda text: text.replace("u_rx_sync.stage2", "u_tx_sync.stage2"))
    result = chains(netlist, chain_list)
    assert result.returncode == 1
    assert ("chain 0: the synchronizer first stage u_core.u_rx_sync.stage1$_DFF_P_ is followed by "
            "u_core.u_tx_sync.stage2$_DFF_P_, not by its own second stage") in result.stdout


def test_unparsed_chain_list_or_ports_fail(tmp_path):
    chain_list = edited(tmp_path, "chains/scan_chains.txt", lambda text: text.replace("chain 1 clk 2 0", "chain 1 clk"))
    result = chains(chain_list=chain_list)
    assert result.returncode == 1
    assert "bad chain line" in result.stdout
    result = chains(clock_ports=("clk:0-1", "hclk=2"))
    assert result.returncode == 1
    assert "unparsed clock ports 'clk:0-1'" in result.stdout
