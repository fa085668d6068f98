# Port placement by interface
source flow/load.tcl
load_design 2_2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Extent of the edge-bank row
set row_bottom $core_top
set row_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
  set row_right [expr {max($row_right, double([$box xMax]) / $dbu)}]
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# NoC on the west edge below the edge-bank row, requests above results
set noc_low [expr {$core_bottom + 4.0}]
set noc_high [expr {$row_bottom - 4.0}]
set noc_middle [expr {($noc_low + $noc_high) / 2}]
set_io_pin_constraint -region left:[span $noc_middle $noc_high] \
  -pin_names [ports noc_in_valid noc_in_ready noc_in_data*]
set_io_pin_constraint -region left:[span $noc_low $noc_middle] \
  -pin_names [ports noc_out_valid noc_out_ready noc_out_data*]

# Neighbor link on the east edge, level with the logic below the edge-bank row
set link_low [expr {$core_bottom + 4.0}]
set link_high [expr {$row_bottom - 4.0}]
set link_middle [expr {($link_low + $link_high) / 2}]
set_io_pin_constraint -region right:[span $link_middle $link_high] \
  -pin_names [ports link_out_*]
set_io_pin_constraint -region right:[span $link_low $link_middle] \
  -pin_names [ports link_in_*]

# AXI and test on the north edge at the east end, over the last banks where the row leaves less than 60 um
set north_low [expr {min($row_right + 2.0, $core_right - 60.0)}]
set north_high [expr {$core_right - 2.0}]
set north_middle [expr {($north_low + $north_high) / 2}]
set_io_pin_constraint -region top:[span $north_low $north_middle] \
  -pin_names [ports axi_clk axi_rst_n s_axi_*]
set_io_pin_constraint -region top:[span $north_middle $north_high] \
  -pin_names [ports scan_en scan_mode scan_in* scan_out*]

# Core clock and reset in the middle of the south edge
set middle [expr {($core_left + $core_right) / 2}]
set_io_pin_constraint -region bottom:[span [expr {$middle - 2.0}] [expr {$middle + 2.0}]] \
  -pin_names {rst_n clk}

# Pins stand at least 0.3 um apart, so that a bus spreads over its span instead of bunching at the nearest cells.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.3

write_db $build/2_3_pins.odb
