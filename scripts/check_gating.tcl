# Clock gating of the flops and clock gates per clock path
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set min_gated_pct [check_input CHECK_MIN_GATED_PCT]
set max_gates [check_input CHECK_MAX_GATES]

# Views from the flow
set ::env(FLOW_BUILD) [file dirname $database]
set ::env(THREADS) 4
suppress_message STA 1111
suppress_message STA 1140
source flow/load.tcl
load_design [file rootname [file tail $database]]
set block [ord::get_db_block]

# Flops
set flops 0
set gated 0
set worst_gates 0
set worst_pin ""
set errors {}
array set by_root {}
array set by_gates {}
array set ungated_units {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  if {[catch {clock_source [$iterm getNet]} source]} {
    lappend errors "[get_full_name $pin]: $source"
    continue
  }
  lassign $source root gates inversions
  incr by_root($root)
  incr by_gates($gates)
  if {$gates > 0} {
    incr gated
  } else {
    incr ungated_units([join [lrange [split [$inst getName] .] 0 end-1] .])
  }
  if {$gates > $worst_gates} {
    set worst_gates $gates
    set worst_pin [get_full_name $pin]
  }
}

# Macro clock pins
set macros 0
set ungated_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [catch {clock_source [$iterm getNet]} source]} {
    lappend errors "[$inst getName]/clk: [expr {$iterm eq "NULL" ? "no clk pin" : $source}]"
    continue
  }
  lassign $source root gates inversions
  if {$gates > $worst_gates} {
    set worst_gates $gates
    set worst_pin "[$inst getName]/clk"
  }
  if {$gates == 0} {
    lappend ungated_macros [$inst getName]
  }
}

# Report
puts "database $database"
puts "flops by clock root: [join [lmap root [lsort [array names by_root]] {format "%s %d" $root $by_root($root)}] {, }]"
puts "flops by gates on the path: [join [lmap count [lsort -integer [array names by_gates]] {format "%d gates %d" $count $by_gates($count)}] {, }]"
puts "ungated flops by unit:"
foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [array get ungated_units]] 0 29] {
  puts [format "  %6d  %s" $count [expr {$unit eq "" ? "(top)" : $unit}]]
}
foreach error [lrange $errors 0 9] {
  puts "  trace: $error"
}

check_result "clock trace" [expr {[llength $errors] == 0 && $flops > 0 && $macros > 0}] \
  "$flops flops and $macros macro clock pins traced to a port, [llength $errors] not traced"
if {$flops > 0} {
  set share [expr {100.0 * $gated / $flops}]
  check_result "gated flops" [expr {$share >= $min_gated_pct}] \
    [format "%.2f%% (%d of %d flops behind at least one ICG, limit %s%%)" $share $gated $flops $min_gated_pct]
}
check_result "macro gating" [expr {[llength $ungated_macros] == 0}] \
  "[expr {$macros - [llength $ungated_macros]}] of $macros macro clocks behind an ICG[expr {[llength $ungated_macros] ? ", not: [lrange $ungated_macros 0 4]" : ""}]"
check_result "gates per clock path" [expr {$worst_gates <= $max_gates}] \
  "at most $worst_gates ([expr {$worst_pin eq "" ? "none" : $worst_pin}]), limit $max_gates"
check_finish
