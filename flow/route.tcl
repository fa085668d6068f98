# Fill, global and detailed routing
source flow/load.tcl
load_design 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill
# Filler and decap go in before routing, so the router sees the final rows.
# Each threshold flavour has its own implant, so every flavour needs its own fill.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

# Global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/reports.tcl
# Plain reports here, because the shared summary's failing count breaks on a negative endpoint.
report_worst_slack -max -digits 1 > $build/reports/route_groute_timing.txt
report_tns -digits 1 >> $build/reports/route_groute_timing.txt
report_worst_slack -min -digits 1 >> $build/reports/route_groute_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $build/reports/route_groute_timing.txt

# Detailed route
# ASAP7 carries no antenna rules, so there is no antenna repair.
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas
write_db $build/5_route.odb
