# Hold of the shift paths in scan shift mode
# In functional mode the AXI flops run on axi_clk, so the chain paths into and out of them are crossings
# without hold checks. In shift mode they run on clk through the test clock mux and take hold buffers here.
source flow/load.tcl
load_design 4_1_cts scan_shift
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
report_worst_slack -min -digits 1
detailed_placement
check_placement
global_connect

# Functional mode again, for the setup check and the stages after this
write_db $build/4_cts.odb
