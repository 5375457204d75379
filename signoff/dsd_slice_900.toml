include = ["signoff/dsd_slice_900.limits.toml", "signoff/dsd_slice.common.toml", "signoff/dsd_slice.base.toml", "signoff/dsd_slice.sources.toml"]
design = "design_900.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { clk_period = "1111" }
