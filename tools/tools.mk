GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null) $(shell $(LAYPNR) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_REBUILD ?= adders products chains
SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_REBUILD)

# synthesis of one level at the slow corner
synthesize = mkdir -p $(BUILD)/$(1)/logs && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_REBUILD="$(SYNTH_REBUILD)" \
  SYNTH_LIBS="$(slow_libs) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_ALLOW="$(SYNTH_ALLOW_$(1))" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
  SYNTH_SOURCES="$(RTL_FILES)" \
  SYNTH_MAPPED="$(CELL_MAPS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
  SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
  $(GATESYN) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
  grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/logs/synth.log

# one layout stage: level, script, log name, further settings
layout = mkdir -p $(BUILD)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) $(4) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
  grep '^figures' $(BUILD)/$(1)/logs/$(3).log || true

comma := ,

# equivalence of the tile's netlist after global placement against its RTL, scan shift held off
EQ_DIR := $(BUILD)/mti_tile/eqcheck
EQ_LIBS = $(slow_libs)

ci-equivalence: $(BUILD)/mti_tile/5_1_global_place.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(GATESYN) ref --top mti_tile $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/ref/ref.v $(CELL_MAPS) $(addprefix -v ,$(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(";", 1); \
	  name, ports = head.split("(", 1); ports = [p.strip() for p in ports.rstrip(")").split(",") if p.strip() != "scan_out"]; \
	  body = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body, count=1); \
	  sys.stdout.write(name + "(" + ", ".join(ports) + ");" + body)' $< > $(EQ_DIR)/net/net.v
	cp -r $(BUILD)/mti_tile/stages $(EQ_DIR)/stages
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mti_tile'"; \
	  echo "verilog_design2_top: 'mti_tile'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status
.PHONY: ci-equivalence

# cells and flops by unit, from a run that keeps each unit as a module. for counting only: nothing
# downstream reads this netlist
UNITS_mti_tile := mti_tile_lattice mti_tile_vertex mti_tile_edge mti_tile_norm mti_tile_recip mti_tile_interp
UNITS_mti_top := mti_reset_sync mti_ahb mti_ray_in mti_ray_store mti_trav mti_leaf_queue mti_fetch mti_decoder \
  mti_cache mti_bcast mti_hit_tree mti_result

$(addprefix synth-units-,$(LEVELS)): synth-units-%:
	mkdir -p $(BUILD)/$*/units && \
	  SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$*/units SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_REBUILD="$(SYNTH_REBUILD)" \
	  SYNTH_LIBS="$(slow_libs) $(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_ALLOW="$(SYNTH_ALLOW_$*)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	  SYNTH_SOURCES="$(RTL_FILES)" SYNTH_MAPPED="$(CELL_MAPS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	  SYNTH_SDC=$(SDC_$*) SYNTH_SDC_DIR=/opt/signoff SYNTH_UNITS="$(UNITS_$*)" \
	  $(GATESYN) tools/synth_units.tcl > $(BUILD)/$*/units/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/units/synth.log; exit 1; }
	cat $(BUILD)/$*/units/synth_results.txt $(BUILD)/$*/units/units.txt
.PHONY: $(addprefix synth-units-,$(LEVELS))
