# Synthesis of gaeta_ser for the SS corner
# Words: netlist, report folder, SDC, then the RTL files. Libraries come from SYNTH_LIBS, the macros' last.
lassign $argv netlist reports sdc
set rtl [lrange $argv 3 end]

set_thread_count 4

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}

# Cells kept out, as the flow's settings list them
set_dont_use $::env(DONT_USE_CELLS)

# Registers as written
# Registers stay one for one with the RTL, so the RTL check can pair them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_rtl -top gaeta_ser {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist $netlist
