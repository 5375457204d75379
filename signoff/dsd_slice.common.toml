# ports that the specification's limits leave out: the resets in both modes, the
# scan ports, and the functional links in the shift mode, where the tester holds
# them with their functional budgets
[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "met_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "post_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ext_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# the idle and half-load power runs pick their workload with -D workload=NAME
[vars]
workload = "sustained"

[power]
workload = "test=$workload"
# each workload prints its steady-state window, so that the start-up and the drain of the run
# do not dilute the figures that the ratios compare
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# clock-domain crossings of the functional mode; in shift both clocks come from one tester source
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer of its own domain and acts synchronously after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.complete"]
modes = ["func"]
reason = "the register handshake: the clk_reg request into u_request_sync and the clk completion into u_complete_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_data", "u_regs.read_data"]
modes = ["func"]
reason = "request fields held on the clk_reg side while the request is up, and the read data held on the clk side from the access until the next one; each is taken only after the synchronized request or completion"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where scan chain 7 passes from the clk_reg flops to the clk flops; it holds the shifted bit through the high phase of clk_reg"

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "control.run is the only writable bit of the register map, so writes ignore bits 15 to 1"
