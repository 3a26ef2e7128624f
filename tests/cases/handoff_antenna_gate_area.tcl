# ---------------------------------------------------------------------------
# handoff_antenna_gate_area.tcl : gate area of one input pin doubled
# ---------------------------------------------------------------------------
# expect: abs_antenna
# check: views

set file [file join [lindex $argv 0] mcb.lef]
set input [open $file]
set text [read $input]
close $input

if {![regexp -indices {\n  PIN s_axis_tvalid\n.*?\n  END s_axis_tvalid\n} $text pin]
    || ![regexp -start [lindex $pin 0] -indices {ANTENNAGATEAREA (\S+)} $text -> value]} {
  error "no gate area on s_axis_tvalid in $file"
}
set area [string range $text {*}$value]
set text [string replace $text {*}$value [format %.6f [expr {2 * $area}]]]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
