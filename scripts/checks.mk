# Physical and power checks of the tile, included by the top Makefile
CHECKS_BUILD := build/checks
CHECKS_PIPE := set -o pipefail;
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CHECKS_PLACED ?= build/flow/3_place.odb
CHECKS_FINAL := build/flow/6_final
CLOCK_DATABASE ?= $(CHECKS_FINAL).odb
CLOCK_PARASITICS ?= $(CHECKS_FINAL).spef
IR_FOLDER ?= build/signoff/douse_tile/ir
GATE_VCD ?= build/gate/vcd
POWER_RUNS := full_load one_lane idle
# Windows as NAME:FROM_NS:TO_NS. Left empty, each run's window comes from the FIGURE lines of
# GATE_VCD/NAME.log.
POWER_WINDOWS ?=

.PHONY: checks clock-check vt-check gating-check outline-check power-ratio power-units cts-power ir-map macro-check
.PHONY: clock-check-bad vt-check-bad gating-check-bad outline-check-bad power-ratio-bad ir-map-bad macro-check-bad

checks: vt-check gating-check outline-check clock-check ir-map power-ratio

# Runs a check that must fail and passes only when every FAIL line given is printed.
# $(1) log name, $(2) command, $(3) expected FAIL items, one per word, with '+' for a space.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@if $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; then \
		echo "$(1): the check passed on a bad input"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/$(1).log
	@for line in $(3); do \
		grep -q "^FAIL $${line//+/ }" $(CHECKS_BUILD)/$(1).log || \
			{ echo "$(1): no 'FAIL $${line//+/ }' line, see $(CHECKS_BUILD)/$(1).log"; exit 1; }; \
	done
	@echo "$(1): failed as it must"
endef

# Vt mix
# Both the Vt mix and the gating share are counted on the final database, after the clock tree, the
# repair ECO and the threshold-voltage swaps.
VT_CHECK = CHECK_DATABASE=$(CHECKS_FINAL).odb CHECK_SLVT_MAX_PCT=$(1) $(CHECKS_OPENROAD) scripts/check_vt_mix.tcl

vt-check:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) $(call VT_CHECK,28) 2>&1 | tee $(CHECKS_BUILD)/vt_check.log

vt-check-bad:
	$(call expect_failure,vt_check_bad,$(call VT_CHECK,2),slvt+share)

# Clock gating
GATING_CHECK = CHECK_DATABASE=$(CHECKS_FINAL).odb CHECK_MIN_GATED_PCT=$(1) CHECK_MAX_GATES=$(2) \
	$(CHECKS_OPENROAD) scripts/check_gating.tcl

gating-check:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) $(call GATING_CHECK,90,2) 2>&1 | tee $(CHECKS_BUILD)/gating_check.log

gating-check-bad:
	$(call expect_failure,gating_check_bad,$(call GATING_CHECK,100,1),gated+flops gates+per+clock+path)

# Outline
OUTLINE_CHECK = CHECK_DATABASE=$(CHECKS_PLACED) CHECK_ASPECT=$(1) CHECK_CORE_MARGIN_UM=$(2) \
	$(CHECKS_OPENROAD) scripts/check_outline.tcl

outline-check:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) $(call OUTLINE_CHECK,1.3,3.24) 2>&1 | tee $(CHECKS_BUILD)/outline_check.log

outline-check-bad:
	$(call expect_failure,outline_check_bad,$(call OUTLINE_CHECK,1.25,3.0),die+ratio core+margin)

# Clock tree
# One openroad session for each corner, side by side. Each prints its own log, and the run fails
# unless every session ends in 'all passed'. The flow writes one SPEF for every corner.
CLOCK_CORNERS := SS TT FF
CLOCK_PARASITICS_SS ?= $(CLOCK_PARASITICS)
CLOCK_PARASITICS_TT ?= $(CLOCK_PARASITICS)
CLOCK_PARASITICS_FF ?= $(CLOCK_PARASITICS)

# $(1) log name, $(2) corner, $(3) insertion limit (SS only), $(4) skew limit, $(5) parasitics
CLOCK_SESSION = { CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_PARASITICS=$(5) CHECK_CORNER=$(2) \
	CHECK_MAX_INSERTION_PS=$(3) CHECK_MAX_SKEW_PS=$(4) CHECK_LATENCY_REPORT=$(CHECKS_BUILD)/$(1).latency.txt \
	$(CHECKS_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS_BUILD)/$(1).log 2>&1; \
	echo $$? > $(CHECKS_BUILD)/$(1).status; } &

# $(1) sessions, $(2) their log names
CLOCK_CHECK = ( $(1) wait; status=0; for log in $(2); do cat $(CHECKS_BUILD)/$$log.log; \
	[ "$$(cat $(CHECKS_BUILD)/$$log.status)" = 0 ] && [ "$$(tail -n 1 $(CHECKS_BUILD)/$$log.log)" = "all passed" ] || \
	{ echo "$$log: failed"; status=1; }; done; exit $$status )

clock-check:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) $(call CLOCK_CHECK,$(foreach corner,$(CLOCK_CORNERS),\
		$(call CLOCK_SESSION,clock_check_$(corner),$(corner),350,80,$(CLOCK_PARASITICS_$(corner)))),\
		$(addprefix clock_check_,$(CLOCK_CORNERS))) 2>&1 | tee $(CHECKS_BUILD)/clock_check.log

# Tight limits at SS and FF, and no parasitics at TT.
clock-check-bad:
	$(call expect_failure,clock_check_bad,$(call CLOCK_CHECK,\
		$(call CLOCK_SESSION,clock_check_bad_SS,SS,100,5,$(CLOCK_PARASITICS_SS)) \
		$(call CLOCK_SESSION,clock_check_bad_TT,TT,350,80,$(CHECKS_BUILD)/no_such.spef) \
		$(call CLOCK_SESSION,clock_check_bad_FF,FF,350,5,$(CLOCK_PARASITICS_FF)),\
		clock_check_bad_SS clock_check_bad_TT clock_check_bad_FF),\
		insertion+delay+at+SS skew+at+SS parasitics+at+TT skew+at+FF)

# IR map
ir-map:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) python3 scripts/ir_map.py --vdd $(IR_FOLDER)/VDD.voltage.csv --vss $(IR_FOLDER)/VSS.voltage.csv \
		--out $(CHECKS_BUILD)/ir_map.png 2>&1 | tee $(CHECKS_BUILD)/ir_map.log

ir-map-bad:
	$(call expect_failure,ir_map_bad,python3 scripts/ir_map.py --vdd tests/cases/ir_map_bad/VDD.voltage.csv \
		--vss tests/cases/ir_map_bad/VSS.voltage.csv --out $(CHECKS_BUILD)/ir_map_bad.png,VDD+voltages VSS+voltages)
	$(call expect_failure,ir_map_missing,python3 scripts/ir_map.py --vdd $(CHECKS_BUILD)/no_such.voltage.csv \
		--vss tests/cases/ir_map_bad/empty.voltage.csv --out $(CHECKS_BUILD)/ir_map_bad.png,VDD+voltages VSS+voltages)

# Power ratios
POWER_WINDOW_ARGUMENTS = $(if $(POWER_WINDOWS),$(foreach window,$(POWER_WINDOWS),--window $(subst :, ,$(window))),\
	$(foreach run,$(POWER_RUNS),--window-log $(run) $(GATE_VCD)/$(run).log))

power-ratio:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) python3 scripts/power_ratio.py --database $(CHECKS_FINAL).odb --spef $(CHECKS_FINAL).spef \
		--sdc $(CHECKS_FINAL).sdc --scope douse_tb/dut $(foreach run,$(POWER_RUNS),--run $(run) $(GATE_VCD)/$(run).vcd) \
		$(POWER_WINDOW_ARGUMENTS) --out $(CHECKS_BUILD)/power 2>&1 | tee $(CHECKS_BUILD)/power_ratio.log

# The full-load VCD ends before its window, the idle one names an undeclared signal, and no
# one-lane VCD is given.
power-ratio-bad:
	$(call expect_failure,power_ratio_bad,python3 scripts/power_ratio.py --database $(CHECKS_FINAL).odb \
		--spef $(CHECKS_FINAL).spef --sdc $(CHECKS_FINAL).sdc \
		--run full_load tests/cases/power_ratio_bad/full_load.vcd --run idle tests/cases/power_ratio_bad/idle.vcd \
		--window full_load 0 2.5 --window idle 0 2.5 --out $(CHECKS_BUILD)/power_bad,one_lane+run full_load+window idle+window)

# Power of each unit and clock-tree level over the power windows that power-ratio cuts, so it runs after it
power-units:
	$(CHECKS_PIPE) python3 scripts/power_units.py --database $(CHECKS_FINAL).odb --spef $(CHECKS_FINAL).spef \
		--sdc $(CHECKS_FINAL).sdc --windows $(CHECKS_BUILD)/power --out $(CHECKS_BUILD)/units 2>&1 \
		| tee $(CHECKS_BUILD)/power_units.log

# Comparison of clock structures before routing: netlist and placement-estimate parasitics of the
# clock-tree stage, its gate-level activity, power, and the clock check on the same estimate
CTS_ESTIMATE := build/flow/4_cts_estimate
cts-power: $(FLOW_BUILD)/4_cts.odb
	CHECK_DATABASE=$(FLOW_BUILD)/4_cts.odb CHECK_SDC=constraints/func.sdc CHECK_REPORT_PREFIX=$(CTS_ESTIMATE) \
		$(CHECKS_OPENROAD) scripts/cts_estimate.tcl > build/flow/logs/4_cts_estimate.log 2>&1
	$(MAKE) gate-vcd NETLIST=$(CTS_ESTIMATE).v GATE_BUILD=build/gate/cts
	$(MAKE) -k power-ratio power-units clock-check CHECKS_FINAL=$(CTS_ESTIMATE) GATE_VCD=build/gate/cts/vcd \
		CHECKS_BUILD=build/checks/cts

# Macro enables
# $(1) runs, $(2) folder of their VCDs, $(3) folder of the one_lane programs, $(4) window arguments
MACRO_CHECK = python3 scripts/check_macro_enables.py --netlist $(CHECKS_FINAL).v --scope douse_tb/dut \
	--one-lane-cases $(3) $(foreach run,$(1),--run $(run) $(2)/$(run).vcd) $(4)

macro-check:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PIPE) $(call MACRO_CHECK,$(POWER_RUNS),$(GATE_VCD),tests/cases/one_lane,$(POWER_WINDOW_ARGUMENTS)) \
		2>&1 | tee $(CHECKS_BUILD)/macro_check.log

# A macro clock edge without chip enable in the idle window, a read on an unused bank pair and a
# repeated list word in the one-lane window, and no full-load VCD.
MACRO_BAD := tests/cases/macro_check_bad

macro-check-bad:
	$(call expect_failure,macro_check_bad,$(call MACRO_CHECK,idle one_lane,$(MACRO_BAD),$(MACRO_BAD)/one_lane,\
		--window-log idle $(MACRO_BAD)/idle.log --window-log one_lane $(MACRO_BAD)/one_lane.log),\
		idle+clocks idle+edge_bank2+enables one_lane+unused+banks one_lane+reads full_load+run)
