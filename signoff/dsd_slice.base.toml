[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/views/dsd_slice.gds"

# an earlier stage of the flow can be judged with -D stage=9_grt, and a copy of the flow's results
# with -D flow=FOLDER
[vars]
stage = "10_final"
flow = "build/flow"

# the same runs with probes bound into the SRAM macro models, which check the access schedule, and into
# the boundary step's clock gates. The design's bench must not reach inside the design, so the probes stand
# in a bench of their own, which gatesim does not run and a release does not count
[[extra_bench]]
top = "dsd_slice_tb"
files = ["tb/dsd_sram_probe.sv", "tests/probes/dsd_gate_probe.sv", "tb/dsd_slice_tb.sv"]
inc = ["tests/cases"]
defines = ["SRAM_MONITOR"]
timescale = "1ns/1ps"
plusargs = [
  "+test=sustained",
  "+test=idle",
  "+test=halfload",
  "+test=latency",
  "+test=stalls +seed=1",
  "+test=stalls +seed=2",
  "+test=reset_core",
  "+test=reset_reg",
  "+test=registers",
  "+test=pass_gaps",
  "+test=ldpc_hold",
  "+test=reset_crossing"
]

[[fault]]
patch = "tests/faults/slow_sequencer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/loader_drops_group.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_port_forgets_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/posterior_open_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/extrinsic_beat_survives_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/boundary_from_next_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/extra_output_stage.patch"
command = "bash tests/latency/run.sh"
says = "latency: FAIL"

[[fault]]
patch = "tests/faults/reset_gate_missing.patch"
command = "sh tests/fourstate/run.sh"
says = "FOURSTATE FAIL"
