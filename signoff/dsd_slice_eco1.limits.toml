kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "met_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ext_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 0.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_msym_per_s"
min = 1040

# outline frozen with the RTL: 232.774 x 179.040 um (width 1.3 x height, 54% utilization of the frozen netlist)
[[goal]]
figure = "die_area_um2"
min = 41670
max = 41680
