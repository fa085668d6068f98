# Clock balance by measured arrival
# The tree builder balances the root nets to the gate inputs, but below them the leaves still differ: a gate
# with three flops is faster than one with twenty, a coarse gate that drives flops directly has one gate stage
# where the rest have two, and the macro wrappers' gates have a load of their own. On the first routed pass
# that left 111 ps between the earliest and the latest flop. Here a driver whose earliest sink is more than
# the window below the latest sink of the tile gets delay buffers at its clock input, as many as its own
# latest sink leaves room for. The delay chains on the root nets go first, so that the gates behind one chain
# share its buffers, which toggle in every cycle. Then the leaves, whose buffers below a coarse gate toggle
# only while it is open. Buffers in front of a coarse gate would save a few but toggle in every cycle.
set balance_master BUFx4f_ASAP7_75t_SL
set balance_window 45.0
set balance_step 14.0
set balanced 0

# The top of the window is the arrival that all but a few sinks meet, at most 335 ps at the placement
# estimate, so that a stray late leaf neither pulls every other leaf up nor pushes them over the 350 ps cap.
set balance_ceiling 335.0
set balance_outliers 0.002

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]] || [string match */A [get_full_name $pin]]} { return $pin }
  }
  return ""
}

proc clock_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  return $driver
}

# Gates, delay buffers and the tree builder's buffers below a gate; the root tree is left alone.
proc balance_point {driver} {
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match clkdelay_* $name] || [string match clkbalance_* $name]} { return 1 }
  return [below_gate $cell]
}

proc below_gate {cell} {
  global below_gate_cache
  set name [get_full_name $cell]
  if {[info exists below_gate_cache($name)]} { return $below_gate_cache($name) }
  set result 0
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    set result 1
  } elseif {[string match BUF* $master]} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [clock_driver $input]
    if {$driver ne ""} { set result [below_gate [get_cells -of_objects $driver]] }
  }
  set below_gate_cache($name) $result
  return $result
}

proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $pin $arrival }
  }
  return $arrivals
}

# Each buffer goes next to the cell that it feeds, so that its wire is short.
proc add_delay {pin count} {
  global balance_master balanced
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $balance_master -load_pins $pin -location $location \
      -buffer_name clkbalance_$balanced -net_name clkbalance_${balanced}_clock
    incr balanced
  }
}

foreach level {parent leaf leaf leaf} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set sorted [lsort -real [dict values $arrivals]]
  set latest [lindex $sorted [expr {int([llength $sorted] * (1.0 - $balance_outliers))}]]
  set latest [expr {min($latest, $balance_ceiling)}]
  if {$level eq "parent"} {
    puts [format "clock arrivals before balance: %.1f to %.1f ps, top of window %.1f ps" \
      [lindex $sorted 0] [lindex $sorted end] $latest]
    set late {}
    foreach {pin arrival} $arrivals {
      if {$arrival > $latest + 10.0} { lappend late [list $arrival [get_full_name $pin]] }
    }
    puts "[llength $late] sinks more than 10 ps above the window"
    foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
      puts [format "  %.1f ps  %s" {*}$entry]
    }
  }

  # earliest and latest sink behind each driver
  set spans {}
  foreach {pin arrival} $arrivals {
    set driver [clock_driver $pin]
    if {$driver eq "" || ![balance_point $driver]} continue
    if {$level eq "parent"} {
      set input [clock_input [get_cells -of_objects $driver]]
      if {$input eq ""} continue
      set driver [clock_driver $input]
      if {$driver eq "" || ![balance_point $driver]} continue
      if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    }
    set name [get_full_name $driver]
    if {[dict exists $spans $name]} {
      lassign [dict get $spans $name] cell low high
      dict set spans $name [list $cell [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set spans $name [list [get_cells -of_objects $driver] $arrival $arrival]
    }
  }

  set before $balanced
  dict for {name span} $spans {
    lassign $span cell low high
    set count [expr {min(round(($latest - $balance_window - $low) / $balance_step), int(($latest - $high) / $balance_step))}]
    if {$count < 1} continue
    set input [clock_input $cell]
    if {$input ne ""} { add_delay $input $count }
  }
  puts [format "clock balance, %s drivers: latest %.1f ps, %d drivers, %d buffers" $level $latest \
    [dict size $spans] [expr {$balanced - $before}]]
}

# The new nets are clock nets for routing and the tree's own checks.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clkbalance_* [$net getName]]} { $net setSigType CLOCK }
}
puts "clock balance: $balanced buffers"
