# ---------------------------------------------------------------------------
# handoff_abstract_keepout_closed.tcl : Metal2 obstruction inside the keep-out
# ---------------------------------------------------------------------------
# expect: abs_opening
# check: views

set file [file join [lindex $argv 0] mcb.lef]
set input [open $file]
set text [read $input]
close $input

# A square in the middle of the keep-out of the final layout
if {![regsub {\n  OBS\n} $text "\n  OBS\n    LAYER Metal2 ;\n      RECT  600 1500 640 1540 ;\n" text]} {
  error "no obstructions in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
