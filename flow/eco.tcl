# Hold and setup ECO on the routed tile
source flow/load.tcl
load_design 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/eco_procs.tcl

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

# A cell swapped to another flavour in place keeps its outline, pin shapes and nets, so its wires and their
# parasitics stand, and it stays locked in legalization.
proc flavour_swap {old new} {
  expr {[lindex $old 0] ne [lindex $new 0] && [lrange $old 1 end] eq [lrange $new 1 end]
    && [regsub {_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_(L|R|SL)$} [lindex $new 0] {}]}
}

proc changed_nets {} {
  global cells_before
  set cells [record_cells]
  set nets {}
  dict for {name cell} $cells {
    if {![dict exists $cells_before $name]} {
      foreach net [lindex $cell 3] { dict set nets $net 1 }
    } elseif {[dict get $cells_before $name] ne $cell && ![flavour_swap [dict get $cells_before $name] $cell]} {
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
      && [regsub {_(L|R|SL)$} [lindex [dict get $cells_before $name] 0] {}]
         eq [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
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
set swapped 0
set removed 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    lappend moved $name
    foreach net [lindex $cell 3] { dict set touched $net 1 }
    continue
  }
  set old [dict get $cells_before $name]
  if {[flavour_swap $old $cell]} {
    incr swapped
    continue
  }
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

# The detailed route and the checks follow in a session of their own (flow/eco_finish.tcl), once this one
# has ended, because the router's first pass over the tile needs nearly all of the machine's memory.
write_db $build/5_eco_placed.odb
set file [open $build/5_eco_state.tcl w]
foreach name {before added resized swapped removed mended rerouted fills_back gap_fill} {
  puts $file [list set $name [set $name]]
}
puts $file [list set fill_count [llength $fills]]
close $file
