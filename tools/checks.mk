# the project's own checks: the simulator runs the benches, the layout tool writes netlists and times
CHECK_TIMEOUT ?= 1800

# bench top, log, sources and options
check_simulation = timeout $(CHECK_TIMEOUT) $(POPPY) sim $(3) --top $(1) --threads $(CHECK_THREADS) > $(2) 2>&1 || true

# cell netlists run from X on the kit's models without their timing
check_netlist_simulation = $(call check_simulation,$(1),$(2),-nospecify $(3))

# script, log, settings
check_session = $(3) timeout $(CHECK_TIMEOUT) $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# top, parameter, log, sources: elaboration alone, by the simulator and by synthesis' reader. the exit
# code goes into LOG.rc, since a refusal is the result that some runs expect
check_elaboration_simulation = timeout $(CHECK_TIMEOUT) $(POPPY) elab --top $(1) -G $(2) $(4) > $(3) 2>&1; echo $$? > $(3).rc
check_elaboration_synthesis = timeout $(CHECK_TIMEOUT) $(GATESYN) lint --top $(1) -G $(2) $(4) > $(3) 2>&1; echo $$? > $(3).rc
