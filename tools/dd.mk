# Tool commands of the double-density part (release 1.6)

DD_FLOW := $(DD_DIR)/flow
DD_VIEWS := $(DD_DIR)/views
DD_CHECKS := $(DD_DIR)/checks
DD_SIGNOFF_CONFIG := signoff/oatmeal_dd.toml
DD_HISTORY_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist
DD_WRITE_GROUP := flow/write_group_dd.tsv

# The write group stage of this part also reruns when its own table changes
ifeq ($(PACKAGE),dd)
$(eval $(call content_stamp,write_group_dd,$(DD_WRITE_GROUP)))
$(FLOW_DIR)/3_0_write_group.odb: $(STAMPS)/write_group_dd.sha
endif

# The rules below drive the double-density part's layout. The inner make runs the first part's rules in
# this part's folder on the thrice-patched RTL, with the package file's outline, macros and write group,
# and with the history macro that synthesis and the stream read.
ifneq ($(FLOW_DIR),$(DD_FLOW))

DD_MAKE = PACKAGE=dd $(MAKE) --no-print-directory PACKAGE=dd FLOW_DIR=$(DD_FLOW) \
    HISTORY_MACRO=$(DD_HISTORY_MACRO) STAMPS=$(DD_DIR)/stamps VIEWS_DIR=$(DD_VIEWS) \
    SPARE_START=3_0_write_group PLACE_START=3_1_spare RTL_FILES="$(DD_RTL_FILES)" \
    DENSITY_FILL_FLAGS="-rd strip_layers=Metal1,Metal2,Metal3" DENSITY_FILL_STAMP=flow/package_dd.tcl

.PHONY: dd-floorplan dd-place dd-route dd-layout dd-layout-only dd-views dd-ci dd-checks dd-gatesim dd-ir \
    dd-signoff-run dd-signoff
dd-floorplan: dd-sources
	+@$(DD_MAKE) $(DD_FLOW)/3_1_spare.odb $(DD_FLOW)/3_1_spare.png

dd-place: dd-sources
	+@$(DD_MAKE) flow-place flow-report

dd-route: dd-sources
	+@$(DD_MAKE) flow-route

dd-layout: dd-sources
	+@$(DD_MAKE) flow-gds $(DD_FLOW)/spare_islands.png

# The same without the sources' stamps, for a make that runs beside others on the top folder's stamps
dd-layout-only:
	+@$(DD_MAKE) flow-gds $(DD_FLOW)/spare_islands.png

dd-views: dd-layout
	+@$(DD_MAKE) views

# Sign-off of the double-density part
dd-signoff-run: dd-layout
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(DD_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/oatmeal_dd.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_dd.log; exit $$status

# Power and static IR drop at the slow and fast corners, each in a partial run of its own
dd-ir: dd-layout
	@mkdir -p $(BUILD)/signoff
	@for corner in slow fast; do \
	    $(SIGNOFF) run signoff/oatmeal_dd_ir_$$corner.toml -j $(SIGNOFF_JOBS) --only power,ir \
	        --out $(BUILD)/signoff/oatmeal_dd_ir_$$corner > $(BUILD)/signoff/oatmeal_dd_ir_$$corner.log 2>&1; \
	    status=$$?; grep "drop/\|^SIGNOFF" $(BUILD)/signoff/oatmeal_dd_ir_$$corner.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# The project's own checks of the double-density part's layout
DD_SETTINGS := PACKAGE=dd HISTORY_MACRO=$(DD_HISTORY_MACRO)
dd-checks: dd-views
	$(DD_SETTINGS) python3 checks/spare_check.py --def $(DD_FLOW)/final.def --out $(DD_CHECKS)/islands.tsv
	$(DD_SETTINGS) python3 checks/floorplan_check.py --def $(DD_FLOW)/final.def \
	    --limits signoff/oatmeal_dd.limits.toml --write-group $(DD_WRITE_GROUP)
	$(DD_SETTINGS) python3 checks/bonding_order.py --part dd --def $(DD_FLOW)/final.def --gds $(DD_FLOW)/final.gds
	python3 checks/wide_space.py --gds $(DD_FLOW)/final.gds --out $(DD_CHECKS)/wide_space.txt
	$(DD_SETTINGS) python3 checks/scan_shift.py --def $(DD_FLOW)/final.def --netlist $(DD_FLOW)/final.v \
	    --out $(DD_CHECKS)/scan_shift_final
	$(DD_SETTINGS) python3 checks/sram_slack.py --def $(DD_FLOW)/final.def --spef $(DD_VIEWS)/oatmeal_chip_slow.spef \
	    --out $(DD_CHECKS)/sram_slack
	$(DD_SETTINGS) LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(DD_FLOW)/final.odb \
	    --spef slow=$(DD_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(DD_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(DD_CHECKS)/strobe_window
	$(DD_SETTINGS) WALK_SOURCES=$(DD_DIR) bash tools/walk_gatesim.sh $(DD_FLOW)/synth.v $(DD_CHECKS)/walk_gatesim_synth
	$(DD_SETTINGS) WALK_SOURCES=$(DD_DIR) bash tools/walk_gatesim.sh $(DD_FLOW)/final.v $(DD_CHECKS)/walk_gatesim_final
	+$(DD_MAKE) sram-table hold-census SRAM_TABLE_DIR=$(DD_CHECKS)/sram_clock CENSUS_DIR=$(DD_CHECKS)/hold_census
	@mkdir -p $(DD_CHECKS)
	$(DD_SETTINGS) LAYOUT_DB=$(DD_FLOW)/final.odb SPEF=$(DD_VIEWS)/oatmeal_chip_slow.spef $(LAYOUT) -exit \
	    checks/retry_slack.tcl > $(DD_CHECKS)/retry_slack.log 2>&1 || { tail -20 $(DD_CHECKS)/retry_slack.log; exit 1; }
	@grep "^retry slack:" $(DD_CHECKS)/retry_slack.log
	+$(MAKE) --no-print-directory dd-tests
	$(DD_SETTINGS) XPROP_RTL=$(DD_DIR)/rtl python3 checks/xprop.py --out $(DD_CHECKS)/xprop/sim.log

# The extracted parasitics of the final database, each loaded net whole, in the layout tool's own session
.PHONY: dd-parasitics
dd-parasitics: dd-layout
	@mkdir -p $(DD_CHECKS)/parasitics
	$(DD_SETTINGS) PARASITIC_DB=$(DD_FLOW)/final.odb PARASITIC_OUT=$(DD_CHECKS)/parasitics FLOW_DIR=$(DD_FLOW) \
	    $(LAYOUT) -exit checks/parasitic_annotation.tcl > $(DD_CHECKS)/parasitics/session.log 2>&1 \
	    || { tail -5 $(DD_CHECKS)/parasitics/session.log; exit 1; }
	@grep "^parasitics:" $(DD_CHECKS)/parasitics/session.log

# The double-density runs on the synthesized and routed netlists, and reset_pad's test-mode exit on the
# routed netlist with eight seeds
DD_NETLIST_RUNS := dd_block dd_sweep dd_bist
dd-gatesim: dd-views
	$(DD_SETTINGS) WALK_SOURCES=$(DD_DIR) bash tools/walk_gatesim.sh $(DD_FLOW)/synth.v $(DD_CHECKS)/dd_gatesim_synth \
	    $(DD_NETLIST_RUNS)
	$(DD_SETTINGS) WALK_SOURCES=$(DD_DIR) bash tools/walk_gatesim.sh $(DD_FLOW)/final.v $(DD_CHECKS)/dd_gatesim_final \
	    $(DD_NETLIST_RUNS)
	$(DD_SETTINGS) WALK_SOURCES=$(DD_DIR) SEEDS="1 2 3 4 5 6 7 8" bash tools/walk_gatesim.sh $(DD_FLOW)/final.v \
	    $(DD_CHECKS)/reset_pad_seeds reset_pad

# Floorplan through the spare islands, with the macro places, the write group and the first package's pad
# ring checked, for CI
dd-ci: dd-sources
	+@$(DD_MAKE) $(DD_FLOW)/3_1_spare.odb
	$(DD_SETTINGS) python3 checks/floorplan_check.py --def $(DD_FLOW)/3_1_spare.def --before-legalization \
	    --skip-scan --limits signoff/oatmeal_dd.limits.toml --write-group $(DD_WRITE_GROUP)
	$(DD_SETTINGS) python3 checks/bonding_order.py --part dd --def $(DD_FLOW)/3_1_spare.def

# The double-density part from a clean checkout: its layout beside the first part's ECO and the square
# part, whose final DEFs' checksums are printed, then this part's views, sign-off and own checks (release
# 1.6 at 027834a, 1.6.1 from the SDR turn-round on)
dd-signoff:
	+$(MAKE) walk-sources edge-sources dd-sources
	+$(MAKE) -j 3 edge-rebuild square-layout-only dd-layout-only
	@sha1sum $(EDGE_FLOW)/final.def $(SQUARE_FLOW)/final.def $(DD_FLOW)/final.def $(DD_FLOW)/final.gds
	+$(MAKE) dd-views
	status=0; \
	$(MAKE) -j 2 dd-signoff-run dd-ir || status=1; \
	$(MAKE) -k -j 2 dd-checks dd-gatesim || status=1; \
	exit $$status

endif
