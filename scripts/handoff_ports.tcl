# The tile's timing view as one instance in a top of its own, timed at its ports
set work $::env(PORTS_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

# The driver cell of the SDC, and the view
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*]] 0]
read_liberty $::env(PORTS_LIB)
read_verilog $work/top.v
link_design douse_top
read_sdc $work/top.sdc

report_checks -path_delay max -group_path_count 3 -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $work/hold.rpt

set out [open $work/slacks.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [get_pins tile/$name]
  puts $out [join [list $name [get_property $port direction] \
    [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $out
puts "slacks of [llength [get_ports *]] ports written"
