# Hold and setup ECO on the routed tile
source flow/load.tcl
load_design 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
set hold_margin 8
set setup_margin 3

# Sessions of their own
# Extraction drops the router's patches from the wires it reads, so it runs on a written database in a
# session of its own, and so does the router, which then holds only the database.
proc run_session {name script} {
  global build
  set file [open $build/5_eco_$name.tcl w]
  puts $file $script
  close $file
  set failed [catch {
    exec /usr/bin/time -f {%e s, %M kB} -o $build/logs/5_eco_$name.time \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) $build/5_eco_$name.tcl \
      > $build/logs/5_eco_$name.log 2>@1
  }]
  puts "session $name: [exec cat $build/logs/5_eco_$name.time]"
  return $failed
}

proc extract {stage spef} {
  global build
  if {[run_session extract_$stage "source flow/load.tcl
read_db \$build/$stage.odb
define_process_corner -ext_model_index 0 \$platform/rcx_patterns.rules
extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
write_spef $spef"]} {
    error "extraction of $stage failed, see $build/logs/5_eco_extract_$stage.log"
  }
}

# Modes
# A mode's SDC cannot be read over another's, because the port budgets hold reference pins that OpenSTA can
# neither replace nor unset. The timer is cleared instead, which also drops the parasitics. Once the repairs
# have changed nets, the SPEF is read without them, since their extracted parasitics no longer fit, and they
# take the placement estimate.
proc read_mode {mode spef {repaired 0}} {
  global build
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {$repaired} {
    set file [open $build/5_eco_changed.txt w]
    puts $file [join [changed_nets] \n]
    close $file
    exec python3 flow/eco_spef.py $spef $build/5_eco_changed.txt $build/5_eco_repair.spef >@ stdout 2>@ stderr
    set spef $build/5_eco_repair.spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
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

set modes {func mbist scan_shift}
proc figures {spef tag {repaired 0}} {
  global modes build
  set result {}
  foreach mode $modes {
    read_mode $mode $spef $repaired
    dict set result $mode setup [worst_slack max slow]
    dict set result $mode hold_ss [worst_slack min slow]
    dict set result $mode hold_ff [worst_slack min fast]
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $build/reports/eco_${mode}_hold_$tag.txt
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/reports/eco_${mode}_setup_$tag.txt
  }
  return $result
}

# Cell records
proc record_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

proc changed_nets {} {
  global cells_before
  set cells [record_cells]
  set nets {}
  dict for {name cell} $cells {
    if {![dict exists $cells_before $name]} {
      foreach net [lindex $cell 3] { dict set nets $net 1 }
    } elseif {[dict get $cells_before $name] ne $cell} {
      foreach net [concat [lindex [dict get $cells_before $name] 3] [lindex $cell 3]] { dict set nets $net 1 }
    }
  }
  dict for {name cell} $cells_before {
    if {![dict exists $cells $name]} {
      foreach net [lindex $cell 3] { dict set nets $net 1 }
    }
  }
  return [lsearch -all -inline -not -exact [dict keys $nets] {}]
}


# Extraction and timing before
extract 5_route $build/5_eco_start.spef
set before [figures $build/5_eco_start.spef before]
set cells_before [record_cells]

# Fill out of the way
# Fill is taken out for the repairs and legalization and put back where no new or moved cell stands, so
# that the rows keep the fill that the router saw.
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} continue
  lappend fills [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}

# Repairs
# The incremental global route starts from the routed tile's guides before the repairs, so that it sees
# every net they change. On a routed database repair_timing also sets the global router to estimate each
# net it changes and routes every change globally at once, which the global route stage found far too slow
# for hold repair and which crashed here when no global route was loaded (signal 11 in
# GlobalRouter::addDirtyNet). The repairs take the extracted SPEF with the placement estimate for changed
# nets instead, as that stage's hold repair does, so the routed check is answered no while they run.
# Setup is repaired by sizing alone, because buffering and buffer removal build their trees from the
# routed wires or guides, which stopped them with RSZ-0074 (a route that reaches one pin of two).
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} { return 0 }

# Hold that the resizer leaves under the floor: a buffer in front of the endpoint alone, where the
# endpoint's setup slack can spare it
set hold_floor 5
set mended 0
proc mend_hold {corner} {
  global hold_floor mended
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_floor -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [[$path_end vertex] pin]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [get_property $pin slack_max] < 50} continue
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    incr mended
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  }
}

# Setup at the slow corner and hold at both, in functional mode and memory BIST, then hold in scan shift
foreach mode {func mbist} {
  read_mode $mode $build/5_eco_start.spef 1
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  mend_hold fast
}
read_mode scan_shift $build/5_eco_start.spef 1
repair_timing -hold -hold_margin $hold_margin
mend_hold fast

# Setup again after the hold buffers
read_mode func $build/5_eco_start.spef 1
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal

rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# What the repairs touched
set cells_after [record_cells]
set touched {}
set moved {}
set added 0
set resized 0
set removed 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    lappend moved $name
    foreach net [lindex $cell 3] { dict set touched $net 1 }
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} { incr resized }
  if {[lrange $old 0 2] ne [lrange $cell 0 2]} { lappend moved $name }
  if {$old ne $cell} {
    foreach net [concat [lindex $old 3] [lindex $cell 3]] { dict set touched $net 1 }
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    foreach net [lindex $cell 3] { dict set touched $net 1 }
  }
}

# Fill back in place
set row_cells {}
foreach name $moved {
  set box [[$block findInst $name] getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set fills_back 0
foreach fill $fills {
  lassign $fill name master x y orient status
  set master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $row_cells $y]} {
    foreach span [dict get $row_cells $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} { set clear 0; break }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fills_back
}
check_placement

# Wires of the touched nets go, and the incremental global route gives those nets new guides
proc check_guides {nets} {
  set unguided {}
  foreach net $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} { error "[llength $unguided] nets to reroute have no guides: [lrange $unguided 0 9]" }
}

# The resizer also takes the wire off a net that it changes and then puts back as it was, which the cell
# record cannot see, so every net left without a wire is rerouted as well.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set touched [$net getName] 1
  }
}
set rerouted {}
set nets {}
foreach name [dict keys $touched] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
  lappend nets $net
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose
check_guides $nets

# Fill in the gaps that the new and moved cells left, as the global route stage fills
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILL_ $fill_masters
set gap_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} { incr gap_fill }
}
global_connect
check_placement

# Detailed route in a session of its own
# The routed nets are held as they stand (see flow/eco_route.tcl) and only the nets without wires are
# routed. A held wire can stand in the way of a new one: the router then stops with DRT-1231 on a pin
# that has no access point left, or ends with violations that name the held net. Those nets lose their
# wires too and the route runs once more. The route stops after pass 16, before the router's next pass
# over the whole tile (17) and its first near-violation pass (23), whose rip-up does not spare FIXED wires
# in the router's source and would leave its own model apart from the database it writes.
set refused {}
set released {}
set attempts 0
sta::clear_sta
while 1 {
  incr attempts
  set file [open $build/5_eco_rerouted.txt w]
  puts $file [join $rerouted \n]
  close $file
  write_db $build/5_eco_placed.odb
  file delete $build/reports/eco_route_result.tcl $build/reports/eco_drc.rpt $build/5_eco_routed.odb
  set failed [run_session route_$attempts "set end_iteration 16\nsource flow/eco_route.tcl"]
  set names {}
  if {$failed} {
    set log [exec cat $build/logs/5_eco_route_$attempts.log]
    foreach {match pin} [regexp -all -inline {DRT-1231\][^\n]*?Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
  } else {
    source $build/reports/eco_route_result.tcl
    if {$violations == 0} break
    foreach line [regexp -all -inline -line {srcs:.*$} [exec cat $build/reports/eco_drc.rpt]] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend names $name }
    }
  }
  puts "route attempt $attempts: [expr {$failed ? "stopped" : "$violations violations"}]"
  set names [lsort -unique [lsearch -all -inline -not -exact $names VDD]]
  set names [lsearch -all -inline -not -exact $names VSS]
  set release {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend release $net
  }
  if {$attempts == 2 || [llength $release] == 0} break

  # A held net keeps the guides of the routed tile, which cover its pins.
  foreach net $release {
    odb::dbWire_destroy [$net getWire]
    lappend released [$net getName]
    lappend rerouted [$net getName]
  }
  check_guides $release
  puts "released [llength $release] held nets: [lrange $released 0 9]"
}

if {$failed} {
  lappend refused "detailed routing stopped, see $build/logs/5_eco_route_$attempts.log"
} elseif {$violations} {
  lappend refused "$violations router violations left"
} else {
  # Wires of the nets not rerouted, and connection of the rerouted ones
  if {[catch {exec openroad -python -no_splash -exit flow/eco_check.py $build/5_route.odb $build/5_eco_routed.odb \
                 $build/5_eco_rerouted.txt $build/reports/eco_wires.txt > $build/logs/5_eco_check.log 2>@1}]} {
    lappend refused "wire check failed, see $build/reports/eco_wires.txt and $build/logs/5_eco_check.log"
  }

  # Design rules with every wire in place, by the router's own checker, over the 10 um squares that the
  # rerouted nets' guides touch, on the routed tile and on the ECO's result. The figures go into the
  # summary and refuse nothing: the checker, run on a written database, also reports what the router
  # counted clean, five violations in one square of the kit's gcd design as routed by the stock flow.
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set squares {}
  foreach name $rerouted {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
          dict set squares "[expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]" 1
        }
      }
    }
  }
  set drc_failed 0
  foreach stage {5_route 5_eco_routed} {
    set script "set build \$::env(FLOW_BUILD)\nset_thread_count \$::env(THREADS)\nread_db \$build/$stage.odb
set file \[open \$build/reports/eco_drc_$stage.txt w\]\n"
    foreach box [dict keys $squares] {
      append script "drt::check_drc -box {$box} -output_file \$build/5_eco_drc_square.rpt
puts -nonewline \$file \[exec cat \$build/5_eco_drc_square.rpt\]\n"
    }
    append script "close \$file"
    incr drc_failed [run_session drc_$stage $script]
  }
  if {$drc_failed} {
    set line "not run: the checker's session failed, see $build/logs/5_eco_drc_*.log"
  } else {
    foreach stage {5_route 5_eco_routed} {
      set found($stage) {}
      foreach {match entry} [regexp -all -inline {violation type: ([^\n]*\n[^\n]*\n[^\n]*)} \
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
puts $summary "cells added $added, resized $resized, removed $removed, hold endpoints buffered by hand $mended"
puts $summary "nets rerouted [llength $rerouted], of them [llength $released] released held nets, in $attempts routes"
puts $summary "fill cells [llength $fills], put back $fills_back, gap fill $gap_fill"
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
