# ---------------------------------------------------------------------------
# held_post.tcl : the spliced DEF of a held routing session as a stage
# ---------------------------------------------------------------------------

# Reads the DEF that scripts/eco_splice.py wrote, names the cells that
# routing added as the unit's, puts the filler back and saves the stage.
# Inputs, by environment: HELD_SPLICED (DEF), HELD_NEW_CELLS (names),
# HELD_DRC (the routing session's report), HELD_STAGE (stage to write).

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_libraries
read_def $::env(HELD_SPLICED)
read_sdc $sdc_file
source $rc_script
set_thread_count $thread_count
set block [ord::get_db_block]

# Antenna diodes that routing added join the unit under its prefix.
set handle [open $::env(HELD_NEW_CELLS)]
set renamed 0
while {[gets $handle name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "held_post: added cell $name is not in the design"
  }
  if {![string match u_mbist.* $name]} {
    $inst rename "u_mbist.$name"
  }
  incr renamed
}
close $handle
puts "held_post: $renamed cells that routing added"

filler_placement $fill_cells
global_connect
check_placement -verbose

# A netlist reader refuses a cell and a net of one name.
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "held_post: cell and net both named [$inst getName]"
    incr clashes
  }
}
if {$clashes > 0} {
  error "held_post: $clashes names are both a cell and a net"
}

write_stage $::env(HELD_STAGE)

check_antennas
# Wires that a net kept from before must still join every pin.
set faults [check_wiring]
puts "held_post: $faults wiring faults"
if {$faults > 0} {
  error "held_post: $faults wiring faults (opens, dead ends, rings or joints)"
}
set violations [router_violations $::env(HELD_DRC)]
puts "held_post: $violations router violations left"
if {$violations > 0} {
  error "held_post: $violations router violations, see $::env(HELD_DRC)"
}
