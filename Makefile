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
# each of which must also fail on a bad input
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$($(level)_TOP))
	$(MAKE) synth $(foreach level,$(LEVELS),$(foreach group,$(LAYOUT_GROUPS),$(if $(wildcard flow/settings/$($(level)_TOP).tcl),$(group)-$(level))))
	status=0; \
	for level in $(LEVELS); do \
		$(MAKE) check-floorplan-$$level check-layout-$$level equiv-$$level || status=1; \
	done; \
	for top in $(foreach level,$(LEVELS),$($(level)_TOP)); do \
		signoff run signoff/$$top.toml --record || status=1; \
	done; \
	$(MAKE) checks checks-selftest || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$($(level)_TOP))

.PHONY: all synth equiv early ci signoff clean
