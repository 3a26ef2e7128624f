# ---------------------------------------------------------------------------
# offset_table.tcl : offset table of the layout run, as doc/offsets.rst
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder, CHECK_STAGE the database (6_final by
# default) and OFFSET_TABLE the file written. CHECK_CASE names a script from
# tests/cases that damages the loaded design, to show that the script fails,
# and its table then goes to the layout folder. CHECK_SPEF_DIR may name a
# folder of SPEF files, one for each corner named CORNER_*.spef, such as
# sign-off's parasitics, which are then read in place of the router's own
# extraction. OFFSET_TITLE and OFFSET_CHECK_TARGET give the table's title and
# the make target that judges the tolerance, for the ECO's own table.

proc stop {text} {
  puts "offset_table: FAIL, $text"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  stop "flow settings unreadable: $message"
}
foreach name {tree_offsets reorder_pairs pktbuf_pair rcx_rules} {
  if {![info exists $name]} {
    stop "setting $name is missing"
  }
}

set stage [env_or CHECK_STAGE 6_final]
set database $build_dir/$stage.odb
set groups_file $build_dir/3_offset_groups.tcl
set case [env_or CHECK_CASE ""]
set output [env_or OFFSET_TABLE [expr {$case eq "" ? "$root_dir/doc/offsets.rst" : "$build_dir/offsets_case.rst"}]]
foreach file [list $database $groups_file $sdc_file $shift_sdc_file] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

if {[catch {
  read_libraries
  read_db $database
  source $rc_script
  set_thread_count $thread_count
  source $groups_file
} message]} {
  stop "$database unreadable: $message"
}

if {$case ne ""} {
  if {[catch {apply {{file} {source $file}} $case} message]} {
    stop "case $case failed: $message"
  }
  puts "offset_table: design edited by $case"
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The modes come first, since a scene defined later gets no parasitics.
# With CHECK_SPEF_DIR the SPEF files of that folder (CORNER_*.spef, such as
# sign-off's) are read instead of the router's extraction. The functional
# scenes take them by corner, and the shift scenes by name, since a file read
# for a corner does not reach a scene of the second mode.
set spef_dir [env_or CHECK_SPEF_DIR ""]
if {[catch {
  if {$spef_dir ne ""} {
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    dict for {corner libs} $corner_libs {
      set spef [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
      if {[llength $spef] != 1} {
        error "$spef_dir holds [llength $spef] files ${corner}_*.spef, not one"
      }
      read_spef -corner $corner [lindex $spef 0]
      read_spef -name rc_$corner [lindex $spef 0]
    }
    set_mode shift
    dict for {corner libs} $corner_libs {
      define_scene shift_$corner -mode shift -liberty $libs -spef rc_$corner
    }
    read_sdc -mode shift $shift_sdc_file
    set_mode func
  } else {
    read_modes
    if {$routed} {
      extract_parasitics -for_timing -ext_model_file $rcx_rules
    } else {
      estimate_parasitics -placement
    }
  }
} message]} {
  stop "timing setup failed: $message"
}

# ---------------------------------------------------------------------------
# Measures
# ---------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    stop "no rising clock edge reaches [get_full_name $pin]"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc register_clock_pin {name} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "is_register_clock == 1"]
  if {[llength $pins] == 0} {
    stop "offset register $name is missing or has no clock pin"
  }
  return $pins
}

proc group_macros {group} {
  if {[string match pktbuf* $group]} {
    return $::pktbuf_pair
  }
  foreach pair $::reorder_pairs {
    if {[string match reorder[string index [lindex $pair 0] end-3]_* $group]} {
      return $pair
    }
  }
  stop "offset group $group matches no macro pair"
}

proc group_kind {group} {
  if {[string match *_inputs $group]} {
    return macro_inputs
  }
  return [expr {[string match pktbuf* $group] ? "pktbuf_capture" : "reorder_capture"}]
}

# Latest macro clock pin of each clock at one corner
proc macro_reference {group scene} {
  set reference [dict create]
  foreach name [group_macros $group] {
    foreach pin [register_clock_pin [[find_macro $name] getName]] {
      lassign [clock_arrival $pin $scene] clock time
      if {![dict exists $reference $clock] || $time > [dict get $reference $clock]} {
        dict set reference $clock $time
      }
    }
  }
  return $reference
}

# Worst slack over the given scenes at the given pins, from the run
proc worst_slack {pins side scenes} {
  set worst ""
  foreach scene $scenes {
    with_output_to_variable text {
      report_checks -path_delay $side -to $pins -scenes $scene -format slack_only
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
  }
  if {$worst eq ""} {
    stop "no $side path ends at the [llength $pins] pins given"
  }
  return $worst
}

set offset_members [dict create]
dict for {group members} $offset_groups {
  foreach name $members {
    dict set offset_members $name $group
  }
}

# Mean arrival of the registers without an offset, by clock and corner
set plain_mean [dict create]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  foreach scene {slow fast} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock_object -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {[[$inst getMaster] isBlock] || [dict exists $offset_members [$inst getName]]} {
        continue
      }
      set sum [expr {$sum + [lindex [clock_arrival $pin $scene] 1]}]
      incr count
    }
    if {$count == 0} {
      stop "$clock has no register without an offset"
    }
    dict set plain_mean $clock $scene [expr {$sum / $count}]
  }
}

# A built offset further than the tolerance below its plan fails the
# script, after the table is written.
set shortfall_limit $offset_tolerance

set all_scenes [lmap scene [sta::scenes] { $scene name }]
set rows {}
set short {}
dict for {group members} $offset_groups {
  if {[llength $members] == 0} {
    stop "offset group $group has no register"
  }
  set kind [group_kind $group]
  if {![dict exists $tree_offsets $kind]} {
    stop "no planned value and reason for $kind"
  }
  lassign [dict get $tree_offsets $kind] value reason

  set reference_slow [macro_reference $group slow]
  set built {}
  set ahead_slow {}
  set ahead_fast {}
  set clock_pins {}
  set data_pins {}
  set bases [dict create]
  foreach name $members {
    set pin [register_clock_pin $name]
    lappend clock_pins $pin
    lappend data_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == input && is_register_clock == 0"]
    lassign [clock_arrival $pin slow] clock slow_time
    lassign [clock_arrival $pin fast] clock fast_time
    if {![dict exists $reference_slow $clock]} {
      stop "$name of $group is on $clock, which clocks none of its macros"
    }
    lappend built [expr {$slow_time - [dict get $reference_slow $clock]}]
    lappend ahead_slow [expr {$slow_time - [dict get $plain_mean $clock slow]}]
    lappend ahead_fast [expr {$fast_time - [dict get $plain_mean $clock fast]}]
    set base [string map {\\ ""} $name]
    regsub {\$_[A-Za-z0-9_]+$} $base "" base
    regsub {\[[0-9]+\]$} $base {[*]} base
    dict incr bases $base
  }
  set built [lsort -real $built]

  # Capture groups gain setup on the paths from their macros, and input groups
  # gain hold on the paths into their macros. Both lose hold on the paths into
  # their registers by how far they lie behind the registers without an offset.
  set macro_pins {}
  foreach name [group_macros $group] {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [[find_macro $name] getName]] \
      -filter "direction == input && is_register_clock == 0"]
  }
  if {$kind eq "macro_inputs"} {
    set gained_text "hold at the macro pins"
    set gained_slack [worst_slack $macro_pins min $all_scenes]
  } else {
    set gained_text "setup from the macros"
    set gained_slack [worst_slack $data_pins max $all_scenes]
  }
  set lost [tcl::mathfunc::max 0.0 {*}$ahead_fast]
  set lost_slack [worst_slack $data_pins min $all_scenes]

  set cells 0
  foreach inst [$block getInsts] {
    if {[string match offset_${group}_* [$inst getName]]} {
      incr cells
    }
  }

  # The ECO's copies of an offset driver hang on the group's delay chain under
  # names of their own, and count as cells of the group.
  set copies [dict create]
  foreach name $members {
    set clock_iterm [[$block findInst $name] findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match offset_* [[$driver getInst] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match offset_${group}_* [[[[$input getNet] getFirstOutput] getInst] getName]]} {
      dict set copies [[$driver getInst] getName] 1
    }
  }
  incr cells [dict size $copies]

  lappend rows [dict create group $group kind $kind value $value reason $reason \
    bases $bases count [llength $members] cells $cells \
    built_min [lindex $built 0] built_max [lindex $built end] \
    gained [lindex $built 0] gained_text $gained_text gained_slack $gained_slack \
    lost $lost lost_slack $lost_slack]
  puts [format "offset_table: %-18s %4d registers, built %+.3f to %+.3f ns, %d cells" \
    $group [llength $members] [lindex $built 0] [lindex $built end] $cells]
  if {[lindex $built 0] < $value - $shortfall_limit} {
    lappend short [list $group [expr {$value - [lindex $built 0]}]]
  }
}

# The tolerance bounds how far routing moves a built offset, so it is judged
# on the router's own extraction. With other SPEF files the table lists the
# groups below it but does not fail on them, and the run on the router's
# extraction must pass as well.
set short_listed {}
if {$spef_dir ne ""} {
  set short_listed $short
  set short {}
  foreach item $short_listed {
    puts [format "offset_table: note, %s falls %.3f ns below its plan with these parasitics" {*}$item]
  }
}

# ---------------------------------------------------------------------------
# Expected sequence
# ---------------------------------------------------------------------------

# E is held one-hot and as a binary number, with the next number beside it.
# Its paths take no offset, and a path here with negative setup slack fails
# the script, after the table is written, since its reason would not hold.
set expected_pattern {^u_demapper\.u_resequencer\.(onehot_q|seq_q|next_q)\M}
set expected_paths {
  expected_loop {expected expected "An offset on E would delay its launch and its capture alike, so its own loop can gain nothing from one."}
  expected_in   {other expected "The scoreboard lookup, the carrier write hold-off and the advance decision close within the period on the balanced tree, so E takes no late offset."}
  expected_out  {expected other "The scoreboard lookup of entry E into the issue and wait registers and the clear of the issued entry close within the period on the balanced tree, so E takes no early offset."}
}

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

set expected_cells(expected) [registers_matching $expected_pattern]
set expected_cells(other) [registers_matching $expected_pattern -other]
set expected_bases [dict create]
foreach cell $expected_cells(expected) {
  set base [string map {\\ ""} [get_full_name $cell]]
  regsub {\$_[A-Za-z0-9_]+$} $base "" base
  regsub {\[[0-9]+\]$} $base {[*]} base
  dict incr expected_bases $base
}

set expected_rows {}
set missed {}
dict for {name path} $expected_paths {
  lassign $path from to reason
  set ends [find_timing_paths -path_delay max -from $expected_cells($from) -to $expected_cells($to) \
    -scenes $all_scenes -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no setup path for $name"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  lappend expected_rows [dict create name $name from $from to $to reason $reason slack $slack \
    start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]]]
  puts [format "offset_table: %-18s setup slack %+.3f ns, no offset" $name $slack]
  if {$slack < 0.0} {
    lappend missed $name
  }
}

# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

proc ns {value} {
  return [format "%+.3f" $value]
}

if {$spef_dir ne ""} {
  set parasitics "read from the SPEF files of the sign-off run"
} else {
  set parasitics [expr {$routed ? "extracted from the routed wires" : "estimated from the placement"}]
}
set title [env_or OFFSET_TITLE "Ljutomer-MCB clock offsets"]
set text {}
lappend text ".. Generated by scripts/offset_table.tcl from the layout run. Do not edit."
lappend text ""
lappend text [string repeat = [string length $title]]
lappend text $title
lappend text [string repeat = [string length $title]]
lappend text ""
lappend text "1 Offsets"
lappend text "========="
lappend text ""
lappend text "The clock tree delays the registers at the pins of each macro behind the"
lappend text "clock pins of that macro. An offset is the clock arrival of a register"
lappend text "less that of the latest clock pin of its macros on the same clock, midway"
lappend text "between the early and the late arrival at the slow corner. The figures below"
lappend text "come from the database ``$stage`` with parasitics $parasitics. The"
lappend text "cells column counts the buffers and delay cells added on the leaf clock"
lappend text "nets, and a group without cells took its offset from the tree itself."
if {$spef_dir eq ""} {
  lappend text "The table is not written as passing when a built offset falls more than"
  lappend text "[format %.2f $shortfall_limit] ns below its plan."
} else {
  lappend text "The tolerance of [format %.2f $shortfall_limit] ns on a built offset below its plan bounds how far"
  lappend text "routing moves the offsets, and it is judged on the router's own extraction"
  lappend text "of the same database by ``make [env_or OFFSET_CHECK_TARGET check-timing]``. With the parasitics of this"
  if {[llength $short_listed] == 0} {
    lappend text "table every group also lies within it."
  } else {
    lappend text "table these groups fall further below their plan than the tolerance:"
    lappend text "[join [lmap item $short_listed { format "%s by %.3f ns" {*}$item }] ", "]."
    lappend text "Their setup slack in the table below is the measure that timing uses."
  }
}
lappend text ""
lappend text "The offset groups and their registers are listed below."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Group"
lappend text "     - Registers"
lappend text "     - Count"
lappend text "     - Planned (ns)"
lappend text "     - Built (ns)"
lappend text "     - Cells"
foreach row $rows {
  set names {}
  dict for {base count} [dict get $row bases] {
    lappend names "``$base`` ($count)"
  }
  lappend text "   * - [dict get $row group]"
  lappend text "     - [join $names ", "]"
  lappend text "     - [dict get $row count]"
  lappend text "     - [ns [dict get $row value]]"
  lappend text "     - [ns [dict get $row built_min]] to [ns [dict get $row built_max]]"
  lappend text "     - [dict get $row cells]"
}
lappend text ""
lappend text "2 Slack"
lappend text "======="
lappend text ""
lappend text "Each offset gains on the paths named in the table below by at least its"
lappend text "smallest built value. It costs hold on the paths into its registers by as"
lappend text "much as they lie behind the mean of the registers without an offset on"
lappend text "the same clock, taken at the fast corner, where hold binds. The worst"
lappend text "slacks are those of the same run over every scene of both modes."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Group"
lappend text "     - Gains"
lappend text "     - Gained (ns)"
lappend text "     - Worst slack there (ns)"
lappend text "     - Hold lost (ns)"
lappend text "     - Worst hold slack into the group (ns)"
foreach row $rows {
  lappend text "   * - [dict get $row group]"
  lappend text "     - [dict get $row gained_text]"
  lappend text "     - [ns [dict get $row gained]]"
  lappend text "     - [ns [dict get $row gained_slack]]"
  lappend text "     - [ns [dict get $row lost]]"
  lappend text "     - [ns [dict get $row lost_slack]]"
}
lappend text ""
lappend text "3 Expected sequence"
lappend text "==================="
lappend text ""
lappend text "The expected-sequence register E holds no offset. It is formed by the"
set names {}
dict for {base count} $expected_bases {
  lappend names "``$base`` ($count)"
}
lappend text "registers [join $names ", "] of the resequencer. Paths into"
lappend text "and out of E run through the scoreboard lookup, and their other end is any"
lappend text "register or macro outside E. The setup slack below is the worst of the same"
lappend text "run over every scene of both modes."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Path"
lappend text "     - From"
lappend text "     - To"
lappend text "     - Setup slack (ns)"
lappend text "     - Reason for no offset"
foreach row $expected_rows {
  lappend text "   * - [string map {_ " "} [dict get $row name]]"
  lappend text "     - [string map {expected E other "other registers"} [dict get $row from]]"
  lappend text "     - [string map {expected E other "other registers"} [dict get $row to]]"
  lappend text "     - [ns [dict get $row slack]]"
  lappend text "     - [dict get $row reason]"
}
lappend text ""
lappend text "4 Reasons"
lappend text "========="
lappend text ""
lappend text "The reason for each kind of offset is given below."
lappend text ""
lappend text ".. list-table::"
lappend text "   :header-rows: 1"
lappend text ""
lappend text "   * - Kind"
lappend text "     - Planned (ns)"
lappend text "     - Reason"
dict for {kind plan} $tree_offsets {
  lassign $plan value reason
  lappend text "   * - [string map {_ " "} $kind]"
  lappend text "     - [ns $value]"
  lappend text "     - $reason"
}

if {[catch {
  set file [open $output w]
  puts $file [join $text "\n"]
  close $file
} message]} {
  stop "$output not written: $message"
}
if {[llength $missed] > 0} {
  stop "$output written, but [join $missed ", "] [expr {[llength $missed] > 1 ? "miss" : "misses"}] setup without an offset"
}
if {[llength $short] > 0} {
  stop "$output written, but the offsets of [join [lmap item $short {lindex $item 0}] ", "] fall more than $shortfall_limit ns short of the plan"
}
puts "offset_table: PASS, $output written from $stage"
