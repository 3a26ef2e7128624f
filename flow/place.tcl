# ---------------------------------------------------------------------------
# place.tcl : placement, scan stitching and placement repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

read_stage 2_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join $flow_dir offsets.tcl]

# The groups are kept as found here, before repair reshapes the logic at the
# macro pins, so that the tree builds its offsets on the same registers.
set groups_file [open $build_dir/3_offset_groups.tcl w]
puts $groups_file [list set offset_groups $offset_groups]
close $groups_file

# ---------------------------------------------------------------------------
# First global placement
# ---------------------------------------------------------------------------

# Only the flop locations are wanted here, for the chain order.
global_placement -density $place_density
write_stage 3_1_global

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

scan_stitch $offset_groups

# ---------------------------------------------------------------------------
# Timing-driven global placement
# ---------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
write_stage 3_2_timing_driven

# ---------------------------------------------------------------------------
# Port buffers and design repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Timing repair after the tree removed the buffer of rst_rx0_n and hung the
# port straight onto the synchronizer, so each net from a port to its lone
# port buffer is kept from here on. Ports without a buffer (the clocks, and
# scan_en and test_mode under case analysis) stay free, because their nets
# still need a tree.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match sg13g2_buf_* [$master getName]]} {
    $net setDoNotTouch 1
  }
}

# Placement parasitics read low against the routed ones (a 0.34 pF net that
# was 0.30 pF here), so the limits keep a margin.
repair_design -cap_margin $design_margin -slew_margin $design_margin
write_stage 3_3_repair_design

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
write_stage 3_4_repair_timing

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 3_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
puts "place: slow corner, ideal clocks with planned offsets, placement parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 3
