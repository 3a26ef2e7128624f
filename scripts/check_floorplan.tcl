# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of the placed design
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder and CHECK_DEF the DEF under test (its
# 3_place.def by default). CHECK_CASE names a script from tests/cases that
# damages the loaded design, to show that the check fails on it.

set failures 0
set results {}

proc result {status item text} {
  global failures results
  if {$status eq "FAIL"} {
    incr failures
  }
  lappend results [format "%-4s  %-20s %s" $status $item $text]
}

proc pass {item text} { result PASS $item $text }
proc fail {item text} { result FAIL $item $text }
proc note {item text} { result INFO $item $text }

proc finish {} {
  global failures results
  foreach line $results {
    puts $line
  }
  if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures of [llength $results] items"
    exit 1
  }
  puts "check_floorplan: PASS, [llength $results] items"
  exit 0
}

proc number {name} {
  if {![info exists ::$name]} {
    error "setting $name is missing"
  }
  set value [set ::$name]
  if {![string is double -strict $value]} {
    error "setting $name is not a number: $value"
  }
  return $value
}

# ---------------------------------------------------------------------------
# Settings and inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  fail settings "flow settings unreadable: $message"
  finish
}

set floorplan_def [file join $build_dir 1_floorplan.def]
set placed_def [env_or CHECK_DEF [file join $build_dir 3_place.def]]
foreach file [list $floorplan_def $placed_def $tech_lef $cell_lef {*}$macro_lef] {
  if {![file readable $file]} {
    fail inputs "missing $file"
    finish
  }
}

if {[catch {
  foreach name {target_utilization outline_aspect keepout_share die_area_limit_um2
                macro_area_um2 pair_channel group_channel scan_chains_core} {
    number $name
  }
  foreach name {die_box core_box reorder_pairs pktbuf_pair keepout_layers
                signal_layer_min signal_layer_max supply_layers scan_excluded_pattern} {
    if {![info exists $name]} {
      error "setting $name is missing"
    }
  }
} message]} {
  fail settings $message
  finish
}

proc read_layout {def} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lef {
    read_lef $lef
  }
  read_def $def
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc box_area {box} {
  lassign $box llx lly urx ury
  return [expr {($urx - $llx) * ($ury - $lly)}]
}

proc overlaps {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  return [expr {$allx < $burx && $bllx < $aurx && $ally < $bury && $blly < $aury}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set area [expr {$area + [box_area [box_um [$inst getBBox]]]}]
    }
  }
  return $area
}

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------

if {[catch {read_layout $placed_def} message]} {
  fail inputs "$placed_def unreadable: $message"
  finish
}
set case [env_or CHECK_CASE ""]
if {$case ne ""} {
  if {[catch {source $case} message]} {
    fail inputs "case $case failed: $message"
    finish
  }
  puts "check_floorplan: design edited by $case"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set die_area [box_area $die]
lassign $die die_llx die_lly die_urx die_ury
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
set text [format "die %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height [expr {$die_area / 1e6}] $aspect]
set same_box 1
foreach actual [concat $die $core] planned [concat $die_box $core_box] {
  if {abs($actual - $planned) > 0.01} {
    set same_box 0
  }
}
if {!$same_box} {
  fail outline "$text, not the settings' die $die_box and core $core_box"
} elseif {$die_area > [number die_area_limit_um2] || abs($aspect - [number outline_aspect]) > 0.05} {
  fail outline "$text, limit 7 mm2 and 3:2"
} else {
  pass outline $text
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [box_um [$blockage getBBox]]
    if {$keepout eq "" || [box_area $box] > [box_area $keepout]} {
      set keepout $box
    }
  }
}

set reorder_llx $die_urx
foreach pair $reorder_pairs {
  foreach name $pair {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "*${name}*" [$inst getName]]} {
        set reorder_llx [expr {min($reorder_llx, [lindex [box_um [$inst getBBox]] 0])}]
      }
    }
  }
}

if {$keepout eq ""} {
  fail keepout "no hard placement blockage"
} else {
  lassign $keepout keep_llx keep_lly keep_urx keep_ury
  set share [expr {[box_area $keepout] / $die_area}]
  set text [format "(%.2f %.2f) (%.2f %.2f), %.2f%% of the die" $keep_llx $keep_lly $keep_urx $keep_ury [expr {100 * $share}]]
  if {abs($share - [number keepout_share]) > 0.005} {
    fail keepout "$text, not a tenth"
  } elseif {$keep_urx > $reorder_llx || $keep_llx <= [lindex $core 0]} {
    fail keepout "$text, not between the west edge and the reorder macros at x $reorder_llx"
  } elseif {($keep_llx + $keep_urx) / 2 >= ($die_llx + $die_urx) / 2 || ($keep_lly + $keep_ury) / 2 <= ($die_lly + $die_ury) / 2} {
    fail keepout "$text, not in the north-west"
  } else {
    pass keepout $text
  }

  set covered {}
  foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    set box [box_um [$obstruction getBBox]]
    lassign $box llx lly urx ury
    if {$llx <= $keep_llx + 0.001 && $lly <= $keep_lly + 0.001 && $urx >= $keep_urx - 0.001 && $ury >= $keep_ury - 0.001} {
      lappend covered $layer
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    if {[lsearch -exact $covered $layer] < 0} {
      lappend missing $layer
    }
  }
  if {[llength $missing] > 0 || $keepout_layers ne {Metal1 Metal2 Metal3 Metal4}} {
    fail obstructions "keep-out obstructed on [lsort -unique $covered], missing $missing"
  } else {
    pass obstructions "keep-out obstructed on [join $keepout_layers {, }]"
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
      incr rows
    }
  }
  if {[llength $inside] > 0 || $rows > 0} {
    fail keepout_cells "[llength $inside] cells and $rows rows in the keep-out, such as [lrange $inside 0 2]"
  } else {
    pass keepout_cells "no cell and no row in the keep-out"
  }
}

# ---------------------------------------------------------------------------
# Starting utilization, from the floorplan
# ---------------------------------------------------------------------------

# The floorplan holds the synthesized cells before any placement or repair.
# Its components are summed by master, on the outline of the placed design.
set start_cells 0.0
set components 0
set channel [open $floorplan_def r]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      close $channel
      fail utilization "unknown master $master_name in $floorplan_def"
      finish
    }
    if {![$master isBlock]} {
      set dbu [$block getDefUnits]
      set start_cells [expr {$start_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr components
  }
}
close $channel

set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [box_area [box_um [$inst getBBox]]]}]
  }
}
if {$components == 0 || $keepout eq ""} {
  fail utilization "no components or no keep-out in $floorplan_def"
} else {
  set utilization [expr {($start_cells + $macro_area) / ([box_area $core] - [box_area $keepout])}]
  set target [number target_utilization]
  set text [format "%.1f%% of the core less the keep-out at the floorplan (cells %.0f um2, macros %.0f um2), target %.0f%%" \
    [expr {100 * $utilization}] $start_cells $macro_area [expr {100 * $target}]]
  if {abs($utilization - $target) <= 0.02} {
    pass utilization $text
  } else {
    fail utilization $text
  }

  set setting [number synth_cell_area_um2]
  set text [format "floorplan cells %.0f um2 against the setting of %.0f um2" $start_cells $setting]
  if {abs($start_cells - $setting) <= 0.03 * $setting} {
    pass cell_area $text
  } else {
    fail cell_area $text
  }

  set placed_cells [cell_area]
  note placed_area [format "placed cells %.0f um2, %.1f%% of the core less the keep-out with the macros" \
    $placed_cells [expr {100 * ($placed_cells + $macro_area) / ([box_area $core] - [box_area $keepout])}]]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Which edge of a master holds its signal pins, in its own frame
proc pin_edge {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "master [$master getName] has no signal pins"
  }
  return [expr {$sum / $count < [$master getHeight] / 2.0 ? "south" : "north"}]
}

proc facing {inst} {
  set edge [pin_edge [$inst getMaster]]
  set flipped [expr {[lsearch -exact {MX R180 MXR90 MYR90} [$inst getOrient]] >= 0}]
  if {$flipped} {
    return [expr {$edge eq "south" ? "north" : "south"}]
  }
  return $edge
}

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

set pair_boxes {}
foreach pair [concat $reorder_pairs [list $pktbuf_pair]] {
  set found {}
  foreach name $pair {
    set matches {}
    foreach inst $macro_insts {
      if {[string match "*${name}*" [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      fail macros "$name matches [llength $matches] macros"
      continue
    }
    lappend found [lindex $matches 0]
  }
  if {[llength $found] != 2} {
    continue
  }
  lassign $found first second
  set first_box [box_um [$first getBBox]]
  set second_box [box_um [$second getBBox]]
  if {[lindex $first_box 1] > [lindex $second_box 1]} {
    set upper $first
    set lower $second
  } else {
    set upper $second
    set lower $first
  }
  set upper_box [box_um [$upper getBBox]]
  set lower_box [box_um [$lower getBBox]]
  set channel [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]
  set text [format "%s %s above %s %s, channel %.1f um" \
    [lindex $pair 0] [$upper getOrient] [lindex $pair 1] [$lower getOrient] $channel]
  if {[$upper getName] ne [$first getName]} {
    set text [format "%s %s above %s %s, channel %.1f um" \
      [lindex $pair 1] [$upper getOrient] [lindex $pair 0] [$lower getOrient] $channel]
  }
  if {[facing $upper] ne "south" || [facing $lower] ne "north"} {
    fail orientation "$text, pins face [facing $upper] and [facing $lower]"
  } elseif {abs($channel - [number pair_channel]) > 20.0 || abs([lindex $upper_box 0] - [lindex $lower_box 0]) > 0.01} {
    fail orientation "$text, not a facing pair across about [number pair_channel] um"
  } else {
    pass orientation $text
  }
  lappend pair_boxes [list [lindex $pair 0] $upper_box $lower_box]
}

# Channels between the pairs
set narrowest ""
foreach first $pair_boxes {
  foreach second $pair_boxes {
    if {[lindex $first 0] >= [lindex $second 0]} {
      continue
    }
    foreach a [lrange $first 1 2] {
      foreach b [lrange $second 1 2] {
        lassign $a allx ally aurx aury
        lassign $b bllx blly burx bury
        set gap_x [expr {max($bllx - $aurx, $allx - $burx)}]
        set gap_y [expr {max($blly - $aury, $ally - $bury)}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$narrowest eq "" || $gap < [lindex $narrowest 0]} {
          set narrowest [list $gap [lindex $first 0] [lindex $second 0]]
        }
      }
    }
  }
}
set text [format "narrowest channel between pairs %.1f um (%s, %s)" {*}$narrowest]
if {[lindex $narrowest 0] < [number group_channel] - 10.0} {
  fail channels "$text, planned [number group_channel] um"
} else {
  pass channels $text
}

set loose {}
foreach inst $macro_insts {
  set box [box_um [$inst getBBox]]
  lassign $box llx lly urx ury
  lassign $core core_llx core_lly core_urx core_ury
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 ||
      $llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
    lappend loose [$inst getName]
  }
}
if {[llength $macro_insts] != 10 || [llength $loose] > 0} {
  fail macros "[llength $macro_insts] macros, not fixed inside the core: $loose"
} else {
  pass macros "10 macros fixed inside the core"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
  global die_llx die_lly die_urx die_ury
  set box [box_um [$bterm getBBox]]
  lassign $box llx lly urx ury
  set x [expr {($llx + $urx) / 2}]
  set y [expr {($lly + $ury) / 2}]
  set distances [list \
    west  [expr {$x - $die_llx}] \
    east  [expr {$die_urx - $x}] \
    south [expr {$y - $die_lly}] \
    north [expr {$die_ury - $y}]]
  set side ""
  set least ""
  foreach {name distance} $distances {
    if {$least eq "" || $distance < $least} {
      set side $name
      set least $distance
    }
  }
  return [list $side $y]
}

set middle [expr {($die_lly + $die_ury) / 2}]
set band [expr {$die_height / 4}]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr count
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign [pin_side $bterm] side y
  if {[string match s_axis_* $name]} {
    set ok [expr {$side eq "west" && $y < $middle}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {$side eq "west" && $y >= $middle}]
  } elseif {[regexp {^(mod|dem)([0-3])_} $name -> kind carrier] ||
            [regexp {^clk_rx([0-3])$} $name -> carrier] ||
            [regexp {^rst_rx([0-3])_n$} $name -> carrier]} {
    set top [expr {$die_ury - $carrier * $band}]
    set ok [expr {$side eq "east" && $y <= $top && $y >= $top - $band}]
  } elseif {[lsearch -exact {clk_core rst_core_n test_mode scan_en} $name] >= 0 ||
            [string match scan_in* $name] || [string match scan_out* $name] ||
            [string match mbist_* $name]} {
    set ok [expr {$side eq "south"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong [format "%s on %s at y %.1f" $name $side $y]
  }
}
if {$count != 355 || [llength $wrong] > 0} {
  fail pins "$count signal ports, [llength $wrong] misplaced: [lrange $wrong 0 4]"
} else {
  pass pins "355 ports on their sides: s_axis west south, m_axis west north, carriers east by band, clock, reset, test and BIST south"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

# Scan inputs and chain outputs reached from a net through repeaters
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set visited 0
  while {[llength $nets] > 0 && $visited < 10000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] ""
  } else {
    lappend plain_flops [$inst getName]
  }
}

set chain_faults {}
set lengths {}
set domains {}
set expected_chains [expr {int([number scan_chains_core]) + 4}]
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set ended ""
  while {$length <= [dict size $scan_flops]} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      set ended $target
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name] ne ""} {
      lappend chain_faults "$name on chains [dict get $scan_flops $name] and $chain"
      break
    }
    dict set scan_flops $name $chain
    if {[string match $scan_excluded_pattern $name]} {
      lappend chain_faults "chain $chain holds synchronizer stage $name"
    }
    lappend clocks [clock_port $target]
    incr length
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at $name, whose Q is open"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended'"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    lappend chain_faults "chain $chain clocks: $clocks"
  }
  lappend lengths $length
  dict lappend domains [lindex $clocks 0] $chain
}

set unchained 0
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    incr unchained
  }
}
set unscanned {}
foreach name $plain_flops {
  if {![string match $scan_excluded_pattern $name]} {
    lappend unscanned $name
  }
}
set core_chains [expr {[dict exists $domains clk_core] ? [llength [dict get $domains clk_core]] : 0}]
foreach carrier {0 1 2 3} {
  if {![dict exists $domains clk_rx$carrier] || [llength [dict get $domains clk_rx$carrier]] != 1} {
    lappend chain_faults "clk_rx$carrier has no chain of its own"
  }
}
if {$core_chains != [number scan_chains_core]} {
  lappend chain_faults "$core_chains chains on clk_core"
}
set core_lengths {}
if {[dict exists $domains clk_core]} {
  foreach chain [dict get $domains clk_core] {
    lappend core_lengths [lindex $lengths $chain]
  }
}
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
  lappend chain_faults "clk_core chains unbalanced: $core_lengths"
}
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops on no chain"
}
if {[llength $unscanned] > 0} {
  lappend chain_faults "[llength $unscanned] plain flops, such as [lrange $unscanned 0 2]"
}
set text "[llength $lengths] of $expected_chains chains, lengths $lengths, [llength $plain_flops] synchronizer first stages left out"
if {[llength $chain_faults] > 0} {
  fail scan_chains "$text: [lrange $chain_faults 0 3]"
} else {
  pass scan_chains $text
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_allowed {Metal1 Metal5 TopMetal1 TopMetal2}
set faults {}
if {$signal_layer_max ne "Metal5" || [lsearch -exact $signal_layers $signal_layer_min] < 0} {
  lappend faults "signal range ${signal_layer_min}-${signal_layer_max}"
}
foreach layer $supply_layers {
  if {[lsearch -exact $supply_allowed $layer] < 0} {
    lappend faults "supply layer $layer"
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $signal_layers $layer] < 0} {
        lappend faults "port [$bterm getName] on $layer"
      }
    }
  }
}

set supply_used {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      dict set supply_used $layer 1
      if {[lsearch -exact $supply_allowed $layer] < 0} {
        lappend faults "supply wire on $layer"
      }
    }
  }
}

# Signal wiring, once the DEF is routed, from its NETS section
set signal_used {}
set channel [open $placed_def r]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line] {
      dict set signal_used $layer 1
      if {[lsearch -exact $signal_layers $layer] < 0} {
        lappend faults "signal wire on $layer"
      }
    }
  }
}
close $channel

set text "signals ${signal_layer_min}-${signal_layer_max}, supply on [lsort [dict keys $supply_used]]"
if {[dict size $signal_used] > 0} {
  append text ", signal wires on [lsort [dict keys $signal_used]]"
} else {
  append text ", no signal wiring in this DEF yet"
}
if {[dict size $supply_used] == 0} {
  lappend faults "no supply wiring"
}
if {[llength $faults] > 0} {
  fail routing_layers "$text: [lrange [lsort -unique $faults] 0 4]"
} else {
  pass routing_layers $text
}

finish
