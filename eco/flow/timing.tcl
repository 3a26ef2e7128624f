# ---------------------------------------------------------------------------
# timing.tcl : repair of the routed BIST ECO with extracted parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]

# The stage runs twice: on the routed ECO, and as a second round on the
# draft final database with the parasitics of its sign-off run
# (BIST_SPEF_DIR). Each round times both modes at the slow and the fast
# corner on parasitics as sign-off extracts them: the first with the
# router's extraction on the nominal rules scaled as sign-off scales them
# (every capacitance and resistance by 1.12 at the slow corner and by 0.88
# at the fast one, as the hand-off views do), the second with sign-off's own
# files. After repair the nets that it touched lose their wires, and the
# held routing session routes them with every other net held
# (held_route.tcl); held_post.tcl then saves the target stage.
set source_stage [env_or BIST_TIMING_FROM 7_5_route]
set target_stage [env_or BIST_TIMING_TO 7_6_timing]
set spef_dir     [env_or BIST_SPEF_DIR ""]

read_stage $source_stage
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
source [file join [file dirname [info script]] parasitics.tcl]
read_modes_with_parasitics
# The guard's slack bound of 1.2 ns is set for the router's own timing,
# which is up to 0.4 ns more optimistic than sign-off; both rounds here time
# on sign-off's parasitics or their scaled equivalent, so the bound is
# 0.8 ns. At 1.2 ns on the scaled extraction the first round named 787
# sensitive nets, and their guards left the route with 75 violations.
set guard_slack [env_or BIST_GUARD_SLACK 0.8]
source [file join [file dirname [info script]] guard.tcl]
set handle [open $build_dir/${target_stage}_guard.txt w]
foreach net [guard_nets] {
  puts $handle [$net getName]
}
close $handle

set block [ord::get_db_block]

proc new_net {name} {
  return [expr {[string match u_mbist.* $name] || [string match mbist_* $name]}]
}

# Worst slack of the paths through new cells in every scene
proc bist_slacks {stage} {
  set pins {}
  foreach inst [get_cells u_mbist.*] {
    lappend pins {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
  set worst {max 1e9 min 1e9}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes [$scene name] -through $pins -format end -group_path_count 1
      }
      set slack ""
      foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)} $text] {
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack eq ""} {
        error "bist_timing: no $side path through BIST cells in [$scene name]"
      }
      puts [format "bist_timing: %-7s %-12s %s worst slack through BIST cells %s ns" $stage [$scene name] $side $slack]
      dict set worst $side [expr {min([dict get $worst $side], $slack)}]
    }
  }
  return $worst
}

# Worst slack of all paths in each scene, 1.0 paths included
proc scene_slacks {stage} {
  foreach scene [sta::scenes] {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes [$scene name] -format slack_only -digits 3
      }
      set worst ""
      foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S.*\S)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
      }
      if {$worst eq ""} {
        error "bist_timing: no $side slack in scene [$scene name]"
      }
      puts [format "bist_timing: %-8s %-12s %s worst slack of all paths %.3f ns" $stage [$scene name] $side $worst]
    }
  }
}
scene_slacks routed
set before_slacks [bist_slacks routed]
remove_fillers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# As in the repair stage, 1.0 cells are locked and held, and 1.0 nets held.
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![string match u_mbist.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  if {[string match u_mbist.port_buffer_* [$inst getName]] || [string match u_mbist.read_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $pins]
  if {![new_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The setup margin of the new paths covers what the routing of the
# repaired nets changes afterwards and, in the first round, the scaled
# extraction's optimism on long new nets against sign-off's own parasitics
# (BIST_ROUTED_SETUP_MARGIN, in ns; derivation in the run record).
set bist_setup_margin [env_or BIST_ROUTED_SETUP_MARGIN [expr {$spef_dir eq "" ? 0.50 : 0.15}]]
global_route -start_incremental
# Sign-off's compare paths were slow in weak cells driving long wires
# (an and2_1 into 215 fF), which the new nets can buffer, so design repair
# keeps half of each limit in hand here.
set bist_design_margin [env_or BIST_ROUTED_DESIGN_MARGIN 50]
# Repair places its cells itself: the spans where the wiring as it stands
# would shut a new cell's pins in are blocked from here to the legalizer's
# end (sites.tcl).
source [file join [file dirname [info script]] sites.tcl]
set shut_blockages [sites_block_shut]
repair_design -cap_margin $bist_design_margin -slew_margin $bist_design_margin
repair_timing -setup -setup_margin $bist_setup_margin
repair_timing -hold -hold_margin $hold_margin
bist_slacks repaired
report_worst_slack -max
# Only cells that repair added, resized or moved are checked, against the
# wiring of every net that stays: the nets on those cells are routed again.
# A cell that the legalizer still puts on a shut span moves to the nearest
# clear site. New cells that repair left as they were are locked while it
# runs, as in the repair stage.
proc is_new_cell {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    return 1
  }
  return [expr {[dict get $::before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
proc find_rerouted {} {
  set ::rerouted_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new_cell $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set ::rerouted_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
}
proc stays_routed {net} {
  return [expr {![dict exists $::rerouted_nets [$net getName]]}]
}
set new_status {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && ![is_new_cell $inst]} {
    dict set new_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
sites_unblock $shut_blockages
dict for {name value} $new_status {
  [$block findInst $name] setPlacementStatus $value
}
find_rerouted
sites_clear_new is_new_cell stays_routed
check_placement -verbose

foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "u_mbist.repair_[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![new_net [$net getName]] && ![$net isDoNotTouch]} {
    $net rename "u_mbist.repair_[$net getName]"
  }
}
dict for {name value} $status {
  set inst [$block findInst $name]
  $inst setPlacementStatus $value
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match u_mbist.port_buffer_* [$inst getName]] || [string match u_mbist.read_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# Nets on new, resized or moved cells and nets whose pins changed are
# routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
    dict set touched [$net getName] $net
  }
}
# Repair can take a net's wires off and leave its cell as it was (sized
# and sized back), so every net that has pins to join and no wires is
# routed too.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
# A 1.0 net keeps its wires: the router adds what the changed cells need
# and leaves the rest, since a 1.0 net routed anew around the held wiring
# came out up to 2.7 times as long (capture_q[2][7], 1,056 um in 1.0 and
# 2,807 um after the first try of this stage). New nets are routed anew.
set unwired 0
set kept 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[new_net $name]} {
    odb::dbWire_destroy $wire
    incr unwired
  } else {
    incr kept
  }
}
puts "bist_timing: [dict size $touched] nets touched, $unwired of them lose their wires, $kept 1.0 nets keep theirs"

# The nets to route and the stage's DEF for the held routing session
set handle [open $build_dir/${target_stage}_touched.txt w]
foreach name [dict keys $touched] {
  puts $handle $name
}
close $handle
write_def $build_dir/${target_stage}_held.def
