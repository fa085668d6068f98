# Timing view of the routed tile for one corner, in a session of its own
# With both corners loaded, the fast view would take the slow clock-to-output and hide hold misses above.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The driving cell would be counted into every arc of the view, so inputs get an ideal edge instead.
set_input_transition 0 [all_inputs]
write_timing_model -library_name douse_tile_$corner -cell_name douse_tile $build/douse_tile_$corner.lib
