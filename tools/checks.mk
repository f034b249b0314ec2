# ===========================================================================
# checks.mk : simulator commands of the own checks
# ===========================================================================

POPPY ?= poppy

# The kit's cell models get a unit delay on every flip-flop output and
# none on gates, so the zero-delay clock tree and clock gates cannot race
# the data. -nospecify drops the models' timing checks, which would read
# the unit delay as a hold violation.
# The SRAM models print every access, and the simulator warns on each
# untyped port of the cell models: the log keeps both, the console
# neither.
# $(call gate_simulation,WORK_DIR,TOP,SOURCES,LIBRARIES,PLUSARGS)
gate_simulation = cd $(1) && status=0 && \
	{ $(POPPY) sim --top $(2) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	    -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps \
	    $(addprefix -v ,$(4)) $(3) $(5) > $(2).log 2>&1 || status=$$?; } && \
	grep -v -e ' Reading ' -e ' Writing ' -e 'warning: ' $(2).log; \
	exit $$status

# RTL runs keep the kit's cell models for the cells that the wrappers
# instantiate, without their timing checks.
# $(call rtl_simulation,WORK_DIR,TOP,SOURCES,LIBRARIES,PLUSARGS)
rtl_simulation = cd $(1) && status=0 && \
	{ $(POPPY) sim --top $(2) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	    -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
	    $(addprefix -v ,$(4)) $(3) $(5) > $(2).log 2>&1 || status=$$?; } && \
	grep -v -e 'warning: ' $(2).log; \
	exit $$status
