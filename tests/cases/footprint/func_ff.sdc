# Small block, functional mode at the FF corner, times in ps. Clock arrivals at this corner:
#   hclk early 41.34 late 48.78 ps (mean of all registers 45.06)
#   clk early 130.02 late 152.90 ps (mean of all registers 141.46)
current_design tiny
create_clock -name clk -period 833.0000 [get_ports {clk}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
