# Stand-alone constraints of the tiny test block, in the form the hand-off writes them. Clock arrivals:
#   clk early 40.00 late 45.00 ps (mean of all registers 42.50)
current_design tiny
create_clock -name clk -period 500.0000 [get_ports {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 5.0000 clk
set_propagated_clock [get_clocks {clk}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_input_delay 40.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d[0]}]
set_input_delay 145.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d[0]}]
set_input_delay 40.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d[1]}]
set_input_delay 145.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d[1]}]
set_output_delay -45.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q[0]}]
set_output_delay 60.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q[0]}]
set_output_delay -45.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q[1]}]
set_output_delay 60.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q[1]}]
set_load -pin_load 5.0000 [get_ports {q[0]}]
set_load -pin_load 5.0000 [get_ports {q[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {d[0]}]
set_input_delay 40.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {e}]
set_input_delay 145.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {e}]
set_output_delay -45.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {z}]
set_output_delay 60.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {z}]
