# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_route
read_modes
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -for_timing -ext_model_file $rcx_rules

# ---------------------------------------------------------------------------
# Worst slack
# ---------------------------------------------------------------------------

# Worst setup or hold slack over every scene of both modes
proc worst_slack {side} {
  set worst 1e9
  foreach scene [sta::scenes] {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes [$scene name] -format slack_only
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S.*\S)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  if {$worst == 1e9} {
    error "eco: no $side slack could be read"
  }
  return $worst
}

# Slew, capacitance and fanout limits broken over all scenes
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

set setup_before [worst_slack max]
set hold_before  [worst_slack min]
set limits_before [limit_violations]
puts [format "eco: routed worst setup %.3f ns, hold %.3f ns, %d limit violations" $setup_before $hold_before $limits_before]

if {$setup_before >= $setup_margin && $hold_before >= $routed_hold_margin && $limits_before == 0} {
  puts "eco: margins met, the routed database is kept as it is"
  write_stage 6_1_eco
  write_verilog -remove_cells $fill_cells $build_dir/6_1_eco.v
  exit
}

# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires, so that the router builds it again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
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
puts "eco: [dict size $touched] nets touched, $unwired of them lose their wires"

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $build_dir/6_1_congestion.rpt
set drc_report $build_dir/6_1_eco_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 6_1_eco
write_verilog -remove_cells $fill_cells $build_dir/6_1_eco.v

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas
set violations [router_violations $drc_report]
puts "eco: $violations router violations left"

extract_parasitics -for_timing -ext_model_file $rcx_rules
puts [format "eco: worst setup %.3f ns, hold %.3f ns, %d limit violations, before %.3f, %.3f and %d" \
  [worst_slack max] [worst_slack min] [limit_violations] $setup_before $hold_before $limits_before]
report_scenes eco
report_design_area

if {$violations > 0} {
  error "eco: $violations router violations, see $drc_report"
}
