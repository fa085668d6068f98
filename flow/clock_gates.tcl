# Clock gates cloned by location
# A gate's registers can spread over a whole lane, and a tree below each gate put a flop behind two gates at
# about 520 ps at SS. So a gate below a coarse gate, and every coarse gate, is cloned once for each group of
# at most 20 of its sinks, with the clone among them, and drives its group directly. Fine gates go first, so
# that the coarse gates then group the fine clones.
set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a group along its longer side until every part holds at most group_size sinks within group_span.
proc split_sinks {sinks {group_size 20} {group_span 0}} {
  global dbu
  if {$group_span == 0} { set group_span [expr {25 * $dbu}] }
  set entries [lmap iterm $sinks {list $iterm {*}[sink_location $iterm]}]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $group_size && max($width, $height) <= $group_span)} {
    return [list $sinks]
  }
  set entries [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $entries] / 2}]
  set first [lmap entry [lrange $entries 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $entries $half end] {lindex $entry 0}]
  return [concat [split_sinks $first $group_size $group_span] [split_sinks $second $group_size $group_span]]
}

proc gate_sinks {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} { return {} }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc drives_gates {gate} {
  foreach iterm [gate_sinks $gate] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Delay in place of a missing gate
# A flop behind two gates sees two gate delays of about 60 ps each at SS. A coarse clone that drives flops
# straight from a root net gets two small buffers in front of it, shared by the clones of one group by
# location as a coarse clone is shared by its fine clones. Flops on a root net get four, also in groups.
# The last stage of a chain drives a whole group, up to 20 gate clock pins of 2.2 fF and their wire, so it is
# a large buffer. A BUFx4f there gave a 75 ps slew and made those gates the latest sinks of the tile.
set delay_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set drive_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set delays 0
proc delay_chain {net sinks count prefix} {
  global block delay_master drive_master delays
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [sink_location $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set master [expr {$stage == $count - 1 && [llength $sinks] > 4 ? $drive_master : $delay_master}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    set output [odb::dbNet_create $block ${prefix}_${stage}_clock]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
    incr delays
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
}

set test_clock_mux [lindex [get_cells -of_objects [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"]] 0]
set root_nets [list [$block findNet clk] [$block findNet [get_name [get_nets -of_objects [get_pins -of_objects $test_clock_mux -filter "direction == output"]]]]]

set fine {}
set coarse {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[drives_gates $inst]} { lappend coarse $inst } else { lappend fine $inst }
}

# The free units' fine gates sit straight on a root net. Each is cloned once for each 60 um region of its
# flops, and the tree builder gives each clone a tree of its own, which stops with the clone. The delay of
# the missing coarse gate sits between the clone and its tree, where it stops with the clone too: two
# buffers for up to 20 flops, one up to 100, and none above, where the tree's own levels stand for it.
# On the third pass these clones and their shared chains in front were about 300 clock pins of the root
# tree, each toggling in every cycle whether its gate was open or not.
set clones 0
set region_span [expr {60 * $dbu}]
set tree_nets {}
set regional_gates {}
set chain_index 0
foreach gate [concat $fine $coarse] {
  $gate swapMaster $gate_master
  set top [expr {[lsearch -exact $fine $gate] >= 0 && [lsearch -exact $root_nets [[$gate findITerm CLK] getNet]] >= 0}]
  set sinks [gate_sinks $gate]
  set gate_sinks {}
  set other_sinks {}
  foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_sinks $iterm
    } else {
      lappend other_sinks $iterm
    }
  }
  set groups {}
  foreach part [list $gate_sinks $other_sinks] {
    if {[llength $part] == 0} continue
    if {$top} {
      foreach group [split_sinks $part 100000 $region_span] { lappend groups [list region $group] }
    } else {
      foreach group [split_sinks $part] { lappend groups [list local $group] }
    }
  }
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach entry $groups {
    lassign $entry kind group
    if {$index == 0} {
      set clone $gate
      set net $output
    } else {
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      incr clones
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [sink_location $iterm] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      if {$net ne $output} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    if {$kind eq "region"} {
      set stages [expr {[llength $group] > 100 ? 0 : ([llength $group] > 20 ? 1 : 2)}]
      if {$stages > 0} {
        delay_chain $net $group $stages clkdelay_$chain_index
        incr chain_index
      }
      lappend tree_nets [[lindex $group 0] getNet]
      lappend regional_gates [$clone getName]
    }
    incr index
  }
}
puts "clock gates: [llength $fine] fine, [llength $coarse] coarse, $clones clones, [llength $tree_nets] trees below gates"

foreach root $root_nets {
  set flops {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
      if {![drives_gates [$iterm getInst]] && [lsearch -exact $regional_gates [[$iterm getInst] getName]] < 0} {
        lappend gates $iterm
      }
    } elseif {[$master isSequential] || [string match SDF* [$master getName]] || [string match DLL* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $gates] > 0} {
    foreach group [split_sinks $gates] {
      delay_chain $root $group 2 clkdelay_$chain_index
      incr chain_index
    }
  }
  if {[llength $flops] == 0} continue
  foreach group [split_sinks $flops] {
    delay_chain $root $group 4 clkdelay_$chain_index
    incr chain_index
  }
}

puts "clock balance: $delays delay buffers"
