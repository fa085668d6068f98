# Gate-level simulations of the flow's netlists, included by the top Makefile
# NETLIST overrides the netlist of any target below.
GATE_BUILD ?= build/gate
GATE_TESTS ?= full_load one_lane idle
GATE_SCAN_COMPARE ?= 256
GATE_SIM := python3 scripts/gate_sim.py --build $(GATE_BUILD)

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad gate-vcd

# control outputs known after both resets
xcheck:
	$(GATE_SIM) xcheck --netlist $(or $(NETLIST),build/flow/1_synth.v)

# passes only when the check rejects a copy whose noc_out_valid flop has no reset
xcheck-bad:
	$(GATE_SIM) xcheck --netlist $(or $(NETLIST),build/flow/1_synth.v) --bad noc_out_valid

# shift through all eight chains at 100 MHz; GATE_SCAN_COMPARE above the chain length flushes a full load
scan-shift:
	$(GATE_SIM) scan --netlist $(or $(NETLIST),build/flow/6_final.v) --compare $(GATE_SCAN_COMPARE)

# passes only when a copy with SI nets swapped across two chains is rejected
scan-shift-bad:
	$(GATE_SIM) scan --netlist $(or $(NETLIST),build/flow/6_final.v) --compare $(GATE_SCAN_COMPARE) --bad

# activity of the bench runs for power analysis, in $(GATE_BUILD)/vcd/NAME.vcd
gate-vcd:
	$(GATE_SIM) vcd --netlist $(or $(NETLIST),build/flow/6_final.v) --tests "$(GATE_TESTS)"
