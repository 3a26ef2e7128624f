# ---------------------------------------------------------------------------
# counter_crossing.tcl : timing of the receiver count crossings
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder and CHECK_STAGE the database (6_final by
# default). CHECK_SPEF_DIR names the sign-off run's parasitics folder, and a
# corner whose file is missing there stops the check. COUNTER_ALLOWANCE is the crossing allowance of the Interface
# Specification, section 6.4, in ns, and COUNTER_WORK the folder for the
# session logs.

proc stop {text} {
  puts "counter_crossing: FAIL, $text"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  stop "flow settings unreadable: $message"
}

set stage     [env_or CHECK_STAGE 6_final]
set database  $build_dir/$stage.odb
set spef_dir  [env_or CHECK_SPEF_DIR build/signoff/mcb/parasitics]
set allowance [env_or COUNTER_ALLOWANCE 2.0]
set session   [env_or COUNTER_SESSION ""]

# Sign-off's parasitics of each flow corner
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# ---------------------------------------------------------------------------
# Timing session of one corner
# ---------------------------------------------------------------------------

if {$session ne ""} {
  lassign $session corner spef

  # Registers whose full names match
  proc registers {pattern} {
    set found {}
    foreach pin [all_registers -clock_pins] {
      set cell [$pin instance]
      if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
        lappend found $cell
      }
    }
    if {[llength $found] == 0} {
      stop "no register matches $pattern"
    }
    return [lsort -unique $found]
  }

  # Worst path between two register sets, as slack and the report's summary
  proc worst {label side from to} {
    set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      stop "no $side path for $label"
    }
    set path [lindex $paths 0]
    with_output_to_variable text {
      report_checks -path_delay $side -from $from -to $to -group_path_count 1 -digits 3 -format full
    }
    set lines [lmap line [split $text "\n"] { string trimright $line }]
    set kept [lsearch -all -inline -regexp $lines {^(Startpoint|Endpoint):|clock network delay|data (arrival|required) time|slack \((MET|VIOLATED)\)|max_delay|library setup|clock uncertainty}]
    if {[llength [lsearch -all -regexp $kept {slack \(}]] != 1} {
      stop "the report of $label could not be read"
    }
    puts "counter_crossing: $::corner $label $side slack [format %.3f [get_property $path slack]]"
    foreach line $kept {
      puts "  $line"
    }
    return [get_property $path slack]
  }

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
  } message]} {
    stop "$database unreadable: $message"
  }

  # Parasitics before the constraints, so that the port budgets count from
  # the mean arrival of the built tree, and again after them
  if {[catch {
    read_spef $spef
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    read_spef $spef
  } message]} {
    stop "timing setup at $corner failed: $message"
  }

  set core_result {}
  set crossing_result {}

  # Crossing into each synchronizer. The constraints bound these paths
  # without clock latency. Here the bound is the allowance with both clock
  # trees counted, so the slack tells whether a clk_core edge that comes
  # the allowance after the clk_rxN edge at the ports captures the count.
  set crossings {}
  foreach carrier {0 1 2 3} {
    foreach kind {crc drop} {
      set launch  [registers "^u_rx$carrier\\.${kind}_gray_q\\\["]
      set capture [registers "^u_counters\\.g_rx_count\\\[$carrier\\\]\\.u_${kind}_sync\\.stage1_q\\\["]
      if {[llength $launch] != 8 || [llength $capture] != 8} {
        stop "carrier $carrier $kind count has [llength $launch] Gray and [llength $capture] synchronizer registers"
      }
      set_max_delay $allowance -from $launch -to $capture
      lappend crossings $carrier $kind $launch $capture
    }
  }
  foreach {carrier kind launch capture} $crossings {
    set slack [worst "rx$carrier $kind Gray to synchronizer" max $launch $capture]
    lappend crossing_result [list $carrier $kind $slack]
  }

  # Core stages from the synchronizer to the reply, each one clk_core cycle
  set hops {
    synchronizer  {^u_counters\.g_rx_count\[\d\]\.u_(crc|drop)_sync\.stage1_q\[}
                  {^u_counters\.g_rx_count\[\d\]\.u_(crc|drop)_sync\.stage2_q\[}
    value         {^u_counters\.g_rx_count\[\d\]\.u_(crc|drop)_sync\.stage2_q\[}
                  {^u_counters\.(crc|drop)_value_q\[}
    compare       {^u_counters\.(crc|drop)_(value|last)_q\[}
                  {^u_counters\.(crc|drop)_move_q\[}
    step          {^u_counters\.(crc|drop)_move_q\[}
                  {^u_counters\.(crc|drop)_step_q\[}
    count         {^u_counters\.((crc|drop)_step_q|carrier_count_q)\[}
                  {^u_counters\.carrier_count_q\[\d\]\[[23]\]\[}
    read          {^u_counters\.carrier_count_q\[\d\]\[[23]\]\[}
                  {^u_counters\.counter_data_q\[}
    reply         {^u_counters\.counter_data_q\[}
                  {^u_config\.reply_value_q\[}
  }
  foreach {hop from_pattern to_pattern} $hops {
    set from [registers $from_pattern]
    set to   [registers $to_pattern]
    foreach side {max min} {
      lappend core_result [list $hop $side [worst "$hop stage" $side $from $to]]
    }
  }

  set result_file [open $::env(COUNTER_WORK)/session_$corner.txt w]
  puts $result_file [list $crossing_result $core_result]
  close $result_file
  exit 0
}

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

set work_dir [file normalize [env_or COUNTER_WORK build/counter_crossing]]
file mkdir $work_dir
if {![file readable $database]} {
  stop "no database $database"
}

set summary {}
foreach {corner name} $spef_names {
  set spef $spef_dir/$name.spef
  set source "sign-off parasitics"
  if {![file readable $spef]} {
    stop "no sign-off parasitics for $corner in $spef_dir"
  }
  set log $work_dir/session_$corner.log
  file delete -force $work_dir/session_$corner.txt
  set ::env(COUNTER_SESSION) [list $corner [file normalize $spef]]
  set ::env(COUNTER_WORK) $work_dir
  puts "counter_crossing: $corner corner, $source [file tail $spef], log $log"
  if {[catch {
    exec [info nameofexecutable] -threads $thread_count -exit [file normalize [info script]] > $log 2>@1
  } message]} {
    stop "session at $corner failed, see $log"
  }
  unset ::env(COUNTER_SESSION)
  if {![file readable $work_dir/session_$corner.txt]} {
    stop "session at $corner wrote no result"
  }
  set file [open $work_dir/session_$corner.txt]
  lassign [read $file] crossing core
  close $file
  dict set summary $corner [list $crossing $core]
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set failed 0
puts ""
puts [format "%-6s  %-8s  %-5s  %10s  %10s" Corner Carrier Count "Slack (ns)" "Needs (ns)"]
dict for {corner figures} $summary {
  foreach row [lindex $figures 0] {
    lassign $row carrier kind slack
    puts [format "%-6s  %-8s  %-5s  %10.3f  %10.3f" $corner clk_rx$carrier $kind $slack [expr {$allowance - $slack}]]
    if {$slack < 0} {
      incr failed
    }
  }
}
puts ""
puts [format "%-6s  %-13s  %10s  %10s" Corner Stage "Setup (ns)" "Hold (ns)"]
dict for {corner figures} $summary {
  set slacks [dict create]
  foreach row [lindex $figures 1] {
    lassign $row hop side slack
    dict set slacks $hop $side $slack
    if {$slack < 0} {
      incr failed
    }
  }
  dict for {hop sides} $slacks {
    puts [format "%-6s  %-13s  %10.3f  %10.3f" $corner $hop [dict get $sides max] [dict get $sides min]]
  }
}
puts ""
if {$failed > 0} {
  stop "$failed crossing or stage figures below zero, allowance $allowance ns"
}
puts "counter_crossing: PASS, every count crosses within $allowance ns and every core stage meets its cycle"
