# Netlist, scan flops and outline
source flow/load.tcl

read_verilog $build/1_synth.v
link_design douse_tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized cell counts
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(DFF|SDF)} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
  if {[regexp {^TIE} $name]} { return tie }
  return logic
}
array set kind_count {}
array set master_count {}
set gated_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  incr kind_count($kind)
  incr master_count([$master getName])
  if {$kind eq "flop"} {
    set clock_net [[$inst findITerm CLK] getNet]
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        incr gated_flops
      }
    }
  }
}
set report [open $build/reports/synth_cells.txt w]
puts $report "cells [llength [$block getInsts]]"
puts $report "flops behind a clock gate $gated_flops"
foreach kind [lsort [array names kind_count]] {
  puts $report "$kind $kind_count($kind)"
}
puts $report ""
foreach name [lsort [array names master_count]] {
  puts $report [format "%-28s %6d" $name $master_count($name)]
}
close $report

# Scan flops
source flow/scan_swap.tcl

# Core size
# The outline was sized at RTL freeze from that netlist, at 53% utilization and 1.3 to 1, and every
# later netlist keeps it. The die is snapped to whole rows and to the 0.108 um M1 and site grid.
set die_width 255.204
set die_height 196.290
set core_margin 3.24
set row_height 0.27

# Utilization counts standard cells after the scan swap, taps and macros over the core area.
# Taps are estimated from the platform's 25 um tap distance, one per row and span plus the end caps.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
set tap_estimate [expr {int($rows * (($die_width - 2 * $core_margin) / 25.0 + 2))}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Outline report
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die          %.3f x %.3f um  (0 0 %.3f %.3f)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $report [format "core         %.3f x %.3f um  (%.3f %.3f %.3f %.3f)" $core_width $core_height \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
puts $report [format "aspect       die %.4f  core %.4f" \
  [expr {double([$die dx]) / [$die dy]}] [expr {$core_width / $core_height}]]
puts $report [format "cell area    %.1f um2 after scan swap (%d flops swapped)" $cell_area $swapped]
puts $report [format "macro area   %.1f um2" $macro_area]
puts $report [format "tap estimate %d cells, %.1f um2" $tap_estimate [expr {$tap_estimate * $tap_area}]]
puts $report [format "utilization  %.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_estimate * $tap_area) / ($core_width * $core_height)}]]
close $report

write_db $build/2_1_floorplan.odb
