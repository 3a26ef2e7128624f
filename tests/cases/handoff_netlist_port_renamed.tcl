# ---------------------------------------------------------------------------
# handoff_netlist_port_renamed.tcl : test mode port renamed in the netlist
# ---------------------------------------------------------------------------
# expect: netlist
# check: timing fast

set file [file join [lindex $argv 0] mcb.v]
set input [open $file]
set text [read $input]
close $input

if {[regsub -all {\mtest_mode\M} $text test_enable text] < 3} {
  error "test_mode not found in the ports, declarations and connections of $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
