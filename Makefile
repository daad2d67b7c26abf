# Oatmeal-BCH build

BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/oatmeal.toml
THREADS := 4

.PHONY: all ci test units model-test bench model place early checks selftest signoff clean FORCE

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

include tools/tools.mk

# Unit tests
units: model-test
	bash tests/run_units.sh 8
	bash tests/infra_run.sh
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
early: $(FLOW_DIR)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/6_detail_place.def --out $(BUILD)/signoff/early

# Own checks of the placed design
checks: $(FLOW_DIR)/6_detail_place.odb
	python3 checks/floorplan_check.py --def $(FLOW_DIR)/6_detail_place.def
	python3 checks/xprop.py
	python3 checks/scan_shift.py --def $(FLOW_DIR)/6_detail_place.def
	python3 checks/strobe_window.py

selftest:
	bash tests/check_selftest.sh

# Continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci
	$(MAKE) model-test
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) selftest

test: ci

clean:
	rm -rf $(BUILD)/*
