# Douse-SDS tile, functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan is off in functional operation, so the AXI domain runs on axi_clk and every flop captures D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Test clock mux
# The clock network search ignores the held select, so it would also carry core_clk through the
# mux onto the AXI flops. The mux arc from clk (B1 of its AO22) is cut to match the case analysis.
set test_clock_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]]
set_disable_timing -from B1 -to Y $test_clock_mux

set core_clock core_clk
set axi_clock axi_clk
source [file join [file dirname [info script]] interfaces.sdc]
