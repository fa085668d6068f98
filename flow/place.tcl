# Global placement, electrical repair and setup repair
source flow/load.tcl
load_design 2_floorplan

# M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan controls free
# Held by case analysis, scan_en is a constant net that repair leaves alone, although it reaches every
# flop and clock gate. The flow times with both controls free, so that they get buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Port buffers
# Synthesis buffers go first, so that placement sees the logic alone and repair buffers by distance.
# buffer_ports leaves out inputs under case analysis, so the scan controls get theirs by hand.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input_buffer
}

# Timing-driven global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains by location
source flow/scan_stitch.tcl

# Tie cells near their loads
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

# Functional mode again for the checks and reports
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Constraints and supplies
# A placed run stops on an unconstrained endpoint, an unclocked register or a supply that falls apart.
check_setup -verbose -unconstrained_endpoints -no_clock > $build/reports/place_check_setup.txt
set setup_file [open $build/reports/place_check_setup.txt]
set unchecked 0
foreach line [split [read $setup_file] "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr unchecked
  }
}
close $setup_file
puts "check_setup: $unchecked unconstrained endpoints or unclocked registers"
check_power_grid -net VDD -dont_require_terminals -error_file $build/reports/place_grid_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $build/reports/place_grid_vss.rpt

write_db $build/3_place.odb
write_verilog $build/3_place.v

# Reports
source flow/reports.tcl
write_timing_report $build/reports/place_timing.txt
if {$unchecked > 0} {
  error "check_setup found unconstrained endpoints or unclocked registers, see $build/reports/place_check_setup.txt"
}
