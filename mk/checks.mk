# the project's own checks beside sign-off, on the final layout of each level
# (pattern rules, because this file is read before the levels are defined)
CHECKS_DIR = $(BUILD)/checks
CHECK_CORNERS = SS TT FF
CHECK_MODES = func shift
CHECK_HOLD_CORNER = FF

# CHECKS_FROM=placed runs them on the placed databases, with wires estimated from the placement
CHECKS_FROM ?= final
ifeq ($(CHECKS_FROM),placed)
check_db = $($(1)_DIR)/$(lastword $(PLACE_STEPS)).odb
check_netlist = $(CHECKS_DIR)/$($(1)_TOP)/placed.v
check_spef = $(CHECKS_DIR)/$($(1)_TOP)/placed.spef
CHECK_PARASITICS = estimated
CHECK_TREE_BUILT = 0
else
check_db = $($(1)_DIR)/6_2_final.odb
check_netlist = $($(1)_DIR)/6_2_final.v
check_spef = $($(1)_DIR)/6_2_final_$(2).spef
CHECK_PARASITICS = extracted
CHECK_TREE_BUILT = 1
endif
# utilization is judged where placement ends, whatever follows
check_placed_db = $($(1)_DIR)/$(lastword $(PLACE_STEPS)).odb
check_dir = $(CHECKS_DIR)/$($(1)_TOP)

# the top is timed flat, each partition instance with the partition's own netlist and parasitics
check_partition = $(if $(filter top,$(1)),PARTITION_NETLIST=$(call check_netlist,port) \
	PARTITION_SPEF=$(call check_spef,port,$(2)))
check_levels = $(if $(filter top,$(1)),port top,$(1))

# $(1) level, $(2) corner, $(3) mode
check_netlist_env = LEVEL=$($(1)_TOP) CORNER=$(2) MODE=$(3) LIB_FILES="$(call VIEW_LIB_FILES,$(2))" \
	ADDITIONAL_LIBS="$(MACRO_LIB_FILES)" NETLIST=$(call check_netlist,$(1)) SPEF=$(call check_spef,$(1),$(2)) \
	$(call check_partition,$(1),$(2)) SDC=constraints/$($(1)_TOP).$(3).sdc \
	PARASITICS=$(CHECK_PARASITICS) CLOCK_TREE_BUILT=$(CHECK_TREE_BUILT)

check_db_env = CHECK_DB=$(call check_db,$(1)) SCAN_CHAINS_FILE=$($(1)_DIR)/scan_chains.txt \
	LIB_FILES="$(call VIEW_LIB_FILES,SS)" ADDITIONAL_LIBS="$($(1)_MACRO_LIBS)" SDC=constraints/$($(1)_TOP).func.sdc

# keeps the whole output in $(1) and shows the check's own lines
show_check = grep -v -e '^read ' -e '^generated-by' -e '^\[INFO' -e '^\[WARNING' -e '^Warning' $(1) || true
run_check = mkdir -p $(dir $(1)); $(2) >$(1) 2>&1; status=$$?; $(call show_check,$(1)); exit $$status

# the simulator's closing line must be there, and must count no failure
sim_passed = grep -qx '[0-9]* passed, 0 failed' $(1)

# netlist and estimated parasitics of a placed database, remade when the database is newer
define estimate_level
out=$(call check_dir,$(1))/placed; db=$(call check_placed_db,$(1)); \
if [ ! -e $$out.spef ] || [ $$db -nt $$out.spef ] || [ scripts/write_estimates.tcl -nt $$out.spef ]; then \
	( $(call run_check,$(call check_dir,$(1))/estimates.log,env LIB_FILES="$(call VIEW_LIB_FILES,SS)" \
		ADDITIONAL_LIBS="$($(1)_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$$db \
		NETLIST_OUT=$$out.v SPEF_OUT=$$out.spef $(LAYOUT_COMMAND) scripts/write_estimates.tcl) ) || exit 1; \
fi
endef

check-inputs-%:
	@$(if $(filter placed,$(CHECKS_FROM)),$(foreach level,$(call check_levels,$*),$(call estimate_level,$(level));),true)

# setup and hold in both modes at every corner, each in a session of its own
check-timing-%: check-inputs-%
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),( $(call run_check,$(call check_dir,$*)/timing_$(mode)_$(corner).log,env \
		$(call check_netlist_env,$*,$(corner),$(mode)) $(LAYOUT_COMMAND) scripts/check_timing.tcl) ) || status=1;)) \
	exit $$status

# utilization and the channels between partitions, where placement ends
check-util-%:
	@$(call run_check,$(call check_dir,$*)/util.log,env CHECK_DB=$(call check_placed_db,$*) \
		$(LAYOUT_COMMAND) scripts/check_util.tcl)

# insertion delay and skew of every clock at every corner, scan_clk in shift mode
check-clocks-%: check-inputs-%
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),( $(call run_check,$(call check_dir,$*)/clocks_$(corner).log,env \
		$(call check_netlist_env,$*,$(corner),func) $(LAYOUT_COMMAND) scripts/check_clocks.tcl) ) || status=1; \
		( $(call run_check,$(call check_dir,$*)/clocks_shift_$(corner).log,env \
		$(call check_netlist_env,$*,$(corner),shift) $(LAYOUT_COMMAND) scripts/check_clocks.tcl) ) || status=1;) \
	exit $$status

# SLVT share and hold buffers, at the corner where hold is repaired
check-cells-%: check-inputs-%
	@$(call run_check,$(call check_dir,$*)/cells.log,env $(call check_netlist_env,$*,$(CHECK_HOLD_CORNER),func) \
		$(LAYOUT_COMMAND) scripts/check_cells.tcl)

# clock-pin slew at every corner in both modes
check-slew-%: check-inputs-%
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),( $(call run_check,$(call check_dir,$*)/slew_$(mode)_$(corner).log,env \
		$(call check_netlist_env,$*,$(corner),$(mode)) $(LAYOUT_COMMAND) scripts/check_slew.tcl) ) || status=1;)) \
	exit $$status

# scan chains in the database against the record, and the chain table for the shift
check-chains-port:
	@$(call run_check,$(call check_dir,port)/scan_chains.log,env $(call check_db_env,port) \
		CHAIN_TABLE=$(call check_dir,port)/scan_chains.svh $(LAYOUT_COMMAND) scripts/check_scan.tcl)

check-chains-top: check-chains-port
	@$(call run_check,$(call check_dir,top)/scan_chains.log,env $(call check_db_env,top) \
		CHAIN_TABLE=$(call check_dir,top)/scan_chains.svh PARTITION_CHAIN_TABLE=$(call check_dir,port)/scan_chains.svh \
		$(LAYOUT_COMMAND) scripts/check_scan.tcl)

# cell models of every threshold flavour, from the kit's RVT models
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))

check-cell-models:
	@mkdir -p $(dir $(CELL_MODELS))
	@python3 scripts/cell_models.py --out $(CELL_MODELS) $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# a shift through every chain of the level's netlist, the partitions' chains included at the top
check-scan-%: check-chains-% check-inputs-% check-cell-models
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(foreach level,$(call check_levels,$*),$(call check_netlist,$(level))) \
		tests/cases/scan/scan_tb.sv > $(call check_dir,$*)/scan_files.f
	@$(call SCAN_SIM_COMMAND,$(call check_dir,$*)/scan_files.f,$($*_TOP),$(call check_dir,$*)) \
		> $(call check_dir,$*)/scan_shift.log 2>&1; \
	status=$$?; grep -e '^scan_tb' -e 'passed,' -e 'ERROR' $(call check_dir,$*)/scan_shift.log; \
	test $$status -eq 0 && $(call sim_passed,$(call check_dir,$*)/scan_shift.log)

# no unknown output of the top after any reset, in the simulator's four-state mode
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_FILES = $(RTL_FILES) $(MACRO_MODELS) tb/usw_tb_cells.sv tests/cases/xcheck/xcheck_tb.sv

# $(1) log, $(2) plusargs
define run_xcheck
mkdir -p $(XCHECK_DIR); printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f; \
$(call XCHECK_SIM_COMMAND,$(XCHECK_DIR)/files.f,$(2)) > $(1) 2>&1; \
status=$$?; grep -e '^xcheck_tb' -e 'passed,' -e 'ERROR' $(1); \
test $$status -eq 0 && $(call sim_passed,$(1))
endef

check-xprop:
	@$(call run_xcheck,$(XCHECK_DIR)/sim.log,)

CHECK_KINDS = timing util clocks cells slew scan
CHECK_TARGETS = $(foreach kind,$(CHECK_KINDS),$(foreach level,$(LEVELS),check-$(kind)-$(level))) check-xprop

# every check, each to its end, failing if any failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi

# each check on a bad input must fail, with its own message
SELFTEST_DIR = $(CHECKS_DIR)/selftest

# $(1) name, $(2) message expected, $(3) command
define expect_failure
log=$(SELFTEST_DIR)/$(1).log; \
if ( $(3) ) >$$log 2>&1; then echo "checks-selftest: $(1) passed on a bad input"; status=1; \
elif grep -q -e '$(2)' $$log; then echo "checks-selftest: $(1) fails as it must: $$(grep -m1 -e '$(2)' $$log)"; \
else echo "checks-selftest: $(1) failed without '$(2)', see $$log"; status=1; fi
endef

# one standard cell of a copy of a final database moved half a site off its grid,
# or into the top's notch at the north-east corner of the die
define move_cell_tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    break
  }
}
lassign [$inst getLocation] x y
if {$::env(MOVE) eq "off_site"} {
  set site [[lindex [$block getRows] 0] getSite]
  $inst setLocation [expr {$x + [$site getWidth] / 2}] $y
} else {
  set die [$block getDieArea]
  set step [expr {5 * [$block getDbUnitsPerMicron]}]
  $inst setLocation [expr {[$die xMax] - $step}] [expr {[$die yMax] - $step}]
}
puts "moved [$inst getName] from ($x, $y) to ([join [$inst getLocation] {, }])"
write_db $::env(DB_OUT)
endef

# a copy of the top's placed database whose last partition in the row is moved
# 10 um away from its neighbour, so that their channel is over the ceiling
define widen_channel_tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set last {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "usw_port" && ($last eq {} || [[$inst getBBox] xMin] > [[$last getBBox] xMin])} {
    set last $inst
  }
}
lassign [$last getLocation] x y
$last setPlacementStatus PLACED
$last setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
puts "moved [$last getName] from ($x, $y) to ([join [$last getLocation] {, }])"
write_db $::env(DB_OUT)
endef

placement_copy = $(SELFTEST_DIR)/$(top_TOP)_$(1).odb
placement_check = env $(top_CHECK_ENV) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(1) CLOCK_TREE_BUILT=1 \
	SPEF=$(top_DIR)/6_2_final_SS.spef $(LAYOUT_COMMAND) scripts/check_layout.tcl

# the layout check on the two copies of the top's final database
define placement_selftest
printf '%s\n' "$$MOVE_CELL_TCL" > $(SELFTEST_DIR)/move_cell.tcl; \
$(foreach move,off_site notch,env CHECK_DB=$(top_DIR)/6_2_final.odb MOVE=$(move) DB_OUT=$(call placement_copy,$(move)) \
	$(LAYOUT_COMMAND) $(SELFTEST_DIR)/move_cell.tcl >$(SELFTEST_DIR)/$(top_TOP)_$(move).log 2>&1 || status=1;) \
$(call expect_failure,placement-site,FAIL cells off their sites,$(call placement_check,$(call placement_copy,off_site))); \
$(call expect_failure,placement-notch,lie in the notch,$(call placement_check,$(call placement_copy,notch)))
endef

checks-selftest checks-selftest-placement: export MOVE_CELL_TCL = $(value move_cell_tcl)
checks-selftest: export WIDEN_CHANNEL_TCL = $(value widen_channel_tcl)

checks-selftest-placement:
	@mkdir -p $(SELFTEST_DIR)
	@status=0; \
	$(placement_selftest); \
	exit $$status

checks-selftest: check-inputs-top check-chains-top check-cell-models
	@mkdir -p $(SELFTEST_DIR)
	@status=0; \
	$(call expect_failure,timing,FAIL func setup slack,env $(call check_netlist_env,top,SS,func) REQUIRED_SLACK_PS=1000 \
		$(LAYOUT_COMMAND) scripts/check_timing.tcl); \
	$(call expect_failure,util,FAIL utilization,env CHECK_DB=$(call check_placed_db,port) UTILIZATION_LIMIT=0.5 \
		$(LAYOUT_COMMAND) scripts/check_util.tcl); \
	$(call expect_failure,channels,FAIL channel between,env CHECK_DB=$(call check_placed_db,top) CHANNEL_WIDTH=20 \
		$(LAYOUT_COMMAND) scripts/check_util.tcl); \
	printf '%s\n' "$$WIDEN_CHANNEL_TCL" > $(SELFTEST_DIR)/widen_channel.tcl; \
	env CHECK_DB=$(call check_placed_db,top) DB_OUT=$(SELFTEST_DIR)/$(top_TOP)_wide_channel.odb \
		$(LAYOUT_COMMAND) $(SELFTEST_DIR)/widen_channel.tcl >$(SELFTEST_DIR)/$(top_TOP)_wide_channel.log 2>&1 || status=1; \
	$(call expect_failure,channels-ceiling,wider than,env CHECK_DB=$(SELFTEST_DIR)/$(top_TOP)_wide_channel.odb \
		$(LAYOUT_COMMAND) scripts/check_util.tcl); \
	$(call expect_failure,clocks,check_clocks: FAIL,env $(call check_netlist_env,port,SS,func) BUDGET_SCALE=0.1 \
		$(LAYOUT_COMMAND) scripts/check_clocks.tcl); \
	$(call expect_failure,cells,FAIL SLVT share,env $(call check_netlist_env,port,FF,func) SLVT_SHARE_LIMIT=0.01 \
		$(LAYOUT_COMMAND) scripts/check_cells.tcl); \
	$(call expect_failure,hold-area,FAIL hold buffers take,env $(call check_netlist_env,port,FF,func) HOLD_AREA_LIMIT=0 \
		$(LAYOUT_COMMAND) scripts/check_cells.tcl); \
	printf 'set_max_transition -clock_path 1 [all_clocks]\n' > $(SELFTEST_DIR)/slew_limit.sdc; \
	$(call expect_failure,slew,clock pins of,env $(call check_netlist_env,port,SS,func) EXTRA_SDC=$(SELFTEST_DIR)/slew_limit.sdc \
		$(LAYOUT_COMMAND) scripts/check_slew.tcl); \
	awk '/^chain/ { n = 0 } !/^chain/ && ++n == 2 { second = $$0; next } !/^chain/ && n == 3 { print; print second; next } \
		{ print }' $(port_DIR)/scan_chains.txt > $(SELFTEST_DIR)/scan_chains_swapped.txt; \
	$(call expect_failure,chain-order,order differs from the record,env $(call check_db_env,port) \
		SCAN_CHAINS_FILE=$(SELFTEST_DIR)/scan_chains_swapped.txt CHAIN_TABLE=$(SELFTEST_DIR)/scan_chains.svh \
		$(LAYOUT_COMMAND) scripts/check_scan.tcl); \
	$(call expect_failure,chain-length,over 1000,env $(call check_db_env,port) MAX_CHAIN_LENGTH=1000 \
		CHAIN_TABLE=$(SELFTEST_DIR)/scan_chains.svh $(LAYOUT_COMMAND) scripts/check_scan.tcl); \
	mkdir -p $(SELFTEST_DIR)/shift; \
	sed 's/^localparam int CHAIN_LENGTH \[SCAN_PAIRS\] = .{\([0-9]*\)/localparam int CHAIN_LENGTH [SCAN_PAIRS] = '"'"'{\1 + 1/' \
		$(call check_dir,port)/scan_chains.svh > $(SELFTEST_DIR)/shift/scan_chains.svh; \
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(call check_netlist,port) tests/cases/scan/scan_tb.sv > $(SELFTEST_DIR)/shift/files.f; \
	$(call expect_failure,scan-shift,chains do not shift,$(call SCAN_SIM_COMMAND,$(SELFTEST_DIR)/shift/files.f,$(port_TOP),$(SELFTEST_DIR)/shift)); \
	$(call expect_failure,xprop,outputs of usw_top are unknown,$(call run_xcheck,$(SELFTEST_DIR)/xprop_sim.log,+without_axi_reset)); \
	$(placement_selftest); \
	exit $$status

.PHONY: check-chains-port check-chains-top check-cell-models check-xprop checks checks-selftest checks-selftest-placement
