# Tool commands of the square part (release 1.5)

SQUARE_DIR := $(BUILD)/square
SQUARE_FLOW := $(SQUARE_DIR)/flow
SQUARE_VIEWS := $(SQUARE_DIR)/views
SQUARE_CHECKS := $(SQUARE_DIR)/checks
SQUARE_SIGNOFF_CONFIG := signoff/oatmeal_square.toml

# Write group, fixed at the DQS pad between the power grid and the spare islands
$(eval $(call content_stamp,write_group,flow/write_group.tcl flow/write_group.tsv $(FLOW_COMMON)))
$(FLOW_DIR)/3_0_write_group.odb: $(FLOW_DIR)/3_pdn.odb $(STAMPS)/write_group.sha
	$(call run_stage,write_group,3_0_write_group)

# The rules below drive the square part's layout. The inner make runs the first part's rules in the
# square part's folder on the twice-patched RTL, with the square package's pad table and sizes.
ifneq ($(FLOW_DIR),$(SQUARE_FLOW))

SQUARE_MAKE = PACKAGE=square $(MAKE) --no-print-directory PACKAGE=square FLOW_DIR=$(SQUARE_FLOW) \
    DENSITY_FILL_FLAGS="-rd strip_layers=Metal2,Metal3" DENSITY_FILL_STAMP=flow/package_square.tcl \
    STAMPS=$(SQUARE_DIR)/stamps VIEWS_DIR=$(SQUARE_VIEWS) SPARE_START=3_0_write_group PLACE_START=3_1_spare \
    RTL_FILES="$(EDGE_RTL_FILES)"

.PHONY: square-floorplan square-place square-route square-layout square-layout-only edge-rebuild square-views square-signoff-run square-checks \
    square-signoff
square-floorplan: edge-sources
	+@$(SQUARE_MAKE) $(SQUARE_FLOW)/3_1_spare.odb $(SQUARE_FLOW)/3_1_spare.png

square-place: edge-sources
	+@$(SQUARE_MAKE) flow-place flow-report

square-route: edge-sources
	+@$(SQUARE_MAKE) flow-route

square-layout: edge-sources
	+@$(SQUARE_MAKE) flow-gds $(SQUARE_FLOW)/spare_islands.png

# The same without the sources' stamps, for a make that runs beside another on the top folder's stamps
square-layout-only:
	+@$(SQUARE_MAKE) flow-gds $(SQUARE_FLOW)/spare_islands.png

# Release 1.4's final layout, rebuilt from 1.3's
edge-rebuild:
	+$(MAKE) spare-layout
	+$(MAKE) edge-gds

square-views: square-layout
	+@$(SQUARE_MAKE) views

# Sign-off of the square part
square-signoff-run: square-layout
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SQUARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/oatmeal_square.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_square.log; exit $$status

# Power and static IR drop at the slow and fast corners, each in a partial run of its own, beside the
# whole sign-off run
.PHONY: square-ir
square-ir: square-layout
	@mkdir -p $(BUILD)/signoff
	@for corner in slow fast; do \
	    $(SIGNOFF) run signoff/oatmeal_square_ir_$$corner.toml -j $(SIGNOFF_JOBS) --only power,ir \
	        --out $(BUILD)/signoff/oatmeal_square_ir_$$corner > $(BUILD)/signoff/oatmeal_square_ir_$$corner.log 2>&1; \
	    status=$$?; grep "drop/\|^SIGNOFF" $(BUILD)/signoff/oatmeal_square_ir_$$corner.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# The project's own checks of the square part's layout
SQUARE_SETTINGS := PACKAGE=square
square-checks: square-views
	python3 checks/spare_check.py --def $(SQUARE_FLOW)/final.def --out $(SQUARE_CHECKS)/islands.tsv
	$(SQUARE_SETTINGS) python3 checks/floorplan_check.py --def $(SQUARE_FLOW)/final.def \
	    --limits signoff/oatmeal_square.limits.toml --write-group flow/write_group.tsv
	python3 checks/bonding_order.py --part square --def $(SQUARE_FLOW)/final.def --gds $(SQUARE_FLOW)/final.gds
	python3 checks/wide_space.py --gds $(SQUARE_FLOW)/final.gds --out $(SQUARE_CHECKS)/wide_space.txt
	python3 checks/scan_shift.py --def $(SQUARE_FLOW)/final.def --netlist $(SQUARE_FLOW)/final.v \
	    --out $(SQUARE_CHECKS)/scan_shift_final
	python3 checks/sram_slack.py --def $(SQUARE_FLOW)/final.def --spef $(SQUARE_VIEWS)/oatmeal_chip_slow.spef
	LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(SQUARE_FLOW)/final.odb \
	    --spef slow=$(SQUARE_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(SQUARE_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(SQUARE_CHECKS)/strobe_window
	+$(MAKE) --no-print-directory edge-tests
	WALK_SOURCES=$(EDGE_DIR) bash tools/walk_gatesim.sh $(SQUARE_FLOW)/synth.v $(SQUARE_CHECKS)/walk_gatesim_synth
	WALK_SOURCES=$(EDGE_DIR) bash tools/walk_gatesim.sh $(SQUARE_FLOW)/final.v $(SQUARE_CHECKS)/walk_gatesim_final
	+$(SQUARE_MAKE) sram-table hold-census SRAM_TABLE_DIR=$(SQUARE_CHECKS)/sram_clock \
	    CENSUS_DIR=$(SQUARE_CHECKS)/hold_census
	@mkdir -p $(SQUARE_CHECKS)
	LAYOUT_DB=$(SQUARE_FLOW)/final.odb SPEF=$(SQUARE_VIEWS)/oatmeal_chip_slow.spef $(LAYOUT) -exit \
	    checks/retry_slack.tcl > $(SQUARE_CHECKS)/retry_slack.log 2>&1 || { tail -20 $(SQUARE_CHECKS)/retry_slack.log; exit 1; }
	@grep "^retry slack:" $(SQUARE_CHECKS)/retry_slack.log

# Square floorplan through the spare islands, with its pad ring and write group checked, for CI
.PHONY: square-ci
square-ci: edge-sources
	+@$(SQUARE_MAKE) $(SQUARE_FLOW)/3_1_spare.odb
	$(SQUARE_SETTINGS) python3 checks/floorplan_check.py --def $(SQUARE_FLOW)/3_1_spare.def \
	    --write-group flow/write_group.tsv --write-group-only
	python3 checks/bonding_order.py --part square --def $(SQUARE_FLOW)/3_1_spare.def

# The square part from a clean checkout: its layout beside the first part's ECO, whose final DEF's checksum
# is printed, then the square part's views, sign-off and own checks (release 1.5 at c798044, 1.5.1 from
# the SDR turn-round on)
square-signoff:
	+$(MAKE) walk-sources edge-sources
	+$(MAKE) -j 2 edge-rebuild square-layout-only
	@sha1sum $(EDGE_FLOW)/final.def $(SQUARE_FLOW)/final.def $(SQUARE_FLOW)/final.gds
	+$(MAKE) square-views
	status=0; \
	$(MAKE) -j 2 square-signoff-run square-ir || status=1; \
	$(MAKE) -k square-checks || status=1; \
	exit $$status

endif
