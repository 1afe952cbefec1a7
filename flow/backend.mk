# clock tree to GDS, for the levels that have settings for it
BACKEND_LEVELS := mti_tile
FINAL_VIEW_DIR := $(BUILD)/mti_tile/final_views
KLAYOUT ?= klayout

define backend_rules
BACKEND_COMMON_$(1) := $(FLOW_COMMON) $(FLOW_DIR)/backend.tcl $(FLOW_DIR)/$(1).cfg.tcl $(FLOW_DIR)/$(1).backend.cfg.tcl $(SDC_$(1))

$(BUILD)/$(1)/6_cts.hash: $(BUILD)/$(1)/5_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_stitch.tcl $$(BACKEND_COMMON_$(1)) FORCE
	@$$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/6_cts.hash
	$$(call layout,$(1),$(FLOW_DIR)/cts.tcl,6_cts)

$(BUILD)/$(1)/7_global_route.hash: $(BUILD)/$(1)/6_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/repair_limits.tcl $$(BACKEND_COMMON_$(1)) FORCE
	@$$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/7_global_route.odb: $(BUILD)/$(1)/7_global_route.hash
	$$(call layout,$(1),$(FLOW_DIR)/global_route.tcl,7_global_route)

$(BUILD)/$(1)/8_route.hash: $(BUILD)/$(1)/7_global_route.odb $(FLOW_DIR)/route.tcl $$(BACKEND_COMMON_$(1)) FORCE
	@$$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/8_route.odb: $(BUILD)/$(1)/8_route.hash
	$$(call layout,$(1),$(FLOW_DIR)/route.tcl,8_route)

$(BUILD)/$(1)/9_final.hash: $(BUILD)/$(1)/8_route.odb $(FLOW_DIR)/finish.tcl $$(BACKEND_COMMON_$(1)) FORCE
	@$$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/9_final.odb: $(BUILD)/$(1)/9_final.hash
	$$(call layout,$(1),$(FLOW_DIR)/finish.tcl,9_final)

$(BUILD)/$(1)/9_final.def $(BUILD)/$(1)/9_final.spef: $(BUILD)/$(1)/9_final.odb

# cells from the kit's GDS, wires and vias through the platform's layer map
$(BUILD)/$(1)/9_final.gds: $(BUILD)/$(1)/9_final.def $(FLOW_DIR)/stream.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design_def=$$< -rd out_gds=$$@ -rd platform=$(PLATFORM_DIR) \
	  > $(BUILD)/$(1)/logs/9_stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/9_stream.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/9_stream.log

cts-$(1): $(BUILD)/$(1)/6_cts.odb
global-route-$(1): $(BUILD)/$(1)/7_global_route.odb
route-$(1): $(BUILD)/$(1)/8_route.odb
final-$(1): $(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/9_final.gds
.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1)
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

# views of the routed tile, one session a corner
$(BUILD)/mti_tile/final_views.hash: $(BUILD)/mti_tile/9_final.odb $(FLOW_DIR)/abstract.tcl $(FLOW_COMMON) $(FLOW_DIR)/mti_tile.cfg.tcl $(SDC_mti_tile) FORCE
	@$(call update_hash,$(TOOL_VERSIONS),$(filter-out FORCE,$^))

$(FINAL_VIEW_DIR)/mti_tile_%.lib: $(BUILD)/mti_tile/final_views.hash
	$(call layout,mti_tile,$(FLOW_DIR)/abstract.tcl,final_abstract_$*,CORNER=$* ABSTRACT_SOURCE=9_final BLOCK_VIEW_DIR=$(FINAL_VIEW_DIR))

$(FINAL_VIEW_DIR)/mti_tile.lef: $(FINAL_VIEW_DIR)/mti_tile_ss.lib

final-abstract: $(FINAL_VIEW_DIR)/mti_tile.lef $(foreach corner,$(ABSTRACT_CORNERS),$(FINAL_VIEW_DIR)/mti_tile_$(corner).lib)
.PHONY: final-abstract

# loads that the routed tile's parasitics leave without a resistive path to their driver
tile-spef-paths: $(BUILD)/mti_tile/9_final.spef
	@python3 $(FLOW_DIR)/spef_paths.py $<
.PHONY: tile-spef-paths
