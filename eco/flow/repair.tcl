# ---------------------------------------------------------------------------
# repair.tcl : timing repair of the BIST paths, 1.0 kept from repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_stage 7_3_scan
read_modes
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}

set block [ord::get_db_block]

# Every 1.0 cell and net is kept from repair. The ECO's own nets carry the
# unit's prefix or a new port's name.
proc new_net {name} {
  return [expr {[string match u_mbist.* $name] || [string match mbist_* $name]}]
}

# 1.0 cells are also locked, since repair's own legalization moves
# neighbours of the cells that it adds.
set before {}
set status {}
set held_cells 0
set held_nets 0
set before_master {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  if {![string match u_mbist.* [$inst getName]]} {
    $inst setDoNotTouch 1
    if {![[$inst getMaster] isBlock]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![new_net [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "bist_repair: $held_cells cells and $held_nets nets of 1.0 kept from repair"

# The new ports keep the buffers that insertion gave them. Repair had
# removed every one, which left mbist_start driving logic straight from its
# port, against the rule that each port has a buffer. The read buffers keep
# their size too: each is a load on a 1.0 net (a bank's A_DOUT pin or a
# capture register's output), and repair had sized them up to sg13g2_buf_16,
# whose input, with the wire to it, slowed the 1.0 packet buffer read to its
# capture register to -0.50 ns in the first held-routing build (run R26).
# Repair buffers their outputs instead.
foreach inst [$block getInsts] {
  if {[string match u_mbist.port_buffer_* [$inst getName]] || [string match u_mbist.read_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The new cells have no wires yet, so every net is estimated from placement.
# The setup margin of the BIST paths is the plan's 0.40 ns.
set bist_setup_margin 0.40
# Repair places its cells itself: the spans where the held 1.0 wiring would
# shut a new cell's pins in are blocked from here to the legalizer's end.
source [file join [file dirname [info script]] sites.tcl]
set shut_blockages [sites_block_shut]
# The new registers are locked as well: repair's legalization shifted them
# by a few sites to make room for its buffers, onto shut spans, from which
# the nearest clear site lay up to 280 um away.
set register_status {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set register_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -setup -setup_margin $bist_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that repair added join the unit under its prefix.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "u_mbist.repair_[$inst getName]"
    incr added
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![new_net [$net getName]] && ![$net isDoNotTouch]} {
    $net rename "u_mbist.repair_[$net getName]"
  }
}

# The legalizer keeps off the spans where the held 1.0 wiring would shut a
# new cell's pins in (sites.tcl), and a cell that it still puts on one moves
# to the nearest clear site. New cells that repair left as they were are
# locked too: shifted by a few sites to make room, a register placed clear
# of the held wiring lands on a shut span, from which the nearest clear
# site lay up to 280 um away.
set new_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_mbist.* $name] && [dict exists $before_master $name]
      && [dict get $before_master $name] eq [[$inst getMaster] getName]} {
    dict set new_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} [dict merge $new_status $register_status] {
  [$block findInst $name] setPlacementStatus $value
}
sites_unblock $shut_blockages
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
proc is_new_cell {inst} {
  return [string match u_mbist.* [$inst getName]]
}
sites_clear_new is_new_cell
check_placement -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![new_net [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set bist_pins {}
foreach inst [get_cells u_mbist.*] {
  lappend bist_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
}
puts "bist_repair: $added cells added by repair"
foreach scene [sta::scenes] {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes [$scene name] -through $bist_pins -format end -group_path_count 1
    }
    set slack ""
    foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)} $text] {
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    puts [format "bist_repair: %-12s %s worst slack through BIST cells %s ns" [$scene name] $side $slack]
  }
}

write_stage 7_4_repair
