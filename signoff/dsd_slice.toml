include = ["signoff/dsd_slice.limits.toml", "signoff/dsd_slice.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/10_final.odb"
def = "build/flow/10_final.def"
gds = "build/flow/views/dsd_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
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

[[fault]]
patch = "tests/faults/slow_sequencer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/extra_output_stage.patch"
command = "bash tests/latency/run.sh"
says = "latency: FAIL"

[[fault]]
patch = "tests/faults/reset_gate_missing.patch"
command = "sh tests/fourstate/run.sh"
says = "FOURSTATE FAIL"
