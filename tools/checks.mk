# the project's own checks: the simulator runs the benches, the layout tool writes netlists and times
CHECK_TIMEOUT ?= 1800

# bench top, log, sources and options
check_simulation = timeout $(CHECK_TIMEOUT) $(POPPY) sim $(3) --top $(1) --threads $(CHECK_THREADS) > $(2) 2>&1 || true

# cell netlists run from X on the kit's models without their timing
check_netlist_simulation = $(call check_simulation,$(1),$(2),-nospecify $(3))

# script, log, settings
check_session = $(3) timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1
