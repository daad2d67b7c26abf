# Tool commands of the flow

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad
FLOW_DIR ?= build/flow

FLOW_COMMON := flow/config.tcl flow/load.tcl
FLOW_SDC := constraints/func.sdc constraints/bist.sdc constraints/scan_shift.sdc constraints/clocks.sdc constraints/ports.sdc

# Run one layout stage, keeping its log, and show the log's end if it fails
define run_stage
	@echo "flow: $(1)"
	@$(LAYOUT) -exit flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || (tail -30 $(FLOW_DIR)/$(2).log; exit 1)
endef

# Synthesize the sources that the Makefile lists in RTL_FILES
$(FLOW_DIR)/synth.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(FLOW_DIR)
	@echo "flow: synthesis"
	@$(SYNTHESIS) tools/synth.tcl $@ $(RTL_FILES) > $(FLOW_DIR)/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth.log; exit 1)
	@grep "FLOW-040" $(FLOW_DIR)/synth.log

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap,2_scan_swap)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn,3_pdn)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call run_stage,global_place,4_global_place)

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch,5_scan_stitch)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call run_stage,detail_place,6_detail_place)

# Placed timing in each mode, at the slow corner
$(FLOW_DIR)/report_%.txt: $(FLOW_DIR)/6_detail_place.odb flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC)
	@echo "flow: report $*"
	@MODE=$* $(LAYOUT) -exit flow/report.tcl > $(FLOW_DIR)/7_report_$*.log 2>&1 || (tail -30 $(FLOW_DIR)/7_report_$*.log; exit 1)

# Pictures of a stage, from its DEF
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	@echo "flow: picture $*"
	@STAGE=$* QT_QPA_PLATFORM=offscreen $(VIEWER) -threads 4 -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture_$*.log 2>&1

# Prove the placed netlist equal to the RTL, and see the proof fail on a broken copy
EQUIV_INPUTS := $(FLOW_DIR)/6_detail_place.odb $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml tools/equiv_netlist.tcl

equiv: $(EQUIV_INPUTS)
	@FLOW_DIR=$(FLOW_DIR) RTL_FILES="$(RTL_FILES)" bash tools/equiv.sh

equiv-broken: $(EQUIV_INPUTS)
	@FLOW_DIR=$(FLOW_DIR) RTL_FILES="$(RTL_FILES)" bash tools/equiv.sh --broken

.PHONY: flow-synth flow-floorplan flow-place flow-report equiv equiv-broken
flow-synth: $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/3_pdn.png
flow-place: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/6_detail_place.png
flow-report: $(FLOW_DIR)/report_func.txt $(FLOW_DIR)/report_bist.txt $(FLOW_DIR)/report_scan_shift.txt
