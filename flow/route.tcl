# ---------------------------------------------------------------------------
# route.tcl : global route, antennas, fill and detailed route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_cts
read_modes
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# An overflowed global route leaves shorts that detailed routing cannot
# clear, so the stage stops before it.
set congestion_report $build_dir/5_1_congestion.rpt
if {[catch {
  global_route -guide_file $build_dir/5_1_route.guide \
    -congestion_report_file $congestion_report -verbose
} message]} {
  error "route: global routing overflows and detailed routing is not started ($message); see $congestion_report"
}
write_stage 5_1_global_route

estimate_parasitics -global_routing
puts "route: global routes, estimated parasitics"
report_scenes route

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so that the router works around
# its Metal1 shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set drc_report $build_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1

write_stage 5_route
write_verilog -remove_cells $fill_cells $build_dir/5_route.v

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas
set violations [router_violations $drc_report]
puts "route: $violations router violations left"

extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
puts "route: routed, extracted parasitics"
report_scenes route
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$violations > 0} {
  error "route: $violations router violations, see $drc_report"
}
