# ---------------------------------------------------------------------------
# eco_offset_groups.tcl : offset groups of the ECO database
# ---------------------------------------------------------------------------

# FLOW_BUILD names the ECO's layout folder and CHECK_STAGE its database
# (6_final by default). BIST_BASE_GROUPS names the 1.0 group list, as the
# ECO's placement reads it. CHECK_CASE names a script from tests/cases that
# damages the loaded design, and the list then goes to a file of its own.

set failures 0

proc fail {item text} {
  incr ::failures
  puts [format "FAIL  %-10s %s" $item $text]
}

proc stop {item text} {
  fail $item $text
  puts "eco_offset_groups: FAIL, $::failures items"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  stop settings "flow settings unreadable: $message"
}
foreach name {reorder_pairs pktbuf_pair} {
  if {![info exists $name]} {
    stop settings "setting $name is missing"
  }
}

set stage [env_or CHECK_STAGE 6_final]
set database $build_dir/$stage.odb
set base_file [env_or BIST_BASE_GROUPS build/mcb/3_offset_groups.tcl]
set case [env_or CHECK_CASE ""]
set output [expr {$case eq "" ? "$build_dir/3_offset_groups.tcl" : "$build_dir/3_offset_groups_case.tcl"}]
file delete -force $output
foreach file [list $database $base_file] {
  if {![file readable $file]} {
    stop inputs "missing $file"
  }
}

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lef {
    read_lef $lef
  }
  read_db $database
} message]} {
  stop inputs "$database unreadable: $message"
}
if {[catch {
  source $base_file
  dict size $offset_groups
} message]} {
  stop inputs "$base_file unreadable: $message"
}

if {$case ne ""} {
  if {[catch {apply {{file} {source $file}} $case} message]} {
    stop inputs "case $case failed: $message"
  }
  puts "eco_offset_groups: design edited by $case"
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# 1.0 members
# ---------------------------------------------------------------------------

# Every 1.0 member must still be a register of the ECO database, since the
# clock tree built its offset on that register.
set missing 0
dict for {group members} $offset_groups {
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      incr missing
      if {$missing <= 10} {
        fail members "$name of $group is not a register of $database"
      }
    }
  }
}
if {$missing > 10} {
  fail members "[expr {$missing - 10}] more members of the 1.0 groups are missing"
}

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

# Group of the macro input pins of one macro
proc macro_group {macro} {
  set name [$macro getName]
  foreach pair $::reorder_pairs {
    foreach macro_name $pair {
      if {[string match *${macro_name}* $name]} {
        return reorder[string index $macro_name end-3]_inputs
      }
    }
  }
  foreach macro_name $::pktbuf_pair {
    if {[string match *${macro_name}* $name]} {
      return pktbuf_inputs
    }
  }
  return ""
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Macro input pins that a net reaches, directly or through the buffers that
# repair put on it after placement. Words: macro name/pin, group or "".
set input_pins {*_ADDR* *_DIN* *_MEN *_WEN *_REN}
proc macro_inputs_reached {net} {
  set reached {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        set pin [[$load getMTerm] getName]
        foreach pattern $::input_pins {
          if {[string match $pattern $pin]} {
            lappend reached [list [$inst getName]/$pin [macro_group $inst]]
            break
          }
        }
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# A read register joins the packet buffer's capture group, a register that
# drives macro input pins joins the input group of that macro, and any other
# new register is plain. A register that fits two groups is a fault.
proc register_group {inst} {
  set name [$inst getName]
  set groups {}
  if {[string match *.g_capture.read_q* $name]} {
    lappend groups pktbuf_capture
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return [list "" "no net on its Q pin"]
  }
  foreach item [macro_inputs_reached [$output getNet]] {
    lassign $item pin group
    if {$group eq ""} {
      return [list "" "it drives $pin, a macro of no offset group"]
    }
    lappend groups $group
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] > 1} {
    return [list "" "it fits [join $groups " and "]"]
  }
  if {[llength $groups] == 0} {
    return [list plain ""]
  }
  return [list [lindex $groups 0] ""]
}

set added [dict create]
set plain 0
set new_count 0
set unclassified 0
foreach inst [$block getInsts] {
  if {![string match u_mbist.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  incr new_count
  lassign [register_group $inst] group reason
  if {$group eq ""} {
    incr unclassified
    fail classify "[$inst getName] has no group: $reason"
  } elseif {$group eq "plain"} {
    incr plain
  } elseif {![dict exists $offset_groups $group]} {
    fail classify "[$inst getName] joins $group, which the 1.0 list does not hold"
  } else {
    dict lappend added $group [$inst getName]
  }
}
if {$new_count == 0} {
  fail classify "$database holds no new register under u_mbist"
}

# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------

puts [format "eco_offset_groups: %-18s %6s %6s %6s" group 1.0 new total]
set groups [dict create]
dict for {group members} $offset_groups {
  set new_members {}
  if {[dict exists $added $group]} {
    set new_members [dict get $added $group]
  }
  dict set groups $group [lsort -unique [concat $members $new_members]]
  puts [format "eco_offset_groups: %-18s %6d %6d %6d" $group [llength $members] \
    [llength $new_members] [llength [dict get $groups $group]]]
}
puts [format "eco_offset_groups: %-18s %6s %6d" plain "" $plain]
puts "eco_offset_groups: $new_count new registers, $unclassified unclassified"

if {$failures > 0} {
  puts "eco_offset_groups: FAIL, $failures items, $output not written"
  exit 1
}
if {[catch {
  set file [open $output w]
  puts $file "# Generated by scripts/eco_offset_groups.tcl from $database and $base_file"
  puts $file [list set offset_groups $groups]
  close $file
} message]} {
  stop output "$output not written: $message"
}
puts "eco_offset_groups: PASS, $output written"
exit 0
