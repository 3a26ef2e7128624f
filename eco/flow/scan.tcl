# ---------------------------------------------------------------------------
# scan.tcl : BIST registers into the clk_core scan chains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]
source [file join $flow_dir scan.tcl]

read_libraries
read_db $build_dir/7_2_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------------------
# 1.0 chains
# ---------------------------------------------------------------------------

# A chain is walked back from its scan_out port, through the buffers and
# inverter pairs that repair put between registers, to scan_in. Each step
# back has one driver, where a walk forward would branch into the logic.
proc scan_source {net chain} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return ""
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "bist_scan: chain $chain: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm CLK] ne "NULL"} {
      error "bist_scan: chain $chain passes [$inst getName], which is no buffer"
    }
    set net [$input getNet]
  }
  error "bist_scan: chain $chain has over 32 cells between two registers"
}

set chains {}
set lengths {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set inst [scan_source [scan_port_net scan_out\[$chain\]] $chain]
  if {$inst eq "" || [scan_clock_port [$inst findITerm CLK]] ne "clk_core"} {
    error "bist_scan: chain $chain is empty or not on clk_core"
  }
  set links {}
  while {$inst ne ""} {
    set pin [$inst findITerm SCD]
    set previous [scan_source [$pin getNet] $chain]
    set links [linsert $links 0 [list $previous $pin]]
    set inst $previous
  }
  dict set chains $chain $links
  dict set lengths $chain [llength $links]
  puts "bist_scan: 1.0 chain $chain has [llength $links] registers"
}

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

set units {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    lassign [center $inst] x y
    lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [list $inst]]
  }
}
set registers [scan_serpentine $units 30.0]
set total [llength $registers]
foreach length [dict values $lengths] {
  incr total $length
}

# Chains stay within one register of each other: the shortest take one more.
set base [expr {$total / $scan_chains_core}]
set extra [expr {$total % $scan_chains_core}]
set adds {}
set rank 0
foreach {chain length} [lsort -integer -stride 2 -index 1 -decreasing $lengths] {
  set target [expr {$base + ($rank < $extra ? 1 : 0)}]
  if {$target < $length} {
    error "bist_scan: chain $chain has $length registers, over its share $target"
  }
  dict set adds $chain [expr {$target - $length}]
  incr rank
}

# Consecutive runs of the ordered registers, one for each chain's share
set sizes [lsort -integer [dict values $adds]]
set groups {}
set first 0
foreach size $sizes {
  lappend groups [lrange $registers $first [expr {$first + $size - 1}]]
  incr first $size
}

# ---------------------------------------------------------------------------
# Insertion points
# ---------------------------------------------------------------------------

# A run goes between two registers of a chain where it adds the least wire.
# It never starts at scan_in: its first register would then be timed
# against the port in shift, with a clock one leaf buffer later than the
# 1.0 registers and, in an input offset group, 0.7 ns later still.
proc best_link {chain group} {
  set head [center [lindex $group 0]]
  set tail [center [lindex $group end]]
  set best ""
  foreach link [dict get $::chains $chain] {
    lassign $link previous pin
    if {$previous eq ""} {
      continue
    }
    set from [center $previous]
    set to [center [$pin getInst]]
    set cost [expr {[distance $from $head] + [distance $tail $to] - [distance $from $to]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $link]
    }
  }
  return $best
}

set options {}
set index 0
foreach group $groups {
  dict for {chain count} $adds {
    if {$count != [llength $group]} {
      continue
    }
    lappend options [list {*}[best_link $chain $group] $index $chain]
  }
  incr index
}

set taken_groups {}
set taken_chains {}
set plan {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost link group chain
  if {[dict exists $taken_groups $group] || [dict exists $taken_chains $chain]} {
    continue
  }
  dict set taken_groups $group 1
  dict set taken_chains $chain 1
  lappend plan [list $chain $group $link $cost]
}
if {[llength $plan] != [llength $groups]} {
  error "bist_scan: [llength $plan] of [llength $groups] runs found a chain"
}

# The greedy match leaves the last runs far from their chains. Two runs of
# one length trade chains while that shortens the wire.
set option_of {}
foreach option $options {
  lassign $option cost link group chain
  dict set option_of $group,$chain [list $cost $link]
}
set improved 1
while {$improved} {
  set improved 0
  for {set i 0} {$i < [llength $plan]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $plan]} {incr j} {
      lassign [lindex $plan $i] chain_i group_i link_i cost_i
      lassign [lindex $plan $j] chain_j group_j link_j cost_j
      if {![dict exists $option_of $group_i,$chain_j] || ![dict exists $option_of $group_j,$chain_i]} {
        continue
      }
      lassign [dict get $option_of $group_i,$chain_j] swap_i swap_link_i
      lassign [dict get $option_of $group_j,$chain_i] swap_j swap_link_j
      if {$swap_i + $swap_j < $cost_i + $cost_j} {
        lset plan $i [list $chain_j $group_i $swap_link_i $swap_i]
        lset plan $j [list $chain_i $group_j $swap_link_j $swap_j]
        set improved 1
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

foreach entry [lsort -integer -index 0 $plan] {
  lassign $entry chain group link cost
  lassign $link previous pin
  set members [lindex $groups $group]
  # The run starts behind a buffer of its own beside the 1.0 driver, so
  # that the 1.0 net stays short and hold repair can delay the step onto the
  # first new register on a new net.
  set net [$pin getNet]
  set source [$net getFirstOutput]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  set head [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] u_mbist.scan_head_$chain]
  [$head findITerm A] connect $net
  $net setDoNotTouch $held
  set net [odb::dbNet_create $block u_mbist.scan_head_net_$chain]
  [$head findITerm X] connect $net
  if {$source ne "NULL"} {
    lassign [center [$source getInst]] x y
  } else {
    lassign [center [lindex $members 0]] x y
  }
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [scan_q_net $inst]
  }
  $pin connect $net
  puts [format "bist_scan: chain %2d %5d + %2d registers, after %s, %.0f um more wire" $chain \
    [dict get $lengths $chain] [llength $members] [expr {$previous eq "" ? "scan_in" : [$previous getName]}] \
    [expr {double($cost) / $dbu}]]
}

# The head buffers sit on their drivers and are legalized with only new
# cells free to move.
set status {}
foreach inst [$block getInsts] {
  if {![string match u_mbist.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
# The legalizer keeps off the spans where the held 1.0 wiring would shut a
# new cell's pins in (sites.tcl), and a cell that it still puts on one moves
# to the nearest clear site.
source [file join [file dirname [info script]] sites.tcl]
set shut_blockages [sites_block_shut]
detailed_placement
sites_unblock $shut_blockages
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
proc is_new_cell {inst} {
  return [string match u_mbist.* [$inst getName]]
}
sites_clear_new is_new_cell
check_placement -verbose

write_stage 7_3_scan
