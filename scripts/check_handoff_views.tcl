# ---------------------------------------------------------------------------
# check_handoff_views.tcl : abstract, netlist and SPEF read back
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder, whose 6_final.def and 6_final.v are
# the reference, HANDOFF_DIR the folder of the views under test,
# CHECK_RTL_TOP the RTL top of that layout.

set failures 0
set results {}

# Each result is printed at once, so that the items before a crash stand
proc result {status item text} {
  global failures results
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-4s  %-12s %s" $status $item $text]
  lappend results $line
  puts $line
}

proc pass {item text} { result PASS $item $text }
proc fail {item text} { result FAIL $item $text }

proc finish {} {
  global failures results
  if {$failures > 0} {
    puts "check_handoff_views: FAIL, $failures of [llength $results] items"
    exit 1
  }
  puts "check_handoff_views: PASS, [llength $results] items"
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
  source [file join [file dirname [file normalize [info script]]] rtl_ports.tcl]
} message]} {
  fail settings "flow settings unreadable: $message"
  finish
}

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set rtl_top     [env_or CHECK_RTL_TOP rtl/mcb.sv]
set corners     {slow typ fast}
set final_def   [file join $build_dir 6_final.def]
set final_v     [file join $build_dir 6_final.v]
set abstract    [file join $handoff_dir mcb.lef]
set netlist_v   [file join $handoff_dir mcb.v]
set inputs [list $final_def $final_v $abstract $netlist_v $rtl_top]
foreach corner $corners {
  lappend inputs [file join $handoff_dir mcb_$corner.spef]
}
foreach input $inputs {
  if {![file exists $input]} {
    fail inputs "$input is missing"
    finish
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
  read_lef $lef
}
read_def $final_def

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {[catch {read_lef $abstract} message]} {
  fail abstract "$abstract unreadable: $message"
  finish
}
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  fail abstract "$abstract holds no macro $design_name"
  finish
}

set origin [$master getOrigin]
if {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]
    && [lindex $origin 0] == 0 && [lindex $origin 1] == 0 && [$die xMin] == 0 && [$die yMin] == 0} {
  pass abs_size [format "%.2f x %.2f um, equal to the DIEAREA of the final DEF" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
} else {
  fail abs_size [format "%.2f x %.2f um at %s, DIEAREA %.2f x %.2f um" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $origin \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
}

# Pins by name, direction, use and shapes against the DEF's pins
proc shape_list {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set def_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [shape_list $boxes]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shape_list $boxes]]
}

set pin_faults {}
set signal_pins 0
dict for {name pin} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend pin_faults "$name missing"
    continue
  }
  lassign $pin direction use shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  if {$use eq "SIGNAL"} {
    incr signal_pins
  }
  if {$direction ne $lef_direction || $use ne $lef_use} {
    lappend pin_faults "$name is $lef_direction $lef_use, DEF $direction $use"
  } elseif {$use eq "SIGNAL" && $shapes ne $lef_shapes} {
    lappend pin_faults "$name has other shapes than in the DEF"
  }
}
dict for {name pin} $lef_pins {
  if {![dict exists $def_pins $name]} {
    lappend pin_faults "$name not in the DEF"
  }
}
if {[llength $pin_faults] > 0} {
  fail abs_pins "[llength $pin_faults] faults: [lrange $pin_faults 0 2]"
} else {
  pass abs_pins "$signal_pins signal pins and [expr {[dict size $def_pins] - $signal_pins}] supply pins equal to the DEF by name, direction, use and signal pin shapes"
}

# Every port bit of the RTL top must be a signal pin of the abstract with
# the same direction and a shape, and no other signal pin may be there.
if {[catch {
  set rtl_ports [read_rtl_ports $rtl_top]
} message]} {
  fail abs_rtl $message
} else {
  set lef_signals {}
  set shapeless {}
  dict for {name pin} $lef_pins {
    lassign $pin direction use shapes
    if {$use eq "SIGNAL"} {
      dict set lef_signals $name $direction
      if {[llength $shapes] == 0} {
        lappend shapeless $name
      }
    }
  }
  set rtl_faults [rtl_port_faults $rtl_ports $lef_signals mcb.lef]
  foreach name $shapeless {
    lappend rtl_faults "$name has no shape in mcb.lef"
  }
  if {[llength $rtl_faults] > 0} {
    fail abs_rtl "[llength $rtl_faults] faults against [file tail $rtl_top]: [lrange $rtl_faults 0 2]"
  } else {
    pass abs_rtl "[dict size $rtl_ports] port bits of the RTL top are signal pins with a shape and the RTL direction"
  }
}

# The opening is the keep-out with the strip of margin north of it. Metal1
# to Metal4 must be obstructed everywhere else and nowhere inside it, and
# every other routing layer everywhere.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
if {[llength $keepout] != 1} {
  fail abs_opening "[llength $keepout] hard placement blockages in the final DEF, expected the keep-out alone"
} else {
  set keepout [lindex $keepout 0]
  set opening [odb::newSetFromRect [$keepout xMin] [$keepout yMin] [$keepout xMax] [$die yMax]]
  set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set outside [odb::subtractSet $outline $opening]

  set layer_sets {}
  foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    dict lappend layer_sets $name [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  proc set_area {polygon_set} {
    set area 0.0
    foreach rect [odb::getRectangles $polygon_set] {
      set area [expr {$area + double([$rect dx]) * [$rect dy]}]
    }
    return $area
  }

  set die_area [expr {double([$die dx]) * [$die dy]}]
  set opening_faults {}
  set coverage {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $layer_sets $name]} {
      lappend opening_faults "$name not obstructed"
      continue
    }
    set covered [odb::orSets [dict get $layer_sets $name]]
    if {$name in $keepout_layers} {
      set uncovered [odb::subtractSet $outside $covered]
      set inside [odb::andSet $covered $opening]
      if {[set_area $uncovered] > 0 || [set_area $inside] > 0} {
        lappend opening_faults [format "%s: %.1f um2 open outside the opening, %.1f um2 obstructed inside it" \
          $name [expr {[set_area $uncovered] / 1e6}] [expr {[set_area $inside] / 1e6}]]
      }
      dict set coverage $name [expr {100.0 * [set_area $covered] / $die_area}]
    } elseif {[set_area [odb::subtractSet $outline $covered]] > 0} {
      lappend opening_faults "$name not obstructed over the whole outline"
    }
  }
  if {[llength $opening_faults] > 0} {
    fail abs_opening "[llength $opening_faults] faults: [lindex $opening_faults 0]"
  } else {
    set shares {}
    dict for {name share} $coverage {
      lappend shares [format "%s %.1f%%" $name $share]
    }
    pass abs_opening "keep-out and north strip open on [join $keepout_layers {, }] and obstructed elsewhere ([join $shares {, }] of the outline), other layers obstructed in full"
  }
}

# ---------------------------------------------------------------------------
# Antenna data
# ---------------------------------------------------------------------------

# Gate and diffusion areas of every cell pin, from the LEF files that the
# layout was built with. Words: master, pin, keyword.
proc read_antenna_areas {files} {
  set areas {}
  foreach file $files {
    set input [open $file]
    set macro ""
    set pin ""
    while {[gets $input line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA -
        ANTENNADIFFAREA {
          set key [list $macro $pin [lindex $words 0]]
          set value [lindex $words 1]
          if {[dict exists $areas $key]} {
            set value [expr {[dict get $areas $key] + $value}]
          }
          dict set areas $key $value
        }
      }
    }
    close $input
  }
  return $areas
}

set cell_areas     [read_antenna_areas [list $cell_lef {*}$macro_lef]]
set abstract_areas [read_antenna_areas [list $abstract]]

# Each pin's gate area must be the sum over the gates on its net, and its
# diffusion area the sum over the drivers and diodes on it. LEF prints six
# decimals, so sums agree to 1e-5 um2 per pin on the net.
set antenna_faults {}
set compared 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  foreach keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
    set expected 0.0
    set pins 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $keyword]
        if {[dict exists $cell_areas $key]} {
          set expected [expr {$expected + [dict get $cell_areas $key]}]
          incr pins
        }
      }
    }
    set key [list $design_name $name $keyword]
    set written [expr {[dict exists $abstract_areas $key] ? [dict get $abstract_areas $key] : 0.0}]
    if {abs($written - $expected) > 1e-5 * ($pins + 1)} {
      lappend antenna_faults [format "%s %s %.6f, DB %.6f" $name $keyword $written $expected]
    }
    incr compared
  }
}
if {[llength $antenna_faults] > 0} {
  fail abs_antenna "[llength $antenna_faults] of $compared areas differ: [lrange $antenna_faults 0 1]"
} else {
  pass abs_antenna "gate and diffusion area of all [expr {$compared / 2}] signal pins equal to the final DEF's nets; partial metal and cut areas and ratios not compared"
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

proc file_text {file} {
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}
if {[file_text $netlist_v] eq [file_text $final_v]} {
  pass netlist_final "mcb.v equal to the final stage's netlist"
} else {
  fail netlist_final "mcb.v differs from [file tail $final_v]"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sums of every net's total capacitance and of every resistor in each SPEF.
# Wires are scaled by the corner's factor and vias are not, so capacitance
# must follow the factor and resistance must lie between 1 and the factor.
set rc_factors {slow 1.12 typ 1.00 fast 0.88}
set totals {}
foreach corner $corners {
  set input [open [file join $handoff_dir mcb_$corner.spef]]
  fconfigure $input -buffersize 1000000
  set capacitance 0.0
  set resistance 0.0
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      switch -- [lindex [split $line] 0] {
        *D_NET { set capacitance [expr {$capacitance + [lindex $line 2]}] }
        *RES { set section res }
        *CAP - *CONN - *END { set section "" }
      }
    } elseif {$section eq "res" && $line ne ""} {
      set resistance [expr {$resistance + [lindex $line 3]}]
    }
  }
  close $input
  dict set totals $corner [list $capacitance $resistance]
}
lassign [dict get $totals typ] typ_capacitance typ_resistance
set scale_faults {}
set ratios {}
if {$typ_capacitance <= 0 || $typ_resistance <= 0} {
  lappend scale_faults "mcb_typ.spef has no parasitics"
} else {
  foreach corner {slow fast} {
    set factor [dict get $rc_factors $corner]
    lassign [dict get $totals $corner] capacitance resistance
    set capacitance_ratio [expr {$capacitance / $typ_capacitance}]
    set resistance_ratio  [expr {$resistance / $typ_resistance}]
    lappend ratios [format "%s C x %.3f, R x %.3f" $corner $capacitance_ratio $resistance_ratio]
    if {abs($capacitance_ratio - $factor) > 0.01} {
      lappend scale_faults [format "%s capacitance x %.3f, expected %.2f" $corner $capacitance_ratio $factor]
    }
    if {($resistance_ratio - 1.0) * ($factor - 1.0) <= 0 || abs($resistance_ratio - 1.0) > abs($factor - 1.0) + 0.01} {
      lappend scale_faults [format "%s resistance x %.3f, expected between 1 and %.2f" $corner $resistance_ratio $factor]
    }
  }
}
if {[llength $scale_faults] > 0} {
  fail spef_scale [join $scale_faults {, }]
} else {
  pass spef_scale [format "against typical (%.1f pF): %s" $typ_capacitance [join $ratios {, }]]
}

finish
