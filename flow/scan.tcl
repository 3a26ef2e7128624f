# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

# The kit's scan flops have two more pins than their plain twins, so the
# database refuses a master swap. Each flop is rebuilt under its own name.

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_map $plain]} {
      continue
    }
    set name [$inst getName]
    if {[string match $::scan_excluded_pattern $name]} {
      incr kept
      continue
    }

    set scan_master [$db findMaster [dict get $::scan_map $plain]]
    set scan_inst [odb::dbInst_create $block $scan_master scan_swap_tmp]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  puts "scan: $swapped flops swapped, $kept synchronizer first stages left plain"
  if {$swapped == 0} {
    error "scan: no flop was swapped"
  }
}

# ---------------------------------------------------------------------------
# Clock domain of a flop
# ---------------------------------------------------------------------------

# Walks from a clock pin back through gates and buffers to the input port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# Orders units along columns, up one and down the next. A unit is one flop or
# one offset group, whose members then stay next to each other.
proc scan_serpentine {units column_width} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set column [expr {int(floor($x / $column_width))}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $members]
  }
  set ordered {}
  foreach unit [lsort -real -index 1 $keyed] {
    lappend ordered $unit
  }
  set ordered [lsort -integer -index 0 $ordered]
  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Cuts an ordered list into chains of nearly equal length.
proc scan_split {flops count} {
  set total [llength $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($total * $index) / $count}]
    set last [expr {($total * ($index + 1)) / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan: port $name has no net"
  }
  return $net
}

proc scan_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# The tied-low scan output comes from a tie cell, directly or through port
# buffers. The stage next to the tie is moved onto the chain's last flop.
# After buffer removal the tie net can keep the port's name while it still
# feeds constant register inputs, and a netlist writer would then join those
# inputs to the port again, so that net is renamed.
proc scan_connect_output {port q_net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [scan_port_net $port]
  set input ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: $port has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      if {$input eq ""} {
        $bterm connect $q_net
        if {[$net getName] eq $port} {
          $net rename "${port}_tie"
        }
      } else {
        $input disconnect
        $input connect $q_net
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
      return
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      error "scan: $port is driven by $master, not by a tie cell or a buffer from one"
    }
    set net [$input getNet]
  }
  error "scan: $port has no tie cell within 8 stages"
}

proc scan_stitch {offset_groups} {
  set block [ord::get_db_block]
  set column_width 30.0
  set dbu [$block getDefUnits]

  # Flops by domain
  set member_group {}
  dict for {group members} $offset_groups {
    foreach name $members {
      dict set member_group $name $group
    }
  }
  set domains {}
  set grouped {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan: [$inst getName] has no clock port"
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [$inst getName]
    if {[dict exists $member_group $name]} {
      dict lappend grouped "$port/[dict get $member_group $name]" [list $x $y $inst]
    } else {
      dict lappend domains $port [list $x $y [list $inst]]
    }
  }

  # Offset groups as single units at their centroid
  dict for {key members} $grouped {
    set port [lindex [split $key /] 0]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    set insts {}
    foreach member [lsort -real -index 0 $members] {
      lappend insts [lindex $member 2]
    }
    dict lappend domains $port [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $insts]
  }

  # Chains and their ports
  set plan [list clk_core $::scan_chains_core clk_rx0 1 clk_rx1 1 clk_rx2 1 clk_rx3 1]
  set missing [dict keys $domains]
  set chain 0
  foreach {port count} $plan {
    if {![dict exists $domains $port]} {
      error "scan: no scan flop on $port"
    }
    set missing [lsearch -all -inline -not -exact $missing $port]
    set flops [scan_serpentine [dict get $domains $port] $column_width]
    foreach members [scan_split $flops $count] {
      set previous [scan_port_net scan_in\[$chain\]]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [scan_q_net $inst]
      }
      scan_connect_output scan_out\[$chain\] $previous
      puts [format "scan: chain %2d on %-8s %5d flops" $chain $port [llength $members]]
      incr chain
    }
  }
  if {[llength $missing] > 0} {
    error "scan: flops on clocks without a chain: $missing"
  }
}
