# ---------------------------------------------------------------------------
# check_route.tcl : gates of the routed design for CI
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder. The check reads its 5_route.odb and
# 5_route.spef. CHECK_CASE names a script from tests/cases that damages the
# loaded design or its constraints, to show that the check fails on it.

set failures 0
set results {}

proc result {status item text} {
  global failures results
  if {$status eq "FAIL"} {
    incr failures
  }
  lappend results [format "%-4s  %-12s %s" $status $item $text]
}

proc pass {item text} { result PASS $item $text }
proc fail {item text} { result FAIL $item $text }

proc finish {} {
  global failures results
  foreach line $results {
    puts $line
  }
  if {$failures > 0} {
    puts "check_route: FAIL, $failures of [llength $results] items"
    exit 1
  }
  puts "check_route: PASS, [llength $results] items"
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  fail settings "flow settings unreadable: $message"
  finish
}

set routed_db   [file join $build_dir 5_route.odb]
set routed_spef [file join $build_dir 5_route.spef]
set drc_report  [file join $build_dir 5_route_drc.rpt]
set pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
foreach input [list $routed_db $routed_spef $drc_report $pending_file] {
  if {![file exists $input]} {
    fail inputs "$input is missing"
    finish
  }
}

read_libraries
read_db $routed_db
set_thread_count $thread_count

# Both modes are read while the console is captured, so that every
# constraint that matches nothing can be counted afterwards. The damaged
# case runs inside the capture too.
sta::redirect_string_begin
set read_error ""
if {[catch {
  read_modes
  if {[env_or CHECK_CASE ""] ne ""} {
    source $env(CHECK_CASE)
  }
} message]} {
  set read_error $message
}
set console [sta::redirect_string_end]
puts $console
if {$read_error ne ""} {
  fail constraints "constraints or case unreadable: $read_error"
  finish
}
read_spef $routed_spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set unmatched {}
foreach line [split $console "\n"] {
  if {[regexp {not found} $line]} {
    lappend unmatched [string trim $line]
  }
}
if {[llength $unmatched] > 0} {
  fail constraints "[llength $unmatched] constraints match nothing: [lindex $unmatched 0]"
} else {
  pass constraints "every constraint matches an object"
}

foreach mode {func shift} {
  set_mode $mode
  set report_file [file join $build_dir check_setup_${mode}[file rootname [file tail [env_or CHECK_CASE ""]]].rpt]
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose > $report_file
  set report [open $report_file]
  set warnings {}
  while {[gets $report line] >= 0} {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      lappend warnings $text
    }
  }
  close $report
  if {[llength $warnings] > 0} {
    fail endpoints "$mode: [join $warnings {; }] (see $report_file)"
  } else {
    pass endpoints "$mode: every endpoint is constrained and clocked"
  }
}
set_mode func

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# Negative slack passes only where signoff/pending lists a slack row.
set pending_rows {}
set pending [open $pending_file]
while {[gets $pending line] >= 0} {
  if {[regexp {^(mcb:slack\S*)} $line -> key]} {
    lappend pending_rows $key
  }
}
close $pending

foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {side flag} {setup -max hold -min} {
    set slack [worst_slack $flag -scene $name]
    if {![string is double -strict $slack]} {
      fail slack "$name $side: slack could not be read ($slack)"
    } elseif {$slack >= 0.0} {
      pass slack [format "%s %s: worst slack %+.3f ns" $name $side $slack]
    } elseif {[llength $pending_rows] > 0} {
      pass slack [format "%s %s: worst slack %+.3f ns, listed as %s" $name $side $slack [join $pending_rows ,]]
    } else {
      fail slack [format "%s %s: worst slack %+.3f ns, not listed in signoff/pending" $name $side $slack]
    }
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
if {[llength $macros] != 10} {
  lappend macro_faults "[llength $macros] macros, 10 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend macro_faults "[$inst getName] is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macro_faults] > 0} {
  fail macros "[llength $macro_faults] faults: [lindex $macro_faults 0]"
} else {
  pass macros "[llength $macros] macros fixed inside the die, upright or mirrored, apart"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend open_supply "net $name has no grid"
  }
}
if {[llength $open_supply] > 0} {
  fail supply "[llength $open_supply] supply pins or nets unconnected: [lindex $open_supply 0]"
} else {
  pass supply "every supply pin is on the grid's nets"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted] > 0} {
  fail routing "[llength $unrouted] nets without wires: [lindex $unrouted 0]"
} else {
  pass routing "$routed signal nets routed"
}

if {[catch {router_violations $drc_report} violations]} {
  fail router "router report unreadable: $violations"
} elseif {$violations > 0} {
  fail router "$violations router violations in $drc_report"
} else {
  pass router "no router violation"
}

finish
