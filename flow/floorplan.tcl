# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-out, rows, tracks and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file
set_thread_count $thread_count

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc cell_area_um2 {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Synthesis buffers are chosen before the cells have places. Placement and
# repair buffer again from real distances, so the outline counts the cells
# without them.
set synthesized_area [cell_area_um2]
remove_buffers
set cell_area [cell_area_um2]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite

set die_area     [expr {$die_width * $die_height}]
set keepout_area [expr {$keepout_side * $keepout_side}]
set utilization  [expr {($cell_area + $macro_area_um2) / ($core_width * $core_height - $keepout_area)}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_area / 1e6}] $core_width $core_height]
puts [format "floorplan: cells %.0f um2 without synthesis buffers (%.0f with them, setting %.0f)" \
  $cell_area $synthesized_area $synth_cell_area_um2]
puts [format "floorplan: macros %.0f um2, utilization %.1f%% of the core less the keep-out" \
  $macro_area_um2 [expr {100.0 * $utilization}]]
if {$die_area > $die_area_limit_um2} {
  error "floorplan: die of [expr {$die_area / 1e6}] mm2 exceeds the 7 mm2 outline limit"
}

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------

proc snap_down {value origin pitch} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-9)}]
}

lassign $core_box core_llx core_lly core_urx core_ury
set reorder_width  685.49
set reorder_height 219.77
set pktbuf_width   784.48
set pktbuf_height  191.34

# Columns: carriers 0 and 1 east, 2 and 3 west, packet buffer under the east one
set east_x [snap_down [expr {$core_urx - $east_strip - $reorder_width}] $core_llx $site_width]
set west_x [snap_down [expr {$east_x - $group_channel - $reorder_width}] $core_llx $site_width]
set pktbuf_x [snap_down [expr {$east_x + $reorder_width - $pktbuf_width}] $core_llx $site_width]

# Pairs from the north edge down. The upper macro of a pair keeps its pins on
# its south edge, and the lower one is mirrored so that its pins face north.
proc pair_rows {top height} {
  set upper [snap_down [expr {$top - $height}] $::core_lly $::row_height]
  set lower [snap_down [expr {$upper - $::pair_channel - $height}] $::core_lly $::row_height]
  return [list $upper $lower]
}

lassign [pair_rows $core_ury $reorder_height] upper_0 lower_0
lassign [pair_rows [expr {$lower_0 - $group_channel}] $reorder_height] upper_1 lower_1
lassign [pair_rows [expr {$lower_1 - $group_channel}] $pktbuf_height] upper_p lower_p
if {$lower_p < $core_lly} {
  error "floorplan: the macro columns need [expr {$core_lly - $lower_p}] um more core height"
}

set macro_places [list \
  u_reorder0_lo    $east_x   $upper_0 R0 \
  u_reorder0_hi    $east_x   $lower_0 MX \
  u_reorder1_lo    $east_x   $upper_1 R0 \
  u_reorder1_hi    $east_x   $lower_1 MX \
  u_reorder2_lo    $west_x   $upper_0 R0 \
  u_reorder2_hi    $west_x   $lower_0 MX \
  u_reorder3_lo    $west_x   $upper_1 R0 \
  u_reorder3_hi    $west_x   $lower_1 MX \
  u_pktbuf.u_bank0 $pktbuf_x $upper_p R0 \
  u_pktbuf.u_bank1 $pktbuf_x $lower_p MX]

foreach {name x y orient} $macro_places {
  set macro [find_macro $name]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set keepout_urx [snap_down [expr {$west_x - $group_channel}] $core_llx $site_width]
set keepout_llx [snap_down [expr {$keepout_urx - $keepout_side}] $core_llx $site_width]
set keepout_ury $core_ury
set keepout_lly [snap_down [expr {$keepout_ury - $keepout_side}] $core_lly $row_height]
if {$keepout_llx < $core_llx + 100.0} {
  error "floorplan: no room for the egress logic west of the keep-out"
}

set keepout_dbu [lmap value [list $keepout_llx $keepout_lly $keepout_urx $keepout_ury] {
  expr {int(round($value * $dbu))}
}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_dbu
}
puts [format "floorplan: keep-out (%.2f %.2f) (%.2f %.2f), %.1f%% of the die" \
  $keepout_llx $keepout_lly $keepout_urx $keepout_ury \
  [expr {100.0 * ($keepout_urx - $keepout_llx) * ($keepout_ury - $keepout_lly) / $die_area}]]

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows under the keep-out and its halo are split at its sides, so that
# neither cells nor Metal1 rails reach it.
set halo_dbu [expr {int(round($keepout_halo * $dbu))}]
lassign $keepout_dbu cut_llx cut_lly cut_urx cut_ury
set cut_llx [expr {$cut_llx - $halo_dbu}]
set cut_lly [expr {$cut_lly - $halo_dbu}]
set cut_urx [expr {$cut_urx + $halo_dbu}]
set site_dbu [expr {int(round($site_width * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_lly || [$box yMin] >= $cut_ury || [$box xMax] <= $cut_llx || [$box xMin] >= $cut_urx} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_llx - $row_x) / $site_dbu}]
  set row_east_x [expr {$row_x + $site_dbu * (($cut_urx - $row_x + $site_dbu - 1) / $site_dbu)}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_sites [expr {($row_end - $row_east_x) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $row_east_x $row_y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Soft blockages over the group channels keep them for routes and buffers.
set channel_boxes [list \
  [list $east_x [expr {$upper_1 + $reorder_height}] [expr {$east_x + $reorder_width}] $lower_0] \
  [list $west_x [expr {$upper_1 + $reorder_height}] [expr {$west_x + $reorder_width}] $lower_0] \
  [list [expr {$west_x + $reorder_width}] $lower_1 $east_x $core_ury] \
  [list $pktbuf_x [expr {$upper_p + $pktbuf_height}] [expr {$pktbuf_x + $pktbuf_width}] $lower_1]]
foreach channel $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $channel { expr {int(round($value * $dbu))} }]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "floorplan: no port matches $patterns"
  }
  return $names
}

set die_middle_y [expr {$die_height / 2.0}]
set pin_margin   40.0

# Switch side, west: ingress in the south half, egress in the north half
set_io_pin_constraint -region left:${pin_margin}-${die_middle_y} \
  -pin_names [port_names {s_axis_*}]
set_io_pin_constraint -region left:${die_middle_y}-[expr {$die_height - $pin_margin}] \
  -pin_names [port_names {m_axis_*}]

# Carrier side, east: one band a carrier from the north, beside its receiver.
# Each band stops 5 um short of its neighbour, because the pin placer rounds
# to its track grid and could otherwise put an edge pin in the next band.
set band_height [expr {$die_height / 4.0}]
set band_gap    5.0
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set band_top    [expr {min($die_height - $pin_margin, $die_height - $carrier * $band_height - $band_gap)}]
  set band_bottom [expr {max($pin_margin, $die_height - ($carrier + 1) * $band_height + $band_gap)}]
  set_io_pin_constraint -region right:${band_bottom}-${band_top} \
    -pin_names [port_names [list mod${carrier}_* dem${carrier}_* clk_rx${carrier} rst_rx${carrier}_n]]
}

# Core clock, core reset and test ports, south, under the core logic
set_io_pin_constraint -region bottom:[expr {$keepout_llx}]-[expr {$pktbuf_x}] \
  -pin_names [port_names {clk_core rst_core_n scan_* test_mode mbist_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_margin -min_distance 4

write_stage 1_floorplan
