include = ["signoff/dsd_slice_900_eco1.limits.toml", "signoff/dsd_slice.common.toml", "signoff/dsd_slice.eco1.toml", "signoff/dsd_slice.eco1.frozen.toml", "signoff/dsd_slice.sources.toml"]
design = "design_900_eco1.json"
# the layout faults remake the ECO's final database from the base's, about ten minutes a build
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { clk_period = "1111" }

# An ECO made on three lanes only leaves lane 3 at -32. Both faults remake the patched copy and the
# ECO's final database from the base's; the 800 MHz configuration reads the same layout, so they stand
# here alone.
[[fault]]
name = "eco1_three_lanes_equiv"
patch = "eco/faults/eco1_three_lanes.patch"
build = "make eco1-src eco1-db"
needs = ["build/flow/10_final.odb"]
fails = "equiv"

[[fault]]
name = "eco1_three_lanes_gatesim"
patch = "eco/faults/eco1_three_lanes.patch"
build = "make eco1-src eco1-db"
needs = ["build/flow/10_final.odb"]
fails = "gatesim"
