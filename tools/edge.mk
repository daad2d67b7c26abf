# Tool commands of the edge ECO (release 1.4)

EDGE_FLOW := $(EDGE_DIR)/flow
EDGE_VIEWS := $(EDGE_DIR)/views
EDGE_CHECKS := $(EDGE_DIR)/checks
EDGE_SIGNOFF_CONFIG := signoff/oatmeal_edge.toml
EDGE_LEFS := $(WALK_LEFS)
EDGE_LIBERTY := $(WALK_LIBERTY)

# The rules below make the ECO's files. The inner make that builds the ECO's views and reports runs
# with FLOW_DIR set to the ECO's folder, where the 1.1 rules of the same files would clash with them.
ifneq ($(FLOW_DIR),$(EDGE_FLOW))

# Synthesize the twice-patched RTL with the synthesis script of 1.1
$(eval $(call content_stamp,edge_synth,$(EDGE_RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
$(STAMPS)/edge_synth.sha: $(EDGE_DIR)/sources.txt
$(EDGE_FLOW)/synth.v: $(STAMPS)/edge_synth.sha
	@mkdir -p $(EDGE_FLOW)
	@echo "edge: synthesis"
	@$(SYNTHESIS) tools/synth.tcl $@ $(EDGE_RTL_FILES) > $(EDGE_FLOW)/synth.log 2>&1 \
	    || (tail -30 $(EDGE_FLOW)/synth.log; exit 1)

# Check the netlist change on 1.3's routed netlist against the synthesized 1.4.1 RTL, register by register,
# in the tracker and the NAND bus engine
EDGE_REGISTERS := u_core\.(u_track|u_seq\.u_bus)\.
$(eval $(call content_stamp,edge_gates,eco/edge_gates.txt flow/edge_points.py flow/walk_cone.py))
$(EDGE_FLOW)/edge_points.txt: $(SPARE_FLOW)/final.v $(EDGE_FLOW)/synth.v $(STAMPS)/edge_gates.sha
	@echo "edge: netlist change against the synthesized RTL"
	@python3 flow/edge_points.py --netlist $(SPARE_FLOW)/final.v --compare $(EDGE_FLOW)/synth.v \
	    --registers '$(EDGE_REGISTERS)' --liberty $(EDGE_LIBERTY) $(addprefix --lef ,$(EDGE_LEFS)) > $(EDGE_FLOW)/edge_points_start.txt 2>&1; \
	    tail -1 $(EDGE_FLOW)/edge_points_start.txt
	@python3 flow/edge_points.py --netlist $(SPARE_FLOW)/final.v --patch eco/edge_gates.txt \
	    --compare $(EDGE_FLOW)/synth.v --registers '$(EDGE_REGISTERS)' --liberty $(EDGE_LIBERTY) $(addprefix --lef ,$(EDGE_LEFS)) > $@.new 2>&1 \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# Bind the gates to spares of 1.3's final layout
$(eval $(call content_stamp,edge_bind,eco/edge_gates.txt flow/edge_bind.py))
$(EDGE_FLOW)/edge_binding.txt: $(SPARE_FLOW)/final.def $(EDGE_FLOW)/edge_points.txt $(STAMPS)/edge_bind.sha
	@python3 flow/edge_bind.py --def $(SPARE_FLOW)/final.def --gates eco/edge_gates.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $@ --table $(EDGE_FLOW)/edge_spares.inc

# Change a copy of 1.3's final database
$(eval $(call content_stamp,edge_eco,flow/edge_eco.tcl flow/parasitics.tcl $(BACKEND_COMMON) $(FLOW_SDC)))
$(EDGE_FLOW)/9_fill.odb: $(SPARE_FLOW)/final.odb $(EDGE_FLOW)/edge_binding.txt $(STAMPS)/edge_eco.sha
	@echo "edge: ECO stage"
	@FLOW_DIR=$(EDGE_FLOW) EDGE_START=$(SPARE_FLOW)/final.odb EDGE_GATES=eco/edge_gates.txt \
	    EDGE_BINDING=$(EDGE_FLOW)/edge_binding.txt $(LAYOUT) -exit flow/edge_eco.tcl > $(EDGE_FLOW)/edge_eco.log 2>&1 \
	    || (tail -30 $(EDGE_FLOW)/edge_eco.log; exit 1)
	@grep "^edge_eco:" $(EDGE_FLOW)/edge_eco.log

# Final database and netlist, by 1.1's final stage
$(EDGE_FLOW)/final.odb $(EDGE_FLOW)/final.def $(EDGE_FLOW)/final.v &: $(EDGE_FLOW)/9_fill.odb flow/final.tcl \
    $(BACKEND_COMMON) $(FLOW_SDC)
	@echo "edge: final"
	@FLOW_DIR=$(EDGE_FLOW) $(LAYOUT) -exit flow/final.tcl > $(EDGE_FLOW)/10_final.log 2>&1 \
	    || (tail -30 $(EDGE_FLOW)/10_final.log; exit 1)

$(EDGE_FLOW)/final_openroad.odb: $(EDGE_FLOW)/final.def $(STAMPS)/export.sha
	@echo "edge: export"
	@FLOW_DIR=$(EDGE_FLOW) $(VIEWER) -threads 4 -exit -no_init flow/export.tcl > $(EDGE_FLOW)/10_export.log 2>&1 \
	    || (tail -30 $(EDGE_FLOW)/10_export.log; exit 1)

# Stream with 1.3's seal ring, then keep 1.3's fill but on the metals of the changed region
$(EDGE_FLOW)/10_stream.gds: $(EDGE_FLOW)/final.def $(SPARE_FLOW)/sealring.gds $(STAMPS)/stream.sha
	@echo "edge: stream"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(SPARE_FLOW)/sealring.gds -rd out=$@ \
	    > $(EDGE_FLOW)/10_stream.log 2>&1 || (tail -30 $(EDGE_FLOW)/10_stream.log; exit 1)

$(EDGE_FLOW)/final.gds: $(EDGE_FLOW)/10_stream.gds $(SPARE_FLOW)/final.gds $(EDGE_FLOW)/9_fill.odb $(STAMPS)/eco_fill.sha
	@echo "edge: fill of the changed region"
	@$(KLAYOUT) -zz -r flow/eco_fill.py -rd in=$< -rd base=$(SPARE_FLOW)/final.gds \
	    -rd region=$(EDGE_FLOW)/edge_region.txt -rd out=$@ > $(EDGE_FLOW)/10_fill.log 2>&1 \
	    || (tail -30 $(EDGE_FLOW)/10_fill.log; exit 1)
	@grep "fill:" $(EDGE_FLOW)/10_fill.log | tail -12

# Masks that 1.4 changes against 1.3
$(EDGE_FLOW)/mask_list.tsv: $(EDGE_FLOW)/final.gds $(SPARE_FLOW)/final.gds checks/mask_list.py
	@echo "edge: mask list"
	@$(PYTHON_EXE) checks/mask_list.py --base $(SPARE_FLOW)/final.gds --new $(EDGE_FLOW)/final.gds --out $@.new \
	    > $(EDGE_FLOW)/mask_list.log 2>&1 || { tail -30 $(EDGE_FLOW)/mask_list.log; exit 1; }
	@mv $@.new $@
	@grep -v "^mask list: reading\|progress" $(EDGE_FLOW)/mask_list.log | tail -25

# Draw the changed region
$(EDGE_FLOW)/edge_region.png: $(EDGE_FLOW)/9_fill.odb flow/edge_picture.tcl
	@echo "edge: picture"
	@FLOW_DIR=$(EDGE_FLOW) QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads 4 -no_init flow/edge_picture.tcl \
	    > $(EDGE_FLOW)/edge_picture.log 2>&1 || (tail -30 $(EDGE_FLOW)/edge_picture.log; exit 1)
	@test -s $@ || { echo "edge: no picture written"; exit 1; }

# Hand-off views of the ECO's layout
EDGE_FINAL := $(EDGE_FLOW)/final.odb $(EDGE_FLOW)/final.def $(EDGE_FLOW)/final.v $(EDGE_FLOW)/final.gds
$(EDGE_DIR)/views_check.txt: $(EDGE_FINAL)
	@rm -rf $(EDGE_VIEWS) $@
	+@$(MAKE) --no-print-directory views FLOW_DIR=$(EDGE_FLOW) VIEWS_DIR=$(EDGE_VIEWS) $(addprefix -o ,$(EDGE_FINAL))
	@cp $(EDGE_VIEWS)/views_check.txt $@

.PHONY: edge-synth edge-eco edge-gds edge-views edge-signoff-run edge-checks edge-signoff
edge-synth: $(EDGE_FLOW)/synth.v
edge-eco: $(EDGE_FLOW)/9_fill.odb
edge-gds: $(EDGE_FLOW)/final.gds $(EDGE_FLOW)/final_openroad.odb $(EDGE_FLOW)/mask_list.tsv $(EDGE_FLOW)/edge_region.png
edge-views: $(EDGE_DIR)/views_check.txt

# Sign-off of 1.4 against release 1.3's final database
edge-signoff-run: edge-gds $(SPARE_FLOW)/final_openroad.odb
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(EDGE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/oatmeal_edge.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_edge.log; exit $$status

# The project's own checks of 1.4's layout
edge-checks: edge-gds edge-views
	python3 checks/spare_check.py --def $(EDGE_FLOW)/final.def --used $(EDGE_FLOW)/edge_changes.txt \
	    --out $(EDGE_CHECKS)/islands.tsv
	python3 checks/floorplan_check.py --def $(EDGE_FLOW)/final.def
	python3 checks/scan_shift.py --def $(EDGE_FLOW)/final.def --netlist $(EDGE_FLOW)/final.v \
	    --out $(EDGE_CHECKS)/scan_shift_final
	XPROP_RTL=$(EDGE_DIR)/rtl python3 checks/xprop.py --out $(EDGE_CHECKS)/xprop/sim.log
	python3 checks/sram_slack.py --def $(EDGE_FLOW)/final.def --spef $(EDGE_VIEWS)/oatmeal_chip_slow.spef
	python3 checks/bonding_order.py --def $(EDGE_FLOW)/final.def --gds $(EDGE_FLOW)/final.gds
	python3 checks/wide_space.py --gds $(EDGE_FLOW)/final.gds --out $(EDGE_CHECKS)/wide_space.txt
	LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(EDGE_FLOW)/final.odb \
	    --spef slow=$(EDGE_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(EDGE_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(EDGE_CHECKS)/strobe_window
	+$(MAKE) --no-print-directory edge-tests
	WALK_SOURCES=$(EDGE_DIR) bash tools/walk_gatesim.sh $(EDGE_FLOW)/synth.v $(EDGE_CHECKS)/walk_gatesim_synth
	WALK_SOURCES=$(EDGE_DIR) bash tools/walk_gatesim.sh $(EDGE_FLOW)/final.v $(EDGE_CHECKS)/walk_gatesim_final
	+$(MAKE) --no-print-directory sram-table FLOW_DIR=$(EDGE_FLOW) VIEWS_DIR=$(EDGE_VIEWS) \
	    SRAM_TABLE_DIR=$(EDGE_CHECKS)/sram_clock $(addprefix -o ,$(EDGE_FINAL)) \
	    $(addprefix -o ,$(foreach corner,slow fast,$(EDGE_VIEWS)/oatmeal_chip_$(corner).spef))
	@mkdir -p $(EDGE_CHECKS)/hold_census
	@echo "hold census: $(EDGE_FLOW)/final.odb"
	@FLOW_DIR=$(EDGE_FLOW) VIEWS_DIR=$(EDGE_VIEWS) CENSUS_STAGE=final CENSUS_OUT=$(EDGE_CHECKS)/hold_census/hold_census.tsv \
	    $(LAYOUT) -exit flow/hold_census.tcl > $(EDGE_CHECKS)/hold_census/census.log 2>&1 \
	    || { tail -20 $(EDGE_CHECKS)/hold_census/census.log; exit 1; }
	@head -30 $(EDGE_CHECKS)/hold_census/hold_census.summary.txt

# Read the write strobe's route in 1.2's and 1.3's final databases
.PHONY: strobe-route
strobe-route: $(WALK_FLOW)/final.odb $(SPARE_FLOW)/final.odb
	@mkdir -p $(EDGE_CHECKS)
	FLOW_DIR=$(WALK_FLOW) COMPARE_DEF=$(SPARE_FLOW)/final.def $(LAYOUT) -exit checks/strobe_route.tcl \
	    > $(EDGE_CHECKS)/strobe_route_1_2.txt 2>&1 || { tail -20 $(EDGE_CHECKS)/strobe_route_1_2.txt; exit 1; }
	FLOW_DIR=$(SPARE_FLOW) COMPARE_DEF=$(WALK_FLOW)/final.def $(LAYOUT) -exit checks/strobe_route.tcl \
	    > $(EDGE_CHECKS)/strobe_route_1_3.txt 2>&1 || { tail -20 $(EDGE_CHECKS)/strobe_route_1_3.txt; exit 1; }
	@grep "^strobe_route:" $(EDGE_CHECKS)/strobe_route_1_2.txt $(EDGE_CHECKS)/strobe_route_1_3.txt | head -40

# Release 1.4 from a clean checkout: 1.3's layout, the ECO, its views, the mask list, sign-off of 1.4 and
# the own checks
edge-signoff:
	+$(MAKE) spare-layout
	@sha1sum $(SPARE_FLOW)/final.def $(SPARE_FLOW)/final.gds
	+$(MAKE) edge-sources edge-gds edge-views
	status=0; \
	$(MAKE) edge-signoff-run || status=1; \
	$(MAKE) -k edge-checks || status=1; \
	exit $$status

endif
