# ---------------------------------------------------------------------------
# handoff_liberty_setup_shifted.tcl : ingress valid setup raised by 40 ps
# ---------------------------------------------------------------------------
# expect: lib_setup
# check: timing typ

set file [file join [lindex $argv 0] mcb_typ.lib]
set input [open $file]
set text [read $input]
close $input

# Every value of the setup tables of s_axis_tvalid, which is 15 ps beyond
# the comparison's tolerance of 25 ps
if {![regexp -indices {pin\("s_axis_tvalid"\) \{.*?timing_type : setup_rising;(.*?)\n      \}\n} $text -> group]} {
  error "no setup arc of s_axis_tvalid in $file"
}
set body [string range $text {*}$group]
set shifted ""
foreach line [split $body "\n"] {
  if {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set values {}
    foreach number [split $numbers ,] {
      lappend values [format %.5f [expr {$number + 0.040}]]
    }
    set line $head[join $values ,]$tail
  }
  lappend shifted $line
}
set text [string replace $text {*}$group [join $shifted "\n"]]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
