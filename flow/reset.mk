# ---------------------------------------------------------------------------
# Reset pairing ECO on the kit-update layout
# ---------------------------------------------------------------------------

# The RTL and bench of the released design stay as they are, so that make
# rebuilds its databases. eco/reset_pairing.patch mends a copy of them, which
# is synthesized again for the equivalence check, and flow/reset.tcl makes
# the same change on the kit-update build's final database through a make of
# its own, as for the kit-update build.
RESET_BUILD ?= build/birdwing_ltm_reset
RESET_START_BUILD ?= $(UPDATE_BUILD)
RESET_SIGNOFF_CONFIG := signoff/birdwing_ltm_reset.toml
RESET_PATCHES := eco/reset_pairing.patch
RESET_SOURCE := $(RESET_BUILD)/src
RESET_RTL = $(addprefix $(RESET_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

RESET_ARGS = -o $(RESET_BUILD)/6_route.odb BUILD_DIR=$(RESET_BUILD) UPDATE_BUILD=$(RESET_BUILD) \
	RESET_BUILD=$(RESET_BUILD) ECO_STAGE=reset $(KIT_UPDATE_ARGS) CLOCK_DB=$(RESET_BUILD)/6_final.odb

# The change stands in the ECO stage's place in the reset build's make. The
# start's slack is taken first, then the change and its route, and the check
# of the extracted result keeps a rejected database as 6_eco_rejected.odb.
ifeq ($(ECO_STAGE),reset)

$(FLOW_BUILD)/6_eco.stamp: $(FLOW_BUILD)/6_route.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run Routing "Engineering change" Extraction -- \
		flow/reset.tcl flow/common.tcl flow/route_common.tcl flow/settings.mk \
		$(SDC_FUNC) $(FLOW_BUILD)/6_route.odb

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.stamp
	@b=$(FLOW_BUILD); rm -f $@; \
	RESET_STEP=before $(OPENROAD) -log $$b/6_reset_before.log flow/reset.tcl || exit 1; \
	RESET_STEP=edit $(OPENROAD) -log $$b/6_reset.log flow/reset.tcl || { rm -f $@; exit 1; }; \
	RESET_STEP=check $(OPENROAD) -log $$b/6_reset_check.log flow/reset.tcl \
		|| { mv -f $@ $$b/6_eco_rejected.odb; exit 1; }

endif

.PHONY: reset-source eco-reset signoff-reset signoff-reset-run bench-reset check-clocks-reset \
	check-clocks-fault-reset check-floorplan-reset check-floorplan-start-fault-reset \
	check-withdrawn-reset check-withdrawn-fault-reset check-views-reset check-views-fault-reset \
	scan-shift-reset xcheck-final-reset gate-window-final-reset check-antenna-reset

# Only the first make has these rules, since in the reset build's own make
# the two folders are one.
ifneq ($(abspath $(RESET_BUILD)),$(abspath $(FLOW_BUILD)))

# The mended RTL and bench, with their design.json
$(RESET_BUILD)/source.stamp: FORCE
	@mkdir -p $(RESET_BUILD)
	@$(STAMP) $@ -- flow/eco_source.py design.json $(RESET_PATCHES) \
		$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(RESET_SOURCE)/design.json: $(RESET_BUILD)/source.stamp
	python3 flow/eco_source.py --patch $(RESET_PATCHES) --out $(RESET_SOURCE)

reset-source: $(RESET_SOURCE)/design.json

# The mended RTL synthesized again, as the equivalence check's reference
$(RESET_BUILD)/1_synth.v: $(RESET_SOURCE)/design.json FORCE
	$(MAKE) BUILD_DIR=$(RESET_BUILD) RTL_FILES="$(RESET_RTL)" $(KIT_UPDATE_ARGS) synth

$(RESET_BUILD)/start.stamp: $(UPDATE_FILES) FORCE
	@mkdir -p $(RESET_BUILD)
	@$(STAMP) $@ -- $(RESET_START_BUILD)/6_final.odb $(UPDATE_FILES)

# The kit-update build's final database, fill and all, is the routed start.
# A new start drops the change's stamp, so that it runs again.
$(RESET_BUILD)/6_route.odb: $(RESET_BUILD)/start.stamp
	cp $(RESET_START_BUILD)/4_1_scan_chains.rpt $(RESET_BUILD)/
	cp $(RESET_START_BUILD)/6_final.odb $@
	rm -f $(RESET_BUILD)/6_eco.stamp

eco-reset: $(RESET_BUILD)/1_synth.v $(RESET_BUILD)/6_route.odb
	$(MAKE) $(RESET_ARGS) gds views

# The hand-off views are the reset build's. Only the top make builds them
# with the others: the kit-update build's make comes before the reset build.
ifeq ($(abspath $(FLOW_BUILD)),$(abspath $(INSTALLED_BUILD)))
views: eco-reset
endif

# The mended bench on the mended RTL, as CI runs it on the released RTL.
# The configuration's corners name the updated kit's Liberty.
bench-reset: reset-source $(UPDATE_FILES)
	signoff run $(RESET_SIGNOFF_CONFIG) --only lock,design,bench \
		--out build/signoff/ci_reset -j $(SIGNOFF_CORES)

# Own checks on the reset build
check-clocks-reset:
	$(MAKE) $(RESET_ARGS) check-clocks

check-clocks-fault-reset:
	$(MAKE) $(RESET_ARGS) check-clocks-fault

check-floorplan-reset:
	$(MAKE) check-floorplan CHECK_DB=$(RESET_BUILD)/6_final.odb CHECK_START=$(RESET_START_BUILD)/6_final.odb

check-floorplan-start-fault-reset:
	$(MAKE) check-floorplan-start-fault CHECK_DB=$(RESET_BUILD)/6_final.odb \
		CHECK_START=$(RESET_START_BUILD)/6_final.odb CHECK_FAULT_DIR=$(RESET_BUILD)/fault

check-withdrawn-reset:
	$(MAKE) check-withdrawn WITHDRAWN_FILES="$(RESET_BUILD)/1_synth.v $(RESET_BUILD)/6_final.def \
		$(RESET_BUILD)/views/$(SYNTH_TOP).v"

check-withdrawn-fault-reset:
	$(MAKE) check-withdrawn-fault WITHDRAWN_NETLIST=$(RESET_BUILD)/views/$(SYNTH_TOP).v \
		CHECK_BUILD=$(RESET_BUILD)/checks

check-views-reset:
	$(MAKE) $(RESET_ARGS) check-views

check-views-fault-reset:
	$(MAKE) $(RESET_ARGS) check-views-fault

# Scan shift, four-state reset and the clock-gate window on the reset netlist
scan-shift-reset xcheck-final-reset gate-window-final-reset:
	$(MAKE) $(RESET_ARGS) CHECK_BUILD=$(RESET_BUILD)/checks $(@:-reset=)

# Antenna ratios on the reset build's GDS
check-antenna-reset:
	$(MAKE) $(RESET_ARGS) check-antenna

RESET_CHECKS := check-clocks-reset check-clocks-fault-reset check-floorplan-reset \
	check-floorplan-start-fault-reset check-withdrawn-reset check-withdrawn-fault-reset \
	check-views-reset check-views-fault-reset scan-shift-reset xcheck-final-reset \
	gate-window-final-reset check-antenna-reset

# Every own check and the sign-off command run, side by side and even after
# a failure, and the target fails at the end if any of them did.
signoff-reset-run:
	@failed=""; \
	signoff run $(RESET_SIGNOFF_CONFIG) -D build=$(RESET_BUILD) -D kit=$(KIT_UPDATE) \
		-D start=$(RESET_START_BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) & signoff=$$!; \
	for check in $(RESET_CHECKS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF-RESET TARGET FAILED:$$failed"; exit 1; fi

signoff-reset: eco-reset
	$(MAKE) signoff-reset-run

endif
