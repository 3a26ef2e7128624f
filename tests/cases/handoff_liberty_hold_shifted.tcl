# ---------------------------------------------------------------------------
# handoff_liberty_hold_shifted.tcl : demodulator valid hold lowered by 40 ps
# ---------------------------------------------------------------------------
# expect: lib_hold
# check: timing fast

set file [file join [lindex $argv 0] mcb_fast.lib]
set input [open $file]
set text [read $input]
close $input

# Every value of the hold tables of dem2_valid, 15 ps beyond the tolerance
if {![regexp -indices {pin\("dem2_valid"\) \{.*?timing_type : hold_rising;(.*?)\n      \}\n} $text -> group]} {
  error "no hold arc of dem2_valid in $file"
}
set shifted {}
foreach line [split [string range $text {*}$group] "\n"] {
  if {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set values {}
    foreach number [split $numbers ,] {
      lappend values [format %.5f [expr {$number - 0.040}]]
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
