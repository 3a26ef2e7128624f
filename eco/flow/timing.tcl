# ---------------------------------------------------------------------------
# timing.tcl : repair of the routed BIST ECO with extracted parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]

# The stage runs twice: on the routed ECO with the router's extraction, and
# as a second round on the draft final database with the parasitics of its
# sign-off run (BIST_SPEF_DIR), which time the long new wires as sign-off
# does. The round times the func mode alone, since sign-off's parasitics
# come one file a corner.
set source_stage [env_or BIST_TIMING_FROM 7_5_route]
set target_stage [env_or BIST_TIMING_TO 7_6_timing]
set spef_dir     [env_or BIST_SPEF_DIR ""]

read_stage $source_stage
if {$spef_dir eq ""} {
  read_modes
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
set_dont_use $dont_use_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$spef_dir eq ""} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
} else {
  foreach corner {slow fast} {
    set spef [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
    if {[llength $spef] != 1} {
      error "bist_timing: $spef_dir holds [llength $spef] files ${corner}_*.spef, not one"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
}
if {$spef_dir ne ""} {
  set guard_slack [env_or BIST_GUARD_SLACK 0.8]
}
source [file join [file dirname [info script]] guard.tcl]
set sensitive [guard_nets]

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
  if {[string match u_mbist.port_buffer_* [$inst getName]]} {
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

# Sign-off found the routed compare paths of the bank lanes 0.6 ns slower
# than this stage's extraction does (long wires from read registers spread
# over 1 mm, run R16), so the routed repair keeps a wider setup margin.
set bist_setup_margin [env_or BIST_ROUTED_SETUP_MARGIN [expr {$spef_dir eq "" ? 1.0 : 0.15}]]
global_route -start_incremental
# Sign-off's compare paths were slow in weak cells driving long wires
# (an and2_1 into 215 fF), which the new nets can buffer, so design repair
# keeps half of each limit in hand here.
set bist_design_margin [env_or BIST_ROUTED_DESIGN_MARGIN 50]
repair_design -cap_margin $bist_design_margin -slew_margin $bist_design_margin
repair_timing -setup -setup_margin $bist_setup_margin
repair_timing -hold -hold_margin $hold_margin
bist_slacks repaired
report_worst_slack -max
detailed_placement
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
  if {[string match u_mbist.port_buffer_* [$inst getName]]} {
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
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "bist_timing: [dict size $touched] nets touched, $unwired of them lose their wires"

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------

set guards [guard_place $sensitive]
global_route -end_incremental -congestion_report_file $build_dir/${target_stage}_congestion.rpt
set drc_report $build_dir/${target_stage}_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
guard_release $guards
filler_placement $fill_cells
global_connect
check_placement -verbose

set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "bist_timing: cell and net both named [$inst getName]"
    incr clashes
  }
}
if {$clashes > 0} {
  error "bist_timing: $clashes names are both a cell and a net"
}

write_stage $target_stage

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas
set violations [router_violations $drc_report]
puts "bist_timing: $violations router violations left"
extract_parasitics -for_timing -ext_model_file $rcx_rules
bist_slacks final
report_worst_slack -max
report_worst_slack -min
if {$violations > 0} {
  error "bist_timing: $violations router violations, see $drc_report"
}
