# Insertion delay and skew of the core clock at the slow corner
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set parasitics [check_input CHECK_PARASITICS]
set max_insertion [check_input CHECK_MAX_INSERTION_PS]
set max_skew [check_input CHECK_MAX_SKEW_PS]
set clock core_clk
set scene slow

# Views from the flow, timed as final.tcl times the routed tile
set ::env(FLOW_BUILD) [file dirname $database]
set ::env(THREADS) 4
suppress_message STA 1111
suppress_message STA 1140
source flow/load.tcl
load_design [file rootname [file tail $database]]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A placement estimate is only a stand-in while no routed database exists, so it fails the
# parasitics item unless CHECK_ALLOW_ESTIMATE is set for a trial.
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set allowed [expr {[info exists ::env(CHECK_ALLOW_ESTIMATE)] && $::env(CHECK_ALLOW_ESTIMATE) eq "1"}]
  check_result parasitics $allowed \
    "placement estimate[expr {$allowed ? ", allowed for a trial, not a sign-off figure" : ", not extracted"}]"
} else {
  if {![file isfile $parasitics] || [file size $parasitics] == 0} {
    check_result parasitics 0 "$parasitics is missing or empty"
    check_finish
  }
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
  set annotation_file [file rootname [check_input CHECK_LATENCY_REPORT]].parasitics.txt
  report_parasitic_annotation > $annotation_file
  set handle [open $annotation_file]
  set found [regexp {Found (\d+) unannotated drivers} [read $handle] -> unannotated]
  close $handle
  check_result parasitics $found \
    "read from $parasitics, [expr {$found ? "$unannotated drivers without parasitics" : "annotation report not read"}]"
}

# Sinks
# An odd number of inverters on the way turns the clock's rising edge into a falling one at the
# pin, so the falling arrival is read there.
set flops 0
set macros 0
set errors {}
set arrivals {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [get_full_name $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind macro
    incr macros
  } else {
    set kind flop
    incr flops
  }
  if {[catch {clock_source [$iterm getNet]} source]} {
    lappend errors "$name: $source"
    continue
  }
  lassign $source root gates inversions
  if {$root ne "clk"} {
    lappend errors "$name: clocked from $root"
    continue
  }
  set arrival [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival] || $arrival < 0} {
    lappend errors "$name: arrival '$arrival'"
    continue
  }
  lappend arrivals [list $arrival $name $kind]
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}

# Cross-check against the tool's own latency report
set latency_file [check_input CHECK_LATENCY_REPORT]
report_clock_latency -clocks $clock -scenes $scene -digits 1 > $latency_file

# Figures
puts "database $database"
set arrivals [lsort -real -index 0 $arrivals]
set over 0
foreach entry $arrivals {
  if {[lindex $entry 0] > $max_insertion} {
    incr over
  }
}
puts [format "%d sinks: %d flops, %d macro clock pins" [llength $arrivals] $flops $macros]
foreach error [lrange $errors 0 9] {
  puts "  not measured: $error"
}
check_result sinks [expr {[llength $errors] == 0 && $flops > 0 && $macros == $block_count}] \
  "$flops flops and $macros of $block_count macro clock pins on $clock, [llength $errors] not measured"
if {[llength $arrivals] == 0} {
  check_finish
}
set latest [lindex $arrivals end 0]
set earliest [lindex $arrivals 0 0]
puts "latest sinks:"
foreach entry [lrange [lreverse $arrivals] 0 9] {
  puts [format "  %7.1f ps  %-5s %s" {*}$entry]
}
puts "earliest sinks:"
foreach entry [lrange $arrivals 0 4] {
  puts [format "  %7.1f ps  %-5s %s" {*}$entry]
}
foreach kind {flop macro} {
  set values [lmap entry $arrivals {expr {[lindex $entry 2] eq $kind ? [lindex $entry 0] : [continue]}}]
  if {[llength $values]} {
    puts [format "%-5s insertion %.1f to %.1f ps" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Cross-check
# The tool's report takes the early arrival for its minimum, so only the maxima must agree. Its skew,
# late maximum against early minimum, carries the OCV derates and is printed for reference.
set report_max ""
set report_min ""
set handle [open $latency_file]
set text [read $handle]
close $handle
regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> report_min report_max
if {$report_max eq ""} {
  check_result "latency report" 0 "no rise latency line in $latency_file"
} else {
  check_result "latency report" [expr {abs($report_max - $latest) <= 0.1}] \
    [format "report_clock_latency max %.1f ps, early min %.1f ps, skew with derates %.1f ps" \
      $report_max $report_min [expr {$report_max - $report_min}]]
}

check_result "insertion delay" [expr {$latest <= $max_insertion}] \
  [format "max %.1f ps, min %.1f ps at %s, %d sinks over %s ps" $latest $earliest $scene $over $max_insertion]
check_result skew [expr {$latest - $earliest <= $max_skew}] \
  [format "%.1f ps between [lindex $arrivals end 1] and [lindex $arrivals 0 1], limit %s ps" \
    [expr {$latest - $earliest}] $max_skew]
check_finish
