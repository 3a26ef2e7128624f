# ---------------------------------------------------------------------------
# cts.tcl : clock trees, scheduled offsets and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_place
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $build_dir/3_offset_groups.tcl

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers
set_propagated_clock [all_clocks]

# A clock port that still drives more pins than a leaf cluster got no tree.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name $clock]]
  set loads [llength [[$port getNet] getITerms]]
  if {$loads > $cts_cluster_size} {
    error "cts: [get_name $clock] drives $loads pins from its port, so it has no tree"
  }
}

estimate_parasitics -placement
write_stage 4_1_tree

# ---------------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, which
# leaves out the derates. Words: clock name and time.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "cts: no rising clock edge reaches [get_full_name $pin]"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc register_clock_pins {inst_name} {
  set pins [get_pins -of_objects [get_cells $inst_name] -filter "is_register_clock == 1"]
  if {[llength $pins] == 0} {
    error "cts: $inst_name has no register clock pin"
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Offset groups
# ---------------------------------------------------------------------------

proc offset_kind {group} {
  if {[string match *_inputs $group]} {
    return macro_inputs
  }
  if {[string match pktbuf* $group]} {
    return pktbuf_capture
  }
  return reorder_capture
}

proc offset_macros {group} {
  if {[string match pktbuf* $group]} {
    return $::pktbuf_pair
  }
  foreach pair $::reorder_pairs {
    set carrier [string index [lindex $pair 0] end-3]
    if {[string match reorder${carrier}_* $group]} {
      return $pair
    }
  }
  error "cts: offset group $group has no macros"
}

# The latest macro clock pin of each clock, which binds both the capture
# setup and the input hold.
proc macro_reference {group scene} {
  set reference [dict create]
  foreach name [offset_macros $group] {
    set macro [find_macro $name]
    foreach pin [register_clock_pins [$macro getName]] {
      lassign [clock_arrival $pin $scene] clock time
      if {![dict exists $reference $clock] || $time > [dict get $reference $clock]} {
        dict set reference $clock $time
      }
    }
  }
  return $reference
}

proc insertion_limit {clock} {
  foreach {pattern limit} $::clock_insertion_limits {
    if {[string match $pattern $clock]} {
      return $limit
    }
  }
  error "cts: no insertion limit for $clock"
}

# One subset a group and leaf net. Words: group, clock, target, member pins.
set subsets {}
dict for {group members} $offset_groups {
  lassign [dict get $tree_offsets [offset_kind $group]] value reason
  set reference [macro_reference $group slow]
  set by_net [dict create]
  foreach name $members {
    set pin [register_clock_pins $name]
    set net [get_name [get_nets -of_objects $pin]]
    dict lappend by_net $net $pin
  }
  dict for {net pins} $by_net {
    lassign [clock_arrival [lindex $pins 0] slow] clock time
    if {![dict exists $reference $clock]} {
      error "cts: $group has registers on $clock but no macro clock pin on it"
    }
    set target [expr {[dict get $reference $clock] + $value}]
    set ceiling [expr {[insertion_limit $clock] - $offset_insertion_margin}]
    if {$target > $ceiling} {
      puts [format "cts: %s on %s held at %.3f ns, below the insertion limit" $group $net $ceiling]
      set target $ceiling
    }
    lappend subsets [list $group $clock $target $pins]
  }
}

# ---------------------------------------------------------------------------
# Offset delays
# ---------------------------------------------------------------------------

# The earliest register of a subset sets its delay, so that every register
# reaches its offset.
proc earliest_arrival {pins} {
  set times {}
  foreach pin $pins {
    lappend times [lindex [clock_arrival $pin slow] 1]
  }
  return [tcl::mathfunc::min {*}$times]
}

proc member_location {pins} {
  set x 0.0
  set y 0.0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / $dbu}]
    set y [expr {$y + double($inst_y) / $dbu}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Delay of each chain cell at the slow corner, refined from each cell placed
set cell_delay [dict create {*}$offset_chain_cells]

proc pick_delay_cell {needed} {
  set best ""
  set best_error 1e9
  dict for {cell delay} $::cell_delay {
    set error [expr {abs($needed - $delay)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  return $best
}

# The first round puts a driver at the registers of each subset that is
# early, and every later round adds the chain cell ahead of it that brings
# the subset nearest its target.
set chains [dict create]
set offset_cells 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  set index 0
  foreach subset $subsets {
    lassign $subset group clock target pins
    set needed [expr {$target - [earliest_arrival $pins]}]
    if {$needed <= 0.0} {
      incr index
      continue
    }
    set location [member_location $pins]
    if {![dict exists $chains $index]} {
      set driver [insert_buffer -buffer_cell $offset_driver -load_pins $pins -location $location \
        -buffer_name offset_${group}_driver -net_name offset_${group}_net]
      dict set chains $index [list [get_full_name $driver] {}]
    } else {
      lassign [dict get $chains $index] head cells
      if {[llength $cells] > 0} {
        lassign [lindex $cells end] last_cell last_master last_before
        set measured [expr {$last_before - $needed}]
        dict set ::cell_delay $last_master [expr {0.5 * ([dict get $::cell_delay $last_master] + $measured)}]
      }
      set master [pick_delay_cell $needed]
      if {abs($needed - [dict get $::cell_delay $master]) >= $needed} {
        incr index
        continue
      }
      set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $head/A] -location $location \
        -buffer_name offset_${group}_delay -net_name offset_${group}_net]
      lappend cells [list [get_full_name $cell] $master $needed]
      dict set chains $index [list [get_full_name $cell] $cells]
    }
    incr added
    incr offset_cells
    incr index
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
if {$added > 0} {
  error "cts: offsets still short after $round rounds"
}

# ---------------------------------------------------------------------------
# Offset report
# ---------------------------------------------------------------------------

proc report_offsets {} {
  dict for {group members} $::offset_groups {
    set reference [macro_reference $group slow]
    set times {}
    foreach name $members {
      lassign [clock_arrival [register_clock_pins $name] slow] clock time
      lappend times [expr {$time - [dict get $reference $clock]}]
    }
    set times [lsort -real $times]
    lassign [dict get $::tree_offsets [offset_kind $group]] value reason
    puts [format "cts: %-18s %4d registers, planned %+.2f ns, built %+.3f to %+.3f ns after the macros" \
      $group [llength $members] $value [lindex $times 0] [lindex $times end]]
  }
}

puts "cts: $offset_cells cells build the offsets"
report_offsets

detailed_placement
estimate_parasitics -placement
write_stage 4_2_offsets

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# Port budgets count from the built tree, so both modes are read again.
read_modes

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage 4_cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_design_area
puts "cts: propagated clocks, placement parasitics"
report_offsets
report_scenes cts
foreach mode {func shift} {
  set_mode $mode
  puts "cts: mode $mode"
  report_tns -max -digits 3
  report_tns -min -digits 3
}
set_mode func
report_clock_skew -digits 3
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
