include = "signoff/dsd_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=sustained"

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
