# Timing view of the routed tile for one corner, in a session of its own
# With several corners loaded, every view would take the slow clock-to-output and hide hold misses above.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/douse_tile_$corner.lib"}]
set parasitics [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build/6_final.spef"}]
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

# write_timing_model counts the clock port's driving cell into every arc, and a later input transition
# does not replace a driving cell, so the SDC is read with set_driving_cell turned into a no-op.
# The top level puts its own driver on each port.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $parasitics
write_timing_model -library_name douse_tile_$corner -cell_name douse_tile $out
