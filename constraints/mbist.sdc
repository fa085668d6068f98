# Douse-SDS tile, memory BIST mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan is off while BIST runs, as in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Test clock mux
# The clock network search ignores the held select, so it would also carry core_clk through the
# mux onto the AXI flops. The mux arc from clk (B1 of its AO22) is cut to match the case analysis.
set test_clock_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]]
set_disable_timing -from B1 -to Y $test_clock_mux

# BIST active
# BIST owns all macro ports for its whole run, so the BIST-active flop is held set and the
# BIST side of every wrapper mux is timed at the core clock. The flop has only QN after mapping.
set bist_active_flop [get_cells -hierarchical -filter "ref_name =~ *DF*" *bist_active*]
if {[llength $bist_active_flop] != 1} {
  error "expected one BIST-active flop, found [llength $bist_active_flop]"
}
set_case_analysis 0 [get_pins -of_objects $bist_active_flop -filter "direction == output"]

set core_clock core_clk
set axi_clock axi_clk
source [file join [file dirname [info script]] interfaces.sdc]
