# Slack at every port of the flat routed tile at SS in func, with the signed-off constraints
set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(PORTS_FINAL)
set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $final/6_final.odb
read_spef $::env(PORTS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PORTS_OUT) w]
foreach port [get_ports *] {
  puts $out [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $out
puts "slacks of [llength [get_ports *]] ports written"
