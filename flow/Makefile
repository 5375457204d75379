# run from the repository root, for example make -f flow/Makefile ci
# ci runs synthesis to detailed placement, with the spare islands, and checks both SDC modes and the
# floorplan. Logs go to $(BUILD)/logs, reports and layout pictures to $(BUILD)/reports.
# Each stage keeps a stamp with the hashes of its inputs beside its output and is redone only when that
# content changes, so a fresh checkout or a copied tree with new dates rebuilds nothing that is current.

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
RTL ?= rtl/dsd_pkg.sv $(filter-out rtl/dsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
export FLOW_HOME BUILD RTL
export TMPDIR = /tmp

COMMON = flow/settings.tcl flow/common.tcl
BACKEND = $(COMMON) flow/backend.tcl
LOGS = $(BUILD)/logs

.PHONY: synth floorplan pdn scan gpl spares dpl cts repair grt route eco final sdc floorplan-check floorplan-check-bad floorplan-check-bad-chains floorplan-check-bad-outline ci clean FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
gpl: $(BUILD)/5_gpl.odb
spares: $(BUILD)/5_spares.odb
dpl: $(BUILD)/6_dpl.odb
cts: $(BUILD)/7_cts.odb
repair: $(BUILD)/8_repair.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/10_final.odb

ci: dpl sdc floorplan-check

# $(1).built keeps the hashes that its output was made from; when they equal the current ones the stamp
# takes the output's date, and otherwise a newer one, so dates alone never decide. The build folder is
# written as BUILD, so that the same build reached by another path rebuilds nothing (make drops a
# leading ./ from the prerequisites, so that spelling is taken off too).
define stamp
@mkdir -p $(LOGS)
@{ sha256sum $(filter-out FORCE,$^) | sed -e 's|  $(BUILD)/|  BUILD/|' -e 's|  $(patsubst ./%,%,$(BUILD))/|  BUILD/|'; echo "RTL $(RTL)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
@if [ -e $(1) ] && cmp -s $@ $(1).built; then touch -r $(1) $@; else touch $@; fi
endef

# a stage writes $@.tmp, which becomes $@ only when the whole stage succeeds
define run
@echo "$(1) -> $(LOGS)/$(2).log"
@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
@mv $@.tmp $@
@cp $< $@.built
endef

$(BUILD)/1_synth.inputs: $(RTL) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,$(BUILD)/1_synth.v)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v flow/floorplan.tcl flow/view_keepout.tcl constraints/func.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/view_keepout.tcl constraints/func.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/3_pdn.odb)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_scan.inputs: $(BUILD)/3_pdn.odb flow/scan.tcl constraints/func.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/4_scan.odb)
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.inputs
	$(call run,$(OPENROAD) flow/scan.tcl,4_scan)

$(BUILD)/5_gpl.inputs: $(BUILD)/4_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/layout_image.py constraints/func.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/5_gpl.odb)
$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.inputs
	$(call run,$(OPENROAD) flow/global_place.tcl,5_gpl)

$(BUILD)/5_spares.inputs: $(BUILD)/5_gpl.odb flow/spares.tcl flow/view_keepout.tcl flow/layout_image.py constraints/func.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/5_spares.odb)
$(BUILD)/5_spares.odb: $(BUILD)/5_spares.inputs
	$(call run,$(OPENROAD) flow/spares.tcl,5_spares)

$(BUILD)/6_dpl.inputs: $(BUILD)/5_spares.odb flow/detail_place.tcl flow/layout_image.py constraints/func.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/6_dpl.odb)
$(BUILD)/6_dpl.odb: $(BUILD)/6_dpl.inputs
	$(call run,$(OPENROAD) flow/detail_place.tcl,6_dpl)

$(BUILD)/7_cts.inputs: $(BUILD)/6_dpl.odb flow/clock_tree.tcl flow/clock_balance.tcl flow/scan_reorder.tcl constraints/func.sdc $(BACKEND) FORCE
	$(call stamp,$(BUILD)/7_cts.odb)
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.inputs
	$(call run,$(OPENROAD) flow/clock_tree.tcl,7_cts)

$(BUILD)/8_repair.inputs: $(BUILD)/7_cts.odb flow/repair_tree.tcl flow/layout_image.py constraints/func.sdc $(BACKEND) FORCE
	$(call stamp,$(BUILD)/8_repair.odb)
$(BUILD)/8_repair.odb: $(BUILD)/8_repair.inputs
	$(call run,$(OPENROAD) flow/repair_tree.tcl,8_repair)

$(BUILD)/9_grt.inputs: $(BUILD)/8_repair.odb flow/global_route.tcl flow/clock_balance.tcl flow/layout_image.py constraints/func.sdc $(BACKEND) FORCE
	$(call stamp,$(BUILD)/9_grt.odb)
$(BUILD)/9_grt.odb: $(BUILD)/9_grt.inputs
	$(call run,$(OPENROAD) flow/global_route.tcl,9_grt)

$(BUILD)/10_route.inputs: $(BUILD)/9_grt.odb flow/detail_route.tcl $(BACKEND) FORCE
	$(call stamp,$(BUILD)/10_route.odb)
$(BUILD)/10_route.odb: $(BUILD)/10_route.inputs
	$(call run,$(OPENROAD) flow/detail_route.tcl,10_route)

# the last repairs as an ECO on the routed database, against its extracted wires
$(BUILD)/10_route_spef.inputs: $(BUILD)/10_route.odb flow/eco_extract.tcl $(BACKEND) FORCE
	$(call stamp,$(BUILD)/10_route.spef)
$(BUILD)/10_route.spef: $(BUILD)/10_route_spef.inputs
	$(call run,$(OPENROAD) flow/eco_extract.tcl,10_route_spef)

$(BUILD)/10_eco.inputs: $(BUILD)/10_route.odb $(BUILD)/10_route.spef flow/eco.tcl flow/port_balance.tcl constraints/func.sdc $(BACKEND) FORCE
	$(call stamp,$(BUILD)/10_eco.odb)
$(BUILD)/10_eco.odb: $(BUILD)/10_eco.inputs
	$(call run,$(OPENROAD) flow/eco.tcl,10_eco)

# the database, DEF, netlist and SPEF of the routed block; with ECO=eco1 they come from the metal-only
# ECO 1 on the base's final database in ECO_BASE instead (flow/eco1.mk)
ECO ?=
ifeq ($(ECO),)
$(BUILD)/10_final.inputs: $(BUILD)/10_eco.odb flow/final.tcl flow/layout_image.py constraints/func.sdc $(BACKEND) FORCE
	$(call stamp,$(BUILD)/10_final.odb)
$(BUILD)/10_final.odb: $(BUILD)/10_final.inputs
	$(call run,$(OPENROAD) flow/final.tcl,10_final)
else ifeq ($(ECO),eco1)
include flow/eco1.mk
else
$(error ECO=$(ECO) is no ECO of this flow)
endif
$(BUILD)/10_final.def: $(BUILD)/10_final.odb ;

# a picture of the monitor's keep-out and the foot of its corridor on M5 to M9, from the final DEF
KEEPOUT_BOX ?= 82 96 104 126
.PHONY: keepout-image
# it reads the DEF as it lies and never builds it, so it can look at another tree's build
keepout-image:
	@test -e $(BUILD)/10_final.def || { echo "no $(BUILD)/10_final.def"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/keepout_image.py -rd def_file=$(BUILD)/10_final.def \
	  -rd image=$(BUILD)/reports/10_final_keepout.png -rd box='$(KEEPOUT_BOX)' \
	  -rd lefs='$(KIT_LEFS)'

# both modes, read strictly on the scan netlist
$(BUILD)/sdc.inputs: $(BUILD)/4_scan.odb flow/check_sdc.tcl constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(call stamp,$(BUILD)/sdc.done)
$(BUILD)/sdc.done: $(BUILD)/sdc.inputs
	@echo "constraints -> $(LOGS)/sdc_func.log $(LOGS)/sdc_shift.log"
	@MODE=func $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/sdc_func.log 2>&1 || { tail -30 $(LOGS)/sdc_func.log; exit 1; }
	@MODE=shift $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/sdc_shift.log 2>&1 || { tail -30 $(LOGS)/sdc_shift.log; exit 1; }
	@touch $@
	@cp $< $@.built
sdc: $(BUILD)/sdc.done

# PLACED=$(BUILD)/5_spares.odb checks the global placement with its spare islands instead. With ABSTRACT, the block's LEF, PLACED is
# taken as the routed database, whose wires, vias and fill in the monitor's regions are counted, and the
# abstract is checked against it.
PLACED ?= $(BUILD)/6_dpl.odb
ABSTRACT ?=
floorplan-check: $(PLACED) $(ABSTRACT)
	FLOORPLAN_DB=$(PLACED) $(if $(ABSTRACT),FLOORPLAN_ABSTRACT=$(ABSTRACT)) $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject the floorplan with a rotated sram
floorplan-check-bad:
	@mkdir -p $(LOGS)
	@if FLOORPLAN_DESCRIPTION=tests/cases/floorplan/rotated_macro.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOGS)/floorplan_check_bad.log 2>&1; then cat $(LOGS)/floorplan_check_bad.log; echo "the rotated sram passed"; exit 1; fi
	@grep "FAIL\|FLOORPLAN CHECK" $(LOGS)/floorplan_check_bad.log
	@grep -q "^FAIL macro orientation" $(LOGS)/floorplan_check_bad.log

# the check must reject broken scan chains on every chain item and on nothing else
floorplan-check-bad-chains:
	@mkdir -p $(LOGS)
	@if FLOORPLAN_DESCRIPTION=tests/cases/floorplan/unbalanced_chain.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOGS)/floorplan_check_bad_chains.log 2>&1; then cat $(LOGS)/floorplan_check_bad_chains.log; echo "the broken chains passed"; exit 1; fi
	@grep "FAIL\|FLOORPLAN CHECK" $(LOGS)/floorplan_check_bad_chains.log
	@for item in "scan chains" "scan flops" "flop masters" "chain balance" "lockup latches" "chain ends" "scan ports"; do \
	  grep -q "^FAIL $$item " $(LOGS)/floorplan_check_bad_chains.log || { echo "$$item did not fail"; exit 1; }; done
	@test "$$(grep -c '^FAIL' $(LOGS)/floorplan_check_bad_chains.log)" -eq 7 || { echo "an item outside the chains failed"; exit 1; }

# the check must reject a die that moved away from the frozen outline
floorplan-check-bad-outline:
	@mkdir -p $(LOGS)
	@if FLOORPLAN_DESCRIPTION=tests/cases/floorplan/moved_die.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOGS)/floorplan_check_bad_outline.log 2>&1; then cat $(LOGS)/floorplan_check_bad_outline.log; echo "the moved die passed"; exit 1; fi
	@grep "FAIL\|FLOORPLAN CHECK" $(LOGS)/floorplan_check_bad_outline.log
	@grep -q "^FAIL outline" $(LOGS)/floorplan_check_bad_outline.log

# $(call floorplan_bad,description,abstract,items) runs the check on a description in $(CASES), with an
# abstract there if one is named, and wants it to reach its verdict and fail on exactly the items given
CASES = tests/cases/floorplan
define floorplan_bad
@mkdir -p $(LOGS)
@if FLOORPLAN_DESCRIPTION=$(CASES)/$(1).tcl $(if $(2),FLOORPLAN_ABSTRACT=$(CASES)/$(2).lef) $(OPENROAD) scripts/check_floorplan.tcl \
  > $(LOGS)/floorplan_check_$(1)$(if $(2),_$(2)).log 2>&1; then cat $(LOGS)/floorplan_check_$(1)$(if $(2),_$(2)).log; echo "$(1) $(2) passed"; exit 1; fi
@grep "FAIL\|FLOORPLAN CHECK" $(LOGS)/floorplan_check_$(1)$(if $(2),_$(2)).log
@grep -q "^FLOORPLAN CHECK FAIL" $(LOGS)/floorplan_check_$(1)$(if $(2),_$(2)).log || { echo "$(1) $(2) stopped before the verdict"; exit 1; }
@count=0; for item in $(3); do count=$$((count + 1)); \
  grep -q "^FAIL $$item " $(LOGS)/floorplan_check_$(1)$(if $(2),_$(2)).log || { echo "$$item did not fail"; exit 1; }; done; \
  test "$$(grep -c '^FAIL' $(LOGS)/floorplan_check_$(1)$(if $(2),_$(2)).log)" -eq $$count || { echo "another item failed as well"; exit 1; }
endef

# the monitor access: the corridor, supply and fingers of the placed slice, then the routed regions and the abstract
.PHONY: floorplan-check-bad-corridor floorplan-check-bad-corridor-supply floorplan-check-bad-finger-width \
  floorplan-check-bad-finger-missing floorplan-check-bad-corridor-wire floorplan-check-bad-keepout-fill \
  floorplan-check-bad-abstract floorplan-check-bad-abstract-uncut
floorplan-check-bad-corridor:
	$(call floorplan_bad,moved_corridor,,"corridor routing")
floorplan-check-bad-corridor-supply:
	$(call floorplan_bad,corridor_stack,,"corridor supply")
floorplan-check-bad-finger-width:
	$(call floorplan_bad,wide_finger,,"supply fingers")
floorplan-check-bad-finger-missing:
	$(call floorplan_bad,missing_finger,,"fingers as planned")
floorplan-check-bad-corridor-wire:
	$(call floorplan_bad,corridor_wire,placed_slice,"corridor signal wires" "corridor signal vias")
floorplan-check-bad-keepout-fill:
	$(call floorplan_bad,keepout_fill,placed_slice,"keep-out fill")
floorplan-check-bad-abstract:
	$(call floorplan_bad,placed_slice,closed_corridor,"abstract corridor")
floorplan-check-bad-abstract-uncut:
	$(call floorplan_bad,placed_slice,uncut_abstract,"abstract supply pins" "abstract keep-out" "abstract corridor")

# a spare island over the keep-out
.PHONY: floorplan-check-bad-spare
floorplan-check-bad-spare:
	$(call floorplan_bad,spare_in_keepout,,"spare placement")

clean:
	rm -rf $(BUILD)
include flow/views.mk
