# ---------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay per clock
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder and CHECK_STAGE the database under test
# (6_final by default). CHECK_SPEF_DIR may name a folder of SPEF files, one
# for each corner named CORNER_*.spef, such as sign-off's parasitics, which
# are then read in place of the router's own extraction. CHECK_CASE names a
# script from tests/cases that damages the loaded design, to show that the
# check fails on it.

set failures 0

proc fail {item text} {
  incr ::failures
  puts [format "FAIL  %-22s %s" $item $text]
}

proc pass {item text} {
  puts [format "PASS  %-22s %s" $item $text]
}

proc finish {} {
  if {$::failures > 0} {
    puts "clock_report: FAIL, $::failures items"
    exit 1
  }
  puts "clock_report: PASS"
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

set stage [env_or CHECK_STAGE 6_final]
set database $build_dir/$stage.odb
set groups_file $build_dir/3_offset_groups.tcl
foreach file [list $database $groups_file $sdc_file] {
  if {![file readable $file]} {
    fail inputs "missing $file"
    finish
  }
}
if {![info exists clock_insertion_limits] || ![info exists clock_skew_limit]} {
  fail settings "clock limits are missing from the flow settings"
  finish
}

if {[catch {
  read_libraries
  read_db $database
  source $rc_script
  set_thread_count $thread_count
  source $groups_file
} message]} {
  fail inputs "$database unreadable: $message"
  finish
}

set offset_members [dict create]
dict for {group members} $offset_groups {
  foreach name $members {
    dict set offset_members $name $group
  }
}

set case [env_or CHECK_CASE ""]
if {$case ne ""} {
  if {[catch {apply {{file} {source $file}} $case} message]} {
    fail inputs "case $case failed: $message"
    finish
  }
  puts "clock_report: design edited by $case"
}

# Routed nets are extracted unless SPEF files are given, and a placed
# design gets estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The constraints come first, since reading them drops the parasitics.
if {[catch {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set spef_dir [env_or CHECK_SPEF_DIR ""]
  if {$spef_dir ne ""} {
    foreach corner {slow fast} {
      set spef [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
      if {[llength $spef] != 1} {
        error "$spef_dir holds [llength $spef] files ${corner}_*.spef, not one"
      }
      read_spef -corner $corner [lindex $spef 0]
    }
    set parasitics "parasitics from $spef_dir"
  } elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set parasitics "extracted parasitics"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated parasitics"
  }
} message]} {
  fail timing "timing setup failed: $message"
  finish
}
puts "clock_report: $stage, $parasitics, func mode"

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers behind an offset cell must be in a group, or the skew among the
# others would hide them. The whole clock path is searched, because the ECO
# hangs copies of offset drivers under new names on the same delay chains.
set offset_above [dict create]
proc offset_cell_above {net} {
  set name [$net getName]
  if {[dict exists $::offset_above $name]} {
    return [dict get $::offset_above $name]
  }
  set found ""
  dict set ::offset_above $name $found
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    set inst [$driver getInst]
    if {[string match offset_* [$inst getName]]} {
      set found [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set found [offset_cell_above [$input getNet]]
      }
    }
  }
  dict set ::offset_above $name $found
  return $found
}

foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set full [get_full_name $pin]
  set iterm [$inst findITerm [string range $full [expr {[string last / $full] + 1}] end]]
  if {[[$inst getMaster] isBlock] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set offset_cell [offset_cell_above [$iterm getNet]]
  if {$offset_cell ne "" && ![dict exists $offset_members [$inst getName]]} {
    fail offsets "[$inst getName] is behind $offset_cell but in no offset group"
  }
}

proc insertion_limit {clock} {
  foreach {pattern limit} $::clock_insertion_limits {
    if {[string match $pattern $clock]} {
      return $limit
    }
  }
  return ""
}

# Midway between the early and the late arrival of the rising edge
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# ---------------------------------------------------------------------------
# Skew and insertion
# ---------------------------------------------------------------------------

puts [format "%-28s %-5s %9s %9s %9s %9s %8s" "" corner min mean max insertion skew]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set limit [insertion_limit $clock]
  if {$limit eq ""} {
    fail "limits/$clock" "no insertion limit for this clock"
    continue
  }
  foreach scene {slow fast} {
    set plain {}
    set all {}
    set unclocked 0
    foreach pin [all_registers -clock $clock_object -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set time [clock_arrival $pin $clock $scene]
      if {$time eq ""} {
        incr unclocked
        continue
      }
      lappend all $time
      if {![dict exists $offset_members [$inst getName]]} {
        lappend plain $time
      }
    }
    if {$unclocked > 0} {
      fail "arrival/$clock/$scene" "$unclocked register clock pins without a rising edge of $clock"
    }
    if {[llength $plain] == 0} {
      fail "arrival/$clock/$scene" "no register without an offset"
      continue
    }
    set plain [lsort -real $plain]
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {[lindex $plain end] - [lindex $plain 0]}]
    set mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
    set line [format "%-5s %9.3f %9.3f %9.3f %9.3f %8.3f  (%d registers, %d with an offset)" $scene \
      [lindex $plain 0] $mean [lindex $plain end] $insertion $skew [llength $all] [expr {[llength $all] - [llength $plain]}]]
    if {$insertion > $limit || $skew > $clock_skew_limit} {
      fail "clock/$clock" "$line, limits $limit and $clock_skew_limit ns"
    } else {
      pass "clock/$clock" $line
    }
  }
}

finish
