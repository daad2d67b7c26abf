# Tool commands of the layout back end

KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

BACKEND_COMMON := $(FLOW_COMMON) flow/scenes.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
BUFFER_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
# A part with other history banks sets HISTORY_MACRO on make's command line, and synthesis reads it
# from the environment
HISTORY_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
export HISTORY_MACRO
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $(KIT_DIR)/sg13g2_sram/lef/$(BUFFER_MACRO).lef $(KIT_DIR)/sg13g2_sram/lef/$(HISTORY_MACRO).lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
    $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
    $(KIT_DIR)/sg13g2_sram/gds/$(BUFFER_MACRO).gds $(KIT_DIR)/sg13g2_sram/gds/$(HISTORY_MACRO).gds

# Clock trees, routing, routed repair, fillers and the final database
$(eval $(call content_stamp,cts,flow/cts.tcl flow/macro_clock.tcl flow/scan_reorder.tcl $(BACKEND_COMMON) $(FLOW_SDC)))
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_detail_place.odb $(STAMPS)/cts.sha
	$(call run_stage,cts,7_cts)

$(eval $(call content_stamp,route,flow/route.tcl $(BACKEND_COMMON) $(FLOW_SDC)))
$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_cts.odb $(STAMPS)/route.sha
	$(call run_stage,route,8_route)

$(eval $(call content_stamp,eco,flow/eco.tcl flow/parasitics.tcl $(BACKEND_COMMON) $(FLOW_SDC)))
$(FLOW_DIR)/8_1_eco.odb: $(FLOW_DIR)/8_route.odb $(STAMPS)/eco.sha
	$(call run_stage,eco,8_1_eco)

$(eval $(call content_stamp,fill,flow/fill.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/9_fill.odb: $(FLOW_DIR)/8_1_eco.odb $(STAMPS)/fill.sha
	$(call run_stage,fill,9_fill)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/9_fill.odb flow/final.tcl \
    $(BACKEND_COMMON) $(FLOW_SDC)
	$(call run_stage,final,10_final)

# Database of the final layout for sign-off, written by OpenROAD itself
$(eval $(call content_stamp,export,flow/export.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/final_openroad.odb: $(FLOW_DIR)/final.def $(STAMPS)/export.sha
	@echo "flow: export"
	@$(VIEWER) -threads 4 -exit -no_init flow/export.tcl > $(FLOW_DIR)/10_export.log 2>&1 || (tail -30 $(FLOW_DIR)/10_export.log; exit 1)

# Seal ring of the die, from the kit's script
$(FLOW_DIR)/sealring.gds: $(FLOW_DIR)/final.def
	@echo "flow: seal ring"
	@size=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $<); \
	set -- $$size; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$2 -rd height=$$1 -rd output=$@ > $(FLOW_DIR)/10_sealring.log 2>&1 || (tail -30 $(FLOW_DIR)/10_sealring.log; exit 1)

# Stream the cells, pads and macros with the seal ring, then fill to the density rules
$(eval $(call content_stamp,stream,flow/gds.py))
$(FLOW_DIR)/10_stream.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/sealring.gds $(STAMPS)/stream.sha
	@echo "flow: stream"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(FLOW_DIR)/sealring.gds -rd out=$@ \
	    > $(FLOW_DIR)/10_stream.log 2>&1 || (tail -30 $(FLOW_DIR)/10_stream.log; exit 1)

$(eval $(call content_stamp,density_fill,flow/density_fill.py $(DENSITY_FILL_STAMP)))
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/10_stream.gds $(STAMPS)/density_fill.sha
	@echo "flow: density fill"
	@$(KLAYOUT) -zz -r flow/density_fill.py -rd in=$< -rd out=$@ $(DENSITY_FILL_FLAGS) > $(FLOW_DIR)/10_fill.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/10_fill.log; exit 1)
	@grep "density" $(FLOW_DIR)/10_fill.log

# Hand-off views
# Each corner's parasitics and each timing model come from a session of their own, because with several
# corners loaded the fast model takes the slow clock-to-output. The views are checked once all are written.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func bist scan_shift
LIBERTY_CORNERS := slow fast
VIEWS := $(VIEWS_DIR)/oatmeal_chip.gds $(VIEWS_DIR)/oatmeal_chip.lef $(VIEWS_DIR)/oatmeal_chip.v \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/oatmeal_chip_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(VIEWS_DIR)/oatmeal_chip_$(mode)_$(corner).lib))

# Run one session of flow/views.tcl, keeping its log
define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)"
	@$(2) FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) -exit flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	    || (tail -30 $(VIEWS_DIR)/logs/$(1).log; exit 1)
endef

$(eval $(call content_stamp,views,flow/views.tcl flow/parasitics.tcl $(FLOW_COMMON)))

$(VIEWS_DIR)/oatmeal_chip.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	@echo "views: copy $(notdir $@)"
	@cp $< $@

$(VIEWS_DIR)/oatmeal_chip.v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	@echo "views: copy $(notdir $@)"
	@cp $< $@

$(VIEWS_DIR)/oatmeal_chip.lef: $(FLOW_DIR)/final.odb $(STAMPS)/views.sha
	$(call run_view,lef,VIEW=lef)

$(VIEWS_DIR)/%.sdc: $(FLOW_SDC) $(STAMPS)/views.sha
	$(call run_view,sdc_$*,VIEW=sdc MODE=$*)

$(VIEWS_DIR)/oatmeal_chip_%.spef: $(FLOW_DIR)/final.odb $(STAMPS)/views.sha
	$(call run_view,spef_$*,VIEW=spef CORNER=$*)

define liberty_view
$(VIEWS_DIR)/oatmeal_chip_$(1)_$(2).lib: $(VIEWS_DIR)/oatmeal_chip_$(2).spef $(VIEWS_DIR)/$(1).sdc
	$$(call run_view,liberty_$(1)_$(2),VIEW=liberty MODE=$(1) CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

$(VIEWS_DIR)/views_check.txt: $(VIEWS) $(FLOW_DIR)/final.def checks/views_check.py
	@python3 checks/views_check.py --views $(VIEWS_DIR) --def $(FLOW_DIR)/final.def > $@.new 2>&1; \
	    status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

.PHONY: views
views: $(VIEWS_DIR)/views_check.txt

# Sign-off of the final layout, then the project's own checks of it
.PHONY: flow-route flow-gds flow-views signoff-run signoff-checks
flow-route: $(FLOW_DIR)/8_1_eco.odb $(FLOW_DIR)/8_1_eco.png
flow-gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_openroad.odb $(FLOW_DIR)/final.png
flow-views: views

signoff-run: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_openroad.odb
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/oatmeal.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal.log; exit $$status

# Reports of the final layout: the SRAM clock offsets by port, mode and corner, and the hold cells by group
SRAM_TABLE_DIR := $(BUILD)/checks/sram_clock
CENSUS_DIR := $(BUILD)/checks/hold_census
LAYOUT_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

.PHONY: sram-table hold-census
sram-table: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/oatmeal_chip_slow.spef $(VIEWS_DIR)/oatmeal_chip_fast.spef
	@mkdir -p $(SRAM_TABLE_DIR)
	@for mode in func bist; do for corner in slow fast; do \
	    echo "sram table: $$mode $$corner"; \
	    MODE=$$mode CORNER=$$corner LAYOUT_DB=$(FLOW_DIR)/final.odb SPEF=$(VIEWS_DIR)/oatmeal_chip_$$corner.spef \
	    TABLE_OUT=$(SRAM_TABLE_DIR)/$${mode}_$$corner.tsv $(LAYOUT) -exit doc/sram_clock_table.tcl \
	    > $(SRAM_TABLE_DIR)/$${mode}_$$corner.log 2>&1 || { tail -20 $(SRAM_TABLE_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 doc/sram_clock_table.py $(SRAM_TABLE_DIR)/func_slow.tsv $(SRAM_TABLE_DIR)/func_fast.tsv \
	    $(SRAM_TABLE_DIR)/bist_slow.tsv $(SRAM_TABLE_DIR)/bist_fast.tsv --run "commit $(LAYOUT_COMMIT)" \
	    --out $(SRAM_TABLE_DIR)/table.rst

hold-census: $(FLOW_DIR)/8_1_eco.odb $(VIEWS_DIR)/oatmeal_chip_slow.spef $(VIEWS_DIR)/oatmeal_chip_fast.spef
	@mkdir -p $(CENSUS_DIR)
	@echo "hold census: $(FLOW_DIR)/8_1_eco.odb"
	@FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) CENSUS_OUT=$(CENSUS_DIR)/hold_census.tsv $(LAYOUT) -exit \
	    flow/hold_census.tcl > $(CENSUS_DIR)/census.log 2>&1 || { tail -20 $(CENSUS_DIR)/census.log; exit 1; }
	@head -30 $(CENSUS_DIR)/hold_census.summary.txt

signoff-checks: $(FLOW_DIR)/final.gds $(VIEWS_DIR)/oatmeal_chip_slow.spef
	python3 checks/floorplan_check.py --def $(FLOW_DIR)/final.def
	python3 checks/scan_shift.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v --out $(BUILD)/checks/scan_shift_final
	python3 checks/xprop.py
	python3 checks/sram_slack.py --def $(FLOW_DIR)/final.def --spef $(VIEWS_DIR)/oatmeal_chip_slow.spef
	python3 checks/bonding_order.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds
	python3 checks/wide_space.py --gds $(FLOW_DIR)/final.gds --out $(BUILD)/checks/wide_space.txt
	LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(FLOW_DIR)/final.odb \
	    --spef slow=$(VIEWS_DIR)/oatmeal_chip_slow.spef --spef fast=$(VIEWS_DIR)/oatmeal_chip_fast.spef \
	    --out $(BUILD)/checks/strobe_window
	$(MAKE) --no-print-directory sram-table hold-census
