# the simulator in the project's own checks

# scan shift through the netlist: $(1) file list, $(2) top of the design, $(3) folder of the chain table
SCAN_SIM_COMMAND = poppy sim -f $(1) --top scan_tb -nospecify +define+SCAN_TOP=$(2) -I $(3) --seed 1 +seed=1

# four-state run of the RTL after every reset: $(1) file list, $(2) plusargs
XCHECK_SIM_COMMAND = poppy sim -f $(1) --top xcheck_tb --seed 1 $(2)

CHECK_TOOL_FILES = tools/checks.mk
