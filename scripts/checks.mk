# Own checks, the CI target and the sign-off run, included by the Makefile

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/birdwing_ltm.toml
SIGNOFF_CORES ?= 8
# --record on a release run writes runs/signoff.csv
SIGNOFF_FLAGS ?=
CHECK_BUILD := build/checks

.PHONY: model-check model-check-fault xcheck-rtl xcheck-fault log-unit log-unit-fault gate-window bench-ci early ci

# Reference model self-test, and the generated cases against a fresh run
model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/make_cases.py --check tests/cases

# The self-test must fail on a truncating reciprocal table
model-check-fault:
	if $(PYTHON) model/check_model.py --self-test-fault; then \
		echo "check_model passed a faulty model"; exit 1; \
	fi

# Four-state reset check on the RTL, and once without reset, where it must fail
xcheck-rtl:
	scripts/reset_xcheck.sh $(CHECK_BUILD)/xcheck_rtl rtl

xcheck-fault:
	if scripts/reset_xcheck.sh $(CHECK_BUILD)/xcheck_fault rtl +no_reset; then \
		echo "reset check passed without a reset"; exit 1; \
	fi

# Every pixel through the log unit against the model, on the RTL and on a
# copy with one table entry one LSB high, where it must fail
log-unit:
	tb/log_unit.sh $(CHECK_BUILD)/log_unit rtl

log-unit-fault:
	rm -rf $(CHECK_BUILD)/log_unit_fault
	mkdir -p $(CHECK_BUILD)/log_unit_fault
	cp -r rtl $(CHECK_BUILD)/log_unit_fault/rtl
	patch -p1 -d $(CHECK_BUILD)/log_unit_fault --forward --no-backup-if-mismatch --fuzz=0 \
		-i $(CURDIR)/tests/faults/log_table_entry.patch
	if tb/log_unit.sh $(CHECK_BUILD)/log_unit_fault $(CHECK_BUILD)/log_unit_fault/rtl \
		> $(CHECK_BUILD)/log_unit_fault/run.log 2>&1; then \
		echo "log unit bench passed a faulty log table"; exit 1; \
	fi
	grep "^MISMATCH" $(CHECK_BUILD)/log_unit_fault/run.log | head -n 3
	grep -q "^BENCH FAIL [0-9]* mismatches" $(CHECK_BUILD)/log_unit_fault/run.log

# Lock, design, bench, coverage and mutants in sign-off
bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci -j $(SIGNOFF_CORES)

# Constraints and taps on the globally placed database
early: $(FLOW_BUILD)/4_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_1_global_place.odb \
		--out build/signoff/early -j $(SIGNOFF_CORES)

# Clock-gate windows at the gate cells and SRAM macros, on the RTL and on the
# final netlist. The sign-off bench may not look inside the design, so this
# bench of its own does.
gate-window:
	tb/gate_window.sh $(CHECK_BUILD)/gate_window rtl

ci: model-check model-check-fault xcheck-rtl xcheck-fault log-unit log-unit-fault gate-window \
	check-antenna-fault bench-ci bench-reset ci-flow early

# Full sign-off: every stage to GDS and the views, the sign-off command, and
# the own checks on the final netlist and layout
.PHONY: signoff signoff-installed signoff-installed-run scan-shift scan-shift-fault xcheck-final gate-window-final \
	check-antenna check-antenna-fault
ANTENNA_CHECK_THREADS ?= 4
scan-shift: $(FLOW_BUILD)/views/$(SYNTH_TOP).v
	scripts/scan_shift.sh $(CHECK_BUILD)/scan_shift $(FLOW_BUILD)/views/$(SYNTH_TOP).v \
		$(FLOW_BUILD)/4_1_scan_chains.rpt

# The shift must fail once the first chain is taken one flop longer than built.
scan-shift-fault: $(FLOW_BUILD)/views/$(SYNTH_TOP).v
	mkdir -p $(CHECK_BUILD)/scan_shift_fault
	awk '$$1 == "0" && $$3 ~ /^[0-9]+$$/ { $$3 = $$3 + 1 } { print }' \
		$(FLOW_BUILD)/4_1_scan_chains.rpt > $(CHECK_BUILD)/scan_shift_fault/chains.rpt
	if scripts/scan_shift.sh $(CHECK_BUILD)/scan_shift_fault $(FLOW_BUILD)/views/$(SYNTH_TOP).v \
		$(CHECK_BUILD)/scan_shift_fault/chains.rpt > $(CHECK_BUILD)/scan_shift_fault/run.log 2>&1; then \
		echo "scan shift passed a chain of the wrong length"; exit 1; \
	fi
	grep "SCAN FAIL" $(CHECK_BUILD)/scan_shift_fault/run.log

gate-window-final: $(FLOW_BUILD)/views/$(SYNTH_TOP).v
	tb/gate_window.sh $(CHECK_BUILD)/gate_window_final $(FLOW_BUILD)/views/$(SYNTH_TOP).v

xcheck-final: $(FLOW_BUILD)/views/$(SYNTH_TOP).v
	scripts/reset_xcheck.sh $(CHECK_BUILD)/xcheck_final $(FLOW_BUILD)/views/$(SYNTH_TOP).v

# Antenna ratios on the final GDS. check_antennas sees the routed wires and
# the LEF's pin areas only, so this check also counts the metal, gates and
# diffusion inside the cells and SRAM layouts.
check-antenna: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(FLOW_BUILD)/6_final.gds --top $(SYNTH_TOP) \
		--def $(FLOW_BUILD)/6_final.def --lyt $(KIT_BUILD)/$(notdir $(KLAYOUT_TECH_SOURCE)) \
		--tech-lef $(TECH_LEF) --report $(FLOW_BUILD)/6_final_antenna.rpt --threads $(ANTENNA_CHECK_THREADS)

# The check must fail on a gate under 400 um of met4 with no diffusion
check-antenna-fault:
	$(PYTHON_EXE) scripts/antenna_fault.py --out $(CHECK_BUILD)/antenna_fault/fault.gds
	if $(PYTHON_EXE) scripts/check_antenna.py --gds $(CHECK_BUILD)/antenna_fault/fault.gds \
		--top antenna_fault --tech-lef $(TECH_LEF) --report $(CHECK_BUILD)/antenna_fault/report.txt; then \
		echo "check_antenna passed a gate under a long met4 wire"; exit 1; \
	fi
	grep "^met4 .* no diffusion" $(CHECK_BUILD)/antenna_fault/report.txt

# Every own check and the sign-off command run, side by side and even after
# a failure, and the target fails at the end if any of them did.
OWN_CHECKS := check-clocks check-clocks-fault check-views check-views-fault scan-shift scan-shift-fault \
	xcheck-final xcheck-fault gate-window-final check-antenna check-antenna-fault

signoff-installed-run:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) & signoff=$$!; \
	$(MAKE) check-floorplan check-floorplan-fault CHECK_DB=$(FLOW_BUILD)/6_final.odb \
		|| failed="$$failed check-floorplan"; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF-INSTALLED TARGET FAILED:$$failed"; exit 1; fi

signoff-installed: gds views-installed
	$(MAKE) signoff-installed-run

# The installed design, the kit-update ECO on its final database and the
# reset pairing ECO on that one, each with its sign-off configuration and own
# checks. The builds run one after another, and each build's checks and
# sign-off run in the background from the moment its database exists, with
# their output in build/logs. Everything runs, and the target fails if any
# part failed.
SIGNOFF_LOGS := build/logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/failed; \
	beside() { $(MAKE) $$1 > $(SIGNOFF_LOGS)/$$1.log 2>&1 || echo $$1 >> $(SIGNOFF_LOGS)/failed; }; \
	if $(MAKE) gds views-installed; then \
		beside signoff-installed-run & \
		if $(MAKE) eco-update; then \
			beside signoff-update-run & \
			if $(MAKE) eco-reset; then \
				beside signoff-reset-run & \
			else \
				echo eco-reset >> $(SIGNOFF_LOGS)/failed; \
			fi; \
		else \
			echo eco-update >> $(SIGNOFF_LOGS)/failed; \
		fi; \
	else \
		echo "gds views-installed" >> $(SIGNOFF_LOGS)/failed; \
	fi; \
	wait; \
	for log in $(SIGNOFF_LOGS)/signoff-*-run.log; do \
		[ -e $$log ] && grep -H -E "^SIGNOFF |TARGET FAILED" $$log; \
	done; \
	if [ -e $(SIGNOFF_LOGS)/failed ]; then \
		echo "SIGNOFF TARGET FAILED: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; \
	fi
