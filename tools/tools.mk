# Tool commands of the flow

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad
FLOW_DIR ?= build/flow

FLOW_COMMON := flow/config.tcl flow/load.tcl $(if $(PACKAGE),flow/package_$(PACKAGE).tcl)
FLOW_SDC := constraints/func.sdc constraints/bist.sdc constraints/scan_shift.sdc constraints/clocks.sdc constraints/ports.sdc

# Run one layout stage, keeping its log, and show the log's end if it fails
define run_stage
	@echo "flow: $(1)"
	@FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -exit flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || (tail -30 $(FLOW_DIR)/$(2).log; exit 1)
endef

# Synthesize the sources that the Makefile lists in RTL_FILES
$(eval $(call content_stamp,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_DIR)
	@echo "flow: synthesis"
	@$(SYNTHESIS) tools/synth.tcl $@ $(RTL_FILES) > $(FLOW_DIR)/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth.log; exit 1)
	@grep "FLOW-040" $(FLOW_DIR)/synth.log

$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/synth.v $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,1_floorplan)

$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb $(STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap,2_scan_swap)

$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan_swap.odb $(STAMPS)/pdn.sha
	$(call run_stage,pdn,3_pdn)

$(eval $(call content_stamp,global_place,flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC)))
# A build with spare cells starts global placement from its spare stage
PLACE_START ?= 3_pdn
export PLACE_START
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/$(PLACE_START).odb $(STAMPS)/global_place.sha
	$(call run_stage,global_place,4_global_place)

$(eval $(call content_stamp,scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch,5_scan_stitch)

$(eval $(call content_stamp,detail_place,flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb $(STAMPS)/detail_place.sha
	$(call run_stage,detail_place,6_detail_place)

# Placed timing in each mode, at the slow corner
$(eval $(call content_stamp,report,flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_DIR)/report_%.txt: $(FLOW_DIR)/6_detail_place.odb $(STAMPS)/report.sha
	@echo "flow: report $*"
	@MODE=$* FLOW_DIR=$(FLOW_DIR) $(LAYOUT) -exit flow/report.tcl > $(FLOW_DIR)/7_report_$*.log 2>&1 || (tail -30 $(FLOW_DIR)/7_report_$*.log; exit 1)

# Pictures of a stage, from its DEF
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	@echo "flow: picture $*"
	@STAGE=$* FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -threads 4 -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture_$*.log 2>&1

# Gate of continuous integration on the stage that the Makefile names: placed cells, legal macros,
# joined supplies
gate: $(FLOW_DIR)/$(CI_STAGE).odb checks/placement_gate.tcl
	@echo "flow: gate on $(CI_STAGE)"
	@GATE_DB=$(FLOW_DIR)/$(CI_STAGE).odb $(LAYOUT) -exit checks/placement_gate.tcl > $(FLOW_DIR)/gate.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/gate.log; exit 1)
	@grep "^gate: .* cells\|^gate: PASS" $(FLOW_DIR)/gate.log

# Prove the netlist of that stage equal to the RTL, and see the proof fail on a broken copy
EQUIV_INPUTS := $(FLOW_DIR)/$(CI_STAGE).odb $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml tools/equiv_netlist.tcl
EQUIV_ENV := FLOW_DIR=$(FLOW_DIR) BUILD=$(BUILD) EQUIV_STAGE=$(CI_STAGE) RTL_FILES="$(RTL_FILES)"

equiv: $(EQUIV_INPUTS)
	@$(EQUIV_ENV) bash tools/equiv.sh

equiv-broken: $(EQUIV_INPUTS)
	@$(EQUIV_ENV) bash tools/equiv.sh --broken

.PHONY: flow-synth flow-floorplan flow-place flow-report gate equiv equiv-broken
flow-synth: $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/3_pdn.png
flow-place: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/6_detail_place.png
flow-report: $(FLOW_DIR)/report_func.txt $(FLOW_DIR)/report_bist.txt $(FLOW_DIR)/report_scan_shift.txt
