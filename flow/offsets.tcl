# ---------------------------------------------------------------------------
# offsets.tcl : planned clock offsets as ideal latencies
# ---------------------------------------------------------------------------

# Placement and repair see the late clocks that the tree will later build on
# these registers. Sign-off reads only the constraints and the built tree.

# ---------------------------------------------------------------------------
# Planned values
# ---------------------------------------------------------------------------

# Each group is planned at the offset that the tree builds for it, from
# tree_offsets in setup.tcl, which gives the value and its reason.

# A register counts as at the pins when at most this many logic cells lie
# between it and the macro. Synthesis folds a capture register's enable into
# the 2:1 select, which takes up to three cells. Buffers and inverters do not
# count, so that repair buffering leaves the groups alone.
set capture_depth 3
set input_depth   2

# ---------------------------------------------------------------------------
# Registers at the macro pins
# ---------------------------------------------------------------------------

proc offset_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc offset_is_repeater {inst} {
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

proc offset_macro_nets {macro patterns} {
  set nets {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $pin] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getNet] 0]
      }
    }
  }
  return $nets
}

# Registers that capture the macro outputs, walking forward
proc offset_capture_registers {macro patterns depth} {
  set found {}
  set queue [offset_macro_nets $macro $patterns]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[offset_is_flop $inst]} {
        lappend found [$inst getName]
        continue
      }
      set next [expr {[offset_is_repeater $inst] ? $level : $level + 1}]
      if {$next > $depth} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Registers that drive the macro inputs, walking backward
proc offset_input_registers {macro patterns depth} {
  set found {}
  set queue [offset_macro_nets $macro $patterns]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[offset_is_flop $inst]} {
      lappend found [$inst getName]
      continue
    }
    set next [expr {[offset_is_repeater $inst] ? $level : $level + 1}]
    if {$next > $depth} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] $next]
      }
    }
  }
  return [lsort -unique $found]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set macro_input_pins {*_ADDR* *_DIN* *_MEN *_WEN *_REN}
set offset_groups [dict create]

foreach pair $reorder_pairs {
  set carrier [string index [lindex $pair 0] end-3]
  set capture {}
  set inputs {}
  foreach name $pair {
    set macro [find_macro $name]
    lappend capture {*}[offset_capture_registers $macro {B_DOUT*} $capture_depth]
    lappend inputs {*}[offset_input_registers $macro $macro_input_pins $input_depth]
  }
  dict set offset_groups reorder${carrier}_capture [lsort -unique $capture]
  dict set offset_groups reorder${carrier}_inputs  [lsort -unique $inputs]
}

set capture {}
set inputs {}
foreach name $pktbuf_pair {
  set macro [find_macro $name]
  lappend capture {*}[offset_capture_registers $macro {A_DOUT*} $capture_depth]
  lappend inputs {*}[offset_input_registers $macro $macro_input_pins $input_depth]
}
dict set offset_groups pktbuf_capture [lsort -unique $capture]
dict set offset_groups pktbuf_inputs  [lsort -unique $inputs]

# ---------------------------------------------------------------------------
# Ideal latencies
# ---------------------------------------------------------------------------

set offset_seen {}
dict for {group members} $offset_groups {
  if {[llength $members] == 0} {
    error "offsets: group $group has no register"
  }
  switch -glob $group {
    *_capture { set kind [expr {[string match pktbuf* $group] ? "pktbuf_capture" : "reorder_capture"}] }
    *_inputs  { set kind macro_inputs }
  }
  set value [lindex [dict get $tree_offsets $kind] 0]
  set pins {}
  foreach name $members {
    if {[dict exists $offset_seen $name]} {
      error "offsets: $name is in both [dict get $offset_seen $name] and $group"
    }
    dict set offset_seen $name $group
    lappend pins [get_pins $name/CLK]
  }
  set_clock_latency $value $pins
  puts [format "offsets: %-18s %+.2f ns on %4d registers" $group $value [llength $members]]
}
