# ---------------------------------------------------------------------------
# handoff_abstract_pin_removed.tcl : egress valid pin taken out of the abstract
# ---------------------------------------------------------------------------
# expect: abs_pins
# check: views

set file [file join [lindex $argv 0] mcb.lef]
set input [open $file]
set text [read $input]
close $input

if {![regsub {\n  PIN m_axis_tvalid\n.*?\n  END m_axis_tvalid\n} $text "\n" text]} {
  error "no pin m_axis_tvalid in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
