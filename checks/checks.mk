include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CELL_MODELS := $(CHECK_DIR)/asap7_cells.v
SIM_MODELS := $(wildcard sim/*.v)
TILE_RTL = $(filter $(RTL_DIR)/mti_tile%,$(RTL_FILES)) $(RTL_DIR)/mti_clock_gate.v

SLVT_LIMIT_PCT := 35
LATENCY_LIMIT_PS := 595
SKEW_LIMIT_PS := 100
TILE_CHAINS := 2
TOP_CHAINS := 33
# the chains are stitched again behind the clock tree, so the final netlists are shifted
SHIFT_STAGE ?= 9_final
FUNC_SDC := constraints/mti_top_func.sdc constraints/mti_top.sdc
SHIFT_SDC := constraints/mti_top_shift.sdc constraints/mti_top.sdc

# stages after placement, latest last
latest_def = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[5-9]_*.def)))
routed_stage = $(basename $(notdir $(lastword $(sort $(wildcard $(BUILD)/$(1)/[5-9]_*.spef)))))
stage_spef = $(wildcard $(BUILD)/$(1)/$(2).spef)

# the flow's netlist of a stage where it wrote one, else one written from the stage's DEF
level_netlist = $(or $(wildcard $(BUILD)/$(1)/$(2).v),$(CHECK_DIR)/netlists/$(1)/$(2).v)
NETLIST_LEFS_mti_tile :=
NETLIST_LEFS_mti_top = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(BLOCK_VIEW_DIR)/mti_tile.lef

define check_netlist_rule
$(CHECK_DIR)/netlists/$(1)/%.v: $(BUILD)/$(1)/%.def checks/write_netlist.tcl
	@mkdir -p $$(@D)
	@$$(call check_session,checks/write_netlist.tcl,$$(@D)/$$*.log,PLATFORM_DIR=$$(PLATFORM_DIR) EXTRA_LEFS="$$(NETLIST_LEFS_$(1))" DEF=$$< NETLIST=$$@) \
	  || { echo "FAIL $$(CHECK_NAME): no netlist from $$< (see $$(@D)/$$*.log)"; rm -f $$@; exit 1; }
endef
$(foreach level,mti_tile mti_top,$(eval $(call check_netlist_rule,$(level))))

# a missing input fails the check with its name
require = test -s "$(2)" || { echo "FAIL $(1): $(or $(2),$(3)) is missing"; exit 1; }
netlists = $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) --no-print-directory CHECK_NAME=$(1) $(2)

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	@python3 checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# control outputs known after each reset, on the RTL and on the synthesized top with the tiles' RTL
RESET_X_DIR := $(CHECK_DIR)/reset_x
RESET_X_NETLIST := $(BUILD)/mti_top/synth.v

check-reset-x: $(CELL_MODELS)
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@$(call check_simulation,mti_reset_x_tb,$(RESET_X_DIR)/rtl.log,$(RTL_FILES) $(SIM_MODELS) tb/mti_reset_x_tb.sv)
	@$(if $(wildcard $(RESET_X_NETLIST)),$(call check_netlist_simulation,mti_reset_x_tb,$(RESET_X_DIR)/netlist.log,$(RESET_X_NETLIST) $(CELL_MODELS) $(SIM_MODELS) $(TILE_RTL) tb/mti_reset_x_tb.sv),true)
	@python3 checks/verdict.py reset_x rtl=$(RESET_X_DIR)/rtl.log \
	  netlist=$(if $(wildcard $(RESET_X_NETLIST)),$(RESET_X_DIR)/netlist.log,'!$(RESET_X_NETLIST) is missing')

# tile tests in the sustained run's throughput window and the latency of every cached leaf, probed inside the RTL
THROUGHPUT_DIR := $(CHECK_DIR)/throughput
THROUGHPUT_RUNS := workload mixed backpressure config core_reset fabric_reset slot
THROUGHPUT_BENCH := tb/mti_tb_handshake_check.sv tb/mti_tb.sv tb/mti_perf_tb.sv

check-throughput:
	@rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	@for run in $(THROUGHPUT_RUNS); do \
	  $(call check_simulation,mti_perf_tb,$(THROUGHPUT_DIR)/$$run.log,$(RTL_FILES) $(SIM_MODELS) $(THROUGHPUT_BENCH) +test=$$run); \
	done
	@python3 checks/verdict.py throughput $(foreach run,$(THROUGHPUT_RUNS),$(run)=$(THROUGHPUT_DIR)/$(run).log)

.PHONY: check-throughput

# a pattern through every chain of the placed tile, and of the placed top with the placed tile in it
SHIFT_DIR := $(CHECK_DIR)/scan_shift
SHIFT_TILE = $(call level_netlist,mti_tile,$(SHIFT_STAGE))
SHIFT_TOP = $(call level_netlist,mti_top,$(SHIFT_STAGE))

check-shift: $(CELL_MODELS)
	@rm -rf $(SHIFT_DIR) && mkdir -p $(SHIFT_DIR)
	@$(call require,scan_shift,$(wildcard $(BUILD)/mti_tile/$(SHIFT_STAGE).def),$(BUILD)/mti_tile/$(SHIFT_STAGE).def)
	@$(call require,scan_shift,$(wildcard $(BUILD)/mti_top/$(SHIFT_STAGE).def),$(BUILD)/mti_top/$(SHIFT_STAGE).def)
	@$(call netlists,scan_shift,$(SHIFT_TILE) $(SHIFT_TOP))
	@python3 checks/scan_chains.py $(SHIFT_TILE) --top mti_tile --chains $(TILE_CHAINS) \
	  --json $(SHIFT_DIR)/mti_tile.json --hex $(SHIFT_DIR)/mti_tile.hex
	@python3 checks/scan_chains.py $(SHIFT_TOP) --top mti_top --chains $(TOP_CHAINS) --block mti_tile $(SHIFT_DIR)/mti_tile.json \
	  --json $(SHIFT_DIR)/mti_top.json --hex $(SHIFT_DIR)/mti_top.hex
	@$(call check_netlist_simulation,mti_scan_shift_tb,$(SHIFT_DIR)/mti_tile.log,$(SHIFT_TILE) $(CELL_MODELS) tb/mti_scan_shift_tb.sv -G 'LEVEL="mti_tile"' +chains=$(SHIFT_DIR)/mti_tile.hex)
	@$(call check_netlist_simulation,mti_scan_shift_tb,$(SHIFT_DIR)/mti_top.log,$(SHIFT_TOP) $(SHIFT_TILE) $(CELL_MODELS) $(SIM_MODELS) tb/mti_scan_shift_tb.sv +chains=$(SHIFT_DIR)/mti_top.hex)
	@python3 checks/verdict.py scan_shift =$(SHIFT_DIR)/mti_tile.log =$(SHIFT_DIR)/mti_top.log

# SLVT share of each level's latest placed DEF and of the whole macro
check-slvt:
	@python3 checks/slvt_share.py --tile "$(call latest_def,mti_tile)" --top "$(call latest_def,mti_top)" --limit $(SLVT_LIMIT_PCT)

# core clock insertion delay and skew of the flat design on the final databases of both levels
LATENCY_DIR := $(CHECK_DIR)/clock_latency
LATENCY_STAGE := 9_final
flat_settings = PLATFORM_DIR=$(PLATFORM_DIR) TILE_NETLIST=$(call level_netlist,mti_tile,$(1)) TOP_NETLIST=$(call level_netlist,mti_top,$(2)) \
  TILE_SPEF=$(call stage_spef,mti_tile,$(1)) TOP_SPEF=$(call stage_spef,mti_top,$(2))

check-latency:
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@$(foreach level,mti_tile mti_top,$(foreach type,def spef,\
	  $(call require,clock_latency,$(wildcard $(BUILD)/$(level)/$(LATENCY_STAGE).$(type)),$(BUILD)/$(level)/$(LATENCY_STAGE).$(type)) &&)) true
	@$(call netlists,clock_latency,$(call level_netlist,mti_tile,$(LATENCY_STAGE)) $(call level_netlist,mti_top,$(LATENCY_STAGE)))
	@echo "clock_latency: mti_tile and mti_top at $(LATENCY_STAGE)"
	@for corner in SS FF; do \
	  $(call check_session,checks/clock_latency.tcl,$(LATENCY_DIR)/$$corner.log,$(call flat_settings,$(LATENCY_STAGE),$(LATENCY_STAGE)) \
	    CORNER=$$corner SDC_FILES="$(FUNC_SDC)" LATENCY_LIMIT_PS=$(LATENCY_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)) & \
	done; wait
	@python3 checks/verdict.py clock_latency =$(LATENCY_DIR)/SS.log =$(LATENCY_DIR)/FF.log

# setup and hold of the flat routed design in both modes
FLAT_DIR := $(CHECK_DIR)/flat_timing
TILE_ROUTED = $(call routed_stage,mti_tile)
TOP_ROUTED = $(call routed_stage,mti_top)

check-flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@test -n "$(TILE_ROUTED)" -a -n "$(TOP_ROUTED)" || { \
	  echo "FAIL flat_timing: not routed yet (no routed netlist and parasitics of$(if $(TILE_ROUTED),, mti_tile)$(if $(TOP_ROUTED),, mti_top))"; exit 1; }
	@$(call netlists,flat_timing,$(call level_netlist,mti_tile,$(TILE_ROUTED)) $(call level_netlist,mti_top,$(TOP_ROUTED)))
	@for mode in func shift; do \
	  sdc="$(FUNC_SDC)"; test $$mode = shift && sdc="$(SHIFT_SDC)"; \
	  for corner in SS FF; do \
	    $(call check_session,checks/flat_timing.tcl,$(FLAT_DIR)/$${mode}_$${corner}.log,$(call flat_settings,$(TILE_ROUTED),$(TOP_ROUTED)) \
	      MODE=$$mode CORNER=$$corner SDC_FILES="$$sdc") & \
	  done; wait; \
	done
	@python3 checks/verdict.py flat_timing $(foreach mode,func shift,$(foreach corner,SS FF,=$(FLAT_DIR)/$(mode)_$(corner).log))

# each corner's Liberty model against the routed level in OpenSTA: the tile alone, the macro flat with
# the netlists and parasitics of its hand-off
STA ?= sta
MODEL_LIMIT_PS := 10
MODEL_POINTS := 0/6 40/20
MODEL_CORNERS := SS TT FF
MODEL_CHECK_DIR := $(CHECK_DIR)/model_correlation
MODEL_TILE_VIEWS := $(BUILD)/mti_tile/final_views
MODEL_INPUTS_mti_tile = $(foreach corner,ss tt ff,$(MODEL_TILE_VIEWS)/mti_tile_$(corner).lib) \
  $(BUILD)/mti_tile/9_final.v $(BUILD)/mti_tile/9_final.spef
MODEL_INPUTS_mti_top = $(foreach corner,ss tt ff,$(HANDOFF_DIR)/mti_top_$(corner).lib) \
  $(addprefix $(HANDOFF_DIR)/,mti_top.v mti_tile.v mti_top.spef mti_tile.spef)
model_settings_mti_tile = MODEL=$(MODEL_TILE_VIEWS)/mti_tile_$(1).lib \
  TILE_NETLIST=$(BUILD)/mti_tile/9_final.v TILE_SPEF=$(BUILD)/mti_tile/9_final.spef
model_settings_mti_top = MODEL=$(HANDOFF_DIR)/mti_top_$(1).lib \
  TILE_NETLIST=$(HANDOFF_DIR)/mti_tile.v TOP_NETLIST=$(HANDOFF_DIR)/mti_top.v \
  TILE_SPEF=$(HANDOFF_DIR)/mti_tile.spef TOP_SPEF=$(HANDOFF_DIR)/mti_top.spef

# script, log, settings
timing_session = $(3) timeout $(MODEL_TIMEOUT) $(STA) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# the corners of one level one after another, since the flat macro takes some 10 GB and up to an hour
# a session. a level with an input missing gets a failing line instead.
MODEL_TIMEOUT ?= 5400
define model_level
missing=$$(for file in $(MODEL_INPUTS_$(1)); do test -s $$file || echo $$file; done | head -1); \
for corner in $(MODEL_CORNERS); do \
  log=$(MODEL_CHECK_DIR)/$(1)_$$corner.log; \
  if test -n "$$missing"; then \
    echo "FAIL model_correlation: $(1) $$corner not timed, $$missing is missing" > $$log; \
  else \
    $(call timing_session,checks/model_correlation.tcl,$$log,LEVEL=$(1) CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
      SDC_FILE=$(SDC_$(1)) $(call model_settings_$(1),$$(echo $$corner | tr A-Z a-z)) \
      MODEL_LIMIT_PS=$(MODEL_LIMIT_PS) MODEL_POINTS="$(MODEL_POINTS)" WORK_DIR=$(MODEL_CHECK_DIR)); \
  fi; \
done
endef

check-models:
	@rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	@$(call model_level,mti_tile)
	@$(call model_level,mti_top)
	@python3 checks/verdict.py model_correlation $(foreach level,mti_tile mti_top,$(foreach corner,$(MODEL_CORNERS),=$(MODEL_CHECK_DIR)/$(level)_$(corner).log))

# pins, obstructions and supply pins of the hand-off abstract, and the cells of the routed top's DEF
PIN_CHECK_DIR := $(CHECK_DIR)/pin_offsets
KEEPOUT_UM := 20
CLOCK_OFFSET_UM := 1.0

check-pins:
	@rm -rf $(PIN_CHECK_DIR) && mkdir -p $(PIN_CHECK_DIR)
	@python3 checks/pin_offsets.py --lef $(HANDOFF_DIR)/mti_top.lef --def $(BUILD)/mti_top/9_final.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	  $(BLOCK_VIEW_DIR)/mti_tile.lef --keepout $(KEEPOUT_UM) --clock-offset $(CLOCK_OFFSET_UM) > $(PIN_CHECK_DIR)/pins.log 2>&1; \
	  python3 checks/verdict.py pin_offsets =$(PIN_CHECK_DIR)/pins.log

# outline and pins of the hand-off abstract and of the routed tile's abstract against release 1.0
RELEASE_PIN_DIR := $(CHECK_DIR)/release_pins
RELEASE_TABLE_DIR := checks/release_1_0
RELEASE_COMMIT := 271d61d
RELEASE_NAME := release 1.0
PIN_LEVELS := mti_top mti_tile
PIN_LEF_mti_top = $(HANDOFF_DIR)/mti_top.lef
PIN_LEF_mti_tile = $(BLOCK_VIEW_DIR)/mti_tile.lef
PIN_VIEW_mti_top := hand-off abstract mti_top.lef
PIN_VIEW_mti_tile := routed tile's abstract mti_tile.lef

check-release-pins:
	@rm -rf $(RELEASE_PIN_DIR) && mkdir -p $(RELEASE_PIN_DIR)
	@$(foreach level,$(PIN_LEVELS),python3 checks/release_pins.py $(PIN_LEF_$(level)) $(RELEASE_TABLE_DIR)/$(level)_pins.csv \
	  > $(RELEASE_PIN_DIR)/$(level).log 2>&1;) \
	  python3 checks/verdict.py release_pins $(foreach level,$(PIN_LEVELS),$(level)=$(RELEASE_PIN_DIR)/$(level).log)

# the tables must come from the release's own views, not from whatever the build folder holds, so
# both abstracts are given by path (RELEASE_LEF_mti_top=... RELEASE_LEF_mti_tile=...)
release-pin-tables:
	@$(foreach level,$(PIN_LEVELS),test -n "$(RELEASE_LEF_$(level))" || \
	  { echo "release-pin-tables: give RELEASE_LEF_$(level), the $(PIN_VIEW_$(level)) of $(RELEASE_COMMIT)"; exit 1; };) true
	@$(foreach level,$(PIN_LEVELS),python3 checks/pin_table.py $(RELEASE_LEF_$(level)) $(RELEASE_TABLE_DIR)/$(level)_pins.csv \
	  --source "the $(PIN_VIEW_$(level)) of commit $(RELEASE_COMMIT) ($(RELEASE_NAME), clean release run)" &&) true

# tile counts: the top elaborates with 16 tiles and stops with its message on 12 to 15, in the simulator,
# in synthesis' reader and in Verilator, which runs the sign-off's benches
NUM_TILES_DIR := $(CHECK_DIR)/num_tiles
NUM_TILES_COUNTS := 12 13 14 15 16
NUM_TILES_SOURCES = $(RTL_FILES) $(SIM_MODELS)

check-num-tiles:
	@rm -rf $(NUM_TILES_DIR) && mkdir -p $(NUM_TILES_DIR)
	@for count in $(NUM_TILES_COUNTS); do \
	  { $(call check_elaboration_simulation,mti_top,NUM_TILES=$$count,$(NUM_TILES_DIR)/simulator_$$count.log,$(NUM_TILES_SOURCES)); } & \
	  { $(call check_elaboration_synthesis,mti_top,NUM_TILES=$$count,$(NUM_TILES_DIR)/synthesis_$$count.log,$(NUM_TILES_SOURCES)); } & \
	  { timeout $(CHECK_TIMEOUT) verilator --lint-only -Wno-lint -Wno-style --top-module mti_top -GNUM_TILES=$$count \
	      --Mdir $(NUM_TILES_DIR)/verilator_$$count $(NUM_TILES_SOURCES) > $(NUM_TILES_DIR)/verilator_$$count.log 2>&1; \
	    echo $$? > $(NUM_TILES_DIR)/verilator_$$count.log.rc; } & \
	done; wait
	@python3 checks/num_tiles.py $(NUM_TILES_DIR) --readers simulator synthesis verilator --counts $(NUM_TILES_COUNTS)

checks: check-num-tiles check-reset-x check-throughput check-shift check-slvt check-latency check-flat-timing check-models check-pins check-release-pins

.PHONY: check-num-tiles check-reset-x check-shift check-slvt check-latency check-flat-timing check-models check-pins check-release-pins release-pin-tables checks
