# the search engine change, made as an ECO on the frozen top's routed database; the partitions, the top's own
# stages and their databases stay as released
ECO_PATCH := eco/search_runs.patch
E := $(BUILD_DIR)/hornby_cdr_eco
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v))
ECO_RTL_FILES := $(addprefix $(E)/src/,$(RTL_FILES_hornby_cdr))
ECO_START := $(B_hornby_cdr)/final.odb
ECO_START_NETLIST := $(B_hornby_cdr)/final.v
ECO_SCRIPT := flow/hornby_cdr/eco_search.tcl
ECO_LIB_TCL := flow/lib/common.tcl flow/lib/kit.tcl flow/lib/rules.tcl flow/lib/rc.tcl flow/lib/trunks.tcl flow/lib/tracks.tcl
ECO_INPUTS := $(SETUP_hornby_cdr) $(ECO_SCRIPT) flow/route.tcl $(SDC_FILES_hornby_cdr) $(HARDENED_FILES_hornby_cdr)
eco_env = LEVEL=hornby_cdr BUILD=$(E) BUILD_ROOT=$(BUILD_DIR) FLOW=flow SDC=$(SDC_hornby_cdr) NUM_THREADS=$(NUM_THREADS) \
	CLOCK_PERIOD=$(CLOCK_PERIOD)
eco_run = $(eco_env) scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(ECO_SCRIPT) \
	2>&1 | tee $(E)/logs/$(1).log

.PHONY: eco-src eco-synth eco-import eco-route eco-final eco-views eco
eco-src: $(E)/src/patched.done
eco-synth: $(E)/1_synth.v
eco-import: $(E)/2_import.odb
eco-route: $(E)/9_eco.odb
eco-final: $(E)/final.gds
eco-views: $(E)/views.done
eco: eco-views

$(E)/.dirs:
	mkdir -p $(E)/logs $(E)/reports
	touch $@

# patched copy of the RTL and the testbench
$(E)/src.hash: FORCE | $(E)/.dirs
	@scripts/stamp.sh $@ $(ECO_PATCH) $(ECO_SOURCES)
$(E)/src/patched.done: $(E)/src.hash
	rm -rf $(E)/src
	mkdir -p $(E)/src
	cp -rL rtl tb $(E)/src
	patch -p1 --batch --no-backup-if-mismatch -d $(E)/src < $(ECO_PATCH) | tee $(E)/logs/patch.log
	touch $@

# the frozen synthesis script on the patched copy, without synth's technology-free ABC pass (eco_synth.tcl)
$(E)/1_synth.hash: $(E)/src/patched.done FORCE | $(E)/.dirs
	@scripts/stamp.sh $@ NUM_THREADS=$(NUM_THREADS) $(SETUP_hornby_cdr) flow/synth.tcl flow/hornby_cdr/eco_synth.tcl \
		flow/lib/kit.tcl $(ECO_RTL_FILES) CLOCK_PERIOD=$(CLOCK_PERIOD)
$(E)/1_synth.v: $(E)/1_synth.hash
	$(eco_env) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/hornby_cdr/eco_synth.tcl 2>&1 | tee $(E)/logs/1_synth.log \
		> /dev/null
	grep -A3 "Chip area\|cells$$" $(E)/reports/synth_stat.txt | head -20

# cone import, scan and clock on the frozen routed database
$(E)/2_import.hash: $(E)/1_synth.v $(ECO_START) FORCE | $(E)/.dirs
	@scripts/stamp.sh $@ NUM_THREADS=$(NUM_THREADS) scripts/fixed_env.sh $(ECO_LIB_TCL) $(ECO_INPUTS) scripts/eco_cones.py \
		$(ECO_PATCH) $(E)/1_synth.v $(ECO_START) $(ECO_START_NETLIST)
$(E)/2_import.odb: $(E)/2_import.hash
	$(PYTHON_EXE) scripts/eco_cones.py $(E)/1_synth.v $(ECO_START_NETLIST) \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_PATCH) $(E)/src/rtl \
		$(E)/eco_patch.tcl $(E)/reports/cones.txt $(BUILD_DIR)/cdr_quad/cdr_quad.lef
	ROUTE_STEP=import $(call eco_run,import)
	ROUTE_STEP=repair $(call eco_run,repair)

# routing of the trunks that took a leaf buffer, then of the other new and rewired nets, then the routing step's
# own two repair rounds on the ECO folder, with the registers held at their size until the release step
$(E)/9_eco.hash: $(E)/2_import.odb FORCE | $(E)/.dirs
	@scripts/stamp.sh $@ NUM_THREADS=$(NUM_THREADS) scripts/fixed_env.sh $(ECO_LIB_TCL) $(ECO_INPUTS) flow/hornby_cdr/eco.tcl \
		$(E)/2_import.odb
$(E)/9_eco.odb: $(E)/9_eco.hash
	ROUTE_STEP=trunks $(call eco_run,trunks)
	ROUTE_STEP=trunks_again $(call eco_run,trunks_again)
	ROUTE_STEP=route $(call eco_run,route)
	ROUTE_STEP=eco $(eco_env) scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/route.tcl \
		2>&1 | tee $(E)/logs/9_eco.log
	ROUTE_STEP=eco_again $(eco_env) scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
		flow/route.tcl 2>&1 | tee $(E)/logs/9_eco_again.log
	ROUTE_STEP=release $(call eco_run,release)

# the flow's own finish on the ECO folder: fill, GDS, netlist, then the timing views a corner at a time
eco_finish = $(eco_env) PYTHON_EXE=$(PYTHON_EXE) $(2) scripts/fixed_env.sh $(OPENROAD) -no_init -no_splash \
	-threads $(NUM_THREADS) -exit flow/finish.tcl 2>&1 | tee $(E)/logs/$(1).log
$(E)/final.hash: $(E)/9_eco.odb FORCE | $(E)/.dirs
	@scripts/stamp.sh $@ NUM_THREADS=$(NUM_THREADS) scripts/fixed_env.sh $(ECO_LIB_TCL) $(SETUP_hornby_cdr) flow/finish.tcl \
		$(E)/9_eco.odb $(HARDENED_FILES_hornby_cdr)
$(E)/final.odb $(E)/final.def $(E)/final.v $(E)/final.gds &: $(E)/final.hash
	$(call eco_finish,final,FINISH_STEP=final)

$(E)/views.hash: $(E)/final.odb FORCE | $(E)/.dirs
	@scripts/stamp.sh $@ NUM_THREADS=$(NUM_THREADS) scripts/fixed_env.sh $(ECO_LIB_TCL) $(SETUP_hornby_cdr) flow/finish.tcl \
		$(E)/final.odb $(SDC_FILES_hornby_cdr) $(HARDENED_FILES_hornby_cdr)
$(E)/views.done: $(E)/views.hash
	$(foreach corner,$(CORNERS),$(call eco_finish,views_$(corner),FINISH_STEP=views CORNER=$(corner)) > /dev/null;)
	touch $@

# the own checks again on the ECO'd top, with the top's rules; reports are named after the ECO's folder
ECO_DIR := $(BUILD_DIR)/hornby_cdr_eco
ECO_CHECKS := scan padding bands clock-layers clocks current-density keepout power-sources combined-drop flat-timing \
	frozen-except
.PHONY: eco-checks $(addprefix eco-check-,$(ECO_CHECKS))
eco-checks: $(addprefix eco-check-,$(ECO_CHECKS))

eco-check-scan: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/check_scan_shift.py $(ECO_DIR)/final.v hornby_cdr $(ECO_DIR)/reports/scan_chains.txt \
		$(CHECKS_DIR)/scan_hornby_cdr_eco $(BLACK_BOXES_hornby_cdr) | tee $(CHECKS_DIR)/scan-hornby_cdr_eco.txt

eco-check-padding: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_padding.py $(ECO_DIR)/final.odb hornby_cdr | tee $(CHECKS_DIR)/padding-hornby_cdr_eco.txt

eco-check-bands: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_bands.py $(ECO_DIR)/final.odb hornby_cdr $(PARTITION_hornby_cdr) \
		--gds $(ECO_DIR)/final.gds | tee $(CHECKS_DIR)/bands-hornby_cdr_eco.txt

eco-check-clock-layers: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_clock_layers.py $(ECO_DIR)/final.odb hornby_cdr | tee $(CHECKS_DIR)/clock-layers-hornby_cdr_eco.txt

eco-check-clocks: | $(CHECKS_DIR)/.dirs
	mkdir -p $(CHECKS_DIR)/eco
	$(openroad_python) scripts/check_clocks.py $(ECO_DIR)/final.odb hornby_cdr --sdc constraints/hornby_cdr.func.sdc \
		$(addprefix --netlist ,$(BLOCK_NETLISTS_hornby_cdr) $(ECO_DIR)/final.v) --spef $(ECO_DIR)/extracted_slow.spef \
		$(BLOCK_SPEFS_hornby_cdr) --work $(CHECKS_DIR)/eco | tee $(CHECKS_DIR)/clocks-hornby_cdr_eco.txt

eco-check-current-density: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_current_density.py $(ECO_DIR)/final.odb hornby_cdr \
		$(foreach net,VDD VSS,$(BUILD_DIR)/signoff/hornby_cdr_eco/ir/$(net).current.csv) \
		| tee $(CHECKS_DIR)/current-density-hornby_cdr_eco.txt

eco-check-keepout: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/check_keepout.py $(ECO_DIR)/final.odb hornby_cdr --gds $(ECO_DIR)/final.gds \
		| tee $(CHECKS_DIR)/keepout-hornby_cdr_eco.txt

# the ECO keeps the straps, so the committed feed points hold for it too
eco-check-power-sources: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/power_sources.py $(ECO_DIR)/final.odb $(CHECKS_DIR)/hornby_cdr_eco.sources.toml \
		--against signoff/hornby_cdr.sources.toml | tee $(CHECKS_DIR)/power-sources-hornby_cdr_eco.txt

eco-check-combined-drop: | $(CHECKS_DIR)/.dirs
	$(PYTHON_EXE) scripts/combined_drop.py $(BUILD_DIR)/signoff/hornby_cdr_eco $(BUILD_DIR)/signoff/cdr_quad/report.json \
		$(PARTITIONS) | tee $(CHECKS_DIR)/combined-drop-hornby_cdr_eco.txt

# flat timing with the ECO'd top's netlist and parasitics, in a folder of its own
eco-check-flat-timing: | $(CHECKS_DIR)/.dirs
	mkdir -p $(CHECKS_DIR)/eco_flat
	status=0; $(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(ECO_DIR) CHECKS_DIR=$(CHECKS_DIR)/eco_flat \
		|| status=$$?; \
	cp $(CHECKS_DIR)/eco_flat/flat-timing.txt $(CHECKS_DIR)/flat-timing-hornby_cdr_eco.txt; \
	exit $$status

# the frozen top's cells that the ECO moves or removes, as sign-off's frozen check lists them; the committed
# fragment is regenerated and compared
.PHONY: eco-frozen-except
eco-frozen-except:
	$(openroad_python) scripts/eco_frozen_except.py $(BUILD_DIR)/hornby_cdr/final.odb $(ECO_DIR)/final.odb \
		--region $(ECO_DIR)/reports/region_cells.txt signoff/hornby_cdr_eco.frozen.toml

eco-check-frozen-except: | $(CHECKS_DIR)/.dirs
	$(openroad_python) scripts/eco_frozen_except.py $(BUILD_DIR)/hornby_cdr/final.odb $(ECO_DIR)/final.odb \
		--region $(ECO_DIR)/reports/region_cells.txt $(CHECKS_DIR)/hornby_cdr_eco.frozen.toml \
		--against signoff/hornby_cdr_eco.frozen.toml \
		| tee $(CHECKS_DIR)/frozen-except-hornby_cdr_eco.txt

# the frozen except list, compared with a copy of the committed fragment that leaves out its first cell
SELFTESTS += frozen-except
checks-selftest: selftest-frozen-except
selftest-frozen-except: | $(SELFTEST_DIR)/.dirs
	awk '/^    "/ && !dropped {dropped = 1; next} {print}' signoff/hornby_cdr_eco.frozen.toml \
		> $(SELFTEST_DIR)/frozen_short.toml
	@$(call expect_fail,frozen-except,$(openroad_python) scripts/eco_frozen_except.py $(BUILD_DIR)/hornby_cdr/final.odb \
		$(ECO_DIR)/final.odb --region $(ECO_DIR)/reports/region_cells.txt $(SELFTEST_DIR)/frozen_except.toml \
		--against $(SELFTEST_DIR)/frozen_short.toml,^FAIL frozen except: 1 cells not in)

