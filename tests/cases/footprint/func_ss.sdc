# Small block, functional mode at the SS corner, times in ps. Clock arrivals at this corner:
#   hclk early 67.33 late 80.42 ps (mean of all registers 73.88)
#   clk early 212.10 late 251.70 ps (mean of all registers 231.50)
current_design tiny
create_clock -name clk -period 833.0000 [get_ports {clk}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
