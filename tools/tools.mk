# synthesis
SYNTH_THREADS ?= 8
SYNTH_EFFORT = 2
SYNTH_COMMAND = gatesyn --run-record $(1).record tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# equivalence reference, from the RTL as read by synthesis
# $(1) top, $(2) output, $(3) black boxes, $(4) ports taken off
EQUIV_REFERENCE = gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	$(foreach box,$(3),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
	--findings $(2).findings -o $(2) $(RTL_FILES)
EQUIV_JOB = tools/eqcheck_job.py
EQUIV_COMMAND = eqcheck --config
EQUIV_WALL_SECONDS = 1800

# layout, placement and routing
LAYOUT_THREADS ?= 8
LAYOUT_COMMAND = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_TOOL_FILES = tools/tools.mk
# router settings of its own, sourced by the top's global route
top_ROUTE_HOOKS = tools/route_hooks.tcl
# tree builder options of its own, sourced by the top's clock tree step
top_CTS_HOOKS = tools/cts_hooks.tcl

# versions, for tools/README.rst
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions

# the equivalence targets under the checker's name
eqcheck-port: equiv-port
eqcheck-top: equiv-top

.PHONY: eqcheck-port eqcheck-top
