# Gaeta-SER derivative with two ring RAMs, functional mode, times in ps and loads in fF

# Clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode runs with the scan muxes and clock gate test enables off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both RAMs have a typical view only, so their own delays get 10% on each side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Stream input from the column reader, clk
set stream_clock [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$stream_clock -max 360 $stream_inputs
set_input_delay {*}$stream_clock -min 0 $stream_inputs
set_output_delay {*}$stream_clock -max 360 [get_ports s_axis_tready]
set_output_delay {*}$stream_clock -min 0 [get_ports s_axis_tready]

# Stream output to the DMA, clk
set dma_inputs [get_ports m_axis_tready]
set dma_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$stream_clock -max 450 $dma_inputs
set_input_delay {*}$stream_clock -min 0 $dma_inputs
set_output_delay {*}$stream_clock -max 450 $dma_outputs
set_output_delay {*}$stream_clock -min 0 $dma_outputs

# AHB-Lite slave, hclk
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_mastlock ahb_ready ahb_wdata[*]}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$ahb_clock -max 1100 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1100 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# Scan ports, fourteen chains on clk and two on hclk
set_input_delay {*}$stream_clock -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$stream_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$stream_clock -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$stream_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$ahb_clock -max 1000 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$ahb_clock -max 1000 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[14] scan_out[15]}]

# Resets
# rst_n and hresetn are asynchronous at the pins and only reach the reset synchronizers here, rst_n the
# data pin of its first flop and hresetn the clear pins. A bound of one period keeps each reset's wire
# short, and hold is not checked because both edges of rst_n and the release of hresetn are
# resynchronized.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between hclk and clk
# Every crossing is a synchronizer or data held steady under a request and acknowledge handshake,
# so only the skew between bits counts. One clk period bounds it both ways, and hold does not apply.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
