# Oatmeal-BCH build

BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/oatmeal.toml
THREADS := 4

.PHONY: all ci ci-signoff ci-units test units model-test bench model place early checks selftest signoff clean FORCE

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
include tools/backend.mk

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

# Sign-off from the sources to the sealed, filled GDS
# The command and the project's own checks all run, and the target fails if any of them fails.
signoff:
	$(MAKE) flow-gds flow-views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

# Continuous integration
# Each step stops the run on failure; the last line counts the steps.
CI_STEPS := ci-signoff model-test ci-units place gate equiv early checks selftest

ci:
	@for step in $(CI_STEPS); do echo "ci: $$step"; $(MAKE) --no-print-directory $$step || exit 1; done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-units:
	bash tests/run_units.sh 8

test: ci

clean:
	rm -rf $(BUILD)/*
