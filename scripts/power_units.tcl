# Power of every instance at TT under one bench run's activity, and the netlist's connections
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set spef [check_file CHECK_SPEF]
set sdc [check_file CHECK_SDC]
set vcd [check_file CHECK_VCD]
set scope [check_input CHECK_SCOPE]
set prefix [check_input CHECK_REPORT_PREFIX]

# Typical views, as for the power ratios
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
read_vcd -scope $scope $vcd
report_activity_annotation > $prefix.annotation.txt

# Each instance
# An instance is counted as clock network when one of its outputs carries a clock, as report_power does.
set scene [sta::cmd_scene]
set out [open $prefix.instances.csv w]
puts $out "instance,master,clock,internal_w,switching_w,leakage_w"
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clock 1
      break
    }
  }
  puts $out "[get_full_name $cell],[get_property $cell ref_name],$clock,$internal,$switching,$leakage"
}
close $out

# Connections
# One line a net: its driver, then its loads.
if {[info exists ::env(CHECK_NETS)] && $::env(CHECK_NETS) ne ""} {
  set out [open $::env(CHECK_NETS) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $name
      } else {
        lappend loads $name
      }
    }
    if {[llength $drivers] == 1 && [llength $loads] > 0} {
      puts $out [join [concat $drivers $loads] " "]
    }
  }
  close $out
}
check_finish
