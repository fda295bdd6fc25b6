# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS = SEQ INVBUF SIMPLE AO OA
corner_libs = $(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib*))

# the first library sets the units (ps, fF); the RVT cells are only those
# that the clock gate, clock mux and synchronizer wrappers instantiate
SLOW_LIB_FILES = $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS) $(call corner_libs,RVT,SS)
MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# cells kept out of synthesis
# flops without a scan twin or with asynchronous controls, latches, scan flops
# (placed by the scan step), the weakest drives as the platform bars them
# for routing, and the RVT flavour
DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* \
	*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_R

# sources
RTL_FILES = rtl/usw_pkg.sv $(filter-out rtl/usw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_SDC_DIR = /opt/signoff

# levels
LEVELS = port top
PORTS = 0 1 2 3 4 5 6 7

port_TOP = usw_port
port_BLACKBOXES =
port_CLOCKS = core_clk rx_clk tx_clk scan_clk
port_RESETS = core_rst_n rx_rst_n tx_rst_n

top_TOP = usw_top
top_BLACKBOXES = usw_port
top_CLOCKS = core_clk $(foreach port,$(PORTS),p$(port)_rx_clk p$(port)_tx_clk) scan_clk
top_RESETS = core_rst_n axi_rst_n $(foreach port,$(PORTS),p$(port)_rx_rst_n p$(port)_tx_rst_n)

# layout steps in order, each run by flow/NAME.tcl on the database before it
FLOORPLAN_STEPS = 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 2_5_scan_swap
PLACE_STEPS = 3_1_global_place 3_2_scan_stitch 3_3_place
CTS_STEPS = 4_1_cts 4_2_cts_repair
ROUTE_STEPS = 5_1_global_route 5_2_detailed_route 5_3_fill
FINAL_STEPS = 6_1_eco 6_2_final
LAYOUT_STEPS = $(FLOORPLAN_STEPS) $(PLACE_STEPS) $(CTS_STEPS) $(ROUTE_STEPS) $(FINAL_STEPS)
# the scan flops' inputs are open from the swap until the stitch
SCAN_OPEN_STEPS = 2_5_scan_swap 3_1_global_place
LAYOUT_GROUPS = floorplan place cts route final
floorplan_STEPS = $(FLOORPLAN_STEPS)
place_STEPS = $(PLACE_STEPS)
cts_STEPS = $(CTS_STEPS)
route_STEPS = $(ROUTE_STEPS)
final_STEPS = $(FINAL_STEPS)
# steps from the clock tree on time every corner in one session
CORNER_STEPS = $(CTS_STEPS) $(ROUTE_STEPS) $(FINAL_STEPS)
# the functional mode is repaired up to routing, the ECO takes the shift mode
ECO_STEPS = 6_1_eco
# the router's own settings, read at global route and by the final extraction
HOOK_STEPS = 5_1_global_route 6_2_final
# the tree builder's own settings, where the tool set has any
CTS_HOOK_STEPS = 4_1_cts
step_script = flow/$(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1)))).tcl
space = $(empty) $(empty)

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,L SL R SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_LIB_FILES = $(SLOW_LIB_FILES) $(call corner_libs,SRAM,SS)
port_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
port_MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib

# the top places the partition by its abstract and times it by its slow view
PARTITION_VIEWS = $(BUILD)/usw_port/abstract
top_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/usw_port.lef
top_MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(PARTITION_VIEWS)/usw_port_SS.lib
top_LAYOUT_NEEDS = abstract-port
top_MACRO_LIBS_TT = $(LIB_DIR)/fakeregfile_128x64.lib $(PARTITION_VIEWS)/usw_port_TT.lib
top_MACRO_LIBS_FF = $(LIB_DIR)/fakeregfile_128x64.lib $(PARTITION_VIEWS)/usw_port_FF.lib
port_MACRO_LIBS_TT = $(port_MACRO_LIBS)
port_MACRO_LIBS_FF = $(port_MACRO_LIBS)

# the partition's own stream goes into the top's
top_MACRO_GDS = $(BUILD)/usw_port/6_2_final.gds
port_MACRO_GDS =

# the final step writes the netlist, the layout stream and one SPEF a corner
FINAL_OUTPUTS = .v .gds _SS.spef _TT.spef _FF.spef

# partition views, one session a corner, each holding the arcs of both modes
VIEW_CORNERS = SS TT FF
VIEW_LIB_FILES = $(foreach vt,LVT SLVT RVT SRAM,$(call corner_libs,$(vt),$(1)))

STAGE = python3 scripts/stage.py
PYTHON_EXE ?= python3

define level_rules
$(1)_DIR = $(BUILD)/$$($(1)_TOP)
$(1)_SDC = constraints/$$($(1)_TOP).func.sdc constraints/$$($(1)_TOP).shift.sdc

# synthesis
synth-$(1):
	@mkdir -p $$($(1)_DIR)
	@$$(STAGE) --name synth-$(1) --stamp $$($(1)_DIR)/1_synth.stamp --log $$($(1)_DIR)/logs/1_synth.log \
		$$(foreach file,$$(RTL_FILES) $$($(1)_SDC) $$(SYNTH_TOOL_FILES),--input $$(file)) \
		--output $$($(1)_DIR)/1_synth.v \
		-- env DESIGN_TOP=$$($(1)_TOP) SYNTH_OUT=$$($(1)_DIR)/1_synth SYNTH_THREADS=$$(SYNTH_THREADS) \
		SLOW_LIB_FILES="$$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$$(MACRO_LIB_FILES)" \
		DONT_USE_CELLS="$$(DONT_USE_CELLS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
		SYNTH_SOURCES="$$(RTL_FILES)" SIGNOFF_SDC_DIR=$$(SIGNOFF_SDC_DIR) \
		SYNTH_SDC=constraints/$$($(1)_TOP).func.sdc SYNTH_EFFORT=$$(SYNTH_EFFORT) \
		SYNTH_NETLIST=$$($(1)_DIR)/1_synth.v SYNTH_NETLIST_SDC=$$($(1)_DIR)/1_synth.sdc \
		$$(call SYNTH_COMMAND,$$($(1)_DIR)/1_synth)

# equivalence of the last netlist with the RTL, in the build folder's real path
$(1)_LAST_DB = $$(lastword $$(wildcard $$(foreach step,$$(LAYOUT_STEPS),$$($(1)_DIR)/$$(step).odb)))
$(1)_EQUIV_DB = $$(lastword $$(wildcard $$(foreach step,$$(filter-out $$(SCAN_OPEN_STEPS),$$(LAYOUT_STEPS)),$$($(1)_DIR)/$$(step).odb)))
$(1)_NETLIST = $$(if $$($(1)_EQUIV_DB),$$($(1)_DIR)/equiv/layout.v,$$($(1)_DIR)/1_synth.v)

equiv-$(1): synth-$(1)
	rm -rf $$($(1)_DIR)/equiv
	mkdir -p $$($(1)_DIR)/equiv/in
	$$(if $$($(1)_EQUIV_DB),env CHECK_DB=$$($(1)_EQUIV_DB) NETLIST_OUT=$$($(1)_NETLIST) $$(LAYOUT_COMMAND) scripts/write_netlist.tcl)
	$$(call EQUIV_REFERENCE,$$($(1)_TOP),$$($(1)_DIR)/equiv/in/reference.v,$$($(1)_BLACKBOXES),scan_out)
	python3 scripts/drop_ports.py --top $$($(1)_TOP) --port scan_out $$($(1)_NETLIST) $$($(1)_DIR)/equiv/in/netlist.v
	cp -r $$($(1)_DIR)/1_synth/hints $$($(1)_DIR)/equiv/in/hints
	python3 $$(EQUIV_JOB) --top $$($(1)_TOP) $$(foreach clock,$$($(1)_CLOCKS),--clock $$(clock)) \
		$$(foreach lib,$$(LAYOUT_LIB_FILES) $$(MACRO_LIB_FILES),--lib $$(lib)) \
		$$(foreach reset,$$($(1)_RESETS),--reset $$(reset)=0) --constant scan_en=0 --constant test_mode=0 \
		--findings $$($(1)_DIR)/equiv/in/reference.v.findings --hints in/hints --wall $$(EQUIV_WALL_SECONDS) \
		$$($(1)_DIR)/equiv/job.yaml
	@echo "equiv-$(1): $$(or $$($(1)_EQUIV_DB),$$($(1)_NETLIST)) against the RTL"
	cd $$$$(realpath $$($(1)_DIR)/equiv) && $$(EQUIV_COMMAND) job.yaml

# sign-off's early checks, on the placed design (before the tree) or else the netlist
$(1)_EARLY = $$(lastword $$(wildcard $$($(1)_DIR)/1_synth.v $$(foreach step,$$(FLOORPLAN_STEPS) $$(PLACE_STEPS),$$($(1)_DIR)/$$(step).def)))

early-$(1):
	@test -n "$$($(1)_EARLY)" || { echo "early-$(1): nothing synthesized or placed in $$($(1)_DIR)"; exit 1; }
	signoff run signoff/$$($(1)_TOP).toml --early $$($(1)_EARLY)

# floorplan and scan targets: utilization where placement starts, the rest on the placed design
$(1)_CHECK_ENV = LEVEL=$$($(1)_TOP) SETTINGS=flow/settings/$$($(1)_TOP).tcl LIMITS=signoff/$$($(1)_TOP).limits.toml \
	LIB_FILES="$$(LAYOUT_LIB_FILES)" ADDITIONAL_LIBS="$$($(1)_MACRO_LIBS)" SDC=constraints/$$($(1)_TOP).func.sdc \
	SCAN_CHAINS_FILE=$$($(1)_DIR)/scan_chains.txt

check-floorplan-$(1):
	@env $$($(1)_CHECK_ENV) CHECK_STAGE=start CHECK_DB=$$($(1)_DIR)/$$(lastword $$(FLOORPLAN_STEPS)).odb \
		$$(LAYOUT_COMMAND) scripts/check_floorplan.tcl
	@env $$($(1)_CHECK_ENV) CHECK_STAGE=placed CHECK_DB=$$($(1)_DIR)/$$(lastword $$(PLACE_STEPS)).odb \
		$$(LAYOUT_COMMAND) scripts/check_floorplan.tcl

# supplies, placement, routing and slack of the last layout step
check-layout-$(1):
	@test -n "$$($(1)_LAST_DB)" || { echo "check-layout-$(1): nothing laid out in $$($(1)_DIR)"; exit 1; }
	@env $$($(1)_CHECK_ENV) PLATFORM_DIR=$$(PLATFORM_DIR) CHECK_DB=$$($(1)_LAST_DB) \
		CLOCK_TREE_BUILT=$$(if $$(filter 2_% 3_%,$$(notdir $$($(1)_LAST_DB))),0,1) \
		$$(if $$(filter 6_2_final.odb,$$(notdir $$($(1)_LAST_DB))),SPEF=$$($(1)_DIR)/6_2_final_SS.spef) \
		$$(LAYOUT_COMMAND) scripts/check_layout.tcl

.PHONY: synth-$(1) equiv-$(1) early-$(1) check-floorplan-$(1) check-layout-$(1)
endef

# one layout step: level, step, the step before it
define step_rule
step-$(1)-$(2): $$(if $(3),step-$(1)-$(3),synth-$(1) $$($(1)_LAYOUT_NEEDS))
	@$$(STAGE) --name $(2)-$(1) --stamp $$($(1)_DIR)/$(2).stamp --log $$($(1)_DIR)/logs/$(2).log \
		$$(foreach file,$$(call step_script,$(2)) flow/load.tcl flow/settings/$$($(1)_TOP).tcl $$(LAYOUT_TOOL_FILES) \
			constraints/$$($(1)_TOP).func.sdc $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) \
			$$(if $$(filter $(2),$$(ECO_STEPS)),constraints/$$($(1)_TOP).shift.sdc) \
			$$(if $$(filter $(2),$$(CORNER_STEPS)),$$($(1)_MACRO_LIBS_TT) $$($(1)_MACRO_LIBS_FF)) \
			$$(if $$(filter $(2),6_2_final),flow/gds.py $$($(1)_MACRO_GDS)) \
			$$(if $$(filter $(2),$$(HOOK_STEPS)),$$($(1)_ROUTE_HOOKS)) \
			$$(if $$(filter $(2),$$(CTS_HOOK_STEPS)),$$($(1)_CTS_HOOKS)) \
			$$(if $(3),$$($(1)_DIR)/$(3).odb,$$($(1)_DIR)/1_synth.v),--input $$(file)) \
		--output $$($(1)_DIR)/$(2).odb --output $$($(1)_DIR)/$(2).def \
		$$(if $$(filter $(2),6_2_final),$$(foreach suffix,$$(FINAL_OUTPUTS),--output $$($(1)_DIR)/$(2)$$(suffix))) \
		-- env LEVEL=$$($(1)_TOP) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(LAYOUT_THREADS) \
		TECH_LEF=$$(TECH_LEF) SC_LEF="$$(SC_LEF)" ADDITIONAL_LEFS="$$($(1)_MACRO_LEFS)" \
		LIB_FILES="$$(LAYOUT_LIB_FILES)" ADDITIONAL_LIBS="$$($(1)_MACRO_LIBS)" \
		$$(if $$(filter $(2),$$(CORNER_STEPS)),LIB_FILES_TT="$$(call VIEW_LIB_FILES,TT)" LIB_FILES_FF="$$(call VIEW_LIB_FILES,FF)" \
			ADDITIONAL_LIBS_TT="$$($(1)_MACRO_LIBS_TT)" ADDITIONAL_LIBS_FF="$$($(1)_MACRO_LIBS_FF)") \
		$$(if $$(filter $(2),6_2_final),PYTHON_EXE=$$(PYTHON_EXE) MACRO_GDS="$$($(1)_MACRO_GDS)" \
			GDS_SCRIPT=flow/gds.py OUT_PREFIX=$$($(1)_DIR)/$(2)) \
		NETLIST=$$($(1)_DIR)/1_synth.v SDC=constraints/$$($(1)_TOP).$$(if $$(filter $(2),$$(ECO_STEPS)),shift,func).sdc \
		$$(if $(3),IN_DB=$$($(1)_DIR)/$(3).odb) OUT_DB=$$($(1)_DIR)/$(2).odb OUT_DEF=$$($(1)_DIR)/$(2).def \
		SCAN_CHAINS_FILE=$$($(1)_DIR)/scan_chains.txt \
		$$(if $$(and $$(filter $(2),$$(HOOK_STEPS)),$$($(1)_ROUTE_HOOKS)),ROUTE_HOOKS=$$($(1)_ROUTE_HOOKS)) \
		$$(if $$(and $$(filter $(2),$$(CTS_HOOK_STEPS)),$$($(1)_CTS_HOOKS)),CTS_HOOKS=$$($(1)_CTS_HOOKS)) \
		$$(LAYOUT_COMMAND) $$(call step_script,$(2))

.PHONY: step-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
step_pairs = $(wordlist 1,$(words $(LAYOUT_STEPS)),$(join $(LAYOUT_STEPS),$(addprefix :,synth $(LAYOUT_STEPS))))
$(foreach level,$(LEVELS),$(foreach pair,$(step_pairs),$(eval $(call step_rule,$(level),$(firstword $(subst :, ,$(pair))),$(filter-out synth,$(lastword $(subst :, ,$(pair))))))))

# stage groups
define group_rule
$(2)-$(1): step-$(1)-$(lastword $($(2)_STEPS))

.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(foreach group,$(LAYOUT_GROUPS),$(eval $(call group_rule,$(level),$(group)))))

# picture of the routed layout, drawn from the DEF by the open tool, with the
# top signal layer only and at half the width, since every layer gives a picture of over 10 MB
port_IMAGE_LAYERS = M6
top_IMAGE_LAYERS = M7

define image_rule
image-$(1):
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$$(TECH_LEF) SC_LEF="$$(SC_LEF)" ADDITIONAL_LEFS="$$($(1)_MACRO_LEFS)" \
		IN_DEF=$$($(1)_DIR)/$$(lastword $$(FINAL_STEPS)).def OUT_IMAGE=runs/$$($(1)_TOP)_route.png \
		IMAGE_LAYERS="$$($(1)_IMAGE_LAYERS)" IMAGE_WIDTH=1200 openroad -exit -no_splash flow/image.tcl

.PHONY: image-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call image_rule,$(level))))

# views from the routed partition, with its clock tree propagated
ABSTRACT_SOURCE = $(port_DIR)/$(lastword $(FINAL_STEPS)).odb

$(PARTITION_VIEWS)/view.sdc: final-port
	@mkdir -p $(PARTITION_VIEWS)
	printf 'set clock_tree_built 1\nsource constraints/usw_port.view.sdc\n' >$@

define view_rule
abstract-port-$(1): $(PARTITION_VIEWS)/view.sdc
	@$$(STAGE) --name abstract-port-$(1) --stamp $(PARTITION_VIEWS)/$(1).stamp --log $(port_DIR)/logs/abstract_$(1).log \
		$$(foreach file,flow/abstract.tcl flow/load.tcl flow/settings/usw_port.tcl $$(LAYOUT_TOOL_FILES) \
			$(PARTITION_VIEWS)/view.sdc constraints/usw_port.view.sdc constraints/usw_port.func.sdc $$(ABSTRACT_SOURCE),--input $$(file)) \
		--output $(PARTITION_VIEWS)/usw_port_$(1).lib --output $(PARTITION_VIEWS)/usw_port.lef \
		-- env LEVEL=usw_port PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(LAYOUT_THREADS) \
		TECH_LEF=$$(TECH_LEF) SC_LEF="$$(SC_LEF)" ADDITIONAL_LEFS="$$(port_MACRO_LEFS)" \
		LIB_FILES="$$(call VIEW_LIB_FILES,$(1))" ADDITIONAL_LIBS="$$(port_MACRO_LIBS)" \
		SDC=$(PARTITION_VIEWS)/view.sdc IN_DB=$$(ABSTRACT_SOURCE) \
		OUT_LEF=$(PARTITION_VIEWS)/usw_port.lef OUT_LIB=$(PARTITION_VIEWS)/usw_port_$(1).lib VIEW_NAME=usw_port_$(1) \
		$$(LAYOUT_COMMAND) flow/abstract.tcl

.PHONY: abstract-port-$(1)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

# corners one after another, each in a session of its own
abstract-port: $(foreach corner,$(VIEW_CORNERS),abstract-port-$(corner))
.NOTPARALLEL: abstract-port

.PHONY: abstract-port $(PARTITION_VIEWS)/view.sdc
