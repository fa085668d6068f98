# Scan chains by location
# Eight chains of equal length, each in a vertical strip of the core, run in a serpentine of narrow columns so
# that each starts and ends at the north edge next to its scan_in and scan_out pins. The AXI domain's flops
# open the last chain and are followed by a lockup latch on the AXI clock. A synchronizer's second stage
# follows its first stage, so each first stage feeds only its own pair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set columns_per_chain 6

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend axi_flops $inst
  }
}
set axi_names [lmap inst $axi_flops {$inst getName}]
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $axi_names} continue
  lappend core_flops $inst
}

# The flop that a synchronizer's first stage feeds, directly or through one inverter
proc flop_behind {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach hop {0 1} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
    }
    foreach iterm [$net getITerms] {
      if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
  return ""
}

# Second synchronizer stages leave the location order and are put back behind their first stages.
proc pull_second_stages {flops} {
  global block
  set kept {}
  set pairs {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match {*stage1_q$_DFF_P_} $name]} {
      set second [flop_behind $inst]
      if {$second ne ""} { dict set pairs $name $second }
    }
  }
  set seconds [lmap second [dict values $pairs] {$second getName}]
  foreach inst $flops {
    if {[$inst getName] ni $seconds} { lappend kept $inst }
  }
  return [list $kept $pairs]
}
lassign [pull_second_stages $core_flops] core_flops core_pairs
lassign [pull_second_stages $axi_flops] axi_flops axi_pairs
set pairs [dict merge $core_pairs $axi_pairs]
puts "scan: [llength $core_flops] core and [llength $axi_flops] AXI flops, [dict size $pairs] synchronizers"

proc put_back_second_stages {order pairs} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $pairs [$inst getName]]} {
      lappend result [dict get $pairs [$inst getName]]
    }
  }
  return $result
}

# Serpentine order inside one strip: columns by x, south-going and north-going in turn
proc serpentine {flops columns} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_location $inst]}]]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$count * $column / $columns}]
    set last [expr {$count * ($column + 1) / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$column % 2 == 0} { set slice [lreverse $slice] }
    foreach entry $slice { lappend order [lindex $entry 0] }
  }
  return $order
}

# Chain lengths count the second stages too, so the strips are cut on the full count.
set total [expr {[llength $core_flops] + [llength $axi_flops] + [dict size $pairs]}]
set length [expr {($total + $chains - 1) / $chains}]
set core_by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[scan_location $inst]}]]
set core_by_x [lmap entry $core_by_x {lindex $entry 0}]

set chain_members {}
set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set room $length
  set strip {}
  if {$chain == $chains - 1} {
    set strip [lrange $core_by_x $next end]
  } else {
    while {$room > 0 && $next < [llength $core_by_x]} {
      set inst [lindex $core_by_x $next]
      lappend strip $inst
      incr room [expr {[dict exists $core_pairs [$inst getName]] ? -2 : -1}]
      incr next
    }
  }
  dict set chain_members $chain [put_back_second_stages [serpentine $strip $columns_per_chain] $core_pairs]
}

# The AXI flops open the last chain, ordered north to south by location.
set axi_order [put_back_second_stages [serpentine $axi_flops 1] $axi_pairs]

# A chain ends on a flop with a synchronous reset (Yosys names them $_SDFF*), moved from near the end of its
# order. So scan_out is known once reset has acted, and no chain ends on a synchronizer stage.
proc end_on_reset_flop {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {$inst ne "lockup" && [string match {*$_SDFF*} [$inst getName]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: no flop with a reset to end a chain on"
}

# Port buffer for a scan port that buffer_ports left bare, because it had no load or a tied driver then
proc port_buffer {port_name} {
  global block db
  set port [$block findBTerm $port_name]
  set name "[string map {[ _ ] {}} $port_name]_buffer"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan ports: the net behind an input buffer, the net in front of an output buffer
proc port_side_net {port_name direction} {
  global block
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {$direction eq "input" && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$direction eq "input"} {
    set buffer [port_buffer $port_name]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "[$buffer getName]_y"]
    [$buffer findITerm Y] connect $output
    return $output
  }
  return $net
}

# Stitching
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set test_clock_mux [lindex [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]] 0]
set axi_tree_net [$block findNet [get_name [get_nets -of_objects [get_pins -of_objects $test_clock_mux -filter "direction == output"]]]]
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [dict get $chain_members $chain]
  if {$chain == $chains - 1} {
    set order [concat $axi_order [list lockup] $order]
  }
  set order [end_on_reset_flop $order]

  set previous [port_side_net "scan_in\[$chain\]" input]
  set flops 0
  foreach inst $order {
    if {$inst eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      $latch setLocation {*}[[lindex $axi_order end] getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $axi_tree_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      continue
    }
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block scan_[$inst getName]_qn]
      [$inst findITerm QN] connect $output
    }
    set previous $output
    incr flops
  }

  # The output buffer's input was tied low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set sink ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if {$sink eq ""} {
    set tied $port_net
    $port disconnect
    set buffer [port_buffer "scan_out\[$chain\]"]
    set output [odb::dbNet_create $block "[$buffer getName]_y"]
    $port connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $previous
  } else {
    set tied [$sink getNet]
    $sink disconnect
    $sink connect $previous
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  puts $report [format "chain %d  %5d flops  first %s  last %s" $chain $flops \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan chain $chain: $flops flops"
}
close $report
