# Tool commands of the spare-cell layout (release 1.3)

SPARE_DIR := $(BUILD)/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_VIEWS := $(SPARE_DIR)/views
SPARE_CHECKS := $(SPARE_DIR)/checks
SPARE_REHEARSAL := $(SPARE_DIR)/rehearsal
SPARE_SIGNOFF_CONFIG := signoff/oatmeal_spare.toml
REHEARSAL_SIGNOFF_CONFIG := signoff/oatmeal_spare_rehearsal.toml

# Spare islands, placed and fixed between the power grid and global placement
$(eval $(call content_stamp,spare,flow/spare.tcl $(FLOW_COMMON)))
SPARE_START ?= 3_pdn
export SPARE_START
$(FLOW_DIR)/3_1_spare.odb: $(FLOW_DIR)/$(SPARE_START).odb $(STAMPS)/spare.sha
	$(call run_stage,spare,3_1_spare)

$(FLOW_DIR)/spare_islands.png: $(FLOW_DIR)/final.def flow/spare_picture.tcl
	@echo "flow: spare picture"
	@FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads 4 -no_init flow/spare_picture.tcl \
	    > $(FLOW_DIR)/spare_picture.log 2>&1 || (tail -30 $(FLOW_DIR)/spare_picture.log; exit 1)

# The rules below drive the layout of 1.3. The inner make runs 1.1's rules in the folder of 1.3, on the
# patched RTL, with stamps of its own and global placement starting from the spare stage.
ifneq ($(FLOW_DIR),$(SPARE_FLOW))

SPARE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SPARE_FLOW) STAMPS=$(SPARE_DIR)/stamps \
    VIEWS_DIR=$(SPARE_VIEWS) PLACE_START=3_1_spare RTL_FILES="$(WALK_RTL_FILES)"

.PHONY: spare-layout spare-views spare-rehearsal spare-signoff-run spare-rehearsal-signoff spare-checks \
    spare-selftest spare-signoff
spare-layout: walk-sources
	+@$(SPARE_MAKE) flow-gds $(SPARE_FLOW)/spare_islands.png

spare-views: spare-layout
	+@$(SPARE_MAKE) views

# Rehearse a metal-only change on a copy of the final database, then stream it for sign-off
SPARE_REHEARSAL_FINAL := $(SPARE_REHEARSAL)/final.odb $(SPARE_REHEARSAL)/final.def $(SPARE_REHEARSAL)/final.v
$(SPARE_REHEARSAL_FINAL) &: $(SPARE_FLOW)/final.odb flow/spare_rehearsal.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	@mkdir -p $(SPARE_REHEARSAL)
	@echo "spare: rehearsal"
	@FLOW_DIR=$(SPARE_REHEARSAL) REHEARSAL_START=$(SPARE_FLOW)/final.odb $(LAYOUT) -exit flow/spare_rehearsal.tcl \
	    > $(SPARE_REHEARSAL)/rehearsal.log 2>&1 || (tail -30 $(SPARE_REHEARSAL)/rehearsal.log; exit 1)
	@grep "^rehearsal:" $(SPARE_REHEARSAL)/rehearsal.log

$(SPARE_REHEARSAL)/final_openroad.odb: $(SPARE_REHEARSAL)/final.def $(STAMPS)/export.sha
	@echo "spare: rehearsal export"
	@FLOW_DIR=$(SPARE_REHEARSAL) $(VIEWER) -threads 4 -exit -no_init flow/export.tcl \
	    > $(SPARE_REHEARSAL)/10_export.log 2>&1 || (tail -30 $(SPARE_REHEARSAL)/10_export.log; exit 1)

$(SPARE_REHEARSAL)/final.gds: $(SPARE_REHEARSAL)/final.def $(SPARE_FLOW)/sealring.gds $(STAMPS)/stream.sha
	@echo "spare: rehearsal stream"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(SPARE_FLOW)/sealring.gds -rd out=$@ \
	    > $(SPARE_REHEARSAL)/10_stream.log 2>&1 || (tail -30 $(SPARE_REHEARSAL)/10_stream.log; exit 1)

spare-rehearsal: $(SPARE_REHEARSAL)/final_openroad.odb $(SPARE_REHEARSAL)/final.gds

spare-rehearsal-signoff: spare-rehearsal
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(REHEARSAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,equiv \
	    --out $(BUILD)/signoff/oatmeal_spare_rehearsal > $(BUILD)/signoff/oatmeal_spare_rehearsal.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_spare_rehearsal.log; exit $$status

# Sign-off of 1.3 against release 1.2's package
spare-signoff-run: spare-layout
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/oatmeal_spare.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_spare.log; exit $$status

# The project's own checks of 1.3's layout, the spare check and its self-test on it among them
SPARE_FINAL := $(SPARE_FLOW)/final.odb $(SPARE_FLOW)/final.def $(SPARE_FLOW)/final.v $(SPARE_FLOW)/final.gds
spare-checks: spare-views
	python3 checks/spare_check.py --def $(SPARE_FLOW)/final.def --out $(SPARE_CHECKS)/islands.tsv
	BUILD=$(SPARE_DIR) bash tests/spare_selftest.sh $(SPARE_FLOW)/final.def
	python3 checks/floorplan_check.py --def $(SPARE_FLOW)/final.def
	python3 checks/scan_shift.py --def $(SPARE_FLOW)/final.def --netlist $(SPARE_FLOW)/final.v \
	    --out $(SPARE_CHECKS)/scan_shift_final
	XPROP_RTL=$(WALK_DIR)/rtl python3 checks/xprop.py --out $(SPARE_CHECKS)/xprop/sim.log
	python3 checks/sram_slack.py --def $(SPARE_FLOW)/final.def --spef $(SPARE_VIEWS)/oatmeal_chip_slow.spef
	python3 checks/bonding_order.py --def $(SPARE_FLOW)/final.def --gds $(SPARE_FLOW)/final.gds
	python3 checks/wide_space.py --gds $(SPARE_FLOW)/final.gds --out $(SPARE_CHECKS)/wide_space.txt
	LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(SPARE_FLOW)/final.odb \
	    --spef slow=$(SPARE_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(SPARE_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(SPARE_CHECKS)/strobe_window
	bash tools/walk_gatesim.sh $(SPARE_FLOW)/synth.v $(SPARE_CHECKS)/walk_gatesim_synth
	bash tools/walk_gatesim.sh $(SPARE_FLOW)/final.v $(SPARE_CHECKS)/walk_gatesim_final
	+$(SPARE_MAKE) sram-table hold-census SRAM_TABLE_DIR=$(SPARE_CHECKS)/sram_clock CENSUS_DIR=$(SPARE_CHECKS)/hold_census

# Self-test of the spare check on its small layouts, without a layout of the chip
spare-selftest:
	bash tests/spare_selftest.sh

# Release 1.3 from a clean checkout: 1.1 and 1.2 for the package that 1.3 keeps, 1.3's layout and views,
# the rehearsal and its sign-off, 1.3's sign-off and the own checks
spare-signoff:
	+$(MAKE) -j 2 walk-gds spare-layout
	@sha1sum $(FLOW_DIR)/final.def $(WALK_FLOW)/final.def $(SPARE_FLOW)/final.def
	+$(MAKE) spare-views spare-rehearsal
	status=0; \
	$(MAKE) spare-rehearsal-signoff || status=1; \
	$(MAKE) spare-signoff-run || status=1; \
	$(MAKE) -k spare-checks || status=1; \
	exit $$status

endif
