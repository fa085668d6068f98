# Sessions, modes and timing figures of the repair ECO's two stages
set hold_margin 8
set setup_margin 3

# Sessions of their own
# Extraction drops the router's patches from the wires it reads, so it runs on a written database in a
# session of its own, and so does the router, which then holds only the database.
proc run_session {name script} {
  global build
  set file [open $build/5_eco_$name.tcl w]
  puts $file $script
  close $file
  set failed [catch {
    exec /usr/bin/time -f {%e s, %M kB} -o $build/logs/5_eco_$name.time \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) $build/5_eco_$name.tcl \
      > $build/logs/5_eco_$name.log 2>@1
  }]
  puts "session $name: [exec cat $build/logs/5_eco_$name.time]"
  return $failed
}

proc extract {stage spef} {
  global build
  if {[run_session extract_$stage "source flow/load.tcl
read_db \$build/$stage.odb
define_process_corner -ext_model_index 0 \$platform/rcx_patterns.rules
extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
write_spef $spef"]} {
    error "extraction of $stage failed, see $build/logs/5_eco_extract_$stage.log"
  }
}

# Modes
# A mode's SDC cannot be read over another's, because the port budgets hold reference pins that OpenSTA can
# neither replace nor unset. The timer is cleared instead, which also drops the parasitics. Once the repairs
# have changed nets, the SPEF is read without them, since their extracted parasitics no longer fit, and they
# take the placement estimate.
proc read_mode {mode spef {repaired 0}} {
  global build
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {$repaired} {
    set file [open $build/5_eco_changed.txt w]
    puts $file [join [changed_nets] \n]
    close $file
    exec python3 flow/eco_spef.py $spef $build/5_eco_changed.txt $build/5_eco_repair.spef >@ stdout 2>@ stderr
    set spef $build/5_eco_repair.spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  # In scan shift the enable stays free, so that the shift paths through SI are timed at every flop.
  if {$mode eq "scan_shift"} { unset_case_analysis [get_ports scan_en] }
}

proc worst_slack {delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set modes {func mbist scan_shift}
proc figures {spef tag {repaired 0}} {
  global modes build
  set result {}
  foreach mode $modes {
    read_mode $mode $spef $repaired
    dict set result $mode setup [worst_slack max slow]
    dict set result $mode hold_ss [worst_slack min slow]
    dict set result $mode hold_ff [worst_slack min fast]
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $build/reports/eco_${mode}_hold_$tag.txt
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/reports/eco_${mode}_setup_$tag.txt
  }
  return $result
}

# Nets to reroute need guides
proc check_guides {nets} {
  set unguided {}
  foreach net $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} { error "[llength $unguided] nets to reroute have no guides: [lrange $unguided 0 9]" }
}
