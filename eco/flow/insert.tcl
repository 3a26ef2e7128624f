# ---------------------------------------------------------------------------
# insert.tcl : BIST ports, cells and macro pins into the 1.0 layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/setup.tcl]

set base_db    [env_or BIST_BASE_DB build/mcb/6_final.odb]
set lists_file [env_or BIST_LISTS $build_dir/bist_lists.tcl]

read_libraries
read_db $base_db
source $lists_file

set block [ord::get_db_block]
set db [ord::get_db]

# Every 1.0 net whose pins change is released from dont_touch for the edit
# and held again at the end, so that repair keeps off it.
set held_nets {}
proc release_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets [$net getName]
  }
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# The new ports continue the test ports along the south edge east of
# test_mode, on the same layer, size and pitch.
set test_pin [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
set pin_layer  [$test_pin getTechLayer]
set pin_width  [expr {[$test_pin xMax] - [$test_pin xMin]}]
set pin_height [expr {[$test_pin yMax] - [$test_pin yMin]}]
set pin_pitch  [expr {round(4.32 * [$block getDefUnits])}]

set new_ports {mbist_start INPUT mbist_done OUTPUT}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend new_ports "mbist_fail\[$bit\]" OUTPUT
}

set x [$test_pin xMin]
foreach {name direction} $new_ports {
  set x [expr {$x + $pin_pitch}]
  foreach other [$block getBTerms] {
    set box [$other getBBox]
    if {[$box yMin] == 0 && abs([$box xMin] - $x) < $pin_pitch / 2} {
      error "bist_insert: pin slot at $x of $name is taken by [$other getName]"
    }
  }
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer $x 0 [expr {$x + $pin_width}] $pin_height
  $bpin setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Nets of the unit's ports
# ---------------------------------------------------------------------------

# Each 1.0 net that the unit reads gets a buffer of its own beside its
# driver, so that the 1.0 paths see one small load and no long wire.
proc read_buffer {net name} {
  set block [ord::get_db_block]
  release_net $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] u_mbist.read_buffer_$name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block u_mbist.read_$name]
  [$buffer findITerm X] connect $out
  return $out
}

# Every port keeps a buffer between it and the logic. A blocked output's
# gate goes ahead of the port's 1.0 output buffer, whose input takes the
# gate's new net, so that the buffer still drives the port alone.
set port_net {}
proc port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input ne "NULL" && $output ne "NULL" && [llength [$inst getITerms]] <= 4} {
      return $inst
    }
  }
  error "bist_insert: port $port has no buffer"
}

proc split_port {port core_token port_token} {
  set buffer [port_buffer $port]
  set input [$buffer findITerm A]
  set old [$input getNet]
  release_net $old
  set new [odb::dbNet_create [ord::get_db_block] "u_mbist.port_$port"]
  $input disconnect
  $input connect $new
  dict set ::port_net $core_token $old
  dict set ::port_net $port_token $new
}
split_port s_axis_tready @core_s_axis_tready @s_axis_tready
split_port m_axis_tvalid @core_m_axis_tvalid @m_axis_tvalid
for {set k 0} {$k < 4} {incr k} {
  split_port mod${k}_valid "@core_mod_valid\[$k\]" "@mod_valid\[$k\]"
}

# 1.0 inputs are read behind their input buffers.
set inputs {s_axis_tvalid @s_axis_tvalid m_axis_tready @m_axis_tready test_mode @test_mode}
for {set k 0} {$k < 4} {incr k} {
  lappend inputs mod${k}_ready "@mod_ready\[$k\]"
}
foreach {port token} $inputs {
  dict set port_net $token [read_buffer [[[port_buffer $port] findITerm X] getNet] $port]
}

# The new ports get buffers of the 1.0 ports' own kind.
set input_master  [[[port_buffer test_mode] getMaster] getName]
set output_master [[[port_buffer s_axis_tready] getMaster] getName]
proc new_port_buffer {port master direction} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_mbist.port_buffer_$name]
  set inner [odb::dbNet_create $block u_mbist.port_net_$name]
  set outer [[$block findBTerm $port] getNet]
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  }
  dict set ::port_net "@$port" $inner
}
foreach {name direction} $new_ports {
  new_port_buffer $name [expr {$direction eq "INPUT" ? $input_master : $output_master}] $direction
}

# The unit's reset comes from the core reset's synchronized net through a
# buffer of its own, so that the unit's reset tree is new nets alone.
set reset_sink [$block findInst {u_mapper.u_pktbuf.pin_en_q[0]$_DFF_PN0_}]
if {$reset_sink eq "NULL"} {
  error "bist_insert: no packet buffer register to take the core reset from"
}
set reset_net [[$reset_sink findITerm RESET_B] getNet]
release_net $reset_net
set reset_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] u_mbist.reset_buffer]
[$reset_buffer findITerm A] connect $reset_net
set unit_reset [odb::dbNet_create $block u_mbist.rst_n]
[$reset_buffer findITerm X] connect $unit_reset
dict set port_net @rst_n $unit_reset

# Read data: bank outputs and reorder capture registers
set banks [list [find_macro u_bank0.u_macro] [find_macro u_bank1.u_macro]]
for {set b 0} {$b < 2} {incr b} {
  for {set i 0} {$i < 64} {incr i} {
    set net [[[lindex $banks $b] findITerm "A_DOUT\[$i\]"] getNet]
    dict set port_net "@bank_read_data\[[expr {64 * $b + $i}]\]" [read_buffer $net bank${b}_$i]
  }
}
for {set n 0} {$n < 256} {incr n} {
  set c [expr {$n / 64}]
  set j [expr {$n % 64}]
  set capture [$block findInst "u_demapper.u_reader.capture_q\[$c\]\[$j\]\$_DFF_P_"]
  if {$capture eq "NULL"} {
    error "bist_insert: no capture register $c $j"
  }
  dict set port_net "@reorder_read_data\[$n\]" [read_buffer [[$capture findITerm Q] getNet] reorder${c}_$j]
}

# ---------------------------------------------------------------------------
# Macro pins
# ---------------------------------------------------------------------------

# A pin that takes a signal loses its tie cell once nothing else reads it.
# The cell keeps the name that the 1.0 database gave it in the list.
set removed_ties {}
proc driving_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

proc macro_pin_to {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release_net $old
    $iterm disconnect
  }
  $iterm connect $net
  if {$old eq "NULL"} {
    return
  }
  set tie [driving_tie $old]
  if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    lappend ::removed_ties [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

# Clock leaves of the macros' own clk_core pins
proc clk_core_pin {macro} {
  if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    return [$macro findITerm A_CLK]
  }
  return [$macro findITerm B_CLK]
}

# A constant that changes turns its tie cell over in place, under the same
# name and on the same site.
set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set tie_pins    [dict create 0 L_LO 1 L_HI]
set turned 0
set kept 0
set unit_outputs {}

foreach entry $bist_macro_pins {
  lassign $entry macro_name pin token
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "bist_insert: no macro $macro_name"
  }
  set iterm [$macro findITerm $pin]
  if {$iterm eq "NULL"} {
    error "bist_insert: $macro_name has no pin $pin"
  }

  if {$token eq "@clk"} {
    set leaf [[clk_core_pin $macro] getNet]
    release_net $leaf
    macro_pin_to $iterm $leaf
    continue
  }

  if {[string index $token 0] eq "="} {
    set value [string index $token 1]
    set net [$iterm getNet]
    set tie [expr {$net eq "NULL" ? "" : [driving_tie $net]}]
    if {$tie eq ""} {
      error "bist_insert: $macro_name/$pin should be tied to $value, but no tie cell drives it"
    }
    if {[[$tie getMaster] getName] eq [[dict get $tie_masters $value] getName]} {
      incr kept
      continue
    }
    if {[llength [$net getITerms]] != 2} {
      error "bist_insert: the tie cell of $macro_name/$pin drives other pins too"
    }
    release_net $net
    set tie_name [$tie getName]
    set location [$tie getLocation]
    set orient [$tie getOrient]
    odb::dbInst_destroy $tie
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] $tie_name]
    $tie setOrient $orient
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    [$tie findITerm [dict get $tie_pins $value]] connect $net
    incr turned
    continue
  }

  if {![dict exists $unit_outputs $token]} {
    set name [string map {[ \\[ ] \\]} [string range $token 1 end]]
    dict set unit_outputs $token [odb::dbNet_create $block "u_mbist.$name"]
  }
  macro_pin_to $iterm [dict get $unit_outputs $token]
}
set port_net [dict merge $port_net $unit_outputs]

# ---------------------------------------------------------------------------
# Cells of the unit
# ---------------------------------------------------------------------------

# Registers go in as their scan twins, since the twins are wider and the
# placement must hold them. Their scan enable comes from the 1.0 scan enable
# net through a buffer of its own, as the reset does.
set scan_en_net [[$reset_sink findITerm SCE] getNet]
set scan_en_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] u_mbist.scan_en_buffer]
[$scan_en_buffer findITerm A] connect $scan_en_net
set unit_scan_en [odb::dbNet_create $block u_mbist.scan_en]
[$scan_en_buffer findITerm X] connect $unit_scan_en
release_net $scan_en_net

set scan_registers 0
foreach cell $bist_cells {
  lassign $cell name master_name
  if {[dict exists $scan_map $master_name]} {
    set master_name [dict get $scan_map $master_name]
    set scan_register 1
  } else {
    set scan_register 0
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "bist_insert: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "bist_insert: $name is in the 1.0 database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$scan_register} {
    [$inst findITerm SCE] connect $unit_scan_en
    incr scan_registers
  }
}

# Register clocks are joined to their leaves once the cells are placed.
set clock_pins 0
set unused_buffers {}
foreach connection $bist_connections {
  lassign $connection name pin token
  set inst [$block findInst $name]
  if {$token eq "@clk"} {
    incr clock_pins
    continue
  }
  if {[string index $token 0] eq "@"} {
    if {![dict exists $port_net $token]} {
      # The unit's synthesis copies a register to several port bits by
      # buffers, where the whole top joins the macro pins to the register.
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "X"} {
        lappend unused_buffers $inst
        continue
      }
      error "bist_insert: nothing in the layout for the unit's port [string range $token 1 end]"
    }
    set net [dict get $port_net $token]
  } else {
    set net [$block findNet $token]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $token]
    }
  }
  release_net $net
  [$inst findITerm $pin] connect $net
}

foreach inst $unused_buffers {
  odb::dbInst_destroy $inst
}

# The start rule also reads the 1.0 nets ahead of the blocked outputs, far
# from their drivers. Its loads move behind a read buffer beside the driver,
# and only the blocking gate stays on the 1.0 net, whose wire repair must
# leave as it is.
set blocked_pairs {@core_s_axis_tready @s_axis_tready s_axis_tready @core_m_axis_tvalid @m_axis_tvalid m_axis_tvalid}
for {set k 0} {$k < 4} {incr k} {
  lappend blocked_pairs "@core_mod_valid\[$k\]" "@mod_valid\[$k\]" mod${k}_valid
}
set moved_readers 0
foreach {core_token port_token name} $blocked_pairs {
  set net [dict get $port_net $core_token]
  set gated [dict get $port_net $port_token]
  set readers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match u_mbist.* [$inst getName]]} {
      continue
    }
    set gate 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] eq $gated} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] > 0} {
    set out [read_buffer $net core_$name]
    foreach iterm $readers {
      $iterm disconnect
      $iterm connect $out
      incr moved_readers
    }
  }
}
puts "bist_insert: $moved_readers loads of the blocked outputs' 1.0 nets moved behind read buffers"

foreach name [lsort -unique $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set unconnected 0
foreach net_token [dict keys $unit_outputs] {
  set net [dict get $unit_outputs $net_token]
  if {[llength [$net getITerms]] < 2} {
    error "bist_insert: [$net getName] reaches no macro pin"
  }
}
puts [format "bist_insert: %d cells less %d unused port buffers, %d ports, %d tie cells removed, %d turned over, %d kept, %d scan registers, %d register clocks to join" \
  [llength $bist_cells] [llength $unused_buffers] [expr {[llength $new_ports] / 2}] [llength $removed_ties] $turned $kept $scan_registers $clock_pins]

global_connect
write_stage 7_1_insert
