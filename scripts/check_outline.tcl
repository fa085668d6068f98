# Outline figures of the placed tile and the grid facts that the floorplan check leaves out
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set aspect [check_input CHECK_ASPECT]
set core_margin [check_input CHECK_CORE_MARGIN_UM]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# Area by class
array set area {logic 0.0 tap 0.0 fill 0.0 macro 0.0}
array set count {logic 0 tap 0 fill 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set class fill
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * ($area(logic) + $area(tap) + $area(macro)) / $core_area}]

# Figures
puts "database $database"
puts [format "%-5s %10s %10s %12s %8s" "" width_um height_um area_um2 w/h]
puts [format "%-5s %10.3f %10.3f %12.1f %8.4f" die $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}]]
puts [format "%-5s %10.3f %10.3f %12.1f %8.4f" core $core_width $core_height $core_area [expr {$core_width / $core_height}]]
foreach {class label} {logic "standard cells" tap taps macro macros fill "fill and decap (not counted)"} {
  puts [format "%-30s %7d %10.1f um2 %6.2f%% of core" $label $count($class) $area($class) \
    [expr {100.0 * $area($class) / $core_area}]]
}
puts [format "utilization %.2f%% (standard cells, taps and macros over the core, judged by check_floorplan.py)" $utilization]

# Die ratio to the grid
# The floorplan snaps the die width to the 0.108 um grid after fixing the height, so the width can be
# off 1.3 x height by half a grid step and no more.
set grid 0.108
set width_error [expr {$die_width - $aspect * $die_height}]
check_result "die ratio" [expr {abs($width_error) <= $grid / 2 + 0.0005}] \
  [format "width %.3f um against %.3f um for %s x height, off by %.3f um (allowed %.3f)" \
    $die_width [expr {$aspect * $die_height}] $aspect $width_error [expr {$grid / 2}]]

# Core margin and rows
set margins [list \
  [expr {double([$core xMin] - [$die xMin]) / $dbu}] [expr {double([$core yMin] - [$die yMin]) / $dbu}] \
  [expr {double([$die xMax] - [$core xMax]) / $dbu}] [expr {double([$die yMax] - [$core yMax]) / $dbu}]]
set margin_ok 1
foreach margin $margins {
  if {abs($margin - $core_margin) > 0.0005} {
    set margin_ok 0
  }
}
check_result "core margin" $margin_ok \
  "west, south, east, north [join [lmap margin $margins {format %.3f $margin}] {, }] um, expected $core_margin"

set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
set rows_ok [expr {abs($rows - round($rows)) < 0.001 && abs($sites - round($sites)) < 0.001}]
set row_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_top} {
    set row_top [$box yMax]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    set rows_ok 0
  }
}
check_result "core rows" [expr {$rows_ok && $row_top == [$core yMax]}] \
  [format "core holds %.3f rows of %.3f um and %.3f sites of %.3f um, rows end at %.3f um, core at %.3f um" \
    $rows $row_height $sites $site_width [expr {double($row_top) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

check_finish
