include = ["signoff/dsd_slice_eco1.limits.toml", "signoff/dsd_slice.common.toml", "signoff/dsd_slice.eco1.toml", "signoff/dsd_slice.eco1.frozen.toml", "signoff/dsd_slice.sources.toml"]
design = "design_eco1.json"

# the ECO's layout is closed at 900 MHz; this grade reads the same constraints at its own period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { clk_period = "1250" }
