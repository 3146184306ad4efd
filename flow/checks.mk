# the project's own rule checks, each writing its lines to build/checks
CHECKS_DIR := $(BUILD_DIR)/checks
SRAM_LEF_FILE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
openroad_python = $(OPENROAD) -python -no_splash -exit
BLACK_BOXES_cdr_quad := $(SRAM_LEF_FILE)
BLACK_BOXES_hornby_cdr := $(BUILD_DIR)/cdr_quad/cdr_quad.lef
BLOCK_NETLISTS_hornby_cdr := $(BUILD_DIR)/cdr_quad/final.v
BLOCK_SPEFS_hornby_cdr := $(foreach q,0 1 2 3,--block-spef u_quad$(q)=$(BUILD_DIR)/cdr_quad/extracted_slow.spef)
PARTITION_hornby_cdr := --partition $(BUILD_DIR)/cdr_quad/final.odb
CHECKS := scan padding bands clock-layers clocks current-density

.PHONY: checks check-xstate check-keepout
checks: $(foreach level,$(LEVELS),$(foreach check,$(CHECKS),check-$(check)-$(level))) check-xstate check-keepout

$(CHECKS_DIR)/.dirs:
	mkdir -p $(CHECKS_DIR)
	touch $@

define check_rules
.PHONY: $(foreach check,$(CHECKS),check-$(check)-$(1))

# the final netlist once it exists, else the placed one
check-scan-$(1): | $(CHECKS_DIR)/.dirs
	$$(if $$(wildcard $(BUILD_DIR)/$(1)/final.v),,echo 'read_db $(BUILD_DIR)/$(1)/5_place.odb; write_verilog $(CHECKS_DIR)/$(1)_place.v' \
		| $(OPENROAD) -no_init -no_splash -exit > /dev/null)
	$(PYTHON_EXE) scripts/check_scan_shift.py $$(firstword $$(wildcard $(BUILD_DIR)/$(1)/final.v) $(CHECKS_DIR)/$(1)_place.v) $(1) \
		$(BUILD_DIR)/$(1)/reports/scan_chains.txt $(CHECKS_DIR)/scan_$(1) $$(BLACK_BOXES_$(1)) | tee $(CHECKS_DIR)/scan-$(1).txt

check-padding-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_padding.py $(BUILD_DIR)/$(1)/5_place.odb $(1) | tee $(CHECKS_DIR)/padding-$(1).txt
	$$(openroad_python) scripts/check_padding.py $(BUILD_DIR)/$(1)/final.odb $(1) | tee -a $(CHECKS_DIR)/padding-$(1).txt

check-bands-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_bands.py $(BUILD_DIR)/$(1)/final.odb $(1) $$(PARTITION_$(1)) \
		$$(addprefix --gds ,$$(wildcard $(BUILD_DIR)/$(1)/final.gds)) | tee $(CHECKS_DIR)/bands-$(1).txt

check-clock-layers-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_clock_layers.py $(BUILD_DIR)/$(1)/final.odb $(1) | tee $(CHECKS_DIR)/clock-layers-$(1).txt

check-clocks-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_clocks.py $(BUILD_DIR)/$(1)/final.odb $(1) --sdc constraints/$(1).func.sdc \
		$$(addprefix --netlist ,$$(BLOCK_NETLISTS_$(1)) $(BUILD_DIR)/$(1)/final.v) --spef $(BUILD_DIR)/$(1)/extracted_slow.spef \
		$$(BLOCK_SPEFS_$(1)) --work $(CHECKS_DIR) | tee $(CHECKS_DIR)/clocks-$(1).txt

check-current-density-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_current_density.py $(BUILD_DIR)/$(1)/final.odb $(1) \
		$(foreach net,VDD VSS,$(BUILD_DIR)/signoff/$(1)/ir/$(net).current.csv) | tee $(CHECKS_DIR)/current-density-$(1).txt
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

check-xstate: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/check_xstate.py $(RTL_DIR) hornby_cdr $(CHECKS_DIR)/xstate | tee $(CHECKS_DIR)/xstate.txt

check-keepout: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_keepout.py $(BUILD_DIR)/hornby_cdr/5_place.odb hornby_cdr | tee $(CHECKS_DIR)/keepout.txt
	$(openroad_python) scripts/check_keepout.py $(BUILD_DIR)/hornby_cdr/final.odb hornby_cdr \
		$(addprefix --gds ,$(wildcard $(BUILD_DIR)/hornby_cdr/final.gds)) | tee -a $(CHECKS_DIR)/keepout.txt
