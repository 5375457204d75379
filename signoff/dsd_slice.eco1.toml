# metal-only ECO 1 of release 2.1: the layout from the ECO stage on the base's final database, judged
# against the patched copy's own synthesis, RTL, vectors and bench
[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/flow/10_final.odb"
gds = "build/eco1/flow/views/dsd_slice.gds"

# the ECO's own targets: a metal-only change, whose rerouted nets are the ones that the [frozen] table
# excepts (two new nets and six D nets a field, and the tie nets of the islands used)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# the probes' bench of the base configurations, on the copy's bench and vectors
[[extra_bench]]
top = "dsd_slice_tb"
files = ["build/eco1/src/tb/dsd_sram_probe.sv", "build/eco1/src/tests/probes/dsd_gate_probe.sv", "build/eco1/src/tb/dsd_slice_tb.sv"]
inc = ["build/eco1/src/tests/cases"]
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

# each fault is planted in the project's files, and its build remakes the patched copy, which is all
# that these checks read. The latency and four-state faults stay with the base configurations, because
# their checks run on the project's rtl/ and vectors.
[[fault]]
patch = "eco/faults/rtl_unpatched.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/slow_sequencer.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/loader_drops_group.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_port_forgets_request.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/posterior_open_late.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/extrinsic_beat_survives_reset.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/boundary_from_next_start.patch"
build = "make eco1-src"
fails = "bench"

