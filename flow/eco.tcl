# Hold and slew ECO on the routed tile
source flow/load.tcl
load_design 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers

# Extraction at both corners
# Extraction drops the router's patches from the wires it reads, so it runs in a session of its own on the
# same database, and this session keeps the routed wires as they are.
set extract_script $build/5_eco_extract.tcl
set script [open $extract_script w]
puts $script {source flow/load.tcl
load_design 5_route
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco_start.spef}
close $script
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract_script >@ stdout 2>@ stderr

proc read_parasitics {} {
  global build
  read_spef -corner slow $build/5_eco_start.spef
  read_spef -corner fast $build/5_eco_start.spef
}
read_parasitics

proc worst_slack {delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# A mode's SDC cannot be read over another's, because the port budgets hold reference pins that OpenSTA can
# neither replace nor unset. The timer is cleared instead, which also drops the parasitics, so the SPEF
# from the start is read again. Nets changed since then keep their old parasitics or get none until routed.
proc read_mode {sdc} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
}

# Cell and connection record, to find what the repairs touched
proc record_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}
set cells_before [record_cells]

set hold_before(func) [worst_slack min {slow fast}]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $build/reports/eco_func_hold_before.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_slew_before.txt
global_route -start_incremental

# Slew and capacitance
# The scan controls are freed for the repair, as in the clock tree stage, so that their nets are not
# left out as constants.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup, then hold in functional mode
set setup_before [worst_slack max slow]
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/reports/eco_func_setup_before.txt
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 8

# Hold in scan shift
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would leave every gated register
# untimed in shift. scan_en is left free here, so the shift paths through SI are timed at every flop.
read_mode constraints/scan_shift.sdc
unset_case_analysis [get_ports scan_en]
set hold_before(scan_shift) [worst_slack min {slow fast}]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $build/reports/eco_scan_hold_before.txt
repair_timing -hold -hold_margin 8
set hold_after(scan_shift) [worst_slack min {slow fast}]

# Functional mode again
read_mode constraints/func.sdc
set setup_after [worst_slack max slow]
set hold_after(func) [worst_slack min {slow fast}]
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $build/reports/eco_func_hold_after.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/reports/eco_func_setup_after.txt

# Legalize new and resized cells only
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

# Touched nets
set cells_after [record_cells]
set touched {}
set added 0
set resized 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    foreach net [lindex $cell 3] { dict set touched $net 1 }
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} { incr resized }
  if {$old ne $cell} {
    foreach net [concat [lindex $old 3] [lindex $cell 3]] { dict set touched $net 1 }
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    foreach net [lindex $cell 3] { dict set touched $net 1 }
  }
}
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial]} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}
set rerouted 0
foreach name [dict keys $touched] {
  if {$name ne ""} { incr rerouted [destroy_wire [$block findNet $name]] }
}

# Global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose

# Detailed route
# The router assigns tracks to every net that has a guide, routed or not, and with the routed tile's guides
# it ran out of memory at 45 GB. Only the nets without wires keep their guides.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { $net clearGuides }
}

# The router can stop with DRT-1231 on a pin of an untouched net next to a new cell. That net's wire is
# destroyed too, and the pin is reconnected so that the global router gives the net its guides again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\][^\n]*?(\S+/\S+)} $log]
  incr attempts
  if {![llength $pins] || $attempts > 3} { error "detailed_route failed: $message" }
  global_route -start_incremental
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {[destroy_wire $net]} { incr rerouted }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}
set violations [drt::detailed_route_num_drvs]
check_antennas

# Fill
# Fill goes in after the router, which then holds a fifth less memory. Decap cells carry M1 shapes that the
# router did not see, so only the plain fillers are used.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement

global_connect
write_db $build/5_eco.odb

# Summary
set summary [open $build/reports/eco_summary.txt w]
puts $summary "cells added $added, resized $resized, removed $removed, nets rerouted $rerouted"
foreach mode {func scan_shift} {
  puts $summary [format "worst hold %-10s before %8s  after %8s ps" $mode $hold_before($mode) $hold_after($mode)]
}
puts $summary "worst setup func before $setup_before ps, after $setup_after ps"
puts $summary "router violations $violations, router reruns $attempts"
close $summary
puts [exec cat $build/reports/eco_summary.txt]
