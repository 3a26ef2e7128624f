# ---------------------------------------------------------------------------
# parasitics.tcl : parasitics as sign-off extracts them, both modes timed
# ---------------------------------------------------------------------------

# Sourced by the ECO's timing stage and by scripts/eco_timing_gap.tcl, after
# read_stage. With spef_dir set, sign-off's own files of each corner are
# read; else the router extracts each corner with the nominal rules scaled
# as sign-off scales them (every capacitance and resistance by 1.12 at the
# slow corner and by 0.88 at the fast one, as the hand-off views do) and
# writes them as ${target_stage}_CORNER.spef in the build folder.
set rc_factors {slow 1.12 fast 0.88}

# Rows of four numbers are the rule tables. Under RESOVER the last column is
# the resistance, elsewhere the second and third are coupling and ground
# capacitance.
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
    error "bist_timing: no rule table rows in $source"
  }
}

# Parasitics of each corner, named, and both modes with a scene for each
# corner that times on them. read_spef -corner alone reaches only the
# scenes of the first mode: the shift scenes then time without parasitics.
proc read_modes_with_parasitics {} {
  foreach corner [dict keys $::corner_libs] {
    if {$::spef_dir ne ""} {
      set spef [glob -nocomplain -directory $::spef_dir ${corner}_*.spef]
      if {[llength $spef] != 1} {
        error "bist_timing: $::spef_dir holds [llength $spef] files ${corner}_*.spef, not one"
      }
      set spef [lindex $spef 0]
    } else {
      set rules $::build_dir/${::target_stage}_rcx_$corner.rules
      scale_rules $::rcx_rules $rules [dict get $::rc_factors $corner]
      extract_parasitics -ext_model_file $rules
      set spef $::build_dir/${::target_stage}_$corner.spef
      write_spef $spef
    }
    read_spef -name rc_$corner $spef
  }
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  dict for {corner libs} $::corner_libs {
    define_scene $corner -mode func -liberty $libs -spef rc_$corner
  }
  set_mode shift
  dict for {corner libs} $::corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs -spef rc_$corner
  }
  read_sdc -mode shift $::shift_sdc_file
  set_mode func
}
