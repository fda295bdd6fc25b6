# hand-off views of both levels, from the final databases that final-port,
# final-top and abstract-port leave; nothing here rebuilds them
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

handoff_final = $($(1)_DIR)/$(lastword $(FINAL_STEPS))
handoff_top = $(HANDOFF_DIR)/$($(1)_TOP)
# the level's macros at a corner, the partition's own view among them at the top
handoff_macro_libs = $(if $(filter SS,$(2)),$($(1)_MACRO_LIBS),$($(1)_MACRO_LIBS_$(2)))

HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(addprefix $(call handoff_final,$(level)),.odb $(FINAL_OUTPUTS))) \
	$(PARTITION_VIEWS)/usw_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/usw_port_$(corner).lib)

# every view: kind, level, corner, mode, file, source
handoff_view = $(1):$($(2)_TOP):$(3):$(4):$(5):$(6)
HANDOFF_VIEWS = $(foreach level,$(LEVELS), \
	$(call handoff_view,layout,$(level),-,-,$(call handoff_top,$(level)).gds,$(call handoff_final,$(level)).gds) \
	$(call handoff_view,abstract,$(level),-,-,$(call handoff_top,$(level)).lef,$(if $(filter port,$(level)),$(PARTITION_VIEWS)/usw_port.lef,$(call handoff_final,$(level)).odb)) \
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_view,timing,$(level),$(corner),both,$(call handoff_top,$(level))_$(corner).lib,$(if $(filter port,$(level)),$(PARTITION_VIEWS)/usw_port_$(corner).lib,$(call handoff_final,$(level)).odb)) \
		$(call handoff_view,parasitics,$(level),$(corner),-,$(call handoff_top,$(level))_$(corner).spef,$(call handoff_final,$(level))_$(corner).spef)) \
	$(call handoff_view,netlist,$(level),-,-,$(call handoff_top,$(level)).v,$(call handoff_final,$(level)).odb) \
	$(call handoff_view,physical_netlist,$(level),-,-,$(call handoff_top,$(level))_physical.v,$(call handoff_final,$(level)).v) \
	$(foreach mode,$(HANDOFF_MODES), \
		$(call handoff_view,constraints,$(level),-,$(mode),$(call handoff_top,$(level)).$(mode).sdc,constraints/$($(level)_TOP).$(mode).sdc)) \
	$(call handoff_view,pin_order,$(level),-,func,$(call handoff_top,$(level)).pins.csv,$(call handoff_final,$(level)).odb) \
	$(if $(filter top,$(level)), \
		$(call handoff_view,partition_placement,$(level),-,-,$(call handoff_top,$(level)).partitions.csv,$(call handoff_final,$(level)).odb) \
		$(call handoff_view,partition_pins,$(level),-,-,$(call handoff_top,$(level)).partition_pins.csv,$(call handoff_final,$(level)).odb)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_view,report,$(level),$(corner),$(mode),$(HANDOFF_DIR)/reports/$($(level)_TOP)_$(mode)_$(corner).rpt,$(call handoff_final,$(level))_$(corner).spef) \
		$(call handoff_view,report_summary,$(level),$(corner),$(mode),$(HANDOFF_DIR)/reports/$($(level)_TOP)_$(mode)_$(corner).csv,$(call handoff_final,$(level))_$(corner).spef))))

# $(1) name, $(2) command; the whole output goes to the log
handoff_run = mkdir -p $(HANDOFF_DIR)/logs; echo "handoff: $(1)"; \
	( $(2) ) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { \
		tail -n 5 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }

# one layout session on a level's final database
# $(1) level, $(2) corner of the libraries, $(3) constraints
handoff_db_env = LEVEL=$($(1)_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	LIB_FILES="$(call VIEW_LIB_FILES,$(2))" ADDITIONAL_LIBS="$(call handoff_macro_libs,$(1),$(2))" \
	IN_DB=$(call handoff_final,$(1)).odb SDC=$(3)

# the level timed from its netlist and parasitics, the top flat with the partitions'
# $(1) level, $(2) corner, $(3) mode
handoff_report_env = LEVEL=$($(1)_TOP) CORNER=$(2) MODE=$(3) \
	LIB_FILES="$(call VIEW_LIB_FILES,$(2))" ADDITIONAL_LIBS="$(MACRO_LIB_FILES)" \
	NETLIST=$(call handoff_final,$(1)).v SPEF=$(call handoff_final,$(1))_$(2).spef \
	$(if $(filter top,$(1)),PARTITION_NETLIST=$(call handoff_final,port).v PARTITION_SPEF=$(call handoff_final,port)_$(2).spef) \
	SDC=constraints/$($(1)_TOP).$(3).sdc PARASITICS=extracted CLOCK_TREE_BUILT=1 \
	REPORT=$(HANDOFF_DIR)/reports/$($(1)_TOP)_$(3)_$(2).rpt SUMMARY=$(HANDOFF_DIR)/reports/$($(1)_TOP)_$(3)_$(2).csv

# inputs, the run and the list of views to come
$(HANDOFF_DIR)/inputs.sha256:
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
		echo "handoff: missing or empty:$$missing"; \
		echo "handoff: final-port, final-top and abstract-port must be made first"; exit 1; \
	fi
	@mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	@printf '%s\n' "commit $$(git rev-parse HEAD)" "changed $$(git status --porcelain | wc -l)" > $(HANDOFF_DIR)/run.txt
	@printf '%s\n' $(HANDOFF_VIEWS) > $(HANDOFF_DIR)/manifest.txt
	@sha256sum $(HANDOFF_INPUTS) > $@.part && mv $@.part $@

# layout streams, the partition's own views, parasitics and the netlists as routed
handoff-copies: $(HANDOFF_DIR)/inputs.sha256
	@$(foreach level,$(LEVELS),cp $(call handoff_final,$(level)).gds $(call handoff_top,$(level)).gds && \
		cp $(call handoff_final,$(level)).v $(call handoff_top,$(level))_physical.v && \
		$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_final,$(level))_$(corner).spef $(call handoff_top,$(level))_$(corner).spef &&) true && ) true
	@cp $(PARTITION_VIEWS)/usw_port.lef $(call handoff_top,port).lef
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(PARTITION_VIEWS)/usw_port_$(corner).lib $(call handoff_top,port)_$(corner).lib &&) true

# the top's abstract and its timing views, one session a corner
handoff-views: $(HANDOFF_DIR)/inputs.sha256
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,views_usw_top_$(corner),env \
		$(call handoff_db_env,top,$(corner),constraints/usw_top.view.sdc) SPEF=$(call handoff_final,top)_$(corner).spef \
		OUT_LIB=$(call handoff_top,top)_$(corner).lib VIEW_NAME=usw_top_$(corner) \
		$(if $(filter SS,$(corner)),OUT_LEF=$(call handoff_top,top).lef) \
		$(LAYOUT_COMMAND) flow/handoff_views.tcl);)

# netlists without the physical-only cells
handoff-netlists: $(HANDOFF_DIR)/inputs.sha256
	@$(foreach level,$(LEVELS),$(call handoff_run,netlist_$($(level)_TOP),env \
		CHECK_DB=$(call handoff_final,$(level)).odb NETLIST_OUT=$(call handoff_top,$(level)).v \
		$(LAYOUT_COMMAND) scripts/write_netlist.tcl);)

# each mode's constraints as the final timing reads them
handoff-constraints: $(HANDOFF_DIR)/inputs.sha256
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,constraints_$($(level)_TOP)_$(mode),env \
		$(call handoff_db_env,$(level),SS,constraints/$($(level)_TOP).$(mode).sdc) \
		OUT_SDC=$(call handoff_top,$(level)).$(mode).sdc $(LAYOUT_COMMAND) flow/handoff_views.tcl);))

# pin orders, and where the partitions' pins land in the top
handoff-pins: $(HANDOFF_DIR)/inputs.sha256
	@$(foreach level,$(LEVELS),$(call handoff_run,pins_$($(level)_TOP),env \
		$(call handoff_db_env,$(level),SS,constraints/$($(level)_TOP).func.sdc) \
		PIN_ORDER=$(call handoff_top,$(level)).pins.csv \
		$(if $(filter top,$(level)),PARTITION_PLACEMENT=$(call handoff_top,$(level)).partitions.csv \
			PARTITION_PINS=$(call handoff_top,$(level)).partition_pins.csv) \
		$(LAYOUT_COMMAND) scripts/write_pin_order.tcl);)

# hold and clock trees of each level, mode and corner, each in a session of its own
handoff-reports: $(HANDOFF_DIR)/inputs.sha256
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_run,report_$($(level)_TOP)_$(mode)_$(corner),env \
		$(call handoff_report_env,$(level),$(corner),$(mode)) $(LAYOUT_COMMAND) scripts/report_handoff.tcl);)))

# the list of views, once the inputs are seen unchanged
handoff-list:
	@sha256sum --quiet -c $(HANDOFF_DIR)/inputs.sha256 || \
		{ echo "handoff: the final databases changed while the views were written"; exit 1; }
	@python3 scripts/handoff_tables.py views --dir $(HANDOFF_DIR) --arcs scan_clk --arcs core_clk

HANDOFF_STEPS = $(HANDOFF_DIR)/inputs.sha256 handoff-copies handoff-views handoff-netlists handoff-constraints handoff-pins handoff-reports handoff-list

handoff:
	@rm -rf $(HANDOFF_DIR)
	@start=$$(date +%s); \
	for step in $(HANDOFF_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done; \
	echo "handoff: $(HANDOFF_DIR) written in $$(( $$(date +%s) - start )) s"

# tables for the integration notes, from the hand-off folder
handoff-tables:
	python3 scripts/handoff_tables.py tables --dir $(HANDOFF_DIR) --out doc/handoff_tables.rst

.PHONY: handoff handoff-copies handoff-views handoff-netlists handoff-constraints handoff-pins \
	handoff-reports handoff-list handoff-tables
