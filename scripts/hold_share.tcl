# ---------------------------------------------------------------------------
# hold_share.tcl : hold-buffer share of the standard-cell area
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder and CHECK_STAGE the database under test
# (6_final by default). CHECK_CASE names a script from tests/cases that
# damages the loaded design, to show that the check fails on it.

proc finish {status text} {
  puts "hold_share: $status, $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  finish FAIL "flow settings unreadable: $message"
}
foreach name {hold_share_limit hold_buffer_patterns delay_cell_pattern fill_cells} {
  if {![info exists $name]} {
    finish FAIL "setting $name is missing"
  }
}

set stage [env_or CHECK_STAGE 6_final]
set database $build_dir/$stage.odb
if {![file readable $database]} {
  finish FAIL "missing $database"
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lef {
    read_lef $lef
  }
  read_db $database
} message]} {
  finish FAIL "$database unreadable: $message"
}

set case [env_or CHECK_CASE ""]
if {$case ne ""} {
  if {[catch {apply {{file} {source $file}} $case} message]} {
    finish FAIL "case $case failed: $message"
  }
  puts "hold_share: design edited by $case"
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Hold buffers are the cells that hold repair names, and every delay cell
# that builds no clock offset. The ECO's repair puts the unit's prefix before
# the names of the cells that it adds, so its hold buffers carry that prefix.
lappend hold_buffer_patterns {*}[lmap pattern $hold_buffer_patterns { string cat u_mbist.repair_ $pattern }]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name in $fill_cells} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set hold 0
  foreach pattern $hold_buffer_patterns {
    if {[string match $pattern $name]} {
      set hold 1
    }
  }
  if {[string match $delay_cell_pattern $master_name] && ![string match offset_* $name]} {
    set hold 1
  }
  if {$hold} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_cells $master_name
  }
}
if {$cell_area <= 0.0} {
  finish FAIL "$database holds no standard cell"
}

set share [expr {$hold_area / $cell_area}]
puts [format "hold_share: %s, standard cells %.0f um2 without fill" $stage $cell_area]
dict for {master count} $hold_cells {
  puts [format "hold_share: %6d %s" $count $master]
}
set text [format "hold buffers %.0f um2, %.3f%% of the cell area, limit %.1f%%" \
  $hold_area [expr {100.0 * $share}] [expr {100.0 * $hold_share_limit}]]
if {$share >= $hold_share_limit} {
  finish FAIL $text
}
finish PASS $text
