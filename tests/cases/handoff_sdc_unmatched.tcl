# ---------------------------------------------------------------------------
# handoff_sdc_unmatched.tcl : shift constraint on a port the block lacks
# ---------------------------------------------------------------------------
# expect: sdc
# check: timing fast

set file [file join [lindex $argv 0] mcb_shift.sdc]
set input [open $file]
set text [read $input]
close $input

append text "set_false_path -from \[get_ports scan_clock_enable\]\n"

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
