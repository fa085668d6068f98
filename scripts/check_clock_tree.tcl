# Insertion delay and skew of the core clock at one corner
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set parasitics [check_input CHECK_PARASITICS]
set corner [check_input CHECK_CORNER]
set max_skew [check_input CHECK_MAX_SKEW_PS]
set latency_file [check_input CHECK_LATENCY_REPORT]
set clock core_clk

# The specification caps insertion delay at SS, the other corners report it.
set judge_insertion [expr {$corner eq "SS"}]
if {$judge_insertion} {
  set max_insertion [check_input CHECK_MAX_INSERTION_PS]
}

proc information {item detail} {
  puts "INFO $item: $detail"
}

# Physical views
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Timing views of this corner alone
# One corner a session, because arrivals read with get_property carry no corner, and the
# Makefile runs the corners side by side. The cell libraries come first, so that the SDC is read
# in their units (ps, fF), and the earlier of two releases is read, as in flow/load.tcl.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners $corner
set libraries 0
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $found]} {
      read_liberty -corner $corner [lindex $found 0]
      incr libraries
    }
  }
}
if {$libraries != 15} {
  check_result libraries 0 "$libraries of 15 cell libraries found for corner '$corner'"
  check_finish
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

read_db $database
set block [ord::get_db_block]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A placement estimate is only a stand-in while no routed database exists, so it fails the
# parasitics item unless CHECK_ALLOW_ESTIMATE is set for a trial.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set allowed [expr {[info exists ::env(CHECK_ALLOW_ESTIMATE)] && $::env(CHECK_ALLOW_ESTIMATE) eq "1"}]
  check_result "parasitics at $corner" $allowed \
    "placement estimate[expr {$allowed ? ", allowed for a trial, not a sign-off figure" : ", not extracted"}]"
} else {
  if {![file isfile $parasitics] || [file size $parasitics] == 0} {
    check_result "parasitics at $corner" 0 "$parasitics is missing or empty"
    check_finish
  }
  read_spef -corner $corner $parasitics
  set annotation_file [file rootname $latency_file].parasitics.txt
  report_parasitic_annotation > $annotation_file
  set handle [open $annotation_file]
  set found [regexp {Found (\d+) unannotated drivers} [read $handle] -> unannotated]
  close $handle
  check_result "parasitics at $corner" $found \
    "read from $parasitics, [expr {$found ? "$unannotated drivers without parasitics" : "annotation report not read"}]"
}

# Sinks
# An odd number of inverters on the way turns the clock's rising edge into a falling one at the
# pin, so the falling arrival is read there. The arrival is the late one, with the SDC's derates.
proc clock_sinks {clock root} {
  global sink_errors
  set sink_errors {}
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [get_full_name $pin]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "flop"}]
    if {[catch {clock_source [$iterm getNet]} source]} {
      lappend sink_errors "$name: $source"
      continue
    }
    lassign $source source_root gates inversions
    if {$source_root ne $root} {
      lappend sink_errors "$name: clocked from $source_root"
      continue
    }
    set arrival [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || $arrival < 0} {
      lappend sink_errors "$name: arrival '$arrival'"
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    lappend sinks [list $arrival $name $kind $leaf]
  }
  return [lsort -real -index 0 $sinks]
}

proc spread {sinks} {
  set values [lmap sink $sinks {lindex $sink 0}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

set arrivals [clock_sinks $clock clk]
set errors $sink_errors
set flops 0
set macros 0
foreach sink $arrivals {
  incr [expr {[lindex $sink 2] eq "macro" ? "macros" : "flops"}]
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}

# Cross-check against the tool's own latency report
report_clock_latency -clocks $clock -scenes $corner -digits 1 > $latency_file

# Figures
puts "database $database, corner $corner"
puts [format "%d sinks: %d flops, %d macro clock pins" [llength $arrivals] $flops $macros]
foreach error [lrange $errors 0 9] {
  puts "  not measured: $error"
}
check_result "sinks at $corner" [expr {[llength $errors] == 0 && $flops > 0 && $macros == $block_count}] \
  "$flops flops and $macros of $block_count macro clock pins on $clock, [llength $errors] not measured"
if {[llength $arrivals] == 0} {
  check_finish
}
lassign [spread $arrivals] earliest mean latest
puts "latest sinks at $corner:"
foreach entry [lrange [lreverse $arrivals] 0 9] {
  puts [format "  %7.1f ps  %-5s %s (from %s)" {*}$entry]
}
puts "earliest sinks at $corner:"
foreach entry [lrange $arrivals 0 9] {
  puts [format "  %7.1f ps  %-5s %s (from %s)" {*}$entry]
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
  check_result "latency report at $corner" 0 "no rise latency line in $latency_file"
} else {
  check_result "latency report at $corner" [expr {abs($report_max - $latest) <= 0.1}] \
    [format "report_clock_latency max %.1f ps, early min %.1f ps, skew with derates %.1f ps" \
      $report_max $report_min [expr {$report_max - $report_min}]]
}

set insertion [format "least %.1f ps, mean %.1f ps, most %.1f ps" $earliest $mean $latest]
if {$judge_insertion} {
  set over 0
  foreach entry $arrivals {
    if {[lindex $entry 0] > $max_insertion} {
      incr over
    }
  }
  check_result "insertion delay at $corner" [expr {$latest <= $max_insertion}] \
    "$insertion, $over sinks over $max_insertion ps"
} else {
  information "insertion delay at $corner" $insertion
}
check_result "skew at $corner" [expr {$latest - $earliest <= $max_skew}] \
  [format "%.1f ps between %s (%.1f ps, from %s) and %s (%.1f ps, from %s), limit %s ps" \
    [expr {$latest - $earliest}] [lindex $arrivals end 1] $latest [lindex $arrivals end 3] \
    [lindex $arrivals 0 1] $earliest [lindex $arrivals 0 3] $max_skew]

# AXI clock
# Its flops sit behind the test clock mux, which func.sdc holds on the axi_clk leg.
set axi_arrivals [clock_sinks axi_clk axi_clk]
if {[llength $axi_arrivals] == 0 || [llength $sink_errors]} {
  check_result "axi_clk sinks at $corner" 0 \
    "[llength $axi_arrivals] measured, [llength $sink_errors] not measured [lindex $sink_errors 0]"
} else {
  lassign [spread $axi_arrivals] axi_earliest axi_mean axi_latest
  information "axi_clk at $corner" [format \
    "%d flops, least %.1f ps, mean %.1f ps, most %.1f ps, skew %.1f ps between %s and %s" \
    [llength $axi_arrivals] $axi_earliest $axi_mean $axi_latest [expr {$axi_latest - $axi_earliest}] \
    [lindex $axi_arrivals end 1] [lindex $axi_arrivals 0 1]]

  # Test clock mux
  # With scan_mode high the AXI flops take clk through the mux's other leg, which the chip's
  # tree delivers, so the integration notes need this insertion as well. func.sdc cuts that leg's
  # arc, so it is restored here.
  set test_clock_mux [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]]
  unset_disable_timing -from B1 -to Y $test_clock_mux
  set_case_analysis 1 [get_ports scan_mode]
  set mux_arrivals {}
  foreach sink $axi_arrivals {
    set name [lindex $sink 1]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inversions [lindex [clock_source [$iterm getNet]] 2]
    set arrival [get_property [get_pins $name] [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {[string is double -strict $arrival] && $arrival >= 0} {
      lappend mux_arrivals [list $arrival $name]
    }
  }
  set mux_arrivals [lsort -real -index 0 $mux_arrivals]
  if {[llength $mux_arrivals] != [llength $axi_arrivals]} {
    check_result "test clock mux at $corner" 0 \
      "[llength $mux_arrivals] of [llength $axi_arrivals] AXI flops have an arrival from clk"
  } else {
    lassign [spread $mux_arrivals] mux_earliest mux_mean mux_latest
    information "clk through the test clock mux at $corner" [format \
      "%d flops, least %.1f ps, mean %.1f ps, most %.1f ps" \
      [llength $mux_arrivals] $mux_earliest $mux_mean $mux_latest]
  }
}
check_finish
