# hand-off views of each level, made from its final results as they stand
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_RUN ?= $(notdir $(abspath $(BUILD_DIR)))
handoff_results = $(addprefix $(BUILD_DIR)/$(1)/,1_synth.v final.odb final.gds final.v views.done \
	$(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))

.PHONY: handoff $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))

$(HANDOFF_DIR)/.dirs:
	mkdir -p $(HANDOFF_DIR)/logs $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level))
	touch $@

define handoff_rules
H_$(1) := $(HANDOFF_DIR)/$(1)
handoff-$(1): $$(H_$(1))/manifest.txt

# the flow's own targets run only for a level without results; once they exist, the views follow their
# content, and a stage that a changed script would make the flow rerun is not rerun here
$(HANDOFF_DIR)/logs/$(1).hash: FORCE | $(HANDOFF_DIR)/.dirs
	$$(if $$(filter-out $$(wildcard $$(call handoff_results,$(1))),$$(call handoff_results,$(1))),$(MAKE) final-$(1) views-$(1))
	@scripts/stamp.sh $$@ $$(call handoff_results,$(1))

HANDOFF_COPIES_$(1) := $$(addprefix $$(H_$(1))/,$(1).gds $(1)_synth.v $(1).v $(1).func.sdc $(1).shift.sdc \
	$$(foreach corner,$(CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).spef))
$$(HANDOFF_COPIES_$(1)) &: $(HANDOFF_DIR)/logs/$(1).hash constraints/$(1).func.sdc constraints/$(1).shift.sdc
	cp $(BUILD_DIR)/$(1)/final.gds $$(H_$(1))/$(1).gds
	cp $(BUILD_DIR)/$(1)/1_synth.v $$(H_$(1))/$(1)_synth.v
	cp $(BUILD_DIR)/$(1)/final.v $$(H_$(1))/$(1).v
	cp $$(foreach corner,$(CORNERS),$(BUILD_DIR)/$(1)/$(1)_$$(corner).lib $(BUILD_DIR)/$(1)/$(1)_$$(corner).spef) $$(H_$(1))
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(H_$(1))

# abstract, netlist with supply pins, rule reports and scan chains from the final database; a top's
# chains run through its blocks' own
HANDOFF_SESSION_$(1) := $$(addprefix $$(H_$(1))/,$(1).lef $(1)_pg.v rule_cells.txt bands.txt scan_chains.txt scan_order.csv)
$$(HANDOFF_SESSION_$(1)) &: $(HANDOFF_DIR)/logs/$(1).hash flow/handoff.tcl scripts/fixed_env.sh scripts/lef_antenna.py $(LIB_TCL) flow/$(1)/setup.tcl \
		constraints/$(1).shift.sdc $$(foreach block,$$(HARDENED_$(1)),$(HANDOFF_DIR)/$$(block)/scan_order.csv)
	LEVEL=$(1) BUILD=$(BUILD_DIR)/$(1) BUILD_ROOT=$(BUILD_DIR) HANDOFF=$(HANDOFF_DIR) FLOW=flow NUM_THREADS=$(NUM_THREADS) \
		scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).log | grep '^abstract:\|^hand-off:'

# the clock-layer check's own report; a miss stays in the report, while a check without a verdict stops the hand-off
$$(H_$(1))/clock_layers.txt: $(HANDOFF_DIR)/logs/$(1).hash scripts/check_clock_layers.py
	status=0; $(OPENROAD) -python -no_splash -exit scripts/check_clock_layers.py $(BUILD_DIR)/$(1)/final.odb $(1) \
		> $(HANDOFF_DIR)/logs/$(1)_clock_layers.log 2>&1 || status=$$$$?; \
	grep -v '^\[WARNING ORD-0039\]' $(HANDOFF_DIR)/logs/$(1)_clock_layers.log > $$@ || true; \
	if [ $$$$status -gt 1 ] || ! tail -n 1 $$@ | grep -qE '^(PASS|FAIL) '; then \
		echo "hand-off: clock-layer check of $(1) exited $$$$status without a verdict"; exit 2; \
	fi; \
	tail -n 1 $$@

# rewritten on every call, since it names the commit that wrote the views
$$(H_$(1))/manifest.txt: $$(HANDOFF_COPIES_$(1)) $$(HANDOFF_SESSION_$(1)) $$(H_$(1))/clock_layers.txt FORCE
	$(PYTHON_EXE) scripts/handoff_manifest.py $(1) $(BUILD_DIR)/$(1) $$(H_$(1)) "$(HANDOFF_RUN)"
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
