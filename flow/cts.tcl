# Clock tree, then setup and hold repair against the built tree
source flow/load.tcl
load_design 3_place
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports {scan_en scan_mode}]

# Macro clocks
# The tree builder would put the 10 macros on a macro tree of their own and clock them well before the
# flops. Each macro clock pin is taken off its wrapper's gate here and put back after the tree, so the
# wrapper's gate drives its macro alone, one leaf stage ahead of the flops, which helps their 50 ps hold.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Gates cloned among their sinks, delays in place of missing gates
source flow/clock_gates.tcl

# Root tree
# The builder works on the two root nets, the clock port's and the test clock mux output's, and treats the
# gates as sinks. SLVT buffers, because the gates alone take about 120 ps of the 350 at SS.
# Clusters of at most 10 sinks within 30 um, because clusters of 20 within 60 um gave leaf buffers of
# 90 to 100 ps at SS, most of it in their wire. The root and trunk nets get the builder's non-default rule
# (double spacing), and clock nets route on M4 to M7, where the wire estimate is M5's. The nets below the
# free units' regional gates get trees of their own.
# Bus brackets in a net name do not survive the tree builder's name list, so those nets get plain names.
set gate_tree_names {}
foreach net $tree_nets {
  set name gate_tree_[llength $gate_tree_names]
  $net rename $name
  lappend gate_tree_names $name
}
set test_clock_mux [lindex [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]] 0]
set axi_root [get_name [get_nets -of_objects [get_pins -of_objects $test_clock_mux -filter "direction == output"]]]
clock_tree_synthesis -clk_nets [concat [list clk $axi_root] $gate_tree_names] -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 -apply_ndr root_only

# Clock port buffer
# The port's driver (BUFx4 in the SDC) took 61 ps and a 100 ps slew at SS on the first tree, driving the
# wire from the south edge to the builder's root buffer. A large buffer at the pin takes that wire instead.
# It goes in after the tree, because the builder skips a net that a buffer already drives.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [$clock_pin getBBox]
set dbu [$block getDbUnitsPerMicron]
set clock_x [expr {double([$clock_box xMin] + [$clock_box xMax]) / 2 / $dbu}]
set clock_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL -buffer_name clk_port_buffer -net_name clk_root \
  -location [list $clock_x $clock_y]
set clock_port_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
[[$clock_port_buffer findITerm Y] getNet] setSigType CLOCK

foreach {pin net} $macro_clocks {
  $pin connect $net
}

# Leaves balanced by measured arrival
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
detailed_placement
check_placement

# Budgets against the built tree
# The port budgets follow the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency -include_internal_latency > $build/reports/cts_latency.txt

# Electrical repair
# The gate clones share their enable nets, and scan_en now reaches every clone, so both need new buffer
# trees. The margin covers the routed wire over the placement estimate, which left the test enables of the
# clones at 380 ps against 320 on the first routed pass.
repair_design -slew_margin 20 -cap_margin 20

# Setup at the slow corner, then hold at both
# Scan controls stay free, so the shift paths from QN to SI get their hold buffers here too.
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
detailed_placement
check_placement
global_connect

set_case_analysis 0 [get_ports {scan_en scan_mode}]
write_db $build/4_1_cts.odb

source flow/reports.tcl
write_timing_report $build/reports/cts_timing.txt
report_worst_slack -min -digits 1 >> $build/reports/cts_timing.txt
report_tns -min -digits 1 >> $build/reports/cts_timing.txt
