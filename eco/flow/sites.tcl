# ---------------------------------------------------------------------------
# sites.tcl : sites of new cells whose pins the held 1.0 wiring leaves open
# ---------------------------------------------------------------------------

# The ECO holds every 1.0 net that it does not reconnect exactly as routed,
# and routes its own nets around that wiring (route.tcl). A cell's pins are
# reached by a via from Metal1 to Metal2 on a Metal2 track, so a new cell may
# stand only where each of its signal pins has a Metal2 track over it that no
# held wire or via on Metal1 or Metal2 comes near, within the layer's spacing.
# The router's own legalizer knows nothing of this, so every stage that adds
# or moves new cells checks them here and moves those that would be shut in.

# Sorted disjoint intervals from any intervals
proc sites_merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Spans of each row, as x intervals of via centres, that the wiring on
# Metal1 and Metal2 of the nets for which keep_net answers 1 shuts.
proc sites_held_cuts {{keep_net ""}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set ::sites_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::sites_row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  foreach row [$block getRows] {
    set ::sites_row_origin [expr {min($::sites_row_origin, [lindex [$row getOrigin] 1])}]
  }
  # Cut size from the library's vias between Metal1 and Metal2
  set ::sites_cut 0
  foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] ne "Metal1" || [[$via getTopLayer] getName] ne "Metal2"} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set ::sites_cut [expr {max($::sites_cut, [$box getDX], [$box getDY])}]
      }
    }
  }
  if {$::sites_cut <= 0} {
    error "sites: no via from Metal1 to Metal2 with a cut"
  }
  set grid [$block findTrackGrid [$tech findLayer Metal2]]
  lassign [$grid getGridPatternX 0] ::sites_track_origin count ::sites_track_pitch
  set reaches {}
  foreach name {Metal1 Metal2} {
    set layer [$tech findLayer $name]
    dict set reaches $layer [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  }
  set cuts {}
  set metal1 {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    if {$keep_net ne "" && ![$keep_net $net]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set reach -1
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[dict exists $reaches $layer]} {
            set reach [expr {max($reach, [dict get $reaches $layer])}]
          }
        }
        if {$reach < 0} {
          continue
        }
      } elseif {[dict exists $reaches [$shape getTechLayer]]} {
        set reach [dict get $reaches [$shape getTechLayer]]
      } else {
        continue
      }
      incr held
      set first [expr {([$box yMin] - $reach - $::sites_row_origin) / $::sites_row_height}]
      set last [expr {([$box yMax] + $reach - $::sites_row_origin) / $::sites_row_height}]
      for {set row $first} {$row <= $last} {incr row} {
        dict lappend cuts $row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      }
      # Held wire on Metal1 would meet the cell's own Metal1 anywhere.
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal1"} {
        for {set row $first} {$row <= $last} {incr row} {
          dict lappend metal1 $row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
      }
    }
  }
  set ::sites_cuts {}
  set ::sites_starts {}
  dict for {row intervals} $cuts {
    set merged [sites_merge $intervals]
    dict set ::sites_cuts $row $merged
    set starts {}
    foreach interval $merged {
      lappend starts [lindex $interval 0]
    }
    dict set ::sites_starts $row $starts
  }
  set ::sites_metal1 {}
  dict for {row intervals} $metal1 {
    dict set ::sites_metal1 $row [sites_merge $intervals]
  }
  set ::sites_pins {}
  puts "sites: $held held shapes on Metal1 and Metal2 in [dict size $::sites_cuts] rows, Via1 cut $::sites_cut"
}

# Spans of each signal pin of a master, from its origin, in which a Via1
# cut's centre lies on the pin's Metal1: only rectangles that hold the cut
# count. The rows are N or FS, which keep x.
proc sites_master_pins {master} {
  if {[dict exists $::sites_pins [$master getName]]} {
    return [dict get $::sites_pins [$master getName]]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set spans {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        if {[$box getDX] >= $::sites_cut && [$box getDY] >= $::sites_cut} {
          lappend spans [list [expr {[$box xMin] + $::sites_cut / 2}] [expr {[$box xMax] - $::sites_cut / 2}]]
        }
      }
    }
    if {[llength $spans] > 0} {
      lappend pins $spans
    }
  }
  dict set ::sites_pins [$master getName] $pins
  return $pins
}

# True when each signal pin of the master, at x in the row at y, has a
# Metal2 track over it that no held shape comes near
proc pins_clear {master x y} {
  set row [expr {($y - $::sites_row_origin) / $::sites_row_height}]
  if {[dict exists $::sites_metal1 $row]} {
    set right [expr {$x + [$master getWidth]}]
    foreach interval [dict get $::sites_metal1 $row] {
      if {[lindex $interval 0] < $right && [lindex $interval 1] > $x} {
        return 0
      }
    }
  }
  if {![dict exists $::sites_cuts $row]} {
    return 1
  }
  set merged [dict get $::sites_cuts $row]
  set starts [dict get $::sites_starts $row]
  foreach spans [sites_master_pins $master] {
    set open 0
    foreach span $spans {
      set low [expr {$x + [lindex $span 0]}]
      set high [expr {$x + [lindex $span 1]}]
      set first [expr {int(ceil(double($low - $::sites_track_origin) / $::sites_track_pitch))}]
      set tracks {}
      for {set track [expr {$::sites_track_origin + $first * $::sites_track_pitch}]} {$track <= $high} {incr track $::sites_track_pitch} {
        lappend tracks $track
      }
      # A span that no track crosses is reached off the tracks, at its middle.
      if {[llength $tracks] == 0} {
        set tracks [list [expr {($low + $high) / 2}]]
      }
      foreach track $tracks {
        set index [lsearch -integer -bisect $starts $track]
        if {$index < 0 || [lindex $merged $index 0] == $track || [lindex $merged $index 1] <= $track} {
          set open 1
          break
        }
      }
      if {$open} {
        break
      }
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

# The nearest site of a free run, from a start, at which every pin is clear,
# or "" where the run has none within 64 sites
set shut_tries 0
proc clear_position {master x y low high site} {
  set width [$master getWidth]
  for {set step 0} {$step <= 64} {incr step} {
    foreach candidate [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
      if {$candidate >= $low && $candidate + $width <= $high && [pins_clear $master $candidate $y]} {
        return $candidate
      }
    }
    if {$x - $step * $site < $low && $x + $step * $site + $width > $high} {
      break
    }
  }
  incr ::shut_tries
  return ""
}

# ---------------------------------------------------------------------------
# Moves after the router's legalizer
# ---------------------------------------------------------------------------

# Free runs of each row: the row less every placed cell and the hard
# placement blockages. Soft blockages held filler in 1.0 and are free.
proc sites_free_runs {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $::sites_row_origin) / $::sites_row_height}]
    set last [expr {([$box yMax] - 1 - $::sites_row_origin) / $::sites_row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set first [expr {([$box yMin] - $::sites_row_origin) / $::sites_row_height}]
    set last [expr {([$box yMax] - 1 - $::sites_row_origin) / $::sites_row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
  set ::sites_rows {}
  set ::sites_free {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set index [expr {($row_y - $::sites_row_origin) / $::sites_row_height}]
    dict set ::sites_rows $row_y [list $row_x [$row getOrient] $site]
    set runs {}
    set low $row_x
    set busy [expr {[dict exists $taken $index] ? [sites_merge [dict get $taken $index]] : {}}]
    foreach interval $busy {
      lassign $interval busy_low busy_high
      if {$busy_low > $low} {
        lappend runs [list $low [expr {min($busy_low, $row_end)}]]
      }
      set low [expr {max($low, $busy_high)}]
    }
    if {$low < $row_end} {
      lappend runs [list $low $row_end]
    }
    dict set ::sites_free $row_y $runs
  }
}

# Moves a cell to the nearest clear site of a free run within the band of
# rows around its place, and takes that site from the run.
proc sites_move {inst band} {
  lassign [$inst getLocation] target_x target_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set best_cost -1
  dict for {y runs} $::sites_free {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $band || ($best_cost >= 0 && $dy >= $best_cost)} {
      continue
    }
    lassign [dict get $::sites_rows $y] row_x orient site
    set index 0
    foreach run $runs {
      lassign $run low high
      if {$high - $low >= $width} {
        set x [expr {max($low, min($high - $width, $target_x))}]
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {$x < $low} {
          incr x $site
        }
        set x [clear_position $master $x $y $low $high $site]
        if {$x ne ""} {
          set cost [expr {$dy + abs($x - $target_x)}]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best_cost $cost
            set best [list $y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {$best_cost < 0} {
    return -1
  }
  lassign $best y index x orient
  set runs [dict get $::sites_free $y]
  lassign [lindex $runs $index] low high
  set pieces {}
  if {$x > $low} {
    lappend pieces [list $low $x]
  }
  if {$x + $width < $high} {
    lappend pieces [list [expr {$x + $width}] $high]
  }
  dict set ::sites_free $y [lreplace $runs $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  return $best_cost
}

# Every cell for which is_new answers 1 whose pins the held wiring shuts in
# moves to the nearest clear site. Returns the count moved; a cell that
# finds no site within 300 um stops the stage.
proc sites_clear_new {is_new {keep_net ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  sites_held_cuts $keep_net
  set shut {}
  foreach inst [$block getInsts] {
    if {![$is_new $inst] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![pins_clear [$inst getMaster] $x $y]} {
      lappend shut $inst
    }
  }
  if {[llength $shut] == 0} {
    puts "sites: every new cell has its pins clear"
    return 0
  }
  foreach inst $shut {
    $inst setPlacementStatus NONE
  }
  sites_free_runs
  set far 0
  set moves {}
  foreach inst $shut {
    set from [$inst getLocation]
    set cost [sites_move $inst [expr {round(300.0 * $dbu)}]]
    if {$cost < 0} {
      error "sites: no clear site within 300 um of [$inst getName]"
    }
    $inst setPlacementStatus PLACED
    set far [expr {max($far, $cost)}]
    lappend moves [list $cost [$inst getName] [[$inst getMaster] getName] $from]
  }
  set steps {0 0 0 0}
  foreach move $moves {
    set um [expr {[lindex $move 0] / double($dbu)}]
    lset steps [expr {$um < 5 ? 0 : $um < 20 ? 1 : $um < 50 ? 2 : 3}] [expr {[lindex $steps [expr {$um < 5 ? 0 : $um < 20 ? 1 : $um < 50 ? 2 : 3}]] + 1}]
  }
  puts "sites: moves under 5 um [lindex $steps 0], 5 to 20 um [lindex $steps 1], 20 to 50 um [lindex $steps 2], 50 um and more [lindex $steps 3]"
  foreach move [lrange [lsort -integer -decreasing -index 0 $moves] 0 4] {
    puts [format "sites: moved %.1f um: %s (%s) from %s" [expr {[lindex $move 0] / double($dbu)}] {*}[lrange $move 1 end]]
  }
  puts [format "sites: %d new cells moved off shut sites, farthest %.1f um" [llength $shut] [expr {$far / double($dbu)}]]
  return [llength $shut]
}

# ---------------------------------------------------------------------------
# Blockages for the router's legalizer
# ---------------------------------------------------------------------------

# Placement blockages over every span of a row that the held wiring shuts,
# within the row's free runs, so that the legalizer puts new and resized
# cells where their pins stay open and sites_clear_new has little left to
# move. Returns the blockages, which sites_unblock removes again before the
# stage is saved.
proc sites_block_shut {{keep_net ""}} {
  set block [ord::get_db_block]
  sites_held_cuts $keep_net
  sites_free_runs
  set blockages {}
  dict for {row_y runs} $::sites_free {
    set row [expr {($row_y - $::sites_row_origin) / $::sites_row_height}]
    if {![dict exists $::sites_cuts $row]} {
      continue
    }
    set top [expr {$row_y + $::sites_row_height}]
    set cuts [dict get $::sites_cuts $row]
    if {[dict exists $::sites_metal1 $row]} {
      set cuts [sites_merge [concat $cuts [dict get $::sites_metal1 $row]]]
    }
    set runs [lsort -integer -index 0 $runs]
    set i 0
    set j 0
    while {$i < [llength $runs] && $j < [llength $cuts]} {
      lassign [lindex $runs $i] low high
      lassign [lindex $cuts $j] cut_low cut_high
      set from [expr {max($low, $cut_low)}]
      set to [expr {min($high, $cut_high)}]
      if {$from < $to} {
        lappend blockages [odb::dbBlockage_create $block $from $row_y $to $top]
      }
      if {$high <= $cut_high} {
        incr i
      } else {
        incr j
      }
    }
  }
  puts "sites: [llength $blockages] placement blockages over shut spans of the free runs"
  return $blockages
}

proc sites_unblock {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
