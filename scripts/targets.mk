# own checks of the targets that signoff does not measure
OPENROAD ?= openroad -no_init -exit
FINAL_DB ?= build/flow/10_final.odb
FINAL_SPEF ?= $(wildcard $(basename $(FINAL_DB)).spef)
GRID_DB ?= build/flow/3_pdn.odb
CHECK_LOGS := build/checks
POWER_RUNS := build/power
WORKLOADS := sustained idle halfload
CASES := tests/cases

.PHONY: own-checks clock-tree port-skew scan-enable-timing gated-share slvt-share power-runs power-ratios ir-sources ir-sources-check $(addprefix power-run-,$(WORKLOADS))
.PHONY: own-checks-bad clock-tree-bad port-skew-bad scan-enable-timing-bad gated-share-bad slvt-share-bad power-ratios-bad ir-sources-bad

own-checks: clock-tree port-skew scan-enable-timing gated-share slvt-share power-ratios ir-sources-check

clock-tree:
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/clock_tree.tcl

port-skew:
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/port_skew.tcl

# scan_en into the SE pins of the scan flops and clock gates, released from the shift mode's case analysis
SHIFT_SDC := constraints/shift.sdc

scan-enable-timing:
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(SHIFT_SDC) CORNER=SS $(OPENROAD) scripts/scan_enable_timing.tcl
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(SHIFT_SDC) CORNER=FF $(OPENROAD) scripts/scan_enable_timing.tcl

gated-share:
	DESIGN=$(FINAL_DB) $(OPENROAD) scripts/gated_share.tcl

slvt-share:
	DESIGN=$(FINAL_DB) $(OPENROAD) scripts/slvt_share.tcl

# report of the scan_en tree's load slews on the final database; it judges nothing
.PHONY: tree-slews
tree-slews:
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/tree_slews.tcl

# report of the drop beside the monitor's fingers from the sign-off run's voltage maps; it judges nothing
IR_MAPS ?= build/signoff/dsd_slice_900/ir
.PHONY: finger-drop
finger-drop:
	DESIGN=$(FINAL_DB) IR=$(IR_MAPS) $(OPENROAD) scripts/finger_drop.tcl

# signoff's power check once per workload, each its own run, so that make -j runs them side by side;
# it reports an open item, and no figures, until the final database exists
power-runs: $(addprefix power-run-,$(WORKLOADS))

$(addprefix power-run-,$(WORKLOADS)): power-run-%:
	$(SIGNOFF) run $(CONFIG) --only power -D workload=$* --out $(POWER_RUNS)/$*

power-ratios: power-runs
	$(PYTHON) scripts/power_ratios.py --design design_900.json $(POWER_RUNS)

# per-unit breakdown of the three power runs, from their instance tables and the final netlist
FINAL_NETLIST ?= build/flow/views/dsd_slice.v
.PHONY: power-units power-units-bad

power-units:
	$(PYTHON) scripts/power_units.py $(POWER_RUNS) $(FINAL_NETLIST)

# worst setup path at SS and worst hold path at FF of each group of paths, a report for the run record
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECK_LOGS)
	rm -f $(CHECK_LOGS)/worst_paths_SS.txt $(CHECK_LOGS)/worst_paths_FF.txt
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNER=SS REPORT=$(CHECK_LOGS)/worst_paths_SS.txt $(OPENROAD) scripts/worst_paths.tcl
	DESIGN=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNER=FF REPORT=$(CHECK_LOGS)/worst_paths_FF.txt $(OPENROAD) scripts/worst_paths.tcl

ir-sources:
	DESIGN=$(GRID_DB) $(OPENROAD) scripts/ir_sources.tcl

ir-sources-check:
	@mkdir -p $(CHECK_LOGS)
	DESIGN=$(GRID_DB) SOURCES=$(CHECK_LOGS)/dsd_slice.sources.toml $(OPENROAD) scripts/ir_sources.tcl
	@cmp -s $(CHECK_LOGS)/dsd_slice.sources.toml signoff/dsd_slice.sources.toml || \
	  { echo "signoff/dsd_slice.sources.toml differs from the grid of $(GRID_DB): run make ir-sources"; exit 1; }

# each check must reject its bad input with its own FAIL line
define rejects
@mkdir -p $(CHECK_LOGS)
@if $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then cat $(CHECK_LOGS)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
@grep "$(3)" $(CHECK_LOGS)/$(1).log || { tail -20 $(CHECK_LOGS)/$(1).log; echo "$(1): no line '$(3)'"; exit 1; }
endef

UNBALANCED := DESIGN=$(CASES)/clocking/unbalanced.v SDC=$(CASES)/clocking/unbalanced.sdc

own-checks-bad: clock-tree-bad port-skew-bad scan-enable-timing-bad gated-share-bad slvt-share-bad power-ratios-bad ir-sources-bad power-units-bad

clock-tree-bad:
	$(call rejects,clock_tree_bad,$(UNBALANCED) $(OPENROAD) scripts/clock_tree.tcl,^clock tree FAIL)

port-skew-bad:
	$(call rejects,port_skew_bad,$(UNBALANCED) $(OPENROAD) scripts/port_skew.tcl,^port register skew FAIL)

gated-share-bad:
	$(call rejects,gated_share_bad,$(UNBALANCED) $(OPENROAD) scripts/gated_share.tcl,^gated flop share FAIL)

scan-enable-timing-bad:
	$(call rejects,scan_enable_timing_bad,DESIGN=$(CASES)/scan_enable/late_clock.v SDC=$(CASES)/scan_enable/late_clock.sdc $(OPENROAD) scripts/scan_enable_timing.tcl,^scan enable timing FAIL)

slvt-share-bad:
	$(call rejects,slvt_share_bad,$(UNBALANCED) $(OPENROAD) scripts/slvt_share.tcl,^slvt share FAIL)

power-ratios-bad:
	$(call rejects,power_ratios_bad,$(PYTHON) scripts/power_ratios.py $(CASES)/power_ratios,^power ratios FAIL)

POWER_UNITS := $(PYTHON) scripts/power_units.py
POWER_CASES := $(CASES)/power_units

power-units-bad:
	$(call rejects,power_units_unattributed,$(POWER_UNITS) $(POWER_CASES)/unattributed $(POWER_CASES)/slice.v,^power units FAIL)
	$(call rejects,power_units_bad_row,$(POWER_UNITS) $(POWER_CASES)/bad_row $(POWER_CASES)/slice.v,^power units FAIL)
	$(call rejects,power_units_no_halfload,$(POWER_UNITS) $(POWER_CASES)/no_halfload $(POWER_CASES)/slice.v,^power units FAIL)
	$(call rejects,power_units_no_netlist,$(POWER_UNITS) $(POWER_CASES)/unattributed $(POWER_CASES)/absent.v,^power units FAIL)

ir-sources-bad:
	$(call rejects,ir_sources_bad,DESIGN=$(CASES)/ir_sources/sparse_vss.def SOURCES=$(CHECK_LOGS)/sparse_vss.toml $(OPENROAD) scripts/ir_sources.tcl,^ir sources FAIL)
