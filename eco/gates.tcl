# Revision B mapped by hand onto spare cells
# The paths are those of revision A's routed netlist and must be found again whenever synthesis or the
# layout's repair changes it: scripts/eco_remap.py proposes paths by logic function and compares a new
# map with the last one. With release 1.10's clock tree the repair swapped the inputs of the gate behind
# cross_rdata[0], so the STATUS read term's second source moved from its A2 to its A1 (run
# signoff-nineteenth, whose ECO with the old path failed the equivalence check on cross_rdata[6]).
#
# eco_gate NAME ROLE CLUSTER PINS: one spare cell of the role (flow/spare_mix.txt) drives a new net,
# eco_NAME. A pin's source is another gate of this map, or an existing net given as a path from a
# register of revision A:
#   REG/PIN   the net on that pin of the register (its instance name up to the $ suffix)
#   /P        then the net on input P of the cell that drives the net so far
#   >inv      then the output of the inverter that the net so far drives
# eco_move PIN GATE moves a register's input pin onto the gate's net.
# The stage takes each gate from the nearest spare group, to the cells that its cluster touches, that
# still has a free cell of the role; a spare flop must also be clocked by the cluster's clock.
#
# The equations below are in revision A's signals: s0 to s5 are STATUS bits 5:0, ee is error_event,
# ov is OVERRUN, en is busy & !access_write (a read being performed), acs is access_word == STATUS,
# wr is busy & access_write & acs (a STATUS write) and wd6 is access_wdata[6].

# STATE.REVISION, hclk domain
# A local STATE read loads ahb_rdata in the address phase. T, the condition of that load, is the
# product of five existing terms: T = !a & !b & !c & !f & g, where a is low on a local transfer, b
# on address bits 4, 5, 10 and 11 clear, c on bit 3 set with bits 6 to 9 clear, f on a read
# transfer, and g is the next phase_word[0] (address bit 2 as loaded, 0 under hrst). Bit 4 is the
# only bit of REVISION = 1 that is set, and it reads 0 on a STATE read in revision A, so
# ahb_rdata[4] takes d4 | T.
eco_gate state_low_n      nor2  state {A {u_ahb_regs.phase_local/D /B2 /A} B {u_ahb_regs.ahb_rdata[0]/D /A2 /A /D}}
eco_gate state_high_n     nor2  state {A {u_ahb_regs.ahb_rdata[0]/D /A2 /A /B /A3} B {u_ahb_regs.ahb_rdata[0]/D /A2 /A /C}}
eco_gate state_select_n   nand2 state {A state_low_n B state_high_n}
eco_gate state_enable_n   inv1  state {A {u_ahb_regs.phase_word[0]/D}}
eco_gate state_other_n    inv1  state {A {u_ahb_regs.ahb_rdata[4]/D}}
eco_gate state_bit4       oai21 state {A1 state_select_n A2 state_enable_n B state_other_n}
eco_move u_ahb_regs.ahb_rdata[4]/D state_bit4

# OVERRUN, clk domain
# overrun_n is the spare flop's QN. Its next state is !rst & ((ee & any of s0 to s5) | (ov & !(wr & wd6))).
# The STATUS flops give only QN, so the bits are ORed by NAND.
eco_gate status_low_a     nand2 overrun {A {u_ctrl_clk.status[0]/QN} B {u_ctrl_clk.status[1]/QN}}
eco_gate status_low_b     nand2 overrun {A {u_ctrl_clk.status[2]/QN} B {u_ctrl_clk.status[3]/QN}}
eco_gate status_low_n     nor2  overrun {A status_low_a B status_low_b}
eco_gate status_low       inv1  overrun {A status_low_n}
eco_gate status_high      nand2 overrun {A {u_ctrl_clk.status[4]/QN} B {u_ctrl_clk.status[5]/QN}}
eco_gate overrun_set_n    oai21 overrun {A1 status_low A2 status_high B {u_ctrl_clk.error_event/QN >inv}}
eco_gate overrun          inv1  overrun {A overrun_n}
eco_gate overrun_hold_n   oai21 overrun {A1 {u_ctrl_clk.access_wdata[6]/QN} A2 {u_ctrl_clk.status[3]/D /A /B2 >inv} B overrun}
eco_gate reset            inv1  overrun {A {u_ctrl_clk.status[3]/D /A /C /A /A /A}}
eco_gate overrun_next     aoi21 overrun {A1 overrun_set_n A2 overrun_hold_n B reset}
eco_gate overrun_n        sdfh  overrun {D overrun_next}

# STATUS read of OVERRUN, clk domain
# cross_rdata[6] reads 0 on a STATUS read in revision A, so it takes d6 | (en & acs & ov). en & acs is
# the NOR of two existing terms, one high unless access_word is STATUS and one high unless a read is
# performed.
eco_gate read_status      nor2  read {A {u_ctrl_clk.cross_rdata[1]/D /B2 /A /A2} B {u_ctrl_clk.cross_rdata[0]/D /A1}}
eco_gate read_status_n    nand2 read {A read_status B overrun}
eco_gate read_other_n     inv1  read {A {u_ctrl_clk.cross_rdata[6]/D}}
eco_gate read_bit6        nand2 read {A read_status_n B read_other_n}
eco_move u_ctrl_clk.cross_rdata[6]/D read_bit6

# The overrun register shifts on clk, in the shortest chain of that clock. Its scan input takes no
# spare hold cell (eco_scan takes a hold role as a third word).
eco_scan overrun_n clk
