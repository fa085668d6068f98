# Detailed route of the repair ECO and its checks
# The session loads no design until the routes are done, so that the router has the machine's memory. The
# repairs stage left the placed database and its own figures behind.
set build $::env(FLOW_BUILD)
source flow/eco_procs.tcl
source $build/5_eco_state.tcl

# Detailed route in a session of its own
# The routed nets are held as they stand (see flow/eco_route.tcl) and only the nets without wires are
# routed. A held wire can stand in the way of a new one: the router then stops with DRT-1231 on a pin
# that has no access point left, or ends with violations that name the held net. Those nets lose their
# wires too, in a session of their own, and the route runs once more. The route stops after pass 16,
# before the router's next pass over the whole tile (17) and its first near-violation pass (23), whose
# rip-up does not spare FIXED wires in the router's source and would leave its own model apart from the
# database it writes.
set refused {}
set released {}
set attempts 0
while 1 {
  incr attempts
  set file [open $build/5_eco_rerouted.txt w]
  puts $file [join $rerouted \n]
  close $file
  file delete $build/reports/eco_route_result.tcl $build/reports/eco_drc.rpt $build/5_eco_routed.odb
  set failed [run_session route_$attempts "set end_iteration 16\nsource flow/eco_route.tcl"]
  set pins {}
  set names {}
  if {$failed} {
    set log [exec cat $build/logs/5_eco_route_$attempts.log]
    foreach {match pin} [regexp -all -inline {DRT-1231\][^\n]*?Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
  } else {
    source $build/reports/eco_route_result.tcl
    if {$violations == 0} break
    foreach line [regexp -all -inline -line {srcs:.*$} [exec cat $build/reports/eco_drc.rpt]] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend names $name }
    }
  }
  puts "route attempt $attempts: [expr {$failed ? "stopped" : "$violations violations"}]"
  if {$attempts == 2} break

  # Held nets named by the router lose their wires. A held net keeps the guides of the routed tile,
  # which cover its pins.
  file delete $build/5_eco_released.tcl
  if {[run_session release_$attempts "set build \$::env(FLOW_BUILD)
source flow/eco_procs.tcl
read_db \$build/5_eco_placed.odb
set block \[ord::get_db_block\]
[list set pins $pins]
[list set names $names]
foreach pin \$pins {
  set iterm \[\$block findITerm \$pin\]
  if {\$iterm eq {NULL}} { set iterm \[\$block findITerm \[string map {\\\\ {}} \$pin\]\] }
  if {\$iterm ne {NULL} && \[\$iterm getNet\] ne {NULL}} { lappend names \[\[\$iterm getNet\] getName\] }
}
set release {}
foreach name \[lsort -unique \$names\] {
  if {\$name in {VDD VSS}} continue
  set net \[\$block findNet \$name\]
  if {\$net eq {NULL}} { set net \[\$block findNet \[string map {\\\\ {}} \$name\]\] }
  if {\$net eq {NULL} || \[\$net isSpecial\] || \[\$net getWire\] eq {NULL}} continue
  lappend release \$net
}
check_guides \$release
set file \[open \$build/5_eco_released.tcl w\]
set release_names {}
foreach net \$release {
  odb::dbWire_destroy \[\$net getWire\]
  lappend release_names \[\$net getName\]
}
puts \$file \[list set release_names \$release_names\]
close \$file
if {\[llength \$release\]} { write_db \$build/5_eco_placed.odb }"]} {
    lappend refused "releasing held nets failed, see $build/logs/5_eco_release_$attempts.log"
    break
  }
  source $build/5_eco_released.tcl
  if {[llength $release_names] == 0} break
  lappend released {*}$release_names
  lappend rerouted {*}$release_names
  puts "released [llength $release_names] held nets: [lrange $release_names 0 9]"
}

# The routed database for the checks and the timing after
if {!$failed && !$violations} {
  source flow/load.tcl
  load_design 5_eco_routed
  set block [ord::get_db_block]
  set ::clock_tree_built 1
}

if {$failed} {
  lappend refused "detailed routing stopped, see $build/logs/5_eco_route_$attempts.log"
} elseif {$violations} {
  lappend refused "$violations router violations left"
} else {
  # Wires of the nets not rerouted, and connection of the rerouted ones
  # The router can change a held net beside a new wire all the same. Such a net is listed, must connect
  # its pins, and its squares join the design rule check below.
  file delete $build/5_eco_changed_held.txt
  if {[catch {exec openroad -python -no_splash -exit flow/eco_check.py $build/5_route.odb $build/5_eco_routed.odb \
                 $build/5_eco_rerouted.txt $build/reports/eco_wires.txt --changed $build/5_eco_changed_held.txt \
                 > $build/logs/5_eco_check.log 2>@1}]} {
    lappend refused "wire check failed, see $build/reports/eco_wires.txt and $build/logs/5_eco_check.log"
  }
  set held_boxes {}
  if {[file exists $build/5_eco_changed_held.txt]} {
    foreach line [split [string trim [exec cat $build/5_eco_changed_held.txt]] \n] {
      if {$line eq ""} continue
      lappend held_boxes [lrange $line 1 4]
    }
  }

  # Design rules with every wire in place, by the router's own checker, over the 10 um squares that the
  # rerouted nets' guides and the changed held nets' wires touch, on the routed tile and on the ECO's
  # result. The figures go into the
  # summary and refuse nothing: the checker, run on a written database, also reports what the router
  # counted clean, five violations in one square of the kit's gcd design as routed by the stock flow.
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes $held_boxes
  foreach name $rerouted {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set squares {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict set squares "[expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]" 1
      }
    }
  }
  set drc_failed 0
  foreach stage {5_route 5_eco_routed} {
    set script "set build \$::env(FLOW_BUILD)\nset_thread_count \$::env(THREADS)\nread_db \$build/$stage.odb
set file \[open \$build/reports/eco_drc_$stage.txt w\]\n"
    foreach box [dict keys $squares] {
      append script "drt::check_drc -box {$box} -output_file \$build/5_eco_drc_square.rpt
puts \$file \[exec cat \$build/5_eco_drc_square.rpt\]\n"
    }
    append script "close \$file"
    incr drc_failed [run_session drc_$stage $script]
  }
  if {$drc_failed} {
    set line "not run: the checker's session failed, see $build/logs/5_eco_drc_*.log"
  } else {
    foreach stage {5_route 5_eco_routed} {
      set found($stage) {}
      foreach {match entry} [regexp -all -inline -line {^violation type: ([^\n]*\n[^\n]*\n[^\n]*)} \
                               [exec cat $build/reports/eco_drc_$stage.txt]] {
        dict set found($stage) [regsub -all {\s+} $entry " "] 1
      }
    }
    set new_violations {}
    foreach entry [dict keys $found(5_eco_routed)] {
      if {![dict exists $found(5_route) $entry]} { lappend new_violations $entry }
    }
    set line "design rule violations in [dict size $squares] squares: [dict size $found(5_route)] on the routed tile,\
[dict size $found(5_eco_routed)] after the ECO, [llength $new_violations] of them new"
  }

  # Timing on the routed tile
  extract 5_eco_routed $build/5_eco_end.spef
  set after [figures $build/5_eco_end.spef after]
  # A worst slack that fell is refused where it ends under the margin of its repair.
  foreach mode $modes {
    foreach {check margin} [list setup $setup_margin hold_ss $hold_margin hold_ff $hold_margin] {
      set old [dict get $before $mode $check]
      set new [dict get $after $mode $check]
      if {$old eq "none" || $new eq "none"} continue
      if {$new < $old - 0.1 && $new < $margin} {
        lappend refused "$check in $mode fell from $old to $new ps"
      }
    }
  }
}

# Summary
set summary [open $build/reports/eco_summary.txt w]
puts $summary "cells added $added, resized $resized, swapped in flavour in place $swapped, removed $removed, hold endpoints buffered by hand $mended"
puts $summary "nets rerouted [llength $rerouted], of them [llength $released] released held nets, in $attempts routes"
puts $summary "fill cells $fill_count, put back $fills_back, gap fill $gap_fill"
if {!$failed} {
  puts $summary "router violations $violations, routed nets held $held"
}
if {[info exists line]} {
  puts $summary "checked after the route: $line"
}
if {[file exists $build/reports/eco_wires.txt]} {
  puts $summary [string trimright [exec cat $build/reports/eco_wires.txt]]
}
puts $summary [format "%-10s %-8s %9s %9s" mode check before after]
foreach mode $modes {
  foreach check {setup hold_ss hold_ff} {
    puts $summary [format "%-10s %-8s %9s %9s" $mode $check [dict get $before $mode $check] \
      [expr {[info exists after] ? [dict get $after $mode $check] : "-"}]]
  }
}
foreach line $refused { puts $summary "REFUSED: $line" }
close $summary
puts [exec cat $build/reports/eco_summary.txt]

if {[llength $refused]} {
  error "ECO refused: [llength $refused] checks failed"
}
file rename -force $build/5_eco_routed.odb $build/5_eco.odb

