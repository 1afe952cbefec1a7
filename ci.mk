SIGNOFF ?= signoff
FLOORPLAN_CHECKER ?= openroad
CI_DIR := $(BUILD)/ci
CI_PLACED := $(BUILD)/mti_tile/5_1_global_place.def

CI_STEPS := function-mti_tile function-mti_top place-mti_tile equiv-mti_tile \
  early-mti_tile early-mti_top floorplan-mti_tile floorplan-mti_top throughput num-tiles

# every step runs so that one failure hides none of the rest. a step that could not run counts as failed.
# two steps run side by side, so that the top's mutants overlap the tile's flow.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 --output-sync=target $(addprefix ci-,$(CI_STEPS)) || true
	@passed=$$(ls $(CI_DIR)/*.passed 2>/dev/null | wc -l); \
	  failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  for step in $(CI_STEPS); do \
	    test -e $(CI_DIR)/$$step.passed && echo "ci: $$step passed" || echo "ci: $$step FAILED"; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# sources, lock and testbench, coverage since the RTL freeze, and mutants for each level whose bench passes
CI_FUNCTION_mti_tile := lock,design,bench,coverage,mutants
CI_FUNCTION_mti_top := lock,design,bench,coverage,mutants
define ci_function
ci-function-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(THREADS) --only $$(CI_FUNCTION_$(1)) --out $$(CI_DIR)/$(1)_function
	@touch $$(CI_DIR)/function-$(1).passed
endef
$(foreach level,mti_tile mti_top,$(eval $(call ci_function,$(level))))

# the top elaborates with 16 tiles alone
ci-num-tiles:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-num-tiles
	@touch $(CI_DIR)/num-tiles.passed

# tile tests and cached leaf latency on the RTL in the simulator
ci-throughput:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-throughput
	@touch $(CI_DIR)/throughput.passed

# tile through global placement, then its netlist against the RTL
ci-place-mti_tile: ci-place
	@test -s $(CI_PLACED)
	@touch $(CI_DIR)/place-mti_tile.passed

# the equivalence job reads the netlist that the placement step writes, so it starts only after it
ci-equiv-mti_tile: ci-place-mti_tile
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ci-equivalence
	@touch $(CI_DIR)/equiv-mti_tile.passed

# constraints and taps before routing: the placed tile, the synthesized top
ci-early-mti_tile: ci-place-mti_tile
	$(SIGNOFF) run signoff/mti_tile.toml -j $(THREADS) --early $(CI_PLACED) --out $(CI_DIR)/mti_tile_early
	@touch $(CI_DIR)/early-mti_tile.passed

ci-early-mti_top: $(BUILD)/mti_top/synth.v
	$(SIGNOFF) run signoff/mti_top.toml -j $(THREADS) --early $< --out $(CI_DIR)/mti_top_early
	@touch $(CI_DIR)/early-mti_top.passed

# floorplan and scan targets: the placed tile, and the top up to scan insertion
define ci_floorplan
ci-floorplan-$(1): $(2)
	LEVEL=$(1) DEF=$(3) SCAN=$(4) PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_DIR=$$(FLOW_DIR) BLOCK_VIEW_DIR=$$(BLOCK_VIEW_DIR) \
	  $$(FLOORPLAN_CHECKER) -threads $$(THREADS) -no_splash -exit $$(FLOW_DIR)/check_floorplan.tcl \
	  > $$(CI_DIR)/floorplan-$(1).log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|OPEN|floorplan)' $$(CI_DIR)/floorplan-$(1).log || tail -5 $$(CI_DIR)/floorplan-$(1).log; \
	  exit $$$$status
	@touch $$(CI_DIR)/floorplan-$(1).passed
endef
$(eval $(call ci_floorplan,mti_tile,ci-place-mti_tile,$(CI_PLACED),stitched))
$(eval $(call ci_floorplan,mti_top,$(BUILD)/mti_top/4_scan.odb,$(BUILD)/mti_top/4_scan.def,unstitched))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
