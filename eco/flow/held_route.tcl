# ---------------------------------------------------------------------------
# held_route.tcl : routing of the ECO's nets with the 1.0 wiring held
# ---------------------------------------------------------------------------

# A separate routing session. It reads the stage's DEF, in which the nets
# to route have no wires, makes every other routed net special wiring with
# its shapes as they lie, so that neither router can rip it up or move it,
# and routes the rest. Only the routed nets' wiring is taken from its DEF
# (scripts/eco_splice.py). Nets on the committed release list stay ordinary
# wiring that the router may move. Inputs, by environment:
#   HELD_DEF       the stage's DEF
#   HELD_ROUTE     names of the nets to route, one a line
#   HELD_RELEASED  the committed release list (name and reason a line)
#   HELD_GUARD     names of sensitive 1.0 nets, whose free neighbour
#                  tracks stay closed to the new nets, one a line
#   HELD_OUT       output folder: route.def, drc.rpt, congestion.rpt

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set_thread_count $thread_count
set block [ord::get_db_block]
set out_dir $::env(HELD_OUT)

proc read_names {path} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set names [lindex [split $line "\t"] 0] 1
  }
  close $handle
  return $names
}

set route_names [read_names $::env(HELD_ROUTE)]
set released [read_names $::env(HELD_RELEASED)]
set guard_names [read_names $::env(HELD_GUARD)]

dict for {name value} [dict merge $route_names $released] {
  if {[$block findNet $name] eq "NULL"} {
    error "held_route: net $name is not in the design"
  }
}

# Guards beside the sensitive nets, placed while their wires are ordinary
source [file join [file dirname [info script]] guard.tcl]
set sensitive {}
dict for {name value} $guard_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && ![dict exists $route_names $name]} {
    lappend sensitive $net
  }
}
set guards [guard_place $sensitive]

# ---------------------------------------------------------------------------
# Held nets as special wiring
# ---------------------------------------------------------------------------

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_names {}
set held_shapes 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  # A net to route that still has wires (a 1.0 net that only gained
  # connections) keeps them as ordinary wiring, which the router extends.
  if {[dict exists $route_names $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "held_route: net $name has pins to join but no wires and is not to be routed"
    }
    continue
  }
  if {[dict exists $released $name]} {
    incr kept
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "held_route: net $name has a via that is not the library's"
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held_names $name 1
  incr held
}
puts "held_route: $held nets held as special wiring ($held_shapes shapes), [dict size $route_names] to route, $kept released"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The held wiring is in place, so no capacity is kept back for it: the
# route takes no layer adjustments.
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -critical_nets_percentage 0 -congestion_report_file $out_dir/congestion.rpt -verbose
set drc_report $out_dir/drc.rpt
detailed_route -no_timing -output_drc $drc_report \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1
# A further call goes on from the wires that the last one left, and may
# open the last knots; at most two more calls are made.
set violations [router_violations $drc_report]
for {set call 2} {$violations > 0 && $call <= 3} {incr call} {
  puts "held_route: $violations router violations after call [expr {$call - 1}], routing again"
  detailed_route -no_timing -output_drc $drc_report \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -verbose 1
  set violations [router_violations $drc_report]
}
guard_release $guards
set violations [router_violations $drc_report]
puts "held_route: $violations router violations left"

# The held nets' wiring stays that of the stage's DEF, which the splice
# keeps, so it is taken off here and the nets are written bare.
set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] || ![dict exists $held_names [$net getName]]} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  incr bare
}
puts "held_route: $bare held nets written without wiring"
write_def $out_dir/route.def
if {$violations > 0} {
  error "held_route: $violations router violations, see $drc_report"
}
