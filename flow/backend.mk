# ---------------------------------------------------------------------------
# Back end: clock tree, routing, fill, stream, hand-off views and clock check
#
# Same stamp rule as the front stages. A failed stage removes its database,
# so that make never takes it for a finished one.
# ---------------------------------------------------------------------------

include flow/backend_settings.mk
BACKEND_SETTINGS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *=.*/\1/p' flow/backend_settings.mk)
export $(BACKEND_SETTINGS)
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export SDC_SHIFT := constraints/shift.sdc
# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

BACKEND_STAMP := $(STAMP) --settings flow/backend_settings.mk
VIEWS_BUILD := $(FLOW_BUILD)/views
VIEW_NAMES := $(VIEW_NAME_SS) $(VIEW_NAME_FF)
VIEW_FILES := $(foreach name,$(VIEW_NAMES),$(VIEWS_BUILD)/$(SYNTH_TOP)_$(name).lib \
	$(VIEWS_BUILD)/$(SYNTH_TOP)_$(name).spef $(VIEWS_BUILD)/$(SYNTH_TOP)_$(name).func.sdc \
	$(VIEWS_BUILD)/$(SYNTH_TOP)_$(name).shift.sdc) \
	$(VIEWS_BUILD)/$(SYNTH_TOP).lef $(VIEWS_BUILD)/$(SYNTH_TOP).v \
	$(VIEWS_BUILD)/$(SYNTH_TOP).pin_order.cfg
export CLOCK_DB ?= $(FLOW_BUILD)/6_final.odb

.PHONY: cts route eco finish gds views views-installed backend check-clocks check-clocks-fault \
	check-views check-views-fault

cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
views: views-installed
views-installed: $(VIEW_FILES)
backend: gds views check-clocks

# 5 Clock tree and timing repair
$(FLOW_BUILD)/5_cts.stamp: $(FLOW_BUILD)/4_place.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run "Clock tree" Routing -- flow/cts.tcl flow/common.tcl flow/repair_common.tcl \
		flow/settings.mk $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/5_cts.log flow/cts.tcl || { rm -f $@; exit 1; }

# 6 Routing: global route, antenna and timing repair against it and decap in
# one session, then the detailed route in another, so that a change to the
# detailed route starts from the global route's database.
$(FLOW_BUILD)/6_1_global_route.stamp: $(FLOW_BUILD)/5_cts.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run "Clock tree" Routing -- flow/route_global.tcl flow/repair_common.tcl \
		flow/route_common.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_BUILD)/5_cts.odb

$(FLOW_BUILD)/6_1_global_route.odb: $(FLOW_BUILD)/6_1_global_route.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/6_1_global_route.log flow/route_global.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD)/6_route.stamp: $(FLOW_BUILD)/6_1_global_route.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run Routing -- flow/route.tcl flow/route_common.tcl \
		flow/common.tcl $(FLOW_BUILD)/6_1_global_route.odb

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/6_route.log flow/route.tcl || { rm -f $@; exit 1; }

# Engineering change on the routed database: repair against the stage's own
# extraction, with only the changed nets routed again. The check session
# extracts the result and fails it where any figure came out worse; a
# rejected database is kept as 6_eco_rejected.odb to be read. A round whose
# result still has items open (pins over a limit, a negative worst slack) is
# followed by another from its database, up to ECO_ROUNDS; a later round
# that the check rejects leaves the round before it as the result. Each
# round's reports are kept with the round's number.
# The reset build puts its own stage here (flow/reset.mk).
ifneq ($(ECO_STAGE),reset)
$(FLOW_BUILD)/6_eco.stamp: $(FLOW_BUILD)/6_route.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run Routing "Engineering change" Extraction -- flow/eco.tcl \
		flow/eco_check.tcl flow/common.tcl flow/settings.mk $(SDC_FUNC) $(FLOW_BUILD)/6_route.odb

ECO_REPORTS := 6_eco_before 6_eco_trim 6_eco_repair 6_eco 6_eco_after
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.stamp
	@b=$(FLOW_BUILD); start=6_route; rm -f $$b/6_eco_round*.odb $$b/eco/open; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		log=$$([ $$round -eq 1 ] || echo _round$$round); \
		echo "ECO round $$round from $$start.odb"; \
		if ! { ECO_START=$$start ECO_STEP=extract $(OPENROAD) -log $$b/6_eco_extract$$log.log flow/eco.tcl \
			&& ECO_START=$$start ECO_STEP=repair $(OPENROAD) -log $$b/6_eco$$log.log flow/eco.tcl; }; then \
			rm -f $@; exit 1; \
		fi; \
		if ! ECO_STEP=check $(OPENROAD) -log $$b/6_eco_check$$log.log flow/eco.tcl; then \
			mv -f $@ $$b/6_eco_rejected.odb; \
			[ $$round -gt 1 ] || exit 1; \
			echo "ECO round $$round rejected, round $$((round - 1)) kept"; \
			cp $$b/$$start.odb $@; break; \
		fi; \
		for report in $(ECO_REPORTS); do cp $$b/$$report.rpt $$b/$${report}_round$$round.rpt; done; \
		if [ "$$(cat $$b/eco/open)" = 0 ] || [ $$round -eq $(ECO_ROUNDS) ]; then break; fi; \
		mv $@ $$b/6_eco_round$$round.odb; start=6_eco_round$$round; \
	done

endif

# Fill, final database and DEF
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/6_eco.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run Finish -- flow/finish.tcl flow/common.tcl \
		$(SDC_FUNC) $(SDC_SHIFT) $(FLOW_BUILD)/6_eco.odb

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def &: $(FLOW_BUILD)/6_final.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/finish.tcl \
		|| { rm -f $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def; exit 1; }

# Stream
$(FLOW_BUILD)/6_gds.stamp: $(FLOW_BUILD)/6_final.def FORCE
	@$(BACKEND_STAMP) $@ --sections Stream -- flow/gds.py $(FLOW_BUILD)/6_final.def \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(SRAM_GDS) \
		$(KLAYOUT_TECH_SOURCE) $(KLAYOUT_PROPERTIES_SOURCE)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/6_final.def --top $(SYNTH_TOP) --out $@ \
		--tech $(KLAYOUT_TECH_SOURCE) --properties $(KLAYOUT_PROPERTIES_SOURCE) --kit $(KIT_BUILD) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) \
		|| { rm -f $@; exit 1; }

# Hand-off views: at each corner a session for the parasitics and timing
# model, then one for each mode's timing and constraints
$(VIEWS_BUILD)/views.stamp: $(FLOW_BUILD)/6_final.odb FORCE
	@$(BACKEND_STAMP) $@ --sections Run Finish Extraction Views -- flow/views.tcl \
		flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_BUILD)/6_final.odb

$(VIEW_FILES) &: $(VIEWS_BUILD)/views.stamp
	@for corner in ss ff; do \
		VIEW_CORNER=$$corner $(OPENROAD) -log $(VIEWS_BUILD)/views_$$corner.log flow/views.tcl \
			|| { rm -f $(VIEW_FILES); exit 1; }; \
		for mode in func shift; do \
			VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) -log $(VIEWS_BUILD)/views_$${corner}_$$mode.log \
				flow/views.tcl || { rm -f $(VIEW_FILES); exit 1; }; \
		done; \
	done

# The views' constraints in plain OpenSTA, which must give the flow's own
# slack at each corner and mode. Every session runs, and the target fails
# after them if any did.
STA := sta -no_init -no_splash -exit
check-views: $(VIEW_FILES)
	@failed=""; \
	for corner in ss ff; do \
		for mode in func shift; do \
			log=$(FLOW_BUILD)/check_views_$${corner}_$$mode.log; \
			VIEW_CORNER=$$corner VIEW_MODE=$$mode $(STA) scripts/check_views.tcl > $$log 2>&1; \
			status=$$?; \
			grep -E "^(PASS|FAIL)  " $$log; \
			if [ $$status -ne 0 ] || ! grep -q "^check_views: $$corner $$mode passed" $$log; then \
				grep -v -E "^(PASS|FAIL)  " $$log | tail -n 5; failed="$$failed $$corner/$$mode"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "check_views failed at:$$failed"; exit 1; fi

# The check must fail on the m_axis output budget taken 1 ns over the view's
# own, and on the source constraints, which call the sign-off helper.
VIEW_FAULT_SDC := $(FLOW_BUILD)/fault/$(SYNTH_TOP)_$(VIEW_NAME_SS).func.sdc
check-views-fault: $(VIEW_FILES)
	mkdir -p $(FLOW_BUILD)/fault
	awk '$$1 == "set_output_delay" && / -max / && /get_ports \{m_axis_/ { $$2 = sprintf("%.4f", $$2 + 1) } \
		{ print }' $(VIEWS_BUILD)/$(SYNTH_TOP)_$(VIEW_NAME_SS).func.sdc > $(VIEW_FAULT_SDC)
	if VIEW_CORNER=ss VIEW_MODE=func VIEW_SDC=$(VIEW_FAULT_SDC) $(STA) scripts/check_views.tcl \
		> $(FLOW_BUILD)/fault/check_views.log 2>&1; then \
		echo "check_views passed an m_axis budget 1 ns over the view's"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/fault/check_views.log
	grep -q "^FAIL  ss func port m_axis_tvalid setup" $(FLOW_BUILD)/fault/check_views.log
	if VIEW_CORNER=ss VIEW_MODE=func VIEW_SDC=$(SDC_FUNC) $(STA) scripts/check_views.tcl \
		> $(FLOW_BUILD)/fault/check_views_source.log 2>&1; then \
		echo "check_views passed constraints that source the sign-off helper"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/fault/check_views_source.log
	grep -q "^FAIL  ss func .* is not plain SDC" $(FLOW_BUILD)/fault/check_views_source.log

# Clock check on the extracted views. Both corners run, and the target
# fails after them if either did.
check-clocks: $(VIEW_FILES)
	@failed=""; \
	CLOCK_CORNER=ss CLOCK_SPEF=$(VIEWS_BUILD)/$(SYNTH_TOP)_$(VIEW_NAME_SS).spef \
		$(OPENROAD) -log $(FLOW_BUILD)/check_clocks_ss.log scripts/check_clocks.tcl \
		|| failed="$$failed ss"; \
	CLOCK_CORNER=tt CLOCK_SPEF=$(FLOW_BUILD)/check_clocks_tt.spef \
		$(OPENROAD) -log $(FLOW_BUILD)/check_clocks_tt.log scripts/check_clocks.tcl \
		|| failed="$$failed tt"; \
	CLOCK_CORNER=ff CLOCK_SPEF=$(VIEWS_BUILD)/$(SYNTH_TOP)_$(VIEW_NAME_FF).spef \
		$(OPENROAD) -log $(FLOW_BUILD)/check_clocks_ff.log scripts/check_clocks.tcl \
		|| failed="$$failed ff"; \
	if [ -n "$$failed" ]; then echo "check_clocks failed at:$$failed"; exit 1; fi

# The check must fail when the skew limit is tightened below the tree's own.
check-clocks-fault: $(VIEW_FILES)
	mkdir -p $(FLOW_BUILD)/fault
	if CLOCK_CORNER=ss CLOCK_MAX_SKEW=$(CLOCK_FAULT_SKEW) \
		CLOCK_SPEF=$(VIEWS_BUILD)/$(SYNTH_TOP)_$(VIEW_NAME_SS).spef \
		$(OPENROAD) scripts/check_clocks.tcl > $(FLOW_BUILD)/fault/check_clocks.log 2>&1; then \
		echo "check_clocks passed a skew limit of $(CLOCK_FAULT_SKEW) ns"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/fault/check_clocks.log
	grep -q "^FAIL  ss clk skew" $(FLOW_BUILD)/fault/check_clocks.log
