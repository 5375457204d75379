# metal-only ECO 1 on the base's final database, included by flow/Makefile with ECO=eco1:
#   make -f flow/Makefile final views ECO=eco1 BUILD=build/eco1/flow ECO_BASE=build/flow
# The edit connects spares by query and writes a DEF. Each routing round routes the ECO's nets alone with
# every other net held as special wiring, splices their wiring into the edited DEF and checks the splice
# with the router's rules; the final stage reads the clean splice back into the database. The slack tables time ECO 1's eight endpoints on the
# base's and the ECO's final databases at both grades, and the report sets them side by side.
ECO_BASE ?= build/flow
ECO_GRADES = 1111 1250

$(BUILD)/eco1_edit.inputs: $(ECO_BASE)/10_final.odb flow/eco1_edit.tcl flow/eco1_settings.tcl flow/eco1_common.tcl $(BACKEND) FORCE
	$(call stamp,$(BUILD)/eco1_edit.def)
$(BUILD)/eco1_edit.def: $(BUILD)/eco1_edit.inputs
	$(call run,ECO_BASE=$(ECO_BASE) $(OPENROAD) flow/eco1_edit.tcl,eco1_edit)

# routing rounds until the splice is clean, each a routing session, the splice and its check
$(BUILD)/eco1_spliced.inputs: $(BUILD)/eco1_edit.def flow/eco1_route.sh flow/eco1_route.tcl flow/eco1_splice.py flow/eco1_check.tcl \
  flow/eco1_settings.tcl $(BACKEND) FORCE
	$(call stamp,$(BUILD)/eco1_spliced.def)
$(BUILD)/eco1_spliced.def: $(BUILD)/eco1_spliced.inputs
	$(call run,OPENROAD="$(OPENROAD)" bash flow/eco1_route.sh,eco1_route)

$(BUILD)/10_final.inputs: $(BUILD)/eco1_spliced.def flow/eco1_final.tcl flow/eco1_common.tcl constraints/func.sdc $(BACKEND) FORCE
	$(call stamp,$(BUILD)/10_final.odb)
$(BUILD)/10_final.odb: $(BUILD)/10_final.inputs
	$(call run,$(OPENROAD) flow/eco1_final.tcl,10_final)

# slack of the eight endpoints: base_PERIOD.tsv and eco1_PERIOD.tsv
ECO_SLACK = $(foreach grade,$(ECO_GRADES),$(BUILD)/reports/base_$(grade).tsv $(BUILD)/reports/eco1_$(grade).tsv)
$(BUILD)/reports/base_%.tsv: $(ECO_BASE)/10_final.odb flow/eco1_slack.tcl constraints/func.sdc $(BACKEND)
	@mkdir -p $(LOGS)
	DB=$(ECO_BASE)/10_final.odb SPEF=$(ECO_BASE)/10_final.spef PERIOD=$* OUT=$@ $(OPENROAD) flow/eco1_slack.tcl > $(LOGS)/base_slack_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/base_slack_$*.log; exit 1; }
$(BUILD)/reports/eco1_%.tsv: $(BUILD)/10_final.odb flow/eco1_slack.tcl constraints/func.sdc $(BACKEND)
	@mkdir -p $(LOGS)
	DB=$(BUILD)/10_final.odb SPEF=$(BUILD)/10_final.spef PERIOD=$* OUT=$@ $(OPENROAD) flow/eco1_slack.tcl > $(LOGS)/eco1_slack_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/eco1_slack_$*.log; exit 1; }

.PHONY: eco1-report
eco1-report: $(ECO_SLACK)
	python3 flow/eco1_report.py $(BUILD) $(ECO_GRADES) | tee $(BUILD)/reports/eco1.txt

# pictures for the release record: the whole block with its spare islands marked, and lane 0's ECO
# with its nets bright over the dimmed base
.PHONY: eco1-images
eco1-images: $(BUILD)/10_final.def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_image.py -rd def_file=$(BUILD)/10_final.def \
	  -rd image=$(BUILD)/reports/eco1_layout.png -rd lefs='$(KIT_LEFS)' -rd spares=1
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/eco1_image.py -rd def_file=$(BUILD)/10_final.def \
	  -rd lefs='$(KIT_LEFS)' -rd nets=$(BUILD)/eco1_nets.tsv -rd spares=$(BUILD)/eco1_spares.tsv -rd lane=0 \
	  -rd image=$(BUILD)/reports/eco1_lane0.png
