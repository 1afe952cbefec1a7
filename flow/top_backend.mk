# clock tree and routing of the top, on the routed tile's views
TOP_TILE_VIEWS ?= $(BUILD)/mti_tile/final_views
TOP_VIEW_FILES = $(TOP_TILE_VIEWS)/mti_tile.lef $(foreach corner,ss ff,$(TOP_TILE_VIEWS)/mti_tile_$(corner).lib)
TOP_BACKEND_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/backend.tcl $(FLOW_DIR)/mti_top.cfg.tcl $(FLOW_DIR)/mti_top.backend.cfg.tcl $(SDC_mti_top)
TOP_LAYOUT_SETTINGS = BLOCK_VIEW_DIR=$(TOP_TILE_VIEWS)

$(BUILD)/mti_top/6_cts.hash: $(BUILD)/mti_top/5_place.odb $(FLOW_DIR)/clock_top.tcl $(FLOW_DIR)/scan_stitch.tcl $(TOP_BACKEND_COMMON) $(TOP_VIEW_FILES) FORCE
	@$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$(filter-out FORCE,$^))

$(BUILD)/mti_top/6_cts.odb: $(BUILD)/mti_top/6_cts.hash
	$(call layout,mti_top,$(FLOW_DIR)/clock_top.tcl,6_cts,$(TOP_LAYOUT_SETTINGS))

$(BUILD)/mti_top/7_global_route.hash: $(BUILD)/mti_top/6_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/repair_limits.tcl $(TOP_BACKEND_COMMON) $(TOP_VIEW_FILES) FORCE
	@$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$(filter-out FORCE,$^))

$(BUILD)/mti_top/7_global_route.odb: $(BUILD)/mti_top/7_global_route.hash
	$(call layout,mti_top,$(FLOW_DIR)/global_route.tcl,7_global_route,$(TOP_LAYOUT_SETTINGS))

$(BUILD)/mti_top/8_route.hash: $(BUILD)/mti_top/7_global_route.odb $(FLOW_DIR)/route.tcl $(TOP_BACKEND_COMMON) $(TOP_VIEW_FILES) FORCE
	@$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$(filter-out FORCE,$^))

$(BUILD)/mti_top/8_route.odb: $(BUILD)/mti_top/8_route.hash
	$(call layout,mti_top,$(FLOW_DIR)/route.tcl,8_route,$(TOP_LAYOUT_SETTINGS))

$(BUILD)/mti_top/8_eco.hash: $(BUILD)/mti_top/8_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/repair_limits.tcl $(TOP_BACKEND_COMMON) $(TOP_VIEW_FILES) FORCE
	@$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$(filter-out FORCE,$^))

$(BUILD)/mti_top/8_eco.odb: $(BUILD)/mti_top/8_eco.hash
	$(call layout,mti_top,$(FLOW_DIR)/eco.tcl,8_eco,$(TOP_LAYOUT_SETTINGS))

# the final reports also time the top at TT, on the tile's typical view
$(BUILD)/mti_top/9_final.hash: $(BUILD)/mti_top/8_eco.odb $(FLOW_DIR)/finish.tcl $(TOP_BACKEND_COMMON) $(TOP_VIEW_FILES) $(TOP_TILE_VIEWS)/mti_tile_tt.lib FORCE
	@$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE),$(filter-out FORCE,$^))

$(BUILD)/mti_top/9_final.odb: $(BUILD)/mti_top/9_final.hash
	$(call layout,mti_top,$(FLOW_DIR)/finish.tcl,9_final,$(TOP_LAYOUT_SETTINGS))

$(BUILD)/mti_top/9_final.def $(BUILD)/mti_top/9_final.spef: $(BUILD)/mti_top/9_final.odb

# the routed tile's own GDS goes into the top's, and the SRAMs stay empty cells, since the kit has no
# layout for them
TOP_STREAM_LEFS = $(TOP_TILE_VIEWS)/mti_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
$(BUILD)/mti_top/9_final.gds: $(BUILD)/mti_top/9_final.def $(FLOW_DIR)/stream.py $(BUILD)/mti_tile/9_final.gds
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream.py -rd design_def=$< -rd out_gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd macro_lefs="$(TOP_STREAM_LEFS)" -rd macro_gds=$(BUILD)/mti_tile/9_final.gds \
	  -rd allow_empty="fakeram_256x64 fakeregfile_32x46" \
	  > $(BUILD)/mti_top/logs/9_stream.log 2>&1 || { tail -20 $(BUILD)/mti_top/logs/9_stream.log; exit 1; }
	@tail -1 $(BUILD)/mti_top/logs/9_stream.log

# insertion delay and skew of a stage at both corners, tiles included
$(BUILD)/mti_top/%_insertion.rpt: $(BUILD)/mti_top/%.odb $(FLOW_DIR)/clock_report.tcl
	$(call layout,mti_top,$(FLOW_DIR)/clock_report.tcl,$*_insertion,$(TOP_LAYOUT_SETTINGS) STAGE=$*)

cts-mti_top: $(BUILD)/mti_top/6_cts.odb $(BUILD)/mti_top/6_cts_insertion.rpt
global-route-mti_top: $(BUILD)/mti_top/7_global_route.odb $(BUILD)/mti_top/7_global_route_insertion.rpt
route-mti_top: $(BUILD)/mti_top/8_route.odb $(BUILD)/mti_top/8_route_insertion.rpt
final-mti_top: $(BUILD)/mti_top/9_final.odb $(BUILD)/mti_top/9_final.gds $(BUILD)/mti_top/9_final_insertion.rpt
.PHONY: cts-mti_top global-route-mti_top route-mti_top final-mti_top

# earliest arrival at each tile's broadcast inputs after its clock pin, one corner a session, for the
# tile's hold budget
$(BUILD)/mti_top/9_final_tile_inputs_%.txt: $(BUILD)/mti_top/9_final.odb $(FLOW_DIR)/tile_input_arrivals.tcl
	$(call layout,mti_top,$(FLOW_DIR)/tile_input_arrivals.tcl,9_final_tile_inputs_$*,$(TOP_LAYOUT_SETTINGS) CORNER=$* STAGE=9_final REPORT=$@)

tile-input-arrivals: $(foreach corner,ss ff,$(BUILD)/mti_top/9_final_tile_inputs_$(corner).txt)
	@grep -h '^# .* earliest' $^
.PHONY: tile-input-arrivals

# hold-fixing cells of both routed levels and of the macro, by the pins that their chains load
hold-cells: $(BUILD)/mti_tile/9_final.def $(BUILD)/mti_top/9_final.def
	@python3 $(FLOW_DIR)/hold_cells.py --tile $(BUILD)/mti_tile/9_final.def --top $(BUILD)/mti_top/9_final.def --lef $(CELL_LEFS)
.PHONY: hold-cells
