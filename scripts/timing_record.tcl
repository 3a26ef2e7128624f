# ---------------------------------------------------------------------------
# timing_record.tcl : timing record of a sign-off run
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder, CHECK_STAGE the database (6_final by
# default) and CHECK_SIGNOFF_DIR the output folder of the sign-off run, whose
# report.json and parasitics are read. TIMING_RECORD names the file written
# and TIMING_WORK the folder for the timing sessions. CHECK_CASE names a
# script from tests/cases that damages the copies of the reports, to show
# that the script fails, and its record then goes to the work folder.

proc stop {text} {
  puts "timing_record: FAIL, $text"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  stop "flow settings unreadable: $message"
}
foreach name {corner_libs reorder_pairs pktbuf_pair rcx_rules setup_margin routed_hold_margin} {
  if {![info exists $name]} {
    stop "setting $name is missing"
  }
}

# A folder as the record names it, relative to the checkout. The record is
# committed, so a folder outside the checkout stops it.
proc repository_path {path} {
  set parts [file split $path]
  if {[file pathtype $path] ne "relative"} {
    set root [file split $::root_dir]
    if {[lrange $parts 0 [llength $root]-1] ne $root || [llength $parts] == [llength $root]} {
      stop "$path lies outside the checkout $::root_dir"
    }
    set parts [lrange $parts [llength $root] end]
  }
  set kept {}
  foreach part $parts {
    if {$part eq ".."} {
      stop "$path leaves the checkout"
    }
    if {$part ne "."} {
      lappend kept $part
    }
  }
  return [join $kept /]
}

set stage       [env_or CHECK_STAGE 6_final]
set database    $build_dir/$stage.odb
set signoff_dir [env_or CHECK_SIGNOFF_DIR build/signoff/mcb]
set work_dir    [env_or TIMING_WORK build/timing_record]
set session     [env_or TIMING_SESSION ""]
if {$session eq ""} {
  repository_path $signoff_dir
  repository_path $build_dir
}

# Scenes of the record, as mode and flow corner
set scenes {func slow func fast shift slow shift fast}

# Registers of the expected sequence E, its one-hot and binary forms and the
# next number
set expected_pattern {^u_demapper\.u_resequencer\.(onehot_q|seq_q|next_q)\M}

# ---------------------------------------------------------------------------
# Timing session of one mode at one corner
# ---------------------------------------------------------------------------

if {$session ne ""} {
  lassign $session mode corner spef
  set result [dict create]

  # Registers and macros whose names match, or with -other those that don't
  proc registers_matching {pattern {other ""}} {
    set found {}
    foreach pin [all_registers -clock_pins] {
      set cell [$pin instance]
      if {[regexp $pattern [get_full_name $cell]] != ($other eq "-other")} {
        lappend found $cell
      }
    }
    if {[llength $found] == 0} {
      stop "no register matches $pattern"
    }
    return [lsort -unique $found]
  }

  # Worst path of a class, with the lines of its report that name the ends,
  # the clock latencies and the slack
  proc worst_path {name side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
      stop "no $side path of the class $name"
    }
    set path [lindex $paths 0]
    with_output_to_variable text {
      report_checks -path_delay $side {*}$args -group_path_count 1 -sort_by_slack -digits 3 -format full
    }
    set lines [lmap line [split $text "\n"] { string trimright $line }]
    set second [lindex [lsearch -all -regexp $lines {^Startpoint:}] 1]
    if {$second ne ""} {
      set lines [lrange $lines 0 [expr {$second - 1}]]
    }
    set excerpt [lsearch -all -inline -regexp $lines {^(Startpoint|Endpoint|Path Group|Path Type):}]
    lappend excerpt {*}[lrange [lsearch -all -inline -regexp $lines {(clock network delay|external delay)}] 0 1]
    set slack_at [lsearch -regexp $lines {slack \((MET|VIOLATED)\)}]
    set summary [lsearch -all -inline -regexp [lrange $lines 0 $slack_at] {data (required|arrival) time}]
    if {[llength $excerpt] < 4 || $slack_at < 0 || [llength $summary] < 2} {
      stop "the report of the class $name could not be read"
    }
    lappend excerpt {*}[lrange $summary end-1 end] [lindex $lines $slack_at]
    return [dict create \
      start [get_full_name [get_property $path startpoint]] \
      end   [get_full_name [get_property $path endpoint]] \
      slack [get_property $path slack] \
      excerpt $excerpt]
  }

  # Midway between the early and the late arrival of the rising edge
  proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }

  # Insertion over every register and skew over those without an offset
  proc clock_figures {} {
    set block [ord::get_db_block]
    set figures [dict create]
    foreach clock_object [all_clocks] {
      set clock [get_name $clock_object]
      set plain {}
      set all {}
      foreach pin [all_registers -clock $clock_object -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set time [clock_arrival $pin $clock]
        if {$time eq ""} {
          stop "[get_full_name $pin] gets no rising edge of $clock"
        }
        lappend all $time
        if {![dict exists $::offset_members [$inst getName]]} {
          lappend plain $time
        }
      }
      if {[llength $plain] == 0} {
        stop "$clock has no register without an offset"
      }
      dict set figures $clock [dict create \
        insertion [tcl::mathfunc::max {*}$all] \
        skew [expr {[tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain]}] \
        registers [llength $all] offsets [expr {[llength $all] - [llength $plain]}]]
    }
    return $figures
  }

  proc worst_figures {} {
    set figures [dict create]
    foreach side {max min} {
      with_output_to_variable text {report_worst_slack -$side -digits 4}
      if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        stop "no worst $side slack: $text"
      }
      dict set figures $side $slack
    }
    return $figures
  }

  # Drivers of loaded nets that got no parasitics. The write ports of the
  # two-port macros have read data pins that drive nothing.
  proc unannotated {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
      stop "parasitic annotation unreadable: $text"
    }
    set loaded {}
    foreach line [lrange [split $text "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [regexp {^Found } $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
        lappend loaded $name
      }
    }
    return $loaded
  }

  # Libraries of this corner alone, then the layout and sign-off's parasitics
  if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lef {
      read_lef $lef
    }
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_db $database
    set_thread_count $thread_count
    source $build_dir/3_offset_groups.tcl
  } message]} {
    stop "$database unreadable: $message"
  }
  set offset_members [dict create]
  dict for {group members} $offset_groups {
    foreach name $members {
      dict set offset_members $name $group
    }
  }

  # The parasitics are read before the constraints, so that the port budgets
  # count from the mean arrival that sign-off sees, and again after them, as
  # sign-off reads them.
  set spef_file [open $spef]
  set head [read $spef_file 4000]
  close $spef_file
  if {![regexp {\*DIVIDER (\S)} $head -> divider] || $divider ne "/"} {
    stop "$spef has no DIVIDER / in its header"
  }
  set sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
  if {[catch {
    read_spef $spef
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
  } message]} {
    stop "timing setup of $mode at $corner failed: $message"
  }
  dict set result unannotated [unannotated]
  dict set result worst [worst_figures]

  # Classes of paths, found by register and port names
  if {$mode eq "func" && $corner eq "slow"} {
    set expected [registers_matching $expected_pattern]
    set others [registers_matching $expected_pattern -other]
    set reorder_macros {}
    foreach pair $reorder_pairs {
      foreach name $pair {
        lappend reorder_macros [get_cells [[find_macro $name] getName]]
      }
    }
    set pktbuf_macros [lmap name $pktbuf_pair { get_cells [[find_macro $name] getName] }]
    set west_inputs  [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
    set west_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
    set east_inputs  [get_ports -filter "direction == input" {mod* dem*}]
    set east_outputs [get_ports -filter "direction == output" {mod* dem*}]
    set rx_clocks [get_clocks clk_rx*]

    set queries [list \
      expected_loop max [list -from $expected -to $expected] \
      expected_in   max [list -from $others -to $expected] \
      expected_out  max [list -from $expected -to $others] \
      reorder_read  max [list -from $reorder_macros -to [registers_matching {^u_demapper\.u_reader\.capture_q}]] \
      pktbuf_read   max [list -from $pktbuf_macros -to [registers_matching {^u_mapper\.u_pktbuf\.capture_data_q}]] \
      west_inputs   max [list -from $west_inputs] \
      west_outputs  max [list -to $west_outputs] \
      east_inputs   max [list -from $east_inputs] \
      east_outputs  max [list -to $east_outputs] \
      rx_to_core    max [list -from $rx_clocks -to [get_clocks clk_core]] \
      core_to_rx    max [list -from [get_clocks clk_core] -to $rx_clocks]]
  } elseif {$mode eq "shift" && $corner eq "fast"} {
    set queries {shift_hold min {}}
  } else {
    set queries {}
  }
  set classes [dict create]
  foreach {name side arguments} $queries {
    dict set classes $name [worst_path $name $side {*}$arguments]
  }
  dict set result classes $classes

  # The same classes, the worst slack and the clock trees again with the
  # router's own extraction, which the flow and its clock report use
  if {$mode eq "func"} {
    dict set result clocks [clock_figures]
  }
  if {[catch {
    source $rc_script
    extract_parasitics -for_timing -ext_model_file $rcx_rules
  } message]} {
    stop "extraction failed: $message"
  }
  dict set result router_worst [worst_figures]
  foreach {name side arguments} $queries {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $paths] == 0} {
      stop "no $side path of the class $name with the router's extraction"
    }
    dict set result router_classes $name [get_property [lindex $paths 0] slack]
  }
  if {$mode eq "func"} {
    dict set result router_clocks [clock_figures]
  }

  if {[catch {
    set file [open $work_dir/session_${mode}_$corner.dict w]
    puts $file $result
    close $file
  } message]} {
    stop "session result not written: $message"
  }
  puts "timing_record: session $mode at $corner done"
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set case [env_or CHECK_CASE ""]
set output [env_or TIMING_RECORD [expr {$case eq "" ? "$root_dir/runs/timing_record.rst" : "$work_dir/timing_record_case.rst"}]]
set report_file $signoff_dir/report.json
set route_log   $build_dir/route.log
set eco_log     $build_dir/eco.log
foreach file [list $report_file $route_log $eco_log $database $build_dir/3_offset_groups.tcl $sdc_file $shift_sdc_file] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
# The router's Tcl has no package path of its own, so it takes that of the
# system's Tcl shell, where the JSON reader of tcllib lies.
if {[catch {package require json}]} {
  catch {lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]}
  if {[catch {package require json} message]} {
    stop "no JSON reader: $message"
  }
}

# The reports are read from copies, which a case may damage.
file mkdir $work_dir
set report_copy $work_dir/report.json
set route_copy  $work_dir/route.log
set eco_copy    $work_dir/eco.log
file copy -force $report_file $report_copy
file copy -force $route_log $route_copy
file copy -force $eco_log $eco_copy
if {$case ne ""} {
  if {[catch {apply {{file} {source $file}} $case} message]} {
    stop "case $case failed: $message"
  }
  puts "timing_record: reports edited by $case"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ---------------------------------------------------------------------------
# Sign-off report
# ---------------------------------------------------------------------------

if {[catch {json::json2dict [read_text $report_copy]} report]} {
  stop "report.json unreadable: $report"
}
if {![dict exists $report checks slack items] || ![dict exists $report figures]} {
  stop "report.json holds no slack check"
}
if {[dict get $report checks slack status] ni {pass fail open}} {
  stop "the slack check of the sign-off run did not run: [dict get $report checks slack status]"
}
set figures [dict get $report figures]
set slack_items [dict create]
foreach item [dict get $report checks slack items] {
  dict set slack_items [dict get $item name] $item
}

# Sign-off names its corners by voltage and temperature.
set signoff_corner [dict create]
foreach corner [dict keys $corner_libs] {
  set names {}
  foreach name [dict keys $figures] {
    if {[regexp "^setup_slack_func_(${corner}_\\S+)_ns\$" $name -> found]} {
      lappend names $found
    }
  }
  if {[llength $names] != 1} {
    stop "report.json names [llength $names] sign-off corners for the $corner corner"
  }
  dict set signoff_corner $corner [lindex $names 0]
}

# Worst slack from the figures, and the missing endpoints and their total
# from the items of each side
set side_kinds {setup {setup output_setup recovery gating_setup} hold {hold output_hold removal gating_hold}}
set scene_rows [dict create]
foreach {mode corner} $scenes {
  set label $mode/[dict get $signoff_corner $corner]
  foreach {side kinds} $side_kinds {
    set figure ${side}_slack_${mode}_[dict get $signoff_corner $corner]_ns
    if {![dict exists $slack_items $side/$label]} {
      stop "report.json has no item $side/$label"
    }
    if {![dict exists $figures $figure]} {
      stop "report.json has no figure $figure"
    }
    set total 0.0
    set missing 0
    foreach kind $kinds {
      if {![dict exists $slack_items $kind/$label]} {
        continue
      }
      set text [dict get $slack_items $kind/$label text]
      if {![regexp {^(-?[0-9.e+-]+) ns \(at least 0\), (\S+) to (\S+)} $text]} {
        stop "report.json item $kind/$label unreadable: $text"
      }
      if {[regexp {; (\d+) of (\d+) endpoints miss, by ([0-9.e+-]+) ns in all} $text -> count all sum]} {
        incr missing $count
        set total [expr {$total - $sum}]
      } elseif {[dict get $slack_items $kind/$label status] ne "pass"} {
        stop "report.json item $kind/$label fails without a count of endpoints: $text"
      }
    }
    dict set scene_rows $mode/$corner $side [dict create worst [dict get $figures $figure] total $total missing $missing]
  }
}

# ---------------------------------------------------------------------------
# Router's own timing
# ---------------------------------------------------------------------------

# Setup and hold by path group of each scene, as report_scenes prints them
# after the given line
proc router_scenes {file marker prefix} {
  set lines [split [read_text $file] "\n"]
  set start [lsearch -exact $lines $marker]
  if {$start < 0} {
    stop "[file tail $file] has no line '$marker'"
  }
  set found [dict create]
  set scene ""
  set table -1
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp "^$prefix: scene (\\S+)\$" $line -> scene]} {
      set table -1
      continue
    }
    if {$scene eq ""} {
      continue
    }
    if {[regexp {^Group\s+Slack$} $line]} {
      incr table
      continue
    }
    if {$table < 0 || $table > 1 || [regexp {^-+$} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      set side [lindex {max min} $table]
      set worst [expr {[dict exists $found $scene $side] ? min([dict get $found $scene $side], $slack) : $slack}]
      dict set found $scene $side $worst
    } else {
      set scene ""
    }
  }
  return $found
}

# The ECO stage keeps the routed database when the margins are met, and the
# route stage then printed the final figures.
set eco_text [read_text $eco_copy]
if {[regexp -line {^eco: margins met} $eco_text]} {
  set router_source "route stage, ECO skipped"
  set router [router_scenes $route_copy "route: routed, extracted parasitics" route]
} elseif {[regexp -line {^eco: worst setup -?[0-9.]+ ns, hold -?[0-9.]+ ns.*$} $eco_text marker]} {
  set router_source "ECO stage, after repair"
  set router [router_scenes $eco_copy $marker eco]
} else {
  stop "[file tail $eco_copy] shows neither the final figures nor a kept database"
}
set router_scene_names {func/slow slow func/fast fast shift/slow shift_slow shift/fast shift_fast}
dict for {scene name} $router_scene_names {
  foreach side {max min} {
    if {![dict exists $router $name $side]} {
      stop "the router's report has no $side slack for scene $name"
    }
  }
}

# ---------------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, as sign-off does,
# which this script starts as a copy of itself with TIMING_SESSION set to the
# mode, the corner and the parasitics.
foreach {mode corner} $scenes {
  set spef [glob -nocomplain -directory $signoff_dir/parasitics [dict get $signoff_corner $corner].spef]
  if {[llength $spef] != 1} {
    stop "no parasitics $signoff_dir/parasitics/[dict get $signoff_corner $corner].spef"
  }
  set result_file $work_dir/session_${mode}_$corner.dict
  file delete -force $result_file
  set log $work_dir/session_${mode}_$corner.log
  set ::env(TIMING_SESSION) [list $mode $corner [file normalize [lindex $spef 0]]]
  set ::env(TIMING_WORK) [file normalize $work_dir]
  puts "timing_record: session $mode at $corner, log $log"
  if {[catch {
    exec [info nameofexecutable] -threads $thread_count -exit [file normalize [info script]] > $log 2>@1
  } message]} {
    stop "session $mode at $corner failed, see $log: [lindex [split [string trim [read_text $log]] \n] end]"
  }
  unset ::env(TIMING_SESSION)
  if {![file readable $result_file]} {
    stop "session $mode at $corner wrote no result"
  }
  set result [read_text $result_file]
  if {[catch {dict size $result}]} {
    stop "session result $result_file unreadable"
  }
  if {[llength [dict get $result unannotated]] > 0} {
    stop "[llength [dict get $result unannotated]] drivers of loaded nets have no parasitics in the session $mode at $corner, such as [lindex [dict get $result unannotated] 0]"
  }
  dict set sessions $mode/$corner $result
}

# ---------------------------------------------------------------------------
# Correlation and margins
# ---------------------------------------------------------------------------

# The router is optimistic where its slack exceeds sign-off's. A margin
# must cover the largest such gap over the scenes and the path classes,
# since any of them may bind after the next layout, plus the 0.01 ns to
# which the router's report rounds.
set class_scenes {shift_hold shift/fast}
set class_sides {shift_hold hold}
set gaps [dict create setup {0.0 none} hold {0.0 none}]
proc widen {word gap where} {
  if {$gap > [lindex [dict get $::gaps $word] 0]} {
    dict set ::gaps $word [list $gap $where]
  }
}
foreach {mode corner} $scenes {
  set scene $mode/$corner
  set name [dict get $router_scene_names $scene]
  foreach {side word} {max setup min hold} {
    set flow_slack [dict get $router $name $side]
    set signoff_slack [dict get $scene_rows $scene $word worst]
    set gap [expr {$flow_slack - $signoff_slack}]
    dict set correlation $scene $word [list $flow_slack [dict get $sessions $scene router_worst $side] \
      [dict get $sessions $scene worst $side] $signoff_slack $gap]
    widen $word $gap "scene $scene"
  }
}
dict for {scene result} $sessions {
  dict for {class path} [dict get $result classes] {
    set word [expr {[dict exists $class_sides $class] ? [dict get $class_sides $class] : "setup"}]
    widen $word [expr {[dict get $result router_classes $class] - [dict get $path slack]}] "class $class"
  }
}
proc margin_for {gap} {
  return [expr {max(0.0, ceil(($gap + 0.01) * 100.0 - 1e-6) / 100.0)}]
}

# Sign-off scales the capacitance of the nominal extraction rules at each
# corner, which its SPEF gives as the unit.
set capacitance_units [dict create]
foreach corner {slow fast} {
  set channel [open $signoff_dir/parasitics/[dict get $signoff_corner $corner].spef]
  set head [read $channel 4000]
  close $channel
  if {![regexp {\*C_UNIT ([0-9.]+) PF} $head -> unit]} {
    stop "the $corner parasitics give no capacitance unit in pF"
  }
  dict set capacitance_units $corner $unit
}

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

proc ns {value} {
  return [format "%+.3f" [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return $lines
}

set class_names {
  expected_loop "Expected-sequence loop, E to E"
  expected_in   "Into E from other registers"
  expected_out  "Out of E to other registers"
  reorder_read  "Reorder macro read to its capture register"
  pktbuf_read   "Packet buffer read to its capture register"
  west_inputs   "West inputs (s_axis_*, m_axis_tready)"
  west_outputs  "West outputs (m_axis_*, s_axis_tready)"
  east_inputs   "East inputs (mod*_ready, dem*)"
  east_outputs  "East outputs (mod*)"
  rx_to_core    "Crossing bound, clk_rx* to clk_core"
  core_to_rx    "Crossing bound, clk_core to clk_rx*"
  shift_hold    "Hold in shift"
}
set slow_name [dict get $signoff_corner slow]
set fast_name [dict get $signoff_corner fast]
set text {}
lappend text ".. Generated by scripts/timing_record.tcl from the sign-off run and the routed database. Do not edit."
lappend text ""
lappend text "=========================="
lappend text "Ljutomer-MCB timing record"
lappend text "=========================="
lappend text ""
lappend text "1 Run"
lappend text "====="
lappend text ""
set not_passed {}
dict for {check result} [dict get $report checks] {
  if {[dict get $result status] ni {pass n/a}} {
    lappend not_passed "$check ([dict get $result status])"
  }
}
lappend text "The sign-off run in ``[repository_path $signoff_dir]`` (sign-off [dict get $report version]) timed the database"
lappend text "``$stage`` of ``[repository_path $build_dir]``. It ran [dict size [dict get $report checks]] checks and gave the verdict"
lappend text "[dict get $report verdict][expr {[llength $not_passed] ? ", from [join $not_passed {, }]" : ""}]. Its slack check [expr {[dict get $report checks slack status] eq "pass" ? "passed" : "did not pass"}]."
lappend text "Sign-off extracts its own parasitics and times each mode at each corner in a"
lappend text "session of its own, here ``$slow_name`` and ``$fast_name``."
lappend text "The paths of sections 3 and 5 were timed again by the router on the same"
lappend text "database, with sign-off's parasitics and the project's constraints, and with"
lappend text "one corner loaded in each session."
lappend text ""
lappend text "2 Scenes"
lappend text "========"
lappend text ""
lappend text "The worst slack of each scene is sign-off's own figure. The total and the"
lappend text "count of missing endpoints add up the setup, port, recovery and gating items of"
lappend text "each side as sign-off reports them, and are zero where every item passed."
lappend text ""
set rows {}
foreach {mode corner} $scenes {
  set row [dict get $scene_rows $mode/$corner]
  lappend rows [list $mode [dict get $signoff_corner $corner] \
    [ns [dict get $row setup worst]] [format %.3f [dict get $row setup total]] [dict get $row setup missing] \
    [ns [dict get $row hold worst]] [format %.3f [dict get $row hold total]] [dict get $row hold missing]]
}
lappend text {*}[table {Mode Corner "Setup WNS (ns)" "Setup TNS (ns)" "Setup misses" "Hold WNS (ns)" "Hold TNS (ns)" "Hold misses"} $rows]
lappend text ""
lappend text "3 Worst paths"
lappend text "============="
lappend text ""
lappend text "Each class below is found by the names of its registers, macros, ports or"
lappend text "clocks. Setup is taken in the func mode at the slow corner, and hold in the"
lappend text "shift mode at the fast corner, where the offsets turn into hold cost. The"
lappend text "slack is that of sign-off's parasitics, and the worst path of the same class"
lappend text "with the router's own extraction is given beside it, with the gap between"
lappend text "the two (section 4)."
lappend text ""
set rows {}
dict for {class title} $class_names {
  set scene [expr {[dict exists $class_scenes $class] ? [dict get $class_scenes $class] : "func/slow"}]
  if {![dict exists $sessions $scene classes $class]} {
    stop "no path of the class $class was timed"
  }
  set path [dict get $sessions $scene classes $class]
  set router_slack [dict get $sessions $scene router_classes $class]
  lappend rows [list $title $scene [ns [dict get $path slack]] [ns $router_slack] \
    [ns [expr {$router_slack - [dict get $path slack]}]]]
}
lappend text {*}[table {Class Scene "Slack (ns)" "Router extraction (ns)" "Gap (ns)"} $rows]
lappend text ""
lappend text "The report lines of each worst path follow."
lappend text ""
dict for {class title} $class_names {
  set scene [expr {[dict exists $class_scenes $class] ? [dict get $class_scenes $class] : "func/slow"}]
  set path [dict get $sessions $scene classes $class]
  lappend text "$title, $scene:"
  lappend text ""
  lappend text ".. code-block:: text"
  lappend text ""
  foreach line [dict get $path excerpt] {
    lappend text "   $line"
  }
  lappend text ""
}
lappend text "4 Correlation"
lappend text "============="
lappend text ""
lappend text "The flow's figures are the worst slack over the path groups of each scene"
lappend text "in its log ($router_source), with the router's own extraction and to"
lappend text "0.01 ns. The two middle columns are the router's timer in the sessions of"
lappend text "this record, with its own extraction and with sign-off's parasitics. The gap"
lappend text "is the flow's figure less sign-off's, so a positive gap means that the"
lappend text "router was optimistic."
lappend text ""
set rows {}
foreach {mode corner} $scenes {
  foreach word {setup hold} {
    lassign [dict get $correlation $mode/$corner $word] flow_slack own_slack session_slack signoff_slack gap
    lappend rows [list "$mode/$corner" $word [format %+.2f $flow_slack] [ns $own_slack] [ns $session_slack] [ns $signoff_slack] [ns $gap]]
  }
}
lappend text {*}[table {Scene Check "Flow log (ns)" "Router RC (ns)" "Sign-off RC (ns)" "Sign-off (ns)" "Gap (ns)"} $rows]
lappend text ""
lappend text "Sign-off's SPEF files scale every capacitance of the nominal rules by"
lappend text "[dict get $capacitance_units slow] at the slow corner and by [dict get $capacitance_units fast] at the fast corner (their unit of"
lappend text "capacitance), where the router's own extraction uses the nominal rules."
set timer_gap 0.0
dict for {scene checks} $correlation {
  dict for {word figures} $checks {
    lassign $figures flow_slack own_slack session_slack signoff_slack
    set timer_gap [expr {max($timer_gap, abs($session_slack - $signoff_slack))}]
  }
}
if {$timer_gap < 0.005} {
  lappend text "The router's timer on sign-off's parasitics lies within [format %.3f $timer_gap] ns of sign-off"
  lappend text "in every scene, so the gaps come from the extraction."
} else {
  lappend text "The router's timer on sign-off's parasitics differs from sign-off by up to"
  lappend text "[format %.3f $timer_gap] ns, so part of each gap comes from the timer."
}
lappend text ""
lappend text "The gap of a scene is that of its worst path alone, which can differ from"
lappend text "the gap of the path that binds at sign-off. The gaps of the path classes of"
lappend text "section 3 are therefore counted too."
lappend text ""
lappend text "The ECO stage repairs setup to a slack of [format %.2f $setup_margin] ns and hold to"
lappend text "[format %.2f $routed_hold_margin] ns in the router's own timing. For sign-off to stay at or"
lappend text "above zero after the next layout, each margin must cover the largest gap"
lappend text "of its check over the scenes and the classes, and the 0.01 ns to which the"
lappend text "router's report rounds."
lappend text ""
set rows {}
foreach {word setting} [list setup $setup_margin hold $routed_hold_margin] {
  lassign [dict get $gaps $word] gap where
  if {[regexp {^class (\S+)$} $where -> class]} {
    set where [dict get $class_names $class]
  }
  set needed [margin_for $gap]
  lappend rows [list $word [ns $gap] $where [format %.2f $setting] [format %.2f $needed] \
    [expr {$setting >= $needed ? "covered" : "short by [format %.2f [expr {$needed - $setting}]] ns"}]]
}
lappend text {*}[table {Check "Largest gap (ns)" "Where" "Flow margin (ns)" "Margin needed (ns)" "Flow setting"} $rows]
lappend text ""
lappend text "5 Clocks"
lappend text "========"
lappend text ""
lappend text "Insertion delay is the latest clock arrival at any register, offsets"
lappend text "included, and skew is the spread among the registers without an offset,"
lappend text "both midway between the early and the late arrival in the func mode. The"
lappend text "router's figures use its own extraction, as the flow's clock report does."
lappend text ""
set rows {}
foreach clock [dict keys [dict get $sessions func/slow clocks]] {
  foreach corner {slow fast} {
    set signoff_clock [dict get $sessions func/$corner clocks $clock]
    set router_clock [dict get $sessions func/$corner router_clocks $clock]
    lappend rows [list $clock $corner \
      [format %.3f [dict get $signoff_clock insertion]] [format %.3f [dict get $signoff_clock skew]] \
      [format %.3f [dict get $router_clock insertion]] [format %.3f [dict get $router_clock skew]] \
      [dict get $signoff_clock registers] [dict get $signoff_clock offsets]]
  }
}
lappend text {*}[table {Clock Corner "Insertion (ns)" "Skew (ns)" "Router insertion (ns)" "Router skew (ns)" Registers "With offset"} $rows]
lappend text ""

# The clock report of the flow prints both corners, so the corner of each
# figure that the README quotes is the one whose router figure it equals.
set readme_text [read_text $root_dir/README.rst]
set readme_rows {
  "Insertion delay, clk_core"   clk_core insertion
  "Skew without offset, clk_core" clk_core skew
  "Insertion delay, clk_rx"     clk_rx* insertion
  "Skew without offset, clk_rx" clk_rx* skew
}
set rows {}
foreach {title pattern figure} $readme_rows {
  if {![regexp -line "^[string map {. \\.} $title]\\s+\\S+ ns\\s+(\[0-9.\]+) ns" $readme_text -> quoted]} {
    stop "README has no row '$title' with a figure"
  }
  set matches {}
  foreach corner {slow fast} {
    set values {}
    dict for {clock figures} [dict get $sessions func/$corner router_clocks] {
      if {[string match $pattern $clock]} {
        lappend values [dict get $figures $figure]
      }
    }
    if {[format %.3f [tcl::mathfunc::max {*}$values]] eq [format %.3f $quoted]} {
      lappend matches $corner
    }
  }
  lappend rows [list $title [format %.3f $quoted] [expr {[llength $matches] ? [join $matches " and "] : "neither, another database"}]]
}
lappend text "The README quotes the figures of the flow's clock report, which are the"
lappend text "router's. Each is matched below with the corner whose router figure on this"
lappend text "database it equals, where the clk_rx figures are the largest of the four clocks."
lappend text ""
lappend text {*}[table {"README row" "Quoted (ns)" "Corner"} $rows]
lappend text ""
lappend text "6 Not recorded"
lappend text "=============="
lappend text ""
lappend text "The typical corner, which sign-off times for clock slew and power, is left"
lappend text "out. Hold is traced by class only in the shift mode at the fast corner, and"
lappend text "the other hold figures are those of section 2. The flow's figures of section"
lappend text "4 are rounded to 0.01 ns."

if {[catch {
  set file [open $output w]
  puts $file [join $text "\n"]
  close $file
} message]} {
  stop "$output not written: $message"
}
puts "timing_record: PASS, $output written from $signoff_dir and $stage"
