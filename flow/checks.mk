# the project's own rule checks, each writing its lines to build/checks
CHECKS_DIR := $(BUILD_DIR)/checks
SRAM_LEF_FILE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
openroad_python = $(OPENROAD) -python -no_splash -exit
BLACK_BOXES_cdr_quad := $(SRAM_LEF_FILE)
BLACK_BOXES_hornby_cdr := $(BUILD_DIR)/cdr_quad/cdr_quad.lef
BLOCK_NETLISTS_hornby_cdr := $(BUILD_DIR)/cdr_quad/final.v
BLOCK_SPEFS_hornby_cdr := $(foreach q,0 1 2 3,--block-spef u_quad$(q)=$(BUILD_DIR)/cdr_quad/extracted_slow.spef)
PARTITION_hornby_cdr := --partition $(BUILD_DIR)/cdr_quad/final.odb
CHECKS := scan padding bands clock-layers clocks current-density floorplan

.PHONY: checks check-xstate check-keepout check-reset-fanout check-scan-tieoff check-lead-limit
checks: $(foreach level,$(LEVELS),$(foreach check,$(CHECKS),check-$(check)-$(level))) check-xstate check-keepout \
	check-reset-fanout check-scan-tieoff check-lead-limit check-power-sources check-combined-drop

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

check-floorplan-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_floorplan.py $(BUILD_DIR)/$(1)/4_gplace.odb $(1) | tee $(CHECKS_DIR)/floorplan-$(1).txt

check-current-density-$(1): | $(CHECKS_DIR)/.dirs
	$$(openroad_python) scripts/check_current_density.py $(BUILD_DIR)/$(1)/final.odb $(1) \
		$(foreach net,VDD VSS,$(BUILD_DIR)/signoff/$(1)/ir/$(net).current.csv) | tee $(CHECKS_DIR)/current-density-$(1).txt
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

check-xstate: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/check_xstate.py $(RTL_DIR) hornby_cdr $(CHECKS_DIR)/xstate | tee $(CHECKS_DIR)/xstate.txt

# the hold false path into the partitions' rst_n pins rests on this structure of the partition's RTL
check-reset-fanout: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/check_reset_fanout.py $(RTL_DIR) cdr_quad $(CHECKS_DIR)/reset_fanout | tee $(CHECKS_DIR)/reset-fanout.txt

# the chains are stitched after placement, so scan_out is held to its tie-off on the RTL of both levels only
check-scan-tieoff: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/check_scan_tieoff.py $(RTL_DIR) $(CHECKS_DIR)/scan_tieoff | tee $(CHECKS_DIR)/scan-tieoff.txt

# the mutation test's surviving inversion of bit 11 in the first candidate's lower-limit sum, proved to change
# nothing in the phase detector
check-lead-limit: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/check_lead_limit.py $(RTL_DIR) $(CHECKS_DIR)/lead_limit | tee $(CHECKS_DIR)/lead-limit.txt

# the top's power feed points for sign-off, one at each end of every TopMetal2 strap, regenerated from the final
# database and compared with the committed fragment
.PHONY: power-sources check-power-sources
power-sources:
	$(openroad_python) scripts/power_sources.py $(BUILD_DIR)/hornby_cdr/final.odb signoff/hornby_cdr.sources.toml

check-power-sources: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/power_sources.py $(BUILD_DIR)/hornby_cdr/final.odb $(CHECKS_DIR)/hornby_cdr.sources.toml \
		--against signoff/hornby_cdr.sources.toml | tee $(CHECKS_DIR)/power-sources.txt

# the top's power and drop at the corners other than the slow one, on copies of its configuration that differ
# only in the power corner
IR_CORNERS ?= typ_1p20V_25C fast_1p32V_m40C
IR_DIR := $(BUILD_DIR)/ir
.PHONY: ir-corners $(addprefix ir-corner-,$(IR_CORNERS))
ir-corners: $(addprefix ir-corner-,$(IR_CORNERS))

IR_CONFIG ?= hornby_cdr
$(addprefix ir-corner-,$(IR_CORNERS)): ir-corner-%:
	mkdir -p $(IR_DIR)/configs
	sed 's/^corner = ".*"$$/corner = "$*"/' signoff/$(IR_CONFIG).toml > $(IR_DIR)/configs/$(IR_CONFIG)-$*.toml
	[ "$$(grep -c '^corner = "$*"$$' $(IR_DIR)/configs/$(IR_CONFIG)-$*.toml)" = 1 ]
	$(SIGNOFF) run $(IR_DIR)/configs/$(IR_CONFIG)-$*.toml --only power,ir -j $(SIGNOFF_CORES) --out $(IR_DIR)/$* \
		2>&1 | tee $(IR_DIR)/$*.log

# the top's drop at each partition's pins, from the top's sign-off run, plus the partition's own figure
PARTITIONS := u_quad0 u_quad1 u_quad2 u_quad3
.PHONY: check-combined-drop
check-combined-drop: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/combined_drop.py $(BUILD_DIR)/signoff/hornby_cdr $(BUILD_DIR)/signoff/cdr_quad/report.json \
		$(PARTITIONS) | tee $(CHECKS_DIR)/combined-drop.txt

check-keepout: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_keepout.py $(BUILD_DIR)/hornby_cdr/5_place.odb hornby_cdr | tee $(CHECKS_DIR)/keepout.txt
	$(openroad_python) scripts/check_keepout.py $(BUILD_DIR)/hornby_cdr/final.odb hornby_cdr \
		$(addprefix --gds ,$(wildcard $(BUILD_DIR)/hornby_cdr/final.gds)) | tee -a $(CHECKS_DIR)/keepout.txt

# flat timing of the top with its partitions read as netlists, one sta session for each mode and corner, two at a time
# a run exits 2 on a missing or broken input and 1 on a timing miss (make's Error 2 and Error 1), and with FLAT_REPORT_ONLY=1 a miss keeps its FAIL lines but exits 0
STA ?= sta
FLAT_TOP_DIR ?= $(BUILD_DIR)/hornby_cdr
FLAT_PARTITION_DIR ?= $(BUILD_DIR)/cdr_quad
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_DIR)/final.v
# for a top that is not routed yet, FLAT_WITHOUT_TOP_SPEF=1 times its wires without delay and marks the parasitics line WARN
FLAT_WITHOUT_TOP_SPEF ?= 0
FLAT_REPORT_ONLY ?= 0
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_THREADS ?= 2
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing $(FLAT_RUNS)
flat-timing: | $(CHECKS_DIR)/.dirs
	status=0; $(MAKE) --no-print-directory -j2 -k $(FLAT_RUNS) || status=1; \
	grep -hE '^(PASS|FAIL|WARN) flat [a-z]+ [a-z]+( partition| boundary| top| parasitics)?:' \
		$(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/$(subst -,_,$(subst flat-timing-,flat_,$(run))).txt) \
		> $(CHECKS_DIR)/flat-timing.txt || true; \
	cat $(CHECKS_DIR)/flat-timing.txt; \
	if [ $$status -ne 0 ] && grep -E '^FAIL flat [a-z]+ [a-z]+: ' $(CHECKS_DIR)/flat-timing.txt | grep -qv ' timing misses$$'; then \
		exit 2; \
	fi; \
	exit $$status

define flat_rules
flat-timing-$(1)-$(2): | $(CHECKS_DIR)/.dirs
	status=0; FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/hornby_cdr.$(1).sdc \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
		FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/extracted_$(2).spef FLAT_PARTITION_SPEF=$(FLAT_PARTITION_DIR)/extracted_$(2).spef \
		FLAT_WITHOUT_TOP_SPEF=$(FLAT_WITHOUT_TOP_SPEF) FLAT_REPORT_ONLY=$(FLAT_REPORT_ONLY) \
		FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
		$(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
		> $(CHECKS_DIR)/flat_$(1)_$(2).txt 2>&1 || status=$$$$?; \
	if ! tail -n 1 $(CHECKS_DIR)/flat_$(1)_$(2).txt | grep -qE '^(PASS|FAIL) flat $(1) $(2):'; then \
		echo "FAIL flat $(1) $(2): sta exit $$$$status without a result" | tee -a $(CHECKS_DIR)/flat_$(1)_$(2).txt; \
		exit 2; \
	fi; \
	tail -n 1 $(CHECKS_DIR)/flat_$(1)_$(2).txt; exit $$$$status
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(mode),$(corner)))))

# each own check run once on an input with one planted fault, made from a good database, netlist or RTL of the build
# (the partition through clock tree synthesis, the top through placement, and for flat timing both levels' final
# netlists and parasitics)
SELFTEST_DIR := $(CHECKS_DIR)/selftest
SELFTEST_PARTITION ?= $(BUILD_DIR)/cdr_quad
SELFTEST_TOP ?= $(BUILD_DIR)/hornby_cdr
SELFTESTS := padding bands bands-gds keepout keepout-gds clock-layers current-density floorplan scan clocks xstate \
	reset-fanout scan-tieoff lead-limit flat-timing figures handoff-sdc power-sources combined-drop
bad_input = $(openroad_python) scripts/make_bad_inputs.py
selftest_netlist = $(firstword $(wildcard $(SELFTEST_PARTITION)/final.v) $(SELFTEST_DIR)/cdr_quad_place.v)

# a self-test passes when its check exits non-zero, ends on a FAIL line and has a FAIL line that names the planted fault
expect_fail = status=0; $(2) > $(SELFTEST_DIR)/$(1).txt 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && tail -n 1 $(SELFTEST_DIR)/$(1).txt | grep -q '^FAIL' && grep -Eq '$(3)' $(SELFTEST_DIR)/$(1).txt; then \
		echo "PASS selftest $(1): $$(grep -Em1 '$(3)' $(SELFTEST_DIR)/$(1).txt)"; \
	else \
		echo "FAIL selftest $(1): check exit $$status, no FAIL line matching '$(3)' in $(SELFTEST_DIR)/$(1).txt"; \
	fi | tee $(SELFTEST_DIR)/$(1).verdict

.PHONY: checks-selftest $(addprefix selftest-,$(SELFTESTS))
checks-selftest: $(addprefix selftest-,$(SELFTESTS))
	cat $(foreach test,$(SELFTESTS),$(SELFTEST_DIR)/$(test).verdict) > $(CHECKS_DIR)/selftest.txt
	! grep -q '^FAIL' $(CHECKS_DIR)/selftest.txt

$(SELFTEST_DIR)/.dirs:
	mkdir -p $(SELFTEST_DIR)/floorplan
	touch $@

selftest-padding: | $(SELFTEST_DIR)/.dirs
	$(bad_input) padding $(SELFTEST_PARTITION)/5_place.odb $(SELFTEST_DIR)/padding.odb
	@$(call expect_fail,padding,$(openroad_python) scripts/check_padding.py $(SELFTEST_DIR)/padding.odb cdr_quad,^FAIL padding: [1-9])

selftest-bands: | $(SELFTEST_DIR)/.dirs
	$(bad_input) bands $(SELFTEST_PARTITION)/5_place.odb $(SELFTEST_DIR)/bands.odb
	@$(call expect_fail,bands,$(openroad_python) scripts/check_bands.py $(SELFTEST_DIR)/bands.odb cdr_quad,^FAIL database: [1-9])

selftest-bands-gds: | $(SELFTEST_DIR)/.dirs
	$(bad_input) bands-gds $(SELFTEST_PARTITION)/5_place.odb $(SELFTEST_DIR)/bands.gds
	@$(call expect_fail,bands-gds,$(openroad_python) scripts/check_bands.py $(SELFTEST_PARTITION)/5_place.odb cdr_quad \
		--gds $(SELFTEST_DIR)/bands.gds,^FAIL gds layer [0-9]+/[0-9]+: [1-9])

selftest-keepout: | $(SELFTEST_DIR)/.dirs
	$(bad_input) keepout $(SELFTEST_TOP)/5_place.odb $(SELFTEST_DIR)/keepout.odb
	@$(call expect_fail,keepout,$(openroad_python) scripts/check_keepout.py $(SELFTEST_DIR)/keepout.odb hornby_cdr,^FAIL keep-out cells: [1-9])

selftest-keepout-gds: | $(SELFTEST_DIR)/.dirs
	$(bad_input) keepout-gds $(SELFTEST_TOP)/5_place.odb $(SELFTEST_DIR)/keepout.gds
	@$(call expect_fail,keepout-gds,$(openroad_python) scripts/check_keepout.py $(SELFTEST_TOP)/5_place.odb hornby_cdr \
		--gds $(SELFTEST_DIR)/keepout.gds,^FAIL gds cells: [1-9])

# the clock tree's nets are unrouted before routing, so only the planted trunk wire is judged for its layer
selftest-clock-layers: | $(SELFTEST_DIR)/.dirs
	$(bad_input) clock-layers $(SELFTEST_PARTITION)/6_cts.odb $(SELFTEST_DIR)/clock-layers.odb
	@$(call expect_fail,clock-layers,$(openroad_python) scripts/check_clock_layers.py $(SELFTEST_DIR)/clock-layers.odb cdr_quad,^FAIL trunk clk_core: Metal2)

selftest-current-density: | $(SELFTEST_DIR)/.dirs
	$(bad_input) current $(SELFTEST_PARTITION)/5_place.odb $(SELFTEST_DIR)/VDD.current.csv
	@$(call expect_fail,current-density,$(openroad_python) scripts/check_current_density.py $(SELFTEST_PARTITION)/5_place.odb cdr_quad \
		$(SELFTEST_DIR)/VDD.current.csv,^FAIL VDD Metal1: .* [1-9][0-9]* segments over)

# the floorplan check finds the global placement by its file name
selftest-floorplan: | $(SELFTEST_DIR)/.dirs
	$(bad_input) floorplan $(SELFTEST_PARTITION)/4_gplace.odb $(SELFTEST_DIR)/floorplan/4_gplace.odb
	@$(call expect_fail,floorplan,$(openroad_python) scripts/check_floorplan.py $(SELFTEST_DIR)/floorplan/4_gplace.odb cdr_quad,^FAIL sram orientation)

# the final netlist once it exists, else the placed one
selftest-scan: | $(SELFTEST_DIR)/.dirs
	$(if $(wildcard $(SELFTEST_PARTITION)/final.v),,echo 'read_db $(SELFTEST_PARTITION)/5_place.odb; write_verilog $(SELFTEST_DIR)/cdr_quad_place.v' \
		| $(OPENROAD) -no_init -no_splash -exit > /dev/null)
	$(bad_input) scan $(selftest_netlist) $(SELFTEST_DIR)/scan.v
	@$(call expect_fail,scan,$(PYTHON_EXE) scripts/check_scan_shift.py $(SELFTEST_DIR)/scan.v cdr_quad \
		$(SELFTEST_PARTITION)/reports/scan_chains.txt $(SELFTEST_DIR)/scan $(SRAM_LEF_FILE),^FAIL chain [0-9]+: .*measured none)

selftest-clocks: selftest-scan | $(SELFTEST_DIR)/.dirs
	$(bad_input) clocks $(selftest_netlist) $(SELFTEST_DIR)/clocks.v
	@$(call expect_fail,clocks,$(openroad_python) scripts/check_clocks.py $(SELFTEST_PARTITION)/5_place.odb cdr_quad \
		--sdc constraints/cdr_quad.func.sdc --netlist $(SELFTEST_DIR)/clocks.v --work $(SELFTEST_DIR)/clocks,^FAIL timing: )

selftest-xstate: | $(SELFTEST_DIR)/.dirs
	$(bad_input) xstate $(RTL_DIR) $(SELFTEST_DIR)/rtl
	@$(call expect_fail,xstate,$(PYTHON_EXE) scripts/check_xstate.py $(SELFTEST_DIR)/rtl hornby_cdr $(SELFTEST_DIR)/xstate,^FAIL (cmd_ready|sts_valid) )

selftest-reset-fanout: | $(SELFTEST_DIR)/.dirs
	$(bad_input) reset-fanout $(RTL_DIR) $(SELFTEST_DIR)/reset_rtl
	@$(call expect_fail,reset-fanout,$(PYTHON_EXE) scripts/check_reset_fanout.py $(SELFTEST_DIR)/reset_rtl cdr_quad \
		$(SELFTEST_DIR)/reset-fanout,^FAIL rst_n fanout: [1-9])

selftest-scan-tieoff: | $(SELFTEST_DIR)/.dirs
	$(bad_input) scan-tieoff $(RTL_DIR) $(SELFTEST_DIR)/tieoff_rtl
	@$(call expect_fail,scan-tieoff,$(PYTHON_EXE) scripts/check_scan_tieoff.py $(SELFTEST_DIR)/tieoff_rtl \
		$(SELFTEST_DIR)/scan-tieoff,^FAIL scan_out cdr_quad: proof failed.* bit 5 on reset_pipe)

# bit 16 of the same sum does reach the error, so its inversion must not be proved harmless
selftest-lead-limit: | $(SELFTEST_DIR)/.dirs
	@$(call expect_fail,lead-limit,$(PYTHON_EXE) scripts/check_lead_limit.py $(RTL_DIR) $(SELFTEST_DIR)/lead_limit 16,^FAIL lead limit bit 16: not proved)

# the partition's share of every boundary net is left out of its parasitics
selftest-flat-timing: | $(SELFTEST_DIR)/.dirs
	$(bad_input) flat-spef $(FLAT_PARTITION_DIR)/extracted_fast.spef $(SELFTEST_DIR)/flat_partition.spef
	@$(call expect_fail,flat-timing,FLAT_MODE=func FLAT_CORNER=fast FLAT_SDC=constraints/hornby_cdr.func.sdc \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
		FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/extracted_fast.spef FLAT_PARTITION_SPEF=$(SELFTEST_DIR)/flat_partition.spef \
		FLAT_WITHOUT_TOP_SPEF=0 FLAT_REPORT_ONLY=0 FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
		$(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl,^FAIL flat func fast: parasitics: [1-9])

# the figure printer, on a linked copy of the build folder whose top timing facts at the fast corner are cut short
selftest-figures: | $(SELFTEST_DIR)/.dirs
	$(bad_input) figures $(FIGURES_BUILD) $(SELFTEST_DIR)/figures_build
	@$(call expect_fail,figures,$(openroad_python) scripts/integration_figures.py $(SELFTEST_DIR)/figures_build,^FAIL port budgets: .*sta.tsv: truncated)

# the hand-off SDC check, on a copy of the partition's functional file at the fast corner whose minimum sample
# input delay is 10 ps later than the arrival that the constraints give
SELFTEST_HANDOFF_SDC ?= $(BUILD_DIR)/handoff/cdr_quad/cdr_quad.func.fast.sdc
selftest-handoff-sdc: $(SELFTEST_HANDOFF_SDC) | $(SELFTEST_DIR)/.dirs
	$(bad_input) handoff-sdc $(SELFTEST_HANDOFF_SDC) $(SELFTEST_DIR)/handoff/cdr_quad/cdr_quad.func.fast.sdc
	@$(call expect_fail,handoff-sdc,STA=$(STA) $(PYTHON_EXE) scripts/check_handoff_sdc.py cdr_quad func fast $(BUILD_DIR) \
		$(SELFTEST_DIR)/handoff $(SELFTEST_DIR)/handoff_sdc,^FAIL cdr_quad func fast ports: .* [1-9][0-9]* differ)

# the feed point check, against a copy of the committed fragment with one point moved off its strap end; the
# straps are those of the placed top
selftest-power-sources: | $(SELFTEST_DIR)/.dirs
	$(bad_input) sources signoff/hornby_cdr.sources.toml $(SELFTEST_DIR)/sources.toml
	@$(call expect_fail,power-sources,$(openroad_python) scripts/power_sources.py $(SELFTEST_TOP)/5_place.odb \
		$(SELFTEST_DIR)/sources_generated.toml --against $(SELFTEST_DIR)/sources.toml,^FAIL power sources VDD: .* on no strap end)

# the combined drop, on a copy of the top's sign-off folder in which the first partition's VDD pin is 40 mV lower
selftest-combined-drop: | $(SELFTEST_DIR)/.dirs
	$(bad_input) combined $(BUILD_DIR)/signoff/hornby_cdr $(SELFTEST_DIR)/combined
	@$(call expect_fail,combined-drop,$(PYTHON_EXE) scripts/combined_drop.py $(SELFTEST_DIR)/combined \
		$(BUILD_DIR)/signoff/cdr_quad/report.json $(PARTITIONS),^FAIL u_quad0 VDD: )

# each level's worst setup and hold path of its whole sign-off run, for runs/worst_paths.txt; WORST_PATHS_RUN
# names the run for the file's heading
WORST_PATHS_BUILD ?= $(BUILD_DIR)
WORST_PATHS_RUN ?=
.PHONY: worst-paths selftest-worst-paths
worst-paths:
	$(PYTHON_EXE) scripts/worst_paths.py $(WORST_PATHS_BUILD) "$(WORST_PATHS_RUN)" runs/worst_paths.txt

# the worst-path writer, on a linked copy of the partition's timing reports without its slow setup report
SELFTESTS += worst-paths
checks-selftest: selftest-worst-paths
selftest-worst-paths: | $(SELFTEST_DIR)/.dirs
	rm -rf $(SELFTEST_DIR)/worst_paths
	mkdir -p $(SELFTEST_DIR)/worst_paths/signoff/cdr_quad
	cp -rs $(abspath $(WORST_PATHS_BUILD))/signoff/cdr_quad/timing $(SELFTEST_DIR)/worst_paths/signoff/cdr_quad/
	rm $(SELFTEST_DIR)/worst_paths/signoff/cdr_quad/timing/func/slow_*/setup.rpt
	@$(call expect_fail,worst-paths,$(PYTHON_EXE) scripts/worst_paths.py $(SELFTEST_DIR)/worst_paths selftest \
		$(SELFTEST_DIR)/worst_paths.txt --levels cdr_quad,^FAIL worst paths: .*setup.rpt: missing)
