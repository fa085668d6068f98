# Slack, size and repair summary of a placed or routed database
proc path_group_of {path_end} {
  if {[$path_end is_path_delay]} { return "path_delay" }
  if {[$path_end is_gated_clock]} { return "clock_gating" }
  return [get_name [$path_end target_clk]]
}

proc write_timing_report {file_name} {
  set out [open $file_name w]

  # Worst and total negative slack by capture clock
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group_of $path_end]
    dict set groups $group wns [sta::time_sta_ui [$path_end slack]]
    dict set groups $group tns 0.0
    dict set groups $group failing 0
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set group [path_group_of $path_end]
    dict set groups $group tns [expr {[dict get $groups $group tns] + [sta::time_sta_ui [$path_end slack]]}]
    dict set groups $group failing [expr {[dict get $groups $group failing] + 1}]
  }
  puts $out [format "%-14s %10s %12s %8s" group wns_ps tns_ps failing]
  dict for {group values} $groups {
    puts $out [format "%-14s %10.1f %12.1f %8d" $group [dict get $values wns] [dict get $values tns] [dict get $values failing]]
  }

  # Size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $out ""
  puts $out [format "instances %d, standard cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
    [llength [$block getInsts]] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $out

  # Worst paths
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file_name
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name
}
