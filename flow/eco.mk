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

