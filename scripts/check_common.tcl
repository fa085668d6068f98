# Verdict bookkeeping shared by the physical checks
set check_failures 0

proc check_result {item passed detail} {
  global check_failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr check_failures
  }
}

proc check_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_result input 0 "$variable is not set"
    check_finish
  }
  return $::env($variable)
}

proc check_file {variable} {
  set path [check_input $variable]
  if {![file isfile $path] || [file size $path] == 0} {
    check_result input 0 "$path is missing or empty"
    check_finish
  }
  return $path
}

proc check_finish {} {
  global check_failures
  if {$check_failures} {
    puts "$check_failures failed"
    exit 1
  }
  puts "all passed"
  exit 0
}

# Clock trace
# Walks from a clock net back to the port that drives it and returns {root gates inversions}.
# Buffers and inverters pass, an ICG adds one gate. The AO22 test clock mux passes on A1 (axi_clk),
# the leg that functional mode uses, because func.sdc cuts the B1 arc. Any other driver is an error.
proc clock_source {net} {
  global clock_memo
  if {$net eq "NULL"} {
    error "unconnected clock pin"
  }
  set id [$net getId]
  if {[info exists clock_memo($id)]} {
    return $clock_memo($id)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0 0]
    }
  }
  if {$result eq {}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_source [[$inst findITerm CLK] getNet]] root gates inversions
      set result [list $root [expr {$gates + 1}] $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      lassign [clock_source [[$inst findITerm A] getNet]] root gates inversions
      set result [list $root $gates [expr {$inversions + 1}]]
    } elseif {[string match AO22* $master]} {
      set result [clock_source [[$inst findITerm A1] getNet]]
    } else {
      error "[$inst getName] ($master) drives clock net [$net getName]"
    }
  }
  set clock_memo($id) $result
  return $result
}
