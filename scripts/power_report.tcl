# Power of the final tile at TT under one bench run's activity
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set spef [check_file CHECK_SPEF]
set sdc [check_file CHECK_SDC]
set vcd [check_file CHECK_VCD]
set scope [check_input CHECK_SCOPE]
set prefix [check_input CHECK_REPORT_PREFIX]

# Typical views
# The cell libraries come first, so that the SDC is read in their units (ps, fF).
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
report_parasitic_annotation > $prefix.parasitics.txt

# Activity
read_vcd -scope $scope $vcd
report_activity_annotation > $prefix.annotation.txt

report_power -digits 4
report_power -format json -digits 6 > $prefix.power.json
check_finish
