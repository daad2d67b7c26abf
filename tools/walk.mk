# Tool commands of the walk ECO (release 1.2)

WALK_FLOW := $(WALK_DIR)/flow
WALK_VIEWS := $(WALK_DIR)/views
WALK_CHECKS := $(WALK_DIR)/checks
WALK_SIGNOFF_CONFIG := signoff/oatmeal_walk.toml
WALK_EXPECTED := 'u_core.u_track.hold_target*' 'u_core.u_track.decide_walk*'
WALK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(KIT_DIR)/sg13g2_sram/lef/$(BUFFER_MACRO).lef $(KIT_DIR)/sg13g2_sram/lef/$(HISTORY_MACRO).lef
WALK_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The rules below make the ECO's files. The inner make that builds the ECO's views and reports runs
# with FLOW_DIR set to the ECO's folder, where the 1.1 rules of the same files would clash with them.
ifneq ($(FLOW_DIR),$(WALK_FLOW))

# Synthesize the patched RTL with the synthesis script of 1.1
$(eval $(call content_stamp,walk_synth,$(WALK_RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
$(STAMPS)/walk_synth.sha: $(WALK_DIR)/sources.txt
$(WALK_FLOW)/synth.v: $(STAMPS)/walk_synth.sha
	@mkdir -p $(WALK_FLOW)
	@echo "walk: synthesis"
	@$(SYNTHESIS) tools/synth.tcl $@ $(WALK_RTL_FILES) > $(WALK_FLOW)/synth.log 2>&1 \
	    || (tail -30 $(WALK_FLOW)/synth.log; exit 1)

# Find the registers whose next state changed
$(eval $(call content_stamp,walk_diff,tools/walk_diff.sh))
$(WALK_FLOW)/walk_registers.txt: $(FLOW_DIR)/synth.v $(WALK_FLOW)/synth.v $(STAMPS)/walk_diff.sha
	@bash tools/walk_diff.sh $(FLOW_DIR)/synth.v $(WALK_FLOW)/synth.v $@ $(WALK_EXPECTED)

# Cut their fan-in cones out of the new netlist
$(eval $(call content_stamp,walk_cone,flow/walk_cone.py))
$(WALK_FLOW)/walk_cone.txt: $(WALK_FLOW)/synth.v $(WALK_FLOW)/walk_registers.txt $(STAMPS)/walk_cone.sha
	@python3 flow/walk_cone.py --netlist $(WALK_FLOW)/synth.v --registers $(WALK_FLOW)/walk_registers.txt \
	    $(addprefix --lef ,$(WALK_LEFS)) --liberty $(WALK_LIBERTY) --out $@ > $(WALK_FLOW)/walk_cone.log 2>&1 \
	    || (tail -30 $(WALK_FLOW)/walk_cone.log; exit 1)
	@grep -v "leaf pin" $(WALK_FLOW)/walk_cone.log

# Change the routed database of 1.1
$(eval $(call content_stamp,walk_eco,flow/walk_eco.tcl flow/parasitics.tcl $(BACKEND_COMMON) $(FLOW_SDC)))
$(WALK_FLOW)/9_fill.odb: $(FLOW_DIR)/final.odb $(WALK_FLOW)/walk_cone.txt $(STAMPS)/walk_eco.sha
	@echo "walk: ECO stage"
	@FLOW_DIR=$(WALK_FLOW) WALK_START=$(FLOW_DIR)/final.odb WALK_CONE=$(WALK_FLOW)/walk_cone.txt \
	    $(LAYOUT) -exit flow/walk_eco.tcl > $(WALK_FLOW)/walk_eco.log 2>&1 || (tail -30 $(WALK_FLOW)/walk_eco.log; exit 1)
	@grep "^walk_eco:" $(WALK_FLOW)/walk_eco.log

# Draw the changed region
$(WALK_FLOW)/walk_region.png: $(WALK_FLOW)/9_fill.odb flow/walk_picture.tcl
	@echo "walk: picture"
	@FLOW_DIR=$(WALK_FLOW) QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads 4 -no_init flow/walk_picture.tcl \
	    > $(WALK_FLOW)/walk_picture.log 2>&1 || (tail -30 $(WALK_FLOW)/walk_picture.log; exit 1)

.PHONY: walk-synth walk-eco walk-picture
walk-synth: $(WALK_FLOW)/synth.v
walk-eco: $(WALK_FLOW)/9_fill.odb
walk-picture: $(WALK_FLOW)/walk_region.png

# Final database and netlist of the ECO, by 1.1's final stage
$(WALK_FLOW)/final.odb $(WALK_FLOW)/final.def $(WALK_FLOW)/final.v &: $(WALK_FLOW)/9_fill.odb flow/final.tcl \
    $(BACKEND_COMMON) $(FLOW_SDC)
	@echo "walk: final"
	@FLOW_DIR=$(WALK_FLOW) $(LAYOUT) -exit flow/final.tcl > $(WALK_FLOW)/10_final.log 2>&1 \
	    || (tail -30 $(WALK_FLOW)/10_final.log; exit 1)

$(WALK_FLOW)/final_openroad.odb: $(WALK_FLOW)/final.def $(STAMPS)/export.sha
	@echo "walk: export"
	@FLOW_DIR=$(WALK_FLOW) $(VIEWER) -threads 4 -exit -no_init flow/export.tcl > $(WALK_FLOW)/10_export.log 2>&1 \
	    || (tail -30 $(WALK_FLOW)/10_export.log; exit 1)

# Stream with 1.1's seal ring, then keep 1.1's fill but in the changed region
$(WALK_FLOW)/10_stream.gds: $(WALK_FLOW)/final.def $(FLOW_DIR)/sealring.gds $(STAMPS)/stream.sha
	@echo "walk: stream"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(FLOW_DIR)/sealring.gds -rd out=$@ \
	    > $(WALK_FLOW)/10_stream.log 2>&1 || (tail -30 $(WALK_FLOW)/10_stream.log; exit 1)

$(eval $(call content_stamp,eco_fill,flow/eco_fill.py))
$(WALK_FLOW)/final.gds: $(WALK_FLOW)/10_stream.gds $(FLOW_DIR)/final.gds $(WALK_FLOW)/9_fill.odb $(STAMPS)/eco_fill.sha
	@echo "walk: fill of the changed region"
	@$(KLAYOUT) -zz -r flow/eco_fill.py -rd in=$< -rd base=$(FLOW_DIR)/final.gds \
	    -rd region=$(WALK_FLOW)/walk_region.txt -rd out=$@ > $(WALK_FLOW)/10_fill.log 2>&1 \
	    || (tail -30 $(WALK_FLOW)/10_fill.log; exit 1)
	@grep "fill:" $(WALK_FLOW)/10_fill.log | tail -12

$(WALK_FLOW)/final.png: $(WALK_FLOW)/final.def flow/picture.tcl
	@echo "walk: picture"
	@STAGE=final FLOW_DIR=$(WALK_FLOW) QT_QPA_PLATFORM=offscreen $(VIEWER) -threads 4 -exit -no_init flow/picture.tcl \
	    > $(WALK_FLOW)/picture_final.log 2>&1

# Hand-off views of the ECO's layout
# The views' own rules run on the ECO's folders. Its final files are made above, so the inner make is
# told not to remake them, and the views are cleared first whenever the final database is newer.
WALK_FINAL := $(WALK_FLOW)/final.odb $(WALK_FLOW)/final.def $(WALK_FLOW)/final.v $(WALK_FLOW)/final.gds
$(WALK_DIR)/views_check.txt: $(WALK_FINAL)
	@rm -rf $(WALK_VIEWS) $@
	+@$(MAKE) --no-print-directory views FLOW_DIR=$(WALK_FLOW) VIEWS_DIR=$(WALK_VIEWS) $(addprefix -o ,$(WALK_FINAL))
	@cp $(WALK_VIEWS)/views_check.txt $@

# Sign-off of the ECO's layout, then the project's own checks of it
.PHONY: walk-gds walk-views walk-signoff-run walk-checks walk-signoff
walk-gds: $(WALK_FLOW)/final.gds $(WALK_FLOW)/final_openroad.odb $(WALK_FLOW)/final.png $(WALK_FLOW)/walk_region.png
walk-views: $(WALK_DIR)/views_check.txt

walk-signoff-run: $(WALK_FLOW)/final.gds $(WALK_FLOW)/final_openroad.odb $(FLOW_DIR)/final_openroad.odb
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(WALK_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/oatmeal_walk.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_walk.log; exit $$status

walk-checks: $(WALK_FLOW)/final.gds $(WALK_DIR)/views_check.txt
	python3 checks/floorplan_check.py --def $(WALK_FLOW)/final.def
	python3 checks/scan_shift.py --def $(WALK_FLOW)/final.def --netlist $(WALK_FLOW)/final.v --out $(WALK_CHECKS)/scan_shift_final
	XPROP_RTL=$(WALK_DIR)/rtl python3 checks/xprop.py --out $(WALK_CHECKS)/xprop/sim.log
	python3 checks/sram_slack.py --def $(WALK_FLOW)/final.def --spef $(WALK_VIEWS)/oatmeal_chip_slow.spef
	python3 checks/bonding_order.py --def $(WALK_FLOW)/final.def --gds $(WALK_FLOW)/final.gds
	python3 checks/wide_space.py --gds $(WALK_FLOW)/final.gds --out $(WALK_CHECKS)/wide_space.txt
	LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(WALK_FLOW)/final.odb \
	    --spef slow=$(WALK_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(WALK_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(WALK_CHECKS)/strobe_window
	+$(MAKE) --no-print-directory sram-table FLOW_DIR=$(WALK_FLOW) VIEWS_DIR=$(WALK_VIEWS) \
	    SRAM_TABLE_DIR=$(WALK_CHECKS)/sram_clock $(addprefix -o ,$(WALK_FINAL)) \
	    $(addprefix -o ,$(foreach corner,slow fast,$(WALK_VIEWS)/oatmeal_chip_$(corner).spef))
	@mkdir -p $(WALK_CHECKS)/hold_census
	@echo "hold census: $(WALK_FLOW)/final.odb"
	@FLOW_DIR=$(WALK_FLOW) VIEWS_DIR=$(WALK_VIEWS) CENSUS_STAGE=final CENSUS_OUT=$(WALK_CHECKS)/hold_census/hold_census.tsv \
	    $(LAYOUT) -exit flow/hold_census.tcl > $(WALK_CHECKS)/hold_census/census.log 2>&1 \
	    || { tail -20 $(WALK_CHECKS)/hold_census/census.log; exit 1; }
	@head -30 $(WALK_CHECKS)/hold_census/hold_census.summary.txt

# Release 1.2 from a clean checkout: 1.1's layout, the ECO, its views, its sign-off and the own checks
# The checksum of 1.1's GDS shows whether the start database repeats release 1.1's.
walk-signoff:
	$(MAKE) flow-gds
	@sha1sum $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
	$(MAKE) walk-sources walk-gds walk-views
	status=0; \
	$(MAKE) walk-signoff-run || status=1; \
	$(MAKE) -k walk-checks || status=1; \
	exit $$status

endif
