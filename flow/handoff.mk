# hand-off views of each level, made from its final results as they stand
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_RUN ?= $(notdir $(abspath $(BUILD_DIR)))
HANDOFF_FROM_cdr_quad := cdr_quad
HANDOFF_FROM_hornby_cdr := hornby_cdr
HANDOFF_TARGETS_cdr_quad := final-cdr_quad views-cdr_quad
HANDOFF_TARGETS_hornby_cdr := final-hornby_cdr views-hornby_cdr
handoff_results = $(addprefix $(BUILD_DIR)/$(HANDOFF_FROM_$(1))/,1_synth.v final.odb final.gds final.v views.done \
	$(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))

HANDOFF_MODES := func shift
STA ?= sta

.PHONY: handoff handoff-sdc $(addprefix handoff-,$(LEVELS)) $(addprefix handoff-sdc-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))
handoff-sdc: $(addprefix handoff-sdc-,$(LEVELS))

$(HANDOFF_DIR)/.dirs:
	mkdir -p $(HANDOFF_DIR)/logs $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level))
	touch $@

define handoff_rules
H_$(1) := $(HANDOFF_DIR)/$(1)
handoff-$(1): $$(H_$(1))/manifest.txt

# the flow's own targets run only for a level without results; once they exist, the views follow their
# content, and a stage that a changed script would make the flow rerun is not rerun here
$(HANDOFF_DIR)/logs/$(1).hash: FORCE | $(HANDOFF_DIR)/.dirs
	$$(if $$(filter-out $$(wildcard $$(call handoff_results,$(1))),$$(call handoff_results,$(1))),$(MAKE) $(HANDOFF_TARGETS_$(1)))
	@scripts/stamp.sh $$@ $$(call handoff_results,$(1))

HANDOFF_COPIES_$(1) := $$(addprefix $$(H_$(1))/,$(1).gds $(1)_synth.v $(1).v \
	$$(foreach corner,$(CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).spef))
$$(HANDOFF_COPIES_$(1)) &: $(HANDOFF_DIR)/logs/$(1).hash
	cp $(BUILD_DIR)/$(HANDOFF_FROM_$(1))/final.gds $$(H_$(1))/$(1).gds
	cp $(BUILD_DIR)/$(HANDOFF_FROM_$(1))/1_synth.v $$(H_$(1))/$(1)_synth.v
	cp $(BUILD_DIR)/$(HANDOFF_FROM_$(1))/final.v $$(H_$(1))/$(1).v
	cp $$(foreach corner,$(CORNERS),$(BUILD_DIR)/$(HANDOFF_FROM_$(1))/$(1)_$$(corner).lib \
		$(BUILD_DIR)/$(HANDOFF_FROM_$(1))/$(1)_$$(corner).spef) $$(H_$(1))

# the constraints of each mode as plain SDC, one file a corner, since their port delays count from the clock
# arrival at a register, which sign-off's helper measures and the file holds as a number; each file is then
# timed against the constraints, and a difference or a warning stops the hand-off with the report in place
HANDOFF_SDC_CHECKS_$(1) := $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(CORNERS),\
	$(HANDOFF_DIR)/logs/sdc_check/$(1).$$(mode).$$(corner).txt))
handoff-sdc-$(1): $(HANDOFF_DIR)/logs/$(1)_sdc_check.done

$(HANDOFF_DIR)/logs/$(1)_sdc_check.done: $$(HANDOFF_SDC_CHECKS_$(1))
	{ echo "Hand-off SDC of $(1), each file and the constraints of its mode read in plain sta sessions of their own on the"; \
	  echo "final netlist and the parasitics of the file's corner. Slacks are in ns and must agree within 0.00001 ns."; \
	  for run in $$^; do echo; cat $$$$run; done; } > $$(H_$(1))/sdc_check.txt
	grep -E '^(PASS|FAIL) $(1) [a-z]+ [a-z]+: ' $$(H_$(1))/sdc_check.txt
	! grep -q '^FAIL' $$(H_$(1))/sdc_check.txt
	touch $$@

# abstract, netlist with supply pins, rule reports and scan chains from the final database; a top's
# chains run through its blocks' own
HANDOFF_SESSION_$(1) := $$(addprefix $$(H_$(1))/,$(1).lef $(1)_pg.v rule_cells.txt bands.txt scan_chains.txt scan_order.csv)
$$(HANDOFF_SESSION_$(1)) &: $(HANDOFF_DIR)/logs/$(1).hash flow/handoff.tcl scripts/fixed_env.sh scripts/lef_antenna.py $(LIB_TCL) flow/$(1)/setup.tcl \
		constraints/$(1).shift.sdc $$(foreach block,$$(HARDENED_$(1)),$(HANDOFF_DIR)/$$(block)/scan_order.csv)
	LEVEL=$(1) BUILD=$(BUILD_DIR)/$(HANDOFF_FROM_$(1)) BUILD_ROOT=$(BUILD_DIR) HANDOFF=$(HANDOFF_DIR) FLOW=flow NUM_THREADS=$(NUM_THREADS) \
		scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).log | grep '^abstract:\|^hand-off:'

# the clock-layer check's own report; a miss stays in the report, while a check without a verdict stops the hand-off
$$(H_$(1))/clock_layers.txt: $(HANDOFF_DIR)/logs/$(1).hash scripts/check_clock_layers.py
	status=0; $(OPENROAD) -python -no_splash -exit scripts/check_clock_layers.py $(BUILD_DIR)/$(HANDOFF_FROM_$(1))/final.odb $(1) \
		> $(HANDOFF_DIR)/logs/$(1)_clock_layers.log 2>&1 || status=$$$$?; \
	grep -v '^\[WARNING ORD-0039\]' $(HANDOFF_DIR)/logs/$(1)_clock_layers.log > $$@ || true; \
	if [ $$$$status -gt 1 ] || ! tail -n 1 $$@ | grep -qE '^(PASS|FAIL) '; then \
		echo "hand-off: clock-layer check of $(1) exited $$$$status without a verdict"; exit 2; \
	fi; \
	tail -n 1 $$@

# rewritten on every call, since it names the commit that wrote the views
$$(H_$(1))/manifest.txt: $$(HANDOFF_COPIES_$(1)) $$(HANDOFF_SESSION_$(1)) $$(H_$(1))/clock_layers.txt \
		$(HANDOFF_DIR)/logs/$(1)_sdc_check.done FORCE
	$(PYTHON_EXE) scripts/handoff_manifest.py $(1) $(BUILD_DIR)/$(HANDOFF_FROM_$(1)) $$(H_$(1)) "$(HANDOFF_RUN)"
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# one session for each file; the check reads the constraints and the file in a session each, one after the other
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_DIR)/logs/$(1).hash $(foreach block,$(HARDENED_$(1)),$(HANDOFF_DIR)/logs/$(block).hash) \
		constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl scripts/fixed_env.sh flow/lib/kit.tcl flow/$(1)/setup.tcl | $(HANDOFF_DIR)/.dirs
	LEVEL=$(1) CORNER=$(3) SDC=constraints/$(1).$(2).sdc BUILD=$(BUILD_DIR)/$(HANDOFF_FROM_$(1)) BUILD_ROOT=$(BUILD_DIR) \
		HANDOFF=$(HANDOFF_DIR) FLOW=flow \
		scripts/fixed_env.sh $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl 2>&1 \
		| tee $(HANDOFF_DIR)/logs/sdc_$(1).$(2).$(3).log | grep '^hand-off sdc:\|^FAIL\|^Error'

# a run without a verdict stops here; one with a verdict goes into the level's report
$(HANDOFF_DIR)/logs/sdc_check/$(1).$(2).$(3).txt: $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc scripts/check_handoff_sdc.py
	mkdir -p $$(@D)
	status=0; STA=$(STA) $(PYTHON_EXE) scripts/check_handoff_sdc.py $(1) $(2) $(3) $(BUILD_DIR) $(HANDOFF_DIR) $$(@D) \
		--results $(BUILD_DIR)/$(HANDOFF_FROM_$(1)) \
		> $$@ 2>&1 || status=$$$$?; \
	if ! tail -n 1 $$@ | grep -qE '^(PASS|FAIL) $(1) $(2) $(3): '; then \
		echo "hand-off: SDC check of $(1) $(2) $(3) exited $$$$status without a verdict"; exit 2; \
	fi; \
	tail -n 1 $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))
