# ---------------------------------------------------------------------------
# eco_path.tcl : one setup path with sign-off parasitics
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder, CHECK_STAGE the database (6_final by
# default) and CHECK_SPEF_DIR the sign-off run's parasitics folder. PATH_FROM
# and PATH_TO name the launch and capture registers, and PATH_OUT the file
# written.

proc stop {text} {
  puts "eco_path: FAIL, $text"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  stop "flow settings unreadable: $message"
}

set stage    [env_or CHECK_STAGE 6_final]
set database $build_dir/$stage.odb
set spef     [env_or CHECK_SPEF_DIR build/signoff/mcb/parasitics]/slow_1p08V_125C.spef
set from     [env_or PATH_FROM {u_demapper.u_resequencer.onehot_q\[160\]$_DFFE_PN0P_}]
set to       [env_or PATH_TO {u_demapper.u_resequencer.wait_arrival_q\[6\]$_DFFE_PN0P_}]
set out_file [env_or PATH_OUT build/eco_path/path.rpt]

foreach file [list $database $spef $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ---------------------------------------------------------------------------
# Database and timing setup
# ---------------------------------------------------------------------------

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lef {
    read_lef $lef
  }
  foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
  }
  read_db $database
  set_thread_count $thread_count
} message]} {
  stop "$database unreadable: $message"
}

# Parasitics before the constraints, so that the port budgets count from the
# mean arrival of the built tree, and again after them
if {[catch {
  read_spef $spef
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
} message]} {
  stop "timing setup failed: $message"
}
set_cmd_units -time ns -capacitance fF -resistance kohm

# ---------------------------------------------------------------------------
# Path report
# ---------------------------------------------------------------------------

set launch  [get_cells $from]
set capture [get_cells $to]
if {[llength $launch] != 1 || [llength $capture] != 1} {
  stop "$from or $to is not one cell"
}

set ends [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 1]
if {[llength $ends] != 1} {
  stop "no setup path from $from to $to"
}
set path_end [lindex $ends 0]

file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "database $database"
puts $out "parasitics $spef"
puts $out "constraints $sdc_file"
puts $out ""

with_output_to_variable text {
  report_checks -path_delay max -from $launch -to $capture -format full_clock_expanded \
    -fields {input_pins slew cap fanout nets} -digits 4
}
puts $out $text

# Each net of the data path, with its driver, loads, capacitance split and
# wire delay to the path's next pin
puts $out [format "%-40s %-36s %5s %9s %9s %9s %9s" net driver loads pin_fF wire_fF total_fF wire_ns]
set points [get_property $path_end points]
set data_start [lsearch -exact [lmap point $points { get_full_name [get_property $point pin] }] [get_full_name [get_pins -of_objects $launch -filter "direction == output"]]]
if {$data_start < 0} {
  stop "the path does not pass the launch register's output"
}
for {set at $data_start} {$at < [llength $points] - 1} {incr at 2} {
  set driver [get_property [lindex $points $at] pin]
  set load   [get_property [lindex $points $at+1] pin]
  set net    [get_nets -of_objects $driver]
  with_output_to_variable net_text {
    report_net -digits 4 $net
  }
  if {![regexp {Pin capacitance: ([0-9.]+)(?:-[0-9.]+)?} $net_text -> pin_cap]
      || ![regexp {Wire capacitance: ([0-9.]+)(?:-[0-9.]+)?} $net_text -> wire_cap]
      || ![regexp {Total capacitance: ([0-9.]+)(?:-[0-9.]+)?} $net_text -> total_cap]} {
    stop "report_net of [get_full_name $net] could not be read"
  }
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set wire_delay [expr {[get_property [lindex $points $at+1] arrival] - [get_property [lindex $points $at] arrival]}]
  puts $out [format "%-40s %-36s %5d %9.3f %9.3f %9.3f %9.4f" \
    [get_full_name $net] [get_full_name $driver] $loads $pin_cap $wire_cap $total_cap $wire_delay]
}
close $out
puts "eco_path: [format %.4f [get_property $path_end slack]] ns slack, written to $out_file"
