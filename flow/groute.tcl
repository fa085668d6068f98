# Global route of the placed design, for the congestion map only
source flow/load.tcl
load_design 3_place

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
source flow/reports.tcl
write_timing_report $build/reports/groute_timing.txt

gui::show "source flow/images.tcl" false
write_db $build/4_groute.odb
