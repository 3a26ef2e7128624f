# ---------------------------------------------------------------------------
# handoff_liberty_output_unclocked.tcl : egress valid arcs on the falling edge
# ---------------------------------------------------------------------------
# expect: lib_tvalid
# check: timing typ

set file [file join [lindex $argv 0] mcb_typ.lib]
set input [open $file]
set text [read $input]
close $input

if {![regexp -indices {pin\("m_axis_tvalid"\) \{(.*?)\n    \}\n} $text -> group]} {
  error "no pin m_axis_tvalid in $file"
}
set body [string range $text {*}$group]
if {[regsub -all {timing_type : rising_edge;} $body {timing_type : falling_edge;} body] == 0} {
  error "no clock to output arc of m_axis_tvalid in $file"
}
set text [string replace $text {*}$group $body]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
