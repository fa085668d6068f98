# Douse-SDS tile, scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# The test clock mux feeds clk to the AXI domain and every flop shifts through SI, so all eight
# chains shift on scan_clk alone.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set core_clock scan_clk
set axi_clock scan_clk
source [file join [file dirname [info script]] interfaces.sdc]
