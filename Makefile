# Oatmeal-BCH build

BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/oatmeal.toml
THREADS := 4

# Scripts that write under build/ take the folder from the environment
export BUILD

# Layout stage that CI ends on, and that the gate, equivalence, early sign-off and own checks read:
# global placement with the scan chains stitched
CI_STAGE := 5_scan_stitch

.PHONY: all test units model-test bench model place early checks check-floorplan check-scan check-xprop \
    check-strobe selftest signoff clean FORCE

all: place

# Content stamps
# A stamp is rewritten only when the content of its files changes, so a stage
# that depends on it reruns on a real change and never on a new date alone.
STAMPS := $(BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched sources of a release
# The patches of eco/ are applied to copies of rtl/ and tb/ under the build folder, never to the
# sources of 1.1, and a patch that does not apply exactly stops the build.
define patched_sources
$(eval $(call content_stamp,$(1)_sources,$(wildcard rtl/*.sv tb/*.sv tb/*.sh) $(3) design.json))
$(2)/sources.txt: $(STAMPS)/$(1)_sources.sha
	@echo "$(1): applying $(3)"
	@rm -rf $(2)/rtl $(2)/tb $$@
	@mkdir -p $(2)
	@cp -r rtl tb design.json $(2)/
	@for patch in $(3); do \
	    patch -d $(2) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$$$patch \
	        || { echo "$(1): $$$$patch does not apply"; rm -rf $(2)/rtl $(2)/tb; exit 1; }; \
	done
	@cd $(2) && sha1sum rtl/*.sv tb/*.sv > sources.txt
endef

# Release 1.2: the walk ECO's sources
WALK_DIR := $(BUILD)/walk
WALK_PATCHES := eco/walk_rtl.patch eco/walk_tb.patch
WALK_RTL_FILES := $(patsubst rtl/%,$(WALK_DIR)/rtl/%,$(RTL_FILES))
$(eval $(call patched_sources,walk,$(WALK_DIR),$(WALK_PATCHES)))

.PHONY: walk-sources walk-tests
walk-sources: $(WALK_DIR)/sources.txt

# Release 1.4: the edge rule's sources, two more patches applied after the walk's, and the SDR turn-round
# of the NAND bus engine
EDGE_DIR := $(BUILD)/edge
EDGE_PATCHES := $(WALK_PATCHES) eco/edge_rtl.patch eco/edge_tb.patch eco/sdr_rtl.patch
EDGE_RTL_FILES := $(patsubst rtl/%,$(EDGE_DIR)/rtl/%,$(RTL_FILES))
$(eval $(call patched_sources,edge,$(EDGE_DIR),$(EDGE_PATCHES)))

.PHONY: edge-sources edge-tests mask-selftest
edge-sources: $(EDGE_DIR)/sources.txt

# Directed edge cases on the twice-patched tracker, then its bench's edge, walk and retry runs, and the
# NAND unit testbench in NV-DDR and SDR, whose SDR run checks the turn-round
edge-tests: edge-sources
	WALK_RULE=edge bash tests/walk_run.sh $(EDGE_DIR)/rtl/thr_track.sv
	bash $(EDGE_DIR)/tb/run.sh walk_edge walk retry
	bash tests/nand_unit_run.sh $(EDGE_DIR)/rtl

# Release 1.6: the double-density part's sources, a third pair of patches after the edge rule's
DD_DIR := $(BUILD)/dd
DD_PATCHES := $(EDGE_PATCHES) eco/dd_rtl.patch eco/dd_tb.patch
DD_RTL_FILES := $(patsubst rtl/%,$(DD_DIR)/rtl/%,$(RTL_FILES))
$(eval $(call patched_sources,dd,$(DD_DIR),$(DD_PATCHES)))

.PHONY: dd-sources dd-tests
dd-sources: $(DD_DIR)/sources.txt

# Directed edge cases on the thrice-patched tracker, then the double-density runs, reset_pad and the walk
# runs of its bench. The NAND unit testbench takes the sequencer's command of the first package, so the
# SDR turn-round runs on the twice-patched sources, whose bus engine is the same file. Last, the directed
# tests of the mutant survivors on the thrice-patched sources, which hold the twice-patched ones' changes.
DD_RUNS := dd_block dd_sweep dd_bist reset_pad
dd-tests: dd-sources edge-sources
	WALK_RULE=edge bash tests/walk_run.sh $(DD_DIR)/rtl/thr_track.sv
	bash $(DD_DIR)/tb/run.sh $(DD_RUNS) walk_edge walk retry
	cmp $(EDGE_DIR)/rtl/nand_bus.sv $(DD_DIR)/rtl/nand_bus.sv
	bash tests/nand_unit_run.sh $(EDGE_DIR)/rtl
	SURVIVOR_RTL=$(DD_DIR)/rtl BUILD=$(DD_DIR) bash tests/survivor_run.sh

# The NAND unit testbench on the sources of 1.1 to 1.3, whose SDR run fails the turn-round (a listed miss)
.PHONY: nand-unit
nand-unit:
	bash tests/nand_unit_run.sh rtl

# SDR turn-round figures of nand "Bus timing" moved to the pads of 1.4.1, 1.5.1 and 1.6.1 at the slow and
# fast corners (a report: it fails only where a delay can't be found)
.PHONY: pad-turnround
pad-turnround: edge-views square-views dd-views
	python3 checks/pad_turnround.py --def $(EDGE_FLOW)/final.def --spef slow=$(EDGE_VIEWS)/oatmeal_chip_slow.spef \
	    --spef fast=$(EDGE_VIEWS)/oatmeal_chip_fast.spef --out $(EDGE_CHECKS)/pad_turnround
	$(SQUARE_SETTINGS) python3 checks/pad_turnround.py --def $(SQUARE_FLOW)/final.def \
	    --spef slow=$(SQUARE_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(SQUARE_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(SQUARE_CHECKS)/pad_turnround
	$(DD_SETTINGS) python3 checks/pad_turnround.py --def $(DD_FLOW)/final.def \
	    --spef slow=$(DD_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(DD_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(DD_CHECKS)/pad_turnround

# Self-test of the mask list on its own small layouts
mask-selftest:
	bash tests/mask_list_selftest.sh

# Directed walk tests on the patched RTL, then the patched bench's retry run, which holds the walk cases
walk-tests: walk-sources
	bash tests/walk_run.sh
	bash $(WALK_DIR)/tb/run.sh retry
	SURVIVOR_RTL=$(WALK_DIR)/rtl BUILD=$(WALK_DIR) bash tests/survivor_run.sh

include tools/tools.mk
include tools/backend.mk
include tools/walk.mk
include tools/spare.mk
include tools/edge.mk
include tools/square.mk
include tools/dd.mk
include tools/sdr.mk
include .ci/ci.mk

# Frozen exceptions of the walk ECO, rewritten from its change list
# The ECO repeats exactly, so the committed list is the one its sign-off needs; the frozen check fails
# on a removed cell that it leaves out and on a name that matches nothing.
.PHONY: walk-except
walk-except: $(WALK_FLOW)/9_fill.odb
	python3 flow/walk_except.py $(WALK_FLOW)/walk_changes.txt --out signoff/oatmeal_walk_except.toml

# Unit tests
units: model-test
	bash tests/run_units.sh 8
	bash tests/infra_run.sh
	bash tests/survivor_run.sh
	bash tests/check_selftest.sh

model-test:
	python3 -m pytest -q tests/test_model.py

# Chip testbench
bench:
	bash tb/run.sh

# Murphi models of buffer ownership and the history pipeline (outside CI)
model:
	bash model/murphi/run.sh

# Layout through detailed placement, with timing reports and pictures
place: flow-place flow-report

# Early sign-off of constraints on the placed design
early: $(FLOW_DIR)/$(CI_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/$(CI_STAGE).def --out $(BUILD)/signoff/early

# Own checks of the placed design
checks: check-floorplan check-scan check-xprop check-strobe

check-floorplan: $(FLOW_DIR)/$(CI_STAGE).odb
	python3 checks/floorplan_check.py --def $(FLOW_DIR)/$(CI_STAGE).def --before-legalization

check-scan: $(FLOW_DIR)/$(CI_STAGE).odb
	python3 checks/scan_shift.py --def $(FLOW_DIR)/$(CI_STAGE).def --out $(BUILD)/checks/scan_shift

check-xprop:
	python3 checks/xprop.py --out $(BUILD)/checks/xprop/sim.log

check-strobe:
	python3 checks/strobe_window.py

selftest:
	bash tests/check_selftest.sh

# Sign-off from the sources to the sealed, filled GDS
# The command and the project's own checks all run, and the target fails if any of them fails.
signoff:
	$(MAKE) flow-gds flow-views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

test: ci

clean:
	rm -rf $(BUILD)/*
