# ---------------------------------------------------------------------------
# route.tcl : the nets that the BIST ECO adds or reconnects lose their wires
# ---------------------------------------------------------------------------

# The stage writes the repaired database as a DEF in which only the nets to
# route lack wires. They are the ECO's new nets and the 1.0 nets whose
# connections differ from 1.0 (scripts/eco_touched.py). A 1.0 net that only
# gained connections keeps its wires, which still join every 1.0 pin, and
# the router adds the new branches to them. The held routing
# session then routes them around every other net, which keeps its 1.0
# wiring (held_route.tcl), and held_post.tcl takes the result back.

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_stage 7_4_repair
read_modes
source [file join [file dirname [info script]] guard.tcl]

# The 1.0 wires are extracted as they stand, for the choice of sensitive
# nets, whose free neighbour tracks the new nets must leave alone.
extract_parasitics -for_timing -ext_model_file $rcx_rules
set handle [open $build_dir/7_5_guard.txt w]
foreach net [guard_nets] {
  puts $handle [$net getName]
}
close $handle

set block [ord::get_db_block]
set grown {}
set handle [open $build_dir/7_5_grown.txt]
while {[gets $handle name] >= 0} {
  dict set grown $name 1
}
close $handle
set handle [open $build_dir/7_5_touched.txt]
set touched 0
set unwired 0
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bist_route: net $name of the list is not in the design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $grown $name]} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  incr touched
}
close $handle
puts "bist_route: $touched nets to route, $unwired of them lose their wires, [dict size $grown] keep theirs and grow"
write_def $build_dir/7_5_route_held.def
