# ---------------------------------------------------------------------------
# route.tcl : incremental routing of the BIST ECO and filler
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_stage 7_4_repair
read_modes
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
source [file join [file dirname [info script]] guard.tcl]

# The 1.0 wires are extracted as they stand, for the choice of sensitive nets.
extract_parasitics -for_timing -ext_model_file $rcx_rules
set sensitive [guard_nets]

# The 1.0 wires are already in place, so the capacity that the adjustments
# keep back for a full route shows as overflow around every new net, and the
# router then moves 1.0 nets out of its way. The ECO routes with none.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer [env_or BIST_ROUTE_ADJUSTMENT 0]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# Every net with a pin on a new cell or on a macro's BIST pin is routed
# anew. Turned tie cells are reached through their macro pins.
set touched {}
foreach inst [$block getInsts] {
  set bist_macro [[$inst getMaster] isBlock]
  if {!$bist_macro && ![string match u_mbist.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {$bist_macro && ![string match *_BIST_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "bist_route: [dict size $touched] nets touched, $unwired of them lose their wires"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set guards [guard_place $sensitive]
global_route -end_incremental -congestion_report_file $build_dir/7_5_congestion.rpt
set drc_report $build_dir/7_5_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
guard_release $guards

# Antenna diodes that routing added join the unit under its prefix.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "u_mbist.[$inst getName]"
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# A netlist reader refuses a cell and a net of one name.
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "bist_route: cell and net both named [$inst getName]"
    incr clashes
  }
}
if {$clashes > 0} {
  error "bist_route: $clashes names are both a cell and a net"
}

write_stage 7_5_route

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas
set violations [router_violations $drc_report]
puts "bist_route: $violations router violations left"
if {$violations > 0} {
  error "bist_route: $violations router violations, see $drc_report"
}
