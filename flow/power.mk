# ---------------------------------------------------------------------------
# Power recovery on the kit-update layout
#
# The power build starts from the kit-update build's final database and runs
# the back-end rules from the ECO on through a make of its own, as the
# kit-update build does, with flow/power.tcl in the ECO's place.
# ---------------------------------------------------------------------------

POWER_BUILD ?= build/birdwing_ltm_power
POWER_START_BUILD ?= $(UPDATE_BUILD)
POWER_SIGNOFF_CONFIG := signoff/birdwing_ltm_power.toml

POWER_ARGS = -o $(POWER_BUILD)/6_route.odb BUILD_DIR=$(POWER_BUILD) UPDATE_BUILD=$(POWER_BUILD) \
	POWER_BUILD=$(POWER_BUILD) ECO_STAGE=power $(KIT_UPDATE_ARGS) CLOCK_DB=$(POWER_BUILD)/6_final.odb

# The power recovery stands in the ECO stage's place in the power build's make.
ifeq ($(ECO_STAGE),power)

$(FLOW_BUILD)/6_eco.stamp: $(FLOW_BUILD)/6_route.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run Routing "Engineering change" "Power recovery" Extraction -- \
		flow/power.tcl flow/power_route.tcl flow/power_check.tcl \
		flow/common.tcl flow/settings.mk \
		$(SDC_FUNC) $(FLOW_BUILD)/6_route.odb

# Extraction, then rounds of sizing against it, the route of the changed
# nets and the check of the extracted result. Each
# round starts from the routed start again. A rejected round names the
# changed cells on what broke a floor, which the next round leaves alone,
# and its database is kept as 6_eco_rejected.odb to be read.
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.stamp
	@b=$(FLOW_BUILD); rm -f $@ $$b/power/excluded.tcl; \
	POWER_STEP=extract POWER_START=6_route POWER_TAG=before \
		$(OPENROAD) -log $$b/6_power_extract.log flow/power.tcl || exit 1; \
	for round in $$(seq 1 $(POWER_ROUNDS)); do \
		echo "Power recovery round $$round"; \
		log=$$([ $$round -eq 1 ] || echo _round$$round); \
		POWER_STEP=size POWER_START=6_route $(OPENROAD) -log $$b/6_power_size$$log.log flow/power.tcl \
			|| { rm -f $@; exit 1; }; \
		POWER_STEP=route POWER_START=6_route $(OPENROAD) -log $$b/6_power_route$$log.log flow/power.tcl || { rm -f $@; exit 1; }; \
		if POWER_STEP=check $(OPENROAD) -log $$b/6_power_check$$log.log flow/power.tcl; then \
			exit 0; \
		fi; \
		mv -f $@ $$b/6_eco_rejected.odb; \
		if [ "$$(cat $$b/power/named)" = 0 ]; then \
			echo "Power recovery round $$round rejected, and no changed cell named"; exit 1; \
		fi; \
	done; \
	echo "Power recovery rejected in all $(POWER_ROUNDS) rounds"; exit 1

endif

.PHONY: eco-power signoff-power signoff-power-run check-clocks-power check-clocks-fault-power \
	check-floorplan-power check-floorplan-start-fault-power check-withdrawn-power \
	check-withdrawn-fault-power scan-shift-power xcheck-final-power gate-window-final-power \
	check-views-power check-views-fault-power

# Only the first make has these rules, since in the power build's own make
# the two folders are one.
ifneq ($(abspath $(POWER_BUILD)),$(abspath $(FLOW_BUILD)))

$(POWER_BUILD)/start.stamp: $(UPDATE_FILES) FORCE
	@$(STAMP) $@ -- $(POWER_START_BUILD)/1_synth.v $(POWER_START_BUILD)/6_final.odb $(UPDATE_FILES)

# The kit-update build's final database, fill and all, is the routed start.
# A new start drops the power stage's stamp, so that it runs again.
$(POWER_BUILD)/1_synth.v $(POWER_BUILD)/6_route.odb &: $(POWER_BUILD)/start.stamp
	mkdir -p $(POWER_BUILD)
	cp $(POWER_START_BUILD)/1_synth.v $(POWER_START_BUILD)/4_1_scan_chains.rpt $(POWER_BUILD)/
	cp $(POWER_START_BUILD)/6_final.odb $(POWER_BUILD)/6_route.odb
	rm -f $(POWER_BUILD)/6_eco.stamp

eco-power: $(POWER_BUILD)/1_synth.v $(POWER_BUILD)/6_route.odb
	$(MAKE) $(POWER_ARGS) gds views

# The hand-off views are the power build's.
views: eco-power

# Own checks on the power build
check-clocks-power:
	$(MAKE) $(POWER_ARGS) check-clocks

check-clocks-fault-power:
	$(MAKE) $(POWER_ARGS) check-clocks-fault

check-floorplan-power:
	$(MAKE) check-floorplan CHECK_DB=$(POWER_BUILD)/6_final.odb CHECK_START=$(POWER_START_BUILD)/6_final.odb

check-floorplan-start-fault-power:
	$(MAKE) check-floorplan-start-fault CHECK_DB=$(POWER_BUILD)/6_final.odb \
		CHECK_START=$(POWER_START_BUILD)/6_final.odb CHECK_FAULT_DIR=$(POWER_BUILD)/fault

check-withdrawn-power:
	$(MAKE) check-withdrawn WITHDRAWN_FILES="$(POWER_BUILD)/1_synth.v $(POWER_BUILD)/6_final.def \
		$(POWER_BUILD)/views/$(SYNTH_TOP).v"

check-withdrawn-fault-power:
	$(MAKE) check-withdrawn-fault WITHDRAWN_NETLIST=$(POWER_BUILD)/views/$(SYNTH_TOP).v \
		CHECK_BUILD=$(POWER_BUILD)/checks

check-views-power:
	$(MAKE) $(POWER_ARGS) check-views

check-views-fault-power:
	$(MAKE) $(POWER_ARGS) check-views-fault

# Scan shift, four-state reset and the clock-gate window on the power netlist
scan-shift-power xcheck-final-power gate-window-final-power:
	$(MAKE) $(POWER_ARGS) CHECK_BUILD=$(POWER_BUILD)/checks $(@:-power=)

POWER_CHECKS := check-clocks-power check-clocks-fault-power check-floorplan-power \
	check-floorplan-start-fault-power check-withdrawn-power check-withdrawn-fault-power \
	check-views-power check-views-fault-power scan-shift-power xcheck-final-power \
	gate-window-final-power

# Every own check and the sign-off command run, even after a failure, and
# the target fails at the end if any of them did.
signoff-power-run:
	@failed=""; \
	for check in $(POWER_CHECKS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	signoff run $(POWER_SIGNOFF_CONFIG) -D build=$(POWER_BUILD) -D kit=$(KIT_UPDATE) \
		-D start=$(POWER_START_BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF-POWER TARGET FAILED:$$failed"; exit 1; fi

signoff-power: eco-power
	$(MAKE) signoff-power-run

endif
