# hand-off views of the routed block, from $(BUILD)/10_final.odb and its DEF into $(BUILD)/views
# Included from flow/Makefile, whose stamp and run macros these rules use.

VIEWS = $(BUILD)/views
KLAYOUT ?= klayout -b
CORNERS = SS TT FF
MODES = func shift
ALLOW_UNROUTED ?= 0

settings = $(shell echo 'source flow/settings.tcl; puts $(1)' | FLOW_HOME=$(FLOW_HOME) tclsh)
KIT = $(FLOW_HOME)/platforms/asap7

.PHONY: gds lef liberty netlist spef sdc-views views gds-check-bad
gds: $(VIEWS)/dsd_slice.gds
lef: $(VIEWS)/dsd_slice.lef
liberty: $(foreach corner,$(CORNERS),$(VIEWS)/dsd_slice_$(corner).lib)
netlist: $(VIEWS)/dsd_slice.v
spef: $(VIEWS)/dsd_slice.spef
sdc-views: $(foreach mode,$(MODES),$(VIEWS)/dsd_slice_$(mode).sdc)
views: gds lef liberty netlist spef sdc-views

$(VIEWS):
	@mkdir -p $@

# GDS
# The kit's LEFs are given by full path: the technology file names its LEF relative to the DEF's folder,
# and a DEF read without it loses its vias with only a warning. ALLOW_UNROUTED=1 streams a placement.
KIT_LEFS = $(call settings,[join [kit_lefs $$vt_flavors]])
CELL_GDS = $(foreach flavor,$(call settings,$$vt_flavors),$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
STREAM = $(KLAYOUT) -r flow/stream_gds.py -rd lyt=$(KIT)/KLayout/asap7.lyt -rd empty_cells='$(call settings,$$macro_masters)'

$(VIEWS)/gds.inputs: $(BUILD)/10_final.def flow/stream_gds.py flow/settings.tcl FORCE | $(VIEWS)
	$(call stamp,$(VIEWS)/dsd_slice.gds)
$(VIEWS)/dsd_slice.gds: $(VIEWS)/gds.inputs
	$(call run,$(STREAM) -rd lefs='$(KIT_LEFS)' -rd cell_gds='$(CELL_GDS)' \
	  -rd def_file=$(BUILD)/10_final.def -rd gds_file=$@.tmp -rd unrouted=$(ALLOW_UNROUTED),view_gds)

# the stream must pass a routed pair of cells, and reject it without the technology LEF, which defines
# the vias, and without the LVT library's GDS
PAIR = -rd def_file=tests/cases/gds/routed_pair.def -rd gds_file=$(LOGS)/routed_pair.gds -rd unrouted=0
gds-check-bad:
	@mkdir -p $(LOGS)
	@$(STREAM) -rd lefs='$(KIT_LEFS)' -rd cell_gds='$(CELL_GDS)' $(PAIR) > $(LOGS)/gds_check_pair.log 2>&1 \
	  || { cat $(LOGS)/gds_check_pair.log; echo "the routed pair failed"; exit 1; }
	@if $(STREAM) -rd lefs='$(filter-out %/asap7_tech_1x_201209.lef,$(KIT_LEFS))' -rd cell_gds='$(CELL_GDS)' $(PAIR) \
	  > $(LOGS)/gds_check_vias.log 2>&1; then echo "the pair without vias passed"; exit 1; fi
	@grep "^ERROR" $(LOGS)/gds_check_vias.log
	@grep -q "^ERROR no signal via on V1" $(LOGS)/gds_check_vias.log
	@if $(STREAM) -rd lefs='$(KIT_LEFS)' -rd cell_gds='$(filter-out %_L_220121a.gds,$(CELL_GDS))' $(PAIR) \
	  > $(LOGS)/gds_check_cells.log 2>&1; then echo "the pair without the LVT cells passed"; exit 1; fi
	@grep "^ERROR" $(LOGS)/gds_check_cells.log
	@grep -q "^ERROR no GDS for INVx1_ASAP7_75t_L" $(LOGS)/gds_check_cells.log

# LEF
$(VIEWS)/lef.inputs: $(BUILD)/10_final.odb flow/view_lef.tcl flow/view_keepout.tcl flow/views.tcl $(BACKEND) FORCE | $(VIEWS)
	$(call stamp,$(VIEWS)/dsd_slice.lef)
$(VIEWS)/dsd_slice.lef: $(VIEWS)/lef.inputs
	$(call run,$(OPENROAD) flow/view_lef.tcl,view_lef)

# Liberty
# Each corner is a session of its own. The final stage's SPEF is read where it exists.
LIBERTY_INPUTS = $(foreach corner,$(CORNERS),$(VIEWS)/liberty_$(corner).inputs)
$(LIBERTY_INPUTS): $(VIEWS)/liberty_%.inputs: $(BUILD)/10_final.odb $(wildcard $(BUILD)/10_final*.spef) \
  flow/view_liberty.tcl flow/views.tcl constraints/func.sdc $(BACKEND) FORCE | $(VIEWS)
	$(call stamp,$(VIEWS)/dsd_slice_$*.lib)
$(VIEWS)/dsd_slice_%.lib: $(VIEWS)/liberty_%.inputs
	$(call run,CORNER=$* $(OPENROAD) flow/view_liberty.tcl,view_liberty_$*)

# netlist
$(VIEWS)/netlist.inputs: $(BUILD)/10_final.odb flow/view_netlist.tcl flow/views.tcl $(BACKEND) FORCE | $(VIEWS)
	$(call stamp,$(VIEWS)/dsd_slice.v)
$(VIEWS)/dsd_slice.v: $(VIEWS)/netlist.inputs
	$(call run,$(OPENROAD) flow/view_netlist.tcl,view_netlist)

# SPEF
# The rule follows the database and the DEF, because extraction drops the router's patches from the
# session that runs it.
$(VIEWS)/spef.inputs: $(BUILD)/10_final.odb $(BUILD)/10_final.def flow/view_spef.tcl flow/views.tcl $(BACKEND) FORCE | $(VIEWS)
	$(call stamp,$(VIEWS)/dsd_slice.spef)
$(VIEWS)/dsd_slice.spef: $(VIEWS)/spef.inputs
	$(call run,$(OPENROAD) flow/view_spef.tcl,view_spef)

# SDC
# Integration gets the SDC that write_sdc gives on the final database, one file a mode, rather than a copy
# of constraints/. Those files source the sign-off tool's Tcl and pick their reference registers on the
# routed tree at run time, while the written SDC names the registers and reads in any SDC tool.
SDC_INPUTS = $(foreach mode,$(MODES),$(VIEWS)/sdc_$(mode).inputs)
$(SDC_INPUTS): $(VIEWS)/sdc_%.inputs: $(BUILD)/10_final.odb $(wildcard $(BUILD)/10_final*.spef) \
  flow/view_sdc.tcl flow/views.tcl constraints/%.sdc $(BACKEND) FORCE | $(VIEWS)
	$(call stamp,$(VIEWS)/dsd_slice_$*.sdc)
$(VIEWS)/dsd_slice_%.sdc: $(VIEWS)/sdc_%.inputs
	$(call run,MODE=$* $(OPENROAD) flow/view_sdc.tcl,view_sdc_$*)

# read-back
# Each view is read by the tool that consumes it: the LEF and the flat timing in OpenROAD, the timing
# models and the written SDC on the netlist and SPEF in OpenSTA, the GDS in KLayout. Each corner's model
# must give the flat database's slack at that corner at every port within the tolerance in
# scripts/views_model.tcl; the flat figures of each corner come from a session of their own, so that a
# model written with another corner's delays fails.
STA ?= sta -no_init -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK = $(BUILD)/views_check

.PHONY: views-check views-check-bad views-check-lef-bad
# Every part runs, and the last line counts the failed ones. The model comparisons read the flat
# figures of this run only, so the folder is emptied first and a failed flat session fails them too.
VIEWS_PARTS = 10
views-check:
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)/FF $(VIEWS_CHECK)/TT $(LOGS)
	@failed=0; \
	if DESIGN=$(BUILD)/10_final.odb SPEF=$(BUILD)/10_final.spef LEF=$(VIEWS)/dsd_slice.lef OUT=$(VIEWS_CHECK) \
	  $(OPENROAD) scripts/views_check.tcl > $(LOGS)/views_check_flat.log 2>&1; then \
	  grep "^LEF\|^flat\|^not compared" $(LOGS)/views_check_flat.log; \
	else tail -20 $(LOGS)/views_check_flat.log; echo "views part FAIL: flat timing and LEF read-back"; failed=$$((failed + 1)); fi; \
	for corner in FF TT; do \
	  if CORNER=$$corner DESIGN=$(BUILD)/10_final.odb SPEF=$(BUILD)/10_final.spef OUT=$(VIEWS_CHECK)/$$corner \
	    $(OPENROAD) scripts/views_check.tcl > $(LOGS)/views_check_flat_$$corner.log 2>&1; then \
	    grep "^flat" $(LOGS)/views_check_flat_$$corner.log; \
	  else tail -20 $(LOGS)/views_check_flat_$$corner.log; echo "views part FAIL: flat timing at $$corner"; failed=$$((failed + 1)); fi; done; \
	if [ "$$(cat $(VIEWS_CHECK)/lef.txt 2>/dev/null)" != 0 ]; then \
	  echo "views part FAIL: LEF"; failed=$$((failed + 1)); fi; \
	for mode in $(MODES); do \
	  if VIEWS=$(VIEWS) MODE=$$mode $(STA) scripts/views_sdc.tcl > $(LOGS)/views_check_sdc_$$mode.log 2>&1; then \
	    grep "^Found\|^SDC" $(LOGS)/views_check_sdc_$$mode.log; \
	  else grep -v "^  \|^Warning 1212" $(LOGS)/views_check_sdc_$$mode.log | tail -8; \
	    echo "views part FAIL: SDC $$mode"; failed=$$((failed + 1)); fi; done; \
	$(KLAYOUT_PYTHON) scripts/views_gds.py $(VIEWS)/dsd_slice.gds $(VIEWS)/dsd_slice.lef '$(call settings,$$macro_masters)' \
	  || { echo "views part FAIL: GDS"; failed=$$((failed + 1)); }; \
	for corner in FF TT SS; do \
	  if OUT=$(VIEWS_CHECK)$$([ $$corner = SS ] || echo /$$corner) MODEL=$(VIEWS)/dsd_slice_$$corner.lib COMPARE=1 \
	    $(STA) scripts/views_model.tcl > $(LOGS)/views_check_model_$$corner.log 2>&1; then \
	    grep "^Liberty\|^views check" $(LOGS)/views_check_model_$$corner.log; \
	  else grep "^MISMATCH\|^Liberty\|^views check\|^Error" $(LOGS)/views_check_model_$$corner.log | head -20; \
	    echo "views part FAIL: Liberty $$corner"; failed=$$((failed + 1)); fi; done; \
	if [ $$failed = 0 ]; then echo "views check PASS: $(VIEWS_PARTS) of $(VIEWS_PARTS) parts"; \
	else echo "views check FAIL: $$failed of $(VIEWS_PARTS) parts failed"; exit 1; fi

# the comparison must reject the clocking case's model with the setup of d moved by 100 ps, on that
# port alone
views-check-bad:
	@mkdir -p $(LOGS)/views_check_bad
	@DESIGN=tests/cases/clocking/unbalanced.v SDC=tests/cases/clocking/unbalanced.sdc OUT=$(LOGS)/views_check_bad \
	  $(OPENROAD) scripts/views_check.tcl > $(LOGS)/views_check_bad.log 2>&1 || { tail -20 $(LOGS)/views_check_bad.log; exit 1; }
	@if OUT=$(LOGS)/views_check_bad MODEL=tests/cases/views/unbalanced_SS.lib COMPARE=1 $(STA) scripts/views_model.tcl \
	  >> $(LOGS)/views_check_bad.log 2>&1; then echo "the shifted model passed"; exit 1; fi
	@grep "^MISMATCH\|^views check" $(LOGS)/views_check_bad.log
	@grep -q "^MISMATCH d rise setup" $(LOGS)/views_check_bad.log
	@test "$$(grep -c '^MISMATCH' $(LOGS)/views_check_bad.log)" -eq 1 || { echo "a port besides d failed"; exit 1; }
	@# a fast view that holds the slow corner's delays, as a session with several corners loaded writes it:
	@# the slow model of the case against the case's flat figures at FF must fail on the clock to output
	@mkdir -p $(LOGS)/views_check_bad/FF
	@CORNER=FF DESIGN=tests/cases/clocking/unbalanced.v SDC=tests/cases/clocking/unbalanced.sdc OUT=$(LOGS)/views_check_bad/FF \
	  $(OPENROAD) scripts/views_check.tcl > $(LOGS)/views_check_bad_FF.log 2>&1 || { tail -20 $(LOGS)/views_check_bad_FF.log; exit 1; }
	@if OUT=$(LOGS)/views_check_bad/FF MODEL=tests/cases/views/unbalanced_SS.lib COMPARE=1 $(STA) scripts/views_model.tcl \
	  >> $(LOGS)/views_check_bad_FF.log 2>&1; then echo "the slow model passed as the fast view"; exit 1; fi
	@grep "^MISMATCH q\|^views check" $(LOGS)/views_check_bad_FF.log
	@grep -q "^MISMATCH q rise clock to output" $(LOGS)/views_check_bad_FF.log

# The LEF part must pass an abstract of the grid stage's database and reject it with the corridor closed
# on M7 and the last VSS finger dropped, on those two alone. Closing the corridor also changes the M7 area.
# The placed database does not serve, because global placement still leaves cells over the keep-out,
# which the writer refuses.
LEF_CASE = $(LOGS)/views_check_lef_bad
LEF_CASE_DB = $(BUILD)/3_pdn.odb
views-check-lef-bad:
	@rm -rf $(LEF_CASE) && mkdir -p $(LEF_CASE)
	@BUILD=$(LEF_CASE) LEF_DB=$(LEF_CASE_DB) $(OPENROAD) flow/view_lef.tcl > $(LEF_CASE).log 2>&1 \
	  || { tail -20 $(LEF_CASE).log; echo "no abstract of $(LEF_CASE_DB)"; exit 1; }
	@PART=lef DESIGN=$(LEF_CASE_DB) LEF=$(LEF_CASE)/views/dsd_slice.lef.tmp OUT=$(LEF_CASE)/good \
	  $(OPENROAD) scripts/views_check.tcl >> $(LEF_CASE).log 2>&1 || { grep "^LEF\|^Error" $(LEF_CASE).log; echo "the abstract failed"; exit 1; }
	@tclsh tests/cases/views/closed_corridor.tcl $(LEF_CASE)/views/dsd_slice.lef.tmp $(LEF_CASE)/closed_corridor.lef
	@if PART=lef DESIGN=$(LEF_CASE_DB) LEF=$(LEF_CASE)/closed_corridor.lef OUT=$(LEF_CASE)/bad \
	  $(OPENROAD) scripts/views_check.tcl > $(LEF_CASE)_closed.log 2>&1; then echo "the closed corridor passed"; exit 1; fi
	@grep "^LEF\|^Error" $(LEF_CASE)_closed.log
	@grep -q "^LEF fault: M7 is obstructed over the corridor, " $(LEF_CASE)_closed.log
	@grep -q "^LEF fault: M7 obstructs " $(LEF_CASE)_closed.log
	@grep -q "^LEF fault: VSS pin shapes: .* missing ([0-9. ]*)$$" $(LEF_CASE)_closed.log
	@test "$$(cat $(LEF_CASE)/bad/lef.txt)" = 3 || { echo "a fault besides the corridor and the finger"; exit 1; }

# pin table of the integration notes, committed with its generator; RUN names the run that built the database
.PHONY: pin-table
pin-table:
	$(if $(RUN),,$(error set RUN to the run that built $(BUILD)/10_final.odb))
	DESIGN=$(BUILD)/10_final.odb RUN=$(RUN) TABLE=doc/generated/pins.rst $(OPENROAD) scripts/pin_table.tcl
