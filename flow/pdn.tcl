# Taps, power grid and bump landing points
source flow/load.tcl
load_design 2_3_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08

# Strap pitches from the drop budget
# Static drop must stay within 2.4% of 0.7 V at full load. The pitches are sized for the 100 mW estimate,
# 45 mW of it in standard cells, although sign-off's full-load run reads 66 mW with 23 mW in cells. The
# headroom goes to local density, which reaches twice the average near the macros and the clock drivers.
# The budget is split 0.4% along the followpins, 0.35% each along M5 and M6, and 1.2% on M8 and M9.
# A rail fed at both ends by straps D apart and loaded by j A/um drops j r D^2 / 8 in the middle.
set supply 0.70
set full_load 0.100
set cell_load 0.045
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set cell_density [expr {$cell_load / $supply / ($core_area - $macro_area)}]
set full_density [expr {$full_load / $supply / $core_area}]

# Followpins: M1 and M2 in parallel (70.4 and 46.2 ohm/um), each VDD rail feeding two 0.27 um rows
set rail_ohm_per_um [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set rail_drop [expr {0.004 * $supply}]
set m5_pitch [expr {sqrt(8.0 * $rail_drop / ($cell_density * 0.54 * $rail_ohm_per_um))}]

# M5 straps, 0.216 um at 0.463 ohm per square, fed by M6
set m5_width 0.216
set m5_drop [expr {0.0035 * $supply}]
set m6_pitch [expr {sqrt(8.0 * $m5_drop / ($full_density * $m5_pitch * 0.463 / $m5_width))}]

# M6 straps, 0.288 um at 0.380 ohm per square, fed by M7
set m6_width 0.288
set m6_drop [expr {0.0035 * $supply}]
set m7_pitch [expr {sqrt(8.0 * $m6_drop / ($full_density * $m6_pitch * 0.380 / $m6_width))}]

# M7 straps, 0.544 um at 0.401 ohm per square, fed by the 10 um M8 mesh
set m7_width 0.544
set mesh_pitch 10.0

# M8 and M9 carry power only, so their straps take the kit's maximum width. The model above leaves out the
# vias and the M7 runs between M8 straps, which add about 2 mV at the peaks, and the wider mesh takes back
# about 1 mV of that without using a signal track.
set mesh_width 2.0

proc snap_down {value step} {
  return [expr {floor($value / $step) * $step}]
}
set m5_pitch [snap_down $m5_pitch 0.432]
set m6_pitch [snap_down $m6_pitch 0.54]
set m7_pitch [snap_down $m7_pitch 0.512]
set m7_drop [expr {$full_density * $m7_pitch * 0.401 / $m7_width * $mesh_pitch * $mesh_pitch / 8.0}]

# Straps at row ends
# A followpin that ends at a macro halo or at the core edge is fed from one side only and drops j r L^2 / 2
# over its last L um, which matches the two-sided budget at L = D / 2. Rows next to the macros hold the
# macro pin logic and clock leaf buffers at about twice the average load, so an end may lie at most D / 3
# from the first strap of its net. Where the regular pattern leaves it farther, a strap of that net goes
# 0.5 um inside the row, moved inward where it would come within two widths of the other net's strap.
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set m5_offset 1.0
set m5_straps {VSS {} VDD {}}
for {set x [expr {$core_x + $m5_offset}]} {$x < double([$core xMax]) / $dbu} {set x [expr {$x + $m5_pitch}]} {
  dict lappend m5_straps VSS $x
  dict lappend m5_straps VDD [expr {$x + $m5_pitch / 2}]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set end_limit [expr {$m5_pitch / 3}]
set end_straps {VSS {} VDD {}}
foreach span [lsort -unique $row_spans] {
  lassign $span left right
  foreach net {VSS VDD} other {VDD VSS} {
    set inside [lsort -real [lmap x [dict get $m5_straps $net] {
      if {$x - $m5_width < $left || $x + $m5_width > $right} continue
      set x
    }]]
    set wanted {}
    if {[llength $inside] == 0 && $right - $left <= 2 * $end_limit} {
      lappend wanted [list [expr {($left + $right) / 2}] 1]
    } else {
      if {[llength $inside] == 0 || [lindex $inside 0] - $left > $end_limit} {
        lappend wanted [list [expr {$left + 0.5}] 1]
      }
      if {[llength $inside] == 0 || $right - [lindex $inside end] > $end_limit} {
        lappend wanted [list [expr {$right - 0.5}] -1]
      }
    }
    foreach item $wanted {
      lassign $item x inward
      foreach y [dict get $m5_straps $other] {
        if {abs($x - $y) < 2 * $m5_width} {
          set x [expr {$y + $inward * 2 * $m5_width}]
        }
      }
      set x [expr {round($x * 1000) / 1000.0}]
      dict lappend m5_straps $net $x
      dict lappend end_straps $net $x
    }
  }
}

set report [open $build/reports/pdn.txt w]
puts $report [format "current density  cells %.3f uA/um2, full load %.3f uA/um2" \
  [expr {$cell_density * 1e6}] [expr {$full_density * 1e6}]]
puts $report [format "M5 pitch %6.2f um  width %.3f  (followpin drop %.2f mV)" $m5_pitch $m5_width [expr {$rail_drop * 1e3}]]
puts $report [format "M6 pitch %6.2f um  width %.3f  (M5 drop %.2f mV)" $m6_pitch $m6_width [expr {$m5_drop * 1e3}]]
puts $report [format "M7 pitch %6.2f um  width %.3f  (M6 drop %.2f mV, M7 drop %.2f mV)" $m7_pitch $m7_width \
  [expr {$m6_drop * 1e3}] [expr {$m7_drop * 1e3}]]
puts $report [format "M5 row-end straps: %d VDD, %d VSS (ends within %.2f um)" \
  [llength [dict get $end_straps VDD]] [llength [dict get $end_straps VSS]] $end_limit]
puts $report [format "M8 M9 pitch %.1f um width %.1f, VDD and VSS interleaved" $mesh_pitch $mesh_width]
close $report

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M8 and M9 straps sit 5 um apart, VDD and VSS in turn, so that every 16 um bump pad on the 50 um
# array has two straps of its own net under it. pdngen counts an offset from the core edge to the
# first strap's centre line.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch \
  -offset $m5_offset -starts_with GROUND
dict for {net positions} $end_straps {
  foreach x $positions {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$x - $core_x}] \
      -number_of_straps 1 -nets $net
  }
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1.0
set m8_offset [expr {fmod(22.5 - $core_y + 100.0, $mesh_pitch)}]
set m9_offset [expr {fmod(22.5 - $core_x + 100.0, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts break the via spacing rules above M6, so these connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The fakeram supply pins are M4 stripes across the whole macro. Dense M5 straps over each macro join
# them to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 1.92 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The grid has no block pins, since the supply enters at the bumps, so only its connectivity is checked here.
check_power_grid -net VDD -floorplanning -dont_require_terminals -error_file $build/reports/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -dont_require_terminals -error_file $build/reports/grid_vss.rpt

# Bump landing points
# Bumps sit on a 50 um array from the die origin, VDD where i + j is even. Each lands on the M9 straps of
# its net that lie under its 16 um pad, at four points along each.
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set m9 [[$block getTech] findLayer M9]
set sources {VDD {} VSS {}}
set csv [open $build/bumps.csv w]
puts $csv "net,layer,x_um,y_um,bump_i,bump_j"
for {set i 0} {25.0 + 50 * $i + 8.0 <= $die_width} {incr i} {
  for {set j 0} {25.0 + 50 * $j + 8.0 <= $die_height} {incr j} {
    set x [expr {25.0 + 50 * $i}]
    set y [expr {25.0 + 50 * $j}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9} continue
        set center [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {abs($center - $x) > 8.0} continue
        foreach offset {-6.0 -2.0 2.0 6.0} {
          dict lappend sources $net [list M9 [format %.3f $center] [format %.3f [expr {$y + $offset}]]]
          puts $csv [format "%s,M9,%.3f,%.3f,%d,%d" $net $center [expr {$y + $offset}] $i $j]
        }
      }
    }
  }
}
close $csv
set toml [open $build/bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    lappend points "\[\"$layer\", $x, $y\]"
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml

write_db $build/2_floorplan.odb
