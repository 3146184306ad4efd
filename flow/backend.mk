# a level's routed views, written over the placed-stage abstract of the same names
views_of = $(BUILD_DIR)/$(1)/$(1).lef $(foreach corner,slow typ fast,$(BUILD_DIR)/$(1)/$(1)_$(corner).lib)

define backend_rules
SDC_FILES_$(1) := $$(wildcard constraints/$(1).*.sdc)
HARDENED_VIEWS_$(1) := $$(foreach block,$$(HARDENED_$(1)),$(BUILD_DIR)/$$(block)/views.done)
HARDENED_FILES_$(1) := $$(foreach block,$$(HARDENED_$(1)),$$(call views_of,$$(block)) $(BUILD_DIR)/$$(block)/final.gds)

.PHONY: cts-$(1) groute-$(1) trunks-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
cts-$(1): $$(B_$(1))/6_cts.odb
groute-$(1): $$(B_$(1))/7_groute.odb
trunks-$(1): $$(B_$(1))/7_trunks.odb
route-$(1): $$(B_$(1))/8_route.odb
eco-$(1): $$(B_$(1))/9_eco.odb
final-$(1): $$(B_$(1))/final.gds
views-$(1): $$(B_$(1))/views.done

# the blocks' routed views come first, so that the placed stages are judged against them
$$(B_$(1))/6_cts.hash: $$(HARDENED_VIEWS_$(1)) $$(B_$(1))/5_place.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/cts.tcl flow/$(1)/clock.tcl $$(B_$(1))/5_place.odb $$(SDC_FILES_$(1)) $$(HARDENED_FILES_$(1)))
$$(B_$(1))/6_cts.odb: $$(B_$(1))/6_cts.hash
	$$(call openroad_run,$(1),flow/cts.tcl,6_cts)

$$(B_$(1))/7_groute.hash: $$(B_$(1))/6_cts.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/route.tcl $$(B_$(1))/6_cts.odb $$(SDC_FILES_$(1)) $$(HARDENED_FILES_$(1)))
$$(B_$(1))/7_groute.odb: $$(B_$(1))/7_groute.hash
	ROUTE_STEP=global $$(call openroad_run,$(1),flow/route.tcl,7_groute)

# the clock trunks are routed alone, in a session of their own, since the detailed router reads the nets
# only once a session and must see them held when it routes the rest; trunks routed again go in rounds, a
# session each, until none waits, takes another trunk's pin access or has a marker of the last round. A
# trunk with a marker of the last round is routed again by the ECO step, without the trunk obstructions
$$(B_$(1))/7_trunks.hash: $$(B_$(1))/7_groute.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/route.tcl $$(B_$(1))/7_groute.odb $$(SDC_FILES_$(1)) $$(HARDENED_FILES_$(1)))
$$(B_$(1))/7_trunks.odb: $$(B_$(1))/7_trunks.hash
	ROUTE_STEP=trunks $$(call openroad_run,$(1),flow/route.tcl,7_trunks)
	for round in 1 2 3 4 5 6 7 8 9 10 11 12; do \
		TRUNK_ROUND=$$$$round ROUTE_STEP=trunks_again $$(call openroad_run,$(1),flow/route.tcl,7_trunks_again_$$$$round); \
		if grep -q '^trunks_left 0$$$$' $$(B_$(1))/reports/trunks_again.txt && \
			! grep -q '^drc_markers [1-9]' $$(B_$(1))/reports/trunks_again.txt; then break; fi; \
	done

$$(B_$(1))/8_route.hash: $$(B_$(1))/7_trunks.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/route.tcl $$(B_$(1))/7_trunks.odb $$(SDC_FILES_$(1)) $$(HARDENED_FILES_$(1)))
# the routed database's parasitics are kept apart, since the ECO step extracts its own result over them
$$(B_$(1))/8_route.odb: $$(B_$(1))/8_route.hash
	ROUTE_STEP=detail $$(call openroad_run,$(1),flow/route.tcl,8_route)
	for corner in slow fast; do cp $$(B_$(1))/extracted_$$$$corner.spef $$(B_$(1))/8_route_$$$$corner.spef; done

$$(B_$(1))/9_eco.hash: $$(B_$(1))/8_route.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/route.tcl flow/$(1)/eco.tcl $$(B_$(1))/8_route.odb $$(B_$(1))/8_route_slow.spef \
		$$(B_$(1))/8_route_fast.spef $$(SDC_FILES_$(1)) $$(HARDENED_FILES_$(1)))
$$(B_$(1))/9_eco.odb: $$(B_$(1))/9_eco.hash
	for corner in slow fast; do cp $$(B_$(1))/8_route_$$$$corner.spef $$(B_$(1))/extracted_$$$$corner.spef; done
	ROUTE_STEP=eco $$(call openroad_run,$(1),flow/route.tcl,9_eco)
	# a second round on the first round's extraction: in the sixth pass the first round's estimate missed
	# the extraction by up to 0.1 ns, and the partition's one miss of -0.009 ns met on a second round
	cp $$(B_$(1))/9_eco.odb $$(B_$(1))/9_eco_first.odb
	for name in extracted extracted_slow extracted_fast; do cp $$(B_$(1))/$$$$name.spef $$(B_$(1))/first_$$$$name.spef; done
	ROUTE_STEP=eco_again $$(call openroad_run,$(1),flow/route.tcl,9_eco_again)
	# the second round is kept only where it ends with setup no worse than it began; in the sixteenth pass
	# it took the top from -0.410 to -1.022 ns
	verdict=$$$$($(PYTHON_EXE) scripts/eco_round_worse.py $$(B_$(1))/reports/eco_again_before.txt \
		$$(B_$(1))/reports/eco_again.txt); echo "eco second round $$$$verdict"; \
	if [ "$$$${verdict%%:*}" = worse ]; then \
		cp $$(B_$(1))/9_eco_first.odb $$(B_$(1))/9_eco.odb; \
		for name in extracted extracted_slow extracted_fast; do cp $$(B_$(1))/first_$$$$name.spef $$(B_$(1))/$$$$name.spef; done; \
	fi

$$(B_$(1))/final.hash: $$(B_$(1))/9_eco.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/finish.tcl $$(B_$(1))/9_eco.odb $$(HARDENED_FILES_$(1)))
$$(B_$(1))/final.odb $$(B_$(1))/final.def $$(B_$(1))/final.v $$(B_$(1))/final.gds &: $$(B_$(1))/final.hash
	FINISH_STEP=final PYTHON_EXE=$(PYTHON_EXE) $$(call openroad_run,$(1),flow/finish.tcl,final)

# one session a corner, so each view carries only its own corner's delays; the placed-stage
# abstract is a prerequisite, so that make writes it first and these views replace it
$$(B_$(1))/views.hash: $$(B_$(1))/final.odb FORCE | $$(B_$(1))/.dirs
	@$$(call stamp,$$@,$$(SETUP_$(1)) flow/finish.tcl $$(B_$(1))/final.odb $$(SDC_FILES_$(1)) $$(HARDENED_FILES_$(1)))
$$(B_$(1))/views.done: $$(B_$(1))/views.hash $$(B_$(1))/$(1).lef $$(B_$(1))/$(1)_slow.lib
	FINISH_STEP=views CORNER=slow $$(call openroad_run,$(1),flow/finish.tcl,views_slow)
	FINISH_STEP=views CORNER=typ $$(call openroad_run,$(1),flow/finish.tcl,views_typ)
	FINISH_STEP=views CORNER=fast $$(call openroad_run,$(1),flow/finish.tcl,views_fast)
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
