# ---------------------------------------------------------------------------
# handoff.tcl : netlist, parasitics, constraints and abstract
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set work_dir    $handoff_dir/work
file mkdir $work_dir

read_libraries
read_db $build_dir/6_final.odb
set_thread_count $thread_count

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Net names
# ---------------------------------------------------------------------------

# A net that bears the name of a port it does not reach would stand for that
# port in the SPEF. The tie net that scan stitching leaves behind scan_out[0]
# is such a net. It is renamed here as the netlist writer renames it, so the
# netlist and the SPEF agree. The database is not written back.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name net_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    puts "handoff: net [$net getName] renamed $name"
    $net rename $name
  }
}

write_verilog -remove_cells $fill_cells $handoff_dir/mcb.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform's extraction rules are nominal. The slow corner takes them
# with every wire resistance and capacitance raised by 12% and the fast
# corner with them lowered by 12%, about the spread of the kit's max and min
# rule sets around its nominal set. Via resistance comes from the technology
# LEF and is not scaled.
set rc_factors {slow 1.12 typ 1.00 fast 0.88}

# Rows of four numbers are the rule tables. Under RESOVER the last column is
# the resistance, elsewhere the second and third are coupling and ground
# capacitance. Distances and the unused last column of the capacitance
# tables stay as they are.
proc scale_rules {source target factor} {
  set input  [open $source]
  set output [open $target w]
  set section ""
  set rows 0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal"} {
      set section [lindex $words 2]
    }
    set numbers 0
    foreach word $words {
      if {[string is double -strict $word]} {
        incr numbers
      }
    }
    if {[llength $words] == 4 && $numbers == 4} {
      lassign $words first second third fourth
      if {$section eq "RESOVER"} {
        set line [format "%s %s %s %.6g" $first $second $third [expr {$fourth * $factor}]]
      } else {
        set line [format "%s %.6g %.6g %s" $first [expr {$second * $factor}] [expr {$third * $factor}] $fourth]
      }
      incr rows
    }
    puts $output $line
  }
  close $input
  close $output
  if {$rows == 0} {
    error "handoff: no rule table rows in $source"
  }
  puts "handoff: $rows rule rows scaled by $factor into $target"
}

dict for {corner factor} $rc_factors {
  if {$factor == 1.0} {
    set rules $rcx_rules
  } else {
    set rules $work_dir/rcx_$corner.rules
    scale_rules $rcx_rules $rules $factor
  }
  extract_parasitics -ext_model_file $rules
  write_spef $handoff_dir/mcb_$corner.spef
}

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------

# The committed constraints take their port budgets from the built tree
# through the sign-off helper. The written files name the reference register
# that the helper chose, so they read without it. Nominal parasitics are
# enough to choose that register.
read_spef $handoff_dir/mcb_typ.spef
read_modes

# The writer names the first corner's library on every driving cell, which
# would give the fast corner slow drivers. The name is removed so that each
# corner finds its own buffer.
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode -digits 4 $file.raw
  set input  [open $file.raw]
  set output [open $file w]
  while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $file.raw
}

write_mode_sdc func  $handoff_dir/mcb_func.sdc
write_mode_sdc shift $handoff_dir/mcb_shift.sdc

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The chip may route over the block on no layer, but its process and
# temperature monitor sits in the keep-out and is wired across the north
# margin on the keep-out layers. The keep-out's own routing obstructions are
# therefore swapped for obstructions of the whole die that leave that
# opening, and the abstract merges them with the block's shapes.
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout_boxes [$blockage getBBox]
  }
}
if {[llength $keepout_boxes] != 1} {
  error "handoff: [llength $keepout_boxes] hard placement blockages, expected the keep-out alone"
}
set keepout_box  [lindex $keepout_boxes 0]
set keepout_rect [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]]

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_rect} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $keepout_layers]} {
  error "handoff: $removed routing obstructions match the keep-out, expected [llength $keepout_layers]"
}

lassign $keepout_rect opening_llx opening_lly opening_urx
set die     [$block getDieArea]
set die_llx [$die xMin]
set die_lly [$die yMin]
set die_urx [$die xMax]
set die_ury [$die yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] in $keepout_layers} {
    odb::dbObstruction_create $block $layer $die_llx $die_lly $opening_llx $die_ury
    odb::dbObstruction_create $block $layer $opening_urx $die_lly $die_urx $die_ury
    odb::dbObstruction_create $block $layer $opening_llx $die_lly $opening_urx $opening_lly
  } else {
    odb::dbObstruction_create $block $layer $die_llx $die_lly $die_urx $die_ury
  }
}
write_abstract_lef $handoff_dir/mcb.lef
