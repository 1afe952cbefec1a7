LEVELS := mti_tile mti_top
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
BUILD ?= build
FLOW_DIR := flow
# the top is laid out on the routed tile's views; the placed tile's views serve an early start
BLOCK_VIEW_DIR := $(BUILD)/mti_tile/final_views
PLACED_VIEW_DIR := $(BUILD)/mti_tile/views

# CI checks out without the build link, so make the folder here
$(shell test -e $(BUILD) || mkdir -p $(BUILD))

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

VT_LIST := LVT RVT SLVT
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
gate_libs = $(foreach lib,$(slow_libs),$(if $(findstring _SEQ_,$(lib)),,$(lib)))
slow_libs = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACROS_mti_tile :=
MACROS_mti_top := fakeram_256x64 fakeregfile_32x46
BLACKBOXES_mti_tile :=
BLACKBOXES_mti_top := mti_tile
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 and the set-reset flop have no scan twin, scan flops come in after the floorplan,
# and the smallest cells crowd the pins
DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFASRHQN*

# the tile's synthesis may use the inverting and-or gates at the xp5 and xp67 drives, because without
# them it builds these functions from larger gates with tied inputs and the tile outgrows its outline
SYNTH_ALLOW_mti_tile := AOI*xp5_ASAP7* AOI*xp67_ASAP7* OAI*xp5_ASAP7* OAI*xp67_ASAP7* O2A1O1Ixp5_ASAP7*
SYNTH_ALLOW_mti_top :=
# the tile's netlist step takes the smallest replacement of a tied gate. the top keeps the first, since the
# smallest adds 955 cells there and the top's synthesized count lies 159 under its sign-off bar
REDUCE_FLAGS_mti_tile := --smallest
REDUCE_FLAGS_mti_top :=

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
CELL_MAPS := $(wildcard $(FLOW_DIR)/cells/*.v)
SDC_mti_tile ?= constraints/mti_tile.sdc
SDC_mti_top ?= constraints/mti_top.sdc

# the placer's seed. the release layouts take 1, a second layout of the same netlist another
PLACE_SEED ?= 1

export PLATFORM_DIR FLOW_DIR THREADS BLOCK_VIEW_DIR DONT_USE PLACE_SEED

include tools/tools.mk
include checks/checks.mk

# a stage runs again when the hash of its inputs changes, not their dates
update_hash = mkdir -p $(@D)/logs; { echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := $(FLOW_DIR)/common.tcl

BLOCK_VIEWS_mti_tile :=
BLOCK_VIEWS_mti_top = $(BLOCK_VIEW_DIR)/mti_tile.lef $(BLOCK_VIEW_DIR)/mti_tile_ss.lib
EXTRA_FLOORPLAN_mti_tile :=
EXTRA_FLOORPLAN_mti_top := $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/macros.tcl
EXTRA_PINS_mti_tile :=
EXTRA_PINS_mti_top := $(FLOW_DIR)/pins_top.tcl
HELD_PINS_mti_tile := checks/release_1_0/mti_tile_pins.csv
HELD_PINS_mti_top := checks/release_1_0/mti_top_pins.csv

define level_rules
$(BUILD)/$(1)/synth.hash: $(RTL_FILES) $(CELL_MAPS) $(SDC_$(1)) $(SYNTH_SCRIPT) $(FLOW_DIR)/reduce_tied_gates.py FORCE
	@$$(call update_hash,$(TOOL_VERSIONS) $(SYNTH_SETTINGS) $(strip $(DONT_USE) $(SYNTH_ALLOW_$(1)) $(REDUCE_FLAGS_$(1))) $(notdir $(slow_libs)) $(MACROS_$(1)) $(BLACKBOXES_$(1)),$$(filter-out FORCE,$$^))

# synthesis maps smaller functions onto larger gates with two inputs on one net, which timers read
# one input at a time. each such gate is replaced by gates that read every net once
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call synthesize,$(1))
	mv $$@ $(BUILD)/$(1)/synth_mapped.v
	python3 $(FLOW_DIR)/reduce_tied_gates.py $(BUILD)/$(1)/synth_mapped.v $$@ --liberty $(gate_libs) \
	  --dont-use $(DONT_USE) --allow $(SYNTH_ALLOW_$(1)) $(REDUCE_FLAGS_$(1)) --report $(BUILD)/$(1)/synth_tied.txt

$(BUILD)/$(1)/1_floorplan.hash: $(BUILD)/$(1)/synth.v $(FLOW_DIR)/floorplan.tcl $(EXTRA_FLOORPLAN_$(1)) $(FLOW_COMMON) $(FLOW_DIR)/$(1).cfg.tcl $(SDC_$(1)) $(BLOCK_VIEWS_$(1)) FORCE
	@$$(call update_hash,$(TOOL_VERSIONS),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.hash
	$$(call layout,$(1),$(FLOW_DIR)/floorplan.tcl,1_floorplan)

$(BUILD)/$(1)/2_pdn.hash: $(BUILD)/$(1)/1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1).cfg.tcl FORCE
	@$$(call update_hash,$(TOOL_VERSIONS),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/2_pdn.hash
	$$(call layout,$(1),$(FLOW_DIR)/pdn.tcl,2_pdn)

$(BUILD)/$(1)/3_pins.hash: $(BUILD)/$(1)/2_pdn.odb $(FLOW_DIR)/pins.tcl $(EXTRA_PINS_$(1)) $(HELD_PINS_$(1)) $(FLOW_COMMON) $(FLOW_DIR)/$(1).cfg.tcl FORCE
	@$$(call update_hash,$(TOOL_VERSIONS),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/3_pins.odb: $(BUILD)/$(1)/3_pins.hash
	$$(call layout,$(1),$(FLOW_DIR)/pins.tcl,3_pins)

$(BUILD)/$(1)/4_scan.hash: $(BUILD)/$(1)/3_pins.odb $(FLOW_DIR)/scan_insert.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1).cfg.tcl FORCE
	@$$(call update_hash,$(TOOL_VERSIONS),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/4_scan.hash
	$$(call layout,$(1),$(FLOW_DIR)/scan_insert.tcl,4_scan)

$(BUILD)/$(1)/5_place.hash: $(BUILD)/$(1)/4_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/broadcast.tcl $(FLOW_DIR)/checks.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1).cfg.tcl $(SDC_$(1)) FORCE
	@$$(call update_hash,$(TOOL_VERSIONS) $(DONT_USE) seed $(PLACE_SEED),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.hash
	$$(call layout,$(1),$(FLOW_DIR)/place.tcl,5_place)

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/2_pdn.odb
pins-$(1): $(BUILD)/$(1)/3_pins.odb
scan-$(1): $(BUILD)/$(1)/4_scan.odb
place-$(1): $(BUILD)/$(1)/5_place.odb

clean-$(1):
	rm -rf $(BUILD)/$(1)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) pins-$(1) scan-$(1) place-$(1) clean-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
clean: $(addprefix clean-,$(LEVELS))
.PHONY: synth floorplan place clean

# tile views for the top, one session a corner
ABSTRACT_CORNERS := ss tt ff
$(BUILD)/mti_tile/views.hash: $(BUILD)/mti_tile/5_place.odb $(FLOW_DIR)/abstract.tcl $(FLOW_COMMON) $(FLOW_DIR)/mti_tile.cfg.tcl $(SDC_mti_tile) FORCE
	@$(call update_hash,$(TOOL_VERSIONS),$(filter-out FORCE,$^))

$(PLACED_VIEW_DIR)/mti_tile_%.lib: $(BUILD)/mti_tile/views.hash
	$(call layout,mti_tile,$(FLOW_DIR)/abstract.tcl,abstract_$*,CORNER=$* BLOCK_VIEW_DIR=$(PLACED_VIEW_DIR))

$(PLACED_VIEW_DIR)/mti_tile.lef: $(PLACED_VIEW_DIR)/mti_tile_ss.lib

abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(PLACED_VIEW_DIR)/mti_tile_$(corner).lib)
.PHONY: abstract

# pictures of the placed levels, drawn at 1.5 times their width so that single cells show, then reduced
# to 32 colours to stay small
PICTURE_WIDTH_mti_tile := 480
PICTURE_WIDTH_mti_top := 1600
doc/%_place.png: $(BUILD)/%/5_place.odb $(FLOW_DIR)/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* IMAGE=$(BUILD)/$*/5_place_drawn.png WIDTH=$$(( 3 * $(PICTURE_WIDTH_$*) / 2 )) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl
	convert $(BUILD)/$*/5_place_drawn.png -resize $(PICTURE_WIDTH_$*)x -colors 32 PNG8:$@

doc/%_final.png: $(BUILD)/%/9_final.def $(FLOW_DIR)/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=9_final IMAGE=$(BUILD)/$*/9_final_drawn.png WIDTH=$$(( 3 * $(PICTURE_WIDTH_$*) / 2 )) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/picture.tcl
	convert $(BUILD)/$*/9_final_drawn.png -resize $(PICTURE_WIDTH_$*)x -colors 32 PNG8:$@

pictures: $(foreach level,$(LEVELS),doc/$(level)_place.png doc/$(level)_final.png)
.PHONY: pictures

# CI: the tile through global placement, with its checks, and the netlist for the equivalence job
ci-place: $(BUILD)/mti_tile/4_scan.odb
	$(call layout,mti_tile,$(FLOW_DIR)/place.tcl,5_1_global_place,FLOW_STOP=global_place FLOW_CHECKS=fatal)
.PHONY: ci-place

include flow/backend.mk
include flow/top_backend.mk
include flow/handoff.mk
-include ci.mk

# every level from a clean checkout to GDS, then the sign-off command on each, the hand-off views and the
# project's own checks. the tile's sign-off run overlaps the top's layout, and the rest runs one after
# another, so that no two large sessions share the memory. every part runs whatever an earlier one gave.
# the top's sign-off run took up to 30 GB at five jobs
SIGNOFF_JOBS ?= 5
# a release passes --release, which applies the release bars: nothing may then stand open
SIGNOFF_FLAGS ?=

signoff-mti_tile: final-mti_tile final-abstract
	signoff run signoff/mti_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mti_tile

signoff-mti_top: final-mti_tile final-abstract final-mti_top
	signoff run signoff/mti_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mti_top

signoff:
	@$(MAKE) -k -j 2 signoff-mti_tile final-mti_top; tile=$$?; \
	  $(MAKE) -k signoff-mti_top handoff checks; rest=$$?; \
	  test $$tile -eq 0 -a $$rest -eq 0
.PHONY: signoff signoff-mti_tile signoff-mti_top
