# the macro's views for the chip's floorplan, from the routed top and tile
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
MODE_SDC_func := constraints/mti_top_func.sdc constraints/mti_top.sdc
MODE_SDC_shift := constraints/mti_top_shift.sdc constraints/mti_top.sdc
TOP_FINAL := $(BUILD)/mti_top/9_final
TILE_FINAL := $(BUILD)/mti_tile/9_final
HANDOFF_TILE_VIEWS = $(TOP_TILE_VIEWS)/mti_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_TILE_VIEWS)/mti_tile_$(corner).lib)

# the sessions log into the hand-off folder and read the routed top
HANDOFF_SETTINGS = LEVEL=mti_top BUILD_DIR=$(BUILD)/mti_top SDC_FILE=$(SDC_mti_top) \
  BLOCK_VIEW_DIR=$(TOP_TILE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_COMMON = $(TOP_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/mti_top.cfg.tcl $(HANDOFF_TILE_VIEWS)

$(HANDOFF_DIR)/lef.hash: $(HANDOFF_COMMON) $(FLOW_DIR)/handoff_lef.tcl FORCE
	@$(call update_hash,$(TOOL_VERSIONS),$(filter-out FORCE,$^))

$(HANDOFF_DIR)/mti_top.lef: $(HANDOFF_DIR)/lef.hash
	$(call layout,handoff,$(FLOW_DIR)/handoff_lef.tcl,lef,$(HANDOFF_SETTINGS))

# one session a corner, from the flow's constraints without their driving cells
$(HANDOFF_DIR)/model.hash: $(HANDOFF_COMMON) $(TOP_FINAL).spef $(FLOW_DIR)/handoff_model.tcl $(SDC_mti_top) FORCE
	@$(call update_hash,$(TOOL_VERSIONS),$(filter-out FORCE,$^))

$(HANDOFF_DIR)/mti_top_%.lib: $(HANDOFF_DIR)/model.hash
	$(call layout,handoff,$(FLOW_DIR)/handoff_model.tcl,model_$*,$(HANDOFF_SETTINGS) CORNER=$*)

# the constraints of each mode with the port budgets resolved on the routed top
$(HANDOFF_DIR)/sdc.hash: $(HANDOFF_COMMON) $(TOP_FINAL).spef $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/backend.tcl \
  $(FLOW_DIR)/mti_top.backend.cfg.tcl $(sort $(MODE_SDC_func) $(MODE_SDC_shift)) FORCE
	@$(call update_hash,$(TOOL_VERSIONS),$(filter-out FORCE,$^))

$(HANDOFF_DIR)/mti_top_%.sdc: $(HANDOFF_DIR)/sdc.hash
	$(call layout,handoff,$(FLOW_DIR)/handoff_sdc.tcl,sdc_$*,$(HANDOFF_SETTINGS) MODE=$* MODE_SDC="$(MODE_SDC_$*)")

# layout, netlists and parasitics as the flow wrote them. the extraction rules hold one corner, so
# one parasitics file of each level serves every corner.
$(HANDOFF_DIR)/mti_top.gds: $(TOP_FINAL).gds
	@mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF_DIR)/mti_top.spef: $(TOP_FINAL).spef
	@mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF_DIR)/mti_tile.spef: $(TILE_FINAL).spef
	@mkdir -p $(@D)
	cp -p $< $@

# the final stage writes its netlist beside its database
$(HANDOFF_DIR)/mti_top.v: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp -p $(TOP_FINAL).v $@

$(HANDOFF_DIR)/mti_tile.v: $(TILE_FINAL).odb
	@mkdir -p $(@D)
	cp -p $(TILE_FINAL).v $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,mti_top.gds mti_top.v mti_top.spef mti_tile.v mti_tile.spef mti_top.lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mti_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mti_top_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)
.PHONY: handoff
