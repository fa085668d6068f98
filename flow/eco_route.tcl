# Detailed route of the nets that the repair ECO left without wires
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/5_eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Wire type of a net, rewritten path by path
# The encoder has no way to change the type of a wire in place, so the wire is decoded, destroyed and
# encoded again with the same points, vias, patches and junctions. The decoder's getRect has no Tcl
# binding, so a patch is read from the wire's data words behind its opcode.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { lappend steps [list $op [$decoder getLayer]] }
      1 { lappend steps [list $op [$decoder getJunctionValue]] }
      2 - 3 { lappend steps [list $op [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend steps [list $op [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend steps [list $op [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list $op [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend steps [list $op [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        set id [$decoder getJunctionId]
        lappend steps [list $op [$wire getData $id] [$wire getData [incr id]] [$wire getData [incr id]] \
          [$wire getData [incr id]]]
      }
      9 { lappend steps [list $op [$decoder getITerm]] }
      10 { lappend steps [list $op [$decoder getBTerm]] }
      11 { lset steps end end+1 [$decoder getRule] }
      default { error "wire of [$net getName] has opcode $op" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  odb::dbWire_destroy $wire
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach step $steps {
    set rest [lassign $step op first]
    switch $op {
      0 { $encoder newPath $first $type {*}$rest }
      1 { $encoder newPath [dict get $ids $first] $type {*}$rest }
      2 { $encoder newPathShort [dict get $ids $first] [lindex $rest 0] $type {*}[lrange $rest 1 end] }
      3 { $encoder newPathVirtualWire [dict get $ids $first] [lindex $rest 0] $type {*}[lrange $rest 1 end] }
      4 - 5 { dict set ids $first [$encoder addPoint {*}$rest] }
      6 { dict set ids $first [$encoder addVia {*}$rest] }
      7 { dict set ids $first [$encoder addTechVia {*}$rest] }
      8 { $encoder addRect $first {*}$rest }
      9 { $encoder addITerm $first }
      10 { $encoder addBTerm $first }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Hold every routed net
# The router keeps FIXED wires out of every rip-up and leaves them untouched when it writes back, and
# with one FIXED net in the design it runs its rip-all passes in incremental mode. A net that keeps its
# wire needs no guides, and dropping them saves the router memory.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set_wire_type $net FIXED
  $net clearGuides
  lappend held $net
}
puts "held [llength $held] routed nets as FIXED"

# Detailed route
# ASAP7 carries no antenna rules, so there is no antenna repair.
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]

# Release the held nets
foreach net $held {
  set_wire_type $net ROUTED
}
check_antennas
write_db $build/5_eco_routed.odb

set file [open $build/reports/eco_route_result.tcl w]
puts $file [list set violations $violations]
puts $file [list set held [llength $held]]
close $file
