# ---------------------------------------------------------------------------
# handoff_netlist_edited.tcl : one cell of the netlist swapped for another
# ---------------------------------------------------------------------------
# expect: netlist_final
# check: views

set file [file join [lindex $argv 0] mcb.v]
set input [open $file]
set text [read $input]
close $input

if {![regsub {\n sg13g2_buf_1 } $text "\n sg13g2_buf_2 " text]} {
  error "no sg13g2_buf_1 in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
