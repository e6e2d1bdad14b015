# Inserted scan, the clock goal, port budgets and crossings, shared by revisions A and B, the 1.2 GHz
# grade and the derivative with two ring RAMs
# Scan chains are stitched after global placement and again after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, and again in clock tree order once the tree is built"

# The clk insertion cap of the specification binds the latest register, which make check-insertion
# reads; the sign-off command measures the mean clock arrival, which is held to the same cap here.
[[goal]]
figure = "clock_latency_ns"
max = 0.35

# One full output beat a cycle in the directed run's window of records with one large top-level submessage each
[[goal]]
figure = "bench_large_out_bytes_per_kcycle"
min = 32000

# Port drivers and budgets in functional mode
# The interface budgets are locked. Clocks, resets and test pins get the same driver as every other input.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# Chains 0 to 13 shift on clk and chains 14 and 15 on hclk
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 5

# Port drivers and budgets in shift mode
# The interfaces keep their functional budgets, so shift is timed no easier than the locked mode.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[14]"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[15]"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[14]"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_out[15]"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.3]
load_ff = 5

# Crossings between hclk and clk
# A clk-domain access is a four-phase handshake. The request and the acknowledge each cross through a
# two-flop synchronizer, and the fields and read data that they carry are held steady while they cross.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cross_req*"]
to = ["u_ctrl_clk.u_req_sync.stage1*"]
reason = "handshake request from hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_clk.cross_ack*"]
to = ["u_ahb_regs.u_ack_sync.stage1*"]
reason = "handshake acknowledge from clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.stage2_n*"]
to = ["u_ahb_regs.u_clk_rst_sync.stage1*"]
reason = "clk domain reset state, read by hclk to abort an access and shown in STATE"

[[crossing]]
scheme = "static"
from = ["u_ahb_regs.ctrl_stream_en*"]
to = ["u_ctrl_clk.u_stream_en_sync.stage1*"]
reason = "CTRL.STREAM_EN is a static level that software changes rarely. It crosses through its own two-flop synchronizer and is taken only at a beat boundary"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cross_write*", "u_ahb_regs.cross_word*", "u_ahb_regs.cross_wdata*"]
reason = "request fields load only while the request is low and stay steady until the acknowledge falls, and clk captures them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_clk.cross_rdata*"]
reason = "read data is loaded before the acknowledge rises and held until the next request, and hclk takes it once the synchronized acknowledge is seen"

# Resets
# In functional mode each pin reset only clears its domain's reset synchronizer. In shift mode test_mode
# bypasses the synchronizers, so the pins drive the synchronous resets directly, and the tester holds
# them steady through a shift.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assert, released through ser_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers for scan, and both resets are held static by the tester while the chains shift"

# AHB-Lite slave inputs that carry nothing for this slave
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]"]
reason = "the slave serves single word transfers without locking or protection, so HBURST, HPROT and HMASTLOCK are unread, and HTRANS[0] only tells SEQ from NONSEQ"
