# ---------------------------------------------------------------------------
# handoff_abstract_size.tcl : abstract 1 um narrower than the die
# ---------------------------------------------------------------------------
# expect: abs_size
# check: views

set file [file join [lindex $argv 0] mcb.lef]
set input [open $file]
set text [read $input]
close $input

if {![regexp -indices {\n  SIZE (\S+) BY} $text -> width]} {
  error "no SIZE in $file"
}
set text [string replace $text {*}$width [format %.2f [expr {[string range $text {*}$width] - 1.0}]]]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
