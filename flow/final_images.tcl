# Pictures of the routed tile
# Batch mode has no display controls, and each picture's options stay set for the next one, so every
# picture names the state of all net types.
set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 800.0}]

proc nets_shown {shown} {
  set options {}
  foreach type {Signal Power Ground Clock Reset} {
    lappend options -display_option [list Nets/$type [expr {$type in $shown}]]
  }
  return $options
}

# Cells and macros
save_image -resolution $resolution {*}[nets_shown {}] $build/reports/final_placement.png

# Signal and clock wires
save_image -resolution $resolution {*}[nets_shown {Signal Clock Reset}] $build/reports/final_routing.png

# Clock nets alone
save_image -resolution $resolution {*}[nets_shown {Clock}] $build/reports/final_clock.png
