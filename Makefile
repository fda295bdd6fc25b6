BUILD = build
export FLOW_HOME ?= /opt/orfs/flow

all: synth

include tools/tools.mk
-include mk/*.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

synth: $(foreach level,$(LEVELS),synth-$(level))
equiv: $(foreach level,$(LEVELS),equiv-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

ci:
	.ci/run

# every level from a clean build as far as the flow reaches, then sign-off and the project's own checks,
# each of which must also fail on a bad input. The levels are laid out in turn; a level's sign-off starts
# as soon as its layout and layout checks end, beside the next level's layout, and the last level's
# sign-off runs alone once the others have ended.
signoff_layout = synth-$(1) $(if $(wildcard flow/settings/$($(1)_TOP).tcl),$(foreach group,$(LAYOUT_GROUPS),$(group)-$(1)))
signoff_log = $(BUILD)/signoff-$($(1)_TOP).log

signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$($(level)_TOP) $(call signoff_log,$(level)))
	status=0; pids=; \
	$(foreach level,$(LEVELS),\
	$(MAKE) $(call signoff_layout,$(level)) || { wait; exit 1; }; \
	$(MAKE) check-floorplan-$(level) check-layout-$(level) equiv-$(level) || status=1; \
	$(if $(filter $(level),$(lastword $(LEVELS))),\
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach other,$(filter-out $(level),$(LEVELS)),cat $(call signoff_log,$(other)); )\
	signoff run signoff/$($(level)_TOP).toml --record || status=1; ,\
	{ signoff run signoff/$($(level)_TOP).toml --record >$(call signoff_log,$(level)) 2>&1 & pids="$$pids $$!"; }; ))\
	$(MAKE) checks || status=1; \
	$(MAKE) checks-selftest || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$($(level)_TOP))

.PHONY: all synth equiv early ci signoff clean
