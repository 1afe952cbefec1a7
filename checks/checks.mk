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
SHIFT_STAGE ?= 5_place
FUNC_SDC := constraints/mti_top_func.sdc constraints/mti_top.sdc
SHIFT_SDC := constraints/mti_top_shift.sdc constraints/mti_top.sdc

# stages after placement, latest last
latest_def = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[5-9]_*.def)))
latest_stage = $(basename $(notdir $(call latest_def,$(1))))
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

# core clock insertion delay and skew of the flat design at the latest stage of each level
LATENCY_DIR := $(CHECK_DIR)/clock_latency
TILE_STAGE = $(call latest_stage,mti_tile)
TOP_STAGE = $(call latest_stage,mti_top)
flat_settings = PLATFORM_DIR=$(PLATFORM_DIR) TILE_NETLIST=$(call level_netlist,mti_tile,$(1)) TOP_NETLIST=$(call level_netlist,mti_top,$(2)) \
  TILE_SPEF=$(call stage_spef,mti_tile,$(1)) TOP_SPEF=$(call stage_spef,mti_top,$(2))

check-latency:
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@$(call require,clock_latency,$(call latest_def,mti_tile),a placed DEF of mti_tile)
	@$(call require,clock_latency,$(call latest_def,mti_top),a placed DEF of mti_top)
	@$(call netlists,clock_latency,$(call level_netlist,mti_tile,$(TILE_STAGE)) $(call level_netlist,mti_top,$(TOP_STAGE)))
	@echo "clock_latency: mti_tile at $(TILE_STAGE), mti_top at $(TOP_STAGE)"
	@for corner in SS FF; do \
	  $(call check_session,checks/clock_latency.tcl,$(LATENCY_DIR)/$$corner.log,$(call flat_settings,$(TILE_STAGE),$(TOP_STAGE)) \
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

# each corner's Liberty model of a level against the routed level itself
MODEL_LEVEL ?= mti_tile
MODEL_STAGE ?= 9_final
MODEL_DIR ?= $(BUILD)/$(MODEL_LEVEL)/final_views
MODEL_LIMIT_PS := 10
MODEL_POINTS := 0/6 40/20
MODEL_CHECK_DIR := $(CHECK_DIR)/model_correlation
model_settings = LEVEL=$(MODEL_LEVEL) BUILD_DIR=$(BUILD)/$(MODEL_LEVEL) SDC_FILE=$(SDC_$(MODEL_LEVEL)) CORNER=$(1) \
  MODEL=$(MODEL_DIR)/$(MODEL_LEVEL)_$(2).lib NETLIST=$(BUILD)/$(MODEL_LEVEL)/$(MODEL_STAGE).v \
  SPEF=$(BUILD)/$(MODEL_LEVEL)/$(MODEL_STAGE).spef MODEL_LIMIT_PS=$(MODEL_LIMIT_PS) MODEL_POINTS="$(MODEL_POINTS)" \
  WORK_DIR=$(MODEL_CHECK_DIR)

# the level is timed by the layout tool, which writes the models, because OpenSTA times tied inputs
# of a gate one at a time and so reads up to 26 ps less hold on such paths
check-models:
	@rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	@$(call require,model_correlation,$(wildcard $(BUILD)/$(MODEL_LEVEL)/$(MODEL_STAGE).v),$(BUILD)/$(MODEL_LEVEL)/$(MODEL_STAGE).v)
	@$(call require,model_correlation,$(wildcard $(BUILD)/$(MODEL_LEVEL)/$(MODEL_STAGE).spef),$(BUILD)/$(MODEL_LEVEL)/$(MODEL_STAGE).spef)
	@for corner in SS TT FF; do \
	  $(call check_session,checks/model_correlation.tcl,$(MODEL_CHECK_DIR)/$$corner.log,$(call model_settings,$$corner,$$(echo $$corner | tr A-Z a-z))) & \
	done; wait
	@python3 checks/verdict.py model_correlation =$(MODEL_CHECK_DIR)/SS.log =$(MODEL_CHECK_DIR)/TT.log =$(MODEL_CHECK_DIR)/FF.log

checks: check-reset-x check-throughput check-shift check-slvt check-latency check-flat-timing check-models

.PHONY: check-reset-x check-shift check-slvt check-latency check-flat-timing check-models checks
