# Netlist and placement-estimate parasitics of the clock-tree stage, for comparing clock structures
# before routing. Every structure is judged on the same estimate.
source [file join [file dirname [info script]] check_common.tcl]
set stage [check_file CHECK_DATABASE]
set out [check_input CHECK_REPORT_PREFIX]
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
read_db $stage
set ::clock_tree_built 1
read_sdc [check_file CHECK_SDC]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
write_sdc -no_timestamp $out.sdc
file copy -force $stage $out.odb
check_finish
