# ---------------------------------------------------------------------------
# eco_timing_gap.tcl : the ECO's own timing against sign-off, scene by scene
# ---------------------------------------------------------------------------

# Times the ECO's final database twice, each time in both modes at the slow
# and the fast corner in one session, as the ECO's timing rounds do
# (eco/flow/parasitics.tcl): once on the router's extraction with the
# scaled rules, which the first round uses, and once on sign-off's own
# parasitics of the same database. Each scene's worst setup and hold slack
# is taken for two path classes, paths through a cell of the ECO (new
# paths) and all other paths (1.0 paths), and set beside sign-off's own
# figure of the scene from its report. The gap is the scaled extraction's
# slack less sign-off's parasitics' slack, so a positive gap means that the
# ECO's first round was optimistic. A scene, class or figure that cannot be
# read stops the script. Inputs, by environment: FLOW_BUILD, CHECK_STAGE
# (6_final), CHECK_SIGNOFF_DIR (the ECO's sign-off output), GAP_OUT (the
# record written) and GAP_WORK (the folder of the two sessions).

proc stop {text} {
  puts "eco_timing_gap: FAIL, $text"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set stage       [env_or CHECK_STAGE 6_final]
set signoff_dir [env_or CHECK_SIGNOFF_DIR build/signoff/mcb_eco]
set out_file    [env_or GAP_OUT build/eco_path/timing_gap.txt]
set target_stage gap_$stage

if {![file exists $signoff_dir/report.json]} {
  stop "no sign-off report $signoff_dir/report.json"
}
set work_dir [file normalize [env_or GAP_WORK build/eco_path/timing_gap]]
file mkdir $work_dir

# Worst slack of a side in a scene, through the new cells or not
proc worst {scene side through} {
  if {$through} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -through $::new_pins -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 200 -endpoint_path_count 1]
  }
  set slack ""
  foreach path $paths {
    if {!$through} {
      set on_new 0
      foreach pin [[$path path] pins] {
        if {[string match u_mbist.* [get_full_name [get_cells -of_objects $pin]]]} {
          set on_new 1
          break
        }
      }
      if {$on_new} {
        continue
      }
    }
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    stop "no $side path [expr {$through ? "through" : "outside"}] the new cells in scene $scene"
  }
  return $slack
}

# Each source of parasitics is timed in a session of its own, which this
# script starts as a copy of itself with GAP_SESSION set.
set session [env_or GAP_SESSION ""]
if {$session ne ""} {
  read_stage $stage
  set block [ord::get_db_block]
  set new_pins {}
  foreach inst [$block getInsts] {
    if {[string match u_mbist.* [$inst getName]]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend new_pins $pin
      }
    }
  }
  if {[llength $new_pins] == 0} {
    stop "no cell of the ECO in $stage"
  }
  set build_dir $work_dir
  set spef_dir [expr {$session eq "signoff" ? "$signoff_dir/parasitics" : ""}]
  source [file join [file dirname [file normalize [info script]]] .. eco flow parasitics.tcl]
  read_modes_with_parasitics
  set result {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      foreach side {max min} {
        foreach through {1 0} {
          dict set result $mode/$corner $side $through [worst $scene $side $through]
        }
      }
    }
  }
  # Worst slack through each released 1.0 net, in both modes
  if {$session eq "signoff"} {
    set released [open $root_dir/eco/released_nets.txt]
    while {[gets $released line] >= 0} {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set name [lindex [split $line "\t"] 0]
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        stop "released net $name is not in $stage"
      }
      foreach {scene side} {slow max shift_slow max fast min shift_fast min} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -through $net -group_path_count 1 -endpoint_path_count 1]
        set slack ""
        foreach path $paths {
          set value [get_property $path slack]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
        # A net that a tie cell drives carries a constant and no path.
        if {$slack eq ""} {
          set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
          set tie 0
          foreach pin $drivers {
            if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
              set tie 1
            }
          }
          if {!$tie} {
            stop "no $side path through released net $name in scene $scene"
          }
          set slack tie
        }
        dict set result released $name $scene $side $slack
      }
    }
    close $released
  }
  set handle [open $work_dir/gap_$session.dict w]
  puts $handle $result
  close $handle
  exit 0
}

# The router's Tcl has no package path of its own, so it takes that of the
# system's Tcl shell, where the JSON reader of tcllib lies.
if {[catch {package require json}]} {
  catch {lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]}
  if {[catch {package require json} message]} {
    stop "no JSON reader: $message"
  }
}
set handle [open $signoff_dir/report.json]
set report [json::json2dict [read $handle]]
close $handle
set results {}
foreach source {scaled signoff} {
  set log $work_dir/gap_$source.log
  file delete -force $work_dir/gap_$source.dict
  set ::env(GAP_SESSION) $source
  if {[catch {
    exec [info nameofexecutable] -threads $thread_count -exit [file normalize [info script]] > $log 2>@1
  } message]} {
    stop "session $source failed, see $log"
  }
  unset ::env(GAP_SESSION)
  if {![file readable $work_dir/gap_$source.dict]} {
    stop "session $source wrote no result"
  }
  set handle [open $work_dir/gap_$source.dict]
  dict set results $source [read $handle]
  close $handle
}

# Sign-off's own figures, by the names of its report
set names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set rule "===========  =====  =====  ===========  ============  =========  ============="
set lines {}
lappend lines ".. Generated by scripts/eco_timing_gap.tcl from the ECO's final database and its sign-off run. Do not edit."
lappend lines ""
lappend lines "=================================="
lappend lines "BIST ECO timing against sign-off"
lappend lines "=================================="
lappend lines ""
lappend lines "The database ``$stage`` of ``[file tail $build_dir]`` is timed in both modes at the slow and"
lappend lines "the fast corner in one session, as the ECO's timing rounds time it:"
lappend lines "once on the router's extraction with the scaled rules (first round) and"
lappend lines "once on the parasitics of the sign-off run in ``$signoff_dir``"
lappend lines "(second round). New paths pass through a cell of the ECO, and 1.0 paths"
lappend lines "through none. The gap is the scaled slack less the slack on sign-off's"
lappend lines "parasitics; sign-off's own figure of the scene, over all paths, stands"
lappend lines "beside them. Slacks in ns."
lappend lines ""
lappend lines $rule
lappend lines "Scene        Check  Class  Scaled RC    Sign-off RC   Gap        Sign-off"
lappend lines $rule
set largest {max,1 -1e9 max,0 -1e9 min,1 -1e9 min,0 -1e9}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set word [expr {$side eq "max" ? "setup" : "hold"}]
      set key "${word}_slack_${mode}_[dict get $names $corner]_ns"
      if {![dict exists $report checks slack figures $key value]} {
        stop "sign-off report has no figure $key"
      }
      set reported [dict get $report checks slack figures $key value]
      foreach through {1 0} {
        set scaled [dict get $results scaled $mode/$corner $side $through]
        set signoff [dict get $results signoff $mode/$corner $side $through]
        set gap [expr {$scaled - $signoff}]
        dict set largest $side,$through [expr {max([dict get $largest $side,$through], $gap)}]
        lappend lines [format "%-11s  %-5s  %-5s  %+11.3f  %+12.3f  %+9.3f  %+13.3f" $mode/$corner $word \
          [expr {$through ? "new" : "1.0"}] $scaled $signoff $gap $reported]
      }
    }
  }
}
lappend lines $rule
lappend lines ""
foreach side {max min} {
  foreach through {1 0} {
    lappend lines [format "* Largest %s gap, %s paths: %+.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {$through ? "new" : "1.0"}] [dict get $largest $side,$through]]
  }
}
lappend lines ""
set rule "================  ==========  ===========  =========  =========="
lappend lines "Worst slack through each 1.0 net of the release list, on sign-off's"
lappend lines "parasitics (setup at the slow corner, hold at the fast corner); a net"
lappend lines "that a tie cell drives carries a constant and has no path:"
lappend lines ""
lappend lines $rule
lappend lines "Net               func setup  shift setup  func hold  shift hold"
lappend lines $rule
if {![dict exists $results signoff released]} {
  lappend lines [format "%-16s  %10s  %11s  %9s  %10s" none - - - -]
} else {
  dict for {name scenes} [dict get $results signoff released] {
    set figures {}
    foreach {scene side} {slow max shift_slow max fast min shift_fast min} {
      set value [dict get $scenes $scene $side]
      if {$value eq "tie"} {
        lappend figures "tie cell"
      } else {
        lappend figures [format %+.3f $value]
      }
    }
    lappend lines [format "%-16s  %10s  %11s  %9s  %10s" "``$name``" {*}$figures]
  }
}
lappend lines $rule
file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "eco_timing_gap: written $out_file"
