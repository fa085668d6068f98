# Edge and vertex banks
source flow/load.tcl
load_design 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc banks_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Macro origins sit on the 0.432 um grid, a multiple of the M5 track pitch and of the site width
proc on_grid {x} {
  return [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
}

# Pins face the shared channel: the left bank of a pair is mirrored (MY), the right one is not (R0).
# The fakeram pins all sit on its left edge, so MY turns them to its right edge.
set channel 14.0

# Edge banks along the north edge
set edge_banks [banks_of fakeram_256x128]
set edge_master [[ord::get_db] findMaster fakeram_256x128]
set edge_width [expr {double([$edge_master getWidth]) / $dbu}]
set edge_height [expr {double([$edge_master getHeight]) / $dbu}]
set edge_bottom [expr {floor(($core_top - $edge_height) / 0.048) * 0.048}]
set x $core_left
foreach {left right} $edge_banks {
  set left_x [on_grid $x]
  set right_x [on_grid [expr {$left_x + $edge_width + $channel}]]
  place_macro -macro_name $left -location [list $left_x $edge_bottom] -orientation MY
  place_macro -macro_name $right -location [list $right_x $edge_bottom] -orientation R0
  set x [expr {$right_x + $edge_width}]
}
set edge_row_right $x

# Vertex banks along the south edge, two pairs flanking the clock entry.
# The gap between the pairs holds the clock trunk and the atomic unit.
set vertex_banks [banks_of fakeram_256x64]
set vertex_master [[ord::get_db] findMaster fakeram_256x64]
set vertex_width [expr {double([$vertex_master getWidth]) / $dbu}]
set vertex_gap 36.0
set pair_width [expr {2 * $vertex_width + $channel}]
set middle [expr {($core_left + $core_right) / 2}]
set pair_left [list [expr {$middle - $vertex_gap / 2 - $pair_width}] [expr {$middle + $vertex_gap / 2}]]
foreach {left right} $vertex_banks x $pair_left {
  set left_x [on_grid $x]
  set right_x [on_grid [expr {$left_x + $vertex_width + $channel}]]
  place_macro -macro_name $left -location [list $left_x $core_bottom] -orientation MY
  place_macro -macro_name $right -location [list $right_x $core_bottom] -orientation R0
}

# Keep-outs
# Rows are cut 2.16 um to each side of a macro and 1.08 um above and below it. Hard blockages over the
# same rings keep global placement from spreading cells into space that detailed placement has no rows for.
set keepout_x 2.16
set keepout_y 1.08
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, double([$box xMin]) / $dbu - $keepout_x)}] \
    [expr {max($core_bottom, double([$box yMin]) / $dbu - $keepout_y)}] \
    [expr {min($core_right, double([$box xMax]) / $dbu + $keepout_x)}] \
    [expr {min($core_top, double([$box yMax]) / $dbu + $keepout_y)}]]
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $keepout_x -halo_width_y $keepout_y

# Macro report
set report [open $build/reports/macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $report [format "edge bank row ends at x = %.3f um" $edge_row_right]
close $report

write_db $build/2_2_macros.odb
