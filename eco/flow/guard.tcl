# ---------------------------------------------------------------------------
# guard.tcl : free tracks held beside sensitive 1.0 nets while routing
# ---------------------------------------------------------------------------

# A 1.0 net is sensitive when it lies on a setup path with less than
# BIST_GUARD_SLACK of slack in the router's own timing (about 0.4 ns less at
# sign-off) and its driver's edge is slower than BIST_GUARD_SLEW. A weak
# driver's delay grows with every fF of coupling, and new wires beside such
# nets cost 1.0 paths up to 0.9 ns (run R16). The tracks next to them are
# blocked while the ECO's nets are routed, and freed again after.
if {![info exists guard_slack]} {
  set guard_slack [env_or BIST_GUARD_SLACK 1.2]
}
set guard_slew   [env_or BIST_GUARD_SLEW 0.4]
set guard_tracks [env_or BIST_GUARD_TRACKS 2]
set guard_layers {Metal3 Metal4 Metal5}

# Sensitive 1.0 nets, from the timing of the current parasitics
proc guard_nets {} {
  set block [ord::get_db_block]
  set names {}
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::guard_slack]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::guard_slew} {
        continue
      }
      set net [get_net -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set name [get_full_name $net]
      if {![string match u_mbist.* $name] && ![string match mbist_* $name]} {
        dict set names $name 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  puts "bist_guard: [llength $paths] endpoints under $::guard_slack ns, [llength $nets] sensitive 1.0 nets"
  return $nets
}

# Spans along each track that a wire, pin or obstruction holds, with room
# for the end-of-line spacing
proc guard_occupy {layer box} {
  set name [$layer getName]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set clearance 500
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pitch $::guard_pitch_y
    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high along_low along_high
  } else {
    set pitch $::guard_pitch_x
    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high along_low along_high
  }
  set first [expr {int(ceil(double($across_low - $reach) / $pitch))}]
  set last [expr {int(floor(double($across_high + $reach) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    dict lappend ::guard_busy "$name,$track" [list [expr {$along_low - $clearance}] [expr {$along_high + $clearance}]]
  }
}

proc guard_free {key low high} {
  set spans [list [list $low $high]]
  if {[dict exists $::guard_busy $key]} {
    foreach busy [dict get $::guard_busy $key] {
      lassign $busy busy_low busy_high
      set next {}
      foreach span $spans {
        lassign $span span_low span_high
        if {$busy_high <= $span_low || $busy_low >= $span_high} {
          lappend next $span
          continue
        }
        if {$busy_low > $span_low} {
          lappend next [list $span_low $busy_low]
        }
        if {$busy_high < $span_high} {
          lappend next [list $busy_high $span_high]
        }
      }
      set spans $next
    }
  }
  set long {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= 1000} {
      lappend long $span
    }
  }
  return $long
}

# Obstructions on the free tracks beside each sensitive net's wires, kept
# 5 um clear of the macros, whose pins the new nets must still reach
proc guard_place {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set ::guard_pitch_x [expr {round($::track_pitch_x * $dbu)}]
  set ::guard_pitch_y [expr {round($::track_pitch_y * $dbu)}]
  set ::guard_busy {}
  set layers {}
  foreach name $::guard_layers {
    dict set layers [$tech findLayer $name] $name
  }

  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[dict exists $layers $layer]} {
            guard_occupy $layer $shape
          }
        }
      } elseif {[dict exists $layers [$shape getTechLayer]]} {
        guard_occupy [$shape getTechLayer] $shape
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[dict exists $layers [$box getTechLayer]]} {
          guard_occupy [$box getTechLayer] $box
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[dict exists $layers [$box getTechLayer]]} {
      guard_occupy [$box getTechLayer] $box
    }
  }
  set keepouts {}
  set margin [expr {5 * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  set rects {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia] || ![dict exists $layers [$shape getTechLayer]]} {
        continue
      }
      set layer [$shape getTechLayer]
      set half [expr {[$layer getWidth] / 2}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set pitch $::guard_pitch_y
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set low [$shape xMin]
        set high [$shape xMax]
      } else {
        set pitch $::guard_pitch_x
        set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set low [$shape yMin]
        set high [$shape yMax]
      }
      if {$center % $pitch != 0} {
        continue
      }
      set track [expr {$center / $pitch}]
      for {set step 1} {$step <= $::guard_tracks} {incr step} {
        foreach side {-1 1} {
          set neighbour [expr {$track + $side * $step}]
          set at [expr {$neighbour * $pitch}]
          foreach span [guard_free "[$layer getName],$neighbour" $low $high] {
            lassign $span span_low span_high
            if {[$layer getDirection] eq "HORIZONTAL"} {
              set rect [list $span_low [expr {$at - $half}] $span_high [expr {$at + $half}]]
            } else {
              set rect [list [expr {$at - $half}] $span_low [expr {$at + $half}] $span_high]
            }
            set clear 1
            foreach keepout $keepouts {
              lassign $keepout kx1 ky1 kx2 ky2
              if {[lindex $rect 0] < $kx2 && [lindex $rect 2] > $kx1 && [lindex $rect 1] < $ky2 && [lindex $rect 3] > $ky1} {
                set clear 0
                break
              }
            }
            if {$clear} {
              dict set rects "[$layer getName] $rect" 1
            }
          }
        }
      }
    }
  }

  set obstructions {}
  set lengths {}
  foreach key [dict keys $rects] {
    lassign $key name x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
    dict incr lengths $name [expr {max($x2 - $x1, $y2 - $y1)}]
  }
  set summary [lmap {name length} $lengths { format "%s %.0f um" $name [expr {double($length) / $dbu}] }]
  puts "bist_guard: [llength $obstructions] obstructions, [join $summary {, }]"
  return $obstructions
}

proc guard_release {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "bist_guard: [llength $obstructions] obstructions released"
}
