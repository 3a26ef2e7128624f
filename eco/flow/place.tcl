# ---------------------------------------------------------------------------
# place.tcl : BIST cells into the free sites beside their macros
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_libraries
read_db $build_dir/7_1_insert.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every 1.0 cell stays where it is. The new cells take the sites of the 1.0
# filler, which the finish stage puts back in what is left.
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]]} {
    lappend new_cells $inst
  }
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [$row getOrient] [[$row getSite] getWidth]]
}

set free {}
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  odb::dbInst_destroy $inst
  incr filler_count
}

# Abutting filler cells merge into one free run per stretch of row.
set free_rows {}
dict for {y runs} $free {
  set merged {}
  foreach run [lsort -integer -index 0 $runs] {
    lassign $run low high
    if {[llength $merged] > 0 && [lindex $merged end 1] == $low} {
      lset merged end 1 $high
    } else {
      lappend merged [list $low $high]
    }
  }
  dict set free_rows $y $merged
}
set row_ys [lsort -integer [dict keys $free_rows]]
puts "bist_place: $filler_count filler cells removed, free runs in [llength $row_ys] rows"

# ---------------------------------------------------------------------------
# Sites under held wiring
# ---------------------------------------------------------------------------

# The ECO routes its nets around the 1.0 wiring, which it holds as it lies,
# so a new cell goes only where its pins can be reached (sites.tcl).
source [file join [file dirname [info script]] sites.tcl]
sites_held_cuts

# ---------------------------------------------------------------------------
# Start points
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to. Macro
# pins weigh more, so that a lane keeps to its own macro. Nets that fan out
# widely, the unit's reset and scan enable among them, pull nowhere.
set macro_weight 8
set fanout_cap   24

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position {}
proc anchor_mean {inst {cap 0}} {
  if {$cap == 0} {
    set cap $::fanout_cap
  }
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $cap} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[[$other_inst getMaster] isBlock]} {
        lassign [box_center [$other getBBox]] x y
        set w $::macro_weight
      } elseif {[dict exists $::position [$other_inst getName]]} {
        lassign [dict get $::position [$other_inst getName]] x y
        set w 1
      } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
        lassign [box_center [$other_inst getBBox]] x y
        set w 1
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $w * $x}]
      set sum_y [expr {$sum_y + $w * $y}]
      incr weight $w
    }
    foreach bterm [$net getBTerms] {
      lassign [box_center [$bterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr weight
    }
  }
  if {$weight == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

# Gates that drive 1.0 cells, the port blocking, start at the mean of the
# 1.0 cells that they connect to, since the 1.0 nets keep their wires.
set pinned {}
foreach inst $new_cells {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    continue
  }
  set drives_base 0
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_cap} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match u_mbist.* [$other_inst getName]] || [[$other_inst getMaster] isBlock]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set drives_base 1
      }
      lassign [box_center [$other_inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$drives_base} {
    set point [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    dict set pinned [$inst getName] $point
    dict set position [$inst getName] $point
  }
}
puts "bist_place: [dict size $pinned] gates start beside the 1.0 cells that they drive"

# Cells reach their neighbours' start points over a few passes.
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $pinned [$inst getName]]} {
      continue
    }
    set point [anchor_mean $inst]
    if {$point ne ""} {
      dict set position [$inst getName] $point
    }
  }
}

# Start rule
# The start rule reads ports on three die edges in one cycle. Its gates and
# the registers that it loads start at one point, the mean of their start
# points, so that legalization packs them together. Placed one by one, each
# at the mean of its placed neighbours, they had spread over 550 x 300 um
# and put about 3.5 mm of wire on the path from mod3_ready (run R21). Gates
# that also feed 1.0 cells, such as the port blocking, stay by those cells.
proc start_rule_cone {} {
  set cone {}
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_mbist\.(accept|blocked|seen)_q} [$inst getName]]} {
      dict set cone [$inst getName] $inst
      lappend queue [[$inst findITerm D] getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    if {[dict exists $cone $name] || ![string match u_mbist.* $name]
        || [string match u_mbist.read_buffer_* $name] || [string match u_mbist.port_buffer_* $name]
        || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    set shared 0
    foreach load [$net getITerms] {
      if {![string match u_mbist.* [[$load getInst] getName]]} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }
    dict set cone $name $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cone
}

set cone [start_rule_cone]
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name inst} $cone {
  if {[dict exists $position $name]} {
    lassign [dict get $position $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  error "bist_place: no start point for the start rule"
}
set cone_point [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
dict for {name inst} $cone {
  dict set position $name $cone_point
}
puts "bist_place: start rule of [dict size $cone] cells from ([expr {[lindex $cone_point 0] / $dbu}], [expr {[lindex $cone_point 1] / $dbu}]) um"
# A read buffer starts on the pin that it reads.
foreach inst $new_cells {
  if {[string match u_mbist.read_buffer_* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    dict set position [$inst getName] [box_center [$driver getBBox]]
  }
}

# A port buffer starts on its port.
foreach inst $new_cells {
  if {[string match u_mbist.port_buffer_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
        dict set position [$inst getName] [box_center [[lindex [$net getBTerms] 0] getBBox]]
      }
    }
  }
}

# Tie cells and the unit's own buffers see only wide nets.
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    set point [anchor_mean $inst 100000]
    if {$point eq ""} {
      error "bist_place: [$inst getName] connects to nothing placed"
    }
    dict set position [$inst getName] $point
  }
}

# ---------------------------------------------------------------------------
# Legalization into free runs
# ---------------------------------------------------------------------------

# Cells are taken lane by lane, registers first, and each goes to the free
# site nearest its start point. The lanes' read and input registers are
# then closest to their macro pins, and the logic behind them fills outward.
proc cell_rank {inst} {
  set name [$inst getName]
  set register [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
  if {[string match u_mbist.read_buffer_* $name] || [string match u_mbist.port_buffer_* $name]} {
    return 0
  }
  if {[string match *.g_capture.read_q* $name]} {
    return 1
  }
  if {[string match u_mbist.g_* $name]} {
    return [expr {$register ? 2 : 3}]
  }
  return [expr {$register ? 4 : 5}]
}

# Bank read registers alternate between the banks, bit by bit, so that
# neither bank's lane takes the free sites that the other's pins need.
set ordered {}
foreach inst $new_cells {
  set name [$inst getName]
  set bit 0
  regexp {read_q\\?\[(\d+)\\?\]|_(\d+)$} $name -> bit other
  if {$bit eq ""} {
    set bit [expr {$other eq "" ? 0 : $other}]
  }
  lappend ordered [list [cell_rank $inst] $bit $name $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]]

proc place_nearest {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best_cost -1
  foreach y $::row_ys {
    set dy [expr {abs($y - $target_y)}]
    if {$best_cost >= 0 && $dy >= $best_cost} {
      continue
    }
    lassign [dict get $::rows $y] row_x orient site
    set index 0
    foreach run [dict get $::free_rows $y] {
      lassign $run low high
      if {$high - $low >= $width} {
        set x [expr {max($low, min($high - $width, $target_x - $width / 2))}]
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {$x < $low} {
          incr x $site
        }
        set x [clear_position [$inst getMaster] $x $y $low $high $site]
        if {$x ne "" && $x + $width <= $high} {
          set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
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
    error "bist_place: no free run holds [$inst getName]"
  }
  lassign $best y index x orient
  set runs [dict get $::free_rows $y]
  lassign [lindex $runs $index] low high
  set pieces {}
  if {$x > $low} {
    lappend pieces [list $low $x]
  }
  if {$x + $width < $high} {
    lappend pieces [list [expr {$x + $width}] $high]
  }
  dict set ::free_rows $y [lreplace $runs $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

# Row lists are long, so the search keeps to the rows near the start point.
set all_rows $row_ys
proc legalize {inst x y} {
  set band [expr {round(150.0 * [[ord::get_db_block] getDefUnits])}]
  set ::row_ys {}
  foreach row_y $::all_rows {
    if {abs($row_y - $y) <= $band} {
      lappend ::row_ys $row_y
    }
  }
  if {[catch {place_nearest $inst $x $y}]} {
    set ::row_ys $::all_rows
    place_nearest $inst $x $y
  }
  set ::row_ys $::all_rows
  dict set ::position [$inst getName] [box_center [$inst getBBox]]
}

# Read buffers and registers first
set logic {}
foreach item $ordered {
  set inst [lindex $item 3]
  if {[lindex $item 0] >= 2 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    lappend logic $inst
    continue
  }
  legalize $inst {*}[dict get $position [$inst getName]]
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# Each new register joins the clock of its kind: a lane's input registers
# the input offset group of its macro, a bank lane's read registers the
# packet buffer's capture group, and the others a plain clk_core leaf. The
# registers stand in small clusters, each on a strong leaf buffer of its own
# amid them, because the free sites spread a lane over up to a millimetre. A
# copy of the nearest 1.0 leaf buffer of the kind, on the same input net and
# beside its twin, drives up to eight of those leaves, so that their arrival
# follows the group's, one buffer later.
source [file join $flow_dir scan.tcl]
source [env_or BIST_BASE_GROUPS build/mcb/3_offset_groups.tcl]

set group_of {}
dict for {group members} $offset_groups {
  foreach name $members {
    dict set group_of $name $group
  }
}

# Leaf buffers of the 1.0 clk_core registers, by group or plain
set leaf_sources {}
set seen_drivers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match u_mbist.* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $seen_drivers [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  dict set seen_drivers [$buffer getName] 1
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  if {[scan_clock_port $clock_pin] ne "clk_core"} {
    continue
  }
  set kind plain
  if {[dict exists $group_of [$inst getName]]} {
    set kind [dict get $group_of [$inst getName]]
  }
  dict lappend leaf_sources $kind [list $buffer [box_center [$buffer getBBox]]]
}

# Lane of a new register and the group that it joins
proc macro_group {macro_name} {
  if {[regexp {u_reorder(\d)_} $macro_name -> carrier]} {
    return reorder${carrier}_inputs
  }
  return pktbuf_inputs
}
set input_pins {*_ADDR* *_DIN* *_MEN *_WEN *_REN}
proc register_kind {inst} {
  if {[string match *.g_capture.read_q* [$inst getName]]} {
    return pktbuf_capture
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      set macro [$load getInst]
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      foreach pattern $::input_pins {
        if {[string match $pattern [[$load getMTerm] getName]]} {
          return [macro_group [$macro getName]]
        }
      }
    }
  }
  return plain
}

set by_kind {}
foreach inst $new_cells {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict lappend by_kind [register_kind $inst] [list $inst {*}[box_center [$inst getBBox]]]
  }
}

# Clusters of at most eight, halved along the longer side until each also
# spans at most the given half perimeter (0 for any)
proc clusters {items size spread} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && ($spread == 0 || $width + $height <= $spread))} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $spread] [clusters [lrange $sorted $half end] $size $spread]]
}

proc cluster_center {cluster} {
  set sum_x 0
  set sum_y 0
  foreach item $cluster {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

# Loads that a clock net can still take
set net_loads {}
proc net_room {net} {
  set name [$net getName]
  if {![dict exists $::net_loads $name]} {
    dict set ::net_loads $name [expr {[llength [$net getITerms]] - 1}]
  }
  return [expr {$::cts_cluster_size - [dict get $::net_loads $name]}]
}

# A clock buffer on an input net, with a new output net
set clock_count 0
proc clock_buffer {master input_net x y} {
  set block [ord::get_db_block]
  set name [format "u_mbist.clock_%d" $::clock_count]
  set output [odb::dbNet_create $block [format "u_mbist.clock_net_%d" $::clock_count]]
  incr ::clock_count
  set buffer [odb::dbInst_create $block $master $name]
  $output setSigType CLOCK
  if {$input_net ne ""} {
    net_room $input_net
    dict incr ::net_loads [$input_net getName]
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    [$buffer findITerm A] connect $input_net
    $input_net setDoNotTouch $held
  }
  [$buffer findITerm X] connect $output
  lappend ::new_cells $buffer
  legalize $buffer $x $y
  return $buffer
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set lag_master [[ord::get_db] findMaster [env_or BIST_LAG_CELL sg13g2_buf_2]]

# Leaves amid their registers
set leaf_spread [expr {round([env_or BIST_LEAF_SPREAD 120] * $dbu)}]
set leaves {}
dict for {kind items} $by_kind {
  if {![dict exists $leaf_sources $kind]} {
    error "bist_place: no 1.0 clock leaf of kind $kind"
  }
  foreach cluster [clusters $items $cts_cluster_size $leaf_spread] {
    set leaf [clock_buffer $leaf_master "" {*}[cluster_center $cluster]]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach item $cluster {
      [[lindex $item 0] findITerm CLK] connect $leaf_net
    }
    dict lappend leaves $kind [list $leaf {*}[box_center [$leaf getBBox]]]
  }
}

# Branches: the leaves of a kind in groups of eight. A new leaf stands in
# for a 1.0 leaf buffer of the kind (the twin), so its branch stands in for
# the twin's parent: it hangs on the parent's input net, beside the parent,
# and the new registers' arrival follows the twin's registers'. A branch is
# never weaker than the leaves, because it drives their long wires. Where
# the parent is the last delay cell of an offset chain, a small lag buffer
# goes ahead of the branch, since branch and leaf alone came up to 0.13 ns
# short of that cell and the group's driver (run R19).
proc parent_of {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# With the sites under held wiring taken out, the bank lanes' capture
# registers spread further, and at 500 um the clusters of the packet buffer
# capture kind outnumbered the room on its three parents' input nets (eight
# loads each), so a group may span 700 um.
set branch_spread [expr {round([env_or BIST_BRANCH_SPREAD 700] * $dbu)}]
dict for {kind items} $leaves {
  foreach cluster [clusters $items $cts_cluster_size $branch_spread] {
    lassign [cluster_center $cluster] x y
    set best ""
    foreach source [dict get $leaf_sources $kind] {
      lassign $source twin point
      set parent [parent_of $twin]
      if {$parent eq "" || [net_room [[$parent findITerm A] getNet]] <= 0} {
        continue
      }
      lassign [box_center [$parent getBBox]] parent_x parent_y
      set d [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $twin $d $parent]
      }
    }
    if {$best eq ""} {
      error "bist_place: no $kind leaf has a parent with room for a branch"
    }
    lassign $best twin distance parent
    set input_net [[$parent findITerm A] getNet]
    lassign [box_center [$parent getBBox]] parent_x parent_y
    set master [$parent getMaster]
    if {[string match *dlygate* [$master getName]]} {
      set lag [clock_buffer $lag_master $input_net $parent_x $parent_y]
      set input_net [[$lag findITerm X] getNet]
    }
    if {![regexp {sg13g2_buf_(8|16)$} [$master getName]]} {
      set master $leaf_master
    }
    set branch [clock_buffer $master $input_net $parent_x $parent_y]
    set branch_net [[$branch findITerm X] getNet]
    set far 0
    foreach item $cluster {
      [[lindex $item 0] findITerm A] connect $branch_net
      set far [expr {max($far, abs([lindex $item 1] - $parent_x) + abs([lindex $item 2] - $parent_y))}]
    }
    puts [format "bist_place: %-20s %-16s %d leaves, parent %s (%s), farthest leaf %.0f um" [$branch getName] $kind \
      [llength $cluster] [$parent getName] [[$parent getMaster] getName] [expr {$far / double($dbu)}]]
  }
}
puts "bist_place: [dict size $by_kind] register kinds, $clock_count clock buffers"

# ---------------------------------------------------------------------------
# Reset leaves
# ---------------------------------------------------------------------------

# The unit's core reset reached every new register through one buffer on
# a 1.0 reset net, and repair strung up to 30 buffers from it across the
# die: with the 1.0 wiring held, the recovery check of the farthest
# registers failed by 1.2 ns (run R26). The new registers on that net take
# the core reset from the 1.0 reset tree beside them instead: in clusters of
# up to eight within 100 um, each on a sg13g2_buf_2 leaf fed from the
# nearest 1.0 net of the same tree (the nets that buffers alone join to the
# driver of the unit's reset input) with room for one more load. Every
# such net carries the same signal, so the function is the same.
set reset_buffer [$block findInst u_mbist.reset_buffer]
if {$reset_buffer eq "NULL"} {
  error "bist_place: no u_mbist.reset_buffer"
}
set reset_net [[$reset_buffer findITerm X] getNet]
set tree_input [[$reset_buffer findITerm A] getNet]
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}
# The root: back through buffers from the reset buffer's input
set root $tree_input
while {1} {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [string match u_mbist.* [[$driver getInst] getName]]} {
    break
  }
  set root [[[$driver getInst] findITerm A] getNet]
}
# The tree: forward through 1.0 buffers from the root
set tree {}
set queue [list $root]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $tree [$net getName]]} {
    continue
  }
  dict set tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match u_mbist.* [$inst getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
}
# Taps: the loads of the tree's nets with room, register reset pins and
# buffer inputs alike, as the places where a leaf can join the net
set taps {}
dict for {name net} $tree {
  if {[net_room $net] <= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_mbist.* [[$iterm getInst] getName]]} {
      lappend taps [list $net {*}[box_center [[$iterm getInst] getBBox]]]
    }
  }
}
puts "bist_place: reset tree from [$root getName]: [dict size $tree] nets, [llength $taps] loads on nets with room"
set reset_items {}
foreach iterm [$reset_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    lappend reset_items [list $iterm {*}[box_center [[$iterm getInst] getBBox]]]
  }
}
set reset_master [[ord::get_db] findMaster sg13g2_buf_2]
set reset_count 0
set reset_far 0
foreach cluster [clusters $reset_items $cts_cluster_size [expr {round(100.0 * $dbu)}]] {
  lassign [cluster_center $cluster] x y
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    if {[net_room $net] <= 0} {
      continue
    }
    set d [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $net $d]
    }
  }
  if {$best eq ""} {
    error "bist_place: no 1.0 reset net with room for a reset leaf"
  }
  lassign $best net distance
  set leaf [odb::dbInst_create $block $reset_master [format "u_mbist.reset_leaf_%d" $reset_count]]
  set output [odb::dbNet_create $block [format "u_mbist.reset_leaf_net_%d" $reset_count]]
  incr reset_count
  net_room $net
  dict incr net_loads [$net getName]
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $output
  foreach item $cluster {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_cells $leaf
  legalize $leaf $x $y
  set reset_far [expr {max($reset_far, $distance)}]
}
if {[llength [$reset_net getITerms]] <= 1} {
  odb::dbInst_destroy $reset_buffer
  odb::dbNet_destroy $reset_net
  set new_cells [lsearch -all -inline -not -exact $new_cells $reset_buffer]
  set logic [lsearch -all -inline -not -exact $logic $reset_buffer]
  puts "bist_place: u_mbist.reset_buffer drives nothing now and is removed"
}
puts [format "bist_place: %d reset leaves for %d registers, farthest from its 1.0 net %.0f um" \
  $reset_count [llength $reset_items] [expr {$reset_far / double($dbu)}]]

# ---------------------------------------------------------------------------
# Logic
# ---------------------------------------------------------------------------

foreach inst $logic {
  if {[dict exists $cone [$inst getName]]} {
    set point $cone_point
  } elseif {[dict exists $pinned [$inst getName]]} {
    set point [dict get $pinned [$inst getName]]
  } else {
    set point [anchor_mean $inst]
  }
  if {$point eq ""} {
    set point [dict get $position [$inst getName]]
  }
  legalize $inst {*}$point
}

# ---------------------------------------------------------------------------
# Distance of each lane from its macro
# ---------------------------------------------------------------------------

# Each lane register's distance to the nearest pin of its macro that its
# own net reaches, directly or through a read buffer (Manhattan, um).
proc lane_of {name} {
  if {[regexp {^u_mbist\.g_(bank|reorder)\\?\[(\d+)\\?\]} $name -> kind index]} {
    return "$kind$index"
  }
  return controller
}

set lane_distance {}
foreach inst $new_cells {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  set nearest -1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match u_mbist.read_buffer_* [$other_inst getName]]} {
        set other [[[$other_inst findITerm A] getNet] getFirstOutput]
        set other_inst [$other getInst]
      }
      if {[[$other_inst getMaster] isBlock]} {
        lassign [box_center [$other getBBox]] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
    }
  }
  if {$nearest >= 0} {
    dict lappend lane_distance [lane_of [$inst getName]] [expr {double($nearest) / $dbu}]
  }
}
puts "bist_place: lane registers at macro pins, distance in um"
puts [format "  %-12s %9s %9s %9s" lane registers mean largest]
foreach lane [lsort [dict keys $lane_distance]] {
  set values [dict get $lane_distance $lane]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "  %-12s %9d %9.1f %9.1f" $lane [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# The 1.0 cells are locked for the check, so that the legalizer can move
# only new cells, and any move of a new cell shows a fault in the above.
set status {}
foreach inst [$block getInsts] {
  if {![string match u_mbist.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach inst $new_cells {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst $new_cells {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
    incr moved
  }
}
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose
puts "bist_place: [llength $new_cells] cells placed, $moved moved by the legalizer"

write_stage 7_2_place
