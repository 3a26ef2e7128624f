# ---------------------------------------------------------------------------
# setup.tcl : libraries, outline and settings of every layout stage
# ---------------------------------------------------------------------------

set design_name mcb

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir    [file dirname [file normalize [info script]]]
set root_dir    [file dirname $flow_dir]
set build_dir   [env_or FLOW_BUILD build/mcb]
set netlist     [env_or FLOW_NETLIST build/synth/mcb.v]
set sdc_file    [env_or FLOW_SDC constraints/mcb_func.sdc]
set thread_count [env_or FLOW_THREADS 8]

# Sign-off reads the flow platform's views of the kit, so the layout uses the
# same technology and cell LEFs. The two-port macro is not in the platform and
# comes from the kit's SRAM library.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef [list \
  $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]

set corner_libs [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]

set rc_script $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Standard-cell area of the synthesized netlist without macros and without the
# synthesis buffers, which the floorplan removes. The outline follows from it
# and stays fixed once the RTL is frozen.
set synth_cell_area_um2 1618200

set macro_area_um2       [expr {2 * 784.48 * 191.34 + 8 * 685.49 * 219.77}]
set target_utilization   0.62
set outline_aspect       1.5
set keepout_share        0.10
set die_area_limit_um2   7.0e6

# 30.24 um is a whole number of both track pitches (63 x 0.48, 72 x 0.42),
# so the rows, the tracks and the cell pins share one grid.
set core_margin  30.24
set site_width   0.48
set row_height   3.78

# Utilization counts cells and macros over the core less the keep-out, and
# the keep-out is a tenth of the die. With die height h and width 1.5 h:
#   (1.5 h - 2 m)(h - 2 m) - 0.15 h^2 = A / U
set needed_area [expr {($synth_cell_area_um2 + $macro_area_um2) / $target_utilization}]
set quad_a [expr {$outline_aspect - $keepout_share * $outline_aspect}]
set quad_b [expr {-2.0 * $core_margin * ($outline_aspect + 1.0)}]
set quad_c [expr {4.0 * $core_margin * $core_margin - $needed_area}]
set die_height_estimate [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]

set core_rows  [expr {int(round(($die_height_estimate - 2.0 * $core_margin) / $row_height))}]
set core_sites [expr {int(round(($outline_aspect * $die_height_estimate - 2.0 * $core_margin) / $site_width))}]

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $core_margin}]
set die_height  [expr {$core_height + 2.0 * $core_margin}]
set die_box     [list 0 0 $die_width $die_height]
set core_box    [list $core_margin $core_margin \
                      [expr {$core_margin + $core_width}] \
                      [expr {$core_margin + $core_height}]]

# ---------------------------------------------------------------------------
# Macro groups and channels
# ---------------------------------------------------------------------------

# Each pair faces its pin edges across the pair channel, and the pairs stand
# apart by group channels for the routes around obstructed macros.
set pair_channel   140.0
set group_channel   80.0
set east_strip     380.0
set macro_halo       5.0

set reorder_pairs [list \
  {u_reorder0_lo u_reorder0_hi} \
  {u_reorder1_lo u_reorder1_hi} \
  {u_reorder2_lo u_reorder2_hi} \
  {u_reorder3_lo u_reorder3_hi}]
set pktbuf_pair {u_pktbuf.u_bank0 u_pktbuf.u_bank1}

# ---------------------------------------------------------------------------
# Keep-out for the process and temperature monitor
# ---------------------------------------------------------------------------

# A square of a tenth of the die, on the north edge of the core, with its east
# side one group channel west of the reorder macros.
set keepout_side   [expr {$site_width * round(sqrt($keepout_share * $die_width * $die_height) / $site_width)}]
set keepout_layers {Metal1 Metal2 Metal3 Metal4}

# Rows stop this far from the keep-out, so that no rail or cell shape on
# Metal1 touches its obstruction.
set keepout_halo 2.0

# ---------------------------------------------------------------------------
# Pins and routing layers
# ---------------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

set signal_layer_min Metal2
set signal_layer_max Metal5
set supply_layers    {Metal1 Metal5 TopMetal1 TopMetal2}

# The platform's track pitches miss the cells' pin grid. These pitches put
# vertical tracks on every site and horizontal ones on the pin rows.
set track_pitch_x 0.48
set track_pitch_y 0.42

# Crowded Metal2 at the cell and macro pins slows detailed routing most, so
# the global router leaves more of it free than of the upper layers.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains_core 12
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# A synchronizer's first stage stays a plain flop, so that no chain passes
# through it or ends on it and only its second stage reads it.
set scan_excluded_pattern {*stage1_q*}

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

set place_density   0.62
# Clock gates come only from the RTL's wrapper, and repair picks no bus keeper
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set setup_margin    0.0
# Percent of the capacitance and slew limits kept in hand by design repair
set design_margin   15

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set shift_sdc_file [env_or FLOW_SHIFT_SDC constraints/mcb_shift.sdc]

# The kit's fanout limit of 8 holds on clock nets too, so it bounds the
# leaf clusters. Long buffer distances and strong cells keep clk_core, which
# starts at the south edge, within its insertion limit.
set cts_cluster_size    8
set cts_buffer_distance 800
set cts_max_skew        0.5
set cts_root_buffer     sg13g2_buf_16
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Limits of the specification, in ns. The skew limit holds among the
# registers without an offset, and the insertion limit counts the offsets.
set clock_insertion_limits {clk_core 3.0 clk_rx* 2.7}
set clock_skew_limit       0.6

# Each offset is the clock arrival of a group's registers after the clock
# pins of the group's macros on the same clock, at the slow corner. Words:
# value in ns, reason.
set tree_offsets [dict create \
  reorder_capture [list 0.40 "The derated 6.93 ns access of a reorder macro leaves 0.07 ns of the period to its capture register."] \
  pktbuf_capture  [list 0.30 "The derated 6.79 ns access of a packet buffer bank and its 2:1 bank select miss the period by 0.01 ns."] \
  macro_inputs    [list 0.70 "The macros need up to 0.99 ns of hold on address and data at the slow corner, against 0.32 ns from the clock of a register beside them."]]

# Offsets are built as a buffer at the group's registers on each leaf net,
# fed through a chain of the cells below. Words: cell, delay in ns at the
# slow corner as a first guess, which the chain then measures. A small
# buffer is the finest step. An offset stays clear of the insertion limit by
# the margin, which routing uses, and the tolerance bounds how far routing
# may move a built offset below its plan.
set offset_driver           sg13g2_buf_8
set offset_chain_cells      {sg13g2_buf_1 0.08 sg13g2_dlygate4sd1_1 0.19 sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd3_1 0.62}
set offset_tolerance        0.10
set offset_insertion_margin 0.15

# Hold is repaired with this much in hand at both corners and in both modes,
# because detailed routing and extraction take up to 0.07 ns from the
# shortest paths, those into the packet buffer's write-data pins. The ECO
# stage repairs the routed and extracted design, where only sign-off's own
# extraction is left to differ, so it keeps the smaller margin.
set hold_margin        0.10
set routed_hold_margin 0.05

# Repair names its hold buffers hold followed by a number, and any other
# delay cell outside the offsets counts as one too. Their area must stay
# under the specification's share of the cell area.
set hold_buffer_patterns {hold[0-9]*}
set delay_cell_pattern   sg13g2_dlygate*
set hold_share_limit     0.02

# ---------------------------------------------------------------------------
# Routing and finish
# ---------------------------------------------------------------------------

set antenna_diode        sg13g2_antennanp
set antenna_ratio_margin 10

# Decap cells break the kit's Metal1 spacing rule, so the rows get plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set rcx_rules $platform_dir/rcx_patterns.rules

set klayout_tech  $platform_dir/sg13g2.lyt
set stdcell_gds   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [list \
  $sram_dir/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $sram_dir/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds]

# ---------------------------------------------------------------------------
# Stage helpers
# ---------------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lef {
    read_lef $lef
  }

  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source $::rc_script
  set_thread_count $::thread_count
}

# Both modes, with port budgets that follow the built tree. The func mode
# keeps the corners of the libraries as its scenes, and shift gets its own.
proc read_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  set_mode shift
  dict for {corner libs} $::corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
  }
  read_sdc -mode shift $::shift_sdc_file
  set_mode func
}

# Worst setup and hold slack by path group in every scene
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    puts "$stage: scene [$scene name]"
    report_checks -path_delay max -scenes [$scene name] -format slack_only
    report_checks -path_delay min -scenes [$scene name] -format slack_only
  }
}

# Violations in the router's report. A report that has lines but no
# violation in the known form stops the stage, since it was not understood.
proc router_violations {report_file} {
  if {![file exists $report_file]} {
    error "no router report $report_file"
  }
  set count 0
  set lines 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    incr lines
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  if {$lines > 0 && $count == 0} {
    error "$report_file has $lines lines and no violation could be read from them"
  }
  return $count
}

proc write_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc find_macro {name} {
  set pattern "*${name}*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}
