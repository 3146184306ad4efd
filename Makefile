SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
RTL_DIR ?= rtl
BUILD_DIR ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
CLOCK_PERIOD ?= 7.5

PYTHON_EXE ?= python3
LEVELS := cdr_quad hornby_cdr
CORNERS := slow typ fast
STDCELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
lefs_of = $(STDCELL_LEF)/sg13g2_tech.lef $(STDCELL_LEF)/sg13g2_stdcell.lef $(SRAM_LEF) \
	$(foreach block,$(HARDENED_$(1)),$(BUILD_DIR)/$(block)/$(block).lef)
HARDENED_hornby_cdr := cdr_quad
LIB_TCL := $(wildcard flow/lib/*.tcl)

# the flow optimises against a flow variant of the functional constraints where one exists
sdc_of = $(firstword $(wildcard constraints/$(1).flow.sdc) constraints/$(1).func.sdc)

# a stage reruns only when the hash of its inputs' content changes
stamp = scripts/stamp.sh $(1) NUM_THREADS=$(NUM_THREADS) scripts/fixed_env.sh $(LIB_TCL) scripts/lef_antenna.py $(2)

tool_env = LEVEL=$(1) BUILD=$(BUILD_DIR)/$(1) BUILD_ROOT=$(BUILD_DIR) FLOW=flow RTL_FILES="$(RTL_FILES_$(1))" \
	SDC=$(SDC_$(1)) NUM_THREADS=$(NUM_THREADS) CLOCK_PERIOD=$(CLOCK_PERIOD)
# each stage runs with address-space randomization off and a fixed environment, so that it repeats exactly
openroad_run = $(call tool_env,$(1)) scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(2) \
	2>&1 | tee $(BUILD_DIR)/$(1)/logs/$(3).log

.PHONY: all ci-place clean FORCE
all: place-cdr_quad

define level_rules
SDC_$(1) ?= $$(call sdc_of,$(1))
B_$(1) := $(BUILD_DIR)/$(1)
SETUP_$(1) := flow/$(1)/setup.tcl
# the level's own RTL, as its sign-off configuration lists it
RTL_FILES_$(1) := $$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
# the level's own placement hooks
HOOKS_$(1) := $$(wildcard flow/$(1)/place_hooks.tcl)
# a level is floorplanned against its blocks' routed views, since its layout keeps the block's LEF from the
# floorplan on, and sign-off compares it with the final one (the fourth pass's top, placed against the
# partition's placed-stage abstract, failed that check)
ABSTRACT_$(1) := $$(foreach block,$$(HARDENED_$(1)),$(BUILD_DIR)/$$(block)/views.done $(BUILD_DIR)/$$(block)/$$(block).lef \
	$$(foreach corner,$(CORNERS),$(BUILD_DIR)/$$(block)/$$(block)_$$(corner).lib) $(BUILD_DIR)/$$(block)/2_floorplan.odb)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gplace-$(1) place-$(1) abstract-$(1) clean-$(1)
synth-$(1): $$(B_$(1))/1_synth.v
floorplan-$(1): $$(B_$(1))/2_floorplan.odb
pdn-$(1): $$(B_$(1))/3_pdn.odb
gplace-$(1): $$(B_$(1))/4_gplace.odb
place-$(1): $$(B_$(1))/5_place.odb
abstract-$(1): $$(B_$(1))/$(1).lef $$(foreach corner,$(CORNERS),$$(B_$(1))/$(1)_$$(corner).lib)

$$(B_$(1))/.dirs:
	mkdir -p $$(B_$(1))/logs $$(B_$(1))/reports
	touch $$@

$$(B_$(1))/1_synth.hash: FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/synth.tcl $$(RTL_FILES_$(1)) CLOCK_PERIOD=$(CLOCK_PERIOD))
$$(B_$(1))/1_synth.v: $$(B_$(1))/1_synth.hash
	$$(call tool_env,$(1)) $(YOSYS) -c flow/synth.tcl 2>&1 | tee $$(B_$(1))/logs/1_synth.log > /dev/null
	grep -A3 "Chip area\|cells$$$$" $$(B_$(1))/reports/synth_stat.txt | head -20

$$(B_$(1))/2_floorplan.hash: $$(B_$(1))/1_synth.v $$(ABSTRACT_$(1)) FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/$(1)/floorplan.tcl $$(B_$(1))/1_synth.v $$(SDC_$(1)) $$(ABSTRACT_$(1)))
$$(B_$(1))/2_floorplan.odb: $$(B_$(1))/2_floorplan.hash
	$$(call openroad_run,$(1),flow/$(1)/floorplan.tcl,2_floorplan)

$$(B_$(1))/3_pdn.hash: $$(B_$(1))/2_floorplan.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/pdn_$$(PDN_$(1)).tcl $$(B_$(1))/2_floorplan.odb $$(ABSTRACT_$(1)))
$$(B_$(1))/3_pdn.odb: $$(B_$(1))/3_pdn.hash
	$$(call openroad_run,$(1),flow/pdn_$$(PDN_$(1)).tcl,3_pdn)

$$(B_$(1))/4_gplace.hash: $$(B_$(1))/3_pdn.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/place.tcl $$(HOOKS_$(1)) flow/scan.tcl $$(B_$(1))/3_pdn.odb $$(SDC_$(1)) $$(ABSTRACT_$(1)))
$$(B_$(1))/4_gplace.odb: $$(B_$(1))/4_gplace.hash
	PLACE_STEP=global $$(call openroad_run,$(1),flow/place.tcl,4_gplace)

$$(B_$(1))/5_place.hash: $$(B_$(1))/4_gplace.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/place.tcl $$(HOOKS_$(1)) $$(B_$(1))/4_gplace.odb $$(SDC_$(1)) $$(ABSTRACT_$(1)))
$$(B_$(1))/5_place.odb: $$(B_$(1))/5_place.hash
	PLACE_STEP=detail $$(call openroad_run,$(1),flow/place.tcl,5_place)
	DEF=$$(B_$(1))/5_place.def PICTURE=$$(B_$(1))/place.png LEFS="$$(call lefs_of,$(1))" \
		$$(PYTHON_EXE) scripts/picture.py 2>&1 | grep -v "No mapping for layer" || true

$$(B_$(1))/abstract.hash: $$(B_$(1))/5_place.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/abstract.tcl $$(B_$(1))/5_place.odb $$(SDC_$(1)))
# each corner's view in a session of its own
$$(B_$(1))/$(1).lef $$(foreach corner,$(CORNERS),$$(B_$(1))/$(1)_$$(corner).lib) &: $$(B_$(1))/abstract.hash
	$$(foreach corner,$(CORNERS),CORNER=$$(corner) $$(call openroad_run,$(1),flow/abstract.tcl,abstract_$$(corner)) > /dev/null;)

clean-$(1):
	rm -rf $$(B_$(1))
endef

PDN_cdr_quad := partition
PDN_hornby_cdr := top
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ci: the partition through global placement, with its checks as errors
ci-place: gplace-cdr_quad
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(BUILD_DIR)/cdr_quad/4_gplace.odb cdr_quad

# ci: bench and mutants on the RTL, the placed partition, and both levels' constraints
CI_DIR := $(BUILD_DIR)/ci
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: ci ci-bench ci-early docs
ci: ci-bench ci-place ci-early docs

ci-bench:
	$(SIGNOFF) run signoff/hornby_cdr.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_DIR)/hornby_cdr.bench
	$(SIGNOFF) run signoff/cdr_quad.toml --only lock,design -j $(SIGNOFF_CORES) --out $(CI_DIR)/cdr_quad.design

# the top is not placed in ci: its early run reads its synthesized netlist and the partition's placed views
ci-early: ci-place abstract-cdr_quad synth-hornby_cdr
	$(SIGNOFF) run signoff/cdr_quad.toml --early $(BUILD_DIR)/cdr_quad/4_gplace.odb -j $(SIGNOFF_CORES) --out $(CI_DIR)/cdr_quad.early
	$(SIGNOFF) run signoff/hornby_cdr.toml --early $(BUILD_DIR)/hornby_cdr/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_DIR)/hornby_cdr.early

docs:
	mkdir -p $(BUILD_DIR)/docs
	for page in doc/*.rst; do \
		python3 -m docutils --halt=warning $$page $(BUILD_DIR)/docs/$$(basename $$page .rst).html; \
	done

# the measured figures of the integration notes, read from the reports of one build folder
FIGURES_BUILD ?= $(BUILD_DIR)
.PHONY: integration-figures
integration-figures:
	$(OPENROAD) -python -no_splash -exit scripts/integration_figures.py $(FIGURES_BUILD)

# sign-off: each level to GDS and its views, a whole sign-off run of each, then the project's own checks
# and flat timing; a level's run ends OPEN with exit 0 while its misses stand in signoff/pending
SIGNOFF_CONFIGS := $(LEVELS)
.PHONY: signoff $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config))
signoff: $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config))
	status=0; $(MAKE) -k checks flat-timing || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "$$config: $$(tail -n 1 $(BUILD_DIR)/signoff/$$config.log)"; \
		[ "$$(cat $(BUILD_DIR)/signoff/$$config.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# the top's run reads the partition's own verdict
signoff-hornby_cdr: signoff-cdr_quad

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: final-% views-%
	mkdir -p $(BUILD_DIR)/signoff
	# a failed run is kept in its status file, so that the next level and the checks still run, and the
	# signoff target fails at its end
	{ status=0; $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/$* 2>&1 || status=$$?; \
		echo $$status > $(BUILD_DIR)/signoff/$*.status; } | tee $(BUILD_DIR)/signoff/$*.log

clean: $(foreach level,$(LEVELS),clean-$(level))

FORCE:

-include flow/backend.mk
-include flow/checks.mk
-include flow/handoff.mk
