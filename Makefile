# Douse-SDS tile: RTL checks, flow and sign-off
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/douse_tile.toml

.PHONY: all check bench mutants coverage early floorplan-check signoff own-checks-bad xcheck-final model cases clean

all: place

-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk
-include tb/gate/gate.mk
-include scripts/checks.mk

# test inputs from the reference model
cases:
	python3 model/make_cases.py --out tests/cases

# function group on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

floorplan-check: place
	python3 scripts/check_floorplan.py build/flow

# what CI runs on every landing
check:
	bash scripts/ci_check.sh

# Full sign-off from a clean checkout: the layout and its views, then the sign-off command and our own
# checks side by side, and last the IR map, which draws the sign-off command's voltage files. Every step
# runs even when one before it fails, and the target fails if any of them did.
SIGNOFF_CORES ?= 8
# After a change that moves the main figures, run 'make signoff SIGNOFF_FLAGS=--record' and commit
# runs/signoff.csv, which the sign-off command's record group compares against.
SIGNOFF_FLAGS ?=
OWN_CHECKS := outline-check vt-check gating-check clock-check xcheck xcheck-final scan-shift gate-vcd power-ratio power-units \
	macro-check
OWN_BAD_INPUTS := outline-check-bad vt-check-bad gating-check-bad clock-check-bad xcheck-bad scan-shift-bad \
	power-ratio-bad macro-check-bad ir-map-bad vt-eco-bad eco-bad

signoff: gds views images
	@mkdir -p build
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1; echo $$? > build/signoff.status; } & \
	{ $(MAKE) -k $(OWN_CHECKS) > build/own_checks.log 2>&1; echo $$? > build/own_checks.status; } & \
	wait
	set -o pipefail; $(MAKE) ir-map 2>&1 | tee build/ir_map.log; echo $$? > build/ir_map.status
	@grep -E '^(PASS|FAIL|SIGNOFF) ' build/signoff.log | tail -n 60
	@grep -E '^(PASS|FAIL) ' build/own_checks.log
	@grep -qE '^SIGNOFF PASS' build/signoff.log && [ "$$(cat build/own_checks.status)" = 0 ] && \
		[ "$$(cat build/ir_map.status)" = 0 ]

# each own check, shown to fail on a bad input
own-checks-bad:
	$(MAKE) -k $(OWN_BAD_INPUTS)

# The threshold-voltage ECO's own check, on a bad input: one cell changed in drive strength must stop it
vt-eco-bad: $(FLOW_BUILD)/5_eco.odb
	rm -rf build/vt_eco_bad && mkdir -p build/vt_eco_bad/reports
	ln -s $(abspath $(FLOW_BUILD))/5_eco.odb build/vt_eco_bad/5_eco.odb
	! FLOW_BUILD=build/vt_eco_bad THREADS=$(THREADS) VT_ECO_BAD_INPUT=1 \
		openroad -no_init -no_splash -exit -threads $(THREADS) flow/vt_eco.tcl > build/vt_eco_bad/log 2>&1
	grep -E 'REFUSED: .* became BUFx3' build/vt_eco_bad/reports/vt_eco_summary.txt
	test ! -e build/vt_eco_bad/5_vt.odb

# The repair ECO's wire check, on a bad input: a net left out of the reroute that lost its wire, and a
# rerouted net whose cell moved away from its wire, must both stop it
eco-bad: $(FLOW_BUILD)/5_route.odb
	rm -rf build/eco_bad && mkdir -p build/eco_bad && touch build/eco_bad/rerouted.txt
	! ECO_BAD_INPUT=1 openroad -python -no_splash -exit flow/eco_check.py $(FLOW_BUILD)/5_route.odb \
		$(FLOW_BUILD)/5_route.odb build/eco_bad/rerouted.txt build/eco_bad/report.txt > build/eco_bad/log 2>&1
	grep -x 'nets not rerouted whose wire differs 1' build/eco_bad/report.txt
	grep -x 'open nets 2' build/eco_bad/report.txt

xcheck-final:
	$(MAKE) xcheck NETLIST=build/flow/6_final.v GATE_BUILD=build/gate/final

clean:
	rm -rf build/*
