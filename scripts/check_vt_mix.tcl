# Threshold-voltage mix of the standard cells
source [file join [file dirname [info script]] check_common.tcl]
set database [check_file CHECK_DATABASE]
set limit_pct [check_input CHECK_SLVT_MAX_PCT]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by threshold
# Taps, fill and decap carry no logic and are left out. In ASAP7 the decaps are CORE SPACER like
# the fillers, so the class alone removes both, and the name patterns catch any that are not.
set taps 0
set fill 0
set macros 0
set unknown {}
array set count {LVT 0 RVT 0 SLVT 0}
array set area {LVT 0.0 RVT 0.0 SLVT 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  set vt [dict get {SL SLVT L LVT R RVT} $suffix]
  incr count($vt)
  set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report
set total [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set total_area [expr {$area(LVT) + $area(RVT) + $area(SLVT)}]
puts "database $database"
puts [format "%-6s %9s %8s %12s %8s" vt cells share area_um2 share]
foreach vt {LVT RVT SLVT} {
  puts [format "%-6s %9d %7.2f%% %12.1f %7.2f%%" $vt $count($vt) \
    [expr {$total ? 100.0 * $count($vt) / $total : 0.0}] $area($vt) \
    [expr {$total_area > 0 ? 100.0 * $area($vt) / $total_area : 0.0}]]
}
puts "left out: $taps taps, $fill fill and decap cells, $macros macros"

check_result "cell names" [expr {[llength $unknown] == 0}] \
  "[llength $unknown] standard cells without an L, R or SL suffix[expr {[llength $unknown] ? ": [lrange [lsort -unique $unknown] 0 4]" : ""}]"
if {$total == 0} {
  check_result "slvt share" 0 "no standard cells counted"
} else {
  set share [expr {100.0 * $count(SLVT) / $total}]
  check_result "slvt share" [expr {$share <= $limit_pct}] \
    [format "%.2f%% (%d of %d standard cells, limit %s%%)" $share $count(SLVT) $total $limit_pct]
}
check_finish
