# Threshold-voltage ECO on the routed tile
# Cells on failing setup paths are swapped to a faster flavour of the same cell, and cells on hold paths
# under the margin to a slower one. The kit's L, R and SL
# flavours of a cell share their outline and pin shapes and differ only in implant, so the routed wires
# stand as they are and the stage needs no routing. Anything else that the resizer might do is refused
# by the check at the end.
source flow/load.tcl
load_design 5_eco
set block [ord::get_db_block]
set ::clock_tree_built 1

# Extraction in a session of its own
# Extraction drops the router's patches from the wires it reads, so it runs on the same database in another
# session, and this one keeps the routed wires as they are.
set extract_script $build/5_vt_extract.tcl
set script [open $extract_script w]
puts $script {source flow/load.tcl
load_design 5_eco
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_vt_start.spef}
close $script
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract_script >@ stdout 2>@ stderr

# A mode's SDC cannot be read over another's, because the port budgets hold reference pins that OpenSTA can
# neither replace nor unset. The timer is cleared instead, which also drops the parasitics.
proc read_mode {mode} {
  global build
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $build/5_vt_start.spef
  read_spef -corner fast $build/5_vt_start.spef
  # In scan shift the enable stays free, so that the shift paths through SI are timed at every flop.
  if {$mode eq "scan_shift"} { unset_case_analysis [get_ports scan_en] }
}

proc worst_slack {delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc masters {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}
set before [masters]

# Hold before, in every mode
set modes {func mbist scan_shift}
foreach mode $modes {
  read_mode $mode
  set hold_before($mode) [worst_slack min {slow fast}]
}

# Flavour swap along the worst setup path
# In each path group whose worst endpoint is under the margin, every L or R cell on that endpoint's data
# path goes to SL, and the timer runs again, until the worst slack reaches the margin or the paths have
# nothing left to swap. The resizer's own flavour swap
# (repair_timing -sequence vt_swap) crashed here in the global router's callback (signal 11 in
# GlobalRouter::addDirtyNet), as no global route is loaded, so the swap is done by replace_cell.
proc swap_worst_path {} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -group_path_count 1 -slack_max 3 -digits 1
  set text [sta::redirect_string_end]
  set swapped 0
  foreach {match inst cell} [regexp -all -inline -line {^\s*\S+\s+\S+ [\^v] (\S+)/\S+ \((\S+_ASAP7_75t_(?:L|R))\)$} $text] {
    set faster [regsub {_(L|R)$} $cell {_SL}]
    if {[llength [get_lib_cells -quiet */$faster]] == 0} continue
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
  return $swapped
}

# Setup at SS in the two modes that time the core paths at speed
# The flow's extraction and the sign-off command's gave the same worst setup slack on the second pass
# (-32.5 ps), so the margin is 3 ps.
foreach mode {func mbist} {
  read_mode $mode
  set setup_before($mode) [worst_slack max slow]
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/reports/vt_${mode}_setup_before.txt
  for {set round 0} {$round < 100} {incr round} {
    set worst [worst_slack max slow]
    if {$worst eq "none" || $worst >= 3} break
    if {[swap_worst_path] == 0} break
  }
  set setup_after($mode) [worst_slack max slow]
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/reports/vt_${mode}_setup_after.txt
}

# Early clock branches
# The clock cells are all SL. A leaf driver (gate, delay or tree buffer) whose earliest flop or macro clock
# pin at SS lies more than 77 ps below the tile's latest goes to L, which is a few ps slower, so that the skew
# stays within 80 ps with 3 ps to spare. The closure pass's routed tile read 80.7 ps at SS with the
# specification's 5% derate. Hold is repaired after this, since a later capture clock takes hold margin.
proc clock_sinks {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $pin $arrival }
  }
  return $arrivals
}

proc clock_spread {} {
  set values [dict values [clock_sinks]]
  return [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

proc slow_early_branches {margin} {
  set arrivals [clock_sinks]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set swapped 0
  set done {}
  foreach {pin arrival} $arrivals {
    if {$arrival >= $latest - $margin} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[lsearch -exact $done $name] >= 0 || ![string match *_ASAP7_75t_SL $master]} continue
    lappend done $name
    set slower [regsub {_SL$} $master {_L}]
    if {[llength [get_lib_cells -quiet */$slower]] == 0} continue
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
    incr swapped
  }
  return $swapped
}

read_mode func
set skew_before [clock_spread]
set skew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set count [slow_early_branches 77.0]
  if {$count == 0} break
  incr skew_swaps $count
}
set skew_after [clock_spread]
puts "clock spread at SS: $skew_before to $skew_after ps with $skew_swaps swaps"

# Flavour swap along the worst hold paths
# Every SL or L cell that drives a net of one of the worst hold paths at FF, the launching flop included,
# goes one step slower (SL to L, L to R). The hold buffers are R already, and the capturing flop is left
# alone, since its hold time would change with it.
proc swap_hold_paths {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -slack_max $margin -digits 1
  set text [sta::redirect_string_end]
  set swapped 0
  set done {}
  foreach {match inst pin cell} [regexp -all -inline -line {^\s*\S+\s+\S+ [\^v] (\S+)/(Y|QN|Q) \((\S+_ASAP7_75t_(?:SL|L))\)$} $text] {
    if {[lsearch -exact $done $inst] >= 0} continue
    lappend done $inst
    set slower [regsub {_(SL|L)$} $cell [expr {[string match *_SL $cell] ? "_L" : "_R"}]]
    if {[llength [get_lib_cells -quiet */$slower]] == 0} continue
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$slower] 0]
    incr swapped
  }
  return $swapped
}

# Hold at FF in every mode
# Routing took about 11 ps of the 12 ps of hold margin that the global-route stage left, which put a few
# shift paths just under zero. The margin here is 2 ps, and setup is measured again after the swaps.
set hold_swaps 0
foreach mode $modes {
  read_mode $mode
  for {set round 0} {$round < 40} {incr round} {
    set worst [worst_slack min fast]
    if {$worst eq "none" || $worst >= 2} break
    set count [swap_hold_paths 2]
    if {$count == 0} break
    incr hold_swaps $count
  }
}
puts "hold swaps: $hold_swaps"
foreach mode {func mbist} {
  read_mode $mode
  set setup_final($mode) [worst_slack max slow]
}

# The bad input of the stage's check: one cell changed in drive strength, which needs new routing
if {[info exists ::env(VT_ECO_BAD_INPUT)]} {
  foreach inst [$block getInsts] {
    if {[regexp {^BUFx2_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> vt]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_$vt]
      break
    }
  }
}

# Hold after, in every mode
foreach mode $modes {
  read_mode $mode
  set hold_after($mode) [worst_slack min {slow fast}]
}
read_mode func

# Check: the same instances, and every changed cell only in its flavour
set after [masters]
set swapped 0
set refused {}
if {[dict size $after] != [dict size $before]} {
  lappend refused "instance count [dict size $before] became [dict size $after]"
}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    lappend refused "$name added"
    continue
  }
  set old [dict get $before $name]
  if {$old eq $master} continue
  if {[regsub {_(L|R|SL)$} $old {} ] eq [regsub {_(L|R|SL)$} $master {}]} {
    incr swapped
  } else {
    lappend refused "$name $old became $master"
  }
}
foreach mode $modes {
  if {$hold_after($mode) ne "none" && $hold_after($mode) < 0 && $hold_after($mode) < $hold_before($mode)} {
    lappend refused "hold in $mode fell from $hold_before($mode) to $hold_after($mode) ps"
  }
}
foreach mode {func mbist} {
  if {$setup_final($mode) ne "none" && $setup_final($mode) < 0 && $setup_final($mode) < $setup_after($mode)} {
    lappend refused "setup in $mode fell from $setup_after($mode) to $setup_final($mode) ps with the hold swaps"
  }
}

set summary [open $build/reports/vt_eco_summary.txt w]
puts $summary "cells swapped to another flavour: $swapped"
puts $summary "of them clock cells slower for skew: $skew_swaps (core_clk spread at SS $skew_before to $skew_after ps)"
puts $summary "of them slower for hold: $hold_swaps"
foreach mode {func mbist} {
  puts $summary [format "worst setup %-10s before %8s  after %8s ps" $mode $setup_before($mode) $setup_final($mode)]
}
foreach mode $modes {
  puts $summary [format "worst hold  %-10s before %8s  after %8s ps" $mode $hold_before($mode) $hold_after($mode)]
}
foreach line $refused { puts $summary "REFUSED: $line" }
close $summary
puts [exec cat $build/reports/vt_eco_summary.txt]
if {[llength $refused]} {
  error "threshold-voltage ECO refused: [llength $refused] changes beyond a flavour swap or a new hold miss"
}
write_db $build/5_vt.odb
