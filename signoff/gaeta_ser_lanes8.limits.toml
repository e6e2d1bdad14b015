# Gaeta-SER eight-lane derivative: sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the 50,000 placed instances planned for eight lanes
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; the power grid owns M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the IR analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x28 = 1.0 }

# Functional mode: clk 1.1 GHz, hclk 400 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Stream input from the column reader, both directions of the interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# Stream output to the DMA, both directions of the interface
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# AHB-Lite control port on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# One full 32-byte output beat per cycle in the sustained workload
[[goal]]
figure = "bench_out_bytes_per_kcycle"
min = 32000

# Eight values a beat keep the output full with fields of four or five bytes, where six lanes cannot
[[goal]]
figure = "bench_small_out_bytes_per_kcycle"
min = 32000
