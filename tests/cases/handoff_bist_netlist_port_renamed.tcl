# ---------------------------------------------------------------------------
# handoff_bist_netlist_port_renamed.tcl : BIST start port renamed in the netlist
# ---------------------------------------------------------------------------
# expect: netlist_rtl
# check: timing slow

set file [file join [lindex $argv 0] mcb.v]
set input [open $file]
set text [read $input]
close $input

if {[regsub -all {\mmbist_start\M} $text mbist_begin text] < 3} {
  error "mbist_start not found in the ports, declarations and connections of $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
