# Continuous integration

CI_LOGS := $(BUILD)/ci
CI_SIGNOFF_JOBS := 8

# Lanes
# The sign-off checks of the RTL take longest, so they run in a lane of their own on 8 threads. The
# other steps run one after another in a second lane, none on more than 4 threads, so that CI holds
# about 12 threads in all. Release 1.4's directed edge cases and its bench's walk runs (make edge-tests)
# left CI with release 1.6, because the double-density step runs the same cases and runs on the
# thrice-patched sources, which hold 1.4's; make edge-signoff and make square-signoff still run them.
ci_lane_signoff := signoff walk_signoff spare_signoff edge_signoff square_signoff dd_signoff dd dd_floorplan
ci_lane_main := flow gate equiv early floorplan scan model units walk xprop strobe selftest spare_selftest \
    mask_selftest square_floorplan
CI_STEPS := walk_sources edge_sources dd_sources $(ci_lane_signoff) $(ci_lane_main)

# Make target of each step, where it has another name
ci_target_signoff := ci-signoff
ci_target_walk_sources := walk-sources
ci_target_walk_signoff := ci-signoff-walk
ci_target_spare_signoff := ci-signoff-spare
ci_target_spare_selftest := spare-selftest
ci_target_edge_sources := edge-sources
ci_target_edge_signoff := ci-signoff-edge
ci_target_mask_selftest := mask-selftest
ci_target_square_signoff := ci-signoff-square
ci_target_square_floorplan := square-ci
ci_target_dd_sources := dd-sources
ci_target_dd_signoff := ci-signoff-dd
ci_target_dd := dd-tests
ci_target_dd_floorplan := dd-ci
ci_target_walk := walk-tests
ci_target_flow := $(FLOW_DIR)/$(CI_STAGE).odb
ci_target_floorplan := check-floorplan
ci_target_scan := check-scan
ci_target_model := model-test
ci_target_units := ci-units
ci_target_xprop := check-xprop
ci_target_strobe := check-strobe

# Steps that need another step's result, and so can't run when it fails
# The patched sources of release 1.2 are made once, ahead of both lanes, which read them side by side.
ci_needs_flow := gate equiv early floorplan scan
ci_needs_walk_sources := walk_signoff spare_signoff walk
ci_needs_edge_sources := edge_signoff square_floorplan
ci_needs_dd_sources := dd_signoff dd dd_floorplan
ci_needed = $(if $(filter $(1),$(ci_needs_flow)),flow,$(if $(filter $(1),$(ci_needs_walk_sources)),walk_sources,$(if \
    $(filter $(1),$(ci_needs_edge_sources)),edge_sources,$(if $(filter $(1),$(ci_needs_dd_sources)),dd_sources,-))))

.PHONY: ci ci-signoff ci-signoff-walk ci-signoff-spare ci-signoff-edge ci-signoff-square ci-signoff-dd ci-units

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps in two lanes, logs in $(CI_LOGS)"
	+@start=$$(date +%s); \
	.ci/step $(CI_LOGS) walk_sources - $(MAKE) --no-print-directory walk-sources; \
	.ci/step $(CI_LOGS) edge_sources - $(MAKE) --no-print-directory edge-sources; \
	.ci/step $(CI_LOGS) dd_sources - $(MAKE) --no-print-directory dd-sources; \
	$(MAKE) --no-print-directory -j 2 ci-lane-signoff ci-lane-main; \
	.ci/summary $(CI_LOGS) $$(($$(date +%s) - start)) $(CI_STEPS)

# Run the steps of a lane in order
ci-lane-%:
	+@$(foreach step,$(ci_lane_$*),.ci/step $(CI_LOGS) $(step) $(call ci_needed,$(step)) \
	    $(MAKE) --no-print-directory $(or $(ci_target_$(step)),$(step));)

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# Release 1.2's patched RTL and bench
ci-signoff-walk:
	signoff run signoff/oatmeal_walk.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_walk

# Release 1.3's configuration, on the same patched RTL and bench
ci-signoff-spare:
	signoff run signoff/oatmeal_spare.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_spare

# Release 1.4's twice-patched RTL and bench
ci-signoff-edge:
	signoff run signoff/oatmeal_edge.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_edge

# Release 1.5's configuration: its own limits, on 1.4's RTL and bench, which the step above signs
ci-signoff-square:
	signoff run signoff/oatmeal_square.toml -j $(CI_SIGNOFF_JOBS) --only lock --out $(BUILD)/signoff/ci_square

# Release 1.6's thrice-patched RTL and bench, with its own limits
ci-signoff-dd:
	signoff run signoff/oatmeal_dd.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_dd

ci-units:
	bash tests/run_units.sh 8
	bash tests/survivor_run.sh
